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

Checks on the final netlists
============================

These run from tests/own_checks.mk outside CI (Verilator, two-state from random starts, no delays but 10 ps on flop outputs), on the partition rebuilt from commit 1dbb68e (runs/slice_route.rst) and on the top's fourth layout (commit ff047ca, runs/top_route.rst) and, where noted, its fifth (commit 3a94866).

===============  ===========================================================  ===========================================================
check            result                                                       bad inputs, each seen to fail
===============  ===========================================================  ===========================================================
scan-shift       PASS on the partition: 2 chains of 1,067 and 1,066 flops,    a swapped SI (417 flops on no chain), an SE tied low (flush),
                 shift, one capture and shift again, no macro write while     64 SEs tied high (capture), a macro left enabled (no write
                 scan_en is high, on three seeds                              while shifting)
scan-shift-top   PASS on the fourth and fifth top layouts with the routed     the capture enables crossed: only the domain check fails;
                 partitions: 16 chains of 1,211 to 1,214 flops, 19,388        the first run on the fourth layout failed to trace the chains
                 scan flops, 36 lockup latches, 13 registers outside the      through the new scan_en gates at the partitions' chain
                 chains, each capture enable clocking its own domain only     inputs, which the trace now passes
bist-stuck       PASS: 5,120 access cycles, at most four macros a cycle,      the good run expected with a stuck bit, a stuck run
                 no fail on good macros, fail on a stuck bit in buffer 0      expected without one
                 (after 440 cycles) and in buffer 1 (after 3,722)
flat-timing      no verdict: on the fourth top layout both slow-corner        a missing partition SPEF, clk at 500 ps, test_atspeed
                 sessions (277,313 cells, every loaded net annotated, no      without its set_max_delay (added with the change that
                 unconstrained endpoint, a clean check_setup) reached the     excuses an input bounded by set_max_delay alone; not yet
                 slack section and timed out after 60 minutes; the fast       run)
                 corner was stopped unrun
ir-map           FAIL on the fifth top layout (3a94866): at 1.25 times the     as for flat-timing
                 warp-pass power (57.1 mW a partition with 3.5 mW on each
                 accessed macro), 16 instance rails over 3.0%, worst
                 u_slice0 VDD 2.357% at the top plus 1.944% of its own
                 (4.301%); the partition's own drop reaches 2.573% on VSS
                 at the warp lanes' east edge, the top's own cells 1.740%
===============  ===========================================================  ===========================================================

The sessions stop after check_setup, in the slack section. By reading the script, its report of paths through every partition pin is the likely cost, since the placed top finished it in minutes; this was not timed.

The scan controllers' capture_start registers are on the chains, so every pattern must load them with 0 to get a capture pulse; a pattern that loads a 1 was not simulated.
