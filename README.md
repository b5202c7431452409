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
The top's fifth layout (commit 3a94866) passed 24 of sign-off's checks and still misses setup and hold at its ports, port register skew and the mutant bar; DRC is left open by a fault of the command (below). These stand in signoff/pending with their figures (runs/top_route.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS) | 1.0 GHz | partition +41.5 ps setup; top -33.8 ps (`stereo_valid` into its port register), -39.6 ps into `scan_out[13]` | runs/slice_route.rst, runs/top_route.rst (fifth layout) |
| hold, every corner | met | partition +17.8 ps; top -13.6 ps in func, -25.6 ps in shift, at input port registers | same |
| warp pass | at most 2,048 cycles | 1,024 cycles | bench `+test=workload`, sign-off bench |
| integration of a 1,024-beat row burst | 1,024 cycles | 1,024 cycles | same |
| partition cells | about 27,000 | 28,489 after synthesis (`LANES` = 8) | runs/signoff.csv |
| top cells of its own | about 14,000 | 12,994 after synthesis, 2,326.9 um2 routed | runs/signoff.csv |
| power, warp pass | | partition 29.1 mW; whole design 239.6 mW (macros are an estimate on a typical-only SRAM view) | signoff power |
| static IR drop | partition 0.6%, top 1.8% | partition 0.448%; top 1.357% (VSS), 1.519% (VDD) from the bumps; the project's summed map at 1.25 times the power gives 4.30% against 3.0% (miss) | runs/slice_route.rst, runs/top_route.rst |
| port register skew | 50 ps | partition 41.5 ps; top 82.0 ps at SS, 61.5 ps at TT, 50.3 ps at FF (miss) | same |
| SLVT share | at most 35% of cells | 28.85% of 28,270 cells in the placed partition | runs/own_checks.rst |
| query latency | at most 9 cycles | 6 cycles | runs/own_checks.rst |
| DRC, LVS and routing | clean | partition pass; top LVS and routing pass, DRC leaves 9,334 markers, all on the SRAMs inside the partitions (a fault of the command, below) | signoff |

Figures of paths that touch the SRAMs are estimates, because the SRAM ships a typical view only.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst) and its review record (doc/design_review.rst); the RTL of both levels; the reference model and the self-checking bench, whose eleven runs pass at both levels; constraints for both levels and modes; the partition's floorplan, power grid, two scan chains, clock tree, routing, GDS, abstract and timing views (one corner per session), signed off; the top's floorplan, power grid from the bumps, sixteen scan chains with lockup latches (19,388 scan flops, 36 latches), clock tree balanced against the partitions' insertion delay, routing and GDS; the early constraint check at both levels; the project's own checks for four-state reset, Vt mix and query latency.

Open: the top's misses in signoff/pending, mainly the port registers' clock arrival, which sets the port skew and the setup and hold misses at the ports; the mutant bar at the top, which a register added after the freeze brought to 83.3% (its survivor shows only in a capture, runs/top_route.rst); the summed IR map at 1.25 times the power; flat timing of the routed top, whose sessions timed out without a verdict.
The scan shift simulation passes through the top's 16 chains and the partitions' on the fourth layout, and on the partition alone, as does the BIST simulation with a stuck bit in each buffer (runs/own_checks.rst).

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

`make signoff` rebuilds both levels to GDS (`make top-final`), writes the bump feed points, and runs `signoff run` at both levels and the project's own checks on the final netlists. It takes about three hours on eight threads and runs outside CI.
Other targets: `make slice-final`, `make slice-final-views`, `make pictures`, `make bench`, `make mutants`, `make early`, `make check-floorplan`.
`build/` may be a link to a folder outside the checkout; stages are redone when the content of their inputs changes.
