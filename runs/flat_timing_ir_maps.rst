========================================
Flat timing and IR maps: first estimates
========================================

Two of the project's own checks cover what sign-off leaves out at a hierarchy.
``make flat-timing`` times the whole design in OpenSTA, the top's netlist with the partition's netlist linked into all eight instances and each instance's SPEF read under its path, one corner a session, in both modes.
``make ir-map`` solves the partition's grid with its own power and the top's grid fed from the bumps, and adds each instance's top-level drop to the partition's own, at 1.25 times the warp-pass power.
Neither has run on a routed top yet, so every figure below is an estimate and neither check has given a verdict.

Inputs
======

===================  =========================================================================================
level                database
===================  =========================================================================================
partition            the flow's ``6_final`` of the working tree after commit c066d96 (routed, RCX SPEF)
top                  placed (``3_place``) against abstract and timing views of the placed partition, built
                     with the top's flow in a scratch folder; parasitics estimated from the placement
===================  =========================================================================================

The top's netlist and SPEF were written from its placed database by ``scripts/flat_timing/placed_views.tcl``.
Both checks were run with ``FLAT_ESTIMATE=1`` and ``IR_ESTIMATE=1``, which take such files and never pass.

Flat timing
===========

Worst slack in ps, 284,455 cells, every loaded net annotated, no unconstrained endpoint and a clean ``check_setup`` in all four sessions:

======  =====  =======  ======  ==================================
corner  mode   setup    hold    worst across a partition boundary
======  =====  =======  ======  ==================================
slow    func   -600.9   -8.8    setup -600.9, hold +87.9
slow    shift  +789.3   -10.6   setup +4,598.4, hold +87.9
fast    func   -437.6   -10.5   setup -437.6, hold +39.5
fast    shift  +886.4   -11.0   setup +4,781.8, hold +39.5
======  =====  =======  ======  ==================================

Every failing endpoint lies in the top's own logic, which has had no clock tree, timing repair or hold repair.
The worst setup paths end at ``scan_out[7]`` and ``scan_out[15]`` (the chains leave the partitions and cross the placed top unbuffered), the next ones are register-port crossings, and the hold misses are port registers (``stereo_beat``, ``reg_rdata``) and a capture enable of a scan clock controller.
No endpoint inside a partition fails.
The runs took 272 s for both corners, four sessions of about two minutes, two at a time.

An earlier run on the partition that sign-off had exported stopped on ``clock_regs_trim``, a net with only part of its parasitics in the SPEF, which sign-off's ``parasitics`` check had reported on the same layout.

Run-time copies of the SDC
--------------------------

The mode's SDC is sourced from a copy with two kinds of change, and any warning while it is read fails the run:

* In both modes ``?`` becomes ``*`` in cell patterns. The top's netlist is flat with escaped names, and OpenSTA counts the escaped divider (``\/``) as two characters, so ``*u_mode_select?u_select`` matched nothing and every register showed two clocks.
* In shift mode ``scan_en`` is held at 1 on the 19,458 other loads of its tree instead of at the port, and the 57 functional clock gates' SE pins are left free with their SE and ENA checks disabled. With SE held at 1, the ICG's conditional arc for that state (a falling edge only) replaces its default arc, so OpenSTA clocked no register behind a functional clock gate, and 1,262 endpoints of the synthesized partition were unconstrained.

Static IR drop
==============

Power
-----

No activity file of the warp pass exists for the netlists: the bench writes none, and sign-off's power check has not yet run on a final netlist.
The maps therefore take a static activity (inputs at 0.1 a cycle, duty 0.5, carried through the logic by OpenSTA) for the spread of the power over the cells, and scale its total to the plan's estimate of the warp pass.
That estimate, 380 mW for the die, leaves 27.9 mW for a partition's logic and 14.5 mW for the top's once the macros' 17.8 mW a partition is taken off (split by the requirement's cell counts).
The macros take 3.5 mW if accessed and 0.1 mW if idle, and each of the eight cases of active buffer and written bank is solved.

The static activity alone gives the routed partition 84.6 mW of logic, three times the figure that the maps use; a measured warp-pass power near that would raise every drop in proportion.

PSM adds the power given to ``set_pdnsim_inst_power`` to the power that STA gives the instance, and its ``Total power`` line shows only the added part.
The scripts therefore set every activity to zero before they give each instance its power and take off the leakage that remains.

Results
-------

At 1.25 times the warp-pass power, in percent of the 0.70 V supply, against the sum of the two levels' limits (1.8% and 0.6% of the workload's power, so 3.0% here):

==========  ============  ============  ============  ============
instance    VDD top       VSS top       VDD sum       VSS sum
==========  ============  ============  ============  ============
u_slice0    3.66          4.06          7.01          7.37
u_slice1    3.77          2.68          7.13          6.00
u_slice2    3.79          3.18          7.15          6.50
u_slice3    3.26          4.17          6.61          7.49
u_slice4    3.79          3.99          7.15          7.31
u_slice5    3.92          2.65          7.28          5.97
u_slice6    3.98          3.14          7.34          6.46
u_slice7    3.40          4.11          6.75          7.43
==========  ============  ============  ============  ============

The partition's own drop is 3.36% on VDD and 3.32% on VSS with parasitics estimated from its placement, and 3.27% and 3.23% with its extracted SPEF, the same in all eight macro cases.
Its worst cells lie in the warp lanes at the east edge (171.6, 20.3 um) and in the channels and strips at mid height, inside the lower and middle M6 bands, where the cells reach the M6 supply pins only through the 0.12 um M5 straps.
The top's own cells drop at most 1.71% (VDD), at the clock entry on the south edge.
``build/own/ir_map/ogm_slice.png`` and ``ogm.png`` show the maps, yellow at the limit and red at twice it.

The solve of the partition takes about 17 s a net, the whole map about 8 minutes.

Bad inputs
==========

Both ``-bad`` targets passed on these inputs:

* ``flat-timing-bad``: a missing partition SPEF gave ``flat-timing: FAIL slow func, cannot read ...missing.spef``, and clk at 500 ps gave ``setup slack -1100.93 ps``.
* ``ir-map-bad``: a missing top database gave ``ir-map: FAIL, cannot read ...missing.odb``, and a limit of 0.01% gave ``16 instance rails above the limit``.

A SPEF from ``estimate_parasitics`` is refused by both checks unless the estimate switch is set, and ``IR_LIMIT_PCT`` may only tighten the limit.

Not checked
===========

* Nothing has run on a routed top, so neither check has given a verdict, and the top's figures above rest on its placement.
* PSM joins a partition's supply terminal to its M6 pins only where they cross the instance's vertical centre line, so the partition's current enters the top's grid there. The top-level drop is read at that terminal; how far it lies from a drop read along the whole pins was not measured.
* The partition's own drop assumes every M6 supply pin at the supply, so the sum takes the worst of both as if they met at one point.
* The activity is static and takes no account of which clock gates a warp pass opens. No figure here has been compared with sign-off's ``ir`` check, which has not yet run on a final netlist of either level.
* Flat timing reads the slice's SPEF for all eight instances and does not check that the top's SPEF and each instance's agree at the boundary nets beyond their annotation.
* The port budgets in the flat run count from the mean clock arrival over every register of the design, the partitions' included, while sign-off at the top counts the top's registers only.
