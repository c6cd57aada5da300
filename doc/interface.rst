=========
Interface
=========

``mwf_engine`` computes the left-ear and right-ear weights of a binaural
multichannel Wiener filter. It takes 64 frequency bins of four microphone
signals a frame from the filterbank on a sample stream, and the
filter-and-sum unit reads the weights on a read port. A host configures the
block through a register port on its own clock. This document describes
everything you can see at these ports and in the registers. The
numbers it gives are the ones a testbench checks.

Ports
=====

Every signal port is synchronous to the clock named in the table. Inputs are
sampled at the rising edge of that clock, and every output changes only after
a rising edge, apart from the asynchronous effect of a reset described under
`Resets`_. Drive inputs at least 1 ns away from the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 115 MHz (period 8.695 ns).
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously.
   * - ``clk_reg``
     - in
     - 1
     -
     - Register port clock, 20 MHz (period 50 ns), asynchronous to ``clk``.
   * - ``rst_reg_n``
     - in
     - 1
     -
     - Register port reset, active low, asserted asynchronously.
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - A beat is offered.
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - The block takes a beat at a rising edge where ``smp_valid`` and
       ``smp_ready`` are both high.
   * - ``smp_data``
     - in
     - 128
     - ``clk``
     - Four complex samples of one bin, one per microphone.
   * - ``smp_bin``
     - in
     - 6
     - ``clk``
     - Bin index of the beat, 0 to 63.
   * - ``smp_frame_start``
     - in
     - 1
     - ``clk``
     - The beat is the first of a frame.
   * - ``smp_voice``
     - in
     - 1
     - ``clk``
     - Voice flag of the frame, read only on a frame-start beat.
   * - ``wgt_ren``
     - in
     - 1
     - ``clk``
     - Weight read request.
   * - ``wgt_ready``
     - out
     - 1
     - ``clk``
     - The block takes a read at a rising edge where ``wgt_ren`` and
       ``wgt_ready`` are both high. Low only during and just after a core
       reset.
   * - ``wgt_addr``
     - in
     - 9
     - ``clk``
     - Weight word address {ear, bin[5:0], mic[1:0]}.
   * - ``wgt_rvalid``
     - out
     - 1
     - ``clk``
     - One-cycle pulse, ``wgt_rdata`` holds a read result.
   * - ``wgt_rdata``
     - out
     - 64
     - ``clk``
     - Weight word, meaningful only while ``wgt_rvalid`` is high.
   * - ``wgt_update``
     - out
     - 1
     - ``clk``
     - One-cycle pulse, a solve has ended and its weights are in the bank.
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - Four-phase request.
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - Register word address.
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Four-phase acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and test enable of every clock gate.
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode. Both reset pins drive the resets directly and the scan
       outputs are enabled.
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs, chains 0 to 7 on ``clk`` and chain 8 on ``clk_reg``.
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs, held at 0 while ``scan_mode`` is low.

In functional use ``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0.
The chains are stitched during layout, so the RTL ties ``scan_out`` to 0.

The top module has one parameter, ``SOLVER_MULTS`` (2 or 3, default 2), the
number of solver multipliers. It changes the frame time and nothing else that
the ports show. Weights are bit for bit the same for both values.

Clocks and resets
=================

``clk`` and ``clk_reg`` have no phase or frequency relation. A testbench
should run them with periods of 8.695 ns and 50 ns and vary their relative
phase between runs.

You may stop ``clk_reg`` while no register transfer is in flight. The sample
stream, the weight port and frames do not need it.

Resets
------

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer on its own clock. Take edge 1 as the first rising edge of the
clock after the pin rises. The logic behind the pin leaves reset at edge 2,
and edge 3 is the first edge at which a port takes a transfer. This count
holds when the pin rises at least 1 ns away from a rising edge. Closer to the
edge it can be one edge later.

Hold each reset pin low for at least 100 ns, two periods of ``clk_reg``. The
other clock domain sees a reset only through a two-flop synchronizer, and a
shorter pulse can be missed there. If the ``clk_reg`` side misses an
``rst_n`` pulse while a transfer is in flight, that transfer is never
answered, and only ``rst_reg_n`` or a full ``rst_n`` pulse frees the register
port again.

Asserting ``rst_n`` alone does the following:

* It returns every register on ``clk`` to its reset value, including the
  configuration, the status counters and the frame counter used by
  ``CTRL.SOLVE_QUARTER``.
* It frees both sample buffers, discards the beat being written and every
  partial or complete frame, and stops the frame being processed.
* It clears every eigenvector valid flag, returns every weight group to its
  default words and empties the weight write buffer. Reads in flight are cancelled and never return, so
  ``wgt_rvalid`` and ``wgt_update`` stay low until new reads and weights
  arrive. Reissue any read that has not returned.
* It takes ``smp_ready`` and ``wgt_ready`` low at once.
* The ``clk_reg`` side of the register port sees ``rst_n`` through a
  two-flop synchronizer on ``clk_reg``, on assertion as well as release, and
  clears its handshake at a rising edge of ``clk_reg``. Counting edges of
  ``clk_reg`` from the fall of ``rst_n`` as above, ``reg_ack`` is low after
  edge 3, and it never changes between edges of ``clk_reg``. Until then a
  transfer whose access the ``clk`` side performed before the reset can
  still be acknowledged.
* After release the block zeroes the covariance banks in a clear phase of 512
  cycles (``STATUS.CLEARING``). Beats, weight reads and register transfers are
  taken during the clear phase. A frame that completes meanwhile waits until
  the clear phase ends.

Asserting ``rst_reg_n`` alone resets only the register port. It takes
``reg_ack`` low at once and abandons the transfer in flight. The ``clk``
side of the register port sees ``rst_reg_n`` through a two-flop synchronizer
on ``clk`` and clears its handshake at a rising edge of ``clk``, so a write
that the reset cuts is performed whole or not at all. The configuration,
frames and weights are not affected, and the sample stream and weight port
go on working.

No port takes a transfer while the logic behind it is in reset. The register
port needs both sides, so it is held idle while either reset is asserted and
until both sides have seen both resets released. The first edges that take
a transfer are these.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - After ``rst_n`` rises
     - After ``rst_reg_n`` rises
   * - Sample stream
     - Edge 3 of ``clk``. ``smp_ready`` is high from edge 2.
     - Not affected.
   * - Weight port
     - Edge 4 of ``clk``. ``wgt_ready`` is high from edge 3. The read
       returns a default word.
     - Not affected.
   * - Register port
     - Edge 3 of ``clk_reg``, counted from ``rst_n`` rising.
     - Edge 3 of ``clk_reg``.

A beat taken at edge 3 after ``rst_n`` is dropped and counted in
``ERRORS.DROPPED`` unless it carries ``smp_frame_start``, in which case it
opens a frame in buffer 0. A register transfer started at edge 3 completes
normally.

Outputs on ``clk`` change only after a rising edge of ``clk``, apart from
``smp_ready``, ``wgt_ready``, ``wgt_rvalid`` and ``wgt_update`` falling at
once when ``rst_n`` is asserted. ``rst_reg_n`` changes none of them. If a
source or reader stays out of reset while the block is reset, assert
``rst_n`` in step with ``clk``, as a reset controller on ``clk`` does, so
that it never sees these outputs change between edges.

Sample stream
=============

Beat format
-----------

One beat carries the four complex samples of one bin. Each component is a
16-bit two's complement integer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``smp_data``
     - Contents
   * - [32m+15 : 32m]
     - Real part of microphone m (m = 0 to 3)
   * - [32m+31 : 32m+16]
     - Imaginary part of microphone m

Microphones 0 and 1 belong to the left ear and microphones 2 and 3 to the
right ear. Microphone 0 is the left reference and microphone 2 the right
reference.

Handshake and rate
------------------

A beat is taken at every rising edge of ``clk`` at which ``smp_valid`` and
``smp_ready`` are both high. ``smp_ready`` does not depend on ``smp_valid`` or
on the beat's contents, so you may hold a beat for as long as you need.
Every taken beat, a dropped one included, occupies the input for four cycles.
If a beat is taken at edge n, ``smp_ready`` is low at edges n+1, n+2 and n+3,
and the next beat can be taken at edge n+4 at the earliest. The peak rate is
one beat every four cycles, so a frame of 64 beats takes at least 256 cycles.

Frames
------

The block has two sample buffers, 0 and 1. Each is in one of four states:
free, filling, full (a complete frame waiting) or active (being updated).
Beats are handled strictly in the order they are taken.

* A beat with ``smp_frame_start`` high opens a frame. If a buffer is filling,
  that partial frame is aborted, counted in ``ERRORS.ABORTED``, and the new
  frame restarts in the same buffer with no bins written. Otherwise the beat
  takes a free buffer, buffer 0 before buffer 1. The voice flag of the frame
  is ``smp_voice`` of this beat.
* A beat without ``smp_frame_start`` while a buffer is filling writes its bin
  into that buffer. A bin written twice keeps the later beat. This is not an
  error.
* A beat without ``smp_frame_start`` while no buffer is filling is taken and
  dropped, and counted in ``ERRORS.DROPPED``. This covers beats before the
  first frame start after reset and beats after a frame has completed.
* A frame is complete when all 64 bins have been written, in any order. The
  beat that writes the last missing bin closes the frame as soon as it is
  taken, so no later beat can join or abort that frame. The frame becomes
  full when that beat's samples are in the buffer.

The frame-start beat also writes its own bin. Bins need not arrive in order.

Backpressure and buffer release
-------------------------------

``smp_ready`` is low while the block is in reset, in the three cycles after a
beat is taken, while neither buffer is free or filling, and at every edge
after edge S of a memory self-test until the next core reset. It is high at
every other edge. Neither buffer is free or filling when one is active and
the other full, or both are full. Beats are never lost to backpressure.

The frame sequencer takes the oldest full buffer when it is idle, makes it
active, and releases it (free again) at the edge after the update phase of
that frame ends, before the solve. A beat that waits for a free buffer is
taken one edge after the release. A beat taken at the edge of a release is
handled as if the release came after it, so a frame start taken at that edge
takes the other buffer if that one is free.

Weight port
===========

Address and data
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Contents
   * - ``wgt_addr[8]``
     - Ear, 0 for left and 1 for right
   * - ``wgt_addr[7:2]``
     - Bin, 0 to 63
   * - ``wgt_addr[1:0]``
     - Microphone, 0 to 3
   * - ``wgt_rdata[23:0]``
     - Real part, signed Q20
   * - ``wgt_rdata[47:24]``
     - Imaginary part, signed Q20
   * - ``wgt_rdata[63:48]``
     - Always 0

A Q20 component is the integer divided by 2^20, so its range is -8 to just
under 8. The values are computed as the document "Arithmetic" defines,
and they match the reference model bit for bit.

Read timing
-----------

A read is taken at a rising edge at which ``wgt_ren`` and ``wgt_ready`` are
both high, with the address in ``wgt_addr``. ``wgt_ready`` is low only while
the block is in reset and until edge 3 after ``rst_n`` rises, so outside a
reset you can request a read at every edge and no read is refused. A request
at an edge where ``wgt_ready`` is low is ignored and gives no
``wgt_rvalid``. The read latency is 3. If a read is taken at edge n,
``wgt_rvalid`` is high and ``wgt_rdata`` holds the word between edges n+3
and n+4, so a monitor that samples at rising edges sees them at edge n+4.
Results return in request order.

The read accesses the bank at edge n+1. It returns the word of the group's
current version at that edge, as defined below.

Groups and versions
-------------------

The four words of one ear and bin (a group) form one weight vector. The
solver writes a group's four words together, and a new version of a group
becomes current at the edge at which its microphone 0 word is written into
the bank. From that edge on, a read of any word of the group returns the new
version, whether or not that word has reached the bank yet. A group that has
had no version since ``rst_n`` returns default words, which give a unit
weight on the ear's reference microphone.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Address
     - Default word
   * - Ear 0, any bin, microphone 0
     - ``0x0000_0000_0010_0000`` (real 1.0, imaginary 0)
   * - Ear 1, any bin, microphone 2
     - ``0x0000_0000_0010_0000``
   * - Every other address
     - ``0x0000_0000_0000_0000``

No word reaches the bank in a cycle in which a read holds it, so a group
cannot change between reads taken at consecutive edges. Read the four words
of a vector at four consecutive edges, in any order, and you get one version
of it. Reads of a group that are further apart can come from different
versions, each of them whole.

Write buffer and ``wgt_update``
-------------------------------

The solver writes each bin's eight words in the order ear 0 microphones 0 to
3, then ear 1 microphones 0 to 3, and bins in order 0 to 63. A bin whose
noise covariance is zero, or whose power step stays below ``FLOOR``, is not
written, and its groups keep their current versions ("Arithmetic" gives the
exact rule). The words pass through a write buffer that holds two groups.
The head of the buffer is written into the bank in any cycle in which no
read accesses the bank, so reads always take precedence, and the solver
waits while the buffer is full. A group leaves the buffer when its
microphone 3 word has been written. ``STATUS.WBUF_PENDING`` is high while
the buffer holds a group.

``wgt_update`` pulses once a solve has ended and every word it wrote is in
the bank. It is high for the one cycle after the later of the edge at which
the solve ends (``STATUS.SOLVING`` falls) and the edge at which the buffer's
last word is written, so you see it high at the next edge. A solve that
writes no bin still gives its pulse. A read taken at or after the edge at
which you see ``wgt_update`` high returns the new set, unless it is taken at
or after the edge S of a memory self-test. Such a read returns a default
word, even when S is the edge at which you see the pulse
(see `Ports and function during and after the test`_).
The first word of the next set cannot reach the bank before the next
frame's update phase, at least 768 cycles long, has ended, and no write
reaches the bank while reads take every cycle. If you read all 512 words on
consecutive cycles straight after ``wgt_update``, you therefore get one whole
set.

Read load
---------

The throughput and latency figures below hold while reads leave at least one
cycle free in every 64 consecutive cycles. Under a heavier load the write
buffer drains more slowly and the frame takes longer. If reads take every
cycle, no weight is written and the solve stops until the reads pause. No
data is lost in either case. If reads take every cycle for longer than a
whole frame, a following solve that writes no bin can end while the earlier
set still waits in the buffer, and the two solves then give one
``wgt_update`` between them.

Register port
=============

Handshake
---------

The register port uses a four-phase handshake on ``clk_reg``:

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable, and keep them stable until ``reg_ack`` is high.
2. The port performs the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. You lower ``reg_req``.
4. The port lowers ``reg_ack``. You may raise ``reg_req`` again only after
   you see ``reg_ack`` low.

A transfer starts at a rising edge of ``clk_reg`` at which ``reg_req`` is high
and the port is idle. The request is level-sensitive, so a request held high
across a reset starts as soon as the port leaves reset. The access itself
crosses into the ``clk`` domain and back through two-flop synchronizers.
With both clocks at their nominal frequencies, ``reg_ack`` rises at most 8
rising edges of ``clk_reg`` after the edge that starts the transfer, and falls
at most 8 edges after the edge that first samples ``reg_req`` low. A
transfer that completes performs its access once, at one edge of ``clk``,
and a write changes the whole register at that edge.

Transfers and resets
--------------------

A reset abandons the transfer in flight. ``reg_ack`` goes low, or stays low,
and ``reg_rdata`` is not valid, at once for ``rst_reg_n`` and after edge 3 of
``clk_reg`` for ``rst_n`` (see `Resets`_). A transfer that the ``clk`` side
had already answered when ``rst_n`` fell can be acknowledged in between, and
its ``reg_ack`` then falls at that edge whether or not ``reg_req`` is still
high. If you still hold ``reg_req`` high once both resets are released, the
transfer is carried out again from the start and acknowledged once. What
happens to the access itself depends on the reset:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset asserted
     - Access in flight
   * - ``rst_n``
     - Every register returns to its reset value, whether or not the access
       had already been performed. A held request is performed afterwards on
       the reset registers.
   * - ``rst_reg_n``
     - A write has been performed whole or not at all, depending on how far
       the transfer had gone. A held request is performed again after
       release, so such a write can take place twice.

Writing the same value twice changes nothing. The only register whose write
has an effect beyond its value is ``ERRORS``. A clear repeated in this way
also clears the events counted between the two clears.

Register map
============

Registers are 32 bits wide and word addressed. Unused bits read 0 and ignore
writes. Addresses 0x09 to 0xFF read 0 and ignore writes, and writes to the
read-only registers are ignored. ``rst_reg_n`` does not change any of them.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 48 20

   * - Addr
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x00
     - ``ID``
     - RO
     - [31:0] block identifier
     - 0x4D57_4631
   * - 0x01
     - ``CTRL``
     - RW
     - [0] ``SOLVE_QUARTER``, 0 computes weights every frame, 1 every fourth
       frame
     - 0x0000_0000
   * - 0x02
     - ``FORGET``
     - RW
     - [3:0] ``KYY``, [7:4] ``KNN``, forgetting exponents 0 to 15
     - 0x0000_0053
   * - 0x03
     - ``LOADING``
     - RW
     - [23:0] diagonal loading, unsigned
     - 0x0000_0010
   * - 0x04
     - ``FLOOR``
     - RW
     - [23:0] eigenvector norm floor, unsigned
     - 0x0000_0100
   * - 0x05
     - ``STATUS``
     - RO
     - [0] ``BUSY``, [1] ``SOLVING``, [2] ``CLEARING``, [3] ``BUF0_FULL``,
       [4] ``BUF1_FULL``, [5] ``WBUF_PENDING``
     - 0x0000_0004 while clearing
   * - 0x06
     - ``FRAMES``
     - RO
     - [15:0] ``UPDATED``, [31:16] ``SOLVED``, both wrap
     - 0x0000_0000
   * - 0x07
     - ``ERRORS``
     - RO, a write clears
     - [15:0] ``DROPPED``, [31:16] ``ABORTED``, both saturate at 0xFFFF
     - 0x0000_0000
   * - 0x08
     - ``MEMTEST``
     - RW, see `Memory self-test`_
     - [0] ``START`` (write 1) and ``RUNNING`` (read), [1] ``DONE``,
       [2] ``FAIL``, [15:8] ``MEM_FAIL``, one bit a memory
     - 0x0000_0000

The fields are these:

* ``KYY`` and ``KNN`` are the forgetting exponents of the speech-plus-noise
  and the noise-only covariance. A voiced frame updates the speech-plus-noise
  covariance with ``KYY``, an unvoiced frame the noise-only covariance with
  ``KNN``.
* ``LOADING`` is added to the normalized noise covariance diagonal before the
  Cholesky factor is taken.
* ``FLOOR`` is the floor of the power step's squared norm. Below it the
  eigenvector is not written and the previous one is kept.
* ``BUSY`` rises at the edge at which the sequencer launches a frame, one
  edge before the frame starts, and falls at the edge at which the frame
  ends, which is the end of the update for an update-only frame and the
  solver finishing bin 63 for a solved frame. ``SOLVING`` is high during
  the solve phase and ``CLEARING`` during the clear phase after reset.
* ``BUF0_FULL`` and ``BUF1_FULL`` are high while that buffer holds a complete
  frame that has not been released, that is while it is full or active.
* ``UPDATED`` counts a frame at the edge at which its buffer is released.
  ``SOLVED`` counts a ``wgt_update`` pulse at the edge at which you see it
  high.
* Any write to ``ERRORS`` clears both counters, whatever the data. A beat
  taken at edge n that is dropped or aborts a partial frame is counted at
  edge n+2. A clear at the edge at which an event is counted comes first, so
  the counter reads 1.

* ``MEMTEST`` starts and reports the memory self-test, described under
  `Memory self-test`_. Bit 0 is ``START`` when written and ``RUNNING`` when
  read. ``DONE``, ``FAIL`` and ``MEM_FAIL`` are read-only.

When configuration takes effect
-------------------------------

The sequencer copies ``CTRL``, ``FORGET``, ``LOADING`` and ``FLOOR`` at the
edge at which it starts a frame, and the frame uses these copies throughout.
A write performed at the same edge is not seen by that frame. A write during
a frame's update or solve takes effect from the next frame. A write whose
``reg_ack`` you have seen before the frame's last beat is taken is always used
by that frame.

A frame is solved when its copy of ``SOLVE_QUARTER`` is 0, or when the count
of frames started since ``rst_n`` was 0 modulo 4 at its start. Frames 0, 4,
8 and so on after reset are solved in either setting. Other frames are
update-only and give no ``wgt_update``. The count runs regardless of
``SOLVE_QUARTER``, so changing the bit between frames never shifts the
pattern. Aborted frames are never started and are not counted.

Memory self-test
================

The block tests its eight memories itself, for production test and at power
on, while the filterbank and the filter-and-sum unit are not using it. The
test writes and reads every word of every memory through the same pins that
the function uses, at the core clock, and reports one pass or fail bit a
memory in ``MEMTEST``. It destroys the contents of every memory, so the
block must be reset with ``rst_n`` after it.

Sequence
--------

1. Stop the sample stream and the weight reads that matter. Beats offered
   during the test are not taken, and weight reads return default words.
2. Write ``MEMTEST`` with bit 0 set (``START``).
3. Read ``MEMTEST`` until ``DONE`` is 1. The test takes about 90 us.
4. Read the result: ``FAIL`` is 0 when every memory passed, and each set bit
   of ``MEM_FAIL`` names a memory that failed.
5. Pulse ``rst_n`` for at least 100 ns. A core reset returns ``CTRL``,
   ``FORGET``, ``LOADING``, ``FLOOR``, ``FRAMES``, ``ERRORS`` and
   ``MEMTEST`` to their reset values, so write the configuration again.
6. Start the sample stream again.

Algorithm and result
--------------------

The test runs March C- twice, first with a solid background and then with a
checkerboard background:

* any order: write 0;
* up: read 0, write 1;
* up: read 1, write 0;
* down: read 0, write 1;
* down: read 1, write 0;
* any order: read 0.

With the solid background a 0 is a word of zero bits and a 1 a word of one
bits. With the checkerboard background a 0 is a word whose bits alternate,
starting with 0 at bit 0 on even addresses and with 1 at bit 0 on odd
addresses, and a 1 is its inverse. All eight memories are tested at once,
with one sweep of a 9-bit address from 0 to 511 (up) or 511 to 0 (down),
one access a cycle. A 256-word memory is not accessed while the address is
256 or more. A read is compared with the word expected, and a memory's
``MEM_FAIL`` bit is set by the first read that differs and stays set until
the next ``START`` or ``rst_n``.

``MEM_FAIL`` bits follow the memory table of the specification:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Bit
     - Memory
     - Contents
   * - 8
     - ``u_smp_buf0``
     - Sample buffer 0
   * - 9
     - ``u_smp_buf1``
     - Sample buffer 1
   * - 10
     - ``u_cov_yy0``
     - Speech-plus-noise covariance, lane 0
   * - 11
     - ``u_cov_yy1``
     - Speech-plus-noise covariance, lane 1
   * - 12
     - ``u_cov_nn0``
     - Noise covariance, lane 0
   * - 13
     - ``u_cov_nn1``
     - Noise covariance, lane 1
   * - 14
     - ``u_wgt_bank``
     - Weights
   * - 15
     - ``u_eig_bank``
     - Eigenvectors

``FAIL`` is the OR of the eight ``MEM_FAIL`` bits.

Timing
------

Take edge S as the rising edge of ``clk`` at which the write of ``START`` is
performed. ``RUNNING`` reads 1 from edge S. The test makes 2 x 10 x 512 =
10,240 accesses, one a cycle, after a wait for the weight read pipeline to
empty, and then lets its last compare finish. ``RUNNING`` falls and
``DONE`` rises together at one edge, at most 10,300 cycles after edge S
(``FIGURE memtest_cycles`` of the testbench gives the count). ``FAIL`` and
``MEM_FAIL`` are valid when ``DONE`` is 1.

A write of ``START`` while ``RUNNING`` is 1 is ignored. A write of
``START`` after ``DONE`` starts the test again: ``DONE``, ``FAIL`` and
``MEM_FAIL`` read 0 from its edge S. A write with bit 0 clear changes
nothing.

Ports and function during and after the test
--------------------------------------------

From edge S until the next core reset:

* ``smp_ready`` is low, so no beat is taken. A beat taken at edge S or
  before is handled as usual. The core reset ends as after any ``rst_n``,
  with ``smp_ready`` high from edge 2 (see `Resets`_).
* ``wgt_ready`` keeps its behavior: it is low only during a core reset and
  until edge 3 after it. Every weight read taken at edge S or later returns
  its group's default word (see `Address and data`_), also at the edge at
  which you see a ``wgt_update`` pulse. A read taken before edge S returns
  its word as usual.
* ``wgt_update`` does not rise at edge S or later. A pulse that rose at edge S-1
  is still seen high at edge S, and ``SOLVED`` counts it, but the set it
  announces can be read only by reads taken before S.
* The weight write buffer is emptied at edge S, and every word that the
  solver writes from edge S on is dropped. ``STATUS.WBUF_PENDING`` reads 0.
  If the buffer holds a whole group and no read was taken at edge S-1, its
  head word is still written into the bank at edge S, as in any cycle
  without a read, while every valid flag is cleared at that edge. A group whose microphone 3 word is
  written at S is therefore not marked valid. No read returns that word,
  and the test overwrites it with its first element before it reads the
  bank.
* A frame starts at edge S only if the sequencer launched it at edge S-1,
  and no frame starts later. With the sequencer idle, that is a frame whose
  last beat was taken at edge S-6. A frame whose last beat was taken at S-5
  or later is not started. A frame that was waiting starts at S when the
  frame before it, or the clear phase, ended at edge S-2.
* A frame that starts at edge S or before runs to its end, with its
  configuration copied at its start, ``STATUS.BUSY`` and ``STATUS.SOLVING``
  as usual and ``FRAMES.UPDATED`` counting it, but its results are lost. A
  complete frame that has not started stays in its buffer, with its
  ``BUFn_FULL`` bit set, and is discarded by the core reset.
* ``ERRORS`` counts no event, since no beat is taken.
* Register transfers work as usual. A write to ``CTRL``, ``FORGET``,
  ``LOADING``, ``FLOOR`` or ``ERRORS`` takes effect, and the core reset that
  follows the test returns it to its reset value.

A core reset during the test stops it and clears ``MEMTEST``. The block then
leaves reset as after any ``rst_n``: the clear phase zeroes the covariance
banks, and the written-bin masks, the eigenvector valid flags and the weight
valid flags are reset, so no word that the test wrote is ever used.
``rst_reg_n`` alone does not touch the test or ``MEMTEST``.

Throughput and latency
======================

With two solver multipliers and the read load above, the block guarantees
these figures.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Bound
     - Condition
   * - Cycles from one ``wgt_update`` to the next, with the next frame's last
       beat offered at the first
     - at most 36,000
     - every frame solved
   * - Cycles from a frame's last beat taken to its ``wgt_update``
     - at most 46,000
     - frames at least one frame time apart

A frame that completes while another is being processed waits for it, so the
latency bound applies to frames that find the engine idle, as at the 2 ms hop
of the device. Frames offered back to back are never lost, but their latency
grows with the queue.

The workload run of the testbench offers all beats of a frame but the last
early, and offers the last beat when it sees the previous frame's
``wgt_update`` (the first frame's at once). It prints two lines:

* ``FIGURE frame_cycles N``, the longest interval in cycles between
  consecutive ``wgt_update`` pulses.
* ``FIGURE weight_latency_cycles N``, the longest interval in cycles from the
  edge at which a frame's last beat is taken to the edge at which that
  frame's ``wgt_update`` is seen high.

Collisions
==========

The table gives the outcome wherever two requests can meet on one address,
buffer or register. Where the order is free it says so.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Weight read and a buffered write of the same address
     - The read returns its group's current version at its access. If that
       version's word is still in the buffer, the read takes it from there.
       A version whose microphone 0 word has not been written is not seen.
   * - Weight reads of a group while the solver rewrites it
     - Reads at consecutive edges see one version. Reads further apart can
       see the old version and then the new one, and never the new one and
       then the old.
   * - Weight read at the edge at which a group's microphone 0 word would be
       written
     - The read wins and sees the old version. The new version becomes
       current when the word is written at a later edge.
   * - Weight read requested while ``wgt_ready`` is low
     - Ignored. No ``wgt_rvalid`` follows.
   * - Solve in which a bin is not written
     - Its two groups keep their current versions, or the default words
       after reset. ``wgt_update`` still follows the solve.
   * - Weight reads on every cycle during a solve
     - No weight is written. The solver stops when the buffer is full and
       resumes when reads leave a cycle free.
   * - Register write and a frame start at the same ``clk`` edge
     - The frame uses the value from before the write. The next frame uses
       the new one.
   * - Register write acknowledged after the frame's last beat is taken
     - The order is free. The frame uses the old or the new value of that
       register, never a mixture of the two. Of two writes to different
       registers, the frame can see the first and not the second.
   * - Register write during the update or solve phase
     - The running frame keeps its copy. The write takes effect from the
       next frame.
   * - ``SOLVE_QUARTER`` changed between frames of a sequence
     - Applies from the next frame start. The frame count is not reset, so a
       frame is solved when the count at its start is 0 modulo 4.
   * - Register read of a counter or status bit at the edge of a change
     - The read returns the value from before that edge.
   * - Write to ``ERRORS`` at the edge at which a drop or abort is counted
     - The clear happens first and the event is counted, so the counter
       reads 1.
   * - Beat and a buffer release at the same edge
     - A beat offered while neither buffer is free or filling waits. It is
       taken one edge after the release, into the released buffer. A beat
       taken at the release edge is handled as if the release had not
       happened yet.
   * - Frame-start beat while both buffers are full or active
     - ``smp_ready`` is low and the beat waits until a buffer is released.
   * - Frame-start beat while a partial frame is filling
     - The partial frame is aborted and counted, and the new frame starts in
       the same buffer.
   * - Frame-start beat right after the beat that completes a frame
     - The complete frame is closed and kept. The new frame takes the other
       buffer if it is free, or waits.
   * - Two complete frames waiting
     - The sequencer takes the older one first.
   * - Beat after the 64th bin, without frame start
     - Dropped and counted.
   * - Same bin twice in one frame
     - The later beat wins. No error is counted.
   * - A frame completes during the clear phase or another frame
     - The frame waits, full, until the sequencer is idle.
   * - ``rst_n`` with a beat being written into a buffer
     - The beat and its frame are discarded. Buffer contents left behind are
       never used, because the written-bin masks are cleared.
   * - ``rst_n`` with a weight read in flight
     - The read is cancelled and ``wgt_rvalid`` stays low. Reissue it once
       ``wgt_ready`` is high.
   * - ``rst_n`` with weight words in the write buffer
     - The words are discarded and every group returns default words.
   * - ``rst_n`` or ``rst_reg_n`` with a register transfer in flight
     - See `Transfers and resets`_.
   * - ``rst_reg_n`` during frames
     - Frames, weight reads and the sample stream continue unaffected.
   * - A transfer at the first edge after a reset ends
     - Taken normally, as listed under `Resets`_.
   * - ``START`` six edges after the last beat of a frame, with the
       sequencer idle
     - The sequencer launched the frame at edge S-1, so it starts at S and
       copies its configuration there. It runs to its end, ``UPDATED``
       counts it, and its weights are dropped. With the last beat at S-5 or
       later the frame is never started. A waiting frame whose predecessor
       ended at S-2 starts at S in the same way.
   * - ``START`` at the edge at which ``wgt_update`` is seen
     - The pulse rose at edge S-1 and ``SOLVED`` counts it. A read taken at
       S or later returns the default word, and only reads taken before S
       return the set that the pulse announces.
   * - ``START`` and a frame-start beat at the same edge
     - The beat is taken, as any beat at edge S, and its frame is never
       started. A frame-start beat offered later is not taken.
   * - ``START`` while a beat is being written or a frame is filling
     - The beat is written. The partial frame stays as it is and is
       discarded by the core reset.
   * - ``START`` during a frame
     - The frame runs to its end. Its weights are dropped and no
       ``wgt_update`` follows.
   * - ``START`` and a weight read at the same edge
     - The read returns the default word. A read taken one edge earlier
       returns its word as usual.
   * - ``START`` with weight words in the write buffer
     - The buffer is emptied at edge S. If it holds a whole group and no
       read was taken at S-1, its head word is still written into the bank
       at S, while the valid flags are cleared at that edge, so no read
       returns it and the test overwrites it before reading. Every other
       buffered word is dropped.
   * - ``START`` and another register transfer
     - Transfers are taken one at a time. A transfer after ``START`` is
       performed as usual during the test, and a read of ``MEMTEST`` returns
       its value before the edge of the access.
   * - ``rst_n`` during the test
     - The test stops, ``MEMTEST`` reads 0, and the block leaves reset as
       after any core reset.
   * - ``rst_reg_n`` during the test
     - The test goes on. A ``START`` write cut by the reset is performed
       whole or not at all.
   * - ``START`` while ``RUNNING``
     - Ignored.
   * - ``START`` after ``DONE``
     - The test runs again, with ``DONE``, ``FAIL`` and ``MEM_FAIL``
       cleared at its edge S.
