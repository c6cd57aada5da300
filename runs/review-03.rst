review-03: documents against the design's edges
===============================================

A reading of release 2.1.1 against "Interface", "Specification" and
"Arithmetic" found seven places where the documents were false of the
design or left a user to guess: the edges of a frame's launch, end and
buffer release, the edge at which a drop or abort is counted, the edge of
``wgt_update`` and of its count, whether ``clk_reg`` may stop, when
``smp_ready`` is high, the three-multiplier frame, and which outer products
saturate. In each case the design meets the requirements, so the documents
changed and the RTL did not. This run checked each new statement on the RTL
of afd7786 before it was written.

Method
------

A scratch copy of the testbench, which is not kept, logged at every ``clk``
edge the ports ``smp_valid``, ``smp_ready`` and ``wgt_update``, the status
bits and counters that a register read performed at that edge returns (the
inputs of the register file's read path before the edge), the sequencer's
launch flop (set in the cycle before the edge at which a frame copies its
configuration), the sample buffers' states and the write buffer's drain. A
script compared every event in the logs with the new statements. It failed
on each of five copies of a log with one field moved by one edge (BUSY,
UPDATED, ``wgt_update``, DROPPED, ``smp_ready``). Sixteen runs of the bench
used it: ``workload`` at two and at three solver multipliers, ``partial``,
``reset_core``, ``stream``, ``collide``, ``queue``, ``merge``, ``dropped``,
``aborted``, ``idle_start``, ``release_edge``, ``memtest_launch``,
``memtest_update``, ``memtest_frames``, and ``workload`` with ``clk_reg``
stopped from 5 us to 1.4 ms. Every run ended in BENCH PASS.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Statement
     - Events checked, none failing
   * - BUSY rises one edge before a frame starts, at L+5 after a last beat
       taken at L with the sequencer idle
     - 74 starts, 60 of them from idle
   * - BUSY falls at the frame's end (SOLVING with it for a solved frame),
       the buffer is released and UPDATED counts at the next edge, and a
       waiting frame starts one edge later still
     - 18 update-only and 45 solved ends, 55 releases of solved frames, 12
       waiting frames
   * - A beat waiting for a free buffer is taken one edge after the release
     - 9 waiting beats
   * - A drop or abort taken at edge n is counted at n+2
     - 65,546 drops, 65,537 aborts
   * - ``wgt_update`` is seen at the edge after the later of the solve's end
       and the last word's write, for one cycle, and SOLVED counts it there
     - 44 pulses
   * - ``smp_ready`` is low exactly in the four listed cases
     - 1,903,043 edges, from the third edge after each reset

Two releases met a beat taken at the release edge (``release_edge``). As
"Interface" already says, the buffer was then freed one edge later, and
UPDATED still counted the frame at the release edge. The 324 edges before
the first reset, with unknown values, were skipped.

The ``workload`` run gave ``FIGURE frame_cycles`` 25,556 at two multipliers
and 23,508 at three, 8.0% less, with the same weights. The ``loud`` case
has every sample of bin 9 at -32768 in frames 0 and 1, with an exponent of
0. A second monitor on the covariance banks' write ports showed all ten
entries of that bin written as real part 0x7FFFFFFF and imaginary part 0, in
Rnn after frame 0 and in Ryy after frame 1, the six off-diagonal entries
included. With ``clk_reg`` stopped through all six solved frames, the six
weight sets matched the model and FRAMES, ERRORS and STATUS read as expected
once it ran again.

Documents before and after
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Place
     - Before
     - After
   * - Register map, BUSY
     - high from the start of a frame to its end
     - rises at the launch, one edge before the start, falls at the end
   * - Backpressure, release
     - when the update phase ends
     - at the edge after the update phase ends
   * - Register map, UPDATED and SOLVED
     - frames whose update has ended, pulses
     - counted at the release edge, and at the edge the pulse is seen
   * - Register map and Collisions, ERRORS
     - event at the same edge as the clear
     - beat taken at n counted at n+2, and the clear first at the edge of the count
   * - Write buffer, ``wgt_update``
     - one cycle after the later edge
     - high for the one cycle after it, seen at the next edge
   * - Clocks and resets
     - nothing on stopping ``clk_reg``
     - may stop while no transfer is in flight
   * - Backpressure, ``smp_ready``
     - low cases without the self-test, rise "at the earliest"
     - four low cases, high at every other edge
   * - Specification, three multipliers
     - the solve shrinks by about a third
     - the frame shrinks by about 8%, with the reason
   * - Arithmetic, covariance update
     - only the diagonal reaches the limit
     - the diagonal, and the real part of an off-diagonal entry

Not run: ``clk_reg`` never started after both resets, register writes
placed at single edges around a frame start (the copy edge was taken from
the launch flop), and ``START`` at the edges after a frame's end. The bench
and its runs are unchanged.
