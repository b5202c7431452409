=====================================
Top closure on the views with OCV
=====================================

These runs move the top's flow and sign-off onto the partition views with OCV, balance the top's clock tree to the partitions' registers, lay the scan chains' port wires along the spine, and settle the port budgets' reference in flat timing.
Scratch builds top6, top7 and top8 start from one synthesis and placement of the flow of commit 4922c64 (8 threads), and differ from the clock tree step on as given below.

Global route stall on the views with a 60 ps input limit
========================================================

The scratch top built on the first views with OCV (commit be90dbd, runs/index.rst row (f)) stood in its global route step's last incremental route for 1 h 40 min until it was stopped.
A replay of that step from the same clock tree database (4 threads) saved the database after timing repair and again after detailed placement::

    probe: repair_timing added 356 instances, changed masters of 329
    probe: detailed placement moved 1947 instances that existed before repair_timing
    global_route -end_incremental -verbose ...
    [INFO GRT-0009] rerouting 3163 nets.

The incremental route had not ended after 32 minutes when the replay was stopped.
A full global route of the saved database ended in 5 min 8 s with congestion allowed::

    Total          7319626        450314            6.15%             7 /  5 / 605

Of the 605 overflowing edges, 599 lie between x 600 and 650 um and y 100 and 160 um, in the 11.9 um spine in front of the pins of ``u_slice3`` and ``u_slice7``, the column farthest from ``u_xform``.
Those views limited every partition input to 60 ps, which placement repair met with 1,161 buffers on 501 nets and the clock tree step's repair with 348 more on 22 nets; the global route step's setup repair then added 356 cells and moved 1,947 in that spine.
The incremental route kept rerouting where a full route gives up with the overflow reported.

The views with OCV now table each input's setup over the edge at the pin, from 10 to 320 ps (commit 6683663), and carry the library's 320 ps as the inputs' limit.
Repair then pays for a slow edge only where setup needs it: on those views the global route step of top6 ended in 2 min 48 s with 9 buffers and 107 hold buffers added by its timing repair.

Clock balance across the boundary
=================================

The clock tree step balanced the top's registers to the partitions' clock pins plus the view's ``max_clock_tree_path``, 397.2 ps at SS, which is the partition's latest register.
The partition's registers follow their pin by 346.9 ps on average at SS, 211.4 ps at FF (ogm_slice_CORNER_clock.tsv, written by the views' script).
On the four-pass ECO layout of 10ea276, flat timing at SS put the top's 2,276 clk registers at 871.2 ps and all 19,404 at 823.7 ps, so the partitions' own at about 817 ps, 54 ps before the top's.
The clock tree step now targets the registers' mean (commit 4922c64)::

    before: ogm partition latency: pins 531.2 ps, insertion 397.2 ps, registers 904.1 ps, 1166.1 ps before 22 delay buffers were removed
    after:  ogm partition latency: pins 532.1 ps, insertion 346.9 ps, registers 876.5 ps, 1164.7 ps before 24 delay buffers were removed

Scan chain port wires
=====================

With the top's registers 28 ps earlier, the output budget of ``scan_out``, counted from the top's mean, moved 28 ps closer to the partitions' chain ends, and top6 missed it by up to 93 ps at the global route step::

    scan_out[5] from u_slice2: wire4886/Y -> wire8059/A 74.03 ps of wire, 222.84 ps slew; wire8059/Y -> wire4885/A 68.12 ps, 206.08 ps slew

Placement repair had buffered these nets wherever the partitions left room, and the chains ran up to 450 um where the spine and a channel give 316 um.
port_repeaters.tcl now lays each chain from a partition's scan output to its port again along the shortest spine-and-channel route with a BUFx12f every 70 um (top7: 16 chains, 46 repeaters removed, 68 placed).
The same held for the scan inputs, whose func-mode budget reaches the first register of each chain: top7 missed ``u_distrib/odom_store[1][2]`` SI by 33.4 ps through five repeaters over 328 um.
Chains from a scan input longer than 100 um are laid the same way (top8: 30 chains, 83 repeaters removed, 106 placed).

=====  ====================================  ==========  ==========  ========
build  clock tree step                       WNS (ps)    TNS (ps)    hold
=====  ====================================  ==========  ==========  ========
base   plain views, target 397.2 ps          -62.3       -464        -1.8
top6   views with OCV, target 346.9 ps       -82.9       -709        -7.4
top7   as top6, scan output chains laid      -33.4       -177        -13.6
top8   as top7, scan input chains laid       -17.0       -92         -3.0
=====  ====================================  ==========  ==========  ========

The figures are the global route step's own (estimated parasitics, SS setup, FF hold); base is the working build's fifth layout on the plain views.
At top8's global route the warp inputs had +11.7 ps (``u_slice0/warp_origin_x[18]``) against the views with OCV; the misses left were the west port registers ``stereo_credits`` (-17.0 ps), ``scan_out[15]`` and ``scan_out[7]`` (-13.7 and -3.4 ps), and hold at ``odom_word`` (-3.2 ps), the port registers that the ECO's first two passes set.

Port budget reference
=====================

Flat timing counted the port budgets from the register nearest the mean of every register, 47.4 ps before the mean of the top's own at SS, where sign-off, with the partitions as views, takes the top's registers alone.
doc/interface.rst now names the top's own registers, and the flat script's run-time SDC asks for the register nearest their mean (commit 0b54976).
On the four-pass ECO layout of 10ea276:

=========================  ==========  ==========
flat timing                before      after
=========================  ==========  ==========
slow func setup            -24.62      -24.62
slow func hold             -27.05      +18.79
slow shift hold            -35.94      +8.23
fast func hold             -8.46       +2.24
fast shift hold            -17.14      +1.10
=========================  ==========  ==========

Routed layout and ECO
=====================

top8 was routed (0 router violations) and given the four-pass ECO of the Makefile by a scratch copy of its recipe (same scripts and settings, 8 threads); it is the flow of commit 4922c64, and its databases now stand in the working build's ``base`` and ``eco`` folders with the stamps of that commit's inputs.
Its flow's final report before the ECO gave -25.1 ps setup and -2.6 ps hold.
The ECO's size against the four-pass layout of 10ea276:

================================  ===========================  ===========================
pass                              10ea276                      top8 (4922c64)
================================  ===========================  ===========================
1 and 2, port register leaves     22 leaves with 29 delay      11 leaves with 20 delay
                                  buffers, 4 hung earlier      buffers, 6 hung earlier
3, shift hold and output chains   8 hold buffers, 2 chains     25 hold buffers on 18 pins,
                                  moved                        no chain moved, 43 nets
4, repair on extraction           7 cells added, 27 changed,   1 cell added, 3 resized,
                                  77 nets                      8 nets
================================  ===========================  ===========================

Pass 1 found the port registers up to 98.5 ps from the mean at SS (82.0 ps on the fifth layout), most of them early: the clock tree step still lifts every port register's leaf one buffer, which the new balance no longer needs.

Sign-off of the layout (``signoff run``, build/signoff/ogm_top8 and the recorded run in build/signoff/ogm)::

    FAIL  slack        26 of 30 items passed, 301 s
            fail hold/func/FF: -0.011942 ns (at least 0), odom_data[44] to odom_word[44]$_DFF_P_/D; 47 of 5774 endpoints miss, by 0.2582 ns in all
            fail hold/shift/SS: -0.015226 ns (at least 0), odom_valid to odom_event$_SDFF_PN0_/D; 1 of 5807 endpoints miss, by 0.01523 ns in all
            fail hold/shift/TT: -0.004072 ns (at least 0), odom_valid to odom_event$_SDFF_PN0_/D; 1 of 5807 endpoints miss, by 0.004072 ns in all
            fail hold/shift/FF: -0.022626 ns (at least 0), odom_data[44] to odom_word[44]$_DFF_P_/D; 49 of 5807 endpoints miss, by 0.7726 ns in all
    figures: ... setup_slack_ns=0.008914 hold_slack_ns=-0.022626 ... power_mw=239.63 ... cell_area_um2=2341.7 wire_length_um=2.3477e+05

The recorded run on the working build (``signoff run signoff/ogm.toml --record``, after the partition's own recorded run with the bench of 1015ea1) gives the same slack and SIGNOFF OPEN, with 240.19 mW (the partition's run now counts 29.18 mW) and IR 1.523%.
Every other check passes but DRC, which stays on its 'tool:' row (``make drc-sram``: all 9,334 counted markers on the partitions' SRAMs).
Setup is now met against the views with OCV at every corner and mode (+8.9 ps), where the four-pass layout of 10ea276 missed it by 10.2 ps on the scalar views with OCV.
The hold misses are the east port registers' inputs.
The first two passes put up to three delay buffers in front of those registers' clock leaves to bring them onto the mean at SS, which leaves them late at FF against inputs whose minimum budget is 0.
Pass 3 left their hold buffers out, because its cost model charges 30 ps of setup a buffer (``odom_word[44]`` needed four with 77.7 ps of setup), and pass 4 repairs hold without margin on its own extraction, which put the miss at -2.6 ps where sign-off puts it at -11.9 ps.

A scratch fifth pass (not in the flow) listed the hold misses on its own extraction in both modes (49 below 2 ps at FF in shift mode, 48 in func) and put BUFx2 hold buffers in front of them with a setup cost of 20 ps a buffer: three on each ``odom_word`` input and one on ``odom_event``. Sign-off's slack check of the result (build/signoff/ogm_top8p)::

    OPEN  slack        29 of 30 items passed, 130 s
            fail setup/func/SS: -0.020716 ns (at least 0), odom_data[42] to odom_word[42]$_DFF_P_/D; 25 of 5794 endpoints miss, by 0.3028 ns in all
    figures: period_ns=1 setup_slack_ns=-0.020716 hold_slack_ns=0.005109

Hold is met, but the three buffers took about 96 ps of setup at SS for 25 ps of hold at FF, so these inputs have no window for hold buffers.
The fix belongs in the port registers' clock: the ECO balances them at SS with delay buffers in front of their leaves, and they arrive late at FF. Balancing them at both corners, in the clock tree step, is the next change.
A scratch clock tree and global route step from top8's placement without port_leaves.tcl's lift (top9, 4 threads, flow files copied outside the checkout) put the 148 clk port registers at -28.9 to +74.9 ps from the mean at SS (-19.2 to +54.9 ps at FF), where top8 with the lift had -80.6 to +71.0 ps (-52.0 to +58.0 ps), measured on the global routes; its global route step gave -13.8 ps setup, -21 ps TNS and -7.7 ps hold. The lift makes the early outliers, and a few leaves are late with or without it, so lifting only the late leaves is the change to try.

ECO pass 5: the east port registers' clock
==========================================

Cause, from probes of top8's four-pass layout on sign-off's extraction (scratch sta sessions, one corner each, not committed).
The ``odom_word`` registers' five leaves (``clkbuf_leaf_99_core_clk_regs_split_1`` and ``clkbuf_leaf_100`` to ``103``) stand at the east edge (x 753 to 756 um) and hang on one net from ``wire5072`` (BUFx16f, x 615.8 um), 140 um away, mostly on M4.
That wire took 51.7 ps at SS and 51.7 ps at FF (``wire5072/Y`` 795.3 to ``clkbuf_leaf_102/A`` 847.0 ps at SS; 462.3 to 514.0 ps at FF), while the tree's cells are about 1.7 times slower at SS than at FF.
The first two passes balance the leaves at SS, so they ended 20 to 24 ps after the mean at SS and 31 to 35 ps after it at FF; the west ``stereo_data`` leaves, on shorter wires, ended 2 to 6 ps before it at SS and 6 to 9 ps after it at FF.
The ``odom_event`` register's leaf (``clkbuf_leaf_85_core_clk_regs_split_1``) sat behind two delay buffers of pass 2, 17 ps after the mean at SS.

What each fix costs, from the same probes: a hold buffer about 2.7 ps of setup at SS for each picosecond of hold at FF (the scratch fifth pass above), a leaf's cell delay about 1.7, and wire delay 1.0.
``odom_word`` had 58.7 ps of setup at SS and missed hold by 22.6 ps at FF in shift mode.
In the timer, on the extracted wires, the five leaves as BUFx6f_ASAP7_75t_SL came 9.8 ps earlier at FF and 21.4 ps at SS; a larger master loads the long wire more and gains less.

flow/ogm_eco/port_hold_eco.tcl, the fifth pass (``make top-eco``), lists hold below 5 ps at the port registers' D pins in both modes (shift mode from shift_hold.tcl with ``ECO_ROUND=pass5``) and works on their leaves:
a leaf behind delay buffers of the clock passes loses as many as its need asks for, within its registers' setup room and the hold room of the paths they launch to other leaves;
any other leaf gets, where its input wire runs more than 100 um, a non-default rule of wider wires at twice the spacing, and then the master that brings it earliest within its setup room less the rule's expected gain.
Only the changed nets lose their wires.

Three runs of the pass on top8's four-pass route:

============================  ===================================  ========================================================
run                           rule on the east wire                result
============================  ===================================  ========================================================
top8p5 (scratch, 7 threads)   double width and spacing on M2 to    sign-off timing (``--only timing``): every slack item
                              M7; leaves BUFx6f_ASAP7_75t_SL       passes, setup +6.3 ps, hold +4.8 ps
working build, 8 threads      the same                             ``signoff run --record``: slack and clocks pass, but 10
                                                                   DRC markers lie on the widened net (8 M4.W.3, 2 M6.W.3),
                                                                   off the SRAMs: a design fault
scratch, 8 threads            1.5 times the width on M4 to M7      detailed route stopped by hand at iteration 39 with 63 to
                                                                   80 rectangle-only and enclosure violations at the vias
working build, 8 threads      3 times the width on M4 to M7; 30    the wire ran on M2 and M3 (60.1 ps at FF); hold missed
                              ps of setup kept for the rule        again, -20.0 ps shift FF, -8.8 ps func FF
working build, 8 threads      2.5 times the width on M4 to M7,     below; the commit's rule
                              twice on M2 and M3; 30 ps kept
============================  ===================================  ========================================================

The deck forbids widths of an even multiple of the minimum on M4 to M7 (M4.W.3 to M7.W.3); the double-width wire broke it at its ends only.
With double width the east wire took 25.4 ps at SS and 26.0 ps at FF (51.7 before), and the five leaves moved to 27 to 36 ps before the mean at SS and 4 to 10 ps before it at FF.
With 2.5 times the width it runs mostly on M4 and takes 29.4 ps at SS and 30.3 ps at FF; the four odom_data leaves sit 19 to 21 ps before the mean at SS and 1 to 3 ps after it at FF (``clkbuf_leaf_99_core_clk_regs_split_1`` 32.7 ps before and 6.7 ps before), and ``odom_event``'s leaf 4 ps before at SS and 6 ps before at FF.

The pass's decisions in the final run (log 5_0_eco_pass5.log)::

    ogm port hold eco: clkbuf_leaf_85_core_clk_regs_split_1, 1 pins, need 17.0 ps at SS and 5.7 ps at FF, setup room 29.0 ps, launch hold room 15.4 ps
    ogm port hold eco: clkbuf_leaf_85_core_clk_regs_split_1, 1 of its 2 delay buffers taken out
    ogm port hold eco: net5071 into clkbuf_leaf_102_core_clk_regs gets the rule eco_clock_wide
    ogm port hold eco: clkbuf_leaf_102_core_clk_regs from BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
    ogm port hold eco: clkbuf_leaf_101_core_clk_regs from BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
    ogm port hold eco: clkbuf_leaf_100_core_clk_regs from BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
    ogm port hold eco: clkbuf_leaf_99_core_clk_regs_split_1 from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
    ogm port hold eco: 4 cells changed, 6 nets to route again

The flow's detailed route then ended with 0 violations.

Sign-off of the result (``signoff run signoff/ogm.toml --record`` on the working build, whose ``eco`` folder now holds the four passes of top8 and this fifth pass, made with the Makefile's commands at 8 threads)::

    PASS  slack        30 of 30 items passed, 289 s
    PASS  clocks       13 of 13 items passed
    OPEN  drc          3 of 5 items passed, 1627 s
            fail rule/M4.S.2: 108 of 'Min. horizontal spacing between M4 : 40nm' ...
            fail rule/M4.W.3: 9226 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    figures: ... cell_area_um2=2341.7 wire_length_um=2.3478e+05 power_mw=240.21 period_ns=1 setup_slack_ns=0.006426 hold_slack_ns=0.004764 ...
    SIGNOFF OPEN ogm (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Worst items: setup +6.4 ps (func SS, ``u_slice3/scan_out[1]`` to ``scan_out[7]``), +13.5 ps at the register inputs (``odom_data[24]`` to ``odom_word[24]``); hold +4.8 ps (func and shift FF, ``u_distrib/odom_free`` to ``path_credits[2]`` SI), shift SS +7.1 ps (``scan_in[11]``).
Port skew 34.1 / 24.6 / 20.4 ps at SS / TT / FF (limit 50), IR 1.523%, 240.21 mW, mutants 90.0% at the top.
The DRC markers are the same 9,334 as before, on the partitions' SRAMs (``make drc-sram``, runs/drc_sram.rst), so the top is SIGNOFF OPEN with only the DRC 'tool:' row open, and the ``ogm:slack:*`` pending row is gone.

The ECO's size with the fifth pass:

================================  ===========================
pass                              working build (b729fb3)
================================  ===========================
1 and 2, port register leaves     11 leaves with 20 delay
                                  buffers, 6 hung earlier
3, shift hold and output chains   25 hold buffers on 18 pins,
                                  43 nets
4, repair on extraction           1 cell added, 3 resized,
                                  8 nets
5, port hold from the clock       1 delay buffer out, 4 leaf
                                  masters changed, 1 net
                                  widened, 6 nets
================================  ===========================

The fifth pass adds one detailed route of about 16 minutes and two sessions of about 4 minutes each to the ECO.

Flat timing
===========

The flat script now also prints the skew across the boundary, the top's registers' mean less the partitions'.
On the four-pass layout of 10ea276 and on top8 before its ECO it is derived from the printed means; after the ECO the script prints it::

    flat-timing slow func boundary skew on clk 32.5 ps, the top's 2276 registers at 835.3 ps, the partitions' 17128 at 802.8 ps
    flat-timing fast func boundary skew on clk 14.5 ps, the top's 2276 registers at 487.1 ps, the partitions' 17128 at 472.6 ps

(the partitions' count takes in their SRAMs' clock pins).

=================================  ================  ================  ================  ================
flat timing (ps)                   10ea276           top8 before ECO   top8 after ECO    with pass 5
=================================  ================  ================  ================  ================
boundary skew, slow / fast         +53.8 / +24.7     +24.2 / +8.0      +32.5 / +14.5     +31.1 / +13.4
slow func setup                    -24.62            -21.91            +11.49            +8.89
slow func, boundary nets           -24.62            +1.09             +11.49            +8.89
slow func hold                     +18.79            +19.16            +3.62             +17.89
slow shift hold                    +8.23             -0.13             -15.23            +7.11
fast func hold                     +2.24             -8.13             -11.94            +4.76
fast shift hold                    +1.10             -20.48            -22.61            +4.76
=================================  ================  ================  ================  ================

The 10ea276 column uses the new reference (above).
With the fifth pass (b729fb3, working build) flat timing passes in all four sessions, the boundary nets with at least +8.89 ps (slow func setup) and +14.36 ps (fast hold); the boundary skew is 31.1 ps at SS and 13.4 ps at FF, under the 50 ps that sign-off allows a port register.
On top8 after its four-pass ECO, the partitions' warp inputs, the class that flat timing alone had seen, were met: sign-off on the views with OCV and flat timing now give the same worst hold (-11.94 ps at ``odom_word[44]``, fast func), so the views no longer hide the boundary.
Before the ECO the slow func misses were the register port's crossing into ``u_regs`` (``u_reg_cdc/access_address[1]`` to ``u_regs/access_rdata[11]``), which pass 4 repaired.
The boundary skew grew again in the ECO because its first two passes move the port registers, 211 of the top's 2,276 registers.

Repeatable builds
=================

The clean build of d3fb12d and the working build differed from the clock tree database on, nine cells ordered differently.
port_leaves.tcl, in the clock tree step, deleted the parents of lifted leaves in the order of ``lsort -unique`` on their handles, whose strings follow the session's memory; the order of deletion sets which free entries the cells that repair adds later take.
It now deletes them in the order of their names, and regions.tcl sorts its groups' instances by name too (commit 4922c64).
Three clock tree steps from top8's placement (top8, and repro1 and repro2 in folders of their own, 8 threads) wrote the same database (the flow's log gives sha1 61f5e8c258bbfec4eded for each).
Two global route steps from that database (top8 and repro1) wrote databases whose bytes differ but whose DEF and route guides are identical, so the difference lies in data that neither carries.
A clean build of commit 6b86da5 (a fresh clone in /var/cache/ogm-clean2, empty build folder, ``make signoff``, 8 threads, started 20:58) and the working build (top8, built by a scratch copy of the Makefile's recipes from 4922c64, whose flow inputs 6b86da5 leaves unchanged) wrote the same databases at every step, detailed routes included; only the GDS files differ, in bytes that the layout does not set:

========================================  ====================  ====================
database (sha1, first 16)                 working build         clean build
========================================  ====================  ====================
partition 6_final.odb                     66135ef0501f2456      66135ef0501f2456
partition views (10 files)                equal                 equal
top 1_synth, 2_1_floorplan                607f9becd8a708e2,     the same
                                          81885fb82b59c19c
top 3_5_place_dp                          690a3ba7e0dfb9f2      690a3ba7e0dfb9f2
top 4_1_cts                               61f5e8c258bbfec4      61f5e8c258bbfec4
top 5_2_route                             039d7e3c143410b3      039d7e3c143410b3
top base 6_final.odb / .def               2c2bb2a9c41d1deb /    the same
                                          cac526188497fb9f
top eco 6_final.odb / .def (four passes)  3c7e06e79e1b7a58 /    the same
                                          05ee9e66014c824b
========================================  ====================  ====================

The global route step's databases differ in bytes (006da73e459f5786 and 6afccd004b4c5546), as the two earlier ones did, and the detailed route that reads them writes the same database.
Its sign-off gave the same figures: the partition SIGNOFF PASS, the top SIGNOFF OPEN with setup +8.9 ps and hold -22.6 ps on the then ``ogm:slack:*`` row and the DRC row, and its ``record`` check found all 19 recorded figures equal to runs/signoff.csv.
The build took 42 minutes for the partition and its views, 41 for the top, 1 h 41 min for the four-pass ECO (to 00:02), and 37 minutes for the two sign-off runs; the project's own checks followed.
So the flow of 4922c64 repeats from a clean checkout at 8 threads; the fifth pass (b729fb3) was built only in the working build, from top8's four-pass route.
The release build (``make signoff`` of 1064440 in a fresh clone on a machine set up anew, runs/release_1_0.rst) wrote the same partition database and the same top databases through the base layout's 6_final, byte for byte, as the table above.
Its five-pass ECO layout gave the same sign-off figures as the working build of b729fb3 (setup +6.4 ps, hold +4.8 ps, all 19 recorded figures equal), whose databases were no longer on the machine to compare.

