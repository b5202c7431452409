===================
Top: routed layouts
===================

The top was routed twice on the views of the delivered partition (runs/slice_route.rst).
Neither layout has been judged whole by sign-off with its GDS, so the top is not signed off and its misses stand in signoff/pending with the figures of the first layout.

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

What the next run needs
=======================

* The register-side clock tree delayed to the core tree's latency, so that shift mode has one balanced scan_clk.
* A port buffer at each scan output after stitching.
* Hold repair at the top's input port registers with more margin.
* A whole sign-off run on the rebuilt layout, with its GDS.
