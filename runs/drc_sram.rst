==========================
Top DRC markers on SRAMs
==========================

Sign-off's DRC of the top counts 9,334 markers in two rules that stock blocks do not break, and leaves 305,999 markers in 18 rules that stock blocks break too out of its count (``drc_stock_markers``).
The DRC rows of those two rules stay open under a 'tool:' reason only while every counted marker is one of them and lies on one of the SRAMs inside the partitions, where the top's GDS holds the vias onto the macro pins but the macro is taken as an empty cell.
Any other rule that the top's DRC fails is a sign-off failure, since signoff/pending lists only these two.
``make drc-sram`` (mk/drc_sram.mk, scripts/drc_sram/) holds the markers to that condition.

Method
======

The counted rules are the failing ``rule/`` items of the drc check in sign-off's report.json, each with its marker count, and their sum must equal the ``drc_violations`` figure.
The markers of those rules are read from drc/violations.txt in the same sign-off folder, and the count of each rule must match the report.
The SRAM outlines (``fakeram_256x64``) are read from the partition's final database, and each ``ogm_slice`` instance's placement and orientation from the top's final database.
The orientation table is held to the database by placing each partition's own outline and comparing it with the instance's box.
When the top database is among sign-off's inputs, its SHA-256 must equal the one in the report.

A marker is explained when its rule is M4.W.3 or M4.S.2, the rules of the SRAMs' pin layer, and its whole box lies inside an SRAM outline grown by 0.01 um.
A marker of any other counted rule is unexplained wherever it lies, so an M6 or M7 error of the top's own wires over an SRAM fails the check.
The check passes only when every counted marker is explained and at least one marker was read.
A missing or unreadable file, a report without a drc check, a line of violations.txt that does not parse, a count that differs from the report, or a rule set that matches no marker fails it.

Result
======

``make -f Makefile -f mk/drc_sram.mk drc-sram`` was run on the sign-off output of the four-pass ECO layout (commit 10ea276, working build, build/signoff/ogm, sign-off verdict SIGNOFF OPEN).
The top database's hash matched the one sign-off recorded. So did the partition GDS's, and the partition database read here was written by the same flow run as that GDS.

::

  drc-sram: 8 fakeram_256x64 in ogm_slice, 8 instances of it in ogm
  drc-sram: build/ogm/results/asap7/ogm/eco/6_final.odb is the database that sign-off read
  drc-sram: 64 SRAM outlines in 8 partitions, tolerance 0.01 um
  rule           report     read  on SRAM elsewhere
  M4.S.2            108      108      108         0
  M4.W.3           9226     9226     9226         0
  all              9334     9334     9334         0
  on SRAM by partition: u_slice0 810 u_slice1 1464 u_slice2 1130 u_slice3 1163 u_slice4 931 u_slice5 926 u_slice6 1394 u_slice7 1516
  drc-sram: PASS, all 9334 counted markers lie on an SRAM

Every marker also lies wholly inside an outline with no tolerance at all.
The earlier comparison in runs/top_route.rst, which placed the markers by the instances' placements in the DEF and allowed 0.1 um, gave the same 9,334.

On the layout of b729fb3 (the fifth ECO pass, working build, ``make drc-sram`` after ``signoff run signoff/ogm.toml --record``) the output is the same, line for line: 9,334 markers, all on the SRAMs.
An earlier run of that pass with double-width wires on the east clock net, not kept, put 10 more markers off the SRAMs (8 M4.W.3 and 2 M6.W.3 at that net's wire ends, read from sign-off's own report; runs/top_closure.rst); the committed rule widens M4 to M7 by 2.5 times, which the deck allows.

On the committed flow's ECO layout
==================================

``make signoff`` of commit 6aeb430 (this session's build, a new checkout with an empty build folder; runs/make_signoff_main.rst) ran ``make drc-sram`` on the top's sign-off output, after the pending list was narrowed to the rows ``ogm:drc:rule/M4.W.3`` and ``ogm:drc:rule/M4.S.2``.
Sign-off's drc check failed exactly those two items (``OPEN drc 3 of 5 items passed``), with the same counts as release 1.0::

  drc-sram: 64 SRAM outlines in 8 partitions, tolerance 0.01 um, explained rules M4.S.2 M4.W.3
  rule           report     read  on SRAM     other
  M4.S.2            108      108      108         0
  M4.W.3           9226     9226     9226         0
  all              9334     9334     9334         0
  on SRAM by partition: u_slice0 810 u_slice1 1464 u_slice2 1130 u_slice3 1163 u_slice4 931 u_slice5 926 u_slice6 1394 u_slice7 1516
  drc-sram: PASS, all 9334 counted markers are M4.S.2 or M4.W.3 markers on an SRAM

Bad inputs
==========

``make drc-sram-bad`` passed in the same run, which means that all three bad runs failed as expected.

=====================================================  ===============================================================
bad input                                              output
=====================================================  ===============================================================
the first M4.W.3 marker moved to (300, 130) um, in     ``unexplained M4.W.3 300.000 130.000 300.000 130.096 in top``
the spine between the two rows of partitions           ``drc-sram: FAIL, 1 of 9334 counted markers are not M4.S.2 or
                                                       M4.W.3 markers on an SRAM``
one M6.W.3 marker and its failing rule added in the    ``unexplained M6.W.3 59.300 225.040 59.372 225.440 on SRAM
middle of the first SRAM outline                       u_slice0/u_banks/g_buffer\[0\].g_bank\[0\].u_sram/u_ram``
(tests/cases/drc_sram_m6_marker.py)                    ``drc-sram: FAIL, 1 of 9335 counted markers are not M4.S.2 or
                                                       M4.W.3 markers on an SRAM``
the sign-off folder without drc/violations.txt         ``drc-sram: FAIL, build/own/drc_sram-bad/missing/drc/
                                                       violations.txt is missing``
=====================================================  ===============================================================

Before the check was narrowed to the SRAM pin rules, it was also seen to fail, outside the make target, on an unparsable marker line, a report without its drc check, a report whose drc check passes, markers with none of the counted rules, a missing and an unreadable top database, a partition database without SRAMs, a report hash that differs from the top database, and a marker moved into ``u_slice0`` off its SRAMs (reported ``in u_slice0``).

Not checked
===========

Sign-off's deck ran on 416 of the die's 2,079 windows in every run recorded here, so markers in the other windows are seen neither by sign-off nor by this check.
The check places markers and does not say why a marker arises. That the markers come from the vias onto the SRAM pins, and that the partition's own sign-off DRC passes on the same GDS file, rests on runs/top_route.rst and build/signoff/ogm_slice.
The markers of the stock rules are not classified (307,363 in 18 rules on the committed flow's ECO layout, 305,999 on release 1.0's).
