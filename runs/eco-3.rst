eco-3: the erased-period interrupt in metal on release 1.2's top (release 1.3)
===============================================================================

Release 1.3 wires 14 spares of 1.2's top into the register file, as the specification's section on release 1.3
describes, and changes no cell and no mask outside Via1 to Metal4. This record is of the stages as ``make
erased-final`` runs them on the build of commit bb4dde6, whose 1.2 layouts equal those of signoff-08 byte for
byte. The edit, the scratch route and the assembly take about two minutes on 8 threads.

Netlist edit
------------

The edit starts from 1.2's routed top before fill (eco.odb) and its scan record, and connects the pins that
the stage settings list::

    edit: 18 cells edited, 14 nets created, 38 nets touched
    edit: chain 17 grows from 1421 to 1423 flops, spare_c11_flop0 and spare_c11_flop1 after u_regfile.cfg_seed_a1[7]$_DFF_PP0_
    edit: 0 faults

==========  =================================================================  ===============
cluster     spares used                                                        unused
==========  =================================================================  ===============
c11         flop0, flop1, inv0, inv1, nand0, nand1, nor0, oai0, mux0, xnor0     aoi0, buf0
c25         aoi0, mux0, nor0, nand0                                            the other eight
==========  =================================================================  ===============

The four other edited cells are 1.2 cells whose inputs move to the new nets: the nand into irq_status
(eco_cell20518, pin B), the read-data cells of bits 6 and 8 (eco_cell13740 and load_slew10014), and the scan
input of u_ring_core.resp_rdata[21]. No tapped net goes over the fanout limit of 8: the clock leaf nets, the
reset net8457 and the STATUS select eco_net01385 reach 8 loads.

Routing
-------

A first try routed the touched nets with the released wires in place and the layer range set for the whole
design: the global router laid 3,327 nets again and the detailed router changed 5,147. A second, with the
layer range set on the touched nets alone, routed clean but moved four neighbours, a clock leaf net among
them, and two Metal5 shapes. The stage now holds every other net as special wiring in a scratch session, so
the router sees its shapes as fixed, and splices only the touched nets' wires into the edited layout. In that
session c11's a22oi could not be reached (no access point for its output) under u_ring_core.reg_addr[2], which
has Metal5 shapes, so the read term moved to c25's a22oi, whose output is under the Metal2 wire of
u_detector.erased_limit[5]; that net has no shape from Via4 up and is released. The assembly then reads::

    route: 0 router markers on routed nets (662 on held nets of the scratch copy alone), 0 markers of the checker, 0 wiring faults, 0 antenna violations
    route: 39 nets with changed wires, 1 released, 0 outside the edit
    route: 0 Metal1 wire shapes, 148 Via1 cuts on the changed nets, 0 with the Metal1 landing outside a pin
    route: held layers Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2 unchanged, 26034 shapes before and 26034 after
    cells: 0 added, 0 removed, 0 moved, 0 resized

The 662 markers of the scratch session lie on held nets alone: 644 off-grid points, 14 shorts at the die's
notch, two minimum widths and two notches, all on the router's patches as they become special boxes (a patch of
odd width and height grows by one unit there). Those boxes never reach the layout, and the router's own check
on the assembled layout finds nothing but the 14 port touches of the notch that every release has.

Wire shapes of the signal nets by layer, before and after (reports/erased_route.txt):

==========  ==========  ==========
layer       1.2         1.3
==========  ==========  ==========
Metal1      0           0
Via1        65,491      65,504
Metal2      91,349      91,385
Via2        61,750      61,792
Metal3      56,222      56,307
Via3        17,291      17,341
Metal4      18,535      18,611
Via4        13,249      13,249
Metal5      12,785      12,785
==========  ==========  ==========

The mask-change list compares the two GDS files: every cell below the top is equal, and of the top's own
shapes and instances 357 differ, in four windows::

    masks that change: Metal2, Via1, Via2, Metal3, Via3, Metal4
    masks that do not change: Activ, GatPoly, Cont, Metal1, pSD, DigiBnd, SRAM, NWell, TEXT, Via4, Metal5, Recog, TopVia1, TopMetal1, TopVia2, TopMetal2, prBoundary

Metal1 gains 13 via landings, all inside pins, so its drawn geometry is the same. A copy with one Metal5 box
more fails the list (make erased-mask-fault).

.. image:: markhor_idm_1.3_change.png

The change's wiring on Metal2 to Metal4 (red added, blue taken away) over the 1.2 wiring in grey; c25 at the
top of the picture, c11 at the bottom, the scheduler SRAM on the right.

Timing
------

Fill lands as in 1.2, since no cell moved, and the final stage writes the layout and views. The hand-off
reports of 1.3 (derated, on the extracted wires) give these worst slacks of clk:

==============  ==========  ==========
mode, corner    setup (ns)  hold (ns)
==============  ==========  ==========
func, slow      +0.222      +0.239
func, fast      +2.283      +0.085
shift, slow     +12.348     +0.239
shift, fast     +17.078     +0.085
==============  ==========  ==========

The worst setup of clk is now the read of bit 8: its data goes from the read mux to c25 and back to the
response register, and the slack into u_ring_core.resp_rdata[8] falls from 0.990 to 0.222 ns at the slow
corner, into resp_rdata[6] from 1.001 to 0.329 ns (timing sessions on the 1.2 and 1.3 layouts). The new flops'
own paths keep far from the limits: setup +2.449 ns into STATUS bit 6 and +2.923 ns into IRQ_MASK bit 6 at the
slow corner, hold +0.266 and +0.250 ns on their D inputs at the fast corner, and +0.192, +0.242 and +0.253 ns
on the three scan hops into flop0, flop1 and resp_rdata[21]. The clock reaches the new flops with a transition
of 0.165 and 0.190 ns at the slow corner, and they arrive inside the spread of the other flops.

One name is misleading: the net erased_irq_other_n carries the active-high or of the lost-block and RP-error
terms, the inverse of the a22oi before it. The function is right, as the equivalence check shows; the name
stays, because it is in the layout that was signed off.

Sign-off
--------

The whole run top-1.3-09 passed every check of the 1.3 configuration (release-1.3): the frozen table with the
layers held and the two new flops under except, the goals (0 cells added, removed, moved or resized, 39 nets
rerouted against 39), the equivalence of the routed netlist with the 1.3 synthesis, the bench and the five
faults of the new logic. Against 1.2 the sign-off's setup and hold stay at +0.309 and +0.056 ns, since neither
worst path passes through the change, and power rises from 101.90 to 101.92 mW. Every own check of 1.3 passes,
the checks on bad copies among them (the floorplan check on an open output, the scan-shift check on a swapped
record and the mask-change list on a Metal5 box).
