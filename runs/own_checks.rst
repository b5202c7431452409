==========
Own checks
==========

The project's own checks were run on commit 78b60aa with the RTL change below, from tests/own_checks.mk.

=================  ===========================================  ==========================================================
check              result                                       bad input, seen to fail
=================  ===========================================  ==========================================================
fourstate          PASS, 700 clk and 675 reg_clk samples        ``odom_ready`` without its reset: ``FAIL odom_ready unknown``
vt-mix             PASS, SLVT 8,156 of 28,270 cells (28.85%)    every RVT cell swapped to SLVT: 80.96%, above 35%
query-latency      PASS, 6 cycles from issue to the reduction   limit set to 5: ``FAIL 6 cycles``
=================  ===========================================  ==========================================================

The Vt mix was read from the placed partition; the top's own cells in its placed database gave 13.75%.

The first four-state run passed its control outputs but showed the first update after reset writing unknown data over a whole bank, and the bank assertion firing 8,488 times during the clear pass.
The integration and query units formed their bank enables by shifting a valid bit by an index from registers without reset, so an unknown index gave an unknown enable even with the valid low.
The enables are now decoded per bank (valid and index equal to the bank), which gives 0 in that case; the next run showed no assertion message, and the bench still passed all its runs.
Data outputs, netlists, scan and capture modes are not checked by these scripts.
