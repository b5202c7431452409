====
Runs
====

Each row is one flow run that decided something; its record is named in the last column.
Slack is at the slow corner (setup) and the fast corner (hold), in ps, with scan flops, clock gates, 5% derates and 10% on the macros, and 30 ps of setup uncertainty.
Placed slack has ideal clocks and estimated wires.

=============  =========  ==============  =======  ========  ======  ========  =====  ===============  ==========================
level          commit     stage reached   WNS      TNS       hold    overflow  DRC    cell area um2    record
=============  =========  ==============  =======  ========  ======  ========  =====  ===============  ==========================
ogm_slice      (a)        placed          -16.8    -196.9    --      --        --     3,594            slice_regions.rst
ogm_slice      84d1cc3    placed          +138.8   0         --      --        --     3,594            slice_regions.rst
ogm            (b)        placed          -1043.6  -1043.6   --      --        --     1,721 (top own)  top_place.rst
ogm            78b60aa    placed          +28.4    0         --      --        --     --               top_place.rst
=============  =========  ==============  =======  ========  ======  ========  =====  ===============  ==========================

A dash is a figure that the stage does not give; (a) is the RTL shortly before 5b89eb7, not committed; (b) is commit 29bed69 with the partition views from its placed database.
The top's only failing endpoint was the ``reg_rst_n`` crossing, fixed in the RTL afterwards; the clk paths had +38.6 ps.
The first synthesis and the choice of ``LANES`` are recorded in sizing.rst.
