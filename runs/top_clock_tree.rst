=====================================================
Top clock tree for the port registers, and one ECO
=====================================================

These runs move the systematic fixes of release 1.0's five-pass ECO (runs/top_closure.rst) into the stages that cause them: the port registers' clock into the clock tree step, shift-mode hold into the flow's own repair, and the ECO after routing down to one pass of residual repair (issue 19, items 1 to 3).
All builds run at 8 threads on the partition of the release build (database sha1 66135ef0501f2456, rebuilt on this machine with the same bytes) and start from one synthesis and placement of the top (working build ``base``, flow files of this change).
Release 1.0's top was rebuilt beside them from commit 1064440 in a separate checkout (``r10``), so that its figures below come from the same machine.

Port register branches in the clock tree step
==============================================

The tree builder balances every sink at SS on placement estimates.
After it, the clock tree step of release 1.0 moved each leaf buffer to its registers, split every tree wire longer than 70 um with a repeater halfway, trimmed the top-only delay chains to the partitions' insertion, and then lifted every port register's leaf one buffer (``port_leaves.tcl``).
On release 1.0's clock tree database (``r10``, the project's table ``scripts/port_arrival/port_arrival.tcl`` on the step's own estimate) the 157 ``clk`` port registers came from 72.0 ps before to 76.9 ps after the mean of ``clk``'s registers at SS, and from 44.5 ps before to 54.6 ps after it at FF; the ECO's first two passes then moved 11 of those leaves with 20 delay buffers.

Without the lift, the step's trials (below) found the east and west port leaves 66 to 75 ps after the mean at SS and 48 to 51 ps after it at FF, behind the halfway repeaters of their 140 um wires and below delay chains that also feed partition clock pins and so keep their length.
flow/ogm/port_leaves.tcl now gives each port leaf a branch of its own design (its header has the rules): a tap chosen on the leaf's own path up the tree, the first repeater at the tap so that the tree sees one input pin there, a BUFx12 every 90 um at most along the spine and channels, and the leaf at its registers; the first branch from a tap is that tap's trunk, and later leaves on the same tap hang on the trunk repeater nearest them.
Trials climb the tree while the leaf's port registers come late at either corner and add repeaters where they come early, and the trial whose registers come nearest the mean at SS and FF together is built.

Trials of the step on the same placement (each the step's log and table; the global route step's timing is its own, after its repairs, setup at SS and hold at FF in functional mode; release 1.0's port register figures are the project's table for its clock tree and global route databases, the latter routed globally again in the table's session):

==========================================  ===============================  ===============================  ===========================
build                                       ``clk`` port registers, CTS      ``clk`` port registers, GRT      global route step
                                            SS / FF (ps from the mean)       SS / FF (ps from the mean)       setup WNS / TNS, hold (ps)
==========================================  ===============================  ===============================  ===========================
r10: release 1.0, lift of one buffer        -72.0..+76.9 / -44.5..+54.6      -71.7..+74.5 / -43.8..+61.2      -17.04 / -91.79, -3.02
60 um pitch, repeaters along the wire       not written (the step stopped)   --                               --
60 um pitch, first repeater at the tap      -4.4..+35.4 / -2.4..+25.0        -22.6..+37.9 / -7.3..+26.1       -2.87 / -2.88, +11.82
90 um pitch, first repeater at the tap      -11.3..+12.4 / -6.9..+11.5       -19.5..+19.0 / -7.4..+15.0       -61.28 / -316.44, +12.12
90 um pitch, trunks (this change)           -3.0..+10.3 / -4.4..+12.7        -14.0..+11.8 / -4.3..+16.3       -23.99 / -23.99, +14.90
==========================================  ===============================  ===============================  ===========================

- 60 um pitch with its repeaters spread along the wire from the tap: each branch hung its first wire segment on the tap net, and several branches on one high tap net slowed the half of the tree below it, so the mean of the core registers came 61 ps later (the register side's trim found 765.2 ps at SS where release 1.0 found 703.9 ps) and the step's hold repair stopped at -59.3 ps on ``u_handshake_reset_sync/first_stage`` SI.
- 60 um pitch with the first repeater at the tap: the tree kept its mean (721.1 ps), but a branch of 60 um segments is mostly cells and still could not reach the mean from eight taps up: the west and east leaves ended 30 to 35 ps late at SS and 20 to 25 ps at FF.
- 90 um pitch: every port leaf within 13 ps of the mean at CTS, but eleven parallel branches from two taps near the root; on the global routes the partitions' clock pins came about 17 ps later and ``scan_out[15]``'s repeater chain through the spine 38 ps slower, -61.5 ps.
- 90 um pitch with trunks: 21 repeaters and 4 trunks where the 90 um trial had 42 repeaters; the one setup miss at the global route step is ``scan_out[7]`` (-24.0 ps, TNS equal to WNS).

The estimate of the step agrees with the global routes to within 4 ps for every branch leaf of the 60 um trial (the project's tables at both steps, per leaf); the four raw-clock pulse registers moved 21 ps earlier at SS against the mean, because the core tree's mean rose by 30 ps on the global routes while their short raw-clock branch did not.
The 64 ``reg_clk`` port registers stand 28 to 31 ps after the mean of ``reg_clk``'s registers in every build, release 1.0's too: the register side's delay chain (controller_clocks.tcl) delays them with the rest of the register side, and the mean also counts the raw ``reg_clk`` registers ahead of it. Sign-off's limit for them is 250 ps.

The step's own lines for the built trial (log 4_1_cts.log)::

    ogm port branch: clkbuf_leaf_0_core_clk_regs, 19 port registers, before slow +72.1 to +72.3, fast +48.3 to +48.5; tap 7, 4 repeaters over 326 um, after slow +1.5 to +1.8, fast +7.2 to +7.5
    ogm port branch: clkbuf_leaf_100_core_clk_regs, 20 port registers, before slow +66.9 to +67.4, fast +48.4 to +49.0; tap 7, 4 repeaters over 331 um, after slow +0.6 to +1.1, fast +6.2 to +6.8
    ogm port branch: clkbuf_leaf_101_core_clk_regs, 20 port registers, before slow +69.0 to +69.3, fast +50.2 to +50.5; tap 7 on its trunk, 0 repeaters over 79 um, after slow +2.7 to +3.0, fast +8.1 to +8.5
    ogm port branch: clkbuf_leaf_1_core_clk_regs, 19 port registers, before slow +74.5 to +74.8, fast +49.8 to +50.1; tap 7 on its trunk, 0 repeaters over 87 um, after slow +8.7 to +9.0, fast +12.9 to +13.2
    ogm port branch: clkbuf_leaf_60_core_clk_regs, 1 port registers, before slow -18.2 to -18.2, fast -14.9 to -14.9; tap 0, 1 repeaters over 5 um, after slow +3.4 to +3.4, fast -2.8 to -2.8
    ogm port branch: clkbuf_leaf_85_core_clk_regs_split_1, 4 port registers, before slow +35.2 to +35.3, fast +24.4 to +24.6; tap 2, 2 repeaters over 40 um, after slow -1.7 to -1.6, fast -3.7 to -3.6
    ogm port branches: 221 port registers on 31 leaves, 21 repeaters, 4 trunks, 15 leaves on a higher tap, 62 idle buffers removed
    ogm register side: -3.2 ps slow and -0.4 ps fast before the core mean after the chain
    ogm port arrival cts: clk slow, 157 port registers, mean 876.5 ps, from -3.0 to +10.3 ps, largest offset 10.3 ps
    ogm port arrival cts: clk fast, 157 port registers, mean 501.1 ps, from -4.4 to +12.7 ps, largest offset 12.7 ps

The 62 idle buffers are the delay chain ends and branch buffers that the port leaves no longer hang on.
The trials make the clock tree step take 15 min 16 s where release 1.0's took 2 min 50 s (both at 8 threads on this machine).

Shift-mode hold in the flow's repair
====================================

A session with both modes defined as scenes (``read_sdc -mode``, ``define_scene``; OpenROAD 26Q2) timed the shift constraints in the functional scenes and left the shift scenes without paths, and ``estimate_parasitics`` stopped on an assertion once scenes were added to a session that already held parasitics; so the flow keeps one set of constraints per session.
flow/ogm/shift_hold.tcl writes the session's database and its wire estimate (SPEF from ``estimate_parasitics -spef_file``), lists the shift-mode misses below the step's hold margin (15 ps) in a session of its own on the shift constraints (flow/ogm/shift_hold_list.tcl), and puts BUFx2 hold buffers in front of each listed pin where the session's functional setup slack covers 30 ps a buffer and 10 ps more; a pin that needs more than four is left to the next repair and listed.
The clock tree step and the global route step run it after their functional repairs, and the ECO's repair session runs the listing on its extraction.
In the built trial (logs 4_1_cts.log and 5_1_grt.log)::

    ogm shift hold list: slow, 8 register pins below 15.0 ps
    ogm shift hold list: fast, 18 register pins below 15.0 ps
    ogm shift hold list: worst shift hold -33.41 ps
    ogm shift hold cts: 21 hold buffers on 16 pins, 2 pins left alone
    ogm shift hold list: slow, 0 register pins below 15.0 ps
    ogm shift hold list: fast, 83 register pins below 15.0 ps
    ogm shift hold list: worst shift hold 3.54 ps
    ogm shift hold grt: 36 hold buffers on 36 pins, 47 pins left alone

The pins left alone at the global route step are the ``odom_word`` inputs, which need one hold buffer each for the 15 ps margin and have 10 to 18 ps of functional setup; their shift hold is above zero (worst 3.54 ps over all pins).

ECO after routing in one pass
=============================

``make top-eco`` now runs one pass (Makefile, flow/ogm_eco/repair.tcl and repair_apply.tcl): extraction of the routed top, the shift-mode listing on it, the resizer's setup and hold repair on the functional constraints, hold buffers for the listed shift-mode pins where functional setup allows, then the changes made on the routed database and the flow's detailed route, fill, final report and GDS.
The scripts of release 1.0's other passes (port_clock_eco.tcl, port_hold_eco.tcl, boundary_eco.tcl and the ECO's shift_hold.tcl) are gone from the flow; release 1.0's tag keeps them.

On the working build's routed top (flow log 6_report.log: setup -20.0 ps at one endpoint, ``scan_out[7]``, hold +6.4 ps) the pass's repair session found (log 5_0_eco_repair.log)::

    ogm shift hold list: slow, 0 register pins below 5.0 ps
    ogm shift hold list: fast, 26 register pins below 5.0 ps
    ogm shift hold list: worst shift hold -1.67 ps
    worst slack max -20.69                                   (extraction, before repair)
    [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0033] No hold violations found.
    worst slack max -13.79
    ogm shift hold eco: 26 hold buffers on 26 pins, 0 pins left alone
    ogm eco: 26 new cells, 2 resized
    ogm eco: 56 nets to route again

The 26 pins are ``odom_word`` and ``stereo_beat`` inputs, which need one BUFx2 each at FF in shift mode: the global route step had left 47 such pins alone, because its estimate gave them 10 to 18 ps of functional setup where the extraction gives 49 to 58 ps.
``scan_out[7]`` stays short: its path runs from ``u_slice3``'s clock pin (453.2 ps at SS on the flow's extraction, where the inner partitions' pins come at 510 to 515 ps) through 560.3 ps inside the partition to its ``scan_out[1]`` and then seven BUFx12f repeaters along the spine and the central channel to the port, 356 ps, against a required time of 1,350.5 ps; the resizer gained 6.9 ps by a larger port buffer.

With the wires of the unchanged nets kept, as release 1.0's fourth pass did, the flow's detailed route stopped in its first iteration::

    [ERROR DRT-1231] Pin u_xform/warp_origin_y\[11\]$_DFFE_PP_/SI does not have access point

though its pin access step had reported no pin without one (``#stdCellPinNoAp = 0``); the pin (at x 582 um) is a far load of ``u_distrib/place4740`` (at x 211 um), which the resizer had moved to SLVT, so the changed net runs 370 um to it.
A second try took off, with the 56 changed nets, every other signal net of each cell on them (446 nets in all) and kept the rest: the detailed route stopped on the same pin with the same message.
repair_apply.tcl therefore takes every signal wire off and the flow's detailed route lays them all again, as release 1.0's first two passes did; that route ended with 0 violations.

Result on the working build
===========================

The pass with every wire laid again (log 6_report.log of the ``eco`` variant, the flow's own figures): setup -37.25 ps (TNS -102.67 ps), hold -14.24 ps (TNS -474.12 ps), against -20.0 ps and +6.4 ps before the pass.
Laying every wire again undoes part of what the repair measured on the first route, as it did in release 1.0's history (runs/top_closure.rst), so the pass missed its aim: it is not yet the one pass of residual repair that the issue asks for.

Sign-off's slack and clock checks on it (``signoff run signoff/ogm.toml --only slack,clocks``, build/signoff/ogm_wb)::

    FAIL  slack        27 of 30 items passed, 129 s
            fail setup/func/SS: -0.019879 ns (at least 0), u_xform/warp_cos[4]$_DFFE_PP_/QN to u_slice4/warp_cos[4]; 7 of 5794 endpoints miss, by 0.05926 ns in all
            fail output_setup/func/SS: -0.015774 ns (at least 0), u_slice3/scan_out[1] to scan_out[7]; 1 of 69 endpoints miss, by 0.01577 ns in all
            fail hold/shift/FF: -0.007261 ns (at least 0), odom_data[41] to odom_word[41]$_DFF_P_/D; 36 of 5807 endpoints miss, by 0.131 ns in all
    PASS  clocks       13 of 13 items passed, 204 s
    figures: ... hold_slack_func_FF_ns=0.004019 ... port_skew_ns=0.032315 ... clock_slew_ps=27.194

Functional hold passes at every corner (+4.0 ps at FF); sign-off's port skew is 32.3 ps (release 1.0: 34.0 ps at SS).
DRC, LVS, power, IR, flat timing and the project's own checks were not run on this layout, and nothing of it was built from a clean checkout.

Port register arrival at each step
----------------------------------

``clk`` port registers, ps from the mean of ``clk``'s registers, the project's table:

========================  ===========================  ===========================  =========================
layout                    clock tree step              global route step            final extraction
                          SS / FF                      SS / FF                      SS / FF
========================  ===========================  ===========================  =========================
release 1.0 (``r10``)     -72.0..+76.9 / -44.5..+54.6  -71.7..+74.5 / -43.8..+61.2  not made (b)
working build, flow       -3.0..+10.3 / -4.4..+12.7    -14.0..+11.8 / -4.3..+16.3   -5.4..+32.2 / -9.9..+32.4
working build, after ECO  --                           --                           +3.4..+26.2 / -1.1..+30.4
========================  ===========================  ===========================  =========================

(b) release 1.0's rebuild (``r10``) had reached its fourth ECO pass when this record was written and was not finished; its sign-off port skew is 34.0 / 24.6 / 20.4 ps at SS / TT / FF (runs/release_1_0.rst).

On the routed layouts the port leaves of the trunks come later than the global routes said: the west leaves (``clkbuf_leaf_0``, ``clkbuf_leaf_1``) by 17 and 15 ps at SS and FF on the flow's route, the east ones by 5 to 18 ps, and after the ECO's second route all trunk leaves stand 22 to 26 ps after the mean at SS and 27 to 30 ps at FF, late at both corners alike. The cause is not yet found (the trunk wires' routed layers and detours were not measured); that FF offset leaves the ``odom_word`` inputs 7.3 ps short of shift-mode hold.

ECO size and time
-----------------

==================================  ======================================  ==========================================  ==========================================
                                    release 1.0 (five passes)               first round (``eco``, one pass)             second round (``rtrial_eco4``, one pass)
==================================  ======================================  ==========================================  ==========================================
port register leaves                passes 1 and 2: 11 leaves, 20 delay     none (clock tree step)                      none (clock tree step)
                                    buffers, 6 hung earlier
shift-mode hold                     pass 3: 25 hold buffers on 18 pins,     26 hold buffers on 26 pins                  25 hold buffers on 25 pins
                                    43 nets
repair on the extraction            pass 4: 1 cell added, 3 resized,        2 resized                                   1 buffer added, 28 resized
                                    8 nets
east port registers' clock          pass 5: 1 delay buffer out, 4 leaf      none                                        none
                                    masters, a wide rule on one net
nets routed again                   each pass's changed nets (passes 3 to   every signal net, fresh global routes       126 nets globally, every net in the
                                    5), every net (passes 1 and 2)                                                      detailed route along its guide
time at 8 threads                   1 h 58 min (release build)              repair 8 min, changes and routing to GDS    repair 7 min, changes 2 min, routing to
                                                                            36 min (working build)                      GDS 28 min (working build, beside
                                                                                                                        another run)
==================================  ======================================  ==========================================  ==========================================

Second round: layer assignment and the ECO's route
==================================================

The second round starts from the same clock tree database (``base``'s 4_1_cts.odb of the flow of 49866d4) and the same partition views, at 8 threads; its builds are working builds on this machine, named by their flow variants, and none was built from a clean checkout.

ECO route along the kept guides (commit 2d22142)
------------------------------------------------

repair_apply.tcl now makes the changes inside ``global_route -start_incremental`` and ``-end_incremental``, so that only the changed nets are routed globally again and every other net keeps the guide of the flow's own route.
On the first round's repair (variant ``eco_inc``: 26 shift hold buffers, 2 resized cells, 56 nets) the detailed route ended with 0 violations in 17 min and no DRT-1231, and the flow's final report gave -7.14 ps setup and +9.90 ps hold, where laying every wire along fresh global routes had given -37.25 ps and -14.24 ps.
Sign-off's slack and clock checks on it (``--only slack,clocks``): setup -6.1 ps at ``scan_out[7]`` (functional setup elsewhere +6.4 ps), shift-mode hold +2.9 ps at FF at ``odom_word[41]``, clocks passing with 33.8 ps of port skew.
Commit 2d22142's message says that only the changed nets lose their wires; a later test showed otherwise (below): the incremental route takes every net's wires off, so the detailed route lays every net again, along the kept guides.

Resistance-aware global route (commit 47ef9cf)
----------------------------------------------

``scan_out[7]``'s chain ran 500 um on M2 to M4 (the ``eco`` layout: 62.9 um of M2 on one repeater's net).
With ``ENABLE_RESISTANCE_AWARE = 1`` the global route step (variant ``rtrial``, from the same clock tree database) ended at +10.24 ps setup and +15.00 ps hold, where the flow of 49866d4 ended at -23.99 ps and +14.90 ps, and five of the chain's eight long nets came onto M6 and M7 in the routed layout (two repeater nets stayed on M2 and the partition pin's net on M4).
Its shift-mode listing found 40 pins below 15 ps at FF and buffered all of them (43 hold buffers, none left alone).
Routed by the flow (final report): setup -18.09 ps (TNS -86.77 ps) on the ``warp_origin_x`` inputs of ``u_slice0`` and ``u_slice4``, hold +1.41 ps; ``clk`` port registers -19.1..+29.4 ps at SS and -5.9..+27.1 ps at FF.
The route to GDS took 30 min.

ECO on that layout
------------------

Each row is one ECO on ``rtrial``'s routed top: the repair session's figures on its extraction, then the flow's final report after the route, then sign-off's ``--only slack,clocks`` where it was run.

=======================  ================  ===================  ====================  =====================  ========================
variant                  repair margins    repair: cells, WNS   route                 final report           sign-off setup / hold
                         setup/hold/shift
=======================  ================  ===================  ====================  =====================  ========================
``rtrial_eco``           5 / 0 / 5         1 new, 7 resized;    every net again;      -23.48 (TNS -72.32)    not run
                                           -18.09 to +5.76      changed nets without  / +11.31
                                                                resistance-aware
``rtrial_eco2``          10 / 5 / 10       26 new, 13 resized;  as above              -49.98 (TNS -99.84)    not run
                                           +10.49                                     / +13.12
``rtrial_eco3``          (eco2's changes)  as eco2              every net again;      -3.82 (TNS -6.80)      -3.8 (u_distrib to
                                                                changed nets          / +11.55               ``u_path/query_mask``)
                                                                resistance-aware                             / +8.0
``rtrial_eco4``          25 / 5 / 10       26 new, 28 resized;  as eco3               +4.65 / +8.00          -0.8 (``rst_n`` to
                         (this change)     +10.91                                                            ``odom_event``) / +8.0
``rtrial_eco5``          (eco4's changes)  as eco4              changed nets only,    -26.78 (TNS -69.45)    not run
                                                                others' wires kept    / +7.62
=======================  ================  ===================  ====================  =====================  ========================

- ``rtrial_eco``: the changed nets were routed again without the layer assignment; ``net4822`` (``rst_n``'s broadcast) went from 137 um of M6 to 110 um of M2.
- ``rtrial_eco4``'s repair stopped at +10.91 ps against its 25 ps aim (``RSZ-0062``): 25 shift hold buffers at the ``odom_word`` inputs and two other SI pins, 1 buffer and 28 resized cells for setup, 126 nets routed again globally. Times: repair 7 min 22 s, changes 1 min 48 s, route to GDS 28 min 22 s (37 min 32 s in all, beside another run).
- ``rtrial_eco5`` kept the wires of every net but the 126 changed ones (a third session made the changes once more on the routed database and took the incremental route's guides; 17,035 of 17,135 routed nets kept their wires). The detailed route stopped once with ``DRT-1231`` on ``u_distrib/evidence_store[0][14]`` SE (net ``net5294``, not changed); with that net's wires taken off too it ended with 0 violations. Routed among the kept wires, ``net4822`` took 56 um of M4 and its stage 127 ps where ``rtrial_eco4``'s took 81 ps, and three ``rst_n`` paths missed by up to 26.8 ps, so that session and its retry are not part of the flow.
- Against the repair session's figure the detailed route moved the worst setup by +6.6 (``eco_inc``), -14.3 (``rtrial_eco3``) and -6.3 ps (``rtrial_eco4``).

Sign-off on ``rtrial_eco4`` (``--only slack,clocks``, build/signoff/ogm_rtrial_eco4)::

    FAIL  slack        29 of 30 items passed, 122 s
            fail setup/func/SS: -0.000826 ns (at least 0), rst_n to odom_event$_SDFF_PN0_/D; 1 of 5794 endpoints miss, by 0.000826 ns in all
    PASS  clocks       13 of 13 items passed, 193 s
    figures: period_ns=1 setup_slack_ns=-0.000826 hold_slack_ns=0.007972

Hold is +8.0 ps at FF in both modes (+33.6 ps at SS), ``scan_out[15]`` +14.3 ps, port skew 31.9 ps, clock slew 27.0 ps.
The ``rst_n`` path: the input budget of 500 ps from the mean register, then ``rst_n``'s broadcast to the synchronously reset registers at the ports (``place4822``, eight loads, 81 ps), an AND gate and the shift hold buffer that the global route step put at ``odom_event``'s D (35 ps), against ``odom_event``'s clock, which sign-off times 106 ps before the reference register (782.6 ps at the capture, early derate, against 888.5 ps at the reference, late derate; the derates account for about 85 ps of that).
The clocks of ``rtrial_eco4`` at the final extraction: ``clk`` port registers -17.7..+30.3 ps at SS and -5.6..+28.1 ps at FF (flow log 6_report.log).

Flat timing of both levels on ``rtrial_eco4`` (``make flat-timing FINAL_TOP=...rtrial_eco4 OWN_BUILD=...``, the project's check on the flow's final netlists and SPEF)::

    flat-timing slow func boundary skew on clk 27.4 ps, the top's 2276 registers at 836.6 ps, the partitions' 17128 at 809.2 ps
    flat-timing slow func setup worst -0.83 ps, 1 failing endpoints, through the partition boundary nets 16.41 ps
    flat-timing slow func hold worst 22.52 ps, 0 failing endpoints, through the partition boundary nets 22.52 ps
    flat-timing: FAIL slow func, setup slack -0.83 ps
    flat-timing slow shift hold worst 19.91 ps, 0 failing endpoints, through the partition boundary nets 22.48 ps
    flat-timing fast func boundary skew on clk 10.4 ps, the top's 2276 registers at 479.0 ps, the partitions' 17128 at 468.6 ps
    flat-timing fast func hold worst 5.31 ps, 0 failing endpoints, through the partition boundary nets 5.31 ps
    flat-timing fast shift hold worst 5.29 ps, 0 failing endpoints, through the partition boundary nets 5.29 ps
    flat-timing: PASS fast, modes func shift

Against release 1.0 (runs/release_1_0.rst): slow func setup -0.83 ps where it had +8.89 ps, fast hold +5.29 ps where it had +4.76 ps; boundary skew 27.4 ps at SS and 10.4 ps at FF (release 1.0: 31.1 and 13.4 ps).

The committed flow from synthesis
=================================

Two builds of the committed flow at 8 threads, from synthesis of the top:

- build A: ``make top-eco`` of commit 47ef9cf in the earlier session's checkout, the partition and its views taken from that checkout's stamps, the top's folder emptied by the make target (top synthesis 03:47, GDS 04:40, ECO to GDS 05:29 that day);
- build B: ``make top-eco`` of commit 1f17122, whose flow files equal 47ef9cf's, in a fresh clone with an empty build folder on a machine set up anew, the partition built too (started 05:43; partition GDS 07:20, views 07:23, top synthesis 07:24, placement 07:34, clock tree step 08:02, global route step 08:11, detailed route 09:16, top GDS about 09:30, ECO repair written 09:48, ECO route 10:52, ECO GDS 11:04). The machine is slower than build A's: the top's detailed route took 65 min here against 27 min there.

Both wrote the same databases at every step, the ECO's final one included (sha1, first 16 characters; the release build of 1.0 in runs/release_1_0.rst for comparison):

========================================  ====================  ====================  ====================
database                                  build A (47ef9cf)     build B (1f17122)     release 1.0
========================================  ====================  ====================  ====================
partition 6_final.odb                     66135ef0501f2456      66135ef0501f2456      66135ef0501f2456
top 3_5_place_dp                          690a3ba7e0dfb9f2      690a3ba7e0dfb9f2      690a3ba7e0dfb9f2
top 4_1_cts                               5e7dfc3f03d6ac9e      5e7dfc3f03d6ac9e      61f5e8c258bbfec4
top 5_1_grt                               447180581d9f1bc8      447180581d9f1bc8      --
top 5_2_route                             f60d1c5c6d3f84be      f60d1c5c6d3f84be      039d7e3c143410b3
top base 6_final.odb / .def               d36203d14538bad8 /    d36203d14538bad8 /    2c2bb2a9c41d1deb /
                                          4b324030f06ec368      4b324030f06ec368      cac526188497fb9f
top eco 6_final.odb / .def                9675b721b7acb58f /    9675b721b7acb58f /    e82d699e9ad63c5e /
                                          5af455f622214d96      5af455f622214d96      73d6a46870016299
========================================  ====================  ====================  ====================

The flow's own figures (both builds alike where both are given): the global route step ends at +10.24 ps setup and +15.31 ps hold (log 5_1_grt.log); the routed top's final report gives -18.35 ps setup (TNS -105.06 ps) and +0.92 ps hold.
The ECO's repair session on its extraction (log 5_0_eco_repair.log) lists 28 register pins below the shift-mode margin of 10 ps at FF, none at SS, with the worst shift-mode hold at +3.29 ps, so the routed layout has no shift-mode hold miss before the ECO and the 28 buffers are margin (26 of the pins are ``odom_word`` inputs with 56 to 64 ps of functional setup, 2 are scan inputs in ``u_distrib``); the resizer takes setup from -18.35 ps to +14.25 ps with 2 buffers and 36 resized cells (RSZ-0051: 8 up, 28 in Vt), and the changes file counts 30 new cells, 33 resized and 142 nets.
After the ECO's route, the final report of both builds gives +12.27 ps setup and +11.84 ps hold; in build A the ``clk`` port registers stand -15.8..+32.6 ps from the mean at SS and -4.4..+29.3 ps at FF, the ``reg_clk`` ones +27.5..+30.6 ps.
Sign-off's slack and clock checks on build B's ECO layout (``signoff run signoff/ogm.toml -j 14 --only slack,clocks --out build/signoff/ogm_main``, 11:10 to 11:19)::

    PASS  slack        30 of 30 items passed, 286 s
            note: timed by the project's Liberty views as given, not flat: ogm_slice
    PASS  clocks       13 of 13 items passed, 490 s
    figures: period_ns=1 setup_slack_ns=0.01035 hold_slack_ns=0.007826

Setup is +10.35 ps (SS, functional, ``stereo_valid`` to ``stereo_credits[1]``) and hold +7.83 ps (FF, shift mode, ``odom_data[34]`` to ``odom_word[34]``; functional hold at FF +11.84 ps), against release 1.0's +6.4 ps and +4.8 ps; port skew on ``clk`` 32.6 ps at SS, 32.3 ps at TT and 29.3 ps at FF (limit 50 ps), clock slew 26.8 ps at TT.
This is the first layout of the one-pass ECO whose sign-off slack meets item 4's bars against the partition views with OCV; DRC, LVS, power, IR and the rest of ``signoff run`` were not run on it in this session, and flat timing (``make flat-timing``) was run at its end; its slow corner ended, its fast corner was stopped unfinished when the session had to end, so fast hold is not shown::

    flat-timing slow func boundary skew on clk 30.5 ps, the top's 2276 registers at 836.1 ps, the partitions' 17128 at 805.6 ps
    flat-timing slow func setup worst 10.41 ps, 0 failing endpoints, through the partition boundary nets 17.70 ps
    flat-timing slow func hold worst 15.47 ps, 0 failing endpoints, through the partition boundary nets 15.47 ps
    flat-timing slow shift hold worst 15.43 ps, 0 failing endpoints, through the partition boundary nets 15.43 ps
    flat-timing: PASS slow, modes func shift

Slow func setup +10.41 ps against release 1.0's +8.89 ps.
The partition's ``signoff run signoff/ogm_slice.toml -j 4`` on build B (09:07 to 10:00, beside the top's detailed route) gave ``SIGNOFF PASS ogm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with release 1.0's figures (setup_slack_ns=0.041534, hold_slack_ns=0.017836, power_mw=29.183).

ECO of the committed flow against release 1.0's:

==================================  ======================================  ==========================================
                                    release 1.0 (five passes)               ``make top-eco`` of 47ef9cf (one pass)
==================================  ======================================  ==========================================
port register leaves                passes 1 and 2: 11 leaves, 20 delay     none (clock tree step)
                                    buffers, 6 hung earlier
shift-mode hold                     pass 3: 25 hold buffers on 18 pins,     28 hold buffers on 28 pins, for margin
                                    43 nets                                 (worst before it +3.29 ps)
repair on the extraction            pass 4: 1 cell added, 3 resized,        2 buffers added, 33 cells resized
                                    8 nets
east port registers' clock          pass 5: 1 delay buffer out, 4 leaf      none
                                    masters, a wide rule on one net
nets routed again                   each pass's changed nets (passes 3 to   142 changed nets globally, every net in
                                    5), every net (passes 1 and 2)          the detailed route along its guide
time at 8 threads                   1 h 58 min (release build)              49 min (build A: repair about 10 min,
                                                                            changes 2, route 27, fill, report and
                                                                            GDS 9); 1 h 34 min on build B's
                                                                            slower machine (route 59 min)
==================================  ======================================  ==========================================

Open, for the next runs
-----------------------

- Margins of item 4 on working builds (superseded by the committed flow's layout above, whose sign-off slack passes with +10.35 ps and +7.83 ps): the best working ECO layout (``rtrial_eco4``) misses setup by 0.8 ps on one ``rst_n`` path, against release 1.0's +6.4 ps; its hold (+8.0 ps) is above release 1.0's +4.8 ps. The detailed route after the ECO moves the worst setup by 6 to 15 ps either way, and the resizer stops near +11 ps, so one pass does not yet leave the margin. The ``rst_n`` broadcast to the port registers with synchronous reset, and those registers' clocks (early at SS against the reference register), are the next place to look.
- Keeping the unchanged wires in the ECO's detailed route (``rtrial_eco5``) routed, after one DRT-1231 retry, but slowed the changed critical nets; not part of the flow.
- The latest port registers still come 28 to 30 ps after the mean on the routed layouts at both corners (``rtrial_eco4``: up to +30.3 ps at SS and +28.1 ps at FF), as the trunk leaves did in the first round; the cause is not found (the trunks' routed layers were not measured). The ECO still adds 25 shift hold buffers, 23 of them at the ``odom_word`` inputs.
- Release 1.1 (a clean build, two clean builds compared, ``--release`` at each level) is not made.
