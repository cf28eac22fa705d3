release-1.2: sign-off of 1.2 (signoff-09), clean rebuild signoff-08 and the release runs of 1.2
===============================================================================================

Release 1.2 is release 1.1 with spare cells at both levels and with the top's two clock feeds of the partitions
routed under the trunk rule (run record eco-2). Its record rests on runs on the build of commit fc22732:
signoff-08, one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone with an empty build folder, then
release-1.2-08, whole runs of both 1.2 configurations with ``--release`` on the same build, and top-1.1-08,
``make signoff-1.1`` there. The commits after
fc22732 add the route stage's check of the rewritten feed wires, make rules for partial builds, the metal-only
trial and documents; at each of them that touched the layout scripts (0e054e8, 66ded58, 7deec4b) the working
build gave both levels' DEFs and GDS byte for byte as signoff-08 did (cmp). The clone had no lock folder beside it, so the lock
check of each run there reads N/A; in the project's own checkout, and in CI, the lock check of both 1.2
configurations passes.

The first 1.2 build, of commit c833282 (signoff-07), left the feeds at 0.2 um; its record follows below.

signoff-09
----------

The frozen check's clock_tree and logic items had stood open in signoff-08 as 'tool:' rows. They were a
misreading: the check counts every added flop, and its notes on frozen ECOs put such cells under except with a
reason. Commit 454d7c6 lists the spare flops there in both configurations (spare_c*_flop*, 56 and 62 flops and
no other cell) and takes the four rows off the pending list; nothing else changes. The build was made again
on a new machine with ``make build-releases`` (the working checkout at 7820d27 with that change), and both
levels' 1.2 DEFs and GDS have the sha256 of signoff-08 (5ebe5113 and 5a6bd535 for the DEFs, 7f5c3015 and
e9244474 for the GDS). Whole runs of both configurations there, at 454d7c6 in the project's checkout, with the
lock check in force:

===================================  ===================  =======  =========================================
configuration                        verdict              time     main figures
===================================  ===================  =======  =========================================
idm_channel_spares (1.2 partition)   SIGNOFF PASS, 31     about    setup +0.337 ns, hold +0.061 ns,
                                     passed               15 min   19.57 mW, frozen 8 of 8
markhor_idm_spares (1.2 top)         SIGNOFF PASS, 33     about    setup +0.309 ns, hold +0.056 ns,
                                     passed               60 min   101.9 mW, frozen 8 of 8, faults 5 of 5
===================================  ===================  =======  =========================================

The figures equal signoff-08's, and the record check finds them within 2% of runs/signoff.csv. The frozen
check of the top reads (reports/markhor_idm_spares_signoff-09.txt)::

    PASS  frozen       8 of 8 items passed, 178 s
            note: clock_tree: frozen.except allows 62 changes
            note: logic: frozen.except allows 62 changes
    SIGNOFF PASS markhor_idm_spares: 33 passed; not applicable: rebuilt

release-1.2-09
--------------

Whole runs of both configurations with ``--release`` on the same build, one after the other on 14 threads, at
commit 4eda77d for the top and 46c0e9f for the partition (the commits between change no 1.2 file). With
nothing open they must pass every check, and the record check compares their figures with runs/signoff.csv:

===================================  ===========================================================
configuration                        verdict
===================================  ===========================================================
idm_channel_spares (1.2 partition)   SIGNOFF PASS, 31 passed, record 16 of 16 within 2%
markhor_idm_spares (1.2 top)         SIGNOFF PASS, 33 passed, record 17 of 17 within 2%
===================================  ===========================================================

The lines are in reports/idm_channel_spares_release-1.2-09.txt and reports/markhor_idm_spares_release-1.2-09.txt.

top-1.2-10
----------

``make signoff-1.2`` on the build of signoff-10 (a clean clone, at 7a5037c, whose commits after 46c0e9f change
no 1.2 file), beside the lock folder, pinned to 14 cores with 8 threads for each sign-off run. It found every
layout built, since they equal signoff-08's byte for byte, ran whole runs of both 1.2 configurations and every own
check of 1.2, and ended with exit 0 after 4,462 s:

===================================  ============================================================================
configuration                        verdict
===================================  ============================================================================
idm_channel_spares (1.2 partition)   SIGNOFF PASS, 31 passed, lock in force, frozen 8 of 8, record 16 of 16
                                     within 2%; setup +0.337 ns, hold +0.061 ns, 19.57 mW
markhor_idm_spares (1.2 top)         SIGNOFF PASS, 33 passed, lock in force, frozen 8 of 8, record 17 of 17
                                     within 2%; setup +0.309 ns, hold +0.056 ns, 101.9 mW
===================================  ============================================================================

Every own check of 1.2 passed: trunk reports 0 failed at both levels, floorplan checks, scan shift (4 and 19
chains), four-state simulation, SDC and clock checks (top clk flop skew 0.173 ns), EM, IR share 0.553% of 3%,
flat timing func slow setup +0.332 ns and func fast hold +0.031 ns, the squarer proof and both spare-cell lists.
The lines are in reports/idm_channel_spares_top-1.2-10.txt, reports/markhor_idm_spares_top-1.2-10.txt and
reports/own_checks-1.2_top-1.2-10.txt.

signoff-08
----------

``make signoff`` rebuilt both levels of 1.0 from synthesis to GDS, 1.1's ECO on 1.0's routed top and 1.2's
spare cells and clock feeds on both, then ran the sign-off command on both 1.2 configurations and every own
check of 1.2. It ended with exit 0 after 4,575 s.

===================================  ===================  =======  =========================================
configuration                        verdict              time     main figures
===================================  ===================  =======  =========================================
idm_channel_spares (1.2 partition)   SIGNOFF OPEN, 28     768 s    setup +0.337 ns, hold +0.061 ns,
                                     passed, frozen open           19.57 mW, IR 0.132%, 476 cells added,
                                                                   255 nets rerouted
markhor_idm_spares (1.2 top)         SIGNOFF OPEN, 29     3,365 s  setup +0.309 ns, hold +0.056 ns,
                                     passed, frozen and            101.9 mW, IR 0.421%, 527 cells added,
                                     levels open                   284 nets rerouted, faults 5 of 5
===================================  ===================  =======  =========================================

As in signoff-07, every check passes at both levels but frozen, whose clock_tree and logic items count the spare
flops, and nothing else, as added ('tool:' rows), and the top's levels check, which reads the partition's OPEN
run. The routed feeds changed no frozen item: the clock tree keeps its cells, places and sinks. The lines of
both runs are in reports/idm_channel_spares_signoff-08.txt and reports/markhor_idm_spares_signoff-08.txt::

    OPEN  frozen       5 of 7 items passed, 173 s
            fail clock_tree: 62 changes: spare_c00_flop0 (added), spare_c00_flop1 (added), ... and 57 more
            fail logic: 62 changes: spare_c00_flop0 (added), spare_c00_flop1 (added), ... and 57 more
    PASS  lvs          11 of 11 items passed, 1060 s
    PASS  routing      6 of 6 items passed, 2233 s
    PASS  drc          3 of 3 items passed, 3365 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 101 s
    SIGNOFF OPEN markhor_idm_spares (not signed off): 29 passed; open: frozen, levels; not applicable: lock,
    rebuilt, record

The --record run wrote both configurations' figures into runs/signoff.csv. Against signoff-07, the top's setup
rose from +0.294 to +0.309 ns, since the partitions' clock now arrives a little later, and its hold stayed at
+0.056 ns. Every own check of 1.2 passed (reports/own_checks-1.2_signoff-08.txt):

=======================  ===================================================================================
check                    result on 1.2
=======================  ===================================================================================
trunk report             partition 135 trunk nets, 2,038 segments, 0 failed; top 134 trunk nets, 1,697
                         segments, 0 failed
floorplan check          all passed at both levels, spare rule included: farthest register 180.9 of 184.2 um
                         and 300.2 of 408.1 um; 868 and 961 spare inputs tied in their clusters
scan shift               partition 4 chains, top 19 chains passed, lengths as 1.0 and 1.1 (1,444, 1,421, 72)
four-state simulation    RTL and netlist: partition 6 outputs known, top 15, 0 unknown
SDC check                both levels and modes, 0 failed
clock report             clk flop skew: partition 0.253 ns slow, 0.151 ns fast; top 0.173 and 0.113 ns;
                         partitions' clk pins at 1.108 to 1.183 ns (slow) and 0.493 to 0.551 ns (fast)
electromigration         no layer over its limit; worst 0.232 of the DC limit (VSS Metal1 at the top)
IR share                 0.132% + 0.421% = 0.553% of 3%
flat timing              func slow setup +0.332 ns, fast hold +0.031 ns between registers; ports +0.505 and
                         +0.097 ns (the scan hop of eco-1 is still the worst hold)
squarer equivalence      proved in 1 s
=======================  ===================================================================================

release-1.2-08
--------------

Whole runs of both 1.2 configurations with ``--release`` on the signoff-08 build, after the --record run had
written their rows of runs/signoff.csv (reports/idm_channel_spares_release-1.2-08.txt and
reports/markhor_idm_spares_release-1.2-08.txt). A release run allows nothing open, so the frozen items that the
pending list holds as 'tool:' rows fail there, and with them the top's levels check::

    idm_channel_spares
    FAIL  frozen       5 of 7 items passed, 62 s
    PASS  drc          3 of 3 items passed, 416 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL idm_channel_spares (not signed off): 29 passed; failed: frozen; not applicable: lock, rebuilt,
    levels, faults

    markhor_idm_spares
    FAIL  frozen       5 of 7 items passed, 156 s
    PASS  drc          3 of 3 items passed, 1375 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  faults       5 of 5 items passed, 105 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL markhor_idm_spares (not signed off): 30 passed; failed: frozen, levels; not applicable: lock,
    rebuilt

Every other check passed, and every figure lay within 2% of the record. Both runs took 2,703 s together. Release
1.2 is therefore not signed off: it stands on the frozen check's count of the spare flops alone, which the
pending list holds as a fault of the check. The trunk rule, which the first 1.2 build missed on the two clock
feeds, now holds at both levels.

1.1's top on the signoff-08 build
---------------------------------

``make signoff-1.1`` on the signoff-08 build ran whole runs of 1.1's two configurations, on the same 1.1
layouts that signoff-06 signed off (rebuilt byte for byte), and 1.1's own checks (top-1.1-08, 3,815 s). It
ended with exit 2, only because of the trunk report of 1.1's top, which fails on the two clock feeds as
released (32 segments, pending for 1.0 and 1.1). Both levels signed off (reports/idm_channel_top-1.1-08.txt,
reports/markhor_idm_lost_blocks_top-1.1-08.txt)::

    SIGNOFF PASS idm_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 125 s
    PASS  drc          3 of 3 items passed, 2948 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS markhor_idm_lost_blocks: 32 passed; not applicable: lock, faults

The 1.1 top gave setup +0.294 ns, hold +0.056 ns and 101.9 mW, every figure within 2% of the record. Every other
own check of 1.1 passed (reports/own_checks-1.1_top-1.1-08.txt): floorplan check, scan shift through 19 chains,
four-state simulation, SDC check, clock report (top flop skew 0.173 ns slow), IR share 0.553%, flat timing
(setup +0.317 ns, hold +0.031 ns) and the squarer's proof. 1.0 keeps its whole-run verdict of top-1.0-07 on
the first 1.2 build, whose 1.0 layouts are the same.

The first 1.2 build
-------------------

signoff-07
~~~~~~~~~~

``make signoff`` rebuilt both levels of 1.0 from synthesis to GDS, 1.1's ECO on 1.0's routed top and 1.2's
spare cells on both, then ran the sign-off command on both 1.2 configurations and every own check of 1.2. It
ended with exit 2 after 4,139 s: both configurations gave SIGNOFF OPEN, and three own checks failed.

===================================  ===================  =======  ==========================================
configuration                        verdict              time     main figures
===================================  ===================  =======  ==========================================
idm_channel_spares (1.2 partition)   SIGNOFF OPEN, 28     ~900 s   setup +0.337 ns, hold +0.061 ns, 19.57 mW,
                                     passed, frozen open           IR 0.132%, 476 cells added, 255 nets
markhor_idm_spares (1.2 top)         SIGNOFF OPEN, 29     2,882 s  setup +0.294 ns, hold +0.056 ns, 101.9 mW,
                                     passed, frozen and            IR 0.421%, 527 cells added, 266 nets,
                                     levels open                   faults 5 of 5
===================================  ===================  =======  ==========================================

At both levels every check passes but frozen, whose clock_tree and logic items count the spare flops, and
nothing else, as added. They stand open as 'tool:' rows. The top's levels check stands open too, because the
partition's run is OPEN. The top's faults check planted the five faults of the lost-block logic and the bench
caught each. The lines of both runs are in reports/idm_channel_spares_signoff-07.txt and
reports/markhor_idm_spares_signoff-07.txt::

    OPEN  frozen       5 of 7 items passed, 147 s
            fail clock_tree: 62 changes: spare_c00_flop0 (added), spare_c00_flop1 (added), ... and 57 more
            fail logic: 62 changes: spare_c00_flop0 (added), spare_c00_flop1 (added), ... and 57 more
    PASS  lvs          11 of 11 items passed, 1564 s
    PASS  drc          3 of 3 items passed, 2882 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail idm_channel: build/signoff/idm_channel_spares/report.json says OPEN
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 116 s
    SIGNOFF OPEN markhor_idm_spares (not signed off): 29 passed; open: frozen, levels; not applicable: lock,
    rebuilt, record

The --record run wrote both configurations' figures into runs/signoff.csv (14 and 15 figures), committed in
6f76eff.

Three own checks failed in signoff-07. The trunk report of the top failed on the two clock feeds of the
partitions, as the review had found (pending). The scan shift counted the 56 and 62 spare flops as scan flops
on no chain, and the constraint check found no synthesized netlist in 1.2's build root. Commit 6f76eff leaves
spare flops out of the scan shift's count and links the synthesis that each 1.2 level keeps (1.0's partition,
1.1's top); ``make spares-checks`` on the same build then gave (reports/own_checks-1.2_signoff-07.txt):

=======================  ===================================================================================
check                    result on 1.2
=======================  ===================================================================================
trunk report             partition 135 trunk nets, 0 failed; top 134 trunk nets, 1,630 segments, 32 failed
                         (the two clock feeds of the partitions, pending)
floorplan check          all passed at both levels, spare rule included: farthest register 180.9 of 184.2 um
                         and 300.2 of 408.1 um; 868 and 961 spare inputs tied in their clusters
scan shift               partition 4 chains, top 19 chains passed, lengths as 1.0 and 1.1 (1,444, 1,421, 72)
four-state simulation    RTL and netlist: partition 6 outputs known, top 15, 0 unknown
SDC check                both levels and modes, 0 failed
clock report             clk flop skew: partition 0.253 ns slow, 0.151 ns fast; top 0.173 and 0.113 ns
electromigration         no layer over its limit; worst 0.232 of the DC limit (VSS Metal1 at the top)
IR share                 0.132% + 0.421% = 0.553% of 3%
flat timing              func slow setup +0.316 ns, fast hold +0.031 ns between registers; ports +0.505 and
                         +0.097 ns (the scan hop of eco-1 is still the worst hold)
squarer equivalence      proved in 1 s
=======================  ===================================================================================

release-1.2
~~~~~~~~~~~

Whole runs of both 1.2 configurations with ``--release`` on the signoff-07 build, after the --record run had
written their rows of runs/signoff.csv (reports/idm_channel_spares_release-1.2.txt and
reports/markhor_idm_spares_release-1.2.txt). A release run allows nothing open, so the frozen items that the
pending list holds as 'tool:' rows fail there, and with them the top's levels check::

    idm_channel_spares
    FAIL  frozen       5 of 7 items passed, 82 s
    PASS  drc          3 of 3 items passed, 325 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL idm_channel_spares (not signed off): 29 passed; failed: frozen; not applicable: lock, rebuilt,
    levels, faults

    markhor_idm_spares
    FAIL  frozen       5 of 7 items passed, 154 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail idm_channel: build/signoff/idm_channel_spares/report.json says OPEN
    PASS  faults       5 of 5 items passed, 142 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL markhor_idm_spares (not signed off): 30 passed; failed: frozen, levels; not applicable: lock,
    rebuilt

Every other check passed, and every figure lay within 2% of the record. The runs took about 450 s and
2,050 s. Release 1.2 is therefore not signed off: it stands on the frozen check's count of the spare flops,
which the pending list holds as a fault of the check, and on the trunk report's miss on the two clock feeds.

1.0's top on the signoff-07 build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-1.0`` on the signoff-07 build ran whole runs of 1.0's two configurations, on the same 1.0 layouts
that signoff-05 signed off (the DEFs are rebuilt byte for byte), and 1.0's own checks. It ended with exit 2
after 3,828 s, only because of the corrected trunk report (reports/markhor_idm_top-1.0-07.txt)::

    SIGNOFF PASS idm_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3012 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS markhor_idm: 30 passed; not applicable: lock, frozen, rebuilt, faults

This is the whole-run verdict of 1.0's top that signoff-06 lost to a process ended by a name pattern: SIGNOFF
PASS, setup +0.297 ns, hold +0.081 ns, 101.7 mW, every figure within 2% of the record. Processes of this
session were ended only by their id. 1.0's own checks all passed but the trunk report, which now counts the
top's two clock feeds of the partitions as trunks and fails on their 32 segments at 0.2 um (pending): floorplan
checks, scan shift (4 and 19 chains), four-state simulation, SDC check, clock report (top flop skew 0.171 ns
slow), IR share 0.553%, flat timing (setup +0.319 ns, hold +0.033 ns) and the squarer's proof.

What was not run
----------------

* Dynamic IR drop and the peak supply current were not analysed, as in 1.0 and 1.1.
* The metal-only trial (run metal-trial-04) was routed and timed on the partition alone; it was neither proved
  equivalent nor shifted in simulation, and the top was not timed with it.

Summary from the README of release 1.3
--------------------------------------

The summary that the README gave for this release until release 2.0, as it stood:

::

    Release 1.2 adds clusters of twelve spares (two scan flops with reset, two inverters, two nand2, a nor2, an
    a22oi, an o21ai, an xnor2, a mux2 and a buffer) to both levels, about 2% of each level's logic instances, with
    every input tied and every output open, and routes the top's two clock feeds of the partitions under the trunk
    rule. The method is in [eco/README.rst](eco/README.rst) and the specification's section on spare cells. The
    frozen check counts every added flop as a clock-tree sink and register, so both configurations list the spare
    flops under its except (spare_c*_flop*) with the reason, and both levels give SIGNOFF PASS (signoff-09,
    [runs/release-1.2.rst](runs/release-1.2.rst)). The figures of signoff-08, on layouts that signoff-09 rebuilt
    byte for byte, are in that record.

