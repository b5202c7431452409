=================
Integration notes
=================

Pitlochry-OGM is delivered as the top level ``ogm``, which contains eight hardened copies of the partition ``ogm_slice``.
Chip integration sees only ``ogm``; the partition views are for the block's own top.

Hand-off views
==============

The Makefile builds the views from the committed sources; none of them is committed.

=====================  ==========================================================================
view                   made by
=====================  ==========================================================================
netlists               the synthesis and layout stages of each level (``make top-place``)
partition abstract     ``make slice-views``: ORFS generate_abstract, one corner per session
partition Liberty      the same step, slow and fast corners, from an SDC without a driving cell
SDC                    flow/sdc, one file for each level and mode
GDS, SPEF, top LEF     not built yet; the levels stop at placement
=====================  ==========================================================================

The partition's abstract leaves its three M6 bands open, so that the top's buses can cross the partitions there.
generate_abstract covers every layer that the partition uses with one obstruction, and the bands are cut out of the M6 obstruction afterwards by reading the partition's own M6 routing blockages.

Clocks and resets
=================

``clk`` must be the 1.0 GHz core clock in functional mode and is taken through the top's scan clock controller to the partitions.
``reg_clk`` (5.0 ns) is asynchronous to it.
Both resets are synchronous and active low, and each clock must run while its reset is asserted; the minimum lengths are 16 clk cycles for ``rst_n`` and 8 reg_clk cycles for ``reg_rst_n``.

Test
====

``test_mode`` and ``scan_en`` are 0 in functional mode.
In shift mode (both 1) ``scan_clk`` clocks every register at 10 ns.
Each partition has two scan chains of about 1,070 SDFH flops, stitched by placement; SDFH has only an inverted output, so each chain inverts at every stage and a pattern generator must take that into account.
The top's 16 chains are not stitched yet, and its ``scan_out`` ports are tied low until then.

Port budgets
============

The port budgets of ``ogm`` are those of the specification, counted from the mean clock arrival at the port registers:

=============================  =========================================
ports                          budget
=============================  =========================================
``stereo_*``                   400 ps in and out
``odom_*``                     550 ps
``path_*``                     450 ps
``result_*``                   500 ps
``reg_*``                      2 ns against ``reg_clk``
other functional ports         500 ps
every port in shift mode       2 ns against ``scan_clk``
=============================  =========================================

Each port is driven by a BUFx2 and loaded with 10 fF in the constraints.

Floorplan
=========

The top is 761.3 x 260.3 um.
``stereo_*`` lie on the west edge within the spine, ``odom_*``, ``path_*`` and ``result_*`` on the east edge within the spine, and the register port, test ports, clocks and resets on the south edge in the central channel.
Signals use M2 to M7; M8 and M9 carry the supply mesh, to be fed from bumps on a 50 um grid over the whole outline, VDD and VSS alternating.
