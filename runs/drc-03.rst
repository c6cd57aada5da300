The kit's extra DRC rules on the release 2.1 layout
===================================================

A release run leaves the kit's extra DRC rules out, so they ran on the 2.1
layout in a check of their own. The layout is that of commit ``2dbda87``
(trial F of clock-02), whose DEF is byte for byte the DEF that the release
run signoff-11 rebuilt from a clean checkout of ``585f0f7``. The drc check
ran alone with a scratch copy of the configuration that differs only in
``[decks] extra_rules = true`` and in the layout's folder (not committed)::

   signoff run build/extra_drc21.toml -j 2 --only drc --out build/so-drc-extra21

Result::

   PASS  drc          3 of 3 items passed, 10512 s
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 9605.29 seconds

The extra rules' report holds 272 rule categories and no marker. A first
start of the check on the layout of trial E was stopped when the layout
changed, and its results were not used.

The memories are the kit's black boxes and were not checked inside, and
density was not checked, as in every drc run of the project.
