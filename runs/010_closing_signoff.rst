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

The top's whole run had not ended when this record was first written; its
result follows in section 3 once it has.
