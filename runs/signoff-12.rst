Release run of release 2.1.1
============================

``SIGNOFF_RELEASE=1 make signoff`` ran from a clean clone of the release
commit ``8b89b41``, with its build folder empty, in 50 minutes. It
synthesized the RTL, laid the block out to GDS, ran every check of the
sign-off command at the release bars and the project's own twelve steps.

Sign-off command::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 212 s
   PASS  coverage     10 of 10 items passed, 608 s
   PASS  mutants      2 of 2 items passed, 1223 s
   PASS  faults       27 of 27 items passed, 579 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mwf_engine: 31 passed; not applicable: frozen, rebuilt, levels

Own steps::

   signoff: verdict of signoff/mwf_engine.toml: SIGNOFF PASS mwf_engine: 31 passed; not applicable: frozen, rebuilt, levels
   12 passed, 0 failed, 0 not run

The faults check counts 27 planted faults, the 25 of release 2.1 and the
two of the directed runs for R34 and R35 (``memtest_launch_late``,
``memtest_flags_kept_at_update``); each was caught. The survivors at the
release bars are those of release 2.1: 5, 12 and 20, which the extra bench
catches, and 111, which no port shows.

The recorded figures were not written again: the record check compared this
run's figures with those of signoff-10 and passed all 19. The figures the
testbench gives (frame cycles 25,556, weight latency 25,556, self-test
10,253 cycles) are unchanged; the bench's total cycle count rose with the
two directed runs and is not a recorded figure.

Power runs
----------

Each run's memories start from the seed 11400714819323198485, and every run
stays within the bound of the registers it leaves unknown by design::

   run                   cycles  unknown  internal switching  leakage     seq    comb   clock  total mW   share  memories
   Sustained             127780    0.08%    9.5391    6.6975   0.0122  6.3340  5.6481  4.2667   16.2487  100.0%    0.1360
   Partial load           99383    1.41%    2.9135    2.0125   0.0121  1.7767  1.5202  1.6412    4.9381   30.4%    0.0430
   Idle from reset         2992   59.38%    0.4774    0.2855   0.0122  0.0947  0.0066  0.6738    0.7751    4.8%    0.0024
   Idle after traffic     39942    0.35%    0.4774    0.2855   0.0122  0.0947  0.0067  0.6738    0.7751    4.8%    0.0024
   Memory self-test       10234   55.96%    4.9285    4.6951   0.0121  2.4402  4.4372  2.7583    9.6356   59.3%   42.9986

   power ratios: PASS idle from reset 4.8%, idle after traffic 4.8%, partial 30.4% of full load; idle 0.775 and 0.775 mW, full load 16.249 mW

Unknown net time against each run's bound from its groups::

   unknown nets: workload nets unknown for 0.083% of the window over 60155 nets, within the groups' bound of 0.095%
   unknown nets: partial nets unknown for 1.415% of the window over 60155 nets, within the groups' bound of 1.417%
   unknown nets: idle nets unknown for 59.383% of the window over 60155 nets, within the groups' bound of 59.383%
   unknown nets: idle_after nets unknown for 0.346% of the window over 60155 nets, within the groups' bound of 0.346%
   unknown nets: memtest nets unknown for 55.960% of the window over 60155 nets, within the groups' bound of 55.977%

The power figures the step wrote equal the committed ``doc/power_figures.rst``
line for line, and signoff/pending holds no power item.

Layout and hand-off views against release 2.1
---------------------------------------------

SHA-256 of the DEF and of each hand-off view, from this run's build folder.
Those of release 2.1 come from ``make handoff`` on a clean clone of
``585f0f7``, whose DEF is that of signoff-11; the first eight digits of each
view equal those noted from signoff-11's own build folder, except the
GDS's.

.. list-table::
   :header-rows: 1

   * - file
     - this run
     - release 2.1
   * - final.def
     - ``784b025e21b784b6fa3492d5656bf907174a7bc3e2c16dbeee69128b62aaa1ba``
     - equal
   * - mwf_engine.lef
     - ``79b2848ad2e5d0d4cbeba2433da7dd4e7e341132d8de2a4e15ebe6e6466b052a``
     - equal
   * - mwf_engine.v
     - ``22fc95977da19d05f615f27f927ffb8449572af4002b8d2d5589711bdc2fdfce``
     - equal
   * - mwf_engine_slow.spef, mwf_engine_fast.spef
     - ``1013104831ed50c3384afbf68c381578699530d151c89ed0ea11d0842876ca11``
     - equal
   * - mwf_engine_func.sdc
     - ``136878a92ef0785d1605faf2a6493c316714de8a9ed0f3461ad7e830db2f800c``
     - equal
   * - mwf_engine_shift.sdc
     - ``aff754d29a6d6ff1e259e7db8d6200919f6ed9ade96843ee45435e8291aca759``
     - equal
   * - mwf_engine_func_slow.lib
     - ``36883e95506996db0a4f4a9a06775704907129af93284c567e34da7682fc5105``
     - equal
   * - mwf_engine_func_fast.lib
     - ``b277ff84205c2bd5090dafb0657aca09c84ee691769e6ad7e5e2cf674c336103``
     - equal
   * - mwf_engine_shift_slow.lib
     - ``90cb9a7203d4e3020159583ccab139abe9d3e9a543aec79f83ca69a8a8e381cb``
     - equal
   * - mwf_engine_shift_fast.lib
     - ``bd6792602ab84b38a735be71e32bf35c33562bacf74a2fb86d36007fd3b60bd2``
     - equal
   * - mwf_engine.gds, time stamps masked (``scripts/gds_digest.py``)
     - ``aaca9d297e61cd87229e79b69eaf9b6fdb2e3815e48fcb0b28fee2fd5d18e7e4``
     - equal

A GDS stream records when the library and each of its 338 structures were
written, so no two writes of one layout are byte-equal: the GDS of this run
and of the rebuilt release 2.1 differ in those date words and in no other
byte, which ``scripts/gds_digest.py`` shows by hashing each stream with the
dates set to zero. It was seen to give another digest for a copy with one
coordinate changed, the same digest for a copy with one date changed, and
to fail on a cut stream. signoff-11's own GDS was not kept, so its equality
with this one rests on its DEF, from which the GDS is streamed, and is not
shown by digest.

A first release run of the same commit, from a clone that had no copy of
the specification's limits beside it, gave the same verdicts, but the
sign-off command compared no lock there (SIGNOFF PASS, 30 checks, lock not
applicable); its DEF and views have the checksums above, its GDS by
digest. This run is the one that counts.
