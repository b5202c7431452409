==================================
make signoff with the capture run
==================================

``make signoff`` ran whole, in its grouped order, on the bench that adds the ``capture`` run (runs/bench.rst, "Capture tests").
It started at 14:52 on commit 4076f83 with a clean tree, in a new checkout whose build folder held build D: ``make top-eco`` of the flow files of a842c6a, which equal those of 6aeb430, run at eight threads in the session before.
Before the top's run started at 15:28, the bench's random-start message was made one string (0b04574), so the top's bench, gate simulation, coverage and mutants ran on the bench of 0b04574; the partition's run began on the bench of 4076f83, which differs only in that message, in a run that the partition does not make.
The log of the run stays on this machine and is not committed; the lines below are taken from it.

The design is not signed off: the partition gives SIGNOFF PASS and the top SIGNOFF OPEN with only its two DRC 'tool:' rows open.
Every other step passed, and the run ended with ``signoff: every step passed``.
It is the first grouped ``make signoff`` run whole with the top's run after the partition's; the build stages it depends on were found unchanged and not run again.

Build
=====

Every database equals build C of runs/make_signoff_main.rst, byte for byte (sha1, first 16 characters): partition 6_final.odb 66135ef0501f2456, top base 6_final.odb d36203d14538bad8, top eco 6_final.odb 9675b721b7acb58f and 6_final.def 5af455f622214d96.
``make top-eco`` took 2 h 53 min from an empty build folder.

==========================================  ===========  ========
step of ``make signoff``                    ended        took
==========================================  ===========  ========
partition's ``signoff run`` (3 threads)     15:28        35 min
top's ``signoff run`` (8 threads)           16:09        42 min
``ir-map`` after the top's run              16:23        14 min
``ir-map-bad``, the last step               16:38        15 min
whole, from 14:52                           16:38        1 h 46 min
==========================================  ===========  ========

Sign-off
========

::

    SIGNOFF PASS ogm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  bench        17 of 17 items passed, 486 s
    PASS  gatesim      24 of 24 items passed, 719 s
    PASS  coverage     3 of 3 items passed, 677 s
    PASS  mutants      2 of 2 items passed, 1603 s
    OPEN  drc          3 of 5 items passed, 2500 s
            fail rule/M4.S.2: 108 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
            fail rule/M4.W.3: 9226 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=12994 ... cell_area_um2=2303.6 ... power_mw=240.19 period_ns=1 setup_slack_ns=0.01035 hold_slack_ns=0.007826 ...
    SIGNOFF OPEN ogm (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

The top's figures are those of build C: setup +10.35 ps, hold +7.83 ps, power 240.19 mW.
Gate simulation runs the ``capture`` run on the synthesized and the final netlist from all ones and from three random starts.
From all ones both netlists give one core pulse a capture at ``test_atspeed`` 0 and two at speed, as the RTL does; from the random starts the core was enabled in five of the six runs.
The mutant survivors are those of the runs before: top 4, 7 and 23 (all, 27 of 30) and 95 (control, 19 of 20), partition 7 (all, 29 of 30) and 101 and 109 (control, 17 of 20).

Own checks
==========

Every own check passed and failed on its bad input, with the figures of build C: ``vt-mix-final`` SLVT 24.03% of the partition, 13.38% of the top's own cells and 23.37% of the whole design; ``drc-sram`` 9,334 of 9,334 markers M4.W.3 or M4.S.2 on an SRAM; ``ir-map`` worst u_slice7 VDD 2.180%; ``query-latency`` 6 cycles; flat timing with fast hold at +0.64 ps.
``handoff`` wrote 28 views (614,164,000 bytes) and recorded the tree as dirty, because the bench change of 0b04574 and this record were not yet committed when it ran.

Not run or not checked
======================

- ``signoff run --release`` at either level.
- The margin of fast hold across the partition boundary in flat timing (+0.64 ps) is not restored.
