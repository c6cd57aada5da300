=============
Design review
=============

The plan was reviewed before design work, with only the requirements at
hand, by working concrete cases through it. Rows R1 to R10 are the faults that
review showed, and rows R11 to R16 were found while the ports were specified.
Rows R17 to R20 come from a second review of the plan, held after the first
RTL freeze, and each was shown on the frozen design (record review-02).
Rows R21 to R23 come from a reading of the release 1.0 RTL against
"Interface". Each was shown failing on release 1.0 and is fixed by ECO 1
(record bench-02), whose fixes are part of the RTL from revision 2.0 on.
Rows R24 to R27 come from a review of the plan of revision 2.0 (memory
self-test and spare cells), held before its design work with the
requirements, the plan and the released design at hand. Rows R28 and R29
were found by the sign-off command and the ECO trial on the first 2.0
layouts.
Rows R30 to R33 come from a review of the plan of release 2.1, a new layout
of the 2.0 RTL that cuts the idle power of the clock trunk, with the plan
and the released design at hand. Rows R34 and R35 come from a directed probe
of the 2.0 RTL, a short simulation outside the testbench, which found no
functional fault but two cycles that "Interface" left ambiguous.
Each fix is part of the specification or "Interface". Testbench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - No frame-complete event, and the voice flag latched at the next frame
       start. A burst frame is processed only at the next frame's first
       beat, about 265,000 cycles after its last sample, and at a speech
       onset 63 of 64 bins update the wrong matrix.
     - high
     - Each buffer keeps a written-bin mask, its voice flag and a full flag.
       The sequencer starts a full buffer when idle and copies the flag and
       configuration then.
     - ``stream`` (burst frame then a long gap), ``workload`` (voiced and
       unvoiced frames back to back)
   * - R2
     - Unit clock gates stop both ports between frames, so the first beat is
       never taken and a weight read returns the previous word.
     - high
     - The sequencer gates compute units only. Each port's first stage is
       gated by its own transfer enable.
     - ``stream``, ``collide`` (traffic between frames), ``reset_core``
       (first cycle after reset)
   * - R3
     - After reset, an unvoiced first solve stores a zero eigenvector, and
       every later warm start gives zero weights.
     - high
     - A power step below ``FLOOR`` writes nothing and keeps the stored or
       unit vector.
     - ``onset``
   * - R4
     - Weight valid flags set when the solver issues a group, while the words
       wait in the write buffer, so a read returns uninitialized SRAM.
     - high
     - One flag per ear and bin, set when the group's last word is written
       into the bank.
     - ``collide`` (reads on every cycle through the first solve)
   * - R5
     - ``rst_reg_n`` clears the address and data after the core caught the
       request, so the core writes 0 to address 0x00. ``rst_n`` clears the
       acknowledge path, so a read completes with 0.
     - high
     - Address, data, direction and read data have no reset and load at a
       transfer's start. Each side's handshake is also reset by the other
       domain's reset.
     - ``reset_reg``, ``reset_core`` (each reset in mid-transfer at each
       synchronizer phase)
   * - R6
     - One sample pair a slot and an 8-cycle read-modify-write allow one
       entry a lane a slot, so a bin needs 12 cycles, not 10.
     - medium
     - Six two-cycle slots a bin, update about 830 cycles, solve budget 520
       cycles a bin, frame at most 34,410 cycles.
     - ``workload`` (``frame_cycles``), RTL assertion on the 8-cycle
       read-modify-write
   * - R7
     - Frames offered back to back queue behind each other, so the measured
       latency is about 71,000 cycles.
     - medium
     - The latency bound holds for frames one frame time apart. The workload
       run offers each last beat at the previous ``wgt_update``.
     - ``workload`` (``weight_latency_cycles``)
   * - R8
     - A 1,400 um box gives an 840 um arm, 4.5 um short of the rotated
       weight bank's 784.5 um plus 60 um of clearance.
     - medium
     - The height is set by the bank, about 1,440 um, and the width by the
       utilization, about 2,300 um.
     - Floorplan check script (bank orientation, position, clearances)
   * - R9
     - 450 ungated flops (10%) cost about 1.5 mW in idle against 6 to 8 mW at
       full load, an idle ratio of 19 to 25%.
     - medium
     - At most about 4% of the flops on ``clk`` stay ungated.
       Configuration, flags and frame state are gated by writes and frame
       events.
     - Gated-flop count, ``idle``, ``partial`` and ``workload`` power runs
       (power-01: 99.4% of flops gated, idle 7.0% and partial load 32.0%)
   * - R10
     - The 512x64 macro needs up to 1.05 ns of input hold at the slow corner,
       about one delay cell per driven bit (520 to 970 cells).
     - medium
     - SRAM clock pins on an early branch, about 0.6 to 0.8 ns, and delay
       cells for the rest.
     - Hold at both corners in sign-off, hold buffer count in the run record
       (route-03: 495 hold cells, 198 of them ahead of memory inputs; the
       five memories behind the bank gate lead by only 0.20 to 0.41 ns.
       signoff-03: 365 hold cells, 102 ahead of memory inputs)
   * - R11
     - Buffer 1 is active and buffer 0 takes its 64th bin at edge n. If the
       frame counts as complete only when the beat's last word is written, a
       frame-start beat taken at edge n+4 finds buffer 0 still filling and
       aborts a complete frame. If it counts as full at once, the update
       reads the last bin before it is written.
     - high
     - The beat that writes the last missing bin closes the frame when it is
       taken. The buffer becomes full after the beat's last word, and
       ``smp_ready`` counts the closed frame.
     - ``stream`` (frames at peak rate with the other buffer active, last
       bin out of order)
   * - R12
     - The first solve after reset. A read of a group's microphone 3 word
       reaches the bank one cycle before that word is written. If the valid
       flag is taken at the output stage, it is already set, and the read
       returns uninitialized SRAM.
     - high
     - The flag is taken at the read's bank access and travels with the
       read.
     - ``collide`` (reads of every address through the first solve)
   * - R13
     - A reader that reads on every cycle keeps the write buffer full, the
       solver stops, and no weight set completes while the reads go on.
     - medium
     - The bounds hold while reads leave one cycle in 64 free. The buffer
       then drains eight words in 512 cycles, within the 520-cycle bin
       budget, and the last bin adds at most 512 cycles.
     - ``collide`` (full read load for a bounded time, then the stated
       load), ``workload``
   * - R14
     - ``rst_reg_n`` asserts asynchronously within the setup window of the
       ``clk`` edge at which the core writes ``LOADING``. The write enable
       changes at that edge, so each bit takes the old or the new value and
       the register holds a mixture.
     - low
     - The core side takes ``rst_reg_n`` through a two-flop synchronizer as
       a synchronous clear, so a write is performed whole or not at all.
     - ``reset_reg`` checks for the old or the new value only. A zero-delay
       simulation cannot reach the setup window, so the structure has no
       test of its own.
   * - R15
     - The core performs an ``ERRORS`` clear, ``rst_reg_n`` abandons the
       transfer before ``reg_ack``, and the held request clears again after
       release, losing the events counted in between.
     - low
     - None. Every other write is idempotent, and "Interface" states that a
       held request can be performed twice.
     - ``reset_reg``
   * - R16
     - ``rst_n`` arrives while the sample input has written two of a beat's
       four words, or the weight port two of a group's four.
     - none
     - None needed. The reset clears the written-bin masks, the valid flags
       and the covariance banks, so no partly written word is ever read.
     - ``reset_core``
   * - R17
     - The core runs and a host transfer is in flight. ``rst_n`` alone
       asserts and clears the ``clk_reg`` side of the handshake through a
       reset synchronizer, which asserts at any phase of ``clk_reg``.
       ``reg_ack`` falls between edges while the host samples it. The
       ``clk`` side had the same hazard for ``rst_reg_n`` and was already
       fixed by R14.
     - high
     - The ``clk_reg`` side takes ``rst_n`` as a level through a two-flop
       synchronizer and clears its handshake at an edge. Each reset is held
       low for at least 100 ns.
     - Edge monitors of every run, ``reset_core`` (``rst_n`` at each of 96
       cycles of a transfer), sign-off crossings
   * - R18
     - Bin 5's left group holds frame n-1 and the write buffer holds frame
       n's four words. Two of them reach the bank, then the filter-and-sum
       unit reads microphones 0 to 3 on consecutive edges and gets a vector
       from two frames, which no solve computed.
     - high
     - The buffer holds two whole groups and writes a group only once all
       four words are in. From its microphone 0 write on, reads of that
       group come from the buffer, so a group changes version as a whole.
       Reads at consecutive edges see one version.
     - ``vectors`` (group reads at four consecutive edges through two
       rewrites), ``collide``
   * - R19
     - After reset the first frames are unvoiced, so Ryy is zero and the
       gain is zero. Every bin writes zero weights and sets its valid flags,
       and the hearing aid is mute until speech. A voiced first frame leaves
       Rnn zero and writes weights from the loading alone.
     - high
     - A bin whose Rnn trace is not positive, or whose power step is below
       ``FLOOR``, writes no weights and keeps its stored or default words.
       The solve still ends with ``wgt_update``. Model and RTL share the
       rule.
     - ``vectors`` (voiced and unvoiced first frames leave default words),
       ``onset``, ``loud``, solver unit vectors, model self-checks
   * - R20
     - ``rst_n`` is pulsed alone while the filter-and-sum unit keeps
       reading. A read in the first cycles after the release meets the
       synchronized reset and is dropped, and the reader, which has no way
       to see a refusal, waits for ``wgt_rvalid`` forever.
     - medium
     - A registered ``wgt_ready``, low during reset and until edge 3 after
       it, qualifies every read. A reset cancels reads in flight, and the
       reader issues them again.
     - ``reset_core`` (reads at every edge across ``rst_n``, reads in
       flight at the reset)
   * - R21
     - Frame A runs from buffer 0 while frame B opens buffer 1 and sends
       bins 1 to 62. A ends and the sequencer is idle. B's last bin is
       taken at edge a and frame C's frame start at edge a+5. The
       sequencer starts buffer 0, which C is filling, so A's old samples
       run again with A's voice flag, B follows, and C's 63 beats are
       dropped (``STATUS`` 0x19, expected 0x11, ``ERRORS`` 0x0000_003F).
     - high
     - The sample input clears a beat's routing after its last word, so
       the routing cycle of the next beat no longer hides the completed
       buffer from the idle sequencer, which then starts buffer 1.
     - ``idle_start`` (a frame start offered 3 to 7 edges behind a frame
       that completes with the block idle, in the run ``+test=idle
       +then=idle_start``)
   * - R22
     - The host raises a write of 0x77 to ``FORGET``, and 1 ns later
       ``rst_n`` is pulled low for 100 ns, before the core has taken the
       request. The host lowers ``reg_req`` as ``rst_n`` rises. The
       ``clk_reg`` side learns of the short reset late and still holds
       the request when the core leaves reset, so the core performs the
       abandoned write (``FORGET`` reads 0x77, expected 0x53).
     - medium
     - After a core reset the register file takes a request only once it
       has seen the request low, so a request that the reset abandoned is
       never performed.
     - ``short_reset`` (``rst_n`` pulses of 100 to 200 ns in 10 ns steps,
       falling 1 to 141 ns after ``reg_req`` rises, in the run
       ``+test=reset_reg +then=short_reset``)
   * - R23
     - Buffer 0 is active, buffer 1 is free and no buffer is filling. A
       frame-start beat taken at the edge that releases buffer 0 opens its
       frame in buffer 0, where "Interface" places it in buffer 1. The
       frame is processed correctly, and only ``STATUS.BUF0_FULL`` and
       ``BUF1_FULL`` differ (``STATUS`` 0x0B, expected 0x13).
     - low
     - A release at the edge that takes a beat is held for one cycle and
       applied after that beat has been routed, so the beat still sees the
       buffer active.
     - ``release_edge`` (a frame start from two edges before the release
       of buffer 0 to two edges after, in the run ``+test=stream
       +then=release_edge``)
   * - R24
     - A spare scan flop with its clock, D and scan pins tied low is
       collected by the scan stitcher, which finds it clocked from a tie
       cell and stops the flow. Were it skipped, the floorplan check's
       scan-enable and chain-coverage items would fail, and the sign-off
       command would report an unclocked register pin.
     - high
     - A spare flop is an ordinary scan flop: clocked from the self-test's
       gated clock, which is closed in the function, with ``scan_en`` on its
       scan enable, stitched into a ``clk`` chain, its D input tied low and
       its reset on the core reset.
     - Scan stitching and the floorplan check (spare flops counted in the
       chains), the scan shift simulation, the gated share and the sign-off
       run of the 2.0 layout
   * - R25
     - With the test mux on ``A_MEN``, ``A_WEN`` and ``A_REN`` at the macro
       pins, a test read leaves the wrapper's read flag low, because that
       flag follows the wrapper's own ``enable`` and ``write`` inputs, so the
       read data register's clock gate never opens. Every compare sees the
       last functional word: a good memory fails, or, with a stale word of
       0, every read of 0 passes whatever the array holds.
     - medium
     - The test mux sits on the wrapper's ``enable``, ``write``, ``addr``
       and ``wdata`` inputs, ahead of the read flag.
     - ``memtest`` (a clean test passes) and ``memtest_faults`` (a bit stuck
       at 0 and one stuck at 1 in each memory in turn set exactly that
       memory's fail bit)
   * - R26
     - The released interface keeps ``wgt_ready`` low only during a core
       reset and three edges after it. A filter-and-sum unit built to it
       waits for a ``wgt_rvalid`` that never comes while the test holds
       ``wgt_ready`` low, for 10,300 cycles and then until ``rst_n``.
     - medium
     - ``wgt_ready`` keeps its released behavior. ``START`` clears the
       weight valid flags, so reads return default words without a bank
       access until weights are written after the next core reset.
       ``smp_ready`` is low from ``START`` to the end of the next core
       reset. "Interface" gives the SoC's sequence.
     - ``memtest_frames`` (weight reads on every cycle across ``START`` in
       a solve: each read before edge S returns its word, each later one the
       default word, and no ``wgt_update`` follows) and ``memtest_reset``
       (beats offered through the whole test are not taken; after ``rst_n``
       in mid-test a weight read is refused at edge 3 and taken at edge 4)
   * - R27
     - The plan quoted 54.0% as the utilization baseline, which is the
       floorplan figure. The same check measures 56.9% on the routed layout,
       so with the self-test, the spare groups and the hold buffers of the
       test paths the routed figure lands near 58.2%, 1.8 points under the
       60% ceiling, not near 55%.
     - low
     - The floorplan check reports the utilization at the floorplan and on
       the layout it reads against release 1.x's 54.0% and 56.9%, and keeps
       the 60% ceiling.
     - Floorplan check of the 2.0 layout (``make check_floorplan_final``)
   * - R28
     - Synthesis merged a reset synchronizer's test bypass with its output
       into one gate that also takes the reset pin, so in the functional
       mode ``rst_n`` reached the reset pins of 1,546 registers beside the
       synchronizer. The crossing check of the first 2.0 layout failed on
       it; the release 1.x netlist had the same RTL and a different mapping.
     - medium
     - The bypass is a multiplexer cell instantiated in ``mwf_reset_sync``
       and kept through synthesis.
     - The crossing check of the sign-off run (every reset crossing listed
       and structured)
   * - R29
     - A spare group's fourteen logic inputs on one tie cell exceed the
       library's fanout limit of 8, so repair put a buffer on the tie net,
       and the ECO flow no longer saw the spares behind it as free: the
       metal-only trial stopped on "no free nor2b spare".
     - low
     - Each group ties its fourteen logic inputs through two tie cells, at
       most eight on each, and the ECO flow follows a tie net through
       buffers.
     - The metal-only ECO trial (``make eco-trial``)
   * - R30
     - The plan bounded full-load power at 17.00 mW, which fails a layout
       that holds release 2.0's 17.004 mW. Wire moved from the trunk behind
       a unit gate still toggles at full load, because in the sustained run
       the bank gate is open over 99% of the time and the solver and
       reciprocal square root gates about 97%. A gate moved onto the trunk
       with its own run into the arm adds about 0.012 mW per 0.5 mm.
     - medium
     - Full load at most 17.17 mW, release 2.0's figure plus 1%. Only
       padding and trunk wire that the layout removes lower full load.
     - The sustained power run of the 2.1 layout
   * - R31
     - A new trunk moves the insertion delays, the Liberty arcs (``clk`` to
       ``wgt_rdata[0]``, 2.172 ns slow) and the reference registers of the
       hand-off constraints, against which the SoC balanced and timed its
       tree (release 2.0: 0.705 to 1.735 ns slow, 0.319 to 0.769 ns fast).
       The block's own port checks follow its own mean insertion delay, so
       nothing in its sign-off sees the shift.
     - medium
     - Each port group's register insertion delay within 50 ps of release
       2.0's at both corners, and the hand-off constraints keep their
       reference registers. A group that misses is listed, and the release
       notes give its new figure.
     - The clock report's comparison of each port group's insertion delay
       with release 2.0's, a step of ``make signoff``, and the hand-off
       check's comparison of the reference registers
   * - R32
     - A synchronizer's two stages on different clock latencies break hold
       on a net that repair may not touch. The net between the stages is
       kept from repair, and its hold slack at the fast corner is about
       0.17 ns less the second stage's extra latency. A core reset
       synchronizer whose second stage stays late to reach about 6,700
       resets, while its first stage sits unpadded near the pin, differs by
       about 0.45 ns, and hold fails by about 0.28 ns.
     - medium
     - Both stages of each of the six synchronizers on one leaf net, with a
       skew under 0.1 ns at the fast corner.
     - The clock report's synchronizer skew, which fails above 0.1 ns, run
       by the clock tree stage and by ``make signoff``, and hold at the fast
       corner in the sign-off run
   * - R33
     - A coarse clock gate in the RTL ahead of the unit gates closes the
       update clock between frames, exactly where the extra bench's gate
       monitor looks for the planted fault that holds the update gate open.
       With the testbench held, that fault passes and the fault check fails.
     - low
     - Release 2.1 changes no RTL. A target that the layout alone cannot
       reach stays pending with its best figure and cause.
     - The equivalence check of the 2.1 netlist against the 2.0 RTL
   * - R34
     - The block is idle, a frame's last beat is taken at edge S-6, and a
       write of ``START`` is performed at edge S. The sequencer launched the
       frame at S-1, so it starts at S with its configuration copied there,
       runs, and is counted in ``UPDATED``. "Interface" said that no frame
       starts from edge S, which reads as forbidding this frame. A last beat
       at S-5 leaves the frame waiting until the core reset.
     - low
     - "Interface" states that a frame launched at S-1 starts at S and runs
       like one started earlier, gives the beat and frame-end edges for
       which that happens, and lists the case among the collisions.
     - ``memtest_launch`` (with the block idle, a last beat at S-5 leaves
       the frame in buffer 0 through the whole test with ``FRAMES`` 0 until
       the core reset discards it, and one at S-6 starts a frame that is
       counted in ``UPDATED`` and solved, with no ``wgt_update`` and only
       default words read, in the run ``+test=reset_core
       +then=memtest_launch``)
   * - R35
     - A solve's ``wgt_update`` pulse rises at edge S-1 and is seen high at
       edge S, where ``START`` is performed. "Interface" said both that a
       read taken at or after the edge at which you see ``wgt_update``
       returns the new set and that every read from edge S returns the
       default word. The valid flags are cleared at S, so a read taken at
       S returns the default word, one taken at S-1 the new word, and
       ``SOLVED`` counts the pulse.
     - low
     - The self-test's rule takes precedence, and "Interface" says so where
       it describes ``wgt_update``. It also states that the write buffer's
       head word can still reach the bank at S, where no read returns it.
     - ``memtest_update`` (a second frame placed by its measured latency
       so that its ``wgt_update`` is seen at S, where a read taken at S-1
       returns the model's word, reads taken from S the default word and
       ``FRAMES`` reads 0x0002_0002, and a solve under reads on every cycle
       with none at S-4 to S-1, so that the head group of the full write
       buffer reaches the bank at S-3 to S and every word read from S is
       the default word, in the run ``+test=queue +then=memtest_update``)
