===================
Top: routed layouts
===================

The top was routed three times on views of the delivered partition (runs/slice_route.rst).
The third layout is the first that sign-off judged whole with its GDS; its misses stand in signoff/pending.

First layout
============

Flow inputs of commit ce3e384 with the tree's delay chains trimmed to the partitions' insertion delay (``ogm partition latency: pins 528.6 ps, insertion 413.3 ps, registers 936.7 ps``).
The tree builder had cloned the core controller's mode mux three times and left each clone's functional clock input open.
The GDS merge stopped, because the partition's GDS was not given to it, so the layout has no GDS.

``signoff run`` on it (all checks, DRC and LVS failing for the missing GDS) gave:

==============  ===================================================================================
check           result
==============  ===================================================================================
bench, gatesim  pass (16 and 22 items), power 239 mW for the whole design in the warp pass
placement,      pass
grid, routing
setup, func     -112 ps at SS, a top register to a partition input (106 endpoints)
hold, func      -22 ps at FF, ``odom_data`` into its port register (48 endpoints)
hold, shift     -745 ps at SS, register side to core, because the register-side tree is about
                0.8 ns earlier than the core tree, and scan_clk drives both in shift
port skew       72.9 ps in func, 711 ps in shift (the same offset)
clock slew      95 ps at TT on 40 clock pins, against 60 ps
ir              2.21% on VSS and 2.08% on VDD against 1.8%, fed from the bumps
structure       36 lockup latches and 16 unused write bits (now listed under [[allow]]), and the
                clones' open inputs
crossings       1,340 crossings with no entry (entries now written)
equiv, rtl      the partitions' chain inputs (now listed as inserted), and 286 registers behind the
                clones' open clock input
constrained     test_atspeed and rst_n cut by false paths
electrical      3.3 ns of slew on the clones' select pin, no port buffer on the scan outputs
==============  ===================================================================================

Second layout
=============

Flow inputs of commit 9443d53: the clones are merged back into their mux after the tree, and the partition's GDS goes into the merge.
Detailed routing ended with no violation, and the flow streamed the GDS (148 MB).
The flow's final report (one SPEF read for both corners, so an estimate) gave -102.7 ps of setup, TNS -2,077 ps, -17.2 ps of hold, 160,283 um2 of cells and macros (83% of the core), and slews up to 377 ps on five repair buffers.
The controller mux no longer shows in the slew report.

``make top-sources`` was then run to write the bump feed points. Its prerequisite ``top-final`` saw the constraints changed by commit 1e843dc and rebuilt the top from synthesis, which deleted this layout before sign-off read it.
The rebuild was still running when the session ended.

Third layout
============

Flow inputs of commit 6e33269 on the partition views of fc67e25: the register-side tree delayed to the core's mean arrival, repeaters halfway along clock wires over 70 um, leaves split into groups of at most 24 um, and port buffers on the scan outputs.
Detailed routing ended with no violation.
``signoff run signoff/ogm.toml --record`` on it passed 16 checks (lock, design, bench, coverage, mutants, size, structure, frozen, placement, macros, grid, routing, power, corners, parasitics, sdc, exceptions, goals among them) and failed or left open the rest:

==============  ===================================================================================
check           result
==============  ===================================================================================
setup, func     -469 ps at SS, ``rst_n`` into the reg_clk reset synchronizer: the pin's budget
                starts at the mean clock arrival (0.87 ns), so the 1 ns crossing bound cannot hold
setup, func     -84 ps at SS, u_xform's warp coefficients into u_slice0 and u_slice4, where a
                BUFx3 drove 55 fF to the pins with 482 ps of slew; 91 endpoints miss in all
setup, shift    -2.39 ns at SS, ``rst_n`` into the pulse registers, from a 2 ns budget on scan_clk
hold            -25.5 ps at SS, -21.6 ps at TT, -20.9 ps at FF, ``u_slice0/qry_occ[0]`` into
                ``u_reduce/raw_data[0]`` (two or three endpoints)
port skew       61.0 ps at func SS (84 of 171 port registers over 50 ps); 48.6 ps at TT, 41.5 ps
                at FF
electrical      12 pins over 320 ps of slew, up to 367.8 ps, on placement buffers
crossings       a chain segment ends on ``u_reg_cdc.u_ack_sync.first_stage``, which feeds a lockup
gatesim         11 of 22 fail from seed3: the top's reset pipeline starts random and gave the
                partitions a one-cycle reset, which armed a checker in ``ogm_banks``
equiv           14 partition chain inputs differ from the synthesized netlist
rtl             286 registers of u_xform and 48 partition inputs differ from the RTL
ir              2.21% on VSS and 2.08% on VDD against 1.8%
drc             48,510 markers of M4.AUX.3, M4.S.1, M4.S.2, M4.W.3 and M5.AUX.3 in 416 of 2,079
                windows
lvs             one short of VDD, VSS, ``_011_`` and ``_034_`` at (99.66, 130.11) on M4
==============  ===================================================================================

Figures of that run: 239.7 mW, 2,289.7 um2 of the top's own cells, 244,170 um of wire.
The scan shift simulation passed through all 16 chains (own check, runs/own_checks.rst).

Causes and fixes, all in the next run's inputs:

* The reg_clk synchronizer now samples a register on clk (5380f63), and the shift constraints hold ``rst_n`` high, as the tester does (the input budget on scan_clk cannot meet a crossing bound of one clk period).
* The GDS merge adds cells of the same name together. Both levels' grids generate vias called ``VIA45_1_2_58_58`` of different sizes, so every via of the top's grid got the partition's larger M4 and M5 as well. These shapes give all the DRC markers outside the partitions and the LVS short, where a top M4 wire crosses one. The partition's GDS now has its vias renamed as soon as its flow writes it (scripts/gds/unique_vias.py), so that both levels' sign-off read the same file. Of the markers, 9,434 lie inside the partitions, most at vias onto the SRAM pins, which the merged GDS does not draw. This was found by reading the markers against the GDS, not by a second sign-off run.
* Each partition's current enters the drop analysis at the middle of each of its M6 supply pins, up to 1.7 um from the nearest M7 strap. A pair of M7 straps over each partition's centre line gave 1.36% on VSS and 1.52% on VDD when the drop analysis was rerun on this layout's database with the new grid.
* The partitions' input pins have no transition limit in their views, so repair left the long warp coefficient nets to the far partitions unbuffered. The SDC now sets the library's 320 ps on the whole design.
* The flow's hold repair after global routing stalled on shift paths with scan_en free. A second pass with the functional constraints alone now aims 30 ps above hold.
* The scan stitch keeps a synchronizer's first stage just ahead of its second stage (a259384), and gates each partition chain input with scan_en, so that in functional mode it equals the RTL's tie-low.
* The checkers arm only after a reset held for eight cycles (0412c66).

Port skew at SS is not addressed by these changes.

Fourth layout
=============

Flow inputs of commit ff047ca on the rebuilt partition (runs/slice_route.rst), built by ``make top-final``.
Detailed routing ended with no violation; the flow's final report gave 239.7 mW, and the bump feed points came out unchanged.
``signoff run signoff/ogm.toml --record`` on it passed 18 checks and failed or left open the rest; the changes of the third layout's list all took effect:

===============  ==========================================  ==========================================
check            third layout                                fourth layout
===============  ==========================================  ==========================================
gatesim          11 of 22 fail from seed3                    pass (23 items)
equiv            14 partition chain inputs differ            pass
rtl              286 registers and 48 inputs differ          pass
crossings        chain ends on a synchronizer's first stage  one stale entry; pass once it was removed
                                                             (``--only crossings``)
ir               2.21% VSS, 2.08% VDD                        1.357% VSS, 1.520% VDD (limit 1.8%)
lvs              one short through merged via metal          pass
drc              48,510 markers in five rules                9,334 (M4.W.3, M4.S.2), every one on an
                                                             SRAM inside a partition
setup, func SS   -469 ps (``rst_n``), -84 ps (warp)           -71.5 ps (warp coefficients, 102 endpoints)
setup, shift SS  -2.39 ns (``rst_n``)                         pass
output setup     pass                                        -16.2 ps into ``scan_out[13]``
hold             -25.5 ps (partition output)                 -6.9 ps SS, -8.7 ps FF (func), -25.0 ps SS
                                                             (shift), at input port registers
port skew, SS    61.0 ps                                     67.7 ps (TT 58.0, FF 51.7)
electrical       12 pins up to 368 ps                        79 partition pins up to 1.97 ns
mutants          pass                                        25 of 30 caught, 83.3% against 85%
===============  ==========================================  ==========================================

Figures: 2,300.8 um2 of the top's own cells, 243,160 um of wire, setup -71.5 ps, hold -25.0 ps.

The remaining DRC markers were matched against the partition's SRAM outlines: all 9,334 lie on the SRAMs inside the partitions, at the vias onto their pins.
At the partition level sign-off takes each SRAM, which has no layout, as its LEF pins, and the partition's drc passes on the same GDS file; at the top it does not, so these vias stand alone.
This is listed as a tool row in signoff/pending.

The transition limit brought out the constant bits of the warp coefficients: synthesis ties each with one cell for all eight partitions, and that cell drove 740 um of wire.
The placement buffers on the warp coefficients' nets stayed BUFx2 and BUFx3 at 0.1 ns a stage, so those paths still miss setup.
The port registers came 40 to 67 ps after the mean at the slow corner (east and west edges and a few spine leaves; those near the spine's results were on the mean), which gives the port skew, the input port hold misses and the output setup miss together. The placement estimate that the tree is built on puts them on the mean.
The new register on clk ahead of the register-side synchronizer gave a mutant that the RTL bench cannot see (its inversion only holds the register side's capture pulse off), and the score fell below the bar.

The fifth layout (commit 3a94866) puts a tie cell beside each partition pin, takes the warp chains' buffers to BUFx6f, and hangs every clock leaf of a port register one buffer earlier.

Fifth layout
============

Flow inputs of commit 3a94866, built with the top's flow in a folder of its own and then put in place of the build folder, with the stamp recorded for that commit (no input changed in between).
The flow logged ``ogm partition ties: 88 tie cells at partition pins``, ``ogm warp drivers: 289 buffers now BUFx6f`` and ``ogm port leaves: 211 port registers, 27 leaves with 211 of them lifted one buffer``. Detailed routing ended with no violation.
``signoff run signoff/ogm.toml --record`` on it passed 24 checks; electrical failed only on its pending row, which is removed now.

===============  ==========================================  ==========================================
check            fourth layout                               fifth layout
===============  ==========================================  ==========================================
electrical       79 partition pins up to 1.97 ns             pass
setup, func SS   -71.5 ps, warp coefficients, 102 endpoints  -33.8 ps, ``stereo_valid`` into
                                                             ``stereo_credits``, 21 endpoints
output setup     -16.2 ps into ``scan_out[13]``              -39.6 ps into ``scan_out[13]``
hold, func       -8.7 ps at FF (16 endpoints)                -13.6 ps at FF (27 endpoints)
hold, shift      -25.0 ps at SS                              -25.6 ps at FF (49 endpoints)
port skew        67.7 / 58.0 / 51.7 ps                       82.0 / 61.5 / 50.3 ps (SS / TT / FF)
ir               1.357% / 1.520%                             1.357% / 1.519%
drc              9,334 markers on the partitions' SRAMs      the same 9,334
mutants          83.3%                                       83.3%
===============  ==========================================  ==========================================

Figures: 239.6 mW, 2,326.9 um2 of the top's own cells, 236,990 um of wire.

The ties and the stronger warp drivers did what they were for. The lift of the port registers' leaves did not: one rule for every leaf moved the worst port register from 67.7 ps late to 82.0 ps early (``stereo_ready``), and the input and output paths at the ports moved with it.
The placement estimate puts the port registers on the mean, so a rule that runs before routing cannot see which leaves come late. The next attempt needs each leaf's arrival after global routing, or a trim after routing as an ECO.

Port clock ECO on the fifth layout
==================================

The fifth layout's port registers ran from 82 ps before the mean (the streaming credit registers near the die's centre) to 65 ps after it (the odometry and stereo registers at the east and west edges, the core controller's raw-clock registers).
The lift of every port leaf had moved the centre's leaves early and left the edges late, since the repair buffers that carry the tree to the edges stayed where they were.
``make top-eco`` now runs ``flow/ogm_eco/port_clock_eco.tcl`` on the routed fifth layout in the flow variant ``eco``, in two passes, each followed by the flow's own detailed route.
Each pass extracts the routed database (the platform's RCX rules, each corner reading the same SPEF) and takes every port register's clock arrival against the mean of clk's registers at each corner, by the same measure that the SDC's port budgets use.
It then puts delay buffers (BUFx8, about 24 ps a stage at SS) in front of each leaf that comes more than 15 ps early, hangs a late leaf (or the highest buffer above it whose leaves are all late port leaves) on the input of an ancestor whose arrival is earlier by about its offset, and takes stages out of the tree's delay chain in front of the raw-clock registers.
The second pass only adds or takes out delay buffers where it can, then repairs setup and hold on the global routes' estimate as the flow's global route stage does (scan_en free, the partitions' own delays 10% early).

Before it, a trial that iterated on the estimate from global routing after each change, with each leaf's difference between extraction and estimate added back, routed in detail once: every port register came within 41 ps of the mean at SS and the clocks check passed, but the leaves hung on long nets higher up the tree came 14 to 19 ps later than the estimate had said, and a first try of an incremental detailed route of the changed nets alone stopped on an untouched net (``checkConnectivity break, net scan_in[15]``).
That is why every signal wire is taken off and the flow's detailed route runs whole in each pass.

The committed stage (commit 185e636) counts the port registers at D only. Its two passes, from the fifth layout (logs ``build/ogm/logs/asap7/ogm/eco/5_0_eco_pass1.log`` and ``..._pass2.log``):

=====  ========================================================================  ============================
pass   changes                                                                   worst port register offset
                                                                                 before, SS / FF (ps)
=====  ========================================================================  ============================
1      10 leaves behind 1 to 3 delay buffers, 6 leaves or branch buffers hung    -82.0 / -50.3
       higher, 3 stages out of the raw-clock delay chain
2      5 leaves behind one more delay buffer, 7 leaves with one of the first     -39.5 / +32.1
       pass's delay buffers taken out, 4 leaves hung higher; repair: 53 cells
       resized, 90 buffers removed, 1 inserted, 79 hold buffers
=====  ========================================================================  ============================

The stage took 79 minutes on eight threads, most of it in the two detailed routes; its result was built in a scratch flow variant from a copy of the script whose code equals the committed one (only comments differ), moved into the ``eco`` variant, and its stamp recorded for that commit.

The first run of the two-pass stage (commit 8d4d4ab) also counted the registers whose scan input a scan_in port feeds, for their hold. Its first pass then put a delay buffer in front of ``clkbuf_leaf_60_core_clk_regs`` for one of them, which delayed the other registers on that leaf and cost 25.8 ps of setup into ``u_xform/dx``; the second pass's hold repair covers the scan inputs anyway. Its sign-off is the first table below.

Sign-off of the ECO layout
--------------------------

``signoff run signoff/ogm.toml --record`` on the committed ECO layout (commit 185e636): SIGNOFF OPEN, 26 checks passed, and only slack (three endpoints), mutants and drc open, each on its pending row.

===============  ==========================================  ==========================================
check            first ECO run (8d4d4ab)                     ECO layout (185e636)
===============  ==========================================  ==========================================
clocks           pass: 39.4 / 27.9 / 20.8 ps                 pass: 27.8 / 23.4 / 21.1 ps (SS / TT / FF);
                                                             shift 29.2 ps
setup, func SS   -25.8 ps into ``u_xform/dx``                pass
output setup     -19.6 ps into ``scan_out[13]``              -8.1 ps from ``u_slice2``'s ``scan_out[1]``
                                                             into ``scan_out[5]`` (one endpoint)
hold, func       pass                                        pass
hold, shift      -17.1 ps SS, -4.1 ps TT at                  -4.8 ps SS (``scan_in[10]`` into
                 ``odom_credits[1]``                         ``u_distrib/evidence_store[10][5]``), -0.5 ps
                                                             FF (``odom_data[4]`` into ``odom_word[4]``)
ir               1.357% / 1.519%                             1.357% (VSS) / 1.519% (VDD)
drc              9,334 inside the SRAMs                      9,334 (9,226 M4.W.3, 108 M4.S.2), all inside
                                                             an SRAM's outline
mutants          83.3%                                       83.3%
===============  ==========================================  ==========================================

Figures: 239.7 mW, 2,332.7 um2 of the top's own cells, 238,039 um of wire. The flow's final report on the same layout gave -8.9 ps setup and +5.0 ps hold.

What is left:

- ``scan_out[5]``'s path starts at a partition's output pin, so no top clock leaf moves it, and the second pass's setup repair on the global routes' estimate did not mend it.
- The two shift-mode hold misses: the repair runs with the functional constraints (scan_en free), and shift mode's budgets count from the mean of scan_clk's registers, which differs; a repair under the shift constraints is not yet part of the stage.

Sign-off of the first ECO run
-----------------------------

``signoff run signoff/ogm.toml --record`` on the first ECO run's layout (commit 8d4d4ab): SIGNOFF OPEN, 26 checks passed, and only slack, mutants and drc open, each on its pending row.

===============  ==========================================  ==========================================
check            fifth layout                                ECO layout
===============  ==========================================  ==========================================
clocks           port skew 82.0 / 61.5 / 50.3 ps             pass: 39.4 / 27.9 / 20.8 ps (SS / TT / FF),
                                                             173 port registers; shift 42.3 ps
setup, func SS   -33.8 ps, ``stereo_valid`` into             -25.8 ps into ``u_xform/dx`` from registers
                 ``stereo_credits``, 21 endpoints            behind the delayed ``clkbuf_leaf_60``,
                                                             30 endpoints, 0.428 ns in all
output setup     -39.6 ps into ``scan_out[13]``              -19.6 ps into ``scan_out[13]`` from
                                                             ``u_slice6``'s ``scan_out[1]``
hold, func       -13.6 ps at FF (27 endpoints)               pass at every corner
hold, shift      -25.6 ps at FF (49 endpoints)               -17.1 ps at SS, -4.1 ps at TT, from
                                                             ``odom_valid`` into ``odom_credits[1]``
ir               1.357% / 1.519%                             1.357% (VSS) / 1.519% (VDD)
drc              9,334 markers on the partitions' SRAMs      the same 9,334 (9,226 M4.W.3, 108 M4.S.2),
                                                             every one inside an SRAM's outline
mutants          83.3%                                       83.3%
===============  ==========================================  ==========================================

Figures: 239.7 mW, 2,336.8 um2 of the top's own cells, 238,108 um of wire.
The markers were placed in the partitions' frames (the instances' placements in the DEF) and compared with the outlines of the eight SRAMs in the partition's database; all 9,334 fall within 0.1 um of an outline.
The flow's final report on the same layout gave -25.8 ps setup and -4.9 ps hold.

What the first run left:

- The setup miss into ``u_xform/dx`` comes from the first pass's delay buffer in front of ``clkbuf_leaf_60_core_clk_regs``, put there for a register on that leaf that ``scan_in`` feeds, which is not a port register to sign-off. Counting the registers at D alone would leave that leaf alone; the second pass's hold repair already covers the scan inputs' hold.
- ``scan_out[13]`` is driven from a partition's output pin, so no top clock leaf moves it; the second pass's setup repair did not mend it on the global routes' estimate.
- Shift mode's hold at the odometry credit registers: the repair ran with the functional constraints and scan_en free, and shift mode's input budgets count from the mean of scan_clk's registers, which differs.


Third ECO pass: shift hold and output repeaters
===============================================

The two-pass ECO layout (commit 185e636) left three endpoints: ``scan_out[5]`` 8.1 ps short of its output budget at SS, and two shift-mode hold misses (-4.8 ps at SS into an SI behind ``scan_in[10]``, -0.5 ps at FF into ``odom_word[4]``).
``make top-eco`` now runs a third pass on the second pass's routed database in two sessions.

- ``flow/ogm_eco/shift_hold.tcl`` extracts the routed database and times it under the shift constraints, with the budgets' reference registers picked after the extraction, as sign-off picks them. It lists every D or SI pin below 5 ps of hold at either corner: 1 at SS and 24 at FF, the worst -7.4 ps (``u_distrib/evidence_store[10][5]/SI``) and -1.6 ps (``odom_word[4]/D``) by the flow's extraction.
- ``flow/ogm_eco/boundary_eco.tcl`` reads the same extraction under the functional constraints. It puts one BUFx2 in front of each listed pin whose functional setup slack is at least 40 ps (8 pins, three of them SI), and leaves the other 17 odometry port registers alone (24.2 to 39.2 ps of setup).
  It then follows every output port back through its repeaters; where the chain starts at a partition's output pin, has less than 20 ps of setup and runs at least 1.2 times the length of the route along the spine and the channel nearest the port, its repeaters are spread evenly along that route. Two chains qualified: ``scan_out[5]`` from ``u_slice2`` (447 um against 316 um, -8.1 ps) and ``scan_out[13]`` from ``u_slice6`` (431 um against 316 um, +18.6 ps), whose repeaters had led east along the spine, back west and south through the next channel.
- Only the 26 nets on the moved and new cells lose their wires. The flow's detailed route then took 22 minutes on eight threads, ended with no violation, and left the wires of 17,430 of the 17,528 routed nets exactly as they were (the others are the changed nets and repairs near them, a few clock nets among them).

A first run of the same pass took every wire off, as the first two passes do (scratch variant, not committed). Every net was routed afresh, and sign-off's timing of that layout (``--only timing``) failed: setup -13.0 ps into ``u_xform/dx[15]`` (2.6 ps of slack before), 29 functional hold misses at FF down to -10.6 ps at ``odom_word[3]``, and 49 shift-mode hold misses at FF down to -22.4 ps. The pass's own changes touch none of those paths, so the fresh route, clock nets included, is the likely cause; it was not traced net by net. With the wires kept, the same changes gave the layout below.

Sign-off of the three-pass ECO layout
-------------------------------------

``signoff run signoff/ogm.toml --record`` on the three-pass ECO layout (commit 73069dc, with the bench of commit 7af277e): SIGNOFF OPEN, 28 checks passed, and only drc open, on its 'tool:' row. The first run of it stopped at the slack check, which failed on the ``ogm:slack:*`` pending row because nothing failed under it any more; the row was removed and the run repeated whole.

===============  ==========================================  ==========================================
check            two-pass ECO layout (185e636)               three-pass ECO layout (73069dc)
===============  ==========================================  ==========================================
clocks           pass: 27.8 / 23.4 / 21.1 ps (SS / TT / FF)  pass: 27.9 / 23.6 / 21.3 ps; shift 29.0 ps
setup            -8.1 ps into ``scan_out[5]`` (one           pass, +2.8 ps worst
                 endpoint), the rest met
hold             func met; shift -4.8 ps SS, -0.5 ps FF      pass, +1.2 ps worst, every mode and corner
ir               1.357% (VSS) / 1.519% (VDD)                 the same
drc              9,334 inside the SRAMs                      9,334 (9,226 M4.W.3, 108 M4.S.2), the same
                                                             places
mutants          83.3%                                       pass (27 of 30, 90.0%, with the capture
                                                             tests of runs/bench.rst)
===============  ==========================================  ==========================================

Figures: 239.7 mW, 2,333.2 um2 of the top's own cells, 237,820 um of wire. The flow's final report on the same layout gave +2.8 ps setup and +3.2 ps hold.
The margins are thin. Setup at SS has five endpoints within 5 ps (the worst at ``u_slice0``'s warp inputs, +2.8 ps), functional hold at FF has one (+3.2 ps), and the odometry port registers that the pass left without a hold buffer pass shift-mode hold at FF by 1.2 to 2.4 ps (sign-off's path reports).

Repeatability of a clean build
------------------------------

``make signoff`` was started on commit 73069dc in a fresh clone with its own build folder, at the same eight threads. The partition's routed database and its views came out identical to the committed build's, byte for byte, and so did the top's placed database.
The top's clock tree database differs: its log and its cells, their names, places and connections are the same, but eight ``register_delay_*`` buffers and one ``clock_repeater``, with their nets, hold other places in the database's order. From there the detailed route diverges (6,711 against 6,697 violations after its first iteration, 237,605 against 237,638 um of wire), and the flow's final report of the base layout gives -38.17 ps against -36.35 ps of setup.
The three-pass ECO works on margins of a few picoseconds, so a clean build need not reproduce the committed layout's sign-off exactly. The cause of the order difference was not found. The committed base layout was built in another build folder (``build/ogm_next``, its logs say) and moved, and whether the flow scripts of that run equalled the commit's byte for byte, or the clock tree step orders its cells differently from run to run, was not checked. The clean build's three-pass ECO then made the same changes (the same two chains, hold buffers on the same pins but ``odom_word[8]``, which had 40.0 ps of setup and was left alone) and took 80 minutes. Its flow report gives -0.88 ps of setup and +3.29 ps of hold, and sign-off's timing of it (``--only timing``, scratch configuration) fails setup at SS by 0.9 ps at two endpoints (``u_xform/warp_cos[12]`` into ``u_slice0/warp_cos[8]``), with hold at +1.2 ps and the clocks check passing. So ``make signoff`` from a clean checkout would not yet pass slack, although the committed layout does. That run's end is recorded below.

``make signoff`` from a clean checkout
--------------------------------------

The same clean build was carried on to the end of ``make signoff``, at commit d3fb12d (whose flow, constraints and RTL equal 73069dc's; the later commits change records only), eight threads. Its stamps let the second session resume at the partition's sign-off, after the partition, the top, the three-pass ECO and the bump feed points had been built in the first (the feed points came out identical to the committed ``signoff/ogm.sources.toml``). Both levels have their GDS from it: ``build/ogm_slice/results/asap7/ogm_slice/base/6_final.gds`` and ``build/ogm/results/asap7/ogm/eco/6_final.gds``.

=======================  ==========================================================================
step                     result
=======================  ==========================================================================
signoff-slice            SIGNOFF PASS, 27 checks passed: setup +41.5 ps, hold +17.8 ps, port skew
                         41.5 ps, IR 0.448%, 29.1 mW, DRC 0, mutants 96.7%
signoff-top              SIGNOFF FAIL, 27 checks passed; slack failed (setup -0.88 ps at func SS,
                         ``u_xform/warp_cos[12]`` into ``u_slice0/warp_cos[8]``, 2 of 5,794
                         endpoints, 1.4 ps in all; hold +1.2 ps); drc open on its 'tool:' row
                         (9,334 markers, the same as before); IR 1.519%, 239.7 mW, port skew
                         31.6 ps, 224,077 cells over both levels
scan-shift, bist-stuck   PASS, and each fails on its bad inputs
ir-map                   PASS: worst 2.168% (``u_slice7`` VDD) at 1.25 times the warp pass; bad
                         inputs fail
fourstate, vt-mix,       PASS (SLVT 27.66% of the placed partition's cells; 6 cycles), and each
query-latency            fails on its bad input
flat-timing              FAIL: slow func setup -61.11 ps (35 endpoints) and hold -25.18 ps; slow
                         shift hold -36.65 ps; fast func hold -8.36 ps; fast shift hold -17.60 ps;
                         the bad inputs fail as they should
=======================  ==========================================================================

A first ``make signoff`` on this clone had stopped in the partition's sign-off at the end of a session; the second session resumed it from its stamps, so the partition, the top and the ECO were built once. The build took 3 h 17 min (partition from 05:19 to 06:26, top to 07:13, ECO to 08:36) and the sign-off steps 2 h 15 min.
The step list of ``make signoff`` left out the top's scan shift (``scan-shift-top`` and its bad input), which had been run by hand on the working build's layouts. It was run on the clean build's netlists afterwards (``make scan-shift-top scan-shift-top-bad`` in the same clone): PASS through the 16 chains (1,211 to 1,214 flops each, 19,388 scan flops, 36 lockup latches), and the bad input fails check (e) alone, as it should. The step list now holds both (commit 071d0a7).

The flow's ``make signoff`` thus reproduces both levels' GDS and a whole sign-off from committed files, and the top's result differs from the working build's by the few picoseconds the ECO leaves. The slack miss stood in signoff/pending with both figures until the fourth ECO pass (below), on whose layout sign-off's setup passes; a clean ``make signoff`` of the four-pass flow has not been run.

Partition views with OCV and input edges
----------------------------------------

Commit be90dbd moves the views' script to ``flow/ogm_slice_views`` (outside the partition's inputs, so that a change to it writes the views and the top again but not the partition) and has it write each corner's view twice: ``ogm_slice_CORNER.lib`` is ``write_timing_model``'s, byte for byte the view of before, and ``ogm_slice_CORNER_ocv.lib`` carries the correction that the flat timing record called for (runs/own_checks.rst).
In the same session the script takes each input's required time, per edge, for setup and hold, without the SDC's derates, with them, and with them at a 60 ps edge on the input's loads (``set_assigned_transition``); the required time is the port's arrival plus its setup slack (minus its hold slack), so it does not move with the input delays' reference register. ``flow/ogm_slice_views/patch_view.tcl`` then raises each setup constraint by what the derates and the 60 ps edge cost, each hold constraint by what the derates cost at the driving cell's edge, and gives the inputs a max_transition of 60 ps.
Before it writes anything it checks that the model and the session agree: every input's nominal required time and its constraint must add up to one amount (the period less the setup uncertainty, or the hold uncertainty) within 0.05 ps. They did, for all 302 setup and 302 hold constraints at each corner. ``make view-patch`` runs the script on a three-input case with values checked by hand, and ``make view-patch-bad`` sees it stop on a model whose constraint is 1 ps off and on a table without one of its rows (both in CI's ``own``).

=========  ==============================  ==============================
corner     setup raised by (mean, range)   hold raised by (mean, range)
=========  ==============================  ==============================
slow       43.4 ps (39.2 to 93.3)          26.7 ps (17.9 to 32.6)
typical    35.0 ps (31.4 to 72.0)          19.3 ps (13.5 to 23.5)
fast       27.7 ps (24.6 to 58.5)          15.1 ps (10.9 to 18.4)
=========  ==============================  ==============================

A scratch probe of the partition alone (slow corner) gave the edge's share: the input ``warp_cos[8]`` loses 11 ps of setup at a 40 ps edge, 22 ps at 80 ps and 43 ps at 200 ps against the driving cell's 12 ps, because it enters through six hold buffers (208 ps of the partition's input path).
Timed against the slow ``_ocv`` view (scratch session, the flow's extraction of the working build's three-pass ECO layout, func SS), the top misses setup by 41.3 ps at ``u_slice0/warp_cos[8]`` where sign-off's timing on the plain view gives +2.8 ps; the misses start at ``u_xform``'s registers (worst -41.3 ps; the 5th percentile of its 196 register outputs -2.7 ps), the next unit, ``u_distrib``, keeps +1.6 ps, and the routed top drives those pins at up to 175 ps.

A top built on the ``_ocv`` views (scratch worktree, ``make top-final`` with the views read by the flow) did not finish:

- After the clock tree step's repair it stood at -104.9 ps setup and -1,906.7 ps TNS (the working build's same step: -31.4 ps and -161.5 ps), with 2,493 hold buffers (2,509 there). The setup repair had taken out 250 buffers, and the warp inputs of ``u_slice0`` and ``u_slice4`` were left at up to 348 ps of transition against their 60 ps limit.
- The global route step's repair inserted 101 buffers on 77 nets for transitions and brought setup to -78.0 ps (``odom_credits[1]``, a port register that the ECO's clock pass moves), and then the final incremental global route ran for 1 h 40 min in FastRoute's maze routing (a debugger's stack sample) until it was stopped; the working build's took 5 s. Its cause was not found.

So the top's flow and sign-off still read the plain views, and both stay optimistic at the partition inputs by the amounts above; the ``_ocv`` views are written for the next step. A measurement from the same probes points at the largest lever: ``u_xform``'s registers are clocked at 950 ps (SS, late), 79 ps after the mean of the top's registers (871 ps), because the top's tree is balanced to the partition pins plus the view's largest insertion (397 ps), while the partition's own registers' mean is 361 ps after its pin (sign-off's partition record) and its smallest insertion 318 ps. Clocking ``u_xform`` earlier needs room on its own inputs first: the 32 ``dx``/``dy`` registers have 3.8 to 63 ps of setup, all from one ``u_distrib`` register.

Fourth ECO pass: setup against the views with OCV
-------------------------------------------------

Commit 10ea276 adds a fourth pass to ``make top-eco`` after the third pass's detailed route. ``flow/ogm_eco/input_setup.tcl`` reads the partition views with OCV (the ``_ocv`` views under the plain names, in ``build/ogm/ocv_views``), times the routed database from its extraction, and runs the resizer's setup repair (5 ps margin, no pin swaps, no buffer removal) and then its hold repair against them. It writes its changes down; ``flow/ogm_eco/input_setup_apply.tcl`` makes them on the untouched routed database of pass 3 in a session of its own with the plain views, takes the wires off the changed nets only, and routes globally, as pass 3 does; the flow's detailed route, fill, final report and GDS follow.

On the working build's three-pass layout (scratch flow variant with the same scripts, whose code equals the committed one's; only the first script's header comment was rewritten after the run; moved into the eco variant and its stamp recorded):

- The first session found 33 endpoints below 0 at the slow corner, all partition inputs, the worst -41.3 ps (``u_slice0/warp_cos[8]``), and reached +5.2 ps by its own estimate with 7 buffers and 30 cells resized (6 up, 24 to a faster threshold voltage); the hold repair found no violation. 77 nets were routed again; the flow's detailed route ended with no violation.
- The flow's final report: +16.5 ps setup, +2.2 ps hold.
- Sign-off's timing on the plain views (``--only timing``, scratch configuration naming the layout): PASS, setup +4.2 ps, hold +1.1 ps, clocks and electrical pass.
- Sign-off's timing on the views with OCV (the same, with ``-D slice_views`` naming the ``_ocv`` views): slack FAIL, setup -10.2 ps at func SS (``u_xform/warp_cos[13]`` into ``u_slice0/warp_cos[13]``, 2 of 5,794 endpoints, 20.2 ps in all), hold +1.1 ps; electrical FAIL, because 804 partition input pins at SS (665 at TT, 539 at FF) exceed the views' 60 ps max_transition, the worst 243 ps (``u_slice1/upd_delta[0]``). The pass does not repair transitions, so those inputs' setup is still counted at a 60 ps edge that the layout does not give.
- The project's scan shift through the top's 16 chains (``make scan-shift-top``, both capture enables) and the summed IR map (``make ir-map``, worst 2.168% at ``u_slice7`` VDD) pass on the four-pass layout.
- Flat timing (the project's own check on the flow's final files): slow func setup -24.62 ps (13 endpoints; -59.2 ps before), slow func hold -27.05 ps, slow shift hold -35.94 ps, fast func hold -8.46 ps, fast shift hold -17.14 ps. The hold misses are the input port registers' (runs/own_checks.rst) and did not change.

Three earlier forms of the pass were tried and dropped (scratch):

- The resizer's repair in a session whose global router held no routes stopped with a segmentation fault in the router's callback on the first cell swap, twice (once with the parasitics source set to placement). The same swap made by hand in a session that had read the same files did not stop, so the router's callback is set up by the repair itself; this was not traced further.
- With every net routed globally in the session first, the repair ran, but the detailed route of the result stopped with checkConnectivity errors on 146 nets after reporting 3,136 nets whose guides miss pins, nets that no change had touched; with the changed nets routed in a fresh session it was the same (3,151). The earlier passes' notes report the same kind of stop. Writing the changes down and making them on the untouched database routed clean.
