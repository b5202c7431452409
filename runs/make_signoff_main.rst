=========================================
make signoff of the one-pass ECO flow
=========================================

``make top-eco`` and then ``make signoff`` ran in a new checkout of main with an empty build folder, on a machine set up anew, at eight threads (build C).
The build started at 21:12 from the flow files of commit c85dcfa, which equal those of 47ef9cf, 6aeb430 and 23c51bd; ``make signoff`` started at 23:42 on commit 6aeb430 with a clean tree.
This is the first full sign-off of the committed flow's layout, whose ECO after routing is one pass (runs/top_clock_tree.rst).
The design is not signed off: the partition gives SIGNOFF PASS and the top SIGNOFF OPEN with only its two DRC 'tool:' rows open, after the top's run was made again in the right order (below).

Build
=====

==========================================  ===========  ========
stage                                       ended        took
==========================================  ===========  ========
partition through placement                 21:19        7 min
partition routed, GDS and views             21:56        37 min
top to GDS                                  22:54        58 min
top one-pass ECO                            23:42        48 min
``make signoff``, grouped                   01:00        1 h 18 min
top's ``signoff run`` again, then           01:41        40 min
``drc-sram`` and ``ir-map`` again
==========================================  ===========  ========

Every database equals builds A and B of runs/top_clock_tree.rst ("The committed flow from synthesis"), byte for byte (sha1, first 16 characters):

========================================  ====================
database                                  build C
========================================  ====================
partition 6_final.odb                     66135ef0501f2456
top 3_5_place_dp                          690a3ba7e0dfb9f2
top 4_1_cts                               5e7dfc3f03d6ac9e
top 5_1_grt                               447180581d9f1bc8
top 5_2_route                             f60d1c5c6d3f84be
top base 6_final.odb / .def               d36203d14538bad8 / 4b324030f06ec368
top eco 5_2_route                         f40f31b733585075
top eco 6_final.odb / .def                9675b721b7acb58f / 5af455f622214d96
========================================  ====================

The ECO's final report gives +12.27 ps setup and +11.84 ps hold, as in both earlier builds.

Sign-off, first run
===================

``make signoff`` ran the two ``signoff run`` groups side by side, and every other step passed::

    SIGNOFF PASS ogm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  levels       0 of 1 items passed, 0 s
            fail ogm_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 6.7256, recorded as 240.21 (within 4.8)
    SIGNOFF FAIL ogm (not signed off): 27 passed; failed: levels, record; open: drc; ...
    signoff: failed: signoff-top

The partition's run empties build/signoff/ogm_slice when it starts and writes its report when it ends, 44 min later.
The top's run read that folder while it was empty, so its levels check found no partition run on the GDS, and its power check counted the top's own cells alone.
The Makefile now runs the top's group after the partition's (23c51bd).
``make signoff-top`` then ran alone on the same build, followed by ``drc-sram``, ``drc-sram-bad``, ``ir-map`` and ``ir-map-bad``, since those read the top's output.
The grouped ``make signoff`` in the new order has not been run whole.

Sign-off
========

::

    SIGNOFF PASS ogm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=28489 die_area_um2=19712 ... cell_area_um2=3959.7 ... power_mw=29.183 period_ns=1 setup_slack_ns=0.041534 hold_slack_ns=0.017836 ...

    PASS  slack        30 of 30 items passed, 295 s
    PASS  clocks       13 of 13 items passed, 489 s
    OPEN  drc          3 of 5 items passed, 2373 s
            fail rule/M4.S.2: 108 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
            fail rule/M4.W.3: 9226 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=12994 die_area_um2=1.9815e+05 ... cell_area_um2=2303.6 ... power_mw=240.19 period_ns=1 setup_slack_ns=0.01035 hold_slack_ns=0.007826 ...
    SIGNOFF OPEN ogm (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

The pending list names only the two rules ``rule/M4.W.3`` and ``rule/M4.S.2``, so any other rule that the top's DRC fails would fail sign-off; none did.
The size check passes at both levels on the locked sizes of 27,000 and 14,000 cells (26,542 logic cells at most 40,500; the top's netlist of 12,994 cells at most 21,000).

=========================  ================  ================
figure                     release 1.0       this run
=========================  ================  ================
top setup                  +6.43 ps          +10.35 ps
top hold                   +4.76 ps          +7.83 ps
top port skew, clk         34.0 ps           32.6 ps (SS), 32.3 (TT), 29.3 (FF)
top power                  240.21 mW         240.19 mW
top cell area (own)        2,341.7 um2       2,303.6 um2
partition                  release 1.0's figures, the same database
=========================  ================  ================

Own checks
==========

Each ran on the final netlists and databases of build C and again on its bad input, where it failed as it must (log of ``make signoff``; ``ir-map`` and ``drc-sram`` from the second run).

==================  ===========================================================================
check               result
==================  ===========================================================================
``vt-mix``          PASS, SLVT 27.66% of the placed partition's 28,175 cells
``vt-mix-final``    PASS, SLVT 24.03% of the final partition's 32,519 cells, 13.38% of the
                    top's own 16,944, and 23.37% of the whole design's 277,096 (the top's own
                    cells and eight partitions)
``drc-sram``        PASS, all 9,334 counted markers are M4.W.3 or M4.S.2 markers on an SRAM
``flat-timing``     PASS in all four sessions (below)
``scan-shift``      PASS, partition: 2,133 scan flops on 2 chains, 3 seeds
``scan-shift-top``  PASS, top: 19,388 scan flops on 16 chains of 1,211 to 1,214 flops,
                    36 lockup latches, 13 registers without scan
``bist-stuck``      PASS, ``clear_done`` 258 cycles after reset, ``bist_done`` 5,124 cycles
                    after ``bist_start``
``ir-map``          PASS, worst u_slice7 VDD 2.180% at 1.25 times the warp pass
``fourstate``       PASS
``query-latency``   PASS, 6 cycles from issue to the reduction, limit 9
``handoff``         PASS, 28 views, 614,164,000 bytes, commit 6aeb430 clean
==================  ===========================================================================

The bad inputs of ``vt-mix-final`` swap every RVT and LVT cell to SLVT: the partition then reads 100.00%, the top's own cells 100.00%, and the swapped partition under the unchanged top gives the whole design 94.70% while the top's own cells still pass at 13.38%.
``drc-sram-bad`` now includes an M6.W.3 marker in an SRAM outline (runs/drc_sram.rst).

Flat timing of both levels::

    flat-timing slow func boundary skew on clk 30.5 ps, the top's 2276 registers at 836.1 ps, the partitions' 17128 at 805.6 ps
    flat-timing slow func setup worst 10.41 ps, 0 failing endpoints, through the partition boundary nets 17.70 ps
    flat-timing slow func hold worst 15.47 ps, 0 failing endpoints, through the partition boundary nets 15.47 ps
    flat-timing slow shift hold worst 15.43 ps, 0 failing endpoints, through the partition boundary nets 15.43 ps
    flat-timing fast func boundary skew on clk 12.4 ps, the top's 2276 registers at 478.6 ps, the partitions' 17128 at 466.2 ps
    flat-timing fast func hold worst 0.64 ps, 0 failing endpoints, through the partition boundary nets 0.64 ps
    flat-timing fast shift hold worst 0.62 ps, 0 failing endpoints, through the partition boundary nets 0.62 ps

Fast hold passes with +0.64 ps, below release 1.0's +4.76 ps, on the partitions' query outputs into the top's reduction (``u_slice0/u_query/occupied[5]`` to ``u_reduce/raw_data[5]``).
The top's sign-off, which times the partitions by their views with OCV, finds no hold path below +7.83 ps, so it reads these boundary paths at least 7 ps better than flat timing does.

Not run or not checked
======================

- The grouped ``make signoff`` in its corrected order, whole, and so its time (run since on the same databases, runs/make_signoff_capture.rst).
- ``signoff run --release`` at either level on this build.
- The margin of fast hold across the partition boundary in flat timing (+0.64 ps) is not restored.
