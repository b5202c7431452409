# Pitlochry-OGM

Pitlochry-OGM is the ego-motion occupancy volume of a truck surround-perception SoC.
It keeps a vehicle-centred grid of 128 by 64 columns at 0.25 m, each split into eight 0.5 m height slices of 8-bit saturating log-odds.
Every frame it warps the grid by the odometry delta with bilinear interpolation, integrates stereo evidence, and reports the lowest occupied slice along a predicted swept path.
It is built in ASAP7 for 1.0 GHz as eight identical slice partitions (`ogm_slice`, eight SRAMs each) around a shared top (`ogm`), 64 SRAMs in all.

![routed partition](doc/pictures/ogm_slice_route.png)

![routed top](doc/pictures/ogm_route.png)

The design is **not signed off**.
Both levels are routed and streamed to GDS by `make`, and `signoff run` has run whole at both.
`make signoff` has run from a clean checkout to its end (commit d3fb12d): it rebuilt both levels to GDS, and its sign-off gives SIGNOFF PASS for the partition and SIGNOFF FAIL for the top, whose setup misses by 0.88 ps at two partition inputs with DRC open on its 'tool:' row; scan shift, BIST, IR maps, four-state reset, Vt mix and query latency pass, and flat timing fails (runs/top_route.rst).
The partition is signed off: SIGNOFF PASS on the layout rebuilt from commit 1dbb68e (runs/slice_route.rst), and again in that clean run.
The top is the fifth layout (commit 3a94866) after a scripted four-pass ECO on its routed database (`make top-eco`): two passes move the port registers' clock leaves, a third puts hold buffers on the shift-mode misses and moves the repeaters of two detoured output chains (commit 73069dc), and a fourth repairs setup and hold against the partition views with OCV (commit 10ea276), each with only the changed nets routed again. In the working build its sign-off gives SIGNOFF OPEN: 28 checks pass, setup (+4.2 ps) and hold (+1.1 ps) among them at every corner and mode, and only DRC (a fault of the command, below) stands open (runs/top_route.rst). The clean build of d3fb12d, which had three passes, differed slightly from the top's clock tree database on and missed setup by the 0.88 ps above; a clean build of the four-pass flow has not been run.
Sign-off times the partitions by write_timing_model's views, which carry no OCV derate of the partition's own paths and time each input at a sharp edge. The views' script now also writes views with the derate and a 60 ps input edge in their input constraints (`ogm_slice_CORNER_ocv.lib`), which the fourth ECO pass repairs against: on them the top misses setup by 10.2 ps (41.3 ps before the pass) and 804 partition inputs exceed the 60 ps edge; a top flow built on them stalled in its global route, so the flow and sign-off do not read them yet. The project's flat timing of both levels fails (below) (runs/top_route.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS) | 1.0 GHz | partition +41.5 ps setup; top +4.2 ps (four-pass ECO, working build), -0.88 ps from `make signoff` on a clean checkout of the three-pass flow; the top against the views with OCV -10.2 ps; flat timing of both levels -24.62 ps at the partitions' warp inputs (-59.2 ps before the fourth pass) | runs/slice_route.rst, runs/top_route.rst (three-pass ECO layout), runs/own_checks.rst |
| hold, every corner | met | partition +17.8 ps; top +1.1 ps in every mode; flat timing down to -35.94 ps (slow, shift) at input port registers | same |
| warp pass | at most 2,048 cycles | 1,024 cycles | bench `+test=workload`, sign-off bench |
| integration of a 1,024-beat row burst | 1,024 cycles | 1,024 cycles | same |
| partition cells | about 27,000 | 28,489 after synthesis (`LANES` = 8) | runs/signoff.csv |
| top cells of its own | about 14,000 | 12,994 after synthesis, 2,333.2 um2 routed | runs/signoff.csv |
| power, warp pass | | partition 29.1 mW; whole design 239.7 mW (macros are an estimate on a typical-only SRAM view) | signoff power |
| static IR drop | 3% per rail in every instance at 1.25 times the warp-pass power (partition 0.6%, top 1.8% at the workload's) | partition 0.448%; top 1.357% (VSS), 1.519% (VDD) from the bumps; the project's summed map at 1.25 times the measured warp-pass power, 3.5 mW on each accessed macro: worst 2.168% (u_slice7 VDD) | runs/slice_route.rst, runs/top_route.rst, runs/own_checks.rst |
| port register skew | 50 ps | partition 41.5 ps; top 28.1 ps at SS, 23.7 ps at TT, 21.4 ps at FF | same |
| SLVT share | at most 35% of cells | 28.85% of 28,270 cells in the placed partition | runs/own_checks.rst |
| query latency | at most 9 cycles | 6 cycles | runs/own_checks.rst |
| DRC, LVS and routing | clean | partition pass; top LVS and routing pass, DRC leaves 9,334 markers, all inside the SRAMs of the partitions (a fault of the command, below) | signoff |

Figures of paths that touch the SRAMs are estimates, because the SRAM ships a typical view only.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst) and its review record (doc/design_review.rst); the RTL of both levels; the reference model and the self-checking bench, whose eleven runs pass at both levels, with the mutant bars met at both (the top's draw 27 of 30, 90.0%, runs/bench.rst); constraints for both levels and modes; the partition's floorplan, power grid, two scan chains, clock tree, routing, GDS, abstract and timing views (one corner per session), signed off; the top's floorplan, power grid from the bumps, sixteen scan chains with lockup latches (19,388 scan flops, 36 latches), clock tree balanced against the partitions' insertion delay, routing and GDS, and a scripted ECO on the routed top that brings its port registers within 28.1 ps of the mean and closes its setup and hold on the plain views; the early constraint check at both levels; the project's own checks for four-state reset, Vt mix and query latency, and the summed IR map of every instance at 1.25 times the warp-pass power, which passes with the logic's power measured by sign-off's workload run (it failed on the plan's earlier estimate of that power, runs/own_checks.rst).

Open: flat timing of both levels, which fails at the partitions' warp inputs by 24.62 ps where sign-off, timing the partitions by their plain views, meets setup. Those views carry nominal input constraints without the OCV derate of the partition's own paths and cannot see the edge at an input; the fourth ECO pass repairs against views that carry both, but the layout still drives 804 partition inputs above the 60 ps edge those views assume (up to 243 ps at SS), which the pass does not repair (runs/top_route.rst, runs/own_checks.rst). The largest lever measured is `u_xform`'s registers, clocked 79 ps after the top's mean because the top's tree is balanced to the view's largest insertion. Flat timing also misses hold at input port registers by up to 35.94 ps, because its port budgets count from the mean clock arrival of every register of the design, which at SS lies 47.4 ps before the mean of the top's own registers that sign-off uses; whether the partitions' registers belong in that mean is open. `make signoff` from a clean checkout ran to its end on the three-pass flow (commit d3fb12d): the top's detailed route came out slightly different from the working build's, sign-off's timing of its layout missed setup by 0.88 ps at two partition inputs, and its flat timing failed by 61.11 ps (runs/top_route.rst); the four-pass flow has not been built from a clean checkout.
The scan shift simulation passes through the top's 16 chains and the partitions' on the fourth and fifth layouts and every ECO layout, and on the partition alone, as does the BIST simulation with a stuck bit in each buffer (runs/own_checks.rst).

The RTL is frozen at commit ce3e384 (doc/plan.rst, RTL freeze); the two later changes, each for a failing check, are listed there.
Mutant survivors are listed in runs/bench.rst.

### Fault of the sign-off command

At the top, `signoff` takes the SRAMs inside the partitions' GDS as empty cells, though at the partition level it takes each as its LEF pins. The vias onto those pins then stand alone in the top's DRC run and give all of its remaining markers. The item stays open in signoff/pending under a row whose reason starts with 'tool:'. In its place stands the partition's own `signoff` DRC on the same GDS file, which passes; no check of the project's own replaces it.

## Tools

- `signoff` (the machine's sign-off command; only its SIGNOFF PASS signs the design off)
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), at `$FLOW_HOME`, and the ASAP7 platform in it
- Verilator (used by `signoff` for the bench), Icarus Verilog, KLayout
- GNU make, bash, Python 3

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench` and the mutant and coverage checks at both levels, the partition flow through global placement with its own checks, the floorplan and scan check, `signoff run --early` on the placed partition and on the top's netlist, and the own checks (four-state reset, Vt mix, query latency, and the correction of the partition views with OCV on a small case), each own check also on its bad input.

`make signoff` rebuilds both levels to GDS (`make top-final`), runs the top's four-pass ECO (`make top-eco`, about two hours for the first three passes, the fourth added about 30 minutes in its scratch run), writes the bump feed points, and runs `signoff run` at both levels and the project's own checks on the final netlists. It takes about five hours on eight threads and runs outside CI; from a clean checkout of d3fb12d it ran to its end over two sessions, resumed from its stamps (runs/top_route.rst).
Other targets: `make slice-final`, `make slice-final-views`, `make top-final`, `make top-eco`, `make pictures`, `make bench`, `make mutants`, `make early`, `make check-floorplan`.
`build/` may be a link to a folder outside the checkout; stages are redone when the content of their inputs changes.
