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
scan-shift-top   PASS on the fourth and fifth top layouts and on every ECO    the capture enables crossed: only the domain check fails;
                 layout (8d4d4ab, 185e636, 73069dc) with the routed           the first run on the fourth layout failed to trace the
                 partitions: 16 chains of 1,211 to 1,214 flops, 19,388 scan   chains through the new scan_en gates at the partitions'
                 flops, 36 lockup latches, 13 registers outside the chains,   chain inputs, which the trace now passes
                 each capture enable clocking its own domain only
bist-stuck       PASS: 5,120 access cycles, at most four macros a cycle,      the good run expected with a stuck bit, a stuck run
                 no fail on good macros, fail on a stuck bit in buffer 0      expected without one
                 (after 440 cycles) and in buffer 1 (after 3,722)
flat-timing      FAIL on the four-pass ECO layout (10ea276,                   on the fifth layout: a missing partition SPEF (cannot
                 runs/top_route.rst): slow func setup -24.62 ps (13           read), clk at 500 ps (setup -580.74 ps), test_atspeed
                 endpoints at the partitions' warp inputs), hold -27.05 ps;   without its set_max_delay (check_setup has 1 warnings); on
                 slow shift hold -35.94 ps; fast func hold -8.46 ps; fast     the three-pass ECO layout, an SDC whose budgets name no
                 shift hold -17.14 ps. On the three-pass ECO layout           reference register (the reference report fails)
                 (73069dc): slow func setup -59.22 ps (35
                 endpoints, the warp origins and coefficients into the
                 partitions' inputs), hold -27.20 ps; slow shift hold -36.05
                 ps; fast func hold -8.25 ps; fast shift hold -17.81 ps;
                 through the partition boundary nets hold +15.3 to +18.7 ps.
                 On the two-pass ECO layout (185e636): slow func setup
                 -58.45 ps, hold -31.63 ps; slow shift hold -48.87 ps; fast
                 func hold -9.92 ps; fast shift hold -19.64 ps. On the first
                 ECO run (8d4d4ab): slow func setup -84.20 ps, hold -51.38
                 ps; slow shift hold -67.14 ps. On the fifth layout
                 (3a94866): slow func setup -80.74 ps, hold -39.45 ps; slow
                 shift hold -56.58 ps; fast func hold -34.92 ps; fast shift
                 hold -44.69 ps
ir-map           PASS on the four-pass ECO layout (10ea276), with the same    a missing top database (cannot read), a limit of 0.01% (16
                 figures as on 73069dc, 185e636 and 8d4d4ab, with the         rails above it), a missing list of the partition's measured
                 logic's power measured by sign-off over the workload's warp  power (cannot read), on 8d4d4ab; on the four-pass layout
                 pass (9.75 mW a partition, 6.80 mW in the top, each          the same three, with all 18 rails above the 0.01% limit,
                 instance as listed), at 1.25 times, with 3.5 mW on each      the top's two included, and the table check on that run's
                 accessed macro and 0.1 mW on the others: every instance      table without the row of u_slice3 VSS (no row) and without
                 rail within 3.0%, worst u_slice7 VDD 1.666% at the top plus  the map of u_slice5 VDD (no map)
                 0.502% of its own (2.168%); the partition's own drop 0.502%
                 (VDD) and 0.561% (VSS) at the cells where sign-off's own
                 analysis has its worst; the top's own cells 1.061%, now
                 held to the same limit. The maps of each instance and rail
                 and the table of their worst drops are described below.
                 Before, with the plan's estimate of the logic's power (27.9
                 mW a partition, 14.5 mW in the top) spread by a static
                 activity: FAIL, worst u_slice0 VSS 2.463% plus 2.573%
                 (5.036%)
===============  ===========================================================  ===========================================================

The hold misses of the flat runs lie at the input port registers (``rst_n`` into ``core_reset_n``, ``result_ready``, ``scan_in[2]``, ``odom_valid`` into ``odom_credits[1]``), paths that sign-off passes. The flat run's port budgets count from the register nearest the mean clock arrival of the whole flat design, the partitions' registers included, while sign-off's count from the top's own registers. The flat script now prints both means: at the slow corner in func mode the mean of all 19,404 clk registers is 823.6 ps and the mean of the top's 2,276 is 871.0 ps, the value that sign-off's clocks check gives, so the flat run's reference (a register in ``u_slice7``) is 47.4 ps earlier, which accounts for these misses; in shift mode the two means of scan_clk's registers are 930.4 ps and 975.2 ps (the rerun of ``make flat-timing`` on the three-pass ECO layout). The specification counts the budgets from the mean clock arrival at the registers; whether the partitions' registers belong in that mean is not settled by sign-off, which cannot see them through the views, and stays open.

The sessions on the fourth layout stopped after check_setup, in the slack section, and timed out after 60 minutes without a verdict. The script then reported the paths through every partition pin with ``report_checks -through``. It now takes the worst slack at the leaf pin that drives each partition boundary net (at its loads where a top port drives it), which can only be lower than the boundary's own figure, and reports the one path through the worst of them; the four sessions on the fifth layout took about seven minutes in all.
On the fifth layout the worst setup path runs from ``u_xform/warp_cos[12]`` through six repeaters into ``u_slice4/cos_q[8]``, whose input in the partition has six hold buffers (about 200 ps at SS). Sign-off, which times the same top against the partition's timing view, had its worst setup path elsewhere at -33.8 ps (runs/top_route.rst), so the view gives this path at least 47 ps more than the flat netlist does.
On the first ECO run (8d4d4ab) the worst path (``u_xform/warp_origin_y[22]`` into ``u_slice0/origin_y[22]``, -84.2 ps, and -58.45 ps on the committed ECO layout) reaches the partition's pin with a transition of 214 ps, and the first of the six hold buffers behind the pin takes 72 ps where the others take about 30. The partition's slow view gives that pin a setup constraint of -145 ps (rise) and -130 ps (fall) against its clock pin as a scalar, with no index on the input's transition, so it cannot see a slow input. A scratch sta session on the partition's routed database and SPEF with the views' SDC (not committed) then timed the same pin alone. With the BUFx2 drive that the views assume, the pin reaches the register's D in 198.4 ps (the first hold buffer 28.8 ps) against a capture clock of 322.3 ps inside the partition, both with the 5% derate, which makes a setup constraint of -106.1 ps (fall). The view says -129.9 ps, and the same sums without the derate give -132.5 ps, so the view was written from nominal delays and leaves out the OCV derate of the partition's own paths, about 24 ps here. A second scratch session confirmed it: write_timing_model on the same database gave the same constraints, to the last digit, with the views' SDC and with every derate set to 1.0. The view's setup and hold constraints at an input pin would each need about 5% of the pin's internal data delay plus 5% of its capture clock latency added, which the flow does not yet do. A third scratch session timed the partition alone with and without the derates, from an input delay of 0 at every input: the worst setup slack behind each of the 151 inputs drops by 27.5 ps on average with the derate (26.5 ps at ``warp_origin_y[22]``, 88.2 ps at ``scan_en``), and the worst hold slack by 26.3 ps (at most 31.4 ps). With those amounts added to the slow view's setup and hold constraints (a scratch copy) and the three-pass ECO layout timed at SS in func mode with sign-off's SPEF, the top's worst setup becomes -24.3 ps (``u_slice0/warp_cos[8]``), TNS -234.6 ps, all at the partitions' warp inputs. That is the gap that views with the derate would show at sign-off, before the input transitions' share. The rest of the 64 ps gap, about 40 ps, comes with the input transition. The flat run's first stage behind the pin takes 72 ps at 214 ps of transition, where the views' drive gives 28.8 ps.
Sign-off at the top, which times these pins against the views, is therefore optimistic at the partition inputs by the derate of the partition's own paths and by the input transition, and the flat run is the check that sees it. The fix needs views that carry the derate (write_timing_model in this OpenROAD writes nominal constraints) or a margin for it at the top, and shorter transitions at the partition pins; neither is in the flow yet. Since then (commit be90dbd) the views' script also writes views with the derate and a 60 ps input edge in their input constraints, and the fourth ECO pass (10ea276) repairs the top against them, which brought the flat run's slow func setup from -59.22 to -24.62 ps; the transitions at the partition pins are not yet repaired (runs/top_route.rst).

A probe of the IR map's partition part on the same partition database (scratch runs, not committed) found why the earlier map failed: its worst own drop, 18.0 mV on VSS, lay on a row segment at the east edge near (171.6, 19.4) um, where sign-off's own drop analysis of the partition has 0.66 mV. The layer and via resistances in the map's session were the same as sign-off's, and feeding the partition from points where the top's M7 straps cross its M6 pins gave 19.4 mV, so neither explained it. The power did: the static activity put 84.6 mW on the partition's logic, which the map then scaled to the plan's 27.9 mW, and spread it unlike the workload. With each instance's power from sign-off's workload run (build/signoff/ogm_slice/power/instances.tsv), the worst own drop moved to the cells where sign-off has its worst, at 0.502% and 0.561%. The map now takes those measured powers by default (``IR_POWER=measured``); ``IR_POWER=static`` repeats the earlier map.

The map also draws each instance on each rail and writes a table of each one's worst drop and its place in the top (``build/own/ir_map/instances.tsv``). The copy in runs/ir_map_instances.tsv is now from the run on the layout of the flow of 4922c64 (below) and names the script, its commit, the databases and that layout (given as ``IR_RUN``) in its first line. Each partition instance is drawn at 4 pixels a micron in the top's orientation (``u_slice7.VDD.png`` and so on) with its summed drop at 1.25 times the warp-pass power, on the colours of the other maps (blue at no drop, green at half the limit, yellow at the limit, red at twice it). The partition's M6 supply pins of that rail, which feed its own solve, are drawn in grey, the bump feed points over the instance in magenta, and its worst place is framed in black. ``ogm.VDD.png`` and ``ogm.VSS.png`` show the whole die at 1 pixel a micron with every bump feed point of the rail.

The top's grid gives one drop for each instance and rail, read at the terminal where the solver joins the instance to its pins, so each instance's picture is the partition's own map raised by that figure. Every instance therefore has its worst at the same cell of the partition (``u_banks/place2779`` on VDD, ``clkbuf_3_7_0_u_warp/warp_clk`` on VSS), and only its place and the top's share change. How the top's drop varies along the pins of one instance is not modelled. The top's own cells are now held to the same limit as the instances.

=========  ======  ========  =========  ======  =====================
instance   rail    top       partition  sum     worst place (um)
=========  ======  ========  =========  ======  =====================
u_slice7   VDD     1.666%    0.502%     2.168%  (691.254, 68.850)
u_slice3   VDD     1.586%    0.502%     2.088%  (691.254, 191.430)
u_slice0   VSS     1.486%    0.561%     2.047%  (128.574, 191.160)
ogm        VDD     1.061%    --         1.061%  (660.852, 126.630)
=========  ======  ========  =========  ======  =====================

These are the three worst instance rails and the worst of the top's own cells, from ``make ir-map`` on the four-pass ECO layout; runs/ir_map_instances.tsv has all 18 rows. The run took 12 min 40 s pinned to two processors and ended with these lines::

    ir-map ogm worst u_slice7 VDD 2.168% at u_banks/place2779 (691.254, 68.850 um)
    ir-map table: 18 rows, the 8 partition instances of build/ogm/results/asap7/ogm/eco/6_final.v and the own cells of ogm, each on VDD and VSS with its map
    ir-map: PASS, every partition instance and the top's own cells within 3.0000% on both rails at 1.25 times the warp pass, the logic's power measured over the workload's warp pass

A table check (scripts/ir_map/check_table.sh) ends the run. It takes the partition instances from the top's netlist rather than from the database that made the table, and requires exactly one row for each of them and for the top's own cells on each rail, a sum equal to the two shares within 0.0015%, and a PNG map for every row.

.. figure:: ../doc/pictures/ir_u_slice7_vdd.png

   Summed VDD drop of ``u_slice7``, the worst instance, at 1.25 times the warp-pass power on the four-pass ECO layout. Grey lines are the partition's VDD pins, magenta squares the bump feed points, the black frame its worst place.

The scan controllers' capture_start registers are on the chains, so every pattern must load them with 0 to get a capture pulse; a pattern that loads a 1 was not simulated.

On the layout of the flow of 4922c64
====================================

The own checks that read the top's layout were run on the layout of the flow of commit 4922c64 (scratch top8 with its four-pass ECO, runs/top_closure.rst), with the scripts of commit d3191d5:

==============  ============================================================================================
check           result
==============  ============================================================================================
drc-sram        PASS, all 9,334 markers that sign-off's DRC counts (M4.W.3 9,226, M4.S.2 108) on SRAMs
ir-map          PASS, worst u_slice7 VDD 1.665% + 0.502% = 2.167%, the top's own cells 1.064% (VDD)
scan-shift-top  PASS: 16 chains of 1,211 to 1,214 flops, 19,388 scan flops, 36 lockup latches, (a) to (e)
flat-timing     FAIL: slow func PASS (setup +11.49 ps), hold at the east port registers, down to -22.61 ps
==============  ============================================================================================

The IR figures equal those of the four-pass layout of 10ea276 to within 0.003%, as the grid and the bumps did not change; that table has since been replaced by the run below.

On the layout of b729fb3
========================

The same checks on the working build's layout with the fifth ECO pass (commit b729fb3; runs/top_closure.rst), after ``signoff run signoff/ogm.toml --record`` on it:

==============  ============================================================================================
check           result
==============  ============================================================================================
drc-sram        PASS, all 9,334 markers that sign-off's DRC counts (M4.W.3 9,226, M4.S.2 108) on SRAMs
ir-map          PASS, worst u_slice7 VDD 1.670% + 0.511% = 2.180%, the top's own cells 1.066% (VDD)
scan-shift-top  PASS: 16 chains of 1,211 to 1,214 flops, 19,388 scan flops, 36 lockup latches, (a) to (e)
flat-timing     PASS in all four sessions: slow func setup +8.89 ps, hold +17.89 ps; slow shift hold +7.11 ps;
                fast func and fast shift hold +4.76 ps; boundary skew 31.1 ps (slow) and 13.4 ps (fast)
==============  ============================================================================================

runs/ir_map_instances.tsv holds this ir-map run's table. The partition's own share is 0.511% (0.502% in the earlier table, with a partition power of 23.743 mW read from its recorded sign-off run now); the cause of that difference was not traced.
The bad-input targets of these checks were not rerun on this layout.


On the committed flow's ECO layout
==================================

``make signoff`` of commit 6aeb430 (build C, runs/make_signoff_main.rst) ran every check on the final netlists and databases, each also on its bad input.
The Vt mix is now also read from both levels' final databases and summed over the whole design (``make vt-mix-final``), since every repair after placement may size to SLVT:

==================  ==================================================================================
check               result
==================  ==================================================================================
vt-mix              PASS, SLVT 7,793 of the placed partition's 28,175 cells (27.66%)
vt-mix-final        PASS, SLVT 7,813 of the final partition's 32,519 cells (24.03%), 2,267 of the top's
                    own 16,944 (13.38%), 64,771 of the whole design's 277,096 (23.37%)
drc-sram            PASS, all 9,334 counted markers are M4.W.3 or M4.S.2 markers on an SRAM
flat-timing         PASS; fast func hold +0.64 ps, fast shift hold +0.62 ps, slow func setup +10.41 ps
==================  ==================================================================================

Its bad inputs swap every RVT and LVT cell of a final database to SLVT: the partition alone fails at 100.00%, the top's own cells alone at 100.00%, and the unchanged top over the swapped partition fails on the whole design at 94.70% while the top's own cells pass.
