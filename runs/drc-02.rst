The kit's extra DRC rules on the release 2.0 layout
===================================================

A release run leaves the kit's extra DRC rules out, so they ran on the 2.0
layout in a check of their own. The layout was built from a clean checkout
of commit ``65fe2a9`` with ``make final FLOW_THREADS=4 ROUTE_THREADS=4``;
its DEF is byte for byte that of the release run signoff-09 (the flow gives
the same DEF at any thread count), so the check covers the released layout.
The drc check then ran alone with a scratch copy of the configuration that
differs only in ``[decks] extra_rules = true`` (not committed)::

   signoff run signoff/extra_drc.toml -j 2 --only drc --out build/so-drc-extra

Result::

   PASS  drc          3 of 3 items passed, 11060 s
   ran 862 KLayout rules
   Number of DRC errors for maximum rule set: 0

The GDS held every shape and cell of the database (``gds/wires`` and
``gds/cells``), the main rules and the extra rules found no marker, and the
extra rules alone ran for 10,032 s on one core.

The memories are the kit's black boxes and were not checked inside, and
density was not checked, as in every drc run of the project.
