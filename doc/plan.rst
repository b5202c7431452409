=====================================
Pitlochry-OGM design specification
=====================================

Pitlochry-OGM keeps the ego-motion occupancy volume of a truck surround-perception SoC.
It holds a vehicle-centred grid of 128 by 64 columns at 0.25 m, each split into eight 0.5 m height slices, and each slice cell holds an 8-bit saturating log-odds.
Every frame the block warps the grid by the odometry delta with bilinear interpolation, integrates stereo evidence, and reports the lowest occupied slice along a predicted swept path.
It is built in ASAP7 for 1.0 GHz as eight identical slice partitions (``ogm_slice``) around a shared top (``ogm``).
Partition n holds height slice n of every column.

The ports, the register map and the order of requests that meet on one address are given in the interface specification (doc/interface.rst).
This document gives the function, the numeric formats, the structure, the clocking and the floorplan.

Grid and storage
================

Coordinates
-----------

A column is addressed by x (0 to 127, along the vehicle, forward is +x) and y (0 to 63, lateral).
The centre of cell (x, y) lies at position (x, y) in cell units.
The vehicle reference point, about which the grid rotates, is the position c = (64, 32).

A row is one value of y.
A word is the eight cells of one row at x = 8w to 8w+7, so a row holds 16 words and the word index is w = x[6:3].
Cell x[2:0] of a word occupies bits 8·x[2:0]+7 to 8·x[2:0] of the 64-bit word.

Cell values
-----------

A cell is a signed 8-bit two's complement log-odds, -128 to 127.
Zero means unknown, and it is the value after the clear pass and the value of every source outside the grid.
Every value that the block writes into a cell is clamped to the saturation limits ``sat_min`` and ``sat_max`` of the SATURATION register::

    clamp(v) = sat_min   if v < sat_min
               sat_max   else if v > sat_max
               v         otherwise

A cell is occupied when its value is greater than the signed THRESHOLD register.

Banks and buffers
-----------------

A buffer is four banks, selected by the row parity y[0] and the word parity w[0].
Bank b = 2·y[0] + w[0] holds the word (y, w) at address {y[5:1], w[3:1]} (8 bits, 256 words).
Every 2 x 2 window of adjacent rows and adjacent words therefore lies in four different banks and is read in one cycle.

Each partition has two buffers (ping-pong), buffer 0 and buffer 1, so eight macros, and the design has 64.
The active buffer holds the grid.
A warp pass reads the active buffer and writes the other one, and then the two exchange roles.

The macro is the platform's ``fakeram_256x64``: one read/write port, no write mask, 218 ps clock to output, a typical view only.
It stands behind the wrapper ``ogm_sram``, which gates the macro's clock with the chip enable through the library's ICGx1 cell, so an idle macro draws leakage only.
While ``scan_en`` is high the wrapper holds the macro's chip enable low, so shifting never writes the grid.
A macro without a write mask writes its whole word, so every cell update is a read-modify-write of its word.
A read returns the word as it was before a write at the same edge; the block never reads and writes one bank at the same edge.

Clear pass
----------

After ``rst_n`` is released each partition makes buffer 0 active and writes zeros to its four banks, one address of all four banks each cycle (256 cycles).
Buffer 1 needs no clear, because a warp pass writes all 1,024 of its words before they are read.
No streaming port is ready until the clear pass has ended.
The clear pass accesses four macros in a cycle, below the warp pass's five.

Frame operation
===============

Transfers on the four streaming ports are valid/ready.
A frame is an odometry transfer followed by any number of evidence and path-request transfers.

1. When odometry is transferred, every evidence beat and path request transferred before it is completed first: all its updates are written back, all its queries are answered, and the result of every such path request is computed and waits in the result queue (it may leave after the warp has started). The transform setup starts when the distributor takes the odometry, after all of them have been issued.
2. The warp passes run. In each pass every partition reads a 2 x 2-word window of its active buffer and writes one word of the other buffer per word slot, and at the end of the pass the active buffer changes in every partition.
3. Integration and queries run until the next odometry transfer. Evidence and path requests transferred in the same cycle as the odometry, or later, are applied to the warped grid.

Transfer events from the four ports reach the update distributor at the spine centre through the same number of register stages, so they arrive there in transfer order.
Events of one cycle are ordered odometry first, then evidence, then the path request.
The distributor keeps that order in an order queue beside its data queues and carries out one event at a time in that order, so a path request starts only after every evidence beat transferred before it, or in its cycle, has been issued.

All eight partitions execute the same operation on the same address in the same cycle; only the data differ (the evidence delta and the slice contents).
Bank conflicts are therefore the same in every partition, the top schedules the banks, and the partitions never stall.
No ready signal crosses the spine.

Warp
====

Transform
---------

The odometry word carries dx and dy, signed with 8 fraction bits in cell units (1/256 cell, about 1 mm, range ±128 cells), and dtheta, signed in units of 2^-16 rad (range ±0.5 rad).
The warped grid is::

    G_new(p) = G_old(c + R(dtheta)·(p - c) + (dx, dy))

where R is the rotation matrix [[cos, -sin], [sin, cos]].
A source position outside the grid reads as zero.

Passes
------

One pass rotates by at most 4,096 units (0.0625 rad, 3.58 degrees).
The lanes of a word spread over rows by up to 3.5·sin(angle) cells about the word's centre, and the window holds two rows, so the rotation that one pass can apply with an error under a quarter cell is 4.09 degrees.
A larger rotation is applied as N passes of equal angle::

    N   = max(1, ceil(|dtheta| / 4096))          (1 to 8; N = 8 for |dtheta| above 28,672)
    phi = dtheta / N, truncated toward zero

The first pass applies the translation and the rotation phi; the later passes rotate by phi only.
The first pass reads the original grid, so the translation is taken in the original frame.
The result of a frame is defined as the N passes applied in turn, each by the pass formulas below with zero outside the grid.
Their source positions compose to c + R(N·phi)(p - c) + (dx, dy), the one-step transform up to the truncation of phi, but the values do not: each pass interpolates again, and a cell whose source in an intermediate pass falls outside the grid reads zero even where its one-step source lies inside.
The reference model therefore runs the passes as the hardware does.
A frame of N passes takes N pass times, a gap of 14 cycles between passes for the last write and the buffer change, and the transform setup, which starts when the distributor takes the odometry (on an idle block the first destination write follows the odometry transfer by 78 cycles).

Sine and cosine
---------------

The transform setup (``ogm_xform``) computes, with one shared multiplier, in integers with arithmetic (flooring) right shifts::

    p2    = (phi·phi) >> 16
    cos_q = 65536 - (p2 >> 1)
    p3    = (p2·phi) >> 16
    sin_q = phi - ((p3·10923) >> 16)

cos_q and sin_q are signed with 16 fraction bits (18 bits).
For a magnitude of phi up to 0.0625 rad the truncated series errs by less than 7e-7 for the cosine and 8e-9 for the sine, and the integer results lie within 1.0 unit of 2^-16 (cosine) and 1.2 units (sine) of the true values.

Source positions
----------------

Positions are signed with 16 fraction bits (Q10.16, 26 bits).
For the pass, the source of output cell (0, 0) is::

    origin_x = 64·2^16 - 64·cos_q + 32·sin_q + (dx << 8)
    origin_y = 32·2^16 - 64·sin_q - 32·cos_q + (dy << 8)

with dx and dy taken as zero in every pass but the first.
The source of lane 0 of output word (y, w) and of lane i are exact integer sums::

    sx(w, y) = origin_x + 8·w·cos_q - y·sin_q
    sy(w, y) = origin_y + 8·w·sin_q + y·cos_q
    sx_i = sx + i·cos_q
    sy_i = sy + i·sin_q

An implementation may accumulate these sums in any order, since they are exact.

Window
------

For output word (y, w) the window is rows r and r+1 and words v and v+1::

    v = (sx >> 16) >> 3              (the word of lane 0's integer x)
    r = (2·sy + 7·sin_q) >> 17       (the integer row of the word's centre, lane 3.5)

Lane i of the word has the integer position (ax, ay) = (sx_i >> 16, sy_i >> 16) and the weights fx = sx_i[15:12] and fy = sy_i[15:12] (4 bits, sixteenths of a cell).
Since 0.99 < cos_q/2^16 ≤ 1, column ax - 8v lies between 0 and 14, so both x neighbours are in the window.
A lane whose rows fall outside r and r+1 uses the nearest window row::

    ay = r       : rows r and r+1, weight fy' = fy
    ay < r       : row r alone,    fy' = 0
    ay > r       : row r+1 alone,  fy' = 16

A window cell outside the grid (row outside 0 to 63 or word outside 0 to 15) reads as zero, and its bank is not accessed.

Interpolation
-------------

With a = G(ax, top), b = G(ax+1, top), c = G(ax, bottom) and d = G(ax+1, bottom), where top and bottom are rows r and r+1 (or the single row that the window rule gives)::

    h_top = a·(16 - fx) + b·fx                     (signed, 13 bits)
    h_bot = c·(16 - fx) + d·fx
    s     = h_top·(16 - fy') + h_bot·fy'           (signed, 18 bits)
    out   = clamp((s + 128) >> 8)

Pass order and throughput
-------------------------

A pass writes the 1,024 words in order, y from 0 to 63 and within a row w from 0 to 15.
The warp engine has ``LANES`` lanes (a parameter of ``ogm_slice``, 8 or 4).
With eight lanes every word takes one cycle and a pass writes its words on 1,024 consecutive cycles.
With four lanes a word takes two cycles, a pass takes 2,048 cycles, and its writes lie two cycles apart, so WARP_LAST - WARP_FIRST + 1 is 2,047.
Every cycle of a pass reads the four window banks of the active buffer and writes at most one bank of the other buffer, so at most five macros are accessed.

Warp pipeline, one register stage each: address generation; macro access; capture of the four bank outputs beside the macros and selection of the source buffer; lane byte selection (four 16:1 byte multiplexers per lane) with the differences between neighbouring cells; the two partial sums of the bilinear form; the final sum with rounding and clamping; destination write.
The lane evaluates the interpolation in the expanded form a·256 + (b-a)·16·fx + (c-a)·16·fy' + (d-c-b+a)·fx·fy', which is equal to the nested form above in exact integers and splits evenly over two stages.
The origin sum of the window row takes one more cycle when a pass starts, so ``warp_write`` is first high in the tenth cycle after the cycle in which ``warp_start`` is high.
The bank outputs are registered before they fan out to the lanes, because the wiring from the macros across the partition does not fit in the cycle after the macro's access time.

Integration
===========

An evidence beat carries the column (x, y) and a signed 4-bit delta for each slice.
Partition n replaces its cell by clamp(cell + delta_n).
The distributor issues one operation (an update or a query) per cycle to all partitions.

Pipeline timing
---------------

Take an update that is in the partition's input register in cycle t:

- the bank captures its read address at edge t+1,
- the capture register takes the word at edge t+2,
- the modify register M takes the modified word at edge t+3,
- the bank captures the write of M at edge t+4.

Edge e is the rising edge that ends cycle e-1.
The modify stage adds the delta to the cell x[2:0] of the word and clamps it, and passes the other seven cells unchanged.
Every update writes its whole word back, whether or not the delta changes it.

Forwarding
----------

An update is in flight in the three cycles after the cycle in which it was in the input register, whatever else the distributor issued.
The registers M, W1 and W2 hold the modified words, addresses and valid bits of the updates that were in the input register one, two and three cycles before the current update's cycle; they shift every cycle, empty cycles included, so no entry survives an idle gap of three cycles or the start of a warp.

An update to a word that is in flight does not read the bank.
It takes its base word from the youngest matching entry: M (one cycle earlier), W1 (two) or W2 (three).
The loop from M through the bypass multiplexer and the saturating add back to M closes in one cycle (address compare, bypass multiplexer, saturating add); the compares against W1 and W2 are made a cycle early.

Bank schedule
-------------

The distributor knows this timing.
An update that reads (its word is not in flight) is held while its read edge would meet a write-back to the same bank, and is checked again in every cycle.
Only the update issued three cycles earlier writes at the read edge t+1, so the check is against that one update.
An update to a word in flight never conflicts.
Bursts along a row or down a column therefore run at one column a cycle.

Queries and the swept path
==========================

Path request
------------

A path request of 16 bits describes a corridor ahead of the vehicle:

============  ===========  ==============================================================
bits          field        meaning
============  ===========  ==============================================================
5:0           y0           lateral centre row at x = 64
9:6           slope        signed, rows per 8 columns
12:10         half width   W, rows on each side of the centre
15:13         length       words ahead of the vehicle minus one (1 to 8 words)
============  ===========  ==============================================================

The corridor covers the columns x = 64 to 64 + 8·(length+1) - 1, and at column x its centre row is::

    centre(x) = y0 + ((slope·(x - 64)) >> 3)

Cell (x, row) is on the path when row lies within W rows of centre(x) and 0 ≤ row ≤ 63.

Word queries
------------

The swept-path generator (``ogm_path``) turns the request into word queries (row, word, mask), for words j = 8 to 8 + length in ascending order and, within a word, for each row from max(0, min centre - W) to min(63, max centre + W) over the word's eight columns, in ascending order.
Mask bit i is set when cell (8j + i, row) is on the path; a query with an empty mask is skipped.
Each partition returns the eight occupied bits of the word.

Result
------

The slice reduction (``ogm_reduce``) ANDs each partition's occupied bits with the mask.
Over all queries of the request it keeps:

- found: some path cell is occupied in some slice,
- lowest: the lowest slice index n with an occupied path cell,
- nearest: the occupied path cell (in any slice) with the smallest x, and of those the smallest row.

The result word is {found, lowest[2:0], nearest row[5:0], nearest x - 64 [5:0]}, and all zero when nothing is found.

Latency
-------

Query latency from issue in the top to the reduction, without contention: issue register, partition input register, macro access, capture, threshold and output register, reduction input register, reduction: 6 cycles.
The requirement allows 9; the plan keeps room for one retiming register in each direction of the spine.
On an idle block a path request is answered 14 cycles after its transfer, plus one cycle for each word of its corridor and one for each word query.
Under load the rate of queries is free.

A query reads the bank at edge t+1 like an update, so it is held while an update to the same word is in flight or while its read edge meets a write-back to its bank.
It therefore always sees every update issued before it.

Debug read
----------

A write to the DEBUG_ADDR register reads one column through the query path in raw mode, in which each partition returns the byte of the addressed cell instead of occupied bits.
The distributor issues the debug read when it is idle (clear pass ended, no event queued, no warp, no BIST, and no update or query in flight), and DEBUG_DATA0 and DEBUG_DATA1 then hold the eight slices.
A DEBUG_ADDR write while a debug read waits replaces its address, and one read is made.

Memory BIST
===========

A write of 1 to CTRL bit 0 requests BIST.
The request enters the order queue at the clk edge at which the core performs the write, and the distributor takes it in that order, as for odometry: every transfer accepted before it and any warp are completed first, and transfers accepted after it wait.
Its order against beats transferred between ``reg_req`` rising and ``reg_ack`` rising is free.
BIST starts only after the clear pass has ended, and a request while BIST is requested or running is ignored.
It then issues nothing to the partitions until every partition reports done; transfers are still accepted while the queues have room, with ready controlled by the same credits.

Each partition runs March C- on buffer 0 and then on buffer 1, four banks in parallel through the same source-buffer selection that the warp uses, with all-zero and all-one words::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Each element step is one cycle, so a buffer takes 10 x 256 = 2,560 cycles and BIST 5,120.
A read that differs from the expected word in any bit sets the partition's fail flag.
BIST ends with both buffers at zero and buffer 0 active, so it also clears the grid.
It accesses four macros in a cycle.

Structure
=========

Units
-----

============  ===================  ===================================================================
level         module               function
============  ===================  ===================================================================
partition     ogm_slice            partition top, pin registers
partition     ogm_warp             source addressing, window selection, output word
partition     ogm_warp_lane        byte selection, bilinear interpolation, rounding and clamping
partition     ogm_integ            read-modify-write of one cell a cycle, forwarding, saturating add
partition     ogm_query            word read, threshold to occupied bits, raw debug read
partition     ogm_banks            ownership of the eight banks, read capture registers
partition     ogm_bist             March C- on one buffer at a time
partition     ogm_slice_ctrl       active buffer, clear pass, warp sequencing
top           ogm                  top, port registers, eight ogm_slice instances
top           ogm_xform            odometry to pass count, sine, cosine and origin
top           ogm_distrib          event order, queues, credits, bank scheduler, broadcast
top           ogm_path             path request to word queries with masks
top           ogm_reduce           lowest occupied slice and nearest cell, result output
top           ogm_regs             register file in the core clock domain
top           ogm_reg_cdc          request/acknowledge port in the register clock domain
top           ogm_test             scan clock controllers, capture enables
top           ogm_occ              scan clock controller for one functional clock
both          ogm_sram             macro wrapper with clock gate
both          ogm_clock_gate       ICGx1 clock gate
both          ogm_clock_mux        clock multiplexer cell
both          ogm_sync             two-flop synchronizer
============  ===================  ===================================================================

Partition interface
-------------------

Every partition input is registered at the partition's pins and every output comes from a register, except ``clk``, ``scan_en`` and ``scan_in``.
``scan_en`` is buffered straight to the scan flops, the clock gates and the SRAM wrappers, because a pin register would hold its old value into the first capture or shift edge.

=================  ======  ===========  ===========================================================
port               dir     width        meaning
=================  ======  ===========  ===========================================================
clk                in      1            core clock (``scan_clk`` in shift mode)
rst_n              in      1            synchronous reset, active low
upd_valid          in      1            an update is issued
upd_x, upd_y       in      7, 6         column of the update
upd_delta          in      4            signed delta of this partition's slice
qry_valid          in      1            a query is issued
qry_row, qry_word  in      6, 4         word of the query
qry_raw            in      1            raw debug read: return the byte of cell qry_col
qry_col            in      3            cell of the raw read
qry_occ            out     8            occupied bits (or the raw byte)
qry_occ_valid      out     1            qry_occ is valid, four cycles after qry_valid at the pins
warp_start         in      1            start one warp pass with the parameters below
warp_origin_x/y    in      26, 26       origin_x and origin_y, held during the pass
warp_cos/sin       in      18, 18       cos_q and sin_q, held during the pass
warp_write         out     1            copy of the destination write enable, high in the cycle before each
                                        edge at which the pass writes a word
warp_done          out     1            one-cycle pulse after the pass's last write and the buffer change
clear_done         out     1            high from 258 cycles after rst_n is released at the pins
                                        until the next reset
cfg_threshold      in      8            THRESHOLD
cfg_sat_min/max    in      8, 8         saturation limits
bist_start         in      1            start BIST
bist_done          out     1            high from 5,124 cycles after bist_start to the next start or
                                        reset
bist_fail          out     1            a read differed; valid while bist_done is high
scan_en            in      1            scan shift enable
scan_in, scan_out  in/out  2, 2         two scan chains
=================  ======  ===========  ===========================================================

At most one of upd_valid and qry_valid is high in a cycle, and neither is high during a warp pass, BIST or the clear pass.
warp_start and bist_start come at least five cycles after the last upd_valid or qry_valid.
An update, query or warp write within three cycles of a change of cfg_threshold, cfg_sat_min or cfg_sat_max may use either value.
The warp parameters at the pins lie in the range that the transform setup produces: 0 < warp_cos ≤ 65,536 and the magnitude of warp_sin at most 4,096.
The partition relies on it, keeping lane x positions modulo 2^20 and comparing window rows modulo 8.
The clear pass is run by the BIST engine as its first March element (up, write 0) on buffer 0.

Clocks and modes
================

=========  ===================================  ========  =========================================
clock      port                                 period    domain
=========  ===================================  ========  =========================================
clk        ``clk``                              1.0 ns    core, both levels
reg_clk    ``reg_clk``                          5.0 ns    register port side of the top, asynchronous to clk
scan_clk   ``scan_clk`` (top), ``clk`` (part.)  10.0 ns   every register in shift mode
=========  ===================================  ========  =========================================

Uncertainty is 30 ps for setup and 10 ps for hold on every clock, with 5% OCV derates on cells and nets, and 10% on the macros, whose view is typical only.
Timing results that rest on the macro's typical view are estimates.

The sign-off modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift`` (``test_mode`` 1, ``scan_en`` 1).
In ``shift`` the clock at the partition's ``clk`` pin is ``scan_clk``.
At the top, ``shift`` also defines ``clk`` and ``reg_clk``, which then reach only the scan clock controllers' own registers.
No generated clocks are created; the scan clock controllers are traversed by case analysis.

Each functional clock passes through a scan clock controller (``ogm_occ``) built as in the reference document "On-chip Clock Controller" (section "OCC structure"), with the library's ICGx1 gate in place of the plain gate.
In functional mode the controller passes the functional clock; in shift it passes ``scan_clk``; in capture a shift register in the functional domain opens the gate for one pulse (``test_atspeed`` 0) or two at-speed pulses (``test_atspeed`` 1).
Each controller also has a capture enable, a scan register clocked by ``scan_clk`` that is loaded during shift and holds its value through capture.
A pattern enables one domain only, so no capture launches data from one domain into the other on the same capture; the crossings between clk and reg_clk are then never timed by a capture.

Functional clock gates (warp lanes, integration, BIST, transform setup) are ``ogm_clock_gate`` instances whose test enable is ``scan_en``.

Clock trees
-----------

Each level's tree is built by the flow's clock tree step and balanced at SS on placement estimates; every figure of the built trees is in doc/integration.rst with its run.

In the partition the tree starts at the ``clk`` pin, and each SRAM's clock pin sits alone behind its wrapper's clock gate.
The partition's views carry its registers' mean insertion at each corner, which the top's tree balances against.

At the top, ``clk`` enters at the south edge centre and passes the core controller before its tree; the tree's delay chains are trimmed until the top's own registers come, on average, as long after the partitions' ``clk`` pins as the partitions' registers do.
Each leaf buffer stands at its registers, no leaf spans more than 24 um, and a tree wire longer than 70 um gets a repeater halfway.
The port registers (every register on a path from or to a port) sit at the west and east ends of the spine and at the south edge, at the ends of the tree's longest branches, where wire delay, nearly the same at every corner, would outweigh cell delay, which is about 1.7 times slower at SS than at FF.
Each of their leaves is fed by a designed branch: from a tap on the leaf's own path up the tree, with a BUFx12 at the tap and then every 90 um at most along the spine and channels; the first branch from a tap is its trunk, and the other leaves on that tap hang on the trunk repeater nearest them.
The tap, and where the registers come early a few more repeaters, are chosen so that the port registers come nearest the mean arrival of ``clk``'s registers at SS and FF together.
The register port side's tree, after the register controller, is delayed by a chain of buffers to the core's mean arrival, so that shift mode, which clocks both sides from ``scan_clk``, has no skew between them.

Resets
------

Both resets are active low and synchronous to their own clock, because no ASAP7 scan flop has an asynchronous reset, and each clock runs while its reset is asserted.
``rst_n`` is registered at the top's port and again at each partition's pins, so a partition enters and leaves reset two cycles after the top.
The register-side scan clock controller takes ``rst_n`` through a register on ``clk`` and a two-flop synchronizer on ``reg_clk``, so that its crossing starts at a register.
The tester holds ``rst_n`` high while ``scan_en`` is high, and the shift-mode constraints hold it there by case analysis.
Their minimum lengths and what each does alone are in the interface specification.

Scan
----

Full scan with SDFH flops.
Each partition has two chains; the top has 16, chains 2n and 2n+1 pass through partition n, and the top's own registers are spread over all 16 at their heads.
A lockup latch stands where a chain leaves the top for a partition.
No chain ends on a synchronizer's first stage.
Until insertion the scan outputs are tied low.

The flops are swapped for SDFH after the floorplan and stitched by location after global placement.
SDFH has only QN, so every flop inverts the shifted data.
In each partition the west half of the flops forms chain 0 and the east half chain 1.

At the top, each register belongs to the segment of the controller that clocks it while shifting: the register port side, the core, or the two capture-enable and capture-start registers that run on ``scan_clk`` itself.
A chain holds, in order, its share of the core segment, of the register port side and of the ``scan_clk`` registers, then its partition's chain.
Starting with the core registers lets ``scan_in``, which the functional constraints give against ``clk``, meet a ``clk`` register first.
A lockup latch (DLLx1, open while its clock is low) follows the last register of every segment, clocked from that register's own clock pin, because the next segment or the partition is clocked from another branch of the tree.
The controllers' pulse shift registers, the register-side reset synchronizer and the ``clk`` register ahead of it run on the raw functional clocks, which are not ``scan_clk`` while shifting, so they are not scan flops (13 registers).


Floorplan
=========

Partition
---------

The partition is drawn for the north row (R0); the south row is mirrored about x (MX), so its pins also face the spine.
The core is a rectangle near 1.6:1, sized from the first synthesis so that cells, taps and macros fill 53% of it.

The eight macros form a block of two rows of four, flush with the north core edge and centred.
In each row, buffer 0 bank k (MY) and buffer 1 bank k (R0) face each other across a channel of at least 14 um, so that the macros' pins (all on the left edge, M4) face the channel and its rows get taps.
Each channel holds the capture registers of its banks, the 2:1 selection of the source buffer and the hold buffers of the macro inputs, so 64 bits leave each pair toward the lanes.

Below the block a full-width band holds the warp lanes, which also take the lower part of the two strips beside the block.
Integration, query, control and BIST sit in the lower strips beside the channels, close to the capture registers that feed them, and are not fenced.
The upper strips stay sparse: a first placement that fenced these units there put about 100 um of wire into the one-cycle path from a capture register to the modify register M and missed setup by 17 ps.
The pin registers lie along the south edge.
No region is planned above 60% cell density; the floorplan script states each region's area.

All signal pins lie on the south edge on M5.
Signals and supply use M1 to M6, and three horizontal bands covering a third of the partition height are kept free on M6 for the top's buses.
Supply: M1 rails, M5 and M6 straps over the whole partition, and the M6 straps outside the reserved bands are the supply pins.

Top
---

Two rows of four partitions stand around a horizontal spine, at a pitch of about 195 um, with channels between partitions and margins at the die edge of at most 12 um and a spine of about 12 um.
The bank scheduler, path generator, reduction and register file sit at the spine centre, so that every partition is within about 380 um of them.
The evidence input register sits at the west end of the spine, the odometry, path and result registers at the east end, and the register port, test access and clock entry at the south edge centre, joined to the spine through the central channel.
Top signals use M2 to M7 (M7 crosses the array, M6 only in the reserved bands).
M8 and M9 carry the power mesh from the bumps, on a 50 um grid over the whole outline, alternating VDD and VSS; M7 straps drop onto the partitions' M6 supply pins.

Power and IR drop
=================

The peak load is the warp pass: each partition reads four macros and writes one in every cycle, so its macros take 5 x 3.5 + 3 x 0.1 = 17.8 mW.
Static drop must stay within 3% of the supply on each rail in every instance at 1.25 times that power.
Drop is linear in current, so at the workload's own power the limit is 3% / 1.25 = 2.4%, shared as 1.8% for the top (bumps to partition pins) and 0.6% for the partition (its pins to its cells).
Sign-off takes power over the warp pass only, between the bench's FIGURE lines ``warp_start_ns`` and ``warp_end_ns``, since the rest of the workload would lower the power and hide drop.

With the macro clock gated, the Liberty view gives an accessed macro 2.82 mW and an idle one 0.13 mW at 1 GHz.
The partition's limits add 0.68 mW to every macro, so an accessed macro counts 3.5 mW and an idle one 0.81 mW, and a partition's macros count 19.9 mW in the warp pass, 2.1 mW above the requirement's figure.
The project's own per-instance maps put 3.5 mW on the five accessed macros and 0.1 mW on the others, and add each instance's top-level drop to the partition's own.

Sizes
=====

=====================================  ===========  =================================================
item                                   estimate     basis
=====================================  ===========  =================================================
partition cells                        27,000       requirement; LANES sets it
partition macro area                   5,618 um2    8 x 16.72 x 42.0 um
top cells of its own                   14,000       requirement
warp pass                              1,024 cyc.   LANES = 8 (2,048 with 4)
=====================================  ===========  =================================================

The locked limits give ``cells`` as 27,000 for the partition and 14,000 for the top, the requirement's estimates, and the size check holds each synthesized netlist to 1.5 times those figures (40,500 and 21,000), buffers and ties aside.

RTL freeze
==========

The RTL is frozen at commit ce3e384, the last change that the routed runs and sign-off of both levels called for (gate simulation from random starts).
A later change to rtl/ needs a reason from a report, a review or a failing test, named in its commit.

Changes after the freeze:

=========  ==========================================================================================
commit     reason
=========  ==========================================================================================
0412c66    gate simulation of the final top failed from seed3: the checkers armed on a one-cycle
           pulse of the partitions' reset from the top's random reset pipeline
5380f63    sign-off slack: ``rst_n`` crossed into the reg_clk reset synchronizer from the pin, whose
           budget alone used most of the 1 ns crossing bound (-469 ps at SS)
=========  ==========================================================================================
