Power runs with defined memory contents
=======================================

The partial-load run of release 2.1 had no result: 2.026% of its net time
was unknown against a bound of 2.0%, which had been set above release 2.0's
measured 1.975%. The run never writes the eigenvector bank, the weight bank's
unused words or the second sample buffer, those words stay unknown in
simulation, and the simulator counts no switching into or out of an unknown
value. The cause is the measurement, not the design, so the power harness
now writes every word and read data latch of the eight memory models at time
zero from a xorshift64 sequence (seed 11400714819323198485), and the fixed
bounds gave way to a check of each run's unknown nets against the registers
it leaves unknown by design (tests/power/unknown_nets.py, described in the
power report under "Unknown activity").

The first trial preloaded the words only. The partial run still had 1.722%
unknown: the eigenvector bank and the second sample buffer are never read in
that run, so their output latches kept the model's unknown start value.
Preloading the latches too brought it to 1.415%. What remains are registers
without a reset that the run has not loaded yet, in five groups (eigenvector
read data, second sample buffer read data, weight write buffer, eigenvector
norm, weight read pipeline).

Runs
----

The five runs on release 2.1's layout (``make -k -j3 power-runs`` into a
fresh folder, DEF SHA-256 ``784b025e21b784b6``, the layout of release run
signoff-11) and on release 2.0's layout, rebuilt from commit ``aea65fa``
into a build folder of its own (``make final``; DEF SHA-256
``4d47c38d723b7094``, byte-equal to release run signoff-09's, routed netlist
SHA-256 ``b43868c15714ca81`` as in 2.0's earlier description). Every run
ended in ``BENCH PASS`` and passed its window and unknown-net checks:

.. list-table::
   :header-rows: 1

   * - Run
     - 2.1 unknown / bound
     - 2.1 standard cells
     - 2.0 unknown / bound
     - 2.0 standard cells
   * - Sustained
     - 0.083% / 0.095%
     - 16.249 mW
     - 0.071% / 0.084%
     - 17.005 mW
   * - Partial load
     - 1.415% / 1.417%
     - 4.938 mW (30.4%)
     - 1.321% / 1.323%
     - 5.547 mW (32.6%)
   * - Idle from reset
     - 59.383% / 59.383%
     - 0.775 mW (4.8%)
     - 59.199% / 59.199%
     - 1.326 mW (7.8%)
   * - Idle after traffic
     - 0.346% / 0.346%
     - 0.775 mW (4.8%)
     - 0.292% / 0.292%
     - 1.326 mW (7.8%)
   * - Memory self-test
     - 55.960% / 55.977%
     - 9.636 mW
     - 55.906% / 55.922%
     - 10.639 mW

Each run's window file (less its seed line) and its list of port events are
byte-equal to those of release run signoff-11, so the stimulus is release
2.1's. Against the earlier method on the same layouts the power moved by at most
0.003 mW (2.1 sustained 16.248 to 16.249 mW, 2.0 partial 5.545 to 5.547 mW).
The 2.0 figures were written to ``tests/power/power_release_2.0.txt`` by
``make power_description`` with the seed and the gated share (6,733 of 6,777
flops) of those runs. In the idle windows nothing is loaded, so every net
that the groups reach is unknown throughout and the bound equals the share.

Check on a bad input
--------------------

A copy of the harness without the three lines of the second sample buffer
left its words and latch undefined. The partial-load run then failed::

   unknown nets: outside the groups: u_smp_buf1._001_, unknown for 100.000% of the window, driven by u_smp_buf1.u_macro (RM_IHPSG13_1P_256x32_c2_bm_bist)
   unknown nets: partial nets unknown for 1.493% of the window over 60155 nets, above the groups' bound of 1.442%
   unknown nets: FAIL 32 nets unknown longer than the groups of run partial allow

A second seed (12345, given as ``+memory_seed=12345`` to the sustained and
partial-load runs on the 2.1 layout) gave the same figures to the fourth
decimal: 16.2487 and 4.9381 mW, with 0.083% and 1.415% unknown. The other
three runs were not repeated with it.
