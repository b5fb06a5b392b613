.. -----------------------------------------------------------------------------
.. 017_release1_rebuild.rst : releases 1.0 to 1.2 rebuilt from their copy
.. -----------------------------------------------------------------------------

==============================================
Run 017: Releases 1.0 to 1.2 Rebuilt as Kept
==============================================

Release 2.0 changes the RTL, the synthesis script, the flow and the Makefile
that built releases 1.0 to 1.2, and release 1.0's top is ECO 1's frozen
start. The sources of releases 1.0 to 1.2 are therefore kept as released in
``release1/``, with their tool commands in ``tools/release1/``, and build
into ``build/r1`` (``release1/README.rst``). Only paths differ from the
released files. Run 017 shows that the copy rebuilds the released layouts.

1. Run
======

From a clean checkout of commit 74c3ac9 with an empty build folder, on
2026-12-25 from 16:10 to 16:19 (530 s, 1.3 GB at most)::

  make release1-layouts release1-compare release1-frozen

``release1-layouts`` built the lane, release 1.0's top, ECO 1's top and
ECO 2's top to final DEF and GDS, and the lane's views at three corners.
``release1-compare`` checks the four final DEFs against the SHA-256 sums of
run 015's (``release1/run015_final_def.sha256``)::

  build/r1/xtc_lane/final.def: OK
  build/r1/xtc_top/final.def: OK
  build/r1/eco1/xtc_top/final.def: OK
  build/r1/eco2/xtc_top/final.def: OK

``release1-frozen`` ran each ECO's frozen check on the rebuilt layouts, each
with its own output folder::

  PASS  frozen       7 of 7 items passed, 84 s      (xtc_top-eco1)
  PASS  frozen       6 of 6 items passed, 90 s      (xtc_top-eco2)

The figures equal run 015's: ECO 1 added 578 cells and removed 151, moved
and resized none and rerouted 1,229 nets; ECO 2 added 1 cell and rerouted
2 nets.

2. Not run
==========

No whole sign-off of releases 1.0 to 1.2 ran on this build
(``make signoff-release1``): the layouts are byte-identical to run 015's,
whose sign-offs of record passed, and run 016 ran ECO 2's under the release
bars. CI keeps the lock and design checks of the four 1.x configurations
and the bench of ECO 1's patched copy (``make ci-release1``).
