Runs
====

Each row is one run of the flow that decided something. Slacks are at the slow corner for setup and the fast
corner for hold, with the aging derate and uncertainty in. Before the clock tree the clocks are ideal. Area is
standard-cell area without the SRAMs.

==========  ===========  =====  ==============  =========  ========  =========  ========  =====  ===========
run         level        LAGS   stage reached   WNS (ns)   TNS (ns)  hold (ns)  overflow  DRC    area (um2)
==========  ===========  =====  ==============  =========  ========  =========  ========  =====  ===========
place-01    idm_channel  16     detail place    +0.828     0         n/a        n/a       n/a    475,162
place-01    markhor_idm  16     detail place    +0.442     0         +0.055     n/a       n/a    332,832
route-01    idm_channel  16     final           +0.650     0         +0.067     0         0      n/a
place-02    idm_channel  8      detail place    +0.849     0         n/a        n/a       n/a    316,865
place-02    markhor_idm  8      detail place    +0.508     0         n/a        n/a       n/a    313,842
route-02    idm_channel  8      final           +0.401     0         +0.054     0         0      n/a
==========  ===========  =====  ==============  =========  ========  =========  ========  =====  ===========

Records:

- sizing.rst: the cell counts of place-01 and the choice of LAGS.
- route-01.rst: the partition's clock tree and the trunk rule.

Pictures: idm_channel_placed.png and markhor_idm_placed.png (place-02).
