# Pitlochry-OGM

Pitlochry-OGM is the ego-motion occupancy volume of a truck surround-perception SoC.
It keeps a vehicle-centred grid of 128 by 64 columns at 0.25 m, each split into eight 0.5 m height slices of 8-bit saturating log-odds.
Every frame it warps the grid by the odometry delta with bilinear interpolation, integrates stereo evidence, and reports the lowest occupied slice along a predicted swept path.
It is built in ASAP7 for 1.0 GHz as eight identical slice partitions (`ogm_slice`, eight SRAMs each) around a shared top (`ogm`), 64 SRAMs in all.

![routed partition](doc/pictures/ogm_slice_route.png)

The design is **not signed off**.
Both levels are routed and streamed to GDS by `make`. `signoff run` has run whole on the routed partition and on the first routed top.
The partition's sign-off is OPEN with two listed misses. The top has been routed twice but not yet judged whole with its GDS; its misses from the first layout's sign-off run are listed in signoff/pending (runs/top_route.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS) | 1.0 GHz | partition +49.0 ps setup; top -102.7 ps (flow's final report of the second layout) | runs/slice_route.rst, runs/signoff.csv |
| hold, fast corner, partition | met | +20.4 ps | same |
| warp pass | at most 2,048 cycles | 1,024 cycles | bench `+test=workload`, sign-off bench |
| integration of a 1,024-beat row burst | 1,024 cycles | 1,024 cycles | same |
| partition cells | about 27,000 | 28,489 after synthesis, 26,542 placed without fill and taps (`LANES` = 8) | runs/signoff.csv |
| top cells of its own | about 14,000 | 12,992 after synthesis | runs/top_place.rst |
| partition power, warp pass | | 29.1 mW (macros 19.4 mW, an estimate on a typical-only SRAM view) | signoff power |
| static IR drop, partition | 0.6% | 0.650% (miss; 0.441% with wider M5 straps in a trial layout) | runs/slice_route.rst |
| port register skew, partition | 50 ps | 63.7 ps (miss) | same |
| SLVT share | at most 35% of cells | 27.64% of 28,198 cells in the placed partition (make vt-mix on commit b58be26) | runs/own_checks.rst |
| query latency | at most 9 cycles | 6 cycles | runs/own_checks.rst |
| DRC, LVS and routing, partition | clean | pass (ASAP7 has no LVS deck, so sign-off traces the GDS to the cells' pins; it has no antenna rules) | signoff |
| top level | sign-off | not signed off: first layout's run failed on timing, clocks, IR (2.21%), crossings and its clone bug; second layout routed clean (0 router violations) but deleted before its run | runs/top_route.rst |

Figures of paths that touch the SRAMs are estimates, because the SRAM ships a typical view only.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst) and its review record (doc/design_review.rst); the RTL of both levels; the reference model and the self-checking bench, whose eleven runs pass at both levels with coverage and mutants passing; constraints for both levels and modes; the partition's floorplan, power grid, two scan chains, clock tree, routing, GDS, abstract and timing views (one corner per session); the top's floorplan, sixteen scan chains with lockup latches (19,388 scan flops, 36 latches, traced on the clock-tree top), clock tree balanced against the partitions' insertion delay, routing and GDS; bump feed points given to sign-off; the early constraint check at both levels; the project's own checks for four-state reset, Vt mix and query latency.

Open: the misses in signoff/pending; a whole sign-off run on a routed top with its GDS; the project's own checks on the final top (scan shift through the top's 16 chains, flat timing and per-instance IR maps), which are written and were tried on placed or clock-tree tops but not on a routed one.
On the routed partition, the scan shift simulation (2 chains, 1,067 and 1,066 flops, shift, capture, shift) and the BIST simulation with a stuck bit in each buffer pass, and each fails on its bad inputs (runs/own_checks.rst).

The RTL is frozen at commit ce3e384 (doc/plan.rst, RTL freeze): a later change to rtl/ needs a reason from a report, a review or a failing test.
Mutant survivors are listed in runs/bench.rst.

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
