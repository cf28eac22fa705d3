decap-windows-01: supply droop round the spare clusters of release 1.2
=======================================================================

Release 1.2 placed its spare clusters in free rows where the final flow would otherwise have put decap cells.
The static IR drop cannot see that decap, because it carries no DC current, so this run estimates the local
dynamic droop round each cluster before and after the spares went in. The layouts before are 1.0's partition
and 1.1's top, the ones the ECO started from, and the layouts after are 1.2's. Both levels ran as ``make
decap-windows CPUS=11`` on 7820d27 with the new scripts, with ``DECAP_SIGNOFF_ROOT`` set to the sign-off folder
of the signoff-08 build. That folder holds the runs of signoff-08 (both 1.2 levels) and top-1.1-08 (1.0's
partition and 1.1's top). The whole run took 108 s on one core, most of it reading the two top layouts.

Method
------

Each window is a cluster's bounding box (its 12 spares and 5 ties in the 1.2 layout) grown by 50 um on every
side and clipped to the die. The same window is laid on the layout before, where the cluster's rows still hold
their decap. A cell that lies partly inside counts with the share of its area that is inside.

The charge that a window draws in one clock cycle is Q = (internal + switching power) / (VDD f), summed over
its cells, with VDD = 1.2 V from the typical Liberty and f = 137.5 MHz from the clock of the functional SDC.
The power of each instance is read from the table that the sign-off's power check wrote at the typical corner
with the workload's activity (``power/instances.tsv``). A layout session first checks that the run judged the
very same DEF and that the table has exactly one row for every instance of the layout. The tables add up to
19.565 mW and 19.567 mW for the two partitions, as in eco-2.

The capacitance that holds the supply up in a window is that of its decap cells plus the intrinsic supply
capacitance of its other cells, which are idle at any instant but for a few. Both come from ngspice on the
kit's cell netlist with the typical MOS models at 25 C, as the small-signal admittance between VDD and VSS at
1.2 V. The decap cells are in the hand-written deck ``scripts/decap_cells.sp``:

================  ==============  ==============  ==========================
cell              C at 137.5 MHz  C at 1 GHz      series R at 1 GHz
================  ==============  ==============  ==========================
sg13g2_decap_4    17.92 fF        17.92 fF        3.5 ohm
sg13g2_decap_8    35.47 fF        35.47 fF        1.8 ohm
================  ==============  ==============  ==========================

Every other cell kind in the layouts is simulated from a deck that ``scripts/decap_windows.py`` writes into
the level's ``decap/`` folder, once with all inputs low and once with all high, and the mean of the two is
taken. An inverter gives 2.3 fF, a nand2 4.4 fF and the scan flop 30.4 fF, so a whole cluster of spares and
ties gives back about 0.14 pF of the 0.73 pF of decap that it took out of a partition window. The droop of a
window is then dV = Q / (C_decap + C_cells). The share of the droop from the lost decap is the part of the
droop after that would go away if the decap that was taken out were put back.

SRAMs and partitions are left out of both the charge and the capacitance, because their supply current and
their own decoupling are not in these tables. The report gives the share of each window under them.

Results
-------

Each level's report is ``build/release-1.2/<level>/reports/decap_windows.txt`` (sha256 e915669f for the
partition and b3c86ef0 for the top). The worst windows of the partition::

    window             size um  blocks    Q pC    Q pC  decap pF  decap pF   lost  cells pF  cells pF   dV mV   dV mV   rise  decap
    spare_c05    131.7 x 130.2   51.3%   0.550   0.550     5.181     4.400  15.1%     2.318     2.455   73.34   80.28   9.5%  10.2%
    spare_c17    139.8 x 134.0    0.0%   7.043   7.043    19.016    18.289   3.8%     5.929     6.066  282.33  289.18   2.4%   2.9%

    whole level before: Q 114.33 pC, decap 1639.5 pF, idle cells 179.7 pF, droop 62.85 mV
    whole level after: Q 114.35 pC, decap 1618.9 pF, idle cells 183.5 pF, droop 63.44 mV

The figures of decap-windows-01, with windows grown by 50 um:

===================================  ====================  ====================
figure                               partition 1.0 to 1.2  top 1.1 to 1.2
===================================  ====================  ====================
windows                              28                    31
decap lost in a window               3.2 to 15.1%          2.2 to 4.4%
worst droop before                   282.3 mV (23.5%)      229.0 mV (19.1%)
worst droop after                    289.2 mV (24.1%)      233.9 mV (19.5%)
median droop before                  128.0 mV (10.7%)      90.5 mV (7.5%)
median droop after                   131.9 mV (11.0%)      92.6 mV (7.7%)
rise of droop, worst and median      9.5% (c05), 2.9%      3.3% (c13), 2.3%
share from the lost decap, worst     10.2% (c05)           3.8% (c13)
share from the lost decap, median    3.4%                  2.8%
whole level before and after         62.85 and 63.44 mV    10.28 and 10.30 mV
===================================  ====================  ====================

The worst droop is in the same window before and after at each level (c17 in the partition, c00 at the top),
where the logic is densest and the spares changed it by 2.4% and 2.2%. The largest rise is where the decap was
thin already. Cluster c05 of the partition stands beside an SRAM that covers half its window, so the 0.78 pF
taken out was 15% of the window's decap. The whole-level decap fell by 1.26% in the partition and 0.17% at the
top, which agrees with eco-2.

How far the grid shares charge decides how much of the loss a window feels, so the report also gives the
summary for windows grown by 25 and 10 um:

==========  =========  ====================  ====================  ================  ================
level       margin     worst / median        worst / median        rise, worst /     share, worst /
                       before (mV)           after (mV)            median            median
==========  =========  ====================  ====================  ================  ================
partition   50 um      282.3 / 128.0         289.2 / 131.9         9.5% / 2.9%       10.2% / 3.4%
partition   25 um      275.1 / 139.5         298.4 / 151.2         16.2% / 8.5%      16.4% / 9.3%
partition   10 um      329.3 / 132.5         410.1 / 170.3         36.0% / 25.1%     30.6% / 23.7%
top         50 um      229.0 / 90.5          233.9 / 92.6          3.3% / 2.3%       3.8% / 2.8%
top         25 um      287.0 / 117.4         306.5 / 126.6         8.4% / 7.2%       9.2% / 7.9%
top         10 um      368.6 / 100.4         459.0 / 122.0         31.4% / 22.1%     27.6% / 21.1%
==========  =========  ====================  ====================  ================  ================

Note that the 35 to 47% of decap lost "within 50 um of a cluster" in eco-2 and the integration notes does not
hold for these windows. Grown by 50 um, a window loses 3.2 to 15.1% in the partition. The loss reaches 18 to
46% only for boxes grown by about 10 um, and 25 to 45% for a 50 um square on the cluster's centre, so that
figure was most likely taken over a window about 50 um across.

Limits
------

The absolute droops are no sign-off figure. The comparison between the layouts is what this run gives. The
estimate leaves out these effects:

* The grid, the package and the bond wires, their resistance and inductance alike. Each window supplies its
  charge from its own capacitance, none from its neighbours or the pads, and there is no resonance of the
  decap with the package.
* The shape of the current in time. A cycle's whole charge is drawn at one instant and never refilled within
  the cycle, which overstates the droop several times over.
* Any cycle but the average one. Q is the workload's mean per cycle, so a burst of activity above that mean is
  not seen, and at the top the ring_clk domain is counted per clk cycle.
* The SRAMs and the partitions. Their current and decoupling are left out, and nine partition windows (c00 to
  c08) lie 22 to 53% under an SRAM.
* The load capacitance of idle nets, which decouples through a conducting transistor when the net is high,
  and the drop of intrinsic capacitance in the cells that do switch. The first makes C too small and the
  second too large.
* Other corners. The capacitance is small-signal at 1.2 V and 25 C, and the decap's 1.8 to 3.5 ohm in series
  is ignored.

Failures seen
-------------

Run as it stands, with the default sign-off folder, the target fails, because the build holds no run of 1.0's
partition there::

    FAIL decap windows: no cell table of build/idm_channel/final/idm_channel, Error: decap_windows.tcl, 14 build/signoff/idm_channel/layout/final.def is missing

Two further bad inputs were tried, and each stopped the target without a report. A sign-off run of another
layout (1.2's partition run given for 1.0's layout) stopped with "the sign-off run in ... judged another layout
than build/idm_channel/final/idm_channel.def". A margin of -30 um, which leaves c00 an empty window, stopped
with "the window of spare_c00 (248.88 177.42 229.20 143.88 um) holds no cell". Nothing was compared with a
dynamic analysis of the grid, and the slow corner was not run.
