=========================
Pitlochry-OGM interface
=========================

This is what the block shows at its ports and registers.
The function behind it (formats of the grid, warp, integration and swept path) is given in the design specification (doc/plan.rst); a testbench is written from the two documents.

Ports
=====

All streaming ports belong to ``clk``.
Budgets are counted from the clock arrival at the top's register nearest the mean arrival of the top's own registers, at each corner.
The partitions' registers do not count towards that mean, in the sign-off SDC (where the partitions are timing views) and in flat timing alike.
The top's clock tree is balanced so that the top's registers and the partitions' registers share one mean arrival at the slow corner.

===============  =====  =====  =============  ===========================================================
port             dir    width  budget         meaning
===============  =====  =====  =============  ===========================================================
clk              in     1                     core clock, 1.0 ns
rst_n            in     1      500 ps         core reset, active low, synchronous to clk
reg_clk          in     1                     register port clock, 5.0 ns or slower, asynchronous to
                                              clk; it may stop between accesses while both resets are
                                              high
reg_rst_n        in     1      2 ns           register port reset, active low, synchronous to reg_clk
stereo_valid     in     1      400 ps         evidence beat offered
stereo_ready     out    1      400 ps         evidence beat accepted when valid is high
stereo_data      in     45     400 ps         evidence beat
odom_valid       in     1      550 ps         odometry offered
odom_ready       out    1      550 ps
odom_data        in     48     550 ps         odometry
path_valid       in     1      450 ps         path request offered
path_ready       out    1      450 ps
path_data        in     16     450 ps         path request
result_valid     out    1      500 ps         result offered
result_ready     in     1      500 ps
result_data      out    16     500 ps         result
reg_req          in     1      2 ns           register request (four-phase)
reg_write        in     1      2 ns           1 for a write
reg_addr         in     8      2 ns           register index
reg_wdata        in     32     2 ns           write data
reg_ack          out    1      2 ns           register acknowledge
reg_rdata        out    32     2 ns           read data, valid while reg_ack is high after a read
scan_clk         in     1                     scan clock, 10 ns
test_mode        in     1      500 ps         1 in every test mode
scan_en          in     1      500 ps         1 while shifting
test_atspeed     in     1      500 ps         1 for two at-speed capture pulses
scan_in          in     16     2 ns (shift)   scan chain inputs
scan_out         out    16     2 ns (shift)   scan chain outputs
===============  =====  =====  =============  ===========================================================

A transfer happens on a rising edge of clk at which both valid and ready are high.
Every ready output and ``result_valid`` is driven by a register at its port, and a ready is a credit: it is high only while the queue behind it has room for every beat that can still be in flight.
No ready output depends on a valid input in the same cycle.
A source may hold valid high with changing data only after a transfer; the block does not require valid to stay high.

Data formats
------------

=============  ============  =========================================================
port           bits          field
=============  ============  =========================================================
stereo_data    6:0           x
               12:7          y
               16+4n:13+4n   signed delta for slice n (n = 0 to 7)
odom_data      15:0          dx, signed, 1/256 cell
               31:16         dy, signed, 1/256 cell
               47:32         dtheta, signed, 2^-16 rad
path_data      5:0           y0
               9:6           slope, signed, rows per 8 columns
               12:10         half width in rows
               15:13         length in words, minus one
result_data    5:0           x - 64 of the nearest occupied path cell
               11:6          row of the nearest occupied path cell
               14:12         lowest occupied slice on the path
               15            found
=============  ============  =========================================================

The specification gives the meaning of each field.
Results leave in the order of their path requests.

Register port
=============

The register port is a four-phase handshake in the reg_clk domain.
The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises.
The block performs the access in the core domain and raises ``reg_ack``; for a read, ``reg_rdata`` holds the data while ``reg_ack`` is high.
The requester then lowers ``reg_req``, and the block lowers ``reg_ack``.
The next request may start once ``reg_ack`` is low.
``reg_req`` is synchronized into clk and the acknowledge back into reg_clk, and every ``reg_*`` port is sampled or driven by a reg_clk register.
``reg_ack`` rises at the third to fifth reg_clk edge after the first edge that samples ``reg_req`` high.

Registers
---------

=======  ============  ====  ===========  =============================================================
index    name          kind  reset        fields
=======  ============  ====  ===========  =============================================================
0x00     ID            RO    0x4F474D31   identification
0x01     CTRL          WO    0            bit 0: write 1 to request BIST; reads 0
0x02     STATUS        RO    0            bit 0 ready (clear pass ended), bit 1 warp active (from the
                                          distributor taking the odometry to the end of the frame's last
                                          pass), bit 2 BIST requested or running, bit 3 BIST done (cleared
                                          by the CTRL write that requests BIST), bit 4 debug read done
                                          (cleared by a DEBUG_ADDR write), bits 15:8 BIST fail of
                                          partition 0 to 7 (valid while bit 3 is 1)
0x03     THRESHOLD     RW    0            bits 7:0 signed occupancy threshold
0x04     SATURATION    RW    0x7F80       bits 7:0 signed sat_min, bits 15:8 signed sat_max
0x05     FRAMES        RO    0            odometry transfers whose warp has ended
0x06     CYCLE         RO    0            clk cycles since rst_n was last released
0x07     WARP_FIRST    RO    0            CYCLE at the first destination write of the last frame whose
                                          warp has ended (updated with FRAMES)
0x08     WARP_LAST     RO    0            CYCLE at the last destination write of the last frame whose
                                          warp has ended (updated with FRAMES)
0x09     DEBUG_ADDR    RW    0            bits 6:0 x, bits 13:8 y; a write starts a debug read
0x0A     DEBUG_DATA0   RO    0            cells of slices 0 to 3 of the last debug read, slice n at bits 8n+7:8n
0x0B     DEBUG_DATA1   RO    0            cells of slices 4 to 7, slice n at bits 8(n-4)+7:8(n-4)
other                  --                 reads 0, writes are ignored
=======  ============  ====  ===========  =============================================================

Unused bits read 0.
A frame's warp cycles are WARP_LAST - WARP_FIRST + 1: 1,024 for a one-pass frame with eight lanes, and N·1,024 + 14·(N - 1) for a frame of N passes.
CYCLE counts the rising edges of clk after the first edge at which ``rst_n`` is sampled high, so the edge of CYCLE value k is at the time of that edge plus k periods.

A write to THRESHOLD or SATURATION takes effect between ``reg_req`` rising and eight clk cycles after ``reg_ack`` rises.
An update or query issued in that time may use either value.

Requests that meet
==================

On one address or resource the outcome is as follows.

==========================================================  ==================================================================
case                                                        outcome
==========================================================  ==================================================================
odometry and evidence in the same cycle                     the evidence is applied after the warp
odometry and a path request in the same cycle               the path is queried on the warped grid
evidence transferred one or more cycles before odometry     applied before the warp, and warped with the grid
path request before odometry, warp arriving mid-request     every query of the request reads the grid before the warp; its result
                                                            is computed before the warp starts and may leave after it
evidence and a path request in the same cycle               the evidence is applied before the path's queries
evidence transferred before a path request                  applied before the path's queries, however long it waited
evidence transferred after a path request                   applied after all the path's queries
updates to one word at distances 1, 2, 3 and 4 cycles       every update is applied, in transfer order
two updates to one cell                                     both deltas are applied, each clamped, in transfer order
update and query to one word                                the query sees every update transferred before it
update whose read meets a write-back on its bank            the update waits; the result is the same as without the wait
BIST request with transfers accepted                        accepted transfers complete first, then BIST; transfers arriving
                                                            during BIST wait in the queues; afterwards they act on the cleared
                                                            grid
BIST request during a warp                                  the warp completes first
debug read with traffic                                     the read waits until the distributor is idle and sees every
                                                            transfer made before ``reg_req`` rose; its order against later
                                                            transfers is free
second DEBUG_ADDR write while a debug read waits            the address is replaced and one read is made
CTRL write of 1 while BIST is requested or running          ignored
BIST request during the clear pass                          BIST starts after the clear pass
two odometry transfers back to back                         two frames, in order
==========================================================  ==================================================================

Resets
======

================  =======================  ===================================================================
reset             minimum length           what a reset of this domain alone does
================  =======================  ===================================================================
rst_n             16 clk cycles and two    clears the core: queues, distributor, partitions' pipelines, the
                  reg_clk cycles           register file and the clock controllers' shift registers; the grid
                                           is then cleared by the clear pass (256 cycles after the reset
                                           reaches the partitions). The register handshake is not reset.
reg_rst_n         8 reg_clk cycles         clears the register port's handshake on both sides: ``reg_ack`` low,
                                           any request it holds dropped. The register file and the rest of
                                           the core are not reset.
================  =======================  ===================================================================

The minimum length covers the pin and distribution registers of rst_n (two stages into the partitions), the two-flop synchronizers of the register handshake, the reg_clk synchronizer through which rst_n reaches the register-side scan clock controller, and the deepest pipeline that a reset clears.

Every streaming ready and ``result_valid`` is low from the first clk edge at which ``rst_n`` is sampled low until the clear pass has ended.
A transfer at that edge is discarded by the reset, and a result offered then is withdrawn.
STATUS bit 0 reads 1 from the end of the clear pass.

The core side of the register handshake (its request synchronizer and acknowledge flag) is reset by ``reg_rst_n``, synchronized into clk, and not by ``rst_n``.
A register access during a reset therefore behaves as follows:

- A request raised while ``rst_n`` is low, or pending when it falls, waits and is performed after ``rst_n`` is released, and ``reg_ack`` follows once.
- A write performed before ``rst_n`` falls is acknowledged once, and the reset then clears its effect.
- While ``reg_rst_n`` is low no request is taken, and ``reg_ack`` is low from the second reg_clk edge that samples it low. The core's acknowledge flag is cleared. An access that the core has already performed stays performed. After the release, a request still held high is performed as a new access.

Both resets may be asserted together in any order; once both have been released for their minimum lengths, the block behaves as after power-up.
