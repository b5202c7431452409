======================================
Partition placement and region fences
======================================

The first placement of the partition fenced integration, query, control and BIST into the upper strips beside the macro block, as the plan placed them.
It missed setup at the slow corner::

    worst slack max -16.80
    tns max -196.90
    u_integ/write_data[10]$_DFF_P_/D  933.55  950.35  -16.80 (VIOLATED)

The failing path starts at a capture register in a macro channel and ends at the modify register of the integration unit.
It crosses about 100 um from the channel to the upper strip on an INVx1 (320 ps of slew, 173 ps of delay), inside the one-cycle read-modify-write loop.

The fence was removed.
The placer then keeps these units in the lower strips beside the channels, next to the capture registers, and the same netlist placed with positive slack.
The final run on RTL 84d1cc3 reads::

    worst slack max 138.79
    tns max 0.00

============================  =========  =========
figure                        fenced     unfenced
============================  =========  =========
setup WNS, slow corner        -16.8 ps   +138.8 ps
setup TNS                     -196.9 ps  0
utilization                   49.9%      49.9%
lanes region density          --         40.3%
upper strips density          --         0.7%
channel density               --         28.3%
============================  =========  =========

The floorplan check passed every item on the unfenced database and failed, as intended, on a copy with one macro moved (``FAIL macro_flush_north``, ``FAIL macro_legal``, ``FAIL macro_bank_0``).
The plan now places these units beside the channels.
Hold, the clock tree, routing and IR drop were not judged in these runs.
