=============
Design review
=============

The table below holds the findings of the review of the plan (DR) and of a second review of the plan and its specification (SR), both made by reviewers who had no part in the design.
Each finding was worked through on the plan with a concrete case before it was entered.
The fix names the section of the design specification or the interface specification that now carries it.
Bench runs are those of ``tb/ogm_tb.sv``, selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Beats to (0, 0), (16, 0) and (1, 0) arrive in cycles 0 to 2, and words 0 and 2 of row 0 share a bank. The third beat forwards only from M, which then holds word 2, so it rebuilds word 0 from the old value in the macro and the first update is lost.
     - serious
     - History registers W1 and W2 follow M, and an update forwards from the youngest of the three that holds its word (design specification, Forwarding).
     - ``+test=forwarding``
   * - DR-2
     - Four updates to one word in cycles 0 to 3 write their bank at edges 4 to 7. An update to another word of that bank, delayed by a single cycle, still reads at a write edge.
     - minor
     - An update that reads is held while its read edge meets any write-back to its bank, and is checked again every cycle (Bank schedule).
     - ``+test=forwarding`` (the cells; no run counts the stalls)
   * - DR-3
     - The clear pass and March C- used all eight macros in every cycle, 28 mW of macro power against the 17.8 mW that sizes the grid, and BIST had no path to compare 512 bits a cycle.
     - serious
     - Only the active buffer is cleared, and BIST tests one buffer at a time through the source-buffer selection, so at most four macros are accessed (Clear pass, Memory BIST).
     - ``+test=bist``, BIST simulation on the final netlists
   * - DR-4
     - ``odom_valid`` arrives 550 ps after the clock at the east edge, while ``stereo_ready`` leaves a register at the west edge about 790 um away. The ready outputs cannot give odometry first order, and beats accepted in that cycle had neither a grid nor storage.
     - serious
     - Transfer events reach the distributor through equal register stages, events of one cycle are ordered odometry first, waiting beats are queued, and each ready is a registered credit (Frame operation).
     - ``+test=ordering``, flat timing
   * - DR-5
     - Odometry with a forward step of four cells arrives during a path request. Part of the path is read before the warp and part after it, so an obstacle that moves from x 50 to x 46 is never read. Evidence accepted just before the odometry lands 1 m from its place.
     - serious
     - Every transfer accepted before the odometry completes, including the result of a path request, before the warp starts (Frame operation).
     - ``+test=ordering``
   * - DR-6
     - A 6 degree frame was cut to the 4.09 degree limit of one pass, and a cell 16 m ahead stayed two cells from its true place.
     - serious
     - A larger rotation is applied as N equal passes, at most eight (Passes).
     - ``+test=rotation``
   * - DR-7
     - With ``scan_en`` registered at the partition pins, the first capture pulse still shifts and loses the at-speed launch, and the first shift edge afterwards captures with the macros enabled.
     - serious
     - ``scan_en`` is buffered to the scan flops, clock gates and SRAM wrappers without a register (Partition interface).
     - scan shift simulation on the final netlists, floorplan check
   * - DR-8
     - Averaged over the whole workload, power is about 0.65 of the warp pass, so a drop of 2.4% there is about 4.6% at 1.25 times the warp pass.
     - serious
     - Sign-off takes power over the warp pass only, between ``warp_start_ns`` and ``warp_end_ns`` (Power and IR drop).
     - signoff power window
   * - DR-9
     - The lanes, about 3,300 um2, needed 117% of the 29 um band below the macro block while the strips beside the block were empty.
     - serious
     - The lanes take the full-width band and the lower strips, the other units take the upper strips, and no region is planned above 60% (Floorplan).
     - floorplan check
   * - DR-10
     - The macro's Liberty view charges 2.82 mW at 1 GHz whether or not it is accessed, and this was added to the 2.225 mW average of the requirement, so a partition's macros counted 40.4 mW instead of 17.8 mW.
     - minor
     - The wrapper gates the macro's clock with its chip enable, and the limits add 0.68 mW to each macro (Power and IR drop).
     - signoff power window
   * - SR-1
     - Words P and Q share bank 0. P is updated in cycle 0 (written at edge 4), Q in cycle 1 (edge 5), and P again in cycle 4 after two empty cycles. Counted in updates, P is still in flight and is not held, but counted in cycles its read at edge 5 meets the write of Q. If both sides count updates, an update to P just after a warp takes its base word from M as it was before the warp.
     - serious
     - An update is in flight in the three cycles after its issue, and M, W1 and W2 shift in every cycle, empty ones included (Forwarding).
     - ``+test=forwarding``
   * - SR-2
     - With the translation in the last of several passes, the earlier passes rotate it. A frame of 8 degrees with a translation of (20, 0) cells in two passes moves the grid by (19.95, 1.40) cells.
     - serious
     - The first pass applies the translation and reads the original grid (Passes). That section's statement that the passes give the one-step transform holds for positions only, see SR-6.
     - ``+test=rotation``
   * - SR-3
     - Evidence queued during a warp and a path request transferred 900 cycles later drain from their queues together, so the path's queries overtake evidence accepted long before them.
     - serious
     - One order queue carries the events in transfer order, a path request starts after every earlier evidence beat is issued, and events of one cycle are ordered odometry, evidence, path request (Frame operation).
     - ``+test=ordering``
   * - SR-4
     - Slow scan capture pulsed ``clk`` and ``reg_clk`` together, so the functional paths from the register clock domain into the core were captured without being timed.
     - serious
     - Each clock controller has a capture enable loaded by shift, and a pattern enables one domain per capture (Clocks and modes).
     - scan shift simulation on the final netlists
   * - SR-5
     - A BIST request took the banks while accepted updates and queries were still in the partitions' pipelines.
     - serious
     - The request goes through the distributor, which completes accepted transfers and any warp, then issues nothing until every partition reports done, with ready still set by the credits (Memory BIST).
     - ``+test=bist``
   * - SR-6
     - A frame of dtheta 8,192 (N = 2) with dy of 10 cells. For output cell (0, 0) the one-step source (4.49, 2.27) lies in the grid, but the second pass reads the first pass's grid at (2.12, -3.93), outside it, so the cell is zero. In this frame 95 cells read zero whose one-step source is inside the grid, and 445 in a frame of eight passes with a translation of (10, 10). Each pass also interpolates again, so a model built on the one-step transform disagrees with the passes.
     - serious
     - The frame is defined as the N passes applied in turn with zero outside the grid, and the reference model runs the passes (Passes).
     - ``+test=rotation``
   * - SR-7
     - The stated accuracy of better than 1e-8 for the truncated series does not hold for the cosine, whose error at 0.0625 rad is 6.4e-7. The integer results differ from the true values by up to 1.00 unit of 2^-16 for ``cos_q`` and 1.17 units for ``sin_q``.
     - minor
     - The accuracy statement now gives 7e-7 for the cosine and 8e-9 for the sine, and the integer error bounds (Sine and cosine).
     - ``+test=rotation``
   * - SR-8
     - ``rst_n`` is first sampled low at edge e by the top's port register, and a ready register that it resets is cleared at edge e+1. A beat offered at edge e+1 is transferred while the logic behind the port is in reset and is then lost, although the interface says that every ready is low while ``rst_n`` is low. ``reg_ack`` lags ``reg_rst_n`` in the same way.
     - serious
     - The port registers take ``rst_n`` from the pin, so ready and ``result_valid`` are low from the first edge at which ``rst_n`` is sampled low, and a transfer at that edge is discarded (interface, Resets).
     - ``+test=resets``
   * - SR-9
     - The core performs a THRESHOLD write and raises its acknowledge, and ``rst_n`` clears that acknowledge two cycles later. A reg_clk edge falls in that 2 ns pulse in about two of five phases, so ``reg_ack`` rises and the requester drops ``reg_req``. With a reset longer than about 35 ns the write is then lost and not performed again, contrary to the interface, and with a shorter one ``reg_ack`` can pulse a second time.
     - serious
     - The core side of the register handshake is reset by ``reg_rst_n`` synchronized into clk, not by ``rst_n``. A write performed before the reset is acknowledged once and then cleared by the reset, and a pending request is performed after the release (interface, Resets).
     - ``+test=resets``, ``+test=registers``
   * - SR-10
     - A CTRL write of 1 raised during reset is performed just after ``rst_n`` is released, while the partitions run the 256-cycle clear pass. No event is queued, so the distributor counts as idle and starts BIST on the banks that the clear pass writes. A DEBUG_ADDR write at that time issues a query during the clear pass, which the partition interface forbids.
     - serious
     - BIST and debug reads wait for the end of the clear pass (Debug read, Memory BIST).
     - ``+test=resets``, ``+test=bist``
   * - SR-11
     - Evidence streams at one beat a cycle while CTRL is written. The interface does not say at which edge the request takes its place among the transfers, so a beat transferred during the register access may be erased by BIST or applied after it, and the order is not declared free. Read as waiting for empty queues, the request never starts while the stream lasts.
     - minor
     - The request enters the order queue at the edge at which the core performs the write. Its order against beats transferred during the register access is declared free (Memory BIST).
     - ``+test=bist``
   * - SR-12
     - A second CTRL write of 1 arrives during the 5,120 cycles of BIST, or a second DEBUG_ADDR write arrives while a debug read waits for an idle distributor. The interface gives no outcome, nor what STATUS bits 3 and 4 then read.
     - minor
     - A CTRL write of 1 while BIST is requested or running is ignored, and a second DEBUG_ADDR write replaces the waiting address. The STATUS bits say when they clear (interface, Registers and Requests that meet).
     - ``+test=registers``, ``+test=bist``
   * - SR-13
     - A frame of eight passes is stated as eight pass times plus the transform setup, but each later pass can read only after the previous pass's last write and the buffer change, at least five more cycles a pass, and the setup time is not given. With four lanes the 1,024 writes of a pass lie two cycles apart, so WARP_LAST - WARP_FIRST + 1 is 2,047 rather than 2,048.
     - minor
     - The frame time now includes the gap between passes, and the four-lane difference of 2,047 is stated (Passes, Pass order and throughput).
     - ``+test=rotation``, ``+test=workload``
   * - SR-14
     - The sink holds ``result_ready`` low while odometry follows a path request. The design specification starts the warp once the result is in the result buffer, but the interface says that the result leaves before the warp starts.
     - minor
     - The result is computed on the grid before the warp and may leave after the warp has started, in both documents (Frame operation, interface Requests that meet).
     - ``+test=ordering``
   * - SR-15
     - The plan puts integration, query, control and BIST in the upper strips beside the macro block. The capture registers sit in the channels, so the path from a capture register through the bypass multiplexer and saturating add to M crosses about 100 um; the first placement with that fence missed setup by 16.8 ps on it.
     - serious
     - These units are placed unfenced beside the channels, and the upper strips stay sparse (Floorplan, Partition).
     - floorplan check, placed timing
