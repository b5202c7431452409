# Pitlochry-OGM

Pitlochry-OGM is the ego-motion occupancy volume of a truck surround-perception SoC.
It keeps a vehicle-centred grid of 128 by 64 columns at 0.25 m, each split into eight 0.5 m height slices of 8-bit saturating log-odds.
Every frame it warps the grid by the odometry delta with bilinear interpolation, integrates stereo evidence, and reports the lowest occupied slice along a predicted swept path.
It is built in ASAP7 for 1.0 GHz as eight identical slice partitions (`ogm_slice`, eight SRAMs each) around a shared top (`ogm`), 64 SRAMs and 224,077 cells in all.

![routed top](doc/pictures/ogm_route.png)

Release 1.0 is commit 1064440 (tag `release-1.0`); the design is **not signed off**.
`make signoff` from a clean checkout of that commit (runs/release_1_0.rst) gives SIGNOFF PASS for the partition and SIGNOFF OPEN for the top, with only the top's DRC 'tool:' row open; every project check that it runs passes, and it ends with `make handoff` (`signoff: every step passed`).
Setup and hold are met at every corner and mode against the partition views with OCV, and flat timing of both levels passes in all four corner and mode sessions.
Its figures are in runs/release_1_0.rst, and the table below gives main's. Release 1.0 is rebuilt from its tag: check out `release-1.0` and run `make signoff` there.
The partition's picture is doc/pictures/ogm_slice_route.png; hand-off and integration notes are in doc/integration.rst.

Since release 1.0, main moves the top's systematic ECO fixes into the stages that cause them: the clock tree step designs the port registers' branches, the clock tree and global route steps repair shift-mode hold, the global route assigns layers by resistance, and the ECO after routing is one pass of residual repair (runs/top_clock_tree.rst). The partition, the RTL and the constraints are unchanged.
That flow has been built three times from synthesis with the same bytes at every step, the last time in a new checkout with an empty build folder, and `make signoff` on that build (commit 6aeb430, runs/make_signoff_main.rst) gives SIGNOFF PASS for the partition and SIGNOFF OPEN for the top with only its two DRC 'tool:' rows open; every project check passes. The top's `signoff run` in that run was made again after the partition's, in the order that the Makefile now keeps (23c51bd). `make signoff` then ran whole in that order on the same databases with the bench's `capture` run added (commit 0b04574, runs/make_signoff_capture.rst), in 1 h 46 min, with the same result and figures. No release has been made of main.

## Targets and results

| target | specification | measured (main, runs/make_signoff_main.rst) | run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS | partition +41.5 ps; top +10.4 ps against the partition views with OCV; flat timing of both levels +10.41 ps (slow func) | sign-off of both levels; `make flat-timing` |
| hold, every corner and mode | met | partition +17.8 ps; top +7.8 ps (shift FF); flat timing +0.62 ps (fast shift) and +0.64 ps (fast func) | same |
| warp pass | at most 2,048 cycles | 1,024 cycles | sign-off bench, `+test=workload` |
| integration of a 1,024-beat row burst | 1,024 cycles | 1,024 cycles | same |
| outline | partition at most 19,800 um2, top at most 199,500 um2 | 19,712 um2 and 198,149 um2 | sign-off goals |
| partition cells | about 27,000 | 28,489 after synthesis (`LANES` = 8) | sign-off figures |
| power, warp pass | | partition 29.2 mW; whole design 240.2 mW (macros an estimate on a typical-only SRAM view) | sign-off power |
| static IR drop | 3% per rail in every instance at 1.25 times the warp-pass power | partition 0.460%; top 1.523% from the bumps; the project's summed map: worst 2.180% (u_slice7 VDD), every instance in runs/ir_map_instances.tsv | sign-off ir; `make ir-map` |
| port register skew | 50 ps | partition 41.5 ps; top 32.6 ps (SS), 29.3 ps (FF) | sign-off clocks |
| SLVT share | at most 35% of cells | final databases: partition 24.03% of 32,519 cells, the top's own 13.38% of 16,944, whole design 23.37% of 277,096; placed partition 27.66% | `make vt-mix-final`, `make vt-mix` |
| query latency | at most 9 cycles | 6 cycles | `make query-latency` |
| DRC, LVS and routing | clean | partition pass; top LVS and routing pass, DRC 9,334 markers, every one on a partition's SRAM | sign-off, `make drc-sram` |

Every figure comes from `make signoff` of commit 6aeb430 in a new checkout with an empty build folder (runs/make_signoff_main.rst); release 1.0's figures are in runs/release_1_0.rst.
Figures of paths that touch the SRAMs are estimates, because the SRAM ships a typical view only.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst) and its review record; the RTL of both levels, frozen at ce3e384 with the two later changes listed in doc/plan.rst; the self-checking bench, twelve runs passing at the top and eleven at the partition with the mutant bars met, and a bench of the partition alone at its own pins (runs/bench.rst); the partition, signed off; the top's floorplan, power grid from the bumps, sixteen scan chains, clock tree balanced to the partitions' registers, routing, GDS and scripted ECO; the timing views of the partition with its OCV derate and its input setup tabled by the edge at the pin, which the top's flow and sign-off read; the port budgets' reference, the same in sign-off and flat timing; flat timing across the partition boundary; repeatable builds at a fixed thread count (the release build wrote every database that the earlier clean build recorded, byte for byte); `make handoff` and the project's own checks; release 1.0.

Open:
- The top's DRC on its 'tool:' row (below). For this reason `signoff run --release` fails at the top (`SIGNOFF FAIL ogm ... failed: drc`), where nothing may be open, and passes at the partition (runs/release_1_0.rst).
- No release of main's flow is made, and `signoff run --release` has not been run on it. Its ECO is one pass (2 repair buffers, 28 shift-mode hold buffers for margin, 33 resized cells, 142 nets).
- Flat timing's fast hold passes with +0.64 ps on the partitions' query outputs into the top's reduction, below release 1.0's +4.76 ps; the top's sign-off against the views reads those paths at least 7 ps better (runs/make_signoff_main.rst).
- Mutant survivors that no input defined by the specification reaches: top 3 of 30 and 1 of 20, partition 1 of 30 and 2 of 20 with its own bench (runs/bench.rst).

### Fault of the sign-off command

At the top, `signoff` takes the SRAMs inside the partitions' GDS as empty cells, though at the partition level it takes each as its LEF pins. The vias onto those pins then stand alone in the top's DRC run and give all of its remaining markers. The two rules of those markers, M4.W.3 and M4.S.2, stay open in signoff/pending under rows whose reasons start with 'tool:', and any other rule that the top's DRC fails fails sign-off. In their place stand the partition's own `signoff` DRC on the same GDS file, which passes, and `make drc-sram`, which passes only while every marker that the top's DRC counts is an M4.W.3 or M4.S.2 marker inside a partition's SRAM outline, and fails on any other marker wherever it lies, an M6 or M7 marker over an SRAM included (runs/drc_sram.rst).

## Tools

- `signoff` (the machine's sign-off command; only its SIGNOFF PASS signs the design off)
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), at `$FLOW_HOME`, and the ASAP7 platform in it
- Verilator (used by `signoff` for the bench), Icarus Verilog, KLayout
- GNU make, bash, Python 3

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench` and the mutant and coverage checks at both levels, the partition flow through global placement with its own checks, the floorplan and scan check, `signoff run --early` on the placed partition and on the top's netlist, and the own checks that need no routed layout, each also on its bad input.

`make signoff` rebuilds both levels to GDS, runs the top's ECO after routing (`make top-eco`; five passes and about 2 h at release 1.0, one pass of 48 min on main), writes the bump feed points, and runs `signoff run` at both levels, the project's own checks on the final netlists and `make handoff`. These steps run in groups, six at a time (`SIGNOFF_JOBS`), the two sign-off runs with their cores pinned and the top's after the partition's. On main the build to the ECO's GDS took 2 h 30 min on eight threads (runs/make_signoff_main.rst), and it runs outside CI.
Other targets: `make slice-final`, `make slice-final-views`, `make top-final`, `make top-eco`, `make handoff`, `make drc-sram`, `make vt-mix-final`, `make pictures`, `make bench`, `make mutants`, `make early`, `make check-floorplan`.
`build/` may be a link to a folder outside the checkout; stages are redone when the content of their inputs changes.
