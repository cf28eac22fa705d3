RTL freeze
==========

The RTL is frozen as of commit 8d088f7 (the noise floor's operand selects decoded a cycle ahead), the last
change that the runs called for. The frozen sources are the files in rtl/, git tree
5ed18e230fbc3ae2acb1d0ac94d459733ae0aa41.

What stood at the freeze:

- the bench passes all twelve runs at the top and the six that the partition's configuration takes, with
  block_cycles 2048 and erasure_latency_cycles 26;
- coverage of lines and branches at the top is 100% (1,273 of 1,273 lines, 562 of 562 branches, bench-04)
  against the 90% asked, and coverage runs in CI at both levels from the freeze on;
- the mutant draws catch 26 of 30 and 20 of 20 at the top (bench-04), with four survivors listed there.

From the freeze on, every commit that changes a file in rtl/ names its reason in its message: a report of a
run, a finding of the review table, or a failing test.
