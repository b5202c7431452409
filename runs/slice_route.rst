========================
Partition: routed layout
========================

The partition went from synthesis to GDS in one run of the flow at commit c066d96 (8 threads, 44 minutes, 26 of them in detailed routing).
The clock tree buffers each macro's gated clock at its pin, splits leaf buffers whose registers spread over more than 24 um and puts one buffer ahead of the register tree's root.
Detailed routing ended with no violation after 16 iterations.

Flow figures
============

Slow corner for setup, fast for hold, from the flow's final report with the extracted SPEF read for each corner:

===========================  ============  ==============
figure                       global route  final
===========================  ============  ==============
worst setup slack            +54.8 ps      +29.4 ps
worst hold slack             +14.8 ps      +5.7 ps
clock arrival, slow          448 to 508    383 to 441 ps
clock arrival, fast          248 to 295    218 to 258 ps
clock pin slew, worst        65.8 ps       64.1 ps
cell area (with macros)      --            9,639 um2, 52%
router violations            --            0
===========================  ============  ==============

No signal shape lies on M6 inside the three reserved bands (3,373 M6 shapes checked by the final report's hook).

Sign-off
========

``signoff run signoff/ogm_slice.toml`` on this layout (the build folder was partly replaced while it ran, so the DRC item has no figure) reported:

* Yosys could not read the final netlist: the register trunk's new buffer and its output net were both named ``clock_regs_trim``. Equivalence, structure, crossings, gate simulation of the final netlist, power and IR failed on it, and the extracted SPEF lost that net (``parasitics``: 1 of 32,334 nets).
* ``electrical``: 19 pins at up to 362 ps of slew against Liberty's 320 ps, all on ``capture[165]``, an INVx2 driving nine loads from a channel to the lanes.
* Gate simulation of the synthesized netlist failed from one random start and from all ones: ``ogm_distrib.sv:455`` fired at 1 ns, before reset had reached the register it is guarded by.
* Setup and hold passed in both modes at every corner (33 items), with 29.4 ps and 5.7 ps left.

Fixes for the next run
======================

* The trunk buffer's net is named ``clk_regs_trim``.
* Repair aims 20% below Liberty's slew and capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN``), for routes longer than their estimates.
* The hold margin is 25 ps, since hold inside a partition reads worse in flat timing than alone.
* The RTL assertions are checked only after each module's reset has been seen low (simulation only, so synthesis reads the same code).

Second run
==========

The same flow with those fixes, still with the trim buffer and 0.12 um M5 straps, ran in 46 minutes on 8 threads (commit 6dd712c).

``signoff run signoff/ogm_slice.toml``: 25 checks pass, among them slack in both modes at every corner, electrical, equivalence, gate simulation of both netlists from random starts, LVS, DRC, routing and power (29.1 mW in the warp pass).
Two fail:

==========================  ==================================  =========
check                       figure                              limit
==========================  ==================================  =========
setup slack, SS             +49.0 ps                            0
hold slack, FF              +20.4 ps                            0
ir, VSS / VDD               0.650% / 0.624%                     0.6%
port skew, SS / TT          63.7 ps / 53.0 ps, 23 of 166 late   50 ps
==========================  ==================================  =========

The drop peaks inside the lower and middle M6 bands (4.4 mV at y = 50 to 55 um, against 2.2 mV between them), where no M6 strap runs and only the 0.12 um M5 straps carry the current across.
The late pin registers hang on leaf buffers that stand up to 100 um from their branch point (``sat_max[5]`` at 423 ps against a mean of 360 ps at SS).

Trial: wider M5 straps, no trim buffer
======================================

A third run, in a separate build folder, had 0.216 um M5 straps and no trim buffer ahead of the register trunk.
Its drop fell to 0.441%, and every check but port skew passed, which rose to 87.8 ps: without the trim buffer the pin registers' mean moved, but the late leaf (``sat_min[0]`` at 448 ps) stayed.
The wider straps are the fix for the drop. The skew needs the late leaves rebuilt nearer their registers, which neither run did.
It was not carried into the layout of that session, because the top had already been routed on the second run's views.

Fourth run: the delivered layout
================================

The trial's late leaves were read from its tree before routing. Leaf ``clkbuf_4_10__f_clk_regs`` and its neighbours on the east side hung on one branch buffer 80 to 95 um away, each leaf and each split copy by a wire of its own, and their input arrived 60 ps after the other leaves'. Commit fc67e25 changes three things in the tree hook and keeps the 0.216 um M5 straps:

* a branch buffer whose loads all lie more than 40 um away moves to their middle (``clkbuf_3_5_0_clk_regs``, 94 um),
* a split copy of a register tree leaf takes the input net of the nearest leaf of the same level, not its own leaf's,
* the trim buffer goes in only where the pin registers come out early. They were 15 ps late on average here, so it was left out.

Each stage's log now gives the pin registers' spread about the mean arrival of all registers:

===============  ===================  ===================
stage            slow                 fast
===============  ===================  ===================
clock tree       -10.5 to +44.3 ps    -7.4 to +32.5 ps
global route     -22.4 to +38.3 ps    -17.0 to +28.8 ps
final            -16.7 to +41.5 ps    -12.0 to +31.7 ps
===============  ===================  ===================

The layout was built in a separate folder from the power grid onward, on the second run's synthesis and floorplan, whose inputs had not changed, and then took the place of the build folder, with the stamps recorded for commit fc67e25. Detailed routing ended with no violation.

``signoff run signoff/ogm_slice.toml --record`` on it::

    SIGNOFF PASS ogm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  =====================  =========
check                       figure                 limit
==========================  =====================  =========
setup slack, SS             +41.5 ps               0
hold slack, FF              +17.8 ps               0
ir, VSS / VDD               0.448% / 0.401%        0.6%
port skew, SS / TT / FF     41.5 / 35.4 / 31.7 ps  50 ps
clock pin slew, TT          35.7 ps                60 ps
power, warp pass            29.1 mW                --
==========================  =====================  =========

The worst pin register is ``sat_max[3]`` (402.7 ps against a mean of 361.1 ps at SS). The first run of this check failed only on the two rows in signoff/pending that nothing failed under any more; they were removed and the run repeated. The mutant check passed with survivors listed in bench.rst.

Rebuild for the top's fourth layout
===================================

The checker change of 0412c66 and the register added ahead of the top's reset synchronizer in 5380f63 changed rtl/, so ``make slice-final-views`` rebuilt the partition from synthesis on commit 1dbb68e.
The checkers sit outside synthesis, and the layout came out the same: 28,489 cells after synthesis, 3,959.7 um2 of cells, 212,510 um of wire.
The partition's via cells in its GDS were then renamed (scripts/gds/unique_vias.py, now part of ``make slice-final``), so that the top's GDS merge keeps them apart from the top's own.
``signoff run signoff/ogm_slice.toml --record`` on that GDS gave SIGNOFF PASS again with the figures above (setup +41.5 ps, hold +17.8 ps, 0.448% / 0.401%, port skew 41.5 ps), and the scan shift and BIST simulations on its netlist passed (``make scan-shift bist-stuck``).
