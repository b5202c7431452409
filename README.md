# Pitlochry-OGM

Pitlochry-OGM is the ego-motion occupancy volume of a truck surround-perception SoC.
It keeps a vehicle-centred grid of 128 by 64 columns at 0.25 m, each split into eight 0.5 m height slices of 8-bit saturating log-odds.
Every frame it warps the grid by the odometry delta with bilinear interpolation, integrates stereo evidence, and reports the lowest occupied slice along a predicted swept path.
It is built in ASAP7 for 1.0 GHz as eight identical slice partitions (`ogm_slice`, eight SRAMs each) around a shared top (`ogm`), 64 SRAMs and 224,077 cells in all.

![routed top](doc/pictures/ogm_route.png)

Release 1.0 is commit 1064440 (tag `release-1.0`); the design is **not signed off**.
`make signoff` from a clean checkout of that commit (runs/release_1_0.rst) gives SIGNOFF PASS for the partition and SIGNOFF OPEN for the top, with only the top's DRC 'tool:' row open; every project check that it runs passes, and it ends with `make handoff` (`signoff: every step passed`).
Setup and hold are met at every corner and mode against the partition views with OCV, and flat timing of both levels passes in all four corner and mode sessions.
The figures below are from that run (the release build). Release 1.0 is rebuilt from its tag: check out `release-1.0` and run `make signoff` there.
The partition's picture is doc/pictures/ogm_slice_route.png; hand-off and integration notes are in doc/integration.rst.

Since release 1.0, main moves the top's systematic ECO fixes into the stages that cause them (issue 19, toward release 1.1, which is not made yet): the clock tree step designs the port registers' branches, the clock tree and global route steps repair shift-mode hold, the global route assigns layers by resistance, and the ECO after routing is one pass of residual repair (runs/top_clock_tree.rst). The partition, the RTL and the constraints are unchanged.
That flow has been run as working builds and, through its ECO, twice from synthesis with the same bytes at every step, once in a fresh clone on a machine set up anew (runs/top_clock_tree.rst, "The committed flow from synthesis"); `make signoff` has not yet been run on it, so the figures of the table below remain release 1.0's.

## Targets and results

| target | specification | measured (release build) | run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS | partition +41.5 ps; top +6.4 ps against the partition views with OCV; flat timing of both levels +8.89 ps (slow func) | sign-off of both levels; `make flat-timing` |
| hold, every corner and mode | met | partition +17.8 ps; top +4.8 ps (func and shift FF); flat timing +4.76 ps (fast) | same |
| warp pass | at most 2,048 cycles | 1,024 cycles | sign-off bench, `+test=workload` |
| integration of a 1,024-beat row burst | 1,024 cycles | 1,024 cycles | same |
| outline | partition at most 19,800 um2, top at most 199,500 um2 | 19,712 um2 and 198,149 um2 | sign-off goals |
| partition cells | about 27,000 | 28,489 after synthesis (`LANES` = 8) | sign-off figures |
| power, warp pass | | partition 29.2 mW; whole design 240.2 mW (macros an estimate on a typical-only SRAM view) | sign-off power |
| static IR drop | 3% per rail in every instance at 1.25 times the warp-pass power | partition 0.460%; top 1.523% from the bumps; the project's summed map: worst 2.180% (u_slice7 VDD), every instance in runs/ir_map_instances.tsv | sign-off ir; `make ir-map` |
| port register skew | 50 ps | partition 41.5 ps; top 34.0 ps | sign-off clocks |
| SLVT share | at most 35% of cells | 27.66% of the placed partition's 28,175 cells | `make vt-mix` |
| query latency | at most 9 cycles | 6 cycles | `make query-latency` |
| DRC, LVS and routing | clean | partition pass; top LVS and routing pass, DRC 9,334 markers, every one on a partition's SRAM | sign-off, `make drc-sram` |

Every figure comes from `make signoff` of commit 1064440 in a clean checkout (runs/release_1_0.rst).
Figures of paths that touch the SRAMs are estimates, because the SRAM ships a typical view only.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst) and its review record; the RTL of both levels, frozen at ce3e384 with the two later changes listed in doc/plan.rst; the self-checking bench, eleven runs passing at both levels with the mutant bars met, and a bench of the partition alone at its own pins (runs/bench.rst); the partition, signed off; the top's floorplan, power grid from the bumps, sixteen scan chains, clock tree balanced to the partitions' registers, routing, GDS and scripted ECO; the timing views of the partition with its OCV derate and its input setup tabled by the edge at the pin, which the top's flow and sign-off read; the port budgets' reference, the same in sign-off and flat timing; flat timing across the partition boundary; repeatable builds at a fixed thread count (the release build wrote every database that the earlier clean build recorded, byte for byte); `make handoff` and the project's own checks; release 1.0.

Open:
- The top's DRC on its 'tool:' row (below). For this reason `signoff run --release` fails at the top (`SIGNOFF FAIL ogm ... failed: drc`), where nothing may be open, and passes at the partition (runs/release_1_0.rst).
- Release 1.1 (issue 19) is not made. The committed flow (``make top-eco``) was built twice at 8 threads with the same databases at every step, the ECO's final one included, one of the two in a fresh clone on a machine set up anew (runs/top_clock_tree.rst, "The committed flow from synthesis"). Its ECO is one pass (2 repair buffers, 28 shift-mode hold buffers for margin, 33 resized cells, 142 nets) and the flow's final report after it gives +12.27 ps setup and +11.84 ps hold in both builds. Sign-off's slack and clock checks on it pass (`--only slack,clocks`): setup +10.35 ps, hold +7.83 ps, port skew at most 32.6 ps, above release 1.0's +6.4 ps and +4.8 ps. Flat timing passes at the slow corner (setup +10.41 ps, release 1.0 +8.89 ps); its fast corner was not finished. The top's full `signoff run`, the own checks and `make signoff` have not been run on that layout. The partition's `signoff run` on the fresh clone's build gives SIGNOFF PASS with release 1.0's figures.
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

`make signoff` rebuilds both levels to GDS, runs the top's ECO after routing (`make top-eco`; five passes and about 2 h at release 1.0, one pass on main), writes the bump feed points, and runs `signoff run` at both levels, the project's own checks on the final netlists and `make handoff`; since commit 4e19bcb these steps run in groups, six at a time (`SIGNOFF_JOBS`), the two sign-off runs with their cores pinned, and this grouped order has not yet been timed on a full run. For release 1.0, whose steps ran one after another, it took 6 h 0 min on eight threads (3 h 51 min to the end of sign-off), and it runs outside CI.
Other targets: `make slice-final`, `make slice-final-views`, `make top-final`, `make top-eco`, `make handoff`, `make drc-sram`, `make pictures`, `make bench`, `make mutants`, `make early`, `make check-floorplan`.
`build/` may be a link to a folder outside the checkout; stages are redone when the content of their inputs changes.
