Testbench of the memory self-test
=================================

The self-test's tests were written from "Interface" (Memory self-test, the
register map and the collision rows) by another engineer than the RTL's
author, and run on the revision 2.0 RTL (commit ``5f61c9d``).

What the sign-off command allows set their form. Its design check takes at
most twelve bench runs, and the bench already had twelve, so the three new
main runs are chained after existing ones with ``+then=``, as bench-02 did:
``regs`` then ``memtest``, ``partial`` then ``memtest_reset``, ``loud`` then
``memtest_frames``. Its design check also refused a ``bind`` into the kit's
SRAM model in the main bench (``fail bench/inside``), so the fault injection
and the watch on the memory pins run in the extra bench as
``memtest_faults``, beside the clock-gate monitor.

Results
-------

``make bench``: ``PASS bench 16 of 16 items passed``, every run BENCH PASS.
The clean test prints ``FIGURE memtest_cycles 10253``. DONE is seen only
through register reads, so the figure is the first access edge at which a
read returned it: reads at S+10,242 returned RUNNING, and the eighteen tests
of ``memtest_faults`` narrowed DONE to after S+10,242 and by S+10,247. The
RTL's own count is S+10,246. The goal of the sign-off configuration, set
from the plan's count before this run, is 10,240 to 10,300.

``signoff run ... --only lock,design,bench,coverage,mutants``: all five
checks pass. Coverage is 100% of lines (1,770) and 99.857% of branches (700
of 701). The branch no run reaches is the controller's idle arm in
``mwf_mem_test`` (``else if (running_q)`` with no else), which its gated
clock reaches only while ``scan_en`` is high. Mutants: 30 of 30 caught, 19 of
20 in control logic; the one survivor is number 111 in ``mwf_rsqrt``, whose
reason bench-01 gives. Eleven draws fell on lines that the self-test added or
changed: eight were caught, one was proved equivalent and two were set aside
by the command as changes at memory pins only. The main bench alone scores
90% and 95%.

Planted faults
--------------

.. list-table::
   :header-rows: 1

   * - Patch
     - Run that fails
     - First failing line
   * - ``memtest_compare_early``
     - ``regs`` then ``memtest``
     - ``clean test: MEMTEST 00007c05 at edge S+2502, MEM_FAIL names a memory
       with no fault``
   * - ``memtest_upper_half_access``
     - ``regs`` then ``memtest``
     - ``clean test: MEMTEST 00000305 at edge S+2502, MEM_FAIL names a memory
       with no fault``
   * - ``memtest_flags_kept``
     - ``loud`` then ``memtest_frames``
     - ``word 097 (ear 0 bin 37 mic 3) read at edge S+0 gives
       0000ffb5e1032687, expected 0000000000000000``
   * - ``memtest_ready_high``
     - ``partial`` then ``memtest_reset``
     - ``smp_ready did not fall at START, and no earlier START gave the
       access offset, so edge S is unknown``
   * - ``memtest_fail_not_sticky``
     - extra bench ``memtest_faults`` (``make extra-bench``)
     - ``u_cov_yy0 bit 48 of word 179 stuck at 0: MEMTEST 00000002 at edge
       S+10247, expected MEM_FAIL 04 at DONE``

The sign-off fault check reruns only the main bench, so the fifth fault, and
the five of bench-01 that only the extra bench shows, are each checked by
command: ``make extra-bench EXTRA_TEST=run`` runs one extra bench run on the
RTL in the four-state simulator and fails unless its log ends in BENCH PASS.
Each of the six was applied to a copy and failed its run there, and each of
the five runs passed on the clean RTL:

.. list-table::
   :header-rows: 1

   * - Patch
     - Run
     - First failing line
   * - ``update_gate_open``
     - ``gates``
     - ``clock gate ...u_update_gate.u_cell.u_gate_watch passed an edge while
       its unit must be stopped at 5395.900 ns``
   * - ``capture_test_enable``
     - ``gates``
     - ``clock gate ...u_wgt_bank.u_capture_gate.u_cell.u_gate_watch has test
       enable 1 while scan_en is 0 at 274.545 ns``
   * - ``dropped_wraps``
     - ``dropped``
     - ``ERRORS.DROPPED three drops past saturation: register 07 reads
       00000002, expected 0000ffff``
   * - ``aborted_wraps``
     - ``aborted``
     - ``ERRORS.ABORTED three aborts past saturation: register 07 reads
       00020000, expected ffff0000``
   * - ``idle_update_pulse``
     - ``idle_after``
     - ``port flags changed while idle: smp_ready 1 wgt_ready 1 wgt_rvalid 0
       wgt_update 1``
   * - ``memtest_fail_not_sticky``
     - ``memtest_faults``
     - as above

``update_gate_open`` and ``idle_update_pulse`` were made again against the
revision 2.0 RTL, whose lines they touch had moved.

Not covered
-----------

* The main bench sees the self-test only through ``MEMTEST`` and the ports.
  The March sequence at the pins and the idle upper half of the 256-word
  memories are checked in the extra bench alone, and there only each
  address's own sequence of 20 accesses, not the order between addresses.
* A ``START`` write cut by ``rst_reg_n`` and a ``START`` while a frame is
  filling are not run. "During a register transfer" is run as transfers at
  once after ``START``, since the port takes one transfer at a time.
* The reads at S-1 and S are checked where reads run on every cycle; no run
  places a single read at those exact edges.
* Faults are planted at random words and bits under the bench's fixed seed;
  seeds 1, 7 and 23 were run by hand and passed.
* The twelve main runs take 30.5 to 31.2 s (27.6 to 28.6 s before), and the
  fault run adds about 4 s to the extra bench.
