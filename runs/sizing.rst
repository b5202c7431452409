======================
First synthesis sizing
======================

The partition was synthesized with ``LANES`` at its default of 8 in the partition flow (ORFS, asap7, ``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT SLVT``, ``SYNTH_ARGS = -noabc``, empty ``ADDER_MAP_FILE``).
The report ``synth_stat.txt`` of that run gave:

================================  ==========  ==========
figure                            first run   RTL 5b89eb7
================================  ==========  ==========
cells with the 8 macros           29,082      28,500
cells without buffers and ties    27,075      26,641
flops and clock gates             1,747, 15   2,133, 15
standard-cell area                3,290 um2   3,455 um2
SLVT share of cells               30.9%       33.4%
================================  ==========  ==========

With eight lanes the partition lies within 2% of the requirement's estimate of 27,000 cells without buffers and ties, so ``LANES`` stays at 8 and a warp pass takes 1,024 cycles.
A generic Yosys count of the same RTL gave 29,328 cells with eight lanes and 17,674 with four, so four lanes would fall a third below the estimate.

The top's own logic mapped to 12,992 ASAP7 cells in the top flow's synthesis (partitions as black boxes), 7% under the estimate of 14,000; a generic Yosys count had given 6,944.
Nothing was added to close that gap.

The locked limits give ``cells`` as 54,000 for the partition and 28,000 for the top, twice the requirement's estimates, so the size check does not bind at these counts.
