==========
Arithmetic
==========

Every value that ``mwf_engine`` computes is an integer, and the reference model
``model/mwf_model.py`` computes the same integers in plain Python. This
document describes what the model does, step by step, so that you can check
the RTL against it and read a failing comparison. The RTL must match the model
bit for bit. Where a step below and the model ever disagree, the model is the
reference and the document has to be corrected.

The model needs Python 3.11 and nothing else. The case generator and the
self-checks also need numpy. These commands help you verify the RTL.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``python3 model/mwf_model.py --seed-table``
     - The 64 seed constants of the reciprocal square root, as index,
       decimal value and hexadecimal value
   * - ``python3 model/mwf_model.py --trace N``
     - Every intermediate value of solver unit vector N
   * - ``make cases``
     - Regenerates ``tests/cases`` (the engine cases and the solver unit
       vectors), prints each case's share of saturated weight components and
       its Rnn condition numbers, and fails when ``settled`` has 5% or more
       saturated components or a loaded condition number of 100 or more
   * - ``make check-cases``
     - Fails when the committed cases differ from the model's output
   * - ``python3 model/test_model.py``
     - The model's self-checks. Add ``--exhaustive`` to sweep the reciprocal
       square root over every 24-bit operand, and ``--case NAME`` to compare
       another committed case with floating point in place of ``settled``.

Notation
========

Values are integers of unlimited width, and ``>>`` is an arithmetic shift
that rounds toward minus infinity. Three helpers appear everywhere.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Helper
     - Definition
   * - ``sat(x, n)``
     - ``x`` clamped to the signed range ``-2^(n-1)`` to ``2^(n-1) - 1``
   * - ``rnd(x, s)``
     - ``(x + 2^(s-1)) >> s`` for ``s > 0``, and ``x`` itself for ``s = 0``.
       Halves round up, so ``rnd(-3, 1) = -1`` and ``rnd(3, 1) = 2``.
   * - ``bitlen(x)``
     - The number of bits of a nonnegative ``x``, with ``bitlen(0) = 0`` and
       ``bitlen(1) = 1``

A complex value is a pair (re, im). A format Qf means that the integer is the
value times ``2^f``.

Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Quantity
     - Bits
     - Format
     - Notes
   * - Sample ``x``
     - 16
     - Q0
     - Per component
   * - Covariance entry ``R``
     - 32
     - Q0
     - Per component, upper triangle stored
   * - Normalized ``A`` (Rnn), ``B`` (Ryy)
     - 24
     - Q0
     - After the bin's exponent ``e``
   * - Cholesky factor ``L``
     - 24
     - Q8
     - Diagonal is real
   * - Inverse diagonal ``invL``
     - 24
     - Q22
     - Unsigned, at most about ``2^22``
   * - Forward solution ``X``
     - 24
     - Q4
     -
   * - Whitened matrix ``W``
     - 24
     - Q12
     -
   * - Eigenvectors ``v_prev``, ``vn``
     - 24
     - Q22
     - Unit norm when written
   * - Power-step vectors ``y``, ``z``
     - 24
     - Q12
     -
   * - Squared norm ``n2acc``
     - 48
     - Q24
     - Compared with ``FLOOR``
   * - Eigenvalue ``lam``
     - 24
     - Q12
     -
   * - Gain ``g``
     - 24
     - Q22
     - 0 to just under 1
   * - Reference components ``t0``, ``t2``, ``cref``
     - 24
     - Q14
     -
   * - Back solution ``u``
     - 24
     - Q22
     -
   * - Weights
     - 24
     - Q20
     - Range -8 to just under 8
   * - Accumulators
     - 48
     - as the sum
     - Saturated after every product

Covariance update
=================

For each bin the four samples give the outer products

``P(i,j).re = x_i.re * x_j.re + x_i.im * x_j.im``

``P(i,j).im = x_i.im * x_j.re - x_i.re * x_j.im``

for the ten entries with ``i <= j``. A voiced frame updates Ryy with
``k = FORGET.KYY``, an unvoiced frame updates Rnn with ``k = FORGET.KNN``, and
the other matrix is not written. Each component ``c`` of an entry becomes

``R.c = sat(R.c + rnd(P.c - R.c, k), 32)``

so ``k = 0`` stores ``sat(P.c, 32)``. The difference ``P.c - R.c`` needs 34
bits. An outer product reaches the 32-bit limit only at ``2^31``, which is
stored as ``2^31 - 1``: the diagonal of a sample with both components at
-32768, and the real part of an off-diagonal entry whose two samples both have
both components at -32768. The imaginary part of a diagonal entry is always 0.

Each matrix is split over two banks, one per update lane. A bank word is
``{imag[31:0], real[31:0]}`` at address ``{bin[5:0], slot[2:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Slot
     - Lane 0 bank (``*0``)
     - Lane 1 bank (``*1``)
   * - 0
     - (0,1)
     - (0,0)
   * - 1
     - (0,2)
     - (2,2)
   * - 2
     - (0,3)
     - (3,3)
   * - 3
     - (1,1)
     - (1,2)
   * - 4
     - (1,3)
     - (2,3)

Slots 5 to 7 stay zero after the clear that follows reset.

Exponent, normalization and loading
===================================

The exponent of a bin comes from the trace of Rnn,
``T = Rnn(0,0).re + Rnn(1,1).re + Rnn(2,2).re + Rnn(3,3).re``. It is
``e = 0`` when ``T <= 0`` and ``e = max(0, bitlen(T) - 16)`` otherwise, so the
normalized trace is below ``2^16`` and a small trace is never scaled up. Every
component of both matrices is normalized as ``N(x) = sat(rnd(x, e), 24)``.

``A`` holds the lower triangle of Rnn. Its diagonal is
``(sat(N(Rnn(i,i).re) + LOADING, 24), 0)``, so the imaginary part is forced to
zero. An entry below the diagonal is the conjugate of the normalized stored
entry, ``A(i,j) = (N(Rnn(j,i).re), sat(-N(Rnn(j,i).im), 24))`` for ``i > j``.
``B`` is the full Ryy in the same way. The upper triangle and the diagonal are
``N`` of the stored words, with the diagonal's imaginary part taken as stored,
and ``B(i,j)`` for ``i > j`` is the conjugate of ``B(j,i)``. Because ``N``
rounds halves up, ``N(-x)`` and ``-N(x)`` can differ by one, so the order
matters. The conjugate is always taken after the rounding.

Primitive operations
====================

Apart from the reciprocal square root, every solver result comes from one of
three operations.

DOT(c, cs, terms, s)
   The two accumulators start at ``c.re << cs`` and ``c.im << cs``. Each term
   ``(a, b, conjb, neg)`` adds four products in this order, saturating to 48
   bits after each addition.

   .. list-table::
      :header-rows: 1
      :widths: 16 21 21 21 21

      * - Term
        - ``p1`` (real)
        - ``p2`` (real)
        - ``q1`` (imaginary)
        - ``q2`` (imaginary)
      * - ``a * b``
        - ``a.re * b.re``
        - ``-(a.im * b.im)``
        - ``a.re * b.im``
        - ``a.im * b.re``
      * - ``a * conj(b)``
        - ``a.re * b.re``
        - ``a.im * b.im``
        - ``-(a.re * b.im)``
        - ``a.im * b.re``

   A term with ``neg`` set adds the four products negated. The real
   accumulator takes ``p1`` then ``p2``, the imaginary one ``q1`` then
   ``q2``. The result is ``(sat(rnd(acc_re, s), 24), sat(rnd(acc_im, s), 24))``.

SCALE(a, r, s)
   ``(sat(rnd(a.re * r, s), 24), sat(rnd(a.im * r, s), 24))`` with a real
   ``r``. With ``s = 0`` the product is only saturated.

Real sums
   The Cholesky diagonal, ``n2acc`` and ``lamacc`` add real products one at a
   time into one 48-bit accumulator, saturating after each addition. The
   order is given with each step below.

Because the accumulators saturate after every addition, a sum that clips and
then comes back does not equal the exact sum. The RTL must saturate in the
same order.

Reciprocal square root
======================

``rsqrt(x)`` takes an unsigned 24-bit ``x`` and returns the Q22 value of
``1/sqrt(x)``. It returns ``2^23 - 1`` for ``x = 0``. Otherwise the operand is
reduced to ``x = a * 4^h`` with ``a`` in [1, 4).

1. Let ``q = bitlen(x) - 1`` and ``h = q >> 1``. The Q21 mantissa is
   ``a21 = x << (21 - 2h)`` when ``2h <= 21`` and ``a21 = x >> 1`` when
   ``2h = 22``. The shift drops the operand's lowest bit for ``x >= 2^22``.
2. The seed index is ``idx = 32 * (q & 1) + f``, where ``f`` is
   ``(a21 >> 16) & 31`` for even ``q`` and ``(a21 >> 17) & 31`` for odd ``q``.
   ``f`` is the top five fraction bits of ``a`` or ``a / 2``.
3. ``y = SEED[idx]`` is refined by two Newton steps, each computing
   ``y2 = (y * y) >> 21``, ``t = (a21 * y2) >> 21``,
   ``g = max(0, 3 * 2^21 - t)`` and ``y = (y * g) >> 22``.
4. The result is ``(2 * y) >> h``.

Every product has operands below ``2^23``, so one unsigned 24x24 multiplier
serves all three products of a step.

Entry ``idx`` of the seed table is ``2^21 / sqrt(m)`` rounded to nearest,
with ``m = 1 + (f + 0.5) / 32`` for ``idx < 32`` and twice that for
``idx >= 32``. The model builds it in floating point, and its self-checks
compare it with an exact integer rounding. The first entries are 2080958,
2049663 and 2019739, and the last is 1052696. ``--seed-table`` prints all 64.

The truncations make the result slightly low. Over all 2^24 - 1 nonzero
operands (``python3 model/test_model.py --exhaustive``) the error stays within
one output LSB plus ``2^-20`` of the exact value. The largest excess is at
``x = 1``, where the result is 4194302 instead of 4194304. A few exact values
serve as quick checks of an implementation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - x
     - rsqrt(x)
     - Seed index
   * - 0
     - 8388607
     -
   * - 1
     - 4194302
     - 0
   * - 3
     - 2421582
     - 48
   * - 4
     - 2097151
     - 0
   * - 16777215
     - 1024
     - 63

Solver
======

The solver runs the steps below for one bin. ``r_j`` is the reciprocal square
root computed in Cholesky column ``j``, and ``invL(j) = r_j``.

Cholesky factor
---------------

For ``j = 0`` to 3 in order:

1. ``dacc`` starts at ``A(j,j).re << 16``. For ``k = 0`` to ``j - 1`` it
   subtracts ``L(j,k).re^2`` and then ``L(j,k).im^2``, saturating to 48 bits
   after each.
2. ``d = sat(rnd(dacc, 16), 24)``, raised to 1 when it is below 1.
3. ``r_j = rsqrt(d)`` and ``L(j,j) = (sat(rnd(d * r_j, 14), 24), 0)``.
4. For ``i = j + 1`` to 3, ``t = DOT(A(i,j), 16, terms, 8)`` with the terms
   ``(L(i,k), L(j,k), conjb, neg)`` for ``k = 0`` to ``j - 1``, and
   ``L(i,j) = SCALE(t, r_j, 22)``.

Forward solve and whitening
---------------------------

Column by column (``c = 0`` to 3), and within a column row by row
(``i = 0`` to 3):

.. list-table::
   :header-rows: 1
   :widths: 18 32 30 20

   * - Result
     - Start value ``c``, shift ``cs``
     - Terms (all with ``neg``), ``k < i``
     - Shifts
   * - ``X(i,c)``
     - ``B(i,c)``, 12
     - ``L(i,k) * X(k,c)``
     - DOT 12, SCALE 18
   * - ``W(i,c)``
     - ``conj(X(c,i))``, 16
     - ``L(i,k) * W(k,c)``
     - DOT 16, SCALE 14

The DOT result is scaled by ``invL(i)``. The DOT result of the forward solve
is kept in Q0 and that of the whitening in Q4, so that neither holds more
fraction bits than the division by ``L(i,i)`` can use, and neither saturates
before ``W`` does. All of ``X`` is computed before ``W``. ``conj(X(c,i))`` is ``(X(c,i).re, sat(-X(c,i).im, 24))``.

Power step
----------

``v_prev`` is the stored eigenvector of the bin (``{16'b0, im[23:0], re[23:0]}``
per microphone) when its valid flag is set, and ``(2^22, 0)`` on microphone 0
with zeros elsewhere when it is clear.

1. ``y(i) = DOT(0, 0, [W(i,k) * v_prev(k) for k = 0..3], 22)``.
2. ``n2acc`` adds ``y(i).re^2`` and then ``y(i).im^2`` for ``i = 0`` to 3,
   saturating after each.
3. If ``n2acc < FLOOR``, then ``vn = v_prev`` and the eigenvector is neither
   written nor marked valid.
4. Otherwise ``sh = max(0, bitlen(n2acc) - 24)``, raised by one when odd,
   ``r = rsqrt(n2acc >> sh)`` and ``vn(i) = SCALE(y(i), r, sh / 2)``. The bin's
   eigenvector words are written with ``vn`` and its valid flag is set.

Gain
----

1. ``z(i) = DOT(0, 0, [W(i,k) * vn(k) for k = 0..3], 22)``.
2. ``lamacc`` adds ``vn(k).re * z(k).re`` and then ``vn(k).im * z(k).im`` for
   ``k = 0`` to 3, saturating after each, and
   ``lam = sat(rnd(lamacc, 22), 24)``.
3. ``g = 0`` when ``lam <= 0``. Otherwise ``rl = rsqrt(lam)`` and
   ``g = max(0, 2^22 - ((rl * rl) >> 10))``, which is ``1 - 1/lam`` in Q22.

Weights
-------

1. ``t0 = DOT(0, 0, [L(0,0) * vn(0)], 16)`` and
   ``t2 = DOT(0, 0, [L(2,k) * vn(k) for k = 0..2], 16)``. These are
   microphones 0 and 2 of ``L vn``.
2. For ``i = 3`` down to 0,
   ``s = DOT(vn(i), 8, [neg u(k) * conj(L(k,i)) for k = i+1..3], 8)`` and
   ``u(i) = SCALE(s, invL(i), 22)``. This solves ``L^H u = vn``.
3. Ear 0 uses ``tref = t0`` and ear 1 uses ``tref = t2``.
   ``cref = (sat(rnd(tref.re * g, 22), 24), sat(rnd(-(tref.im * g), 22), 24))``,
   which is ``g * conj(tref)``. The negation comes before the rounding.
4. ``w(i) = DOT(0, 0, [cref * u(i)], 16)`` for ``i = 0`` to 3.

The eight weight words go to addresses ``{ear, bin, mic}`` as
``{16'b0, im[23:0], re[23:0]}``, ear 0 first, microphones in ascending order.

They are written only when the bin's Rnn trace is positive (``T > 0``) and
its power step reached the floor (``n2acc >= FLOOR``). Otherwise the bin
writes no weight word and its two groups keep their stored words, or the
default words if they have none. A zero Rnn gives no exponent, and a zero
or near-zero power step gives a zero gain, so in either case the computed
weights would replace a usable filter with a meaningless one. The
computation itself runs the same way in both cases.

Operation count
---------------

A bin takes the operations below, whatever its data. The count of real
products assumes four for a DOT term and two for a SCALE.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - Step
     - DOT
     - Terms
     - SCALE
     - rsqrt
     - Other real products
   * - Cholesky factor
     - 6
     - 4
     - 6
     - 4
     - 12 (diagonal) and 4 (``d * r_j``)
   * - Forward solve
     - 16
     - 24
     - 16
     -
     -
   * - Whitening
     - 16
     - 24
     - 16
     -
     -
   * - Power step
     - 4
     - 16
     - 4
     - 1
     - 8
   * - Gain
     - 4
     - 16
     -
     - 1
     - 8 and 1 (``rl * rl``)
   * - Weights
     - 14
     - 18
     - 4
     -
     - 4 (``cref``)
   * - Total
     - 60
     - 102
     - 46
     - 6
     - 37

The total is 537 real products a bin. The power step's SCALE operations and
its reciprocal square root are skipped when the floor is not reached.

Engine
======

The engine model keeps the four covariance banks (512 words each, zero after
reset), the eigenvector bank with one valid flag a bin, the weight bank with
one valid flag for each ear and bin, a 2-bit count of started frames and the
configuration. A frame latches the configuration at its start, updates bins 0
to 63 with its voice flag, and then, if it solves, runs the solver for bins 0
to 63 in order. No bin reads another bin's data, so the order of the bins
matters only for the timing of the weight port.

A frame solves when ``CTRL.SOLVE_QUARTER`` is 0, or when the count of started
frames since reset is a multiple of four at its start. A weight read returns
the stored word when the valid flag of its ear and bin is set. Otherwise it
returns the default, ``re = 2^20`` on ear 0 microphone 0 and on ear 1
microphone 2, and zero everywhere else. A solve writes the two groups of
every bin that passes the rule under `Weights`_, so a bin's defaults stay
visible until its first solve with both covariances in use.

Choices made in the model
=========================

These rules complete the definition where it left room. The RTL has to follow
them, because the unit vectors exercise each of them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Rule
   * - Lower triangle of ``A``
     - Conjugate after ``N``, as for ``B``
   * - Negating -2^23
     - Every conjugate of a 24-bit value (``A``, ``B``, ``X``) saturates the
       negated imaginary part, so -2^23 becomes 2^23 - 1
   * - Imaginary part of the Ryy diagonal
     - Taken into ``B`` as stored. The update never writes a nonzero value,
       but a word with one is not cleared by the solver (unit vectors 196 to
       199 carry one).
   * - ``FLOOR = 0``
     - A zero power step is then written as a zero eigenvector, and zero
       weights follow when the Rnn trace is positive. Keep ``FLOOR`` at 1 or
       more.
   * - Eigenvector words with the valid flag clear
     - Ignored. The unit vectors put arbitrary values there.

Limits of the arithmetic
========================

The formats hold for a bin whose whitened principal eigenvalue (one plus the
output SNR of the best beamformer) stays below about ``2^11``, with a noise
covariance that is well conditioned. Outside that range several
intermediates saturate, and the weights follow the saturated arithmetic, not
the Wiener filter. The RTL has to reproduce these saturations exactly, and the
engine cases exercise them heavily.

Forward solve and whitening headroom
   The DOT results of the forward solve and the whitening hold ``B`` and
   ``X`` without extra fraction bits, so the first intermediate to saturate
   is ``W`` itself, whose Q12 format ends at a whitened eigenvalue of about
   ``2^11`` (33 dB). The committed self-checks compare against floating point
   on random bins below eigenvalue 8 and on the ``settled`` case, whose
   written bins reach eigenvalue 730. The intermediate formats were set after a sweep
   of the earlier formats (DOT shifts of 8 with SCALE shifts of 22), in which
   these two DOT results saturated above eigenvalue 16.

Small or rank-deficient Rnn
   With a zero Rnn trace the exponent is 0 and ``B`` is Ryy clipped to 24
   bits. After only one or two noise frames Rnn has rank one or two, loading
   is the only regularization, and the whitened eigenvalue is very large. All
   voiced solves of the engine cases but ``settled`` fall in this range (the ``short`` case
   solves its first frame with Rnn zero). At least one DOT result saturates in
   320 of the 384 solves of ``workload`` and in 127 of the 128 of ``short``.

Large loading
   The loaded diagonal saturates when ``LOADING`` plus the normalized diagonal
   reaches ``2^23``. ``t0`` and ``t2`` are about ``sqrt(A(i,i)) * 2^14`` and
   saturate once ``A(i,i)`` exceeds about ``2^18``, so a ``LOADING`` above
   about 0x30000 clips the reference components. Unit vectors 136 to 138 show
   both.

Cholesky off-diagonal
   ``t`` of the Cholesky factor holds ``A(i,j)`` in Q8, and ``|A(i,j)|`` stays
   at or below about ``2^15`` after normalization, so it has no spare bit. A bin with two
   fully correlated microphones holding all the noise power can clip it by one
   LSB.

Squared norm and eigenvalue
   ``n2acc`` and ``lamacc`` can saturate at ``2^47 - 1`` only when ``W`` is
   near its 24-bit limit. A saturated ``n2acc`` leaves ``vn`` with a norm
   below one.

Gain precision
   ``lam`` has 12 fraction bits, so for eigenvalues near 1 the gain is coarse.
   The largest gain error in the self-checks is 1.4e-3.

Self-checks
===========

``python3 model/test_model.py`` prints each check and closes with a count of
passed and failed checks. It exits with 1 on any failure. Each check was seen
to fail on a deliberately altered copy of the model.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Bound
   * - Rounding and saturation helpers, DOT and SCALE
     - Exact, against hand-worked values including each 48-bit clip
   * - Covariance update
     - Exact at the rounding and 32-bit edges, and slot placement against the
       table above
   * - Seed table
     - Equal to an exact integer rounding of the defining formula
   * - Reciprocal square root
     - Exact at the points above, and within one LSB plus ``2^-20`` relative on
       every operand below ``2^16`` and every 97th above (all operands with
       ``--exhaustive``)
   * - Solver against floating point
     - 300 random bins with eigenvalue below 8 and a well-conditioned Rnn. The
       weights are within 1% of the largest unit-gain weight, the gain within
       0.003 and the eigenvector within ``2^-9`` per component.
   * - Eigenvector floor
     - A zero Ryy never writes an eigenvector, and ``FLOOR`` equal to
       ``n2acc`` writes while one more does not
   * - Weight write rule
     - A zero or negative Rnn trace and a power step below ``FLOOR`` write no
       weight word and keep the default or previous words, while ``FLOOR``
       equal to ``n2acc`` and a trace of ``2^33 - 4`` write. An unvoiced first
       frame keeps every default word.
   * - Engine
     - Default words, the solve schedule of ``SOLVE_QUARTER`` and the register
       field masks
   * - Engine case ``settled`` against floating point
     - Its weight file equals a replay of its beats through the model, and
       each of the 192 bins written by its voiced solves is within the bounds
       of the random-bin check of a floating-point solve from the same stored
       eigenvector. At least 90% of the eigenvectors of its last solve lie
       within a sine of 0.05 of the principal eigenvector.
