.. -----------------------------------------------------------------------------
.. 010_closing_signoff.rst : whole sign-off of record of both levels
.. -----------------------------------------------------------------------------

======================================================
Run 010: closing run, both levels whole, of record
======================================================

A clean clone of main (commit 5f73c9d; its flow is that of f77fef6, run 009)
with an empty build folder ran::

  make -k signoff SIGNOFF_FLAGS=--record

which builds both levels from their sources to GDS, runs
``signoff run signoff/xtc_lane.toml --record -j 4`` and then
``signoff run signoff/xtc_top.toml --record -j 8``, one at a time, and then
the project's own checks. The run started at 05:08; the lane's flow from
synthesis to GDS and views took about 4 minutes, and the top's flow runs
after the lane's sign-off. Each level's figures went to ``runs/signoff.csv``.

1. Lane
=======

``SIGNOFF PASS xtc_lane: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` after 41 minutes (``runs/xtc_lane_signoff.txt`` holds the
report). Its DRC includes the kit's extra rules (3 of 3 items), and its goals
include the die area (2,544,696 um2 against 2,544,000 to 2,545,400).

=========================  ==========================================
figure                     value
=========================  ==========================================
setup slack, slow          +0.628 ns
hold slack, fast           +0.127 ns
power, workload            20.95 mW
cell area                  402,075 um2
die area                   2,544,696 um2 (1,320.00 x 1,927.80 um)
mutants                    pass (survivors listed in the report)
gate-level simulation      24 of 24
=========================  ==========================================

2. Top
======

``SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults,
record`` after 64 minutes (``runs/xtc_top_signoff.txt`` holds the report).
LVS (12 of 12) took the lane's proof from the lane's run above, and levels
(1 of 1) found that run's PASS on the same GDS. The DRC runs the kit's main
rules only: ``[decks] extra_rules = false``, as a release run of a design over
10,000 cells does; the lane's DRC above includes the extra rules. The goals
(4 of 4) include the die area, 14,580,000 um2.

=========================  ==========================================
figure                     value
=========================  ==========================================
setup slack, slow          +1.250 ns (the lanes timed by their views)
hold slack, fast           +0.138 ns
power, workload            113.94 mW, each lane at its own 20.95 mW
static IR drop             0.42% (5.04 mV) at the top, 0.026% (0.31 mV)
                           in the lane
cell area                  729,821 um2 of the top's own cells
die area                   14,580,000 um2 (5,400.00 x 2,700.00 um)
symbol_cycles x M          4,105 x 2 = 8,210 (goal 8,220)
gate-level simulation      24 of 24
=========================  ==========================================

The top's DRC took about 13 minutes once its checked GDS was written (the
run's first 51 minutes went to the other checks and to that GDS). A probe of
``--only drc,lvs -j 6`` on an earlier layout of run 009, beside the lane's
run and the flows, had not ended its DRC after an hour and was stopped; the
cause of the difference was not looked into.

3. Own checks
=============

The same ``make -k signoff`` then ran the project's own checks on the two
runs' parasitics and netlists, and ended with exit status 0 after 126 minutes
in all::

  mode   corner           setup_wns  setup_tns  hold_wns   hold_tns
  func   slow_1p08V_125C      0.664      0.000     0.340      0.000
  func   fast_1p32V_m40C      4.610      0.000     0.108      0.000
  shift  slow_1p08V_125C      3.333      0.000     0.340      0.000
  shift  fast_1p32V_m40C      7.299      0.000     0.108      0.000
  FLAT PASS

  corner             flops  srams      min     mean      max     skew
  slow_1p08V_125C    18612     11    3.016    3.458    3.574    0.557
  fast_1p32V_m40C    18612     11    1.267    1.507    1.587    0.320
  CLOCK PASS

  level           cells um2   hold um2 hold cells
  xtc_lane         402112.7    10059.0        785
  flat            2330404.0    95876.5       8294
  hold-buffer share 4.11% against 10%
  HOLD PASS

  xtc_lane: floorplan and scan targets met
  xtc_top: floorplan and scan targets met
  XSIM PASS: 3 runs, no unknown control output after reset and no unknown data with out_valid
  SCAN PASS: xtc_lane, 2 chains shift with their stitched lengths
  SCAN PASS: xtc_top, 13 chains shift with their stitched lengths

The layouts are those of run 009 (the same DEF at both levels), so the flat
figures equal run 009's.

4. Verdict
==========

Both levels end in SIGNOFF PASS from one ``make -k signoff`` on a clean
checkout, and every own check passes. Nothing stands in ``signoff/pending``.
