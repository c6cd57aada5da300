cases-01: a case with a well-conditioned noise covariance
=========================================================

The committed engine cases solve after one or two noise-only frames, so each
bin's Rnn has rank one or two and only ``LOADING`` regularizes it. Their
whitened eigenvalues lie far above the range of the solver's formats, and many
weights saturate at the Q20 limit. The bit-exact comparison then mostly checks
the saturation path, and the float comparison of the model covered only
random bins below eigenvalue 8.

The generator now writes a case ``settled`` (seed 707, 14 frames). Frames 0 to
7 carry independent noise on each microphone, and frames 8 to 13 add a
directional source with a fixed transfer vector in each bin. ``FORGET`` is
0x33, ``LOADING`` 0x200 and ``FLOOR`` 0x100. Frames 0, 4, 8 and 12 solve by
the frame count and frame 13 because ``CTRL`` is cleared for it. The seed was
taken once after the parameters had been chosen on scratch seeds 1 to 5.

The generator prints each case's share of saturated weight components and the
condition number of each bin's Rnn, loaded as the solver sees it, at the first
solve that writes the bin. It fails when ``settled`` has 5% or more saturated
components or a loaded condition number of 100 or more. ``--held`` names
other cases to hold to the same bounds.

Figures
-------

Printed by ``make cases`` (first two columns) and by
``python3 model/test_model.py --case NAME`` (last column), on commit
``b8dfd2f``.

.. list-table::
   :header-rows: 1

   * - Case
     - Saturated components
     - Loaded Rnn condition, median and maximum
     - Whitened eigenvalue
   * - workload
     - 8.73% of 5,120
     - 1,060 and 3,110
     - 874 to 6.6e6
   * - partial
     - 0.68% of 1,024
     - 1,590 and 3,080
     - 1,010 to 8.1e6
   * - onset
     - 3.91% of 2,048
     - 1,660 and 2,860
     - 355 to 6.5e6
   * - short
     - 8.01% of 1,024
     - 703 and 1,020
     - 287 to 1.15e6
   * - loud
     - 0.24% of 3,808
     - 3,010 and 4,190
     - 0.086 to 1.8e8
   * - settled
     - 0 of 3,072
     - 7.34 and 21.4
     - 0.61 to 730

The float comparison of ``settled`` passed on all 192 bins that its voiced
solves write::

   worst weight error 2.10e-03, gain 6.47e-04, eigenvector 1.20e-03

In the last solve 61 of 64 eigenvectors lie within a sine of 0.05 of the
principal eigenvector (median 4.6e-4). Bin 22 is the farthest at 0.104, with a
second eigenvalue 0.43 times the first.

The bounds seen failing
-----------------------

Held to the bounds, the current ``workload`` case fails as it should::

   $ python3 model/gen_cases.py /var/cache/mwf/model/held-workload --held workload
   bound check FAILED
     workload: 8.73% of the written weight components saturate (limit 5%)
     workload: loaded Rnn condition number 3.11e+03 (limit 100)

With all five earlier cases held, the saturation bound failed for
``workload`` and ``short`` and the condition bound for all five. A scratch
``settled`` with ``FORGET`` 0x13 and ``LOADING`` 0x10 failed the condition
bound (229). ``test_model.py --case workload`` failed 4 of 40 checks (weight
error 48.7, saturation 447 of 5,120, no converged bin). A flipped word in a
copy of ``settled.weights.hex`` failed the replay check, and an unknown case
name or an empty figure ends the generator with an error.

Open
----

* The written bins of ``settled`` reach eigenvalue 730, so the band from 730
  to about 2^11 is covered only by the random-bin information lines.
* Two bins of frame 8 have a whitened eigenvalue below 1. Their gain is 0 and
  their weight words are zero.
* Rnn is not updated between the voiced frames of ``settled``.
* The float comparison runs on a replay of the beats through the model, tied
  to the committed file by the exact replay check.
