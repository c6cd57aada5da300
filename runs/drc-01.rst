The kit's extra DRC rules on release 1.1's layout
=================================================

Release 1.1's release run (signoff-06) left the kit's extra DRC rules out,
as a release of a block over 10,000 cells does, so the layout that the SoC
holds had not been checked against them. This run checked it.

Release 1.1 was rebuilt from a clean checkout of its commit ``60a45dd`` with
``make final eco1-final`` (4 min 32 s; release 1.0's layout, then ECO 1 on
it). The drc check then ran alone on the ECO's GDS, with a scratch copy of
the ECO's configuration that differs only in ``[decks] extra_rules = true``
(not committed)::

   signoff run signoff/r11_extra_drc.toml -j 2 --only drc --out build/so-drc-extra

Result::

   PASS  drc          3 of 3 items passed, 10412 s
   ran 862 KLayout rules
   Number of DRC errors for maximum rule set: 0

The GDS held every shape and cell of the database (``gds/wires`` and
``gds/cells``), the main rules and the extra rules found no marker, and the
extra rules alone ran for 9,696 s on one core. The memories are the kit's
black boxes and were not checked inside, and density was not checked, as in
every drc run of the project.

The item is closed in release 1.1's notes.
