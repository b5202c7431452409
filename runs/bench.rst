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

The bars passed with these survivors, which still need a better test:

- ``rtl/ogm_warp.sv:140``, ``window_word[0]`` stuck at 1 in the even word select (top draw).
- ``rtl/ogm_warp.sv:106``, bit 4 of the row counter after a launch inverted (top draw).
- ``rtl/ogm_warp.sv:103``, ``start`` stuck at 0 in the row counter (top control draw).
- ``rtl/ogm_bist.sv:119``, ``final_2`` inverted in the done flag (top draw).
- ``rtl/ogm_occ.sv:28``, the capture enable's inverter input inverted (top draw); the bench runs only in functional mode and cannot see the scan clock controller's capture path.
- ``rtl/ogm_bist.sv:35``, the reset term of the BIST clock gate enable stuck at 0 (partition control draw).
- ``rtl/ogm_bist.sv:68``, ``clearing`` inverted (partition control draw).

Eight partition mutants were set aside by the command's rule (idle RAM pins, unused reads or word order, or scan mode) without proof.

Stricter register-port checks
=============================

A version of the bench with stricter register-port checks (read data held while ``reg_ack`` is high, no acknowledge without a request, random request pacing) passed all its runs on commit c25b5fe, but the top's mutant check then failed::

    FAIL  mutants      1 of 2 items passed, 477 s

Six of the thirty mutants of the top's draw survived, two more than before, both in the warp lanes (``rtl/ogm_warp_lane.sv:82``, a column bit of the odd-row byte select, and ``rtl/ogm_warp_lane.sv:26``, a bit of a lane's x offset).
The random pacing of register accesses moved the traffic, so the grid content that had exposed these two no longer did.
The bench went back to its earlier register checks; the stricter version stays in the history and needs warp content that exposes every lane's column and offset bits before it returns.
With the stricter bench the partition's draw also showed a survivor in ``rtl/ogm_integ.sv:53`` (``in_flight`` stuck at 0, so an update in flight reads its bank as well), which no run exposed.
