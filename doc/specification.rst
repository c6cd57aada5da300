=============
Specification
=============

``mwf_engine`` computes the weights of a binaural multichannel Wiener filter
for a hearing-aid SoC. Every 2 ms hop the filterbank delivers 64 frequency
bins of four microphone signals, two from each ear over the binaural link,
together with a voice-activity flag for the frame. For each bin the block
keeps two recursively averaged 4x4 Hermitian covariances, one of speech plus
noise (Ryy) and one of noise alone (Rnn). It then solves for one left-ear and
one right-ear weight vector, which the filter-and-sum unit reads through a
dedicated port. A host sets the forgetting factors, the diagonal loading and
the solve interval through a register port.

The block is one flat level on IHP SG13G2. It was planned at about 32,000
standard cells and has 47,291 after synthesis (44,983 without buffers and
ties), with two solver multipliers, and eight SRAM macros. It is closed at
115 MHz at the slow corner.
Its ports, registers and the outcome of every collision are given in the
document "Interface". The bit-exact arithmetic is given in the document
"Arithmetic".

Function
========

A frame is processed in two phases.

Update
   Two complex multiply-accumulate lanes update every bin's covariance with
   the outer product of the four samples. A voiced frame updates Ryy with the
   forgetting exponent ``KYY``, an unvoiced frame updates Rnn with ``KNN``.
   Each entry becomes ``R + round((x x^H - R) * 2^-k)``, saturated to 32 bits
   per component.

Solve
   For each bin the solver normalizes both matrices to 24 bits with an
   exponent taken from the trace of Rnn, and loads the diagonal of Rnn. It
   takes the Cholesky factor L of Rnn and whitens Ryy to ``L^-1 Ryy L^-H``.
   One power-iteration step, warm-started from the bin's last eigenvector,
   gives the principal eigenvector of the whitened matrix. The solver then
   estimates the speech eigenvalue, forms the Wiener gain and solves
   ``u = L^-H v``. Each ear's weights are ``u`` scaled by the gain and by the
   conjugate of that ear's reference component of ``L v``.

The solve runs every frame, or every fourth frame when
``CTRL.SOLVE_QUARTER`` is set. Frames in between are update-only.

Arithmetic
----------

The document "Arithmetic" defines every operation bit for bit, and the
reference model follows it. A reader of this plan needs only the formats:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - Samples
     - 16-bit two's complement per component
   * - Covariance entries
     - 32-bit per component, arithmetic shift with round-half-up and
       saturation
   * - Solver operands
     - 24-bit per component, with a per-bin exponent from the Rnn trace
   * - Solver accumulation
     - 48-bit, saturated after every product
   * - Reciprocal square root
     - 64-entry seed table and two truncated Newton steps, Q22 result
   * - Eigenvectors
     - 24-bit per component, Q22
   * - Weights
     - 24-bit per component, Q20

A power step whose squared norm falls below ``FLOOR`` does not write the
eigenvector, so a zero or near-zero Ryy (after reset, or in silence) never
stores a zero vector. A bin with no stored eigenvector starts from the unit
vector on microphone 0.

Units and data flow
===================

Samples enter on the west edge, covariances are kept in the southern arm of
the outline, and weights leave on the east edge. The next frame's samples
fill one sample buffer while the current frame uses the other.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Unit
     - Function
     - Main resources
   * - Sample input (``mwf_sample_input``)
     - Takes 128-bit beats, writes each by bin into the buffer being filled as
       four 32-bit words, and closes a frame when its 64 bins are written.
     - Holding register, two 256x32 buffers, written-bin masks, voice flags
   * - Frame sequencer (``mwf_sequencer``)
     - Clears the covariance banks after reset, starts a full buffer's frame,
       steps the bins through update and solve, drives the unit clock-gate
       enables.
     - Counters, phase state, 64 eigenvector valid flags
   * - Update (``mwf_update``, ``mwf_update_lane``)
     - Two lanes, each doing the read-modify-write of its half of one matrix.
     - Four 16x16 multipliers a lane
   * - Solver (``mwf_solver``, ``mwf_solver_mult``, ``mwf_sat_acc``)
     - Exponent, normalization, Cholesky, whitening, power step, speech
       estimate and both weight solves, one bin at a time.
     - ``SOLVER_MULTS`` pipelined 24x24 multipliers, one 48-bit saturating
       accumulator each, working register file, micro-sequenced schedule
   * - Reciprocal square root (``mwf_rsqrt``)
     - Seed lookup and two Newton steps for the solver.
     - One 24x24 multiplier
   * - Weight port (``mwf_weight_port``)
     - Serves reads, writes the solver's words through a buffer of two whole
       groups and serves reads of the group being written from it, keeps 128
       weight valid flags, drives ``wgt_ready``, pulses ``wgt_update``.
     - Access and capture registers at the weight bank's pins
   * - Register port (``mwf_reg_port``, ``mwf_reg_file``)
     - Four-phase handshake on ``clk_reg``, carried into ``clk`` by
       synchronizers. The configuration and status registers are on ``clk``.
     - Synchronizers, register file
   * - Memory self-test (``mwf_mem_test``, test paths of the three SRAM
       wrappers)
     - Runs March C- on all eight memories at once through their functional
       pins, compares each read at the macro's pins and keeps one sticky fail
       flag a memory (see "Memory self-test").
     - Address and data sequencer, a test mux, a compare and a fail flag in
       each wrapper

Each lane reads one pair of samples every two cycles and updates one entry of
its half of the matrix. A bin has six off-diagonal pairs, so a bin takes six
two-cycle slots, 12 cycles. Each covariance bank reads on even and writes on
odd cycles, and an entry's read-modify-write, from the sample-buffer read to
the write-back, takes seven cycles of the eight the design allows.

Ownership of the banks changes with the phase. The sequencer writes the
covariance banks in the clear phase, the update unit owns them and the active
sample buffer in the update phase, and the solver reads them and owns the
eigenvector bank in the solve phase. The weight bank always belongs to the
weight port, and the sample input owns the buffer being filled.

Memories
========

All eight memories are single-port IHP macros behind one wrapper per size.
Each read-data bus is captured by a register placed at the macro's pins, with
no logic in between. The BIST pins are tied inactive, ``A_DLY`` is tied high
and every write is a full-word write.

.. list-table::
   :header-rows: 1
   :widths: 18 28 14 26 14

   * - Instance
     - Macro
     - Size (um)
     - Contents
     - Address
   * - ``u_smp_buf0``, ``u_smp_buf1``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - Ping-pong samples, one complex 16-bit sample a word
     - {bin, mic}
   * - ``u_cov_yy0``, ``u_cov_yy1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Ryy, lane 0 and lane 1 halves, one complex 32-bit entry a word
     - {bin, slot}
   * - ``u_cov_nn0``, ``u_cov_nn1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Rnn, lane 0 and lane 1 halves
     - {bin, slot}
   * - ``u_wgt_bank``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Weights, one complex 24-bit weight a word
     - {ear, bin, mic}
   * - ``u_eig_bank``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - Principal eigenvectors, one complex 24-bit component a word
     - {bin, mic}

A Hermitian 4x4 matrix has ten distinct entries, so each lane's bank uses five
of a bin's eight slots. The slot assignment is in "Arithmetic". SRAMs have no
reset, so flags stand in for contents not yet written. The covariance banks
are zeroed by the clear phase, the sample buffers are guarded by their
written-bin masks, and the eigenvector and weight banks by their valid flags.

Frame phases and cycle budget
=============================

After ``rst_n`` the sequencer runs a clear phase of 512 cycles, writing zero
to every word of the four covariance banks. It is then idle. When a sample
buffer is full and the sequencer is idle, it starts a frame. It copies the
configuration registers and the buffer's voice flag, and runs the update
phase. At the edge after the update ends it releases the buffer. A solved
frame then runs the solve phase over bins 0 to 63 in order, and the frame
ends when the solver finishes bin 63. Its last weight words may still be in
the weight port's write buffer, and ``wgt_update`` follows when they reach
the bank.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Phase
     - Cycles, 2 multipliers
     - Basis
   * - Update, 64 bins of 12 cycles plus pipeline fill
     - about 830
     - 768 plus about 60
   * - Solve, 64 bins
     - at most 33,280
     - 520 a bin
   * - Frame start, exponents and drain
     - at most 300
     -
   * - Frame total
     - at most 34,410
     - limit 36,000

The solve budget of 520 cycles a bin follows from the operations that
"Arithmetic" lists for one bin. They contain about 540 real 24x24 products
on the solver's multipliers. A complex dot-product term uses both multipliers
for two cycles, and a scaling uses both for one cycle, but the real-only
sums (the Cholesky diagonal, the squared norm and the eigenvalue) accumulate
in one accumulator one product at a time. This gives about 290 issue cycles
at two multipliers. The six reciprocal square roots of a bin (four in the
Cholesky factor, one for the eigenvector norm and one for the gain) lie on the
bin's dependency chain, and the rest of the budget covers them, the bank reads
and the pipeline latency. With three multipliers the third takes the scaling
operations, and the workload run's frame shrinks by about 8%, to about 23,500
cycles (runs/review-03). The frame does not shrink in proportion to the
multiplier count, because the reciprocal square roots, the bank reads and the
pipeline latency on each bin's dependency chain stay as they are.

A frame whose last beat arrives while the engine is idle has its weights in
the bank at most about 34,500 cycles later, against the limit of 46,000. A
frame that completes while another is processed waits for it, so the bound
holds for frames at least one frame time apart, as at the 2 ms hop of
230,000 cycles.

Weight reads take precedence over the solver's writes. If reads leave at
least one cycle free in every 64, the write buffer drains at least one word
every 64 cycles, which is eight words in 512 cycles. That is less than the
520-cycle bin budget, so a bin is never held back by more than its budget
allows, and the last bin's eight words add at most 512 cycles before
``wgt_update``. The frame total is then at most 34,922 cycles and the latency
about 35,000 cycles, both within their limits. This read load is the
condition stated in "Interface".

The workload run of the testbench measures both figures. It offers each
frame's last beat when the previous frame's ``wgt_update`` pulses, so the
engine never waits for samples and no frame queues, and it prints
``FIGURE frame_cycles`` and ``FIGURE weight_latency_cycles`` as "Interface"
defines them.

Clocking
========

The core clock ``clk`` runs at 115 MHz (8.695 ns). The register port clock
``clk_reg`` runs at 20 MHz and is asynchronous to ``clk``. Only the
register port's own flops are on ``clk_reg``, and every signal between the
domains crosses through a two-flop synchronizer or is held stable while a
synchronized qualifier is high. In scan shift both clocks run at 25 MHz.

Both clocks enter in the gap between the bottom-row banks on the south edge.
The ``clk`` trunk runs from there up to a hub in the channel of the
southern arm ("Clock trunk" below).

Early SRAM clock
----------------

The clock pins of the eight SRAMs hang on their own branch of the tree, which
is planned to arrive about 0.6 to 0.8 ns early at the slow corner. The
512x64 macro needs 0.85 ns of hold on ``A_ADDR`` and 1.05 ns on ``A_DIN`` and
``A_BM`` at the slow corner (0.41 ns at the fast). Met with delay cells alone,
that takes about one delay cell per driven bit, 520 to 970 cells. The input
paths into the macros have more than 5 ns of setup slack and can give up the
skew, and the read paths, launched early by the macro and captured on the
ordinary tree, gain the same amount. Delay cells cover the hold that remains.

Clock gates
-----------

Clock gating is done at two levels, with the kit's integrated clock gate
behind the wrapper ``mwf_clock_gate``.

* One gate per compute unit (update lanes, solver, reciprocal square root,
  bank access registers) sits near the root of the tree and stops the unit
  between frames. The sequencer drives these enables from registers.
* Register-group gates inside each unit follow the datapath enables and sit
  beside the registers they drive.

The sequencer never stops a port. Each port's first stage is gated by its own
transfer enable (the beat register by ``smp_valid`` and ``smp_ready``, the
weight read registers by ``wgt_ren``), so a beat or a read between frames is
always taken. Configuration registers, valid flags and the sequencer's frame
state sit behind gates opened by a write or a frame event. Every gate enable
comes from a flop of the same clock, registered one cycle ahead, because the
gates sit early on the tree and leave little setup time. The voice flag is
static for a whole frame.

Clock trunk
-----------

Every net of the ``clk`` tree ahead of the first-level gates toggles in
every cycle, busy or idle, so this part of the tree, the trunk, is laid out
for short wire and few buffers. Behind each first-level gate the tree is
balanced as usual.

* A stem runs from the clock pin straight up through the bottom-row gap to
  the hub in the southern arm's channel, 420 um above the south edge. The
  update, bank, solver and reciprocal square root gates sit at the hub on a
  tap of their own, driven by the root buffer at the pin, so their long runs
  into the arm and up to the square root unit lie behind the gate and stand
  still between frames, and the largest trees start earliest.
* The other first-level gates stay beside their registers: the register
  file, sequencer and self-test gates in the bottom-row gap, the sample
  input's gates at the west edge and the weight port's at the east edge.
  Runs of ``sg13g2_buf_16`` at most 700 um apart lead from the stem to taps,
  each tap serving up to eight gates or one group of ungated flops, and a
  tap joins the nearest buffer of the trunk already laid, so that nearer
  taps share the runs to the far ones.
* Latency is added behind the gates, never on the trunk. The registers of
  each first-level gate, and each tap of ungated flops, are delayed to the
  register arrival of release 2.0, behind the gate with buffers and ahead of
  the flops' leaves with delay cells. The sample-stream and weight-port
  groups are then trimmed to release 2.0's insertion delay, because the
  SoC's clock tree was balanced to it.
* The three memories on the trunk (``u_smp_buf0``, ``u_smp_buf1`` and
  ``u_wgt_bank``) take the nearest trunk buffer or tap and a short chain to
  the clock pin, with no chain of their own along the trunk. They therefore
  arrive later than in release 2.0, still well ahead of the registers, and
  hold repair covers the difference on their inputs. The clock report of
  release 2.1 gives +0.276 ns for ``u_smp_buf0``, +0.182 ns for
  ``u_smp_buf1`` and +0.067 ns for ``u_wgt_bank`` at the slow corner
  (+0.148, +0.115 and +0.067 ns at the fast corner).
* Both stages of each of the six two-flop synchronizers are clocked by one
  buffer of their own, so that they share a leaf net and see the same edge.
  The net between the stages is held from repair, and its hold slack at the
  fast corner is small.

The clock tree stage writes a clock report of the trunk (nets, wire,
buffers by size and role, sinks and their arrivals), the synchronizers'
stage skew and each port group's insertion delay against release 2.0's
committed figures, and stops on a synchronizer over 0.1 ns at the fast
corner. ``make signoff`` writes the same report for the routed layout.

Scan enable
-----------

``scan_en`` drives the scan enable of every scan flop, about 4,500 of them,
and the test enable of every clock gate. It is buffered as a tree after placement
and timed in the shift mode only. In the functional mode it is a constant 0.

Resets
======

``rst_n`` resets the ``clk`` domain and ``rst_reg_n`` the ``clk_reg``
domain. Each is asserted asynchronously and released through a two-flop
reset synchronizer of its own clock (``mwf_reset_sync``). While
``scan_mode`` is high each synchronizer is bypassed and its pin drives the
reset directly. The bypass is a multiplexer cell of its own, which synthesis
keeps, because a bypass merged into the reset logic let the pin reach the
reset tree beside the synchronizer in the functional mode.

The register port is the only path between the domains, and it is reset by
both. Each side takes the other domain's reset pin as a level through a
two-flop synchronizer of its own clock (``u_core_port_sync`` on ``clk``,
``u_port_core_sync`` on ``clk_reg``) and applies it to its handshake flops as
a synchronous clear, on assertion as well as release. On the ``clk`` side
the enable of a configuration write therefore never changes close to a
``clk`` edge, so a write is performed whole or not at all. On the
``clk_reg`` side ``reg_ack`` never changes between ``clk_reg`` edges, so a
host that samples it while only ``rst_n`` is asserted sees a clean level.
Both synchronizers need the other reset to stay low for a full period of
their clock, which sets the minimum reset width of 100 ns in "Interface". The address, write-data, direction and
read-data registers of the register port have no reset and load only when a
transfer starts or the core answers. No transfer is therefore started or
acknowledged while either side is in reset, and a reset never turns an
abandoned transfer into a write of wrong data.

What each reset does at the ports, and the first edge that takes a transfer
after each, are given in "Interface".

Memory self-test
================

Revision 2.0 adds a self-test of the eight memories, which release 1.x
leaves untested. Its register, sequence, result and port behavior are given
in "Interface" (Memory self-test). This section gives its structure.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Design
   * - Start
     - A write of 1 to ``MEMTEST.START`` at 0x08, performed at one ``clk``
       edge like any register write, taken while no test is running. It
       starts the controller, clears ``DONE`` and the fail flags, clears the
       weight valid flags and empties the weight write buffer at that edge,
       and sets a hold flag that keeps ``smp_ready`` low, drops the solver's
       words, keeps ``wgt_update`` from rising and stops frame starts until
       the next core reset. A frame that the sequencer launched at the edge
       before still starts at this edge, and a ``wgt_update`` pulse that
       rose at the edge before is still seen and counted. The head word of
       a whole group can still be written into the bank at this edge, where
       the cleared flags keep every read from returning it.
   * - Algorithm
     - March C- (any order w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
       any order r0), run with a solid and then with a checkerboard
       background.
   * - Sweep
     - One 9-bit address sweep, one access a cycle, for all eight memories
       at once. A 256-word memory is idle while address bit 8 is 1.
   * - Controller
     - ``mwf_mem_test``, in the bottom-row gap beside the register file. It
       registers what it broadcasts: the test select, the access enable, the
       write flag, the address and two data bits (the value of the March
       element's data and the background). Each wrapper builds its test word
       from those bits and the address's lowest bit, so the broadcast is 14
       wires wide.
   * - Access
     - Through each macro's functional pins. Each SRAM wrapper has a 2:1
       mux on its own ``enable``, ``write``, ``addr`` and ``wdata`` inputs,
       selected by the broadcast test select. The mux sits ahead of the
       wrapper's read flag, which opens the read data register's clock gate,
       so a test read loads that register as a functional read does. The
       BIST pins stay tied inactive.
   * - Pipeline
     - A wrapper far from the controller (both sample buffers, the
       eigenvector bank and the weight bank) registers the broadcast once
       more near its macro. Its compare follows its own mux, so it needs no
       other adjustment.
   * - Compare
     - The read data register at the macro's pins is compared with the
       expected word in the cycle after it loads. The expected word comes
       from the broadcast bits of the access, delayed in the wrapper by the
       same two edges. One sticky fail flag a memory sits in its wrapper.
   * - Result
     - ``MEMTEST`` reads ``RUNNING``, ``DONE``, ``FAIL`` (the OR of the
       flags) and the eight flags in the order of the memory table. All are
       0 after ``rst_n``.
   * - Length
     - 2 x 10 x 512 = 10,240 accesses, after a wait for the weight read
       pipeline to empty and followed by the last compares, at most 10,300
       cycles (90 us)
   * - Clocks
     - The controller's and the wrappers' test registers are behind one
       clock gate, open from the edge of ``START`` to ``DONE``. The bank
       clock gate is held open while the test runs, because four of the
       eight macros are behind it. Every test register is reset by
       ``rst_n`` and is on a ``clk`` scan chain.

The test uses the functional pins because the kit's timing views give
``A_DOUT`` an arc from ``A_CLK`` only and give ``A_BIST_EN`` none, so a test
through the BIST port would run on paths that sign-off cannot time. Through
the functional pins every test path is an ordinary ``func`` path at
115 MHz, and the test covers the access path that the function uses. The
test paths into the macros meet the same hold requirement as the functional
ones, up to about 1 ns at the slow corner, met by the early SRAM clock and
delay cells as in "Early SRAM clock".

The test is meant for production test and for power-on, while the
filterbank and the filter-and-sum unit are not using the block. The frame
in progress runs to its end with its weights dropped, a frame that has not
started and every buffered beat are abandoned, and no functional state is
valid after the test until a core reset, which clears the covariance banks
and the written-bin masks, eigenvector valid flags and weight valid flags, so
that no word the test wrote is ever used.

Spare cells
===========

Revision 2.0 adds groups of spare cells so that a later fix can be made in
the metal layers alone. About 1% of the standard cells are spares, in groups
placed on a grid of 250 um over the L's standard-cell rows, 40 um clear of
every memory and of the notch. Each group holds the cells that ECO 1 needed:
a resettable scan flop, ``and2``, ``or2``, ``nand2``, ``nor2``, ``nor2b`` (a
nor2 with one inverted input), two inverters and a buffer, and two tie
cells. Each cell is named ``spare_<group>_<cell>``.

The groups are placed after the macros and before global placement, and
fixed. Their fourteen logic inputs are tied low through the two tie cells,
at most eight on each, so that no repair buffers a tie net, and their
outputs are open. A spare flop is an ordinary scan flop to every check: its clock
comes from the self-test's gated clock, which is closed in the function, so
it costs no functional clock power and counts as gated; its scan enable is
``scan_en``; it is stitched into a ``clk`` chain; its D input is tied low
and its reset is ``rst_n``'s synchronized core reset. A flop with a tied
clock would stop the scan stitching and leave an unclocked register.

The ECO flow (``make eco``, described in the ECO document) takes a change as
its input and rewires the spare cells of the nearest group where the change
fits one, so that only metal and via layers change, or places new cells
where it does not.

Floorplan
=========

Outline
-------

The outline is an L, a rectangle less a notch of 40% by 40% at the northeast
corner, which the audio codec's converters and references occupy. The notch
contains no cell, pin, wire or grid metal of this block. The L keeps 84% of
the rectangle.

The height is set by the weight bank. Its pins must face the east edge, so it
is rotated by 90 degrees and stands 784.48 um tall in the southern arm, which
is 60% of the height. With about 30 um above and below for the weight port's
wiring and the arm's boundary, the arm needs 844.5 um, and the height at
least 844.5 / 0.6 = 1,408 um before the core margins and the rounding to
whole rows. The plan takes about 1,440 um, with an arm of 864 um, and the
floorplan script derives the exact height by the same rule.

The width follows from the starting utilization of 54%, counted over cells
and macros together.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Five 512x64 macros, 784.48 x 191.34 um each
     - 0.751 mm2
   * - One 256x64 macro, 784.48 x 118.78 um
     - 0.093 mm2
   * - Two 256x32 macros, 416.64 x 118.78 um each
     - 0.099 mm2
   * - Standard cells after scan (estimate)
     - about 0.55 mm2
   * - Total
     - about 1.49 mm2
   * - L area at 54%
     - about 2.76 mm2
   * - Rectangle (L area / 0.84)
     - about 3.29 mm2

A rectangle of 3.29 mm2 at a height of 1,440 um is 2,285 um wide, rounded to
about 2,300 um. These were the plan's estimates from the macro sizes and the
planned cell area.

The synthesized netlist has 0.704 mm2 of cells before scan, and scan flops
add 0.095 mm2, so 0.799 mm2 of cells and 0.943 mm2 of memories must fit at
54%. The floorplan script takes an arm of 224 rows (846.72 um) for the
rotated bank, which gives a die height of 1,425.06 um and a notch 570.78 um
tall. The width that brings the L to 54% is 2,716 to 2,724 um, depending on
the netlist. The outline was frozen with the RTL at 2,724.00 by 1,425.06 um,
with a notch of 1,089.60 by 570.78 um, and the floorplan script keeps that
width from then on.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - Southern arm, bottom row
     - ``u_cov_nn0`` (west) and ``u_cov_nn1`` (east), flush with the south
       edge, pins facing north
   * - Southern arm, top row
     - ``u_cov_yy0`` (west) and ``u_cov_yy1`` (east), under the arm's north
       boundary, pins facing south
   * - Southern arm, channel between the rows
     - Lane 0 between the two west banks, lane 1 between the two east banks,
       the solver and the reciprocal square root in the middle band and in
       the column east of the banks
   * - Southern arm, east end
     - ``u_wgt_bank`` rotated by 90 degrees (DEF orientation W) with its pin
       edge facing east, and the weight port in the strip between its pins
       and the east edge
   * - Gap between the bottom-row banks
     - Register port, clock and reset entry, scan ports, frame sequencer,
       register file, and the self-test controller in a strip along the
       gap's north side
   * - Northwest region
     - Sample input at the west edge, both sample buffers and ``u_eig_bank``

The 512x64 macros block Metal1 to Metal4 over their whole area, and Metal5
runs east to west, so no signal crosses a macro row from north to south. The
northwest region reaches the channel only through a gap of at least 100 um at
the west end of the top row and one between the two top-row banks. The sample
read bus and the eigenvector bus cross there, registered on each side.

Each SRAM wrapper's test mux and compare sit in the strip along its memory's
pin edge. The compare registers and the read data registers, one for each
data output of the macro, stand within the capture distance of the timing
plan.
Placement pulls the read data registers toward their readers, so after the
first placement each one farther than 50 um from the strip is moved toward
the pin that it loads from, and placement goes on around it. Their outputs
then run to the readers, which in release 2.0 took the inputs' long wires.
The eigenvector bank stands 110 um above the top row (60 um in release 1.x),
because its channel also holds its wrapper's test logic. The spare groups keep
40 um from every memory and from the notch, so that none stands in a channel
beside a pin edge or in an opening at the notch's corner.

Pin edges
---------

.. list-table::
   :header-rows: 1
   :widths: 15 30 10 45

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - Sample stream ``smp_*``
     - 138
     - Northwest region, beside the sample buffers
   * - East
     - Weight port ``wgt_*``
     - 76
     - East edge of the southern arm, facing the weight bank's pins
   * - South
     - Register port ``reg_*``, ``clk``, ``rst_n``, ``clk_reg``,
       ``rst_reg_n``, ``scan_*``
     - 99
     - Gap between the bottom-row banks
   * - None
     - Notch edges and the north edge of the arm's east part
     - 0
     - Kept free for the codec

Every port meets a register in the strip beside its edge, and every output
comes from a register.

Power grid
==========

The grid has three layers.

* Metal1 rails follow the standard-cell rows.
* Metal5 straps run horizontally and connect the rails through via stacks.
* TopMetal1 straps run vertically across the Metal5 straps. They are the
  block's supply pins, ``VDD`` and ``VSS``.

Each unrotated macro has upright Metal4 supply pins, which Metal5 straps
cross and connect. The rotated weight bank's supply pins run east to west,
so TopMetal1 straps reach them with stacked vias through Metal5.
``VDDARRAY`` joins ``VDD`` at every macro. The grid avoids the notch. The
static IR drop limit is 3% of each rail, and since the block has one level it
takes the whole limit.

Layers
======

Signals are routed on Metal1 to Metal5. The power grid uses Metal5 and
TopMetal1. Nothing of this block is drawn on TopMetal2, which belongs to the
SoC.

Test
====

The block has full scan with clock gating. There are eight chains on ``clk``
and one on ``clk_reg``, on ``scan_in[8:0]`` and ``scan_out[8:0]``. The
chains are stitched by placement after global placement, so that each chain
follows a short path through its part of the floorplan. Every clock gate
takes ``scan_en`` as its test enable, so the gated clocks run during shift.
Each scan output is the AND of ``scan_mode`` and its chain's last flop, so the
outputs are constant in the functional mode. No chain ends on the first stage
of a synchronizer. While ``scan_mode`` is high, both reset pins drive the
resets directly. The SRAMs are outside the chains, and their capture
registers are scanned.

Timing plan
===========

The period is 8.695 ns with 0.261 ns of setup uncertainty, 50 ps of hold
uncertainty and 5% OCV. Setup is closed at the slow corner (1.08 V, 125 C),
hold at the slow and the fast corner (1.32 V, -40 C). The block has one
level, so flat timing across a hierarchy does not apply. The paths that set
the architecture are these.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Path
     - Budget at the slow corner
     - How it is met
   * - 512x64 read data to capture register
     - Access 6.4 to 6.7 ns, about 1.2 ns left after derate and uncertainty
     - Capture register within the capture distance of the pin edge (below),
       on the ordinary tree while the macro is clocked early
   * - 256x32 and 256x64 read data
     - Access 5.1 to 5.3 ns
     - Same rule
   * - 24x24 solver multiply
     - About 6 ns unpipelined
     - Two stages (two 24x12 partial products, then their sum), three if a
       stage exceeds about 80% of the period at placement
   * - Operand isolation
     - No gate in the multiplier path
     - Operand registers are clock-gated and hold their value while the
       multiplier is idle
   * - 48-bit saturating accumulate
     - One cycle, a loop
     - Adder and saturation only, the product comes from a register
   * - Covariance read-modify-write
     - At most 8 cycles from sample-buffer read to write-back
     - Seven-cycle pipeline, checked by an RTL assertion
   * - SRAM input hold
     - Up to 1.05 ns (slow) and 0.41 ns (fast)
     - Early SRAM clock branch of about 0.6 to 0.8 ns, delay cells for the
       rest
   * - Clock-gate enables
     - Gate setup, with the gate early on the tree
     - Enables registered one cycle ahead, every gate beside its registers
   * - Sample stream ports
     - 3.5 ns outside, about 4.9 ns inside
     - A register in the west strip on every port
   * - Weight port
     - 4.3 ns outside, about 4.1 ns inside
     - A register in the east strip on every port
   * - Register port
     - 22 ns outside, of a 50 ns period
     - A register in the south gap on every port
   * - Crossings between ``clk`` and ``clk_reg``
     - Asynchronous
     - The clocks are declared asynchronous. Synchronizer inputs and the
       held address and data buses are bounded by a maximum delay of one
       ``clk`` period, so the data settles before the synchronized request
       can use it.

The capture distance is 120 um, measured from a memory's pin edge, and it
holds for the read data registers and the compare registers of every memory.
It follows from the 512x64 read path. Of the 1.2 ns left at the slow corner,
the capture register's setup takes up to 0.35 ns and a buffer that repair may
put on the net about 0.2 ns, so 0.65 ns remain for the net itself. The
macro's output slows by 2.2 ns per pF of load, and a micrometre of routed
Metal2 or Metal3 adds about 0.17 fF, so the net costs about 0.4 ps per um.
Delay alone would allow over a millimetre, but the output's limit of 64 fF
is reached first, at about 360 um of route. A route from the pin row runs
along the edge and around the wrapper's logic as well as away from it, so
the registers stand within a third of that. A route of three times the
capture distance then costs about 0.15 ns, and the path keeps about 0.5 ns of
the 1.2 ns. In release 2.1 the most heavily loaded read data net carries 34 fF, on
the eigenvector bank, whose farthest read data register stands 98 um from its
pin edge. The floorplan check
fails a read data or compare register farther than the capture distance.

A path that still misses at placement is pipelined in the RTL. If a two-cycle
SRAM read is ever needed, it is a multicycle path with the address held, and
a testbench assertion proves that the address is held.

Power plan
==========

Battery life sets the power targets, which are ratios of standard-cell power
to the power at full load. The macros are not counted.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Limit
   * - Idle power against full load
     - at most 15%
   * - Partial load against full load
     - at most 45%
   * - Flops behind a clock gate
     - at least 90%

An ungated flop on ``clk`` costs about 0.028 pJ a cycle at the typical
corner, about 3 uW at 115 MHz. With full-load power estimated at 6 to 8 mW,
450 ungated flops would already take 19 to 25% in idle before the clock
trunk. At most about 4% of the flops on ``clk`` (about 180) therefore stay
ungated, which costs about 0.55 mW. Idle power is then the tree trunk, the
ungated flops and leakage. A solved frame spends about 97% of its cycles in
the solve, so a partial-load period of one solved and three update-only
frames is expected near 35% of full load. Both are estimates, and the power
runs measure them.

The four power runs are testbench runs on the final netlist, each writing
its own activity file, with power computed at the typical corner
(1.20 V, 25 C). Both idle runs are held to the idle limit. Every memory
word starts a power run with a defined value from one seeded pattern, as a
memory holds some value after power-up, and each run names the registers
without a reset that it leaves unknown by design. No other net may be
unknown, and none for longer than those registers let it. "Power report"
gives their windows, groups and figures.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Definition
   * - Sustained (full load)
     - The workload run. Weights are computed every frame, and each frame's
       last beat is offered at the previous frame's ``wgt_update``.
   * - Partial load
     - Weights every fourth frame (``SOLVE_QUARTER`` set). Frames are offered
       at the sustained run's frame period, measured on this run's own first
       full frame, so update-only and solved frames weigh three to one.
   * - Idle from reset
     - Both clocks running, the configuration written, no frames since
       reset. The datapath registers have never been loaded.
   * - Idle after traffic
     - Both clocks running and no port activity, after the first frames of
       the workload have been solved and their weights read.

Hop average
-----------

The filterbank delivers a frame every 2 ms hop, which is 230,000 cycles of
``clk``. A solved frame takes 25,556 of them (workload run, signoff-09), and
for the other 204,444 cycles, about 89% of the hop, the block is idle with
its clocks running. The standard-cell power averaged over a hop with one
solved frame is therefore

::

   P_hop = (25,556 x P_full + 204,444 x P_idle) / 230,000

Release 2.0's power runs at the typical corner (signoff-09) give
``P_full`` = 17.004 mW and ``P_idle`` = 1.326 mW, so ``P_hop`` is
3.068 mW. The idle cycles contribute 1.179 mW of it, 38%, and the solved
frame the other 62%.

Of the 1.326 mW in idle, 1.224 mW is the clock network. Every clock gate is
closed in idle, so that power is spent in the part of the ``clk`` tree
ahead of the first-level gates, the trunk. In the release 2.0 layout
(signoff-09) the trunk has 108 nets with 19.7 mm of routed wire and 107 buffers (12 buf_16,
32 buf_8, 12 buf_4 and 51 buf_2), and it drives 36 first-level gates,
35 ungated flops and the clock pins of three memories.

Release 2.1 targets
-------------------

Release 2.1 is a new layout of the revision 2.0 RTL that cuts the idle
power of the trunk. The RTL, the testbench and the cases stay unchanged,
because a coarse gate ahead of the unit gates would need changes to the
testbench and the planted faults (R33 in "Design review"). The power
targets are measured by the power runs at the typical corner, with their
windows, bounds and method unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Release 2.0 (signoff-09)
   * - Standard-cell power in each idle run
     - at most 0.90 mW
     - 1.326 mW in both
   * - Standard-cell power at full load
     - at most 17.17 mW
     - 17.004 mW
   * - Register insertion delay of each port group, both corners
     - within 50 ps of release 2.0's
     -
   * - Skew between the two stages of each of the six synchronizers, fast
       corner
     - under 0.1 ns, both stages on one leaf net
     -
   * - Wire and buffers of the clock trunk
     - reported
     - 19.7 mm, 107 buffers
   * - Hop average
     - reported
     - 3.068 mW

Halving the trunk's wire and buffers is estimated to remove about 0.57 mW
of the 1.166 mW that the clock network takes in idle apart from the gates'
own clock power (0.058 mW). The idle limit of 0.90 mW needs 0.43 mW of that
saving. With full load unchanged, 0.90 mW in idle brings
the hop average from 3.068 to 2.689 mW, 12% lower, because the solved frame
holds most of the hop's energy.

The full-load limit is release 2.0's 17.004 mW plus 1%. Moving trunk wire
behind a unit gate saves little at full load, because in the sustained run
the bank gate is open over 99% of the time and the solver and reciprocal
square root gates about 97%. Only padding and trunk wire that the layout
removes lower full load (R30).

The SoC balanced its clock tree against release 2.0's insertion delays and
timed the block with its Liberty arcs and the reference registers of its
hand-off constraints (R31). The hand-off constraints of release 2.1 keep
those reference registers. A port group whose insertion delay misses the
50 ps window at either corner is listed, and the release notes give its new
figure. The synchronizer skew limit keeps hold on the nets between the
stages, which repair may not touch (R32).

Every other target stays as for release 2.0: the idle and partial-load
ratios and the gated share above, setup and hold in both modes at both
corners, the static IR drop, the routed utilization and an abstract equal
to release 1.1's. A target that the layout alone cannot reach stays pending
with its best figure and cause.

Verification
============

The reference model and this specification come before the RTL. A
self-checking testbench, written from "Interface", drives the ports and
compares every weight word with the model's output. It has these runs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``workload``
     - Six solved frames, voiced and unvoiced back to back, against the
       model, and the two figures. The run also fails when a frame takes
       longer than the 25,557 cycles measured at the second freeze.
   * - ``idle``, then ``idle_start``
     - No frames with clocks running, and the idle activity. Then frames of
       ``settled`` with the block idle, each next frame start offered 3 to 7
       edges after the beat that completes a frame in buffer 1, with
       ``STATUS`` and ``ERRORS`` after each and every weight word of the
       solved sets
   * - ``onset``, then ``settled``
     - Unvoiced frames after reset, then speech, with nonzero weights at the
       end. After a reset, the ``settled`` case: eight noise-only frames,
       then six voiced ones, five of the fourteen frames solved
   * - ``stream``, then ``release_edge``
     - Bursts, gaps, out-of-order bins, duplicates, drops, aborts and
       backpressure. Then a frame start taken from two edges before the
       release of buffer 0 to two edges after it, with buffer 1 free, and
       the buffer that each frame takes seen in ``STATUS``
   * - ``collide``, then ``merge``
     - Reads on every cycle through a solve that writes no weight, which
       still ends, and through one that writes, which stalls. Then weight
       reads against buffered writes. After a reset, reads on every cycle
       from the last bin of a solved frame through the solve of the next
       frame, which writes no bin, so that the two solves give exactly one
       ``wgt_update`` and ``SOLVED`` counts one
   * - ``regs``, then ``memtest``
     - Register map, reset values and configuration timing, with the sweep
       of unused addresses from 0x09. Then the memory self-test: ``MEMTEST``
       reads 0 after reset and ignores a write with ``START`` clear; a clean
       test reads ``RUNNING`` at every progress read and exactly ``DONE`` at
       the end, with ``STATUS`` and ``ERRORS`` 0 and default weight words, and
       prints ``FIGURE memtest_cycles``; a second ``START`` after ``DONE`` and
       one while ``RUNNING``; ``rst_reg_n`` in mid-test, which the test
       survives; ``rst_n`` in mid-test, which clears ``MEMTEST``
   * - ``partial``, then ``memtest_reset``
     - Weights every fourth frame, and the partial-load activity. Then
       ``rst_n`` in mid-test with a beat and a register read at edge 3 and a
       weight read at edge 4 after it; a ``START`` performed at the edge of a
       frame-start beat, with beats offered through the whole test and none
       taken, and a frame in buffer 0 after the core reset
   * - ``loud``, then ``memtest_frames``
     - The ``loud`` case below. Then a clean test and a core reset, after
       which the ``short`` case gives its weights word for word; a third
       frame whose solve meets ``START`` under weight reads on every cycle,
       where each read taken before edge S returns its word and every later
       one the default word, the frame runs to its end with no
       ``wgt_update``, and register transfers work during the test
   * - ``reset_core``, then ``memtest_launch``
     - ``rst_n`` alone in mid-traffic, during an update and at each of 96
       ``clk`` cycles of a register transfer, from its request to after its
       close. Weight reads at every edge across ``rst_n``, with reads in
       flight that never return. The first access of each port after it, and
       both resets released in scan mode. Then ``START`` with the block idle
       and a frame's last beat taken at S-5, which leaves the frame waiting
       in buffer 0 through the test until the core reset, and at S-6, which
       starts the frame at S, so that it is counted in ``UPDATED`` and
       solved with its weights dropped and no ``wgt_update``
   * - ``reset_reg``, then ``short_reset``
     - ``rst_reg_n`` alone in mid-transfer, and accesses in the first cycle
       after it. Then a write to ``FORGET`` cut by ``rst_n`` pulses of 100
       to 200 ns, falling 1 to 141 ns after ``reg_req`` rises, with
       ``reg_req`` lowered as ``rst_n`` rises. ``FORGET`` must read its
       reset value each time
   * - ``queue``, then ``memtest_update``
     - Two complete frames waiting behind a solve, taken oldest first from
       either buffer. Then both frames of the ``short`` case with their
       weights, and its second frame twice more. Once under reads on every
       cycle with none in the four edges before S, so that the head group of
       the full write buffer reaches the bank at S-3 to S, and every read
       from S returns the default word. Once after a core reset, placed by
       the latency just measured so that its ``wgt_update`` is seen at S,
       where a read taken at S-1 returns the model's word, one taken at S
       the default word, and ``SOLVED`` counts the pulse
   * - ``loud``
     - Full-scale samples that saturate the covariances, a noise trace of
       exactly 2^31 and a normalization that rounds up to the 24-bit limit,
       with the configuration changed between frames
   * - ``vectors``
     - A voiced and an unvoiced first frame after ``rst_n``, whose solves
       leave every word at its default and still give ``wgt_update``. Then
       two solves that rewrite the set while whole groups are read at four
       consecutive edges, mics in random order, with one to three free cycles
       between groups, and single words in between. Each group read must be
       one version, and no group may return to an older one

Monitors in every run check that each output changes only in the time step
of a rising edge of its clock, apart from the changes at a reset that
"Interface" allows, that ``reg_ack`` is low from edge 3 of ``clk_reg`` after
``rst_n`` falls and rises before that only for a transfer the ``clk`` side
can have answered, that ``wgt_ready`` is low from ``rst_n`` falling to edge
3 after it rises and high otherwise, that a weight read is taken only where
``wgt_ready`` is high, and that no reset pulse is shorter than 100 ns.

Monitors in the self-test runs check, from edge S to the next core reset,
that ``smp_ready`` is low and no ``wgt_update`` pulse rises, that every
``MEMTEST`` read has exactly one of ``RUNNING`` and ``DONE``, that ``FAIL`` is
the OR of the fail bits, and that ``DONE`` is read neither before S+10,240
nor ``RUNNING`` at S+10,300 or later.

A second process of the same testbench runs five more tests, which the
sign-off command counts for coverage and mutants as an extra bench:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``gates``
     - The unit clocks (update lanes, solver, root unit and banks) pass no
       edge while the block is idle after reset and the clear, and between
       frames, from the end of a frame's work to the next frame's last beat.
       No clock gate passes an edge while its enable and ``scan_en`` are
       low, and every gate's test enable follows ``scan_en``
   * - ``idle_after``
     - Two workload frames with their weights read, then 40,000 cycles with
       no port activity, in which no output changes and no unit clock runs.
       The idle-after power run uses the same test without the monitor
   * - ``dropped``
     - 65,538 dropped beats. ``DROPPED`` reads 0xFFFE, then 0xFFFF, stays
       there, and counts 1 after a clear
   * - ``aborted``
     - The same for 65,538 aborted frames and ``ABORTED``
   * - ``memtest_faults``
     - A bit stuck at 0 and one stuck at 1 in each memory in turn, two
       aliased words, and two neighbouring bits bridged on write, planted in
       the kit's memory model. Each test sets exactly that memory's fail
       bit, and the bridge is found only by the checkerboard background
       (``MEMTEST`` read between the backgrounds shows no fail). A watch on
       the pins of all eight memories checks that each address sees the 20
       accesses of March C- in order, with the test words of "Interface"

A monitor in the extra bench is bound to the kit's clock gate cell, because
the sign-off command builds the extra bench on a flattened design, in which
only the cell instances keep their names. The wrap of ``UPDATED`` and
``SOLVED`` would take 65,536 frames, about 50 million cycles for update-only
frames, which no run reaches. ``make formal`` proves it instead, on the
register file alone, by induction from any state: each counter takes its
previous value plus its event modulo 2^16, ``DROPPED`` and ``ABORTED``
saturate at 0xFFFF, and a clear keeps an event at its own edge. A cover task
reaches each wrap and saturation. The proof does not cover the path from the
sequencer's frame end and ``wgt_update`` to the counters, which the runs
check.

Twenty-five planted faults are listed in the sign-off configuration, and
each must fail the testbench, the extra bench or the proof: a voice flag
taken from the other buffer, a weight valid flag set at the push, write data
cleared by ``rst_reg_n``, a draining group read from the bank, ``wgt_ready``
tied high, weights written from a zero noise trace or from a power step
below the floor, the ``clk_reg`` side of the register port cleared
asynchronously by ``rst_n`` or not cleared by it at all, a ``wgt_update``
pulse at the second of two merged solves, one wrong word in the expected
weights of ``settled``, ``UPDATED`` saturating in place of wrapping, each of
ECO 1's three fixes taken back, a self-test compare taken one cycle early, a
256-word memory accessed above address 255, the weight valid flags kept at
``START``, ``smp_ready`` high during the test, and six that only the extra
bench shows: a unit gate held open, a gate's test enable tied to capture,
``DROPPED`` and ``ABORTED`` wrapping, a ``wgt_update`` pulse while idle and
a self-test fail flag that is not sticky. The sign-off command's fault check
reruns only the main bench, so the last six are checked by their extra bench
run in the four-state simulator (``make extra-bench``). The runs cover every
line and branch of the RTL but the points listed as unreachable there, each
with its reason, and the controller's idle branch, which its gated clock
never reaches while ``scan_en`` is low.

Engine cases
------------

The expected weights of the runs come from the reference model, which writes
every case with ``make cases``. The cases other than ``settled`` solve after
one or two noise-only frames, so each bin's Rnn has rank one or two and only
``LOADING`` regularizes it. Most of their whitened eigenvalues lie far above
the range in which the arithmetic follows the Wiener filter ("Arithmetic",
Limits of the arithmetic), so their comparison mostly exercises saturated
intermediates.
The ``settled`` case has eight noise-only frames before speech, which leaves
Rnn well conditioned at its first voiced solve, and its last two solves start
from the stored eigenvector. Its frames and configuration are described in
"Test cases". ``make cases`` fails when ``settled`` has 5% or more saturated
weight components or a loaded Rnn condition number of 100 or more.

The table gives the share of saturated components among the weight words
that each case's solves write, the condition number of each bin's Rnn with
its loading, as the solver sees it, at the first solve that writes the bin,
and the range of the whitened principal eigenvalue over the written bins. The
first two columns were printed by ``make cases`` and the last by
``python3 model/test_model.py --case NAME``. Without loading, the stored Rnn
is singular in most bins of every case but ``settled``, where its condition
number is at most 33.9.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - Case
     - Saturated components
     - Loaded Rnn condition, median and maximum
     - Whitened eigenvalue
   * - ``workload``
     - 8.73% of 5,120
     - 1,060 and 3,110
     - 874 to 6.6e6
   * - ``partial``
     - 0.68% of 1,024
     - 1,590 and 3,080
     - 1,010 to 8.1e6
   * - ``onset``
     - 3.91% of 2,048
     - 1,660 and 2,860
     - 355 to 6.5e6
   * - ``short``
     - 8.01% of 1,024
     - 703 and 1,020
     - 287 to 1.15e6
   * - ``loud``
     - 0.24% of 3,808
     - 3,010 and 4,190
     - 0.086 to 1.8e8
   * - ``settled``
     - 0 of 3,072
     - 7.34 and 21.4
     - 0.61 to 730

``python3 model/test_model.py`` compares each of the 192 bins written by the
voiced solves of ``settled`` with a floating-point solve from the same stored
eigenvector. The largest weight error is 2.1e-3 of the largest unit-gain
weight, the largest gain error 6.5e-4 and the largest eigenvector error 1.2e-3
a component, within the bounds of the random-bin check (1%, 0.003 and 2^-9).
In the last solve, 61 of the 64 stored eigenvectors lie within a sine of 0.05
of the principal eigenvector, where the self-check requires at least 90%.
The median sine is 4.6e-4. The farthest bin (bin 22, sine 0.10) has a second
eigenvalue 0.43 times the first, so a power step reduces its error slowly.

RTL freeze
==========

The RTL was first frozen with two solver multipliers
(``SOLVER_MULTS = 2``), 47,081 cells after synthesis (44,557 without
buffers and ties, 6,561 flops), and the outline of 2,724.00 by 1,425.06 um
given under Floorplan. Two solver multipliers were chosen because they come
nearest the planned 32,000 cells (three give 51,213 cells without buffers and
ties). From freeze on, a change to the RTL needs a reason from a report, a
review or a failing test, and its run record names it.

A second review of the plan after the first freeze gave four faults (R17 to
R20 in "Design review"). Their fixes add the ``wgt_ready`` port, so the RTL
was changed and the whole flow rebuilt on the frozen outline (runs/rtl-02).
The revised design has 47,291 cells after synthesis (44,983 without buffers
and ties, 6,551 flops), and it is frozen again.

Revision 2.0 is a new layout of a changed RTL on the same outline. ECO 1's
three fixes are part of its RTL, and it adds the memory self-test and makes
each reset synchronizer's test bypass a cell of its own (runs/rtl-03). It has
48,701 cells after synthesis (46,346 without buffers and ties, 6,720 flops),
and the layout adds the spare groups. The outline and the frozen width stay
as release 1.0 set them.
