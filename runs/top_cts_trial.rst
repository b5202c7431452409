=======================
Top: first clock tree
=======================

The top ran through its clock tree and global routing at commit c066d96, on the views of the first routed partition (slice_route.rst), to try the scan insertion, the tree and the repair hooks before the final partition existed.
It was stopped in global routing, and its figures judge the scripts, not the design.

Scan
====

The swap made 2,324 top registers SDFH and left 12 on raw functional clocks (the controllers' pulse shift registers and the register-side reset synchronizer).
Stitching gave 16 chains of 145 or 146 top registers ahead of the partitions' chains, with 36 lockup latches.

Clock tree
==========

The tree builder balanced the register tree against the partitions' clock insertion from their views, with 43 delay buffers ahead of the register trunk: top registers were clocked 1.34 ns after ``clk`` at the slow corner.
That latency broke every path whose start or end is given against the mean register arrival but lies at the root of the tree:

* ``test_atspeed`` to both controllers' pulse gates (-969 ps at the register side, -899 ps at the core),
* ``rst_n`` to the register-side reset synchronizer (-889 ps),
* ``scan_in`` to the first register of a chain on the register side (-876 ps).

Repair cloned the core controller's mode mux four times, and the clones' select pin saw 2.9 ns of slew from the held ``test_mode`` net.

Fixes for the next run
======================

* Each chain now starts with its core registers, so ``scan_in`` meets a ``clk`` register first.
* ``test_atspeed`` is false in both modes, because it is a static test setting held through every capture window, and ``rst_n`` is false into the controllers' raw clocks, where it is synchronized or asynchronous by design. Each exception has its reason in the SDC.
* The controllers' muxes and gates are ``dont_touch`` during repair.
* Slew and capacitance repair aim 20% below Liberty's limits, as in the partition.
