===========
Release 1.0
===========

Release 1.0 is commit 1064440 (tag ``release-1.0``).
It was built by ``make signoff`` in a fresh clone of that commit (/var/cache/ogm-rel), with an empty build folder, on a machine set up anew since the earlier builds, at eight threads.
``make signoff`` runs ``make handoff`` as its last step, so the hand-off views come from the same run.
The design is not signed off: the partition gives SIGNOFF PASS, and the top SIGNOFF OPEN with only its DRC 'tool:' row open.

Build
=====

The build started at 04:31:58 and ended at 10:32 with ``signoff: every step passed`` (exit status 0), 6 h 0 min in all:

==========================================  ===========  ========
stage                                       ended        took
==========================================  ===========  ========
partition through placement                 04:39        7 min
partition routed, GDS and views             05:14        35 min
top to GDS                                  05:51        37 min
top five-pass ECO                           07:49        1 h 58 min
``signoff run`` of the partition            07:57        8 min
``signoff run`` of the top                  08:23        26 min
own checks and ``make handoff``             10:32        2 h 9 min
==========================================  ===========  ========

Every database that the earlier clean build of 6b86da5 recorded was written again with the same bytes (runs/top_closure.rst, "Repeatable builds"):

========================================  ====================
database (sha1, first 16)                 release build
========================================  ====================
partition 6_final.odb                     66135ef0501f2456
top 3_5_place_dp                          690a3ba7e0dfb9f2
top 4_1_cts                               61f5e8c258bbfec4
top 5_2_route                             039d7e3c143410b3
top base 6_final.odb / .def               2c2bb2a9c41d1deb / cac526188497fb9f
top eco 6_final.odb / .def (five passes)  e82d699e9ad63c5e / 73d6a46870016299
========================================  ====================

The five-pass ECO layout was first built in the working build of b729fb3, whose databases are no longer on the machine, so its bytes were not compared.
Its sign-off figures are the same as that build's (below), and the command's ``record`` check found all 19 recorded figures of the top equal to runs/signoff.csv.
The layout pictures made from the release build's GDS files (``make pictures``'s commands) equal the committed doc/pictures files byte for byte.

Sign-off
========

``make signoff`` ran ``signoff run`` at both levels::

    SIGNOFF PASS ogm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=19712 ... cell_area_um2=3959.7 ... power_mw=29.183 period_ns=1 setup_slack_ns=0.041534 hold_slack_ns=0.017836 ...

    PASS  slack        30 of 30 items passed, 282 s
    PASS  clocks       13 of 13 items passed, 355 s
    OPEN  drc          3 of 5 items passed, 1547 s
            fail rule/M4.S.2: 108 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
            fail rule/M4.W.3: 9226 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... die_area_um2=1.9815e+05 ... cell_area_um2=2341.7 ... power_mw=240.21 period_ns=1 setup_slack_ns=0.006426 hold_slack_ns=0.004764 ...
    SIGNOFF OPEN ogm (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

The lock was compared at both levels (``PASS lock 2 of 2``), through a link from the clone's parent folder to the locked limits that the checkout itself does not hold.
``signoff`` 1.6d still takes the SRAMs inside the partitions' GDS as empty cells at the top, and all 9,334 markers lie on them (``make drc-sram`` below), so the 'tool:' row stays.

Release runs
============

``signoff run --release`` (``-j 4``, each into a folder of its own) on the same build:

::

    SIGNOFF PASS ogm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (23 min 6 s)
    FAIL  drc          3 of 5 items passed, 4287 s
    SIGNOFF FAIL ogm (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults     (71 min 32 s)

At a release nothing may be open, so the top's DRC row, which the ordinary run holds open on its 'tool:' row, fails there with the same 9,334 markers.
Every other check of the top passes at the release bars, the mutants among them (``PASS mutants 2 of 2``, survivors 4, 7, 23 and 95 of the draw).
The partition passes every check at the release bars.

Own checks
==========

Each of the project's checks ran on the release build's final netlists and databases, and each ran again on its bad input, where it failed as it must.

==================  ===========================================================================  =========
check               result                                                                       bad input
==================  ===========================================================================  =========
``drc-sram``        PASS, all 9,334 counted markers lie on an SRAM (9,226 M4.W.3, 108 M4.S.2)    fails
``scan-shift``      PASS, partition: 2,133 scan flops on 2 chains, 3 seeds                       fails
``scan-shift-top``  PASS, top: 19,388 scan flops on 16 chains of 1,211 to 1,214 flops,           fails
                    36 lockup latches, 13 registers without scan, 2,428 load and unload cycles
``bist-stuck``      PASS, ``clear_done`` 258 cycles after reset, ``bist_done`` 5,124 cycles      fails
                    after ``bist_start``, a stuck cell raises ``bist_fail`` after 440 and 3,722
``flat-timing``     PASS in all four sessions (below)                                            fails
``ir-map``          PASS, worst u_slice7 VDD 2.180% at 1.25 times the warp pass                  fails
``fourstate``       PASS                                                                         fails
``vt-mix``          PASS, SLVT is 27.66% of the placed partition's 28,175 cells                  fails
``query-latency``   PASS, 6 cycles from issue to the reduction, limit 9                          fails
``handoff``         PASS, 28 views, 613,465,990 bytes (below)                                    fails
==================  ===========================================================================  =========

Flat timing of both levels::

    flat-timing slow func boundary skew on clk 31.1 ps, the top's 2276 registers at 834.3 ps, the partitions' 17128 at 803.1 ps
    flat-timing slow func setup worst 8.89 ps, 0 failing endpoints, through the partition boundary nets 8.89 ps
    flat-timing slow func hold worst 17.89 ps, 0 failing endpoints, through the partition boundary nets 25.23 ps
    flat-timing slow shift hold worst 7.11 ps, 0 failing endpoints, through the partition boundary nets 25.13 ps
    flat-timing fast func boundary skew on clk 13.4 ps, the top's 2276 registers at 486.3 ps, the partitions' 17128 at 472.9 ps
    flat-timing fast func hold worst 4.76 ps, 0 failing endpoints, through the partition boundary nets 14.37 ps
    flat-timing fast shift hold worst 4.76 ps, 0 failing endpoints, through the partition boundary nets 14.36 ps

The IR table of every instance (runs/ir_map_instances.tsv) was written again from this run; its rows are the same as those of the working build of b729fb3.

Hand-off
========

``make handoff`` wrote 28 views of both levels into build/handoff and its manifest::

    handoff: views written in 167 s
    handoff: PASS, 28 views, 613465990 bytes, commit 1064440236a5a05fedb143709efb896efb4a6cd3 clean, build/handoff/MANIFEST.tsv

The manifest marks the stages slice-final, slice-final-views and top-eco as current, since their stamps match the checkout.
``handoff-bad`` took one view away and emptied another in a copy, and the manifest check failed on exactly those two.

Not run or not checked
======================

- The partition's own bench (tests/ogm_slice_tb.sv) came in after this commit (ab03d3e), so this build's mutant figures are those of the design's bench alone. It counts neither at a release nor in gate simulation.
- The ECO after routing is still five passes (about 2 h), not folded into the flow stages.
- The top's DRC stands on its 'tool:' row, with the partition's own DRC on the same GDS and ``make drc-sram`` in its place.
