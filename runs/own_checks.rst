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

These run from tests/own_checks.mk outside CI, on the routed partition of runs/slice_route.rst (second run) and, where noted, on the top's clock-tree netlist (Verilator, two-state from random starts, no delays but 10 ps on flop outputs).

===============  ===========================================================  ===========================================================
check            result                                                       bad inputs, each seen to fail
===============  ===========================================================  ===========================================================
scan-shift       PASS on the partition: 2 chains of 1,067 and 1,066 flops,    a swapped SI (417 flops on no chain), an SE tied low (flush),
                 shift, one capture and shift again, no macro write while     64 SEs tied high (capture), a macro left enabled (no write
                 scan_en is high, on three seeds                              while shifting)
scan-shift-top   PASS on the top's clock-tree netlist with the routed         the capture enables crossed: only the domain check fails
                 partitions: 16 chains of 1,211 to 1,214 flops, 19,388 scan
                 flops, 36 lockup latches, each capture enable clocking its
                 own domain only; not run on a routed top
bist-stuck       PASS: 5,120 access cycles, at most four macros a cycle,      the good run expected with a stuck bit, a stuck run
                 no fail on good macros, fail on a stuck bit in buffer 0      expected without one
                 (after 440 cycles) and in buffer 1 (after 3,722)
flat-timing      not judged: tried on a placed top with estimated             a missing partition SPEF, clk at 500 ps
                 parasitics only (runs/flat_timing_ir_maps.rst); the run on
                 the routed top failed because the layout had been deleted
ir-map           not judged on a routed top; on the placed top the summed     as for flat-timing
                 drops were 5.97 to 7.49% against 3.0% (estimate)
===============  ===========================================================  ===========================================================

The scan controllers' capture_start registers are on the chains, so every pattern must load them with 0 to get a capture pulse; a pattern that loads a 1 was not simulated.
