Last RTL changes before freeze
==============================

Three changes reached the RTL after the first full testbench pass. Each came
from a report, a review row or a failing test, and each was followed by the
solver's unit vectors and the testbench through the sign-off command
(``make solver-unit``, ``make bench``).

Forward solve and whitening headroom
------------------------------------

Cause
   The model's case summary showed the speech response of voiced bins
   spread from 0.2 to 2.9, where a Wiener filter gives values near its gain.
   In the forward solve the DOT result kept four fraction bits more than the
   division by ``L(i,i)`` can use, so it saturated once a component of the
   normalized Ryy reached 2^19. In the whitening it held ``X`` in Q12 and
   saturated above a whitened eigenvalue of about 16. Speech at 20 dB SNR
   gives eigenvalues of several hundred.

Fix
   The DOT shifts went from 8 to 12 (forward solve) and from 8 to 16
   (whitening), and the following SCALE shifts from 22 to 18 and 22 to 14,
   in the model and the solver alike (commit ``eeb35ef``). The formats of
   ``X`` and ``W`` are unchanged, so ``W`` is the first value to saturate,
   at an eigenvalue of about 2^11.

Result
   The 200 solver unit vectors pass at both multiplier counts (366 to 386
   cycles a bin at two), and the nine testbench runs of that time pass. The
   committed self-checks compare against floating point only below
   eigenvalue 8, so the gain above that range rests on the reasoning above
   and on an exploratory sweep that is not in the repository.

Frame order with both buffers full
----------------------------------

Cause
   The testbench run ``queue`` failed with 498 weight words wrong after its
   third weight set::

      [74639] weight read 000 (ear 0 bin 0 mic 0): unexpected word, got 0000ee449f156df5, expected 0000ed49c5169d1e
      [75150] BENCH FAIL queue: weights after frame 2: 498 weight reads wrong

   Two frames waited complete behind a solve, and the sample input kept its
   oldest-frame mark on the buffer that had just been taken. The newer
   frame was processed first. The wrong words equal the model's output for
   the frame order 0, 1, 3, 2.

Fix
   Taking a frame hands the mark to the other buffer (commit ``a60f48f``).

Result
   All ten runs of that time pass.

Register port reset on the core side
------------------------------------

Cause
   Review row R14. The core side of the register handshake was cleared by
   ``rst_reg_n`` through a reset synchronizer, which asserts
   asynchronously. A reset that falls within the setup window of the edge
   at which the core writes a configuration register could change the
   write's clock-gate enable at that edge.

Fix
   ``rst_reg_n`` now reaches the core side through a plain two-flop
   synchronizer, and clears the handshake at a clock edge (commit
   ``6b94bb5``). The crossing is listed as a synchronizer in the sign-off
   configuration. The layout flow's untimed-endpoint stop then listed the
   synchronizer's first stage, which the timer bounds by the reset pins'
   maximum delay, so that stop now counts an endpoint with a timed path as
   timed (commit ``eed81c2``).

Result
   All ten runs of that time pass, and the first full sign-off run passed
   the crossings check on this structure. No simulation can reach the setup
   window itself, and removing the clear passes every testbench run, since
   the interface allows either outcome of a cut transfer. The clear
   therefore has no test of its own.
