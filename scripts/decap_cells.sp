* Supply capacitance of the SG13G2 decap cells at the typical corner, 1.2 V and 25 C

* Run beside a copy of the kit's libs.tech/ngspice/.spiceinit, with PDK=ihp-sg13g2 set, so that the models'
* OSDI files and the cell netlist are found on the source path.
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.temp 25

* Each cell on a supply of its own
* The sources are ideal and share only ground, so each source's current is its own cell's.
Vd4 vdd4 0 dc 1.2 ac 1
Xd4 vdd4 0 sg13g2_decap_4
Vd8 vdd8 0 dc 1.2 ac 1
Xd8 vdd8 0 sg13g2_decap_8

* C = Im(Y) / (2 pi f) and the series resistance Re(1 / Y), with Y the admittance seen by each source, at
* the clock frequency and at 1 GHz
.control
echo "cell frequency_hz capacitance_f series_resistance_ohm"
foreach f 137.5e6 1e9
  ac lin 1 $f $f
  foreach cell 4 8
    let c = -imag(i(vd{$cell})) / (2 * pi * real(frequency))
    let r = real(1 / -i(vd{$cell}))
    echo "sg13g2_decap_{$cell} $f $&c $&r"
  end
end
quit
.endc

.end
