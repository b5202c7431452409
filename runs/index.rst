====
Runs
====

Each row is one flow run that decided something; its record is named in the last column.
Slack is at the slow corner (setup) and the fast corner (hold), in ps, with scan flops, clock gates, 5% derates and 10% on the macros, and 30 ps of setup uncertainty.
Placed slack has ideal clocks and estimated wires.

=============  =========  ==============  =======  ========  ======  ========  ======  ===============  ==========================
level          commit     stage reached   WNS      TNS       hold    overflow  DRC     cell area um2    record
=============  =========  ==============  =======  ========  ======  ========  ======  ===============  ==========================
ogm_slice      (a)        placed          -16.8    -196.9    --      --        --      3,594            slice_regions.rst
ogm_slice      84d1cc3    placed          +138.8   0         --      --        --      3,594            slice_regions.rst
ogm            (b)        placed          -1043.6  -1043.6   --      --        --      1,721 (top own)  top_place.rst
ogm            78b60aa    placed          +28.4    0         --      --        --      --               top_place.rst
ogm_slice      c066d96    routed, GDS     +29.4    0         +5.7    0         0       3,925            slice_route.rst
ogm_slice      6dd712c    routed, GDS     +49.0    0         +20.4   0         0       3,965            slice_route.rst
ogm_slice      (c)        routed, GDS     +27.8    0         +16.4   0         0       3,962            slice_route.rst
ogm_slice      fc67e25    routed, GDS     +41.5    0         +17.8   0         0       3,960            slice_route.rst
ogm            c066d96    global route    --       --        --      --        --      --               top_cts_trial.rst
ogm            ce3e384    routed          -112     (d)       -22     0         0       2,288 (top own)  top_route.rst
ogm            9443d53    routed, GDS     -102.7   -2,077    -17.2   0         0       --               top_route.rst
ogm            6e33269    routed, GDS     -2,392   (e)       -25.6   0         48,510  2,290 (top own)  top_route.rst
ogm_slice      1dbb68e    routed, GDS     +41.5    0         +17.8   0         0       3,960            slice_route.rst
ogm            ff047ca    routed, GDS     -71.5    -2,825    -25.0   0         9,334   2,301 (top own)  top_route.rst
ogm            3a94866    routed, GDS     -33.8    -277      -25.6   0         9,334   2,327 (top own)  top_route.rst
ogm            8d4d4ab    ECO, GDS        -25.8    -428      -17.1   0         9,334   2,337 (top own)  top_route.rst
ogm            185e636    ECO, GDS        -8.1     -8        -4.8    0         9,334   2,333 (top own)  top_route.rst
ogm            73069dc    ECO, GDS        +2.8     0         +1.2    0         9,334   2,333 (top own)  top_route.rst
ogm_slice      d3fb12d    routed, GDS     +41.5    0         +17.8   0         0       3,960            top_route.rst
ogm            d3fb12d    ECO, GDS        -0.9     -1.4      +1.2    0         9,334   2,333 (top own)  top_route.rst
ogm            (f)        global route    -78.0    --        --      0         --      --               top_route.rst
ogm            10ea276    ECO, GDS        +4.2     0         +1.1    0         9,334   2,334 (top own)  top_route.rst
ogm            (g)        global route    -82.9    -709      -7.4    0         --      --               top_closure.rst
ogm            (g)        global route    -33.4    -177      -13.6   0         --      --               top_closure.rst
ogm            4922c64    global route    -17.0    -92       -3.0    0         --      --               top_closure.rst
ogm            4922c64    ECO, GDS        +8.9     0         -22.6   0         9,334   2,342 (top own)  top_closure.rst
ogm_slice      6b86da5    routed, GDS     +41.5    0         +17.8   0         0       3,960            top_closure.rst
ogm            6b86da5    ECO, GDS        +8.9     0         -22.6   0         9,334   2,342 (top own)  top_closure.rst
ogm            b729fb3    ECO, GDS        +6.4     0         +4.8    0         9,334   2,342 (top own)  top_closure.rst
ogm_slice      1064440    routed, GDS     +41.5    0         +17.8   0         0       3,960            release_1_0.rst
ogm            1064440    ECO, GDS        +6.4     0         +4.8    0         9,334   2,342 (top own)  release_1_0.rst
ogm            (h)        global route    -24.0    -24.0     +14.9   --        --      --               top_clock_tree.rst
ogm            (h)        routed, GDS     -20.0    -20.0     +6.4    0         --      --               top_clock_tree.rst
ogm            52425a0    ECO, GDS        -19.9    -59.3     -7.3    0         --      --               top_clock_tree.rst
ogm            2d22142    ECO, GDS        -6.1     -6.1      +2.9    0         --      --               top_clock_tree.rst
ogm            (i)        global route    +10.2    0         +15.0   0         --      --               top_clock_tree.rst
ogm            (i)        routed, GDS     -18.1    -86.8     +1.4    0         --      --               top_clock_tree.rst
ogm            47ef9cf    ECO, GDS        -0.8     -0.8      +8.0    0         --      --               top_clock_tree.rst
ogm            (j)        global route    +10.2    0         +15.3   0         --      --               top_clock_tree.rst
ogm            (j)        routed, GDS     -18.4    -105.1    +0.9    0         --      --               top_clock_tree.rst
ogm            (j)        ECO, GDS        +12.3    0         +11.8   0         --      --               top_clock_tree.rst
ogm            1f17122    ECO, GDS        +10.4    0         +7.8    0         --      --               top_clock_tree.rst
ogm_slice      6aeb430    routed, GDS     +41.5    0         +17.8   0         0       3,960            make_signoff_main.rst
ogm            6aeb430    ECO, GDS        +10.4    0         +7.8    0         9,334   2,304 (top own)  make_signoff_main.rst
ogm_slice      0b04574    routed, GDS     +41.5    0         +17.8   0         0       3,960            make_signoff_capture.rst
ogm            0b04574    ECO, GDS        +10.4    0         +7.8    0         9,334   2,304 (top own)  make_signoff_capture.rst
=============  =========  ==============  =======  ========  ======  ========  ======  ===============  ==========================

A dash is a figure that the stage does not give; (a) is the RTL shortly before 5b89eb7, not committed; (b) is commit 29bed69 with the partition views from its placed database.
The top's only failing endpoint was the ``reg_rst_n`` crossing, fixed in the RTL afterwards; the clk paths had +38.6 ps.
The first synthesis and the choice of ``LANES`` are recorded in sizing.rst.
Routed rows are sign-off's figures (extracted parasitics, every corner), with the cell area of standard cells only; (c) is the trial with 0.216 um M5 straps and no trim buffer, whose settings were not kept; (d) the first top's TNS is not in the sign-off report. The second top's figures are the flow's final report, since sign-off never read that layout.
(e) the third top's TNS is not in the sign-off report; its setup figure is the shift mode's ``rst_n`` path. The top's DRC counts are of sign-off's sampled windows, and the fourth top's all lie on the partitions' SRAMs (runs/top_route.rst).
The fifth and the ECO rows' TNS is that of the func SS setup item alone, as the sign-off report gives it. The ECO rows are the fifth layout after ``make top-eco`` (runs/top_route.rst); 185e636's setup figure is its only setup miss, an output budget; 73069dc adds the third pass (shift hold and output repeaters).
The d3fb12d rows are ``make signoff`` from a clean checkout (a fresh clone and build folder). (f) is a scratch top built on the partition views with OCV and input edges (commit be90dbd, views read by the flow); its figure is the global route step's repair estimate, and the run was stopped after 1 h 40 min in that step's last incremental global route. 10ea276 adds the fourth ECO pass (repair against the partition views with OCV) to the working build's three-pass layout; against those views its setup is -10.2 ps.
(g) are scratch tops built while commit 4922c64 was written: top6 (the flow on the partition views with OCV, tabled by the input edge, and the clock tree balanced to the partitions' registers) and top7 (with the scan outputs' chains laid along the spine); the 4922c64 rows are top8, which adds the scan inputs' chains, and its ECO layout now stands in the working build. The global route rows are the step's own figures on estimated wires; 4922c64's ECO row is sign-off's, against the views with OCV, whose hold misses lie at the east port registers' inputs.
The 6b86da5 rows are ``make signoff`` from a clean checkout of that commit; every database equals the working build's of 4922c64.
b729fb3 adds the fifth ECO pass (the east port registers' clock) to the working build's four-pass route; its DRC markers all lie on the partitions' SRAMs, so the top is SIGNOFF OPEN on the 'tool:' row alone. It was not built from a clean checkout.
The 1064440 rows are release 1.0, ``make signoff`` from a clean checkout on a machine set up anew; its top is the five-pass ECO layout, with the same sign-off figures as b729fb3's working build.
(h) is the working build of the flow of 49866d4 (the port registers' branches in the clock tree step and shift-mode hold in the flow's repair), built through global route as trial "90 um pitch, trunks" of runs/top_clock_tree.rst and routed by the flow; its global route and routed rows are the flow's own figures (its final report for the routed row). The 52425a0 row is that layout after the one-pass ECO, with sign-off's slack check alone (``signoff run --only slack,clocks``); its hold figure is shift mode at FF, where functional hold passes at every corner; DRC, power and IR were not run on it.
The 2d22142 row is the first round's repair (``eco``'s changes) routed again along the kept guides (variant ``eco_inc``), with sign-off's slack check alone; its setup figure is ``scan_out[7]`` and its hold figure shift mode at FF.
(i) is the second round's working build ``rtrial``: the clock tree database of (h) routed with resistance-aware layer assignment (the setting of 47ef9cf), the flow's own figures. The 47ef9cf row is that layout after the one-pass ECO of 47ef9cf (variant ``rtrial_eco4``), with sign-off's slack check alone (``--only slack,clocks``); DRC, power and IR are in runs/top_clock_tree.rst where they were run.
(j) is ``make top-eco`` of the committed flow (47ef9cf; again from 1f17122, whose flow files are the same, in a fresh clone on a machine set up anew, with the same databases at every step, the ECO's final one included), the flow's own figures; its ECO row is the final report of both builds. The 1f17122 row is that layout (build B, the flow files of 47ef9cf) with sign-off's slack check alone (``--only slack,clocks``); its hold figure is shift mode at FF.
The 6aeb430 rows are ``make signoff`` of the committed flow in a new checkout with an empty build folder (build C, the same databases as builds A and B), with the top's ``signoff run`` made again after the partition's; the top is SIGNOFF OPEN on its two DRC 'tool:' rows alone.
The 0b04574 rows are the grouped ``make signoff`` run whole on build D (the same databases as build C) with the bench's ``capture`` run; the top is again SIGNOFF OPEN on its two DRC 'tool:' rows alone.
