bench-01: unit clock gates, counter limits and merged updates
=============================================================

Survivors 5 and 18 of signoff-03 hold a clock gate open, which no port
shows, while the idle and partial-load targets rest on those gates. The
saturation of ``ERRORS``, the wrap of ``FRAMES`` and the merge of two solves'
``wgt_update`` pulses were specified and not simulated.

Clock gates
-----------

The main bench may not reach inside the design. The sign-off command
accepts internal references in an extra bench at its design check, but its
mutants check builds the extra bench against a flattened design and then
stops with ``Can't find definition of 'update_clk' in dotted
variable/method: 'dut.update_clk'``. The monitor in
``tb/mwf_unit_clocks.sv`` is therefore bound to the kit's clock gate cell,
whose instances keep their names in every view. It watches all 113 gate
cells. The extra bench's ``gates`` run fails when the update, solver, root or
bank clock has an edge in a quiet window, when a gate passes an edge with its
enable and ``scan_en`` low, or when a gate's test enable differs from
``scan_en``. Quiet windows run from the end of the clear, of a solved frame
(2 cycles after ``wgt_update``) and of an update-only frame (after a
``FRAMES`` poll) to the next frame's last beat.

Survivor 5 turned out to force the test enable of the read-capture gate of
``u_cov_nn0``, which sits behind the stopped bank clock, so no idle window
sees it. The test-enable check kills it.

Counters and merged updates
---------------------------

* ``collide`` is followed by ``merge`` in the same run. Reads on every cycle
  start in the last bin of a solved frame, so its set waits in the buffer,
  and the next frame is voiced silence with ``KYY`` = 0, whose solve writes
  no bin. The run checks one pulse, ``FRAMES`` going from 0x0002_0004 to
  0x0003_0004, and the first frame's weights. The read start is timed from
  the measured latency; leads of 2 to 380 cycles pass, and 150 is used.
* The extra bench's ``dropped`` and ``aborted`` runs send 65,538 events
  each (about 262,000 cycles) and check 0xFFFE, 0xFFFF, three more events at
  0xFFFF, then a clear and a count of 1.
* ``make formal`` proves the counters of the register file by induction
  (``abc pdr``) from any state, with any clock, reset and ``scan_en``, and a
  cover task reaches each wrap and saturation. It passes only when both
  tasks end in PASS, in about 8 s.

Results
-------

``signoff run signoff/mwf_engine.toml -j 6 --only
lock,design,bench,coverage,mutants`` on the bench of commit ``bc7f073``::

   PASS  bench        16 of 16 items passed, 192 s
   PASS  coverage     10 of 10 items passed, 235 s
   PASS  mutants      2 of 2 items passed, 595 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 30 (all): rtl/mwf_solver.sv:1630: u_solver.trace_q[33] stuck at 0 in '!trace_q[33]', in the logic of u_solver.exponent_q
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 109 (control): rtl/mwf_rsqrt.sv:201: u_rsqrt.start inverted as the condition of 'if (start) begin', in the logic of u_rsqrt.half_q

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03
     - bench-01
   * - Mutants caught, all
     - 27 of 30
     - 29 of 30 (2 proved equal, 1 set aside and redrawn)
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
   * - Main bench, all runs
     - 20.5 s
     - 21.4 to 25.2 s
   * - Extra bench, all runs
     - none
     - 13.3 to 19.7 s

The extra bench does not count at a release, where the figures stay at 90%
and 95%. Survivors 30 and 109 keep their reasons from signoff-03. A
diagonal of Rnn never goes negative, so ``trace_q[33]`` is never set, and
the root unit's operand is loaded at the same edge as its start and held to
the next start, so the loaded value is the same.

Checks seen failing
-------------------

The sign-off command's fault check ran the three new listed faults in a copy
of the configuration that held only them (``PASS faults 3 of 3 items
passed``): a pulse at the second solve's end failed ``collide`` then
``merge`` ("FRAMES ... reads 00030004, expected 00020004"), a flipped
expected word failed ``onset`` then ``settled``, and ``UPDATED`` saturating
failed ``make formal`` with ``FORMAL FAIL counters prove``.

The fault check runs only the main bench, so the extra bench's patches were
run by hand on patched copies:

.. list-table::
   :header-rows: 1

   * - Patch
     - Failing run and message
   * - ``update_gate_open``
     - ``gates``: u_update_gate ... passed an edge while its unit must be
       stopped
   * - ``capture_test_enable``
     - ``gates``: has test enable 1 while scan_en is 0
   * - ``dropped_wraps``
     - ``dropped``: reads 00000002, expected 0000ffff
   * - ``aborted_wraps``
     - ``aborted``: reads 00020000, expected ffff0000
   * - ``idle_update_pulse``
     - ``idle_after``: port flags changed while idle ... wgt_update 1

Open
----

* A gate that closes up to 2 cycles late after a solved frame, or some tens
  of cycles after an update-only frame, is not caught. The clear phase has
  no quiet window.
* The gates run finds the unit gates by instance name, and fails if they
  are renamed.
* The proof covers the register file alone. The path from the frame end and
  ``wgt_update`` to the counters is checked by the runs only.
* Main and extra bench together took 34.8 to 41.9 s, around the sign-off
  command's guide of 40 s, depending on machine load.
