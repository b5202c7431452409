# Pitlochry-OGM

Pitlochry-OGM is the ego-motion occupancy volume of a truck surround-perception SoC.
It keeps a vehicle-centred grid of 128 by 64 columns at 0.25 m, each split into eight 0.5 m height slices of 8-bit saturating log-odds.
Every frame it warps the grid by the odometry delta with bilinear interpolation, integrates stereo evidence, and reports the lowest occupied slice along a predicted swept path.
It is built in ASAP7 for 1.0 GHz as eight identical slice partitions (`ogm_slice`, eight SRAMs each) around a shared top (`ogm`), 64 SRAMs in all.

![routed partition](doc/pictures/ogm_slice_route.png)

![routed top](doc/pictures/ogm_route.png)

The design is **not signed off**.
Both levels are routed and streamed to GDS by `make`, and `signoff run` has run whole at both.
The partition is signed off: SIGNOFF PASS on the layout rebuilt from commit 1dbb68e (runs/slice_route.rst).
The top is the fifth layout (commit 3a94866) after a scripted ECO on its routed database that moves the port registers' clock leaves (`make top-eco`, commit 185e636). Its sign-off gives SIGNOFF OPEN: 26 checks pass; three endpoints of slack (-8.1 ps output setup, -4.8 ps and -0.5 ps shift hold), the mutant bar and DRC (a fault of the command, below) stand in signoff/pending with their figures (runs/top_route.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS) | 1.0 GHz | partition +41.5 ps setup; top met inside, -8.1 ps on one output (`scan_out[5]`, from a partition's output pin); flat timing of both levels -58.5 ps at the partitions' warp inputs | runs/slice_route.rst, runs/top_route.rst (ECO layout), runs/own_checks.rst |
| hold, every corner | met | partition +17.8 ps; top met in func mode, -4.8 ps (SS) and -0.5 ps (FF) on one path each in shift; flat timing down to -48.9 ps at input port registers | same |
| warp pass | at most 2,048 cycles | 1,024 cycles | bench `+test=workload`, sign-off bench |
| integration of a 1,024-beat row burst | 1,024 cycles | 1,024 cycles | same |
| partition cells | about 27,000 | 28,489 after synthesis (`LANES` = 8) | runs/signoff.csv |
| top cells of its own | about 14,000 | 12,994 after synthesis, 2,332.7 um2 routed | runs/signoff.csv |
| power, warp pass | | partition 29.1 mW; whole design 239.7 mW (macros are an estimate on a typical-only SRAM view) | signoff power |
| static IR drop | 3% per rail in every instance at 1.25 times the warp-pass power (partition 0.6%, top 1.8% at the workload's) | partition 0.448%; top 1.357% (VSS), 1.519% (VDD) from the bumps; the project's summed map at 1.25 times the measured warp-pass power, 3.5 mW on each accessed macro: worst 2.168% (u_slice7 VDD) | runs/slice_route.rst, runs/top_route.rst, runs/own_checks.rst |
| port register skew | 50 ps | partition 41.5 ps; top 27.8 ps at SS, 23.4 ps at TT, 21.1 ps at FF | same |
| SLVT share | at most 35% of cells | 28.85% of 28,270 cells in the placed partition | runs/own_checks.rst |
| query latency | at most 9 cycles | 6 cycles | runs/own_checks.rst |
| DRC, LVS and routing | clean | partition pass; top LVS and routing pass, DRC leaves 9,334 markers, all inside the SRAMs of the partitions (a fault of the command, below) | signoff |

Figures of paths that touch the SRAMs are estimates, because the SRAM ships a typical view only.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst) and its review record (doc/design_review.rst); the RTL of both levels; the reference model and the self-checking bench, whose eleven runs pass at both levels; constraints for both levels and modes; the partition's floorplan, power grid, two scan chains, clock tree, routing, GDS, abstract and timing views (one corner per session), signed off; the top's floorplan, power grid from the bumps, sixteen scan chains with lockup latches (19,388 scan flops, 36 latches), clock tree balanced against the partitions' insertion delay, routing and GDS, and a scripted ECO on the routed top that brings its port registers within 27.8 ps of the mean; the early constraint check at both levels; the project's own checks for four-state reset, Vt mix and query latency, and the summed IR map of every instance at 1.25 times the warp-pass power, which passes with the logic's power measured by sign-off's workload run (it failed on the plan's earlier estimate of that power, runs/own_checks.rst).

Open: the top's misses in signoff/pending: output setup into `scan_out[5]` from a partition's output pin, and two shift-mode hold paths that the ECO's repair, run under the functional constraints, does not see; the mutant bar at the top, which a register added after the freeze brought to 83.3% (its survivor shows only in a capture, runs/top_route.rst); flat timing of both levels, which fails at the partitions' warp inputs by 58.5 ps where sign-off, timing the partitions by their views, meets setup (likely the views' scalar input constraints, blind to the slow transitions at those pins), and at input port registers; `make signoff` from a clean checkout has not been run end to end.
The scan shift simulation passes through the top's 16 chains and the partitions' on the fourth and fifth layouts and both ECO layouts, and on the partition alone, as does the BIST simulation with a stuck bit in each buffer (runs/own_checks.rst).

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

It runs `signoff run --only lock,design,bench` and the mutant and coverage checks at both levels, the partition flow through global placement with its own checks, the floorplan and scan check, `signoff run --early` on the placed partition and on the top's netlist, and the own checks (four-state reset, Vt mix, query latency), each own check also on its bad input.

`make signoff` rebuilds both levels to GDS (`make top-final`), runs the top's port clock ECO (`make top-eco`, about 70 minutes), writes the bump feed points, and runs `signoff run` at both levels and the project's own checks on the final netlists. It takes about four hours on eight threads and runs outside CI; it has not yet been run end to end from a clean checkout.
Other targets: `make slice-final`, `make slice-final-views`, `make top-final`, `make top-eco`, `make pictures`, `make bench`, `make mutants`, `make early`, `make check-floorplan`.
`build/` may be a link to a folder outside the checkout; stages are redone when the content of their inputs changes.
