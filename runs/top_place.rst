======================================
Top placement with partition abstracts
======================================

The top was taken through synthesis, floorplan, power grid and placement with the eight partitions as hardened blocks.
Their abstract and timing views come from the partition's placed database (``3_place``) by generate_abstract, one corner per session, from its SDC without ``set_driving_cell``.
All figures rest on these placement-stage views and are estimates.
Timing is at the slow corner with ideal clocks and placement parasitics, after ``repair_design``; setup repair has not run.

Regions as fences through legalization
======================================

The first run kept the placement regions through detailed placement and stopped there::

    Total Placement Failures:        731
    [ERROR DPL-0036] Detailed placement failed.

All 731 cells belonged to no group and lay in the spine centre region.
They were buffers from timing-driven placement and ``repair_design``, which join no group, and the legalizer keeps every cell outside a group out of a region.
The regions now guide global placement only and are removed after it (``release_regions.tcl``).

Port blocks at the spine's ends
===============================

The plan puts the port registers at the spine's ends.
Three rules for which cells belong there were tried, each with the rest of the top logic in the centre region.

==================================================  =========  ===========  ===============================================
port groups                                         clk WNS    clk TNS      worst path
==================================================  =========  ===========  ===============================================
registers on the port nets                          +8.6       0            ``result_ready`` to ``result_data``
registers named after the port and result buffer    -187.6     --           ``result_ready`` through the centre and back
the same with their fan-in logic                    -102.7     -1,652       raw ``rst_n`` from the south pin to the ends
registers on the port nets, later abstract          +38.6      0            ``result_ready`` to ``result_data``
==================================================  =========  ===========  ===============================================

Moving the credit logic and the result buffer to the ends left the shared logic behind them at the centre or at the other end, and put the raw port reset at both ends, about 500 um from the ``rst_n`` pin with 470 ps left after its input delay.
Only the registers on the port nets are now fenced at the ends.
The last row is the current run, on the partition's later placement, whose pins had moved.

Results
=======

=================================  ========================================
figure                             value
=================================  ========================================
top's own cells after placement    13,237 (12,992 after synthesis)
top's own cell area                1,721 um2
die                                761.292 x 260.280 um
utilization of the core            82.4% (cells, taps and partitions)
cell area over the top's rows      6.6%, and 46% in the spine centre region
clk setup slack                    +38.6 ps
reg_clk setup slack                +2,764 ps
path delay group                   -1,043.6 ps, one endpoint
global route (outside the flow)    no overflow after 5 extra iterations
=================================  ========================================

The one failing endpoint is ``reg_rst_n`` into ``u_handshake_reset_sync``: the input delay of 2 ns on ``reg_clk`` is counted against the 1 ns ``set_max_delay`` of the crossing.
Before the extra iterations, global routing overflowed by 48,872 on M4 and M2, almost all of it in the gcells just inside the partitions' spine-facing edges, most in the west half.

Not checked
===========

No clock tree, setup repair, hold, routing or IR drop analysis has run at the top.
The nets held by case analysis (``scan_en``, ``test_mode``, ``scan_clk``) are left unbuffered by ``repair_design`` and break the slew limit, ``scan_en`` at 147 ns.

Follow-up
=========

The failing ``reg_rst_n`` endpoint came from the RTL, not the constraint: the core side's handshake reset was synchronized straight from the port, so the port's 2 ns budget on reg_clk fell inside the 1 ns crossing bound.
``reg_rst_n`` now passes through the register port's own reg_clk register before the clk synchronizer, as every ``reg_*`` port should.
The bench passed on that change, and the top was synthesized and placed again on commit 78b60aa with the same partition views (12,992 cells of its own after synthesis)::

    tns max 0.00
    wns max 0.00
    worst slack max 28.39

The worst path now runs from ``u_reg_cdc/access_address[1]`` to ``u_regs/access_rdata[11]``, a register-port crossing bounded by its 1 ns ``set_max_delay``.
