ECOs after release 1.0
======================

Release 1.0 (commit 9a23935) stays buildable as it is: its RTL, testbench, constraints and layout scripts are not
edited afterwards, so ``make`` rebuilds its routed databases exactly. A later change goes in either as a new
release, with a new freeze and a whole sign-off, or as an ECO in this folder.

An ECO has a folder of its own, ``eco/NAME/``, holding:

- any RTL, testbench or model change as a patch, which make applies to a copy of the released sources under the
  ECO's build folder, never to the released files;
- the scripts of its layout stages, which open the released level's routed database, make the change, and
  write checkpoints that 1.0's final stage then finishes;
- a make include with its rules.

Its sign-off configuration lives beside the others, as ``signoff/LEVEL_NAME.toml``. It includes the same locked
limits, reads the patched RTL and its synthesis, holds the released layout in a ``[frozen]`` table and states
the ECO's own targets as goals.

Releases 1.0 and 1.1 have no spare cells, so no change to them can be metal-only: their ECOs place new cells,
take out decap cells to make room for them, and change the base layers in that region. Release 1.2 adds spare
clusters to both levels, so that the next fix can be made in metal alone, and release 1.3 is the first such
fix.

lost_blocks (release 1.1)
-------------------------

STATUS.block_lost, IRQ_MASK bit 5, LOST_BLOCKS and ID version 2 in the top's decision unit and register file.
The specification's section on the release 1.1 ECO gives the method and the targets, and the run record
``runs/eco-1.rst`` the result.

============================  ==============================================================================
file                          role
============================  ==============================================================================
rtl.patch                     the top's decision unit, register file and their wiring in markhor_idm.sv
tb.patch, model.patch, tb/    the bench and reference model of 1.1, and its new bench files
lost_blocks.mk                patched sources, synthesis, patch, layout stages, 1.1's views and own checks
cones.py                      the changed fan-in cones against 1.0's routed netlist, with exact net reuse
patch.tcl                     cells in, dead gates out, clock and scan hook-up, placement with 1.0 locked
route.tcl                     changed trunks from 1.0's via stacks, routing of the touched nets
repair.tcl                    slew, capacitance, setup and hold on extracted wires, functional and shift modes
settings.tcl                  the ECO's settings, by stage
frozen_except.py              writes the frozen table's exceptions from the patch stage's reports
frozen_except.toml            the committed copy of those exceptions, checked against the built one
============================  ==============================================================================

Release 1.1 has its own build root, ``build/release-1.1``, with the ECO's top as ``markhor_idm`` and a link to
1.0's partition, so that 1.0's rules for the final layout, GDS, views and reports serve it unchanged.

spares (release 1.2)
--------------------

Clusters of spare cells on 1.0's routed partition and 1.1's routed top, with every released cell in place. The
specification's section on spare cells gives the count, mix, ties, placement rule and targets, and the run
record eco-2 the result; the run record metal-trial-04 shows a metal-only change made with them. No RTL changes: the
partition's RTL is 1.0's and the top's is 1.1's.

============================  ==============================================================================
file                          role
============================  ==============================================================================
settings.tcl                  the cluster's mix, the share of spares, the pins tied high, placement settings
rules.tcl                     count, keep-outs, free rows and register distance, shared with the floorplan check
place.tcl                     cluster centres, placement in free rows, tie cells, incremental global route
route.tcl                     detailed routing of the tie nets, and at the top of the partitions' clock feeds
                              under the trunk rule, with the trunk rule held
feeds.tcl                     the feeds' new routes, the widening of what the router leaves narrow, the trunk
                              rule's check and the global-route settings
trial.tcl, trial_timing.tcl   the metal-only trial on the 1.2 partition and its timing, one mode and corner a run
metal_checks.tcl              Via1 landings, loads and cell changes of a metal-only change, for the trial and 1.3
trial.mk                      the trial's stage, timing, floorplan check and sign-off groups
repair.tcl                    limits and slack on extracted wires in each mode, repairs only where needed
spare_list.tcl                the spare-cell list of a final layout, for the hand-off
picture.tcl                   the picture of a level with its clusters, for the run record
spares.mk                     the stages of both levels, 1.2's final layouts, views, lists and own checks
============================  ==============================================================================

Release 1.2 has its own build root, ``build/release-1.2``, with both levels. The partition's stages start from
``build/idm_channel/eco.odb`` and the top's from ``build/release-1.1/markhor_idm/eco.odb``, both routed and
before fill, and 1.0's rules then make the final layouts, GDS, views and reports there. The top reads the 1.2
partition's views and GDS.

erased_irq (release 1.3)
------------------------

STATUS bit 6 (period_erased), IRQ_MASK bit 6 and ID version 3, made from 14 spares of clusters c11 and c25 of
1.2's routed top, in Via1 to Metal4 alone. The specification's section on release 1.3 gives the connections,
the clock, reset and scan hook-up, the mask plan and the targets, and the run record eco-3 the result.

============================  ==============================================================================
file                          role
============================  ==============================================================================
rtl.patch, tb.patch,          the register file, the bench and the reference model of 1.3, applied after 1.1's
model.patch                   patches
settings.tcl                  every pin that the change connects, the chain position, the released net and the
                              routing and held layers
edit.tcl                      the netlist edit on 1.2's routed top before fill, with the new scan record
route.tcl                     the scratch session: every other net held as special wiring, the touched and
                              released nets routed on Metal2 to Metal4
splice.py                     the routed nets' wires spliced into the edited DEF
assemble.tcl                  the checks of the result (markers, changed nets, Metal1, Via1 landings, held
                              layers, cells) and eco.odb
floorplan_fault.tcl           a copy with a used spare's output open, which the floorplan check must fail
mask_fault.py                 a copy with a Metal5 box more, which the mask-change list must fail
picture.py                    the change's wiring against 1.2's, for the run record
erased_irq.mk                 patched sources, synthesis, stages, 1.3's final layout, views, lists, mask-change
                              list and own checks
============================  ==============================================================================

Release 1.3 has its own build root, ``build/release-1.3``, with the changed top as ``markhor_idm`` and a link
to 1.2's partition. Its make calls name the top's own files, because the partition behind the link must never
be made again from that root.
