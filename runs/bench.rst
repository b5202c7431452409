===========================
Bench, coverage and mutants
===========================

The bench and the function checks were last run by ``make signoff`` on the RTL of commit 5380f63, the current RTL, with the bench of commit 0b04574 at the top (runs/make_signoff_capture.rst).
That bench adds the ``capture`` run (below) to the lane sweep's; the partition's runs do not include it.
The partition is tested where it stands, through the top's bench (instances ``dut.u_slice0`` to ``dut.u_slice7``).
Since commit 1064440 the partition's configuration also has a bench of the partition alone (tests/ogm_slice_tb.sv, below), which counts for the partition's coverage and mutants but not at a release.

======================  ============  =============  ==============================================
check                   ogm           ogm_slice      note
======================  ============  =============  ==============================================
bench                   17 of 17      14 of 14       twelve runs at the top, eleven at the partition
coverage                pass          pass           lines and branches at least 90%
mutants                 pass          pass           survivors below
gatesim                 24 of 24      22 of 22       synthesized and final netlists
======================  ============  =============  ==============================================

The workload run printed::

    FIGURE warp_start_ns 4905.500
    FIGURE warp_end_ns 5928.500
    FIGURE integrate_cycles 1024

and ``bench_warp_cycles=1024``.

=========  ===================================  ==========  =========================  =====================
level      folder                               bench       all                        control
=========  ===================================  ==========  =========================  =====================
ogm        build/signoff/ogm                    17 of 17    27 of 30, 90.0 %           19 of 20, 95 %
ogm_slice  build/signoff/ogm_slice              14 of 14    29 of 30, 96.7 %           17 of 20, 85 %
=========  ===================================  ==========  =========================  =====================

The command's summary lines (``make signoff``, the two runs)::

    PASS  bench        17 of 17 items passed, 486 s      (ogm)
    PASS  gatesim      24 of 24 items passed, 719 s
    PASS  coverage     3 of 3 items passed, 677 s
    PASS  mutants      2 of 2 items passed, 1603 s
    PASS  bench        14 of 14 items passed, 1501 s     (ogm_slice)
    PASS  coverage     3 of 3 items passed, 1783 s
    PASS  gatesim      22 of 22 items passed, 1981 s
    PASS  mutants      2 of 2 items passed, 2106 s

The times are those at which each check ended within its run, whose checks run side by side.

Coverage at the top is 100 % of lines and 99.502 % of branches, and at the partition 100 % of both. The two branches that the top's runs miss are the ``else`` of ``if (output_free)`` in ``rtl/ogm_path.sv`` (line 102) and ``else if (next_pass)`` in ``rtl/ogm_xform.sv`` (line 100).
At the partition the command set aside eight mutants of its draw by rule, without proof, and drew others, since each changes only a RAM's idle pins, unused reads or order of words, or scan mode.

Partition bench
===============

``ogm_slice_tb`` drives one ``ogm_slice`` at its own pins and checks what the specification defines there, against a model of the partition's function: updates with clamping, the threshold and raw reads, the clear pass and BIST, and warp passes.
Every cycle it checks ``qry_occ_valid`` four cycles after ``qry_valid`` with ``qry_occ`` against the model, ``warp_write`` high for 1,024 cycles in a row followed by one ``warp_done``, ``bist_fail`` low while ``bist_done`` is high, and all five control outputs low from the second edge after ``rst_n`` is sampled low.
It issues updates and queries only where the interface's rules allow them (no update or query during a warp pass, BIST or the clear pass, and none that meets a write-back on its bank).
It has six runs (``resets``, ``bist``, ``integration``, ``warp`` and two random ones), about 0.64 ms of simulated time in all.
The first write of a pass is checked ten edges after the one that samples ``warp_start``, with ``warp_write`` high in the cycle before that edge.
``bist_fail`` is not checked at a reset, because it is defined only while ``bist_done`` is high and no input makes a macro fail in RTL.

Run ``tbx`` (``signoff run signoff/ogm_slice.toml --only lock,design,bench,mutants,coverage``, on four processors, the RTL of 1064440, 520.7 s; lock not compared in that scratch clone) gave::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        14 of 14 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 275 s
    PASS  mutants      2 of 2 items passed, 519 s
    all pass | 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    95,control,caught,ogm_slice_tb.test=resets,"rtl/ogm_bist.sv:35: '~reset_n' stuck at 0, ..."

The partition's control draw goes from 17 to 18 of 20: survivor 95 (below) is caught by the ``resets`` run, whose first error is ``ERROR at 8050.5 ns (cycle 8051): in reset: ... bist_done 1``.
The new bench was seen to fail once on a bad input, a scratch copy of the RTL with that reset term removed by hand, in which the ``resets`` run ended ``BENCH FAIL: 20 errors in test resets``; the other five runs passed on it.
Gate simulation does not run this bench, and the command's bench rules were checked on the design's own bench only, not on this one.

Exact copies
============

A step of the lane sweep (below) puts 16 to 144 of 256 on each of the four cells, so a wrong bit 0 to 3 of a cell changes the output only where the weighted sum crosses a rounding step.
With that bench one mutant of the partition's draw survived (survivor 24 in build/signoff/tbh4.slice.mutants)::

    rtl/ogm_warp_lane.sv:80: bit 0 of '{8{column[j]}} & even_rows[8*j +: 8]' stuck at 0 in 'even_left |= ...', in the logic of u_warp.g_lane[4].u_lane.even_left (Yosys's $or, pin B, bit 0 of 8)

The ``rotation`` run now follows the lane sweep with eight exact copies, one-pass translations with ``dtheta`` 0, ``dy`` 0 and ``dx`` of 0 to 7 whole cells.
Both fractions are then zero, and a lane writes the left cell of its base row unchanged, because the lane's sum is 256 times that cell plus 128.
Before each copy an even row and the odd row below it are written (rows 4 and 5 in the first step, eight rows further on in each step after it), from column 48 on and shifted by the step.
Their cells hold 85 and -86 (55 and AA), alternating along x, along y and between neighbouring slices.
Columns 48 to 63 of both rows are read after the copy.
Over the eight steps every lane takes each of the 16 cells of the row pair as its left cell, in an even and in an odd row, and every read shows each bit at 0 in one slice and at 1 in the next.
A partition mutant acts in all eight instances and is seen with both values.
A lane mutant of the top's draw lies in one instance, which holds one slice, and there each bit of a given lane, cell and row parity is seen at one value only.

The copies take 256 debug reads.
They bring the ``rotation`` run from 136 us to 190 us of simulation, and the eleven runs together from 416 us to 470 us (the top's bench check reports rtl_simulation_s 4.5 s).

The mutant was put by hand into a scratch copy of the lane module, in lane 4 of every slice with the column j chosen at run time, and the ``rotation`` run was built with Verilator against it, once with the bench of d3191d5 and once with this bench (build/tbh5_scratch):

=====================  ================================  ======================
column j               bench of d3191d5                  this bench
=====================  ================================  ======================
none                   passes                            passes
0, 6, 7, 14, 15        passes                            fails in the copies
1, 9                   fails in the lane sweep           fails in the lane sweep
2 to 5, 8, 10 to 13    fails in a later rotation case    fails in the copies
=====================  ================================  ======================

In the partition's draw the mutant is now caught, at the same read as the scratch run with j = 15 (build/signoff/tbh5.slice.mutants)::

    24,all,caught,test=rotation,rtl/ogm_warp_lane.sv:80: ...even_left...
        ERROR at 82874.3 ns (cycle 82874): column (60, 28) reads aa54aa54aa54aa54, expected aa55aa55aa55aa55

The copies were seen to fail once on a deliberately wrong expectation, in a scratch copy of the bench built with Verilator against the RTL (not committed), which flipped bit 0 of slice 0 of cell (55, 29) in the model for the reads after the fourth copy::

    ERROR at 81430.2 ns (cycle 81430): column (55, 29) reads aa55aa55aa55aa55, expected aa55aa55aa55aa54
    BENCH FAIL: 1 errors in test rotation

Register-port checks and lane sweep
===================================

A version of the bench with stricter register-port checks passed all its runs on commit c25b5fe, but six of the thirty mutants of the top's draw then survived, two more than before, both in the warp lanes::

    rtl/ogm_warp_lane.sv:82: u_slice2.u_warp.g_lane[2].u_lane.column[6] stuck at 0 in '{8{column[j]}} & odd_rows[8*j +: 8]' (bit 4 of 8)
    rtl/ogm_warp_lane.sv:26: u_slice4.u_warp.g_lane[1].u_lane.offset_x[11] stuck at 1 in 'slot_x + offset_x'

No run aimed at them: the bench caught both only in ``test=random,seed=1``, through grid content that the random register pacing then moved, and the bench went back to its earlier register checks (commit a1269ba).

The stricter checks are now back in the bench:

- ``reg_rdata`` and ``reg_ack`` hold while ``reg_req`` stays high after an acknowledge, and ``reg_ack`` never rises without a request.
- Requests start after a random delay and are held for a random time of up to three ``reg_clk`` cycles, during traffic in the ``registers`` run and in every round of the ``random`` runs.
- The readies and ``result_valid`` must be low as the first edge that samples ``rst_n`` low leaves them, where the bench allowed one more edge before. The bench now changes ``rst_n`` at a falling edge of clk (below).
- A one-pass warp writes over 1,024 cycles, or 2,047 with four lanes, and a frame of N passes over at least N times that.
- A second DEBUG_ADDR write while the first read waits for a warp replaces the address. The replacement is a column that the warp leaves different from the first address, so a read of the first address would fail.
- STATUS shows BIST requested and not done right after the CTRL write, a second CTRL write during BIST starts no second run, and a BIST request during the clear pass runs after it.
- Path requests follow updates in flight to the same words, and every rotation case reads the four grid edges.

The ``rotation`` run now starts with a lane sweep of eight one-pass translations, with ``dtheta`` 0 and whole-cell x steps of 0 to 7.
The output words 6 and 7 of a row then put every lane on each of the 16 cells of the row pair, as the left cell of its window.
Before each warp a band of four untouched rows is written with 85 and -86 (01010101 and 10101010), alternating along x and y, and complemented in the second pair of rows.
After the warp, columns 48 to 63 of the band's first and third rows are read, so every selected byte is seen with each bit at 0 and at 1.
The fractions of dx and dy put a weight of at least 16 of 256 on each of the four cells.
The low four bits of dx are ones, and those of dy alternate between zeros and ones, so a stray bit 8 to 11 of a lane's x offset, or 9 to 12 of its y offset, carries into the weight.
The sweep takes 256 debug reads. With the edge reads it brings the ``rotation`` run from 72 us to 136 us of simulation, and the eleven runs together from 333 us to 416 us (the top's bench check reports rtl_simulation_s 4.7 s).

Both warp-lane mutants are caught by the sweep in the top's draw (build/signoff/tbh4.top.mutants)::

    24,all,caught,test=rotation,rtl/ogm_warp_lane.sv:82: ...column[6] stuck at 0...
        ERROR at 34398.9 ns (cycle 34399): column (50, 34) reads 0c0c0c0c0c040c0c, expected 0c0c0c0c0c0c0c0c
    26,all,caught,test=rotation,rtl/ogm_warp_lane.sv:26: ...offset_x[11] stuck at 1...
        ERROR at 2810.7 ns (cycle 2811): column (49, 0) reads 1515151015151515, expected 1515151515151515

Each new check was seen to fail once on a deliberately wrong expectation, in a scratch copy of the bench built with Verilator against the RTL (not committed):

==================================================  =====================  ================================================================
check                                               wrong expectation      result
==================================================  =====================  ================================================================
readies low in reset                                from the first edge    ``resets``: ``ready or result_valid high in reset``, 20 errors
``reg_ack`` without a request                       ack never with one     ``registers``: ``reg_ack rises with no request``, 20 errors
read data held with ``reg_ack``                     complement of data     ``registers``: ``reg_ack or reg_rdata of register 00 changes``
one-pass warp length                                1,023 cycles           ``workload``: ``one-pass warp writes over 1024 cycles``
N-pass warp length                                  100,000 cycles more    ``rotation``: ``2-pass warp writes over 2062 cycles``
replaced debug read                                 the first address      ``registers``: ``replaced debug read of (54, 62) gives ...``
STATUS after a BIST request                         done                   ``bist``: ``STATUS 00000015 after a BIST request``
no second BIST run                                  still active           ``bist``: ``STATUS 00000019 after BIST``
BIST request during the clear pass                  at cycle 0             ``bist``: ``BIST request not made during the clear pass``
BIST after the clear pass                           100,000 cycles later   ``bist``: ``BIST done 5448 cycles after the release``
lane sweep                                          one model bit flipped  ``rotation``: ``column (50, 43) reads 0c0c0c0c0c0c0c0c``
grid edges in rotation cases                        column 0 off by one    ``rotation``: ``column (0, 20) reads 0000000000000000``
paths behind updates in flight                      threshold 100          ``forwarding``: ``result 10 is 9500, expected 0000``
==================================================  =====================  ================================================================

The two lane mutants were also put into a scratch copy of the lane module, in every slice, and the ``rotation`` run failed on each in the sweep.

The pacing draws a random number before every register access, even at a pacing of zero, so the random content of every run has moved.
All runs still pass, and at the partition one caught mutant (``rtl/ogm_warp_lane.sv:122``) is now caught by ``rotation`` instead of ``workload``.
Another, which only ``test=random,seed=3`` had caught, then survived, and the exact copies now catch it (above).

Reset edge in gate simulation
=============================

The first gate simulation of this bench at the top (build/signoff/tbh4.top.gatesim, overwritten since) failed the stricter reset check on both netlists, from every start, in the ``resets`` and ``bist`` runs, while the RTL passed::

    FAIL  gatesim      18 of 22 items passed, 323 s
    fail synth/test=resets: ... ERROR at 571.5 ns (cycle 572): ready or result_valid high in reset (stereo 0 odom 1 path 1 result 0)

The bench changed ``rst_n`` with a nonblocking assignment at a rising edge of clk, the edge at which the port monitor also counts the edges that sample it low.
Whether the monitor and the design saw the new value at that edge depended on the order in which the simulator ran them within the time step, and in the netlist builds they disagreed by one edge.
The synthesized netlist takes ``rst_n`` straight into the ready registers' data inputs, as the RTL does, so the design was not late.
``rst_n`` is now asserted and released at falling edges of clk, and the top's gate simulation then passed all 22 items (305 s) from three random starts and from all ones, on the synthesized and on the final netlist.
``rst_n`` now rises half a clk cycle later, which moves the later traffic against ``reg_clk``, so the workload's warp window starts 45 ns later than before this change (4905.5 ns against 4860.5 ns); its length is unchanged.

Capture tests
=============

The ``registers`` run ends with two capture tests in test mode, first with ``test_atspeed`` low and then with it high.
Each test leaves five different results waiting at the result port and a read of ID acknowledged, stops both clock domains by raising ``test_mode`` with ``scan_en`` low, and then makes 20 captures of 130 clk cycles each.
A capture holds ``rst_n`` low for 60 cycles, which clears the pulse shift registers of both scan clock controllers, and its release opens a capture window.
Both domains sample ``rst_n`` only on their capture pulses, after the release, so nothing else is reset.
``scan_en`` is never raised, because a shift edge would move every flop of the scan-inserted netlist, and so gate simulation runs the same steps as the RTL.

The capture enables are scan registers that only the chain loads, so each one keeps the value that it started with.
A domain therefore gets either no pulse in every capture or the full count in every one, and the bench accepts either but not a mix.
Because the enables do not change between the two tests, the core must have twice as many pulses a capture at speed as at ``test_atspeed`` 0, and the register side must pulse at both or at neither.
The tests check the following:

- No output of either domain moves while ``rst_n`` is low.
- The core takes exactly one result for each capture pulse, one or two in a capture, as long as results wait, and each result matches the model.
- ``reg_ack`` falls at the register side's first capture pulse, after which a read of SATURATION is stepped through the handshake and returns 00007F80.
- After test mode, CYCLE has counted the capture pulses and no edge of the stopped clock, to within one cycle of the count read before test mode.
- The core's pulse count at speed is twice that at ``test_atspeed`` 0, and the register side's is the same at both.

The bench runs start every variable at zero, so in the ``registers`` run both capture enables are 0 and no pulse comes.
The ``capture`` run (``+test=capture +verilator+rand+reset+1``) makes the same two tests from a start of all ones, in which both enables are 1.
It requires one core pulse a capture at ``test_atspeed`` 0 and a pulse of the register side, and with the check above two core pulses at speed.
It fails when it finds that it started from zeros, which it reads from a variable that nothing sets, and from a random start it keeps only the checks that hold for either value of an enable.

The capture tests catch two mutants of the top's draw: the core's capture enable inverted (``rtl/ogm_occ.sv:28``) and the core reset into the register side inverted (``rtl/ogm_test.sv:30``).
The at-speed window (``rtl/ogm_occ.sv:49``, ``~pulse_shift[4]``) is not in the draw.
A scratch copy of commit 4076f83 with ``~pulse_shift[5]`` there fails the ``capture`` run alone (``signoff run --only lock,design,bench``, 16 of 17 items)::

    test mode, test_atspeed 0: 1 core pulses a capture, register side pulsed 1, read over in capture 12
    ERROR at 4765.0 ns (cycle 4765): a core port output moves while rst_n is low in capture 0
    test mode, test_atspeed 1: 0 core pulses a capture, register side pulsed 0, read over in capture -1
    ERROR at 7364.0 ns (cycle 7364): the core has 0 pulses a capture at speed and 1 at test_atspeed 0, expected twice as many
    BENCH FAIL: 10 errors in test capture

The same copy with the bit read as 0 (``~1'b0``) fails the same run the same way.
On commit 0b04574 the bench passes 17 of 17 items (``signoff run --only lock,design,bench``, 190 s), and its ``capture`` run prints::

    test mode, test_atspeed 0: 1 core pulses a capture, register side pulsed 1, read over in capture 12
    test mode, test_atspeed 1: 2 core pulses a capture, register side pulsed 1, read over in capture 7
    BENCH PASS

That run's bench binary, started with ``+test=capture`` alone, stops at the zero-start check ("the capture run starts from zeros", ``BENCH FAIL``).
From random starts (``+verilator+rand+reset+2``, seeds 2 to 9) it passes, with the core enabled in six of the eight and the register side in one.

Survivors
=========

The survivors at both levels are the eight of the runs before the lane sweep (build/signoff/tbhelp3.top.mutants and tbhelp3.slice.mutants).
The arguments below were first made for the earlier runs and were read again, line by line, against the RTL of e75a0fe, which has not changed since 7af277e (no simulation; two short loops over the values of ``window_word`` and over the row counter of a pass).
Six hold at both levels. Survivor 5 can be seen at the partition's own pins, and survivors 4, 7 and 8 only in fields or cycles that the specification leaves undefined or outside its rules, as each entry says.
The command's partition bench drives the partition through the top (its bench top is ``ogm_tb`` on the whole design); the partition bench above, added afterwards, observes its own pins and catches survivor 5, and the partition's other survivors remain (run ``tbx``).

- ``rtl/ogm_warp.sv:152``, ``window_word[0]`` stuck at 1 in the even word select (top draw, survivor 4).
  It changes only bit 0 of the even word's index. The bank address takes bits 3:1, and an even index 2k lies in the grid exactly when 2k+1 does, so no input changes an output. A loop over all 128 values found no difference.
- ``rtl/ogm_warp.sv:118``, bit 4 of the row counter after a launch inverted (top draw, survivor 23).
  Bit 4 then flips at every word, starting from 16 at the launch, but a row has sixteen word slots, so after fifteen flips the counter holds the true row in the slot of word 15, the only one in which it is compared.
  This holds for ``LANES`` = 8 only. With four lanes a word takes two edges, and the pass would end at the wrong row.
- ``rtl/ogm_warp.sv:115``, ``start`` stuck at 0 in the row counter (top control draw, survivor 95).
  The start branch holds the row, and so do the other branches while no pass is launched or running, which is the only time the top gives a start.
- ``rtl/ogm_bist.sv:119``, ``final_2`` inverted in the done flag (top draw, survivor 7).
  Partition 3 then reports done from the cycle after its start, and after every reset. The top waits for all eight, and the other reader of the flag qualifies the fail bit, which stays 0 while every macro works.
  A macro can be made to fail in RTL simulation: ``scan_en`` high with ``test_mode`` low drops every SRAM chip enable and moves no flop, since the RTL has no chains. Held during a BIST, it makes partition 3's fail bit (STATUS bit 11) read 1 before the BIST ends, where the RTL reads 0. That field is defined only while STATUS bit 3 is 1, and this use of ``scan_en`` lies outside the func and shift modes, so no check written from the specification can take it.
- ``rtl/ogm_bist.sv:35``, the reset term of the BIST clock gate enable stuck at 0 (partition control draw, survivor 95).
  A reset while BIST is idle then leaves the done and fail flags as they were. The top waits for the done flags to fall after its start before it waits for them to rise, so a stale done is never taken, and a fail flag is 0 without a failing macro.
  At the partition's own pins the mutant breaks the specified ``bist_done``, which must fall at a reset: after a BIST that has ended, a reset of four cycles or more leaves ``bist_done`` high until the next ``bist_start``. At the top it shows only in STATUS bits 15:8 while bit 3 is 0, from a start state with the flags set or after the ``scan_en`` failure above. The partition bench (tests/ogm_slice_tb.sv) now catches it at the partition's pins.
- ``rtl/ogm_bist.sv:68``, ``clearing`` inverted (partition control draw, survivor 109).
  Every reader sees the register inverted and its hold input toggles it, so it reads the loaded value again after every even number of cycles. It is read only at the end of an element, and every element ends a multiple of 256 cycles after the start.
- ``rtl/ogm_query.sv:65``, bit 0 of the query output register stuck at 1 in its hold input (partition draw, survivor 7).
  It changes ``qry_occ`` only between valid outputs, and the top reads it only with ``qry_occ_valid``. At the partition's pins ``qry_occ[0]`` reads 1 in the cycle after a result, where ``qry_occ`` is undefined.
- ``rtl/ogm_integ.sv:53``, ``in_flight`` stuck at 0 (partition control draw, survivor 101).
  An update to a word in flight then also reads its bank. The update itself takes M, W1 or W2, and every reader of a capture register (update, query, warp slot, BIST compare) takes it only in the cycle after its own read of that bank, so the extra word is never used. Where the read meets a write-back the write goes ahead.
  A scratch build of an earlier bench with this mutant recorded every ready, result, register and scan output of the top in every clk cycle, and all eleven runs gave the same record with the mutant on and off.
  At the partition's pins it shows only against the interface's rules (an update and a query in one cycle, or an update during a warp pass). A same-word update three cycles apart also fires the RTL's own bank check (``rtl/ogm_banks.sv:120``), which is not a port; whether the command's mutated model keeps that check was not looked at.

The folders of the tbh4 and tbh5 runs cited above are no longer on the build machine.

Before this change
==================

=========  ===================================  =====================  =====================
level      folder                               all                    control
=========  ===================================  =====================  =====================
ogm        tbh4.top.mutants                     27 of 30, 90.0 %       19 of 20, 95 %
ogm_slice  tbh4.slice.mutants                   28 of 30, 93.3 %       17 of 20, 85 %
ogm        tbhelp3.top.mutants                  27 of 30, 90.0 %       19 of 20, 95 %
ogm_slice  tbhelp3.slice.mutants                29 of 30, 96.7 %       17 of 20, 85 %
=========  ===================================  =====================  =====================

The tbh4 runs used the bench of d3191d5 (the lane sweep without the copies), and the tbhelp3 runs that of commit 7af277e, both on the same RTL, so the draw is the same as above.
The top's mutant check in tbhelp3 reported FAIL only because a pending row no longer covered a failing item; that row has since been removed.
With the stricter checks alone, on the RTL of commit c25b5fe, the top's draw caught 24 of 30 and the check failed (``FAIL  mutants  1 of 2 items passed, 477 s``).
