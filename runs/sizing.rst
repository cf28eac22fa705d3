Sizing of LAGS
==============

The number of lags per code sets the size of the design. The plan puts the whole design near 76,500 placed
cells, and LAGS may be set from 8 to 24. We counted cells at the first synthesis and the first placement with
the planned LAGS of 16, then set LAGS once from the measured ratio of placed to synthesized cells.

Counts at LAGS = 16
-------------------

================  ==========  ===========  ============  ==========================================
level             run         synthesized  placed        notes
================  ==========  ===========  ============  ==========================================
idm_channel       place-01    19,286       23,171        ratio 1.201; 4,639 flops, 921 tie cells
markhor_idm       place-01    15,844       19,618        ratio 1.238; 3,914 repair buffers
whole design                                112,302       four partitions and the top
================  ==========  ===========  ============  ==========================================

The cost of one lag was measured on the correlator alone, synthesized at LAGS 8, 16 and 24: 7,488, 14,088 and
20,504 cells, so 813 synthesized cells per lag and partition. The top's own logic hardly depends on LAGS.

Choice
------

With the measured ratio, the whole design at LAGS = L has about

  4 x 1.201 x (19,286 - 813 x (16 - L)) + 19,618 placed cells.

That reaches 76,500 at L = 6.8, below the allowed range, so LAGS is set to 8, its lowest value, which gives an
estimate of 81,000 placed cells (6% over the plan's figure). A sweep then takes 64 periods and the erasure
latency budget is 26 cycles. The outlines of both levels are derived by the flow from the synthesized netlist,
so they follow the new size without further settings. The counts at LAGS = 8 are in the table of runs.

Placed cells by release
-----------------------

Placed cells are every instance but fill and decap, the macros aside; the spares and their tie cells of release
1.2 are counted apart from the logic.

=========  ==================  =====================  ==================  ==================  ===========
release    partition (each)    top                    logic, whole        spares and ties     whole
=========  ==================  =====================  ==================  ==================  ===========
1.0        18,244              19,281                 92,257              none                92,257
1.1        18,244              19,497                 92,473              none                92,473
1.2        18,720 (476 spare)  20,024 (527 spare)     92,473              2,431               94,904
=========  ==================  =====================  ==================  ==================  ===========

The figures are the sign-off's placed cells of signoff-05 (1.0), signoff-06 (1.1) and signoff-07 (1.2). The
spares of 1.2 are 1,716 cells (4 x 336 + 372) and their ties 715 (4 x 140 + 155).
