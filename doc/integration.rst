=================
Integration notes
=================

Pitlochry-OGM is delivered as the hard block ``ogm``, which contains eight placed copies of the partition ``ogm_slice`` (``u_slice0`` to ``u_slice7``, where partition n holds height slice n).
The chip sees only the ports of ``ogm``. The partition's views are needed to rebuild the top or to read into its layout.

The figures below come from the release build, which is ``make signoff`` of commit 1064440 from a clean checkout and an empty build folder, on eight threads.
It builds the partition and its views, then the top on the partition views with OCV, and ends the top with its five-pass ECO after routing.
The top's final layout is the five-pass ECO layout (build/ogm/results/asap7/ogm/eco/6_final.def), and the partition's is build/ogm_slice/results/asap7/ogm_slice/base/6_final.def.
Sign-off figures come from ``signoff run`` at both levels in that build (build/signoff/ogm_slice and build/signoff/ogm). The partition gives SIGNOFF PASS, and the top SIGNOFF OPEN with only its DRC 'tool:' row open.
Placements and pin positions are read from the final DEF of each level, and the partition's abstract and clock tables from build/ogm_slice/views. The tables cite all of these as the release build (1064440).
The project's own checks (scan shift, BIST, IR map and flat timing) ran in the same build.
The top's outline, pins, bands and bumps on the release layout are the same as on the four-pass ECO layout of commit 10ea276, but its clock tree, scan repeaters and ECO differ.
The design is not signed off. The open items and their figures are listed at the end.

Outline
=======

==========================  ===========================  ===============================
figure                      ``ogm_slice``                ``ogm``
==========================  ===========================  ===============================
die                         175.500 x 112.320 um         761.292 x 260.280 um
die area                    19,712.16 um2                198,149.08 um2
core                        172.800 x 108.000 um,        756.972 x 255.960 um,
                            lower left at (1.35, 2.16)   inset 2.16 um on every side
standard-cell area          3,959.7 um2                  2,341.7 um2 of its own
macro area                  5,617.9 um2 (eight SRAMs)    157,697.3 um2 (eight partitions)
core utilization            51.8%                        82.8%
placed cells                32,519                       17,317 of its own
signal layers               M1 to M6                     M2 to M7
supply layers               M1, M2, M5, M6               M1, M2, M5 to M9
record                      release build (1064440)      release build (1064440)
==========================  ===========================  ===============================

Both die areas are within the specification's outline goals (19,800 um2 and 199,500 um2).

The partition core is fixed in flow/ogm_slice/config.mk from the first synthesis, so that 3,417 um2 of cells after the scan swap, a fifth more for the clock tree and repair, about 100 um2 of taps and 5,618 um2 of macros fill 53% of 172.8 x 108.0 um (1.6:1).
The top is derived from the partition by flow/ogm/floorplan.tcl. The partition pitch is the partition plus 12 um, rounded down to 0.432 um in x (whole placement sites and M5 tracks) and to the 0.270 um row height in y. This gives a pitch of 187.488 x 124.200 um, channels of 11.988 um, a spine of 11.880 um, and margins of 11.664 um (x) and 11.880 um (y).
The die is two margins, three pitches and one partition wide, and two margins, one pitch and one partition high.

==============================  =====  ===========  =====================
instances                       row    orientation  origin (um)
==============================  =====  ===========  =====================
``u_slice0`` to ``u_slice3``    north  R0           x 11.664, 199.152,
                                                    386.640, 574.128;
                                                    y 136.080
``u_slice4`` to ``u_slice7``    south  MX           same x; y 11.880
==============================  =====  ===========  =====================

The spine runs from y 124.200 to 136.080 um. Both rows face it with their pin edge (placements from the release build's final DEF).

Pins
====

Top
---

flow/ogm/pins.tcl assigns each port to a region by its prefix, and the flow's pin placer picks the layer and the place inside the region (positions from the release build's final DEF).

======  =======  ================================  =====  ===========================================================
edge    layers   span (um)                         pins   ports
======  =======  ================================  =====  ===========================================================
west    M4, M6   y 124.236 to 135.056 (the spine)  47     ``stereo_valid``, ``stereo_ready``, ``stereo_data[44:0]``
east    M4, M6   y 124.304 to 135.372 (the spine)  86     ``odom_*``, ``path_*``, ``result_*``
south   M3, M5   x 374.697 to 385.932              115    ``reg_*`` (with ``reg_clk`` and ``reg_rst_n``), ``scan_*``
                 (channel between ``u_slice5``            (with ``scan_clk``), ``test_mode``, ``test_atspeed``,
                 and ``u_slice6``)                        ``clk``, ``rst_n``
======  =======  ================================  =====  ===========================================================

The top's supply pins are its M9 straps, 118 on VDD and 119 on VSS, each 1.6 um wide. They alternate every 3.2 um across the die and run the core height (y 2.151 to 258.129 um).

Partition
---------

All 168 signal pins of ``ogm_slice`` lie on its south edge on M5 (flow/ogm_slice/pins.tcl), which faces the spine in both rows because the south row is mirrored.
In the top they sit at y 136.080 um (north row) and y 124.200 um (south row), at the partition's own x. The positions below are from the partition's final DEF in the release build.

====================  ==========================================================================
x (um)                ports
====================  ==========================================================================
1.452, 2.220          ``clk``, ``scan_en``
1.548 to 36.204       ``warp_origin_x``, ``warp_origin_y``, ``warp_cos``, ``warp_sin``,
                      ``warp_start``
58.092 to 68.076      ``qry_*``, ``upd_valid``, ``upd_y``, ``rst_n``, ``cfg_threshold``,
                      ``bist_*``, ``clear_done``, ``warp_done``, ``warp_write``
59.052 to 162.444     ``upd_x``
111.180 to 161.388    ``cfg_sat_min``, ``cfg_sat_max``
145.260 to 152.268    ``upd_delta``
20.172, 82.956        ``scan_in[0]``, ``scan_in[1]``
68.940, 168.396       ``scan_out[0]``, ``scan_out[1]``
====================  ==========================================================================

``qry_col`` spreads from 34.572 to 66.636 um. The supply pins are the partition's M6 straps outside the reserved bands, 17 on VDD and 17 on VSS, each 0.288 um wide from x 1.35 to 174.15 um, at a pitch of 4.16 um per net (the release build's abstract).

Partition M6 bands
==================

Three horizontal bands of the partition are kept free of M6 for the top's buses (flow/ogm_slice/pdn.tcl).
Each band is three M6 strap pitches (12.48 um) high, with its edges midway between strap pairs, so the three together take 37.44 um, a third of the partition height.
The abstract (flow/ogm_slice/abstract.tcl) closes every layer from M1 to M5 over the whole partition and cuts the bands out of its M6 obstruction again, and its run stops if any M6 shape of the abstract reaches into a band.
The bands cross the full partition width.

=======  ====================  ========================  ========================
band     partition frame       north row (``u_slice0``   south row (``u_slice4``
         y (um)                to ``u_slice3``) y (um)   to ``u_slice7``) y (um)
=======  ====================  ========================  ========================
lower    13.265 to 25.745      149.345 to 161.825        98.455 to 110.935
middle   50.705 to 63.185      186.785 to 199.265        61.015 to 73.495
upper    88.145 to 100.625     224.225 to 236.705        23.575 to 36.055
=======  ====================  ========================  ========================

The partition frame figures come from the partition's power-grid log in the release build and agree with the M6 obstruction of its abstract. The top frame figures follow from the instance origins above.
The top routes signals over the array on M7 and uses M6 there only inside the bands. Its own M6 straps are kept off the partitions while its grid is built (flow/ogm/pdn.tcl, flow/ogm/pdn_bands.tcl).

Power and bumps
===============

The supply is 0.70 V.
Bumps stand on a 50 um grid centred on the die, in 15 columns and 5 rows with the first at (30.646, 30.140) um.
VDD and VSS alternate along both axes, with VDD where column plus row is even, which gives 38 VDD and 37 VSS bumps.
The 50 um pitch is not a multiple of the 187.488 um partition pitch, so each instance sees different feed points.
scripts/bumps.tcl models a 16 um pad at each bump and feeds every M9 strap of the bump's net that lies wholly under the pad at three points 6 um apart.
The resulting 252 VDD and 252 VSS feed points are in signoff/ogm.sources.toml, which is generated from the routed top by ``make top-sources``. The release build wrote it again from its own layout, and it came out unchanged.

========  =================================================  =============================================
layer     top                                                partition
========  =================================================  =============================================
M1, M2    rails, 0.018 um, on every row, outside the         rails, 0.018 um, on every row
          partitions
M5        0.12 um straps, 5.4 um pitch, outside the          0.216 um straps, 5.4 um pitch, which also
          partitions                                         join the SRAMs' M4 supply pins
M6        0.288 um straps, 5.4 um pitch, outside the         0.288 um straps, 4.16 um pitch, outside the
          partitions                                         bands; these are the supply pins
M7        0.544 um straps, VDD and VSS alternating every     not used
          5.44 um (90% of M7 left to signals), and a pair
          over each partition's centre line; they drop
          onto the partitions' M6 pins
M8, M9    1.6 um straps, VDD and VSS alternating every       not used
          3.2 um; M9 takes the bumps
========  =================================================  =============================================

The specification limits static drop to 3% of the supply per rail in every instance at 1.25 times the warp-pass power.
At the workload's own power that is 2.4%, shared as 1.8% for the top (bumps to partition pins) and 0.6% for the partition (its pins to its cells), as derived in the design specification (doc/plan.rst, Power and IR drop).

==========================================  ===========  =================================
figure                                      value        record
==========================================  ===========  =================================
whole design, warp pass, typical corner     240.2 mW     release build (1064440)
partition, warp pass                        29.2 mW      same
of which SRAMs (estimate)                   19.4 mW      same
top's own logic                             6.74 mW      same
partition logic                             9.82 mW      same
==========================================  ===========  =================================

The SRAM ships a typical view only, so every power and drop figure that includes the SRAMs is an estimate.
Sign-off takes its activity from the bench's warp pass, without cell delays, so glitch power is left out.
The partition's logic is its 29.18 mW less 19.36 mW of SRAMs.

IR drop by instance
===================

================================  ====================================  =======  ===============================
figure                            value                                 limit    record
================================  ====================================  =======  ===============================
top, VDD                          1.523% (10.7 mV), at ``u_slice7``     1.8%     release build (1064440)
                                  (661.878, 70.244)
top, VSS                          1.360% (9.5 mV), at ``u_slice0``      1.8%     same
                                  (99.414, 189.651)
partition, VDD / VSS              0.408% / 0.460%                       0.6%     same
summed map, worst rail            2.180% (``u_slice7`` VDD, 1.670%      3.0%     ``make ir-map``, release build
                                  at the top plus 0.511% own)                    (runs/ir_map_instances.tsv)
summed map, partition part        0.511% VDD, 0.575% VSS                         same
summed map, top's own cells       1.066%                                         same
================================  ====================================  =======  ===============================

Sign-off's top figures are the drop from the bumps to the partition pins and its partition figures the drop from the pins to the cells, both at the workload's power. The summed map's figures are at 1.25 times that power.
The summed map (``make ir-map``) solves the partition's grid with its measured power and the top's grid from the bump feed points, and adds each instance's top-level drop to the partition's own. It puts 3.5 mW on each of the five accessed SRAMs and 0.1 mW on the others.

.. note::

   The per-instance figures are in runs/ir_map_instances.tsv, written by ``make ir-map``: each instance's worst summed drop on each rail, its top and partition parts, and its place. They are not repeated here.

Clocks
======

=============  ==============  ==========  ===========================================================
clock          port            period      reaches
=============  ==============  ==========  ===========================================================
``clk``        ``clk``         1.0 ns      the core and every partition (``func``); in ``shift`` only
                                           the core controller's pulse registers and the ``clk``
                                           register ahead of the register-side reset synchronizer
``reg_clk``    ``reg_clk``     5.0 ns      the register-port side (``func``); in ``shift`` only the
                                           register-side controller's pulse registers and reset
                                           synchronizer
``scan_clk``   ``scan_clk``    10.0 ns     every scan flop (``shift``); in ``func`` only the two
                                           controllers' capture-enable and capture-start registers
=============  ==============  ==========  ===========================================================

``reg_clk`` is asynchronous to ``clk``. Uncertainty is 30 ps for setup and 10 ps for hold on every clock, with 5% OCV derates on cells and nets and 10% on the SRAMs.
``clk`` and ``reg_clk`` each pass through a scan clock controller in ``u_test`` (``u_core_occ`` and ``u_register_occ``) before their trees. No generated clocks are defined, because the controllers are traversed by case analysis.
In the partition, the clock at its ``clk`` pin is ``clk`` in ``func`` and ``scan_clk`` in ``shift``.

Insertion delay
---------------

Mean clock arrival in ps, propagated from the clock port with extracted parasitics:

=================================================  ============  ============  ============  =======================
registers                                          slow (SS)     typical (TT)  fast (FF)     run
=================================================  ============  ============  ============  =======================
top's own, ``clk``, from the ``clk`` port          834.3         611.6         486.3         release build (1064440)
top's own, ``reg_clk``, from the ``reg_clk`` port  796.9         578.2         454.8         same
top's own, ``scan_clk`` in ``shift``               946.4         696.3         555.4         same
partition, from its ``clk`` pin, ideal edge        346.9         260.5         211.4         same, partition views
                                                   (324.0 to     (241.6 to     (194.8 to
                                                   390.9)        297.7)        244.6)
partition, from its ``clk`` pin driven by a BUFx2  361.1         269.6         217.7         same, sign-off
=================================================  ============  ============  ============  =======================

The partition views' figures cover its 2,133 registers and are written by flow/ogm_slice_views/views.tcl into build/ogm_slice/views/ogm_slice_CORNER_clock.tsv (mean, minimum and maximum), from an SDC that puts no driving cell on ``clk``. Sign-off's partition SDC drives ``clk`` through a BUFx2, and its means are 14.2, 9.1 and 6.3 ps later.

The clock tree step brings the mean arrival at the top's own ``clk`` registers to the mean arrival at the partitions' ``clk`` pins plus the partition's mean insertion from the slow view's clock table.
In the release build's clock tree step (estimate before routing, slow corner) that was 532.1 ps at the pins plus 346.9 ps of insertion, and the top's registers came to 876.5 ps.
Flat timing of the release build gave a mean of 806.8 ps over all 19,404 ``clk`` registers of the design at the slow corner, against 834.3 ps for the top's own 2,276, so the top's registers are clocked 31.1 ps after the partitions' (13.4 ps at the fast corner).
The arrival at the partitions' ``clk`` pins on the routed top was not measured at any corner.

=======================================  ======================  =======  ==========================
figure                                   SS / TT / FF            limit    run
=======================================  ======================  =======  ==========================
port skew, top, ``clk`` (172 registers)  34.0 / 24.6 / 20.4 ps   50 ps    release build (1064440)
port skew, top, ``reg_clk`` (64)         28.3 / 30.3 / 28.7 ps   250 ps   same
port skew, top, ``scan_clk`` (227)       32.8 / 24.3 / 19.3 ps   500 ps   same
port skew, partition (166)               41.5 / 35.4 / 31.7 ps   50 ps    same
clock pin slew at TT, top                27.2 ps                 60 ps    same
clock pin slew at TT, partition          35.7 ps                 60 ps    same
=======================================  ======================  =======  ==========================

Top clock tree after release 1.0
--------------------------------

The figures above are release 1.0's. Its clock tree step lifted every port register's leaf one buffer, and its ECO after routing moved 11 of them with 20 delay buffers and widened the 140 um wire to the east leaves.
The flow since commit 49866d4 builds a branch for each port register's leaf in the clock tree step instead (doc/plan.rst, "Clock trees"; runs/top_clock_tree.rst): in the working build of runs/top_clock_tree.rst it has two trunks along the spine from taps beside the root, one to each edge, four trunks and 21 BUFx12 repeaters in all, and the leaves of the other port registers on taps higher up their own paths.
The project's table of each port register's arrival (flow/ogm/port_arrival.tcl) is written by the clock tree step, the global route step and the final report of every build, into build/ogm/reports/asap7/ogm/VARIANT/port_arrival_STAGE.tsv.
The tree's picture, from the ECO layout of the committed flow (runs/top_clock_tree.rst, build B), is doc/pictures/ogm_clock_tree.png (``make pictures``): partitions grey, tree nets blue, branch nets and repeaters red, leaf buffers green, port registers black.
Since commit 47ef9cf the top's global route assigns layers by resistance (ORFS's ``ENABLE_RESISTANCE_AWARE``), in the flow's own route, in its incremental routes after repair and in the ECO, so the long port and broadcast nets, ``scan_out``'s repeater chains among them, run mostly on M6 and M7; a change to the top after routing should route its changed nets the same way, or the nets come back on M2 to M4 and slower (runs/top_clock_tree.rst, "Second round").
That flow has no release yet, and its working builds miss sign-off's slack check (README, runs/top_clock_tree.rst), so the hand-off views and every other figure in these notes remain release 1.0's.

Resets
======

Both resets are active low and synchronous to their own clock, because no ASAP7 scan flop has an asynchronous reset.
Each clock must run while its reset is asserted.

=============  ===========  ===============  ================================================================
reset          clock        minimum length   what it clears alone
=============  ===========  ===============  ================================================================
``rst_n``      ``clk``      16 ``clk``       the core: queues, distributor, the partitions' pipelines, the
                            cycles and two   register file and both controllers' pulse registers; the grid is
                            ``reg_clk``      then cleared by the clear pass
                            cycles
``reg_rst_n``  ``reg_clk``  8 ``reg_clk``    the register port's handshake on both sides (``reg_ack`` low, a
                            cycles           held request dropped); not the register file or the core
=============  ===========  ===============  ================================================================

The lengths and the behaviour of a register access during either reset are specified in the interface specification (doc/interface.rst, Resets).
``rst_n`` is registered at the top's port and twice more on its way into the partitions, so a partition enters and leaves reset two cycles after the top's own logic.
The register-side controller takes ``rst_n`` through a ``clk`` register and a two-flop synchronizer on ``reg_clk``.
After ``rst_n`` is released every partition clears its active buffer, one address of four banks a cycle for 256 cycles, and no streaming port is ready until the clear pass has ended.
On the partition's final netlist ``clear_done`` rises 258 cycles after its ``rst_n`` pin is released (``make bist-stuck``, release build).
The time from the release at the top's port to the first ready output was not measured.
The tester must hold ``rst_n`` high while ``scan_en`` is high. The shift-mode constraints assume it.

Port budgets
============

The budgets at the ports of ``ogm`` are given in the interface specification (doc/interface.rst, Ports), with the clock arrival that they are counted from.
In short:

==================================================================  =====================================================
ports                                                               budget
==================================================================  =====================================================
``stereo_*``                                                        400 ps in and out, on ``clk``
``odom_*``                                                          550 ps
``path_*``                                                          450 ps
``result_*``                                                        500 ps
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``    500 ps in ``func``, on ``clk``
``reg_*``                                                           2 ns on ``reg_clk``
every port but ``test_atspeed`` in ``shift``                        2 ns on ``scan_clk``
``test_atspeed``                                                    static, bounded by a 1 ns maximum delay in both modes
==================================================================  =====================================================

Every input is driven by a BUFx2 and every output loaded with 10 fF in the constraints (flow/sdc/ogm_func.sdc, flow/sdc/ogm_shift.sdc).
Paths between ``clk`` and ``reg_clk``, and from ``scan_clk`` into either, are bounded by a 1 ns maximum delay without clock latency and have no hold check. Each such path ends in a two-flop synchronizer or in fields that the four-phase handshake holds still.
Sign-off counts 21 exceptions over 400 endpoints, each with its reason in the SDC (release build).

Modes
=====

==========  =============  ===========  =========  =====================================================
mode        ``test_mode``  ``scan_en``  ``rst_n``  constraints
==========  =============  ===========  =========  =====================================================
``func``    0              0            free       flow/sdc/ogm_func.sdc; the partition's
                                                   flow/sdc/ogm_slice_func.sdc
``shift``   1              1            1          flow/sdc/ogm_shift.sdc; the partition's
                                                   flow/sdc/ogm_slice_shift.sdc
capture     1              0            1          not a sign-off mode; at-speed capture uses the
                                                   functional clock and is timed by ``func``
==========  =============  ===========  =========  =====================================================

The partition's timing views are written from flow/sdc/ogm_slice_views.sdc, which leaves ``scan_en`` free, so each view holds both modes' arcs and the top sets the mode by its own case analysis.

Test access
===========

Scan chains
-----------

The design is full scan with SDFH flops. SDFH has only an inverted output, so the data inverts at every flop.
The top has 16 chains. Chain 2n carries partition n's chain 0 and chain 2n+1 its chain 1, each behind 145 to 147 of the top's own scan flops, which are spread over all 16 chains at their heads.
A lockup latch follows the last register of every segment, including where a chain leaves the top for a partition.
Each partition has two chains, the west half of its flops on chain 0 and the east half on chain 1.
``make scan-shift-top`` and ``make scan-shift`` traced the final netlists of the release build:

===================  ======================================  ========================================
figure               top                                     partition
===================  ======================================  ========================================
chains               16 (``scan_in[k]`` to ``scan_out[k]``)  2
flops per chain      1,211 to 1,214                          1,067 and 1,066
scan flops           19,388                                  2,133
lockup latches       36                                      0
unchained registers  13 (the controllers' pulse registers,   0
                     the register-side reset synchronizer
                     and the ``clk`` register ahead of it)
===================  ======================================  ========================================

The longest chain holds 1,214 flops, so a load takes at least 1,214 ``scan_clk`` cycles.
Whether a chain inverts from ``scan_in`` to ``scan_out`` depends on its stitch. In the release build chains 0, 2, 6, 8, 10 and 14 pass the data true and the other ten invert it. On the partition, chain 0 inverts and chain 1 does not.
The flow writes no scan DEF. The chain order is in the trace that ``make scan-shift-top`` writes (build/own/scan_shift_top/chains.txt).

While ``scan_en`` is high, every SRAM wrapper holds its chip enable low, so shifting never writes the grid, and ``scan_en`` reaches the scan flops, clock gates and SRAM wrappers without a register at the partition pins.
The scan shift simulations load a pattern, make one capture and unload, and check that the first pattern flushes through every chain, that the unloaded state equals each flop's D at the capture edge (or its old value behind a closed clock gate), that no SRAM is enabled while ``scan_en`` is high, and that the second pattern flushes. At the top they also check that each capture enable pulses its own domain only. The core capture clocked 18,806 core flops and no register-side flop, and the register-side capture 66 register-side flops and no core flop.
Both run on Verilator, two-state from random starts, with no delays but 10 ps on flop outputs, and only with ``test_atspeed`` low.

Scan clock controllers
----------------------

Each functional clock passes through a scan clock controller (rtl/ogm_occ.sv) built as the basic controller with a five-bit shift register of the reference document "On-chip Clock Controller" (its Figure 1 and the at-speed waveform of its Figure 2).
It differs from that structure in three ways. The pulse gate is the library's ICGx1 behind ``ogm_clock_gate``, the pulse shift register is reset by its domain's reset, and the gate is also qualified by a capture enable.
rtl/ogm_test.sv holds the two controllers, ``u_core_occ`` on ``clk`` and ``u_register_occ`` on ``reg_clk``.

A capture runs as follows:

1. Shift with ``test_mode`` 1, ``scan_en`` 1 and ``rst_n`` 1. Each controller passes ``scan_clk``. The functional clocks keep running.
2. The load sets the capture enable of the domain to be captured to 1 and the other to 0, and loads both capture-start registers with 0. A pattern enables one domain only, so no capture launches from one domain into the other.
3. ``scan_en`` falls, and one ``scan_clk`` rising edge sets each controller's capture-start register (``capture_start <= ~scan_en``).
4. The functional clock shifts that 1 into the pulse register, whose bits 0 and 1 synchronize it. The gate is open while ``pulse_shift[3]`` is set and ``pulse_shift[4]`` is not (``test_atspeed`` 0, one pulse), or while ``pulse_shift[2]`` is set and ``pulse_shift[4]`` is not (``test_atspeed`` 1, two pulses at the functional period). The functional clock must run until the pulses have passed.
5. ``scan_en`` rises, and the next ``scan_clk`` edge clears the capture-start registers. Before the next capture the functional clocks must run for at least five of their cycles with capture-start low, so that the pulse registers, which are not on the chains, are empty again.

The scan shift simulation of the top uses a window of 60 ``clk`` cycles after one ``scan_clk`` pulse of 5 ns. A pattern that loads a capture-start register with 1 was not simulated.

The capture enables are scan flops on ``scan_clk`` that hold their value outside shift, so they keep the loaded value through the capture.
In the release build they stand at these places, counted from 0 at ``scan_in`` (``make scan-shift-top``). The places change with each stitch and are printed by every run of that target.

==============================  ================  ======
register                        chain             flop
==============================  ================  ======
core capture enable             ``scan_in[12]``   145
register-side capture enable    ``scan_in[4]``    145
core capture start              ``scan_in[8]``    144
register-side capture start     ``scan_in[0]``    146
==============================  ================  ======

``test_atspeed`` is a static setting. It only selects which bit of each pulse register opens the gate, and it is constrained by a 1 ns maximum delay from its port.
The bench's ``registers`` run ends with 20 captures in test mode at each value of ``test_atspeed``, each checking the results and register accesses that the pulses move (runs/bench.rst). Its runs start from zeros, in which both capture enables are 0, so the ``capture`` run repeats those captures from a start of all ones, in which both domains pulse, and requires one core pulse a capture at ``test_atspeed`` 0 and two at speed. Both runs pass in sign-off's gate simulation of the synthesized and the final netlist from three random starts and from all ones (runs/make_signoff_capture.rst).

Memory BIST
===========

Memory BIST is run through the register port (registers in doc/interface.rst, Registers):

1. Write 1 to CTRL (0x01) bit 0. The request is ignored while a BIST is requested or running. Transfers accepted before it, and a warp in progress, complete first, and transfers accepted after it wait in the queues.
2. Poll STATUS (0x02). Bit 2 is 1 while BIST is requested or running, and bit 3 rises when it is done.
3. While bit 3 is 1, bits 15:8 give the fail flag of partitions 0 to 7.

Each partition runs March C- on buffer 0 and then on buffer 1, four SRAMs at a time, which takes 5,120 cycles with SRAM access.
BIST ends with both buffers at zero and buffer 0 active, so it also clears the grid.

``make bist-stuck`` on the partition's final netlist (release build) gave:

=========================================  ===========================================
case                                       result
=========================================  ===========================================
no stuck cell                              ``bist_done`` 5,124 cycles after
                                           ``bist_start`` at the pins, 5,120 cycles with
                                           SRAM access, at most four SRAMs a cycle,
                                           ``bist_fail`` 0, every word zero afterwards
buffer 0, bank 2, address 90, bit 37 at 1  ``bist_fail`` first high 440 cycles after
                                           ``bist_start``
buffer 1, bank 1, address 195, bit 5 at 0  ``bist_fail`` first high 3,722 cycles after
                                           ``bist_start``
=========================================  ===========================================

At the top, BIST through the registers is the bench's ``bist`` run, which passes in sign-off's gate simulation of the final netlist (release build). A failing SRAM at the top was not simulated.

Views and rebuilding
====================

None of the views is committed. Each make target rebuilds its stage only when the content of its inputs has changed (stamps in build/stamps).

=======================  ===========================================================  =============================================
target                   what it builds                                               where
=======================  ===========================================================  =============================================
``slice-final``          the partition from synthesis to GDS, with its via cells      build/ogm_slice/results/asap7/ogm_slice/base/
                         renamed so that the top's GDS merge keeps them apart         6_final.*
``slice-final-views``    the partition's abstract with its M6 bands open, its         build/ogm_slice/views/
                         timing views at the slow, typical and fast corners (one
                         corner a session, plain and with OCV, ``_ocv``) and
                         the clock arrival tables
``top-final``            the top on those views, from synthesis to GDS                build/ogm/results/asap7/ogm/base/6_final.*
``top-eco``              the five ECO passes on the routed top, then fill, final      build/ogm/results/asap7/ogm/eco/6_final.*
                         report and GDS
``top-sources``          the bump feed points                                         signoff/ogm.sources.toml (committed)
``signoff``              all of the above, then sign-off at both levels and the       build/signoff/ogm_slice, build/signoff/ogm,
                         project's own checks on the final netlists                   build/own
``handoff``              collects the views for chip integration                      build/handoff
=======================  ===========================================================  =============================================

``make handoff`` writes, from the final databases: both levels' GDS; the LEF abstract of the partition and of the top; Liberty of each level at the slow, typical and fast corners, each from an SDC without a driving cell and one corner a session, the partition's with and without OCV; the final netlists of both levels, with and without physical cells; SPEF of each level at each corner; the SDC of each level for each mode (``func``, ``shift``); and the top's power source list from the bumps.
It ends with a generated manifest that lists each file with its size and the commit and run that made it, and it fails when any view is missing or empty. No hand-off run is recorded yet.

The release build took 43 minutes for the partition and its views, 37 for the top, 1 h 58 min for the five-pass ECO with fill and GDS, and 33 minutes for the two sign-off runs, after which the project's own checks run (times from build/stamps and the two sign-off reports).

Sign-off's DRC runs on sampled windows, 416 of the top's 2,079 and 44 of the partition's 216 (release build).
The kit has no LVS deck, so sign-off traces the GDS's metal and vias to the cells' pins and extracts no device, and it has no antenna rules.
The top's sign-off times the partitions through their timing views with OCV (``_ocv``), which add the derate of the partition's own paths to each input's setup and hold and table each input's setup by the edge at the pin. The flat timing check (``make flat-timing``) times the whole netlist instead.

Open items
==========

The list reflects release 1.0, the release build of commit 1064440 (runs/release_1_0.rst, signoff/pending).

=========================================  ========================================================  =========================
item                                       figure                                                    record
=========================================  ========================================================  =========================
top DRC, 'tool:' rows in signoff/pending   9,334 markers (9,226 M4.W.3, 108 M4.S.2), every one on    runs/drc_sram.rst,
                                           an SRAM inside a partition, where the top's sign-off      ``make drc-sram``
                                           takes the SRAM as an empty cell; the partition's own
                                           DRC on the same GDS passes; only these two rules are
                                           listed, so any other rule fails sign-off
release run of the top                     ``signoff run --release`` gives SIGNOFF FAIL on the       runs/release_1_0.rst
                                           DRC row above, since nothing may be open at a release;
                                           the partition's gives SIGNOFF PASS
boundary skew                              the top's registers 31.1 ps (SS) and 13.4 ps (FF) after   runs/release_1_0.rst
                                           the partitions' in flat timing, which passes
ECO after routing                          five passes, 1 h 58 min; the first two still move 11      runs/top_closure.rst
                                           port register leaves with 20 delay buffers, and the
                                           fifth gives one clock net a wider non-default rule
bench                                      mutant survivors (top 3 of 30 and 1 of 20, partition 1    runs/bench.rst
                                           of 30 and 2 of 20 with its own bench), each argued
                                           from the RTL to lie outside what the specification
                                           defines at the pins
test coverage not simulated                scan capture with ``test_atspeed`` 1 at gate level in     runs/own_checks.rst
                                           the scan shift simulation, a capture-start register
                                           loaded with 1, a failing SRAM at the top
=========================================  ========================================================  =========================

Timing and power figures that pass through the SRAMs are estimates, because the SRAM ships a typical view only.
