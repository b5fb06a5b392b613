.. -----------------------------------------------------------------------------
.. 016_release_1_2_bars.rst : ECO 2 under the release bars
.. -----------------------------------------------------------------------------

=============================================
Run 016: Release 1.2 Under the Release Bars
=============================================

Release 1.2's record run (run 015) signed off ECO 2's top and then ran the
lane's sign-off again under the release bars. ECO 2's sign-off under the
release bars had not been run, so release 1.2's release check was
incomplete. Run 016 runs it.

1. Run
======

The run used the record build of run 015 (a clean checkout of commit
c63a10f, built from an empty folder) from a checkout of commit ee8fad4,
which holds run 015's records in ``runs/signoff.csv``. The command was::

  signoff run signoff/xtc_top_eco2.toml --release -j 8 --out build/signoff/xtc_top_eco2_release

It ran on 2026-12-25 from 14:29 to 15:21 (51.5 minutes, 13.8 GB at most) and
exited 0. The last lines of its log are::

  PASS  frozen       6 of 6 items passed, 456 s
  PASS  drc          3 of 3 items passed, 3082 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS xtc_top-eco2: 32 passed; not applicable: rebuilt, faults

Every figure lies within the record's bounds of run 015 (record 19 of 19):
setup +1.260 ns, hold +0.105 ns, 734,920 um2 of cells, 114.02 mW, 31,659
excepted endpoints over the three modes.

2. Release check of release 1.2
===============================

With this run every sign-off of release 1.2 has passed under the release
bars: the lane (run 015, 30 checks, record 18 of 18) and ECO 2's top (this
run, 32 checks, record 19 of 19). Release 1.2's release check is complete.
Releases 1.0 and 1.1 passed theirs in runs 013 and 014, on layouts that run
015 rebuilt byte for byte. The four sign-offs were not run again in one
``make release-check`` call.
