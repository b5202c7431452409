==============================
Partition: first routed layout
==============================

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
