===========================
Bench, coverage and mutants
===========================

The bench and the function checks were run on the RTL of commit f2f8721 with ``signoff run --only lock,design,bench`` and ``--only mutants,coverage`` (4 cores) at both levels.
The partition is tested where it stands, through the top's bench (instances ``dut.u_slice0`` to ``dut.u_slice7``).

======================  ============  =============  ==============================================
check                   ogm           ogm_slice      note
======================  ============  =============  ==============================================
bench                   16 of 16      14 of 14       eleven runs, each under 1.3 s of simulation
coverage                pass          pass           lines and branches at least 90%
mutants                 pass          pass           survivors below
======================  ============  =============  ==============================================

The workload run printed::

    FIGURE warp_start_ns 4860.500
    FIGURE warp_end_ns 5883.500
    FIGURE integrate_cycles 1024

and ``bench_warp_cycles=1024``.

Survivors
=========

The bars passed with seven survivors.
The ``bist`` run now also resets the core alone after a finished BIST and again in the middle of one, checks that STATUS reads 00000001 after each clear pass, and runs a full BIST after each reset, since no run had reset the core with BIST state in the partitions.
With that bench both levels' mutant checks pass and keep all seven, in the runs build/signoff/tbhelp.top.mutants and build/signoff/tbhelp.slice.mutants::

    PASS  mutants      2 of 2 items passed, 1065 s      (ogm)
    all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

    PASS  mutants      2 of 2 items passed, 450 s       (ogm_slice)
    all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The bench runs build/signoff/tbhelp.top.bench and build/signoff/tbhelp.slice.bench, and the coverage checks of the mutant runs, pass as well::

    PASS  bench        16 of 16 items passed, 167 s     (ogm)
    PASS  bench        14 of 14 items passed, 156 s     (ogm_slice)
    PASS  coverage     3 of 3 items passed, 344 s       (ogm)
    PASS  coverage     3 of 3 items passed, 272 s       (ogm_slice)

The workload's figures are those above.

Reading the RTL gives the reasons below why the functional bench does not reach them. They are arguments from the code, not proofs by a tool, and the two BIST survivors and the in-flight one stay open for a better test:

- ``rtl/ogm_warp.sv:152``, ``window_word[0]`` stuck at 1 in the even word select (top draw, survivor 4).
  It changes only bit 0 of the even word's index. The bank address takes bits 3:1, and an even index 2k lies in the grid exactly when 2k+1 does, so no input changes an output.
- ``rtl/ogm_warp.sv:118``, bit 4 of the row counter after a launch inverted (top draw, survivor 22).
  Bit 4 then flips at every word, but a row has sixteen word slots, so the counter holds the true row in the slot of word 15, the only one in which it is compared.
- ``rtl/ogm_warp.sv:115``, ``start`` stuck at 0 in the row counter (top control draw, survivor 95).
  The start branch holds the row, and so do the other branches while no pass is launched or running, which is the only time the top gives a start.
- ``rtl/ogm_bist.sv:119``, ``final_2`` inverted in the done flag (top draw, survivor 7).
  Partition 3 then reports done from the cycle after its start. The top waits for all eight, and the other reader of the flag qualifies the fail bit, which stays 0 while every macro works.
  Only a failing macro shows it, as in the BIST simulation with a stuck bit on the final netlist, and the RTL bench has none.
- ``rtl/ogm_occ.sv:28``, the capture enable's inverter input inverted (top draw, survivor 15).
  The capture enable acts only with ``test_mode`` high, and its value comes from the scan chain, which the RTL does not have.
  The bench runs only in functional mode, so no run reaches it without scan or test mode.
- ``rtl/ogm_bist.sv:35``, the reset term of the BIST clock gate enable stuck at 0 (partition control draw, survivor 95).
  A reset while BIST is idle then leaves the done and fail flags as they were. The new reset after a finished BIST is this case, but the stale done is cleared by the next start before the top can see BIST end, and a fail flag is 0 without a failing macro.
- ``rtl/ogm_bist.sv:68``, ``clearing`` inverted (partition control draw, survivor 109).
  The mutant inverts the flag at its readers and in its hold path, so the flag toggles every cycle. It is read only at the end of an element, and every element of the clear pass and of March C- lasts 256 or 512 cycles, so it reads the right value there.
  A reset in the middle of BIST does not change this, because the clear pass that follows loads the flag again.

The partition's draw also leaves two survivors that the list above had left out, both in the earlier run of that draw as well:

- ``rtl/ogm_query.sv:65``, bit 0 of the query output register stuck at 1 in its hold input (survivor 7).
  It changes ``qry_occ`` only between valid outputs, and the top reads it only with ``qry_occ_valid``.
- ``rtl/ogm_integ.sv:53``, ``in_flight`` stuck at 0 (survivor 101), so an update in flight reads its bank as well.
  The forwarding run now also sends path requests right behind updates to one word at distances 1 to 3, interleaved with another word of the same bank, and checks the results and the columns against the model. The mutant survives this run too (see below).
  The update still takes its base word from M, W1 or W2, so the extra read loads a capture register that nothing reads in the next cycle, or meets the write-back to the same bank, where the write takes the port.
  It can change an output only when an update and a query reach the partition in the same cycle, and the command's proof, which leaves the partition's inputs free, finds a difference that way (``Networks are not equivalent.`` in frame 3).
  The partition's interface excludes that case and the distributor never issues it, so no run of the top's bench can show the mutant. It stays listed.

Eight partition mutants were set aside by the command's rule (idle RAM pins, unused reads or word order, or scan mode) without proof.

Queries behind updates in flight
================================

The forwarding run with the new path requests was run at both levels with ``-j 2``, in build/signoff/tbhelp2.slice.bench, tbhelp2.slice.mutants, tbhelp2.top.bench and tbhelp2.top.mutants::

    PASS  bench        14 of 14 items passed, 155 s     (ogm_slice)
    PASS  coverage     3 of 3 items passed, 303 s       (ogm_slice)
    PASS  mutants      2 of 2 items passed, 501 s       (ogm_slice)
    all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    note: survivor 101 (control): rtl/ogm_integ.sv:53: u_integ.in_flight stuck at 0

    PASS  bench        16 of 16 items passed, 170 s     (ogm)
    PASS  coverage     3 of 3 items passed, 365 s       (ogm)
    PASS  mutants      2 of 2 items passed, 1107 s      (ogm)
    all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The survivors are the same as in the earlier runs, and the workload's figures are unchanged.
A scratch build of the bench (not committed) with the mutated partition RTL of this draw recorded every ready, result, register and scan output of the top in every clk cycle. All eleven runs gave the same record with mutant 101 on and with no mutant, which agrees with the reasoning above.

Stricter register-port checks
=============================

A version of the bench with stricter register-port checks (read data held while ``reg_ack`` is high, no acknowledge without a request, random request pacing) passed all its runs on commit c25b5fe, but the top's mutant check then failed::

    FAIL  mutants      1 of 2 items passed, 477 s

Six of the thirty mutants of the top's draw survived, two more than before, both in the warp lanes (``rtl/ogm_warp_lane.sv:82``, a column bit of the odd-row byte select, and ``rtl/ogm_warp_lane.sv:26``, a bit of a lane's x offset).
The random pacing of register accesses moved the traffic, so the grid content that had exposed these two no longer did.
The bench went back to its earlier register checks; the stricter version stays in the history and needs warp content that exposes every lane's column and offset bits before it returns.
With the stricter bench the partition's draw also showed a survivor in ``rtl/ogm_integ.sv:53`` (``in_flight`` stuck at 0, so an update in flight reads its bank as well), which the current bench leaves too.
