First release run of 1.1 (failed)
=================================

``make signoff`` with ``SIGNOFF_RECORD=1`` and ``SIGNOFF_RELEASE=1`` ran from
a clean checkout of commit ``a34829d`` beside the specification's locked
limits, with 8 cores for the sign-off command. It took 59 minutes and ended
``12 passed, 1 failed``.

Verdicts
--------

::

   signoff: verdict of signoff/mwf_engine.toml: SIGNOFF PASS mwf_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff: verdict of signoff/mwf_engine_eco1.toml: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   signoff: failed: sign-off command on ECO 1, every check

Release 1.0's layout was rebuilt equal to the one of signoff-04, and the
sign-off command passed it again with its 16 recorded figures within their
bounds (setup +0.628 ns, hold +0.066 ns, 19.40 mW). The ECO's configuration
had no recorded figures yet, and the run script passed ``--record`` together
with ``--release`` to it, which the command refuses: a release compares with
the record and cannot write it. No check of the ECO's configuration ran.

The project's own checks ran on the ECO's layout and all passed: the scan
shift through nine chains (810 flops in chains 0 to 6, 809 in chain 7, 74
in chain 8), the four-state reset simulation, the power runs (idle 6.7% from
reset and 6.7% after traffic, partial 31.8%, full load 16.554 mW), 6,509 of
6,553 flops gated (99.3%), the power report's figures, 56.9% utilization
over the L with the chains balanced within one flop, the hand-off views with
the abstract equal to release 1.0's, and the scan chain table.

Fix
---

The ECO's figures were recorded in a sign-off run of their own, with
``--record`` alone, on the same layout, and committed. A release run now
passes ``--release`` alone to the ECO's configuration, and the next release
run is ``SIGNOFF_RELEASE=1 make signoff``, which compares both
configurations with their records.
