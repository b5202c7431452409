# Pitlochry-OGM

Pitlochry-OGM is the ego-motion occupancy volume of a truck surround-perception SoC.
It keeps a vehicle-centred grid of 128 by 64 columns at 0.25 m, each split into eight 0.5 m height slices of 8-bit saturating log-odds.
Every frame it warps the grid by the odometry delta with bilinear interpolation, integrates stereo evidence, and reports the lowest occupied slice along a predicted swept path.
It is built in ASAP7 for 1.0 GHz as eight identical slice partitions (`ogm_slice`, eight SRAMs each) around a shared top (`ogm`), 64 SRAMs in all.

![placed top level](doc/pictures/ogm_place.png)

The design is **not signed off**.
Both levels are placed; clock tree, routing, GDS and the sign-off run are the next work.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz | partition placed: +138.8 ps setup WNS, TNS 0 (ideal clocks) | runs/slice_regions.rst, commit 84d1cc3 |
| | | top placed: +28.4 ps worst slack, TNS 0 (ideal clocks, partition views from its placement) | runs/top_place.rst, commit 78b60aa |
| warp pass | at most 2,048 cycles | 1,024 cycles | bench `+test=workload`, signoff bench, commit f2f8721 |
| integration of a 1,024-beat row burst | 1,024 cycles | 1,024 cycles | same |
| partition cells | about 27,000 | 26,641 without buffers and ties (28,500 with), `LANES` = 8 | runs/sizing.rst |
| top cells of its own | about 14,000 | 12,992 after synthesis, 13,237 placed | runs/top_place.rst |
| SLVT share | at most 35% of cells | 28.85% in the placed partition, 13.75% of the top's own cells | runs/own_checks.rst |
| partition utilization | 53% | 49.9% placed, before the tree and repair | runs/slice_regions.rst |
| query latency | at most 9 cycles | 6 cycles | runs/own_checks.rst |
| hold at the fast corner, static IR drop, DRC, LVS | sign-off | not yet run | |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst) and its review record (doc/design_review.rst); the RTL of both levels; the reference model and the self-checking bench, whose eleven runs pass at both levels with coverage and mutants passing; constraints for both levels and modes; the partition's floorplan, power grid, scan swap and two chains through placement; the top's floorplan with the eight instances through placement; the early constraint check at both levels; the project's own checks for four-state reset, Vt mix and query latency (runs/own_checks.rst).

Open: clock trees, routing, GDS, partition views for the final database, the top's bump-fed grid in sign-off, the whole `signoff run` at both levels, and the project's own scripts that need final netlists: scan shift, BIST on the netlists, flat timing and per-instance IR maps.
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

Other targets: `make slice-place`, `make top-place`, `make bench`, `make mutants`, `make early`, `make check-floorplan`.
`build/` may be a link to a folder outside the checkout; stages are redone when the content of their inputs changes.
