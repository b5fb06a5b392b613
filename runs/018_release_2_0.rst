.. -----------------------------------------------------------------------------
.. 018_release_2_0.rst : record run of release 2.0
.. -----------------------------------------------------------------------------

=====================================
Run 018: Release 2.0 Record Run
=====================================

Release 2.0 lays both levels out again from the RTL with ECO 1 folded in,
version straps in the ID register (0x5854_4303), spare clusters at both
levels and every non-clock input buffered at the port (Crewel-XTC
integration notes, sections 1.1 and 10). Run 018 is its record run. Both
sign-offs pass in the three modes, and two of the project's own checks miss:
the flat clock skew at the slow corner and seven lane clock budgets. Release
2.0 is therefore not released, and release 1.2 stays the block to hand off.

1. Run
======

From a clean checkout of commit 74c3ac9 with an empty build folder, on
2026-12-25 from 16:10 to 18:07 (117 minutes, 13.5 GB at most)::

  make -k signoff SIGNOFF_FLAGS=--record

It exited 2, because two own checks failed. The verdict lines are::

  SIGNOFF PASS xtc_lane-r2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS xtc_top-r2: 31 passed; not applicable: frozen, rebuilt, record

The top's faults check planted ECO 1's counter mutants in ``rtl/`` and
caught all of them (``PASS faults 24 of 24 items passed, 374 s``). The
lane's synthesis gives the same 19,578 cells as release 1.2's, and the
top's 18,636 against 18,634, the straps module's cells being the
difference.

2. Own checks
=============

The own checks ran inside the record run on its build. The pin comparison
and the exception report were added after commit 74c3ac9 and ran on the same
build afterwards.

=====================  ==========================================================  ======
check                  result                                                      state
=====================  ==========================================================  ======
flat timing            func +0.698 / +0.007 ns, shift and capture +2.050 /         pass
                       +0.007 ns (setup slow, hold fast)
clock report           slow corner: insertion 3.789 ns, skew 0.706 ns (limit       FAIL
                       0.7); fast: 1.768 ns, 0.473 ns
budgets                inputs at most 4.989 ns, returns at most 3.206 ns, pin      FAIL
                       spread 0.035 ns pass; lane clock pins 2.136 to 2.171 ns
                       (window 1.85 to 2.15, three miss); lane clock latency
                       1.307 to 1.340 ns (window 1.35 to 1.65, four miss)
views check            every view of both levels                                   pass
hold buffers           4.65% of the flat cell area (limit 10%)                     pass
floorplan and scan     both levels; 28 of 28 and 53 of 53 spare flip-flops         pass
                       stitched, every stitched enable on ``scan_en``
four-state simulation  3 runs, the counter case included                           pass
scan shift, capture    13 chains; 18,935 flip-flops after a capture of each        pass
                       domain, none unknown
counter saturation     BENCH PASS                                                  pass
straps, 0x04 trial     8 bits from their straps; the trial copy reads 0x04 and     pass
                       is equivalent to the RTL at 0x04
spare report           lane 504 of 26,245 cells (1.92%), farthest logic cell       pass
                       216.5 um; top 729 of 38,332 (1.90%), 219.9 um
pins                   outline, pins and pin order of both levels equal release    pass
                       1.2's (1,470 lines)
=====================  ==========================================================  ======

The two misses have one cause each. The lane's routed tree came out 0.09 ns
shorter than release 1.2's (sign-off's latency 1.373 against 1.459 ns): its
tree has eight levels where 1.2's had nine, and the flow adds trunk buffers
only while the placement estimate (1.534 ns) is under its 1.50 ns target. The
top balances the lanes' flip-flops to its own (their means pass at 3.456 to
3.511 ns), so the shorter lane tree moves the lane pins later, past the
window. The flat skew is set by the top's latest flip-flops in
``u_align.g_row[14]`` (3.789 ns) against the history SRAM's early clock
(3.083 ns, the 0.30 ns lead). After detailed routing, the tree branches over
the alignment rows arrive late, and sign-off's top skew over flip-flops rose
from 0.235 to 0.537 ns. The same branches give the top's thinnest hold,
``u_align.g_row[7].data_q[36]`` to ``g_row[9].data_q[50]/SCD``, +0.040 ns
at sign-off and +0.007 ns flat.

A fix for the lane was tried after the run: a target of 1.60 ns adds one
trunk buffer (placement estimate 1.598 ns). Its result is in section 5. The
top's late branches are not mended.

3. Release 2.0 against release 1.2
==================================

The figures of release 1.2 are run 015's (the lane and ECO 2's top); those
of release 2.0 are this run's. Setup is at the slow corner and hold at the
fast one.

=============================  ==============  ==============  ==============  ==============
figure                         lane 1.2        lane 2.0        top 1.2         top 2.0
=============================  ==============  ==============  ==============  ==============
func setup / hold (ns)         +0.628 / 0.127  +0.682 / 0.127  +1.260 / 0.123  +0.967 / 0.040
shift setup / hold (ns)        +3.302 / 0.127  +3.308 / 0.127  +2.792 / 0.123  +2.097 / 0.040
capture setup / hold (ns)      +3.302 / 0.056  +3.308 / 0.121  +2.792 / 0.105  +2.097 / 0.040
power (mW)                     20.95           21.05           114.02          115.64
placed cells                   25,642          26,245          37,006          38,332
cell area (um2)                402,075         408,173         734,925         753,876
wire length (m)                1.326           1.342           4.482           4.610
tree latency, skew (ns)        1.459, 0.165    1.373, 0.169    3.344, 0.235    3.410, 0.537
=============================  ==============  ==============  ==============  ==============

Across both levels (own checks), release 1.2 had flat func +0.664 / +0.108
ns, capture +2.745 / +0.078 ns, insertion 3.603 ns, skew 0.579 ns and hold
buffers 4.11%; release 2.0 has +0.698 / +0.007 ns, +2.050 / +0.007 ns,
3.789 ns, 0.706 ns and 4.65%. The repair margins are as released.

4. Excepted endpoints
=====================

The top's sign-off counts 31,819 excepted endpoints over the three modes
(ECO 2's top: 31,659), as ``make exceptions-report`` lists them by the line
of each exception::

  exception                    command           capture      func     shift     total
  xtc_top.capture.sdc:77       set_max_delay        7111         0         0      7111
  xtc_top.common.sdc:25        set_max_delay        6990        50        50      7090
  xtc_top.common.sdc:30        set_max_delay         198        36        36       270
  xtc_top.common.sdc:34        set_false_path       6990        50        50      7090
  xtc_top.common.sdc:37        set_false_path        198        36        36       270
  xtc_top.common.sdc:48        set_max_delay        2490        14      2490      4994
  xtc_top.common.sdc:51        set_false_path       2490        14      2490      4994
  all                                              26467       200      5152     31819

Capture holds 26,467 of them: the two clock-crossing bounds cover every
flip-flop of the other domain when both clocks run at the tester's period,
and line 77 bounds ``scan_en`` to its 7,111 enables. The lane counts 266.

5. Release bars and the lane trial
==================================

Both sign-offs ran again on the record build under the release bars, side
by side (4 and 8 threads), from 18:07::

  SIGNOFF PASS xtc_lane-r2: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS xtc_top-r2: 32 passed; not applicable: frozen, rebuilt

The lane took 19.5 minutes (record 18 of 18) and the top 56 minutes
(record 19 of 19, faults 24 of 24, 12.7 GB at most). The hand-off set
(``make handoff``, inside the record run) carries the capture constraints
of both levels and a manifest naming run 018; its commit line says "with
local changes", because the record run had rewritten ``runs/signoff.csv``
and the pictures in the checkout before the hand-off was written.

After the run, the lane's tree target was raised to 1.60 ns (commit
2390c37) and both levels were built again into a trial folder, with
sign-off's extraction (``--only parasitics``) and the hand-off sessions, and
the budget, clock and flat scripts run on that set. This is no record run.

==================  ==========================  ==========================
figure              run 018                     trial, target 1.60 ns
==================  ==========================  ==========================
lane tree latency   1.307 to 1.340 ns (miss)    1.417 to 1.434 ns
lane clock pins     2.136 to 2.171 ns (miss)    2.024 to 2.074 ns
pin spread          0.035 ns                    0.050 ns (at the limit)
flat skew, slow     0.706 ns (miss)             0.731 ns (miss)
flat func setup     +0.698 ns                   +0.201 ns
flat hold, fast     +0.007 ns                   +0.019 ns
budgets             BUDGET FAIL, 7 misses       BUDGET PASS
==================  ==========================  ==========================

The trial's top flip-flops run from 3.332 to 3.829 ns at the slow corner
against the history SRAM's 3.098 ns, so the top's late branches still set
the skew.

6. Not run and open
===================

- Release 2.0 is not released: the flat skew (0.706 ns) and seven lane
  clock budgets miss. The hand-off set of this run is not for chip use.
- The top's late alignment-row branches after detailed routing are not
  mended, and they also give the thinnest hold of the release (+0.040 ns at
  sign-off, +0.007 ns flat).
- The port buffer check runs in the repair stage only; a later antenna
  diode on a port net is not judged by it.
- The strap pairs stand at a fixed offset from the core's corner, clear of
  the spare grid by the grid's present pitch only.
- No ATPG; no chip floorplan has read the abstract.
