.. -----------------------------------------------------------------------------
.. 019_release_2_0.rst : record run of release 2.0
.. -----------------------------------------------------------------------------

=====================================
Run 019: Release 2.0 Record Run
=====================================

Run 018 signed off both levels of release 2.0 but missed two own checks:
the flat clock skew and seven lane clock budgets. Two flow changes followed:

- The lane's tree target was raised from 1.50 to 1.60 ns (commit 2390c37),
  which adds one trunk buffer.
- The top's routed ECO no longer upsizes its latest clock leaves (commit
  a044215).

Run 019 is the record run with both changes. Both sign-offs pass in the
three modes, and every own check passes on the record build.

1. Run
======

From a clean checkout of commit 02adf26 with an empty build folder, on
2026-12-25 from 20:03 to 21:46 (102 minutes, 13.5 GB at most)::

  make -k signoff SIGNOFF_FLAGS=--record

The verdict lines are::

  SIGNOFF PASS xtc_lane-r2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS xtc_top-r2: 31 passed; not applicable: frozen, rebuilt, record

The top's faults check planted ECO 1's counter mutants in ``rtl/`` and
caught all 24 of them.

The run exited 2, and only ``pin-compare`` failed. Its recipe expanded the
list of levels before the Makefile had set it, so the script was called with
no level and stopped on its usage error. It never compared a pin. Commit
d256c0a fixes the recipe, and ``make --warn-undefined-variables`` now
reports nothing. The comparison then ran on the same hand-off set and passed:
``PINS PASS: xtc_lane, xtc_top, 1470 lines equal the reference``.

2. Own checks
=============

Every own check below ran inside the record run, on its build. The pin
comparison is the one exception: it ran afterwards, on the same build.

=====================  ==========================================================  ======
check                  result                                                      state
=====================  ==========================================================  ======
flat timing            func +0.161 / +0.098 ns, shift and capture +2.114 /         pass
                       +0.098 ns (setup slow, hold fast)
clock report           slow corner: insertion 3.714 ns, skew 0.616 ns (limit       pass
                       0.7); fast: 1.630 ns, 0.340 ns
budgets                lane inputs at most 5.239 ns, returns at most 3.117 ns;     pass
                       lane clock pins 2.024 to 2.074 ns (window 1.85 to 2.15);
                       lane clock latency 1.417 to 1.434 ns (window 1.35 to
                       1.65); pin spread 0.050 ns (limit 0.05)
views check            every view of both levels                                   pass
hold buffers           4.48% of the flat cell area (limit 10%)                     pass
floorplan and scan     both levels; 28 of 28 and 52 of 52 spare flip-flops         pass
                       stitched, every stitched enable on ``scan_en``
four-state simulation  3 runs, the counter case included                           pass
scan shift, capture    lane 2 chains, top 13; 18,934 flip-flops match after a      pass
                       capture on each clock
counter saturation     BENCH PASS                                                  pass
straps, 0x04 trial     8 bits from their straps (0x03); the trial copy reads       pass
                       0x04 and eqcheck finds it equivalent to the RTL at 0x04
spare report           lane 504 of 26,240 cells (1.92%), farthest logic cell       pass
                       216.5 um; top 715 of 38,829 (1.84%) in 51 clusters,
                       221.1 um
pins                   outline, pins and pin order of both levels equal release    pass
                       1.2's (1,470 lines), run after the fix above
excepted endpoints     31,815, as the sign-off reports                             pass
=====================  ==========================================================  ======

What the two changes gave:

- **Lane.** Its routed tree is longer again: sign-off's latency is 1.437 ns,
  against run 018's 1.373. The four lane pins now sit inside their window.
- **Top skew.** The top's latest flip-flop arrives at 3.714 ns, against run
  018's 3.789. Run 018's ECO had upsized leaf buffers, and the clock gates'
  long nets above them were routed again after hold repair, which made
  those nets slower. The top's earliest clock pins are still the history
  SRAMs (3.098 ns, the designed 0.30 ns lead plus what routing added). The
  spread over the top's flip-flops alone is 0.381 ns.
- **Flat hold.** The thinnest flat hold is now an SRAM address input inside
  the lanes (+0.098 ns). Run 018's alignment-row path (+0.007 ns) is gone.
  At sign-off, the top's own thinnest hold is a port input: ``scan_in[0]``
  into a flag's scan data, +0.099 ns.

The setup margins moved the other way. The top's worst func setup path runs
from ``u_pass_pipe.stage_tone[11][7]`` to ``u_error_store.flag_q``:

- sign-off: +0.336 ns (run 018: +0.967);
- flat: +0.161 ns;
- the flow's own extraction: +0.639 ns.

On that path, an ``sg13g2_o21ai_1`` and an ``sg13g2_and2_1`` each drive a
long net of 120 to 161 fF, with slews of 1.0 to 1.8 ns. That is within
sign-off's limits. The margin is still thin, and no repair in the flow has
been aimed at it (section 6).

3. Release 2.0 against release 1.2
==================================

The figures of release 1.2 are run 015's (the lane and ECO 2's top); those
of release 2.0 are this run's. Setup is at the slow corner and hold at the
fast one.

=============================  ==============  ==============  ==============  ==============
figure                         lane 1.2        lane 2.0        top 1.2         top 2.0
=============================  ==============  ==============  ==============  ==============
func setup / hold (ns)         +0.628 / 0.127  +0.663 / 0.124  +1.260 / 0.123  +0.336 / 0.099
shift setup / hold (ns)        +3.302 / 0.127  +3.299 / 0.124  +2.792 / 0.123  +2.161 / 0.099
capture setup / hold (ns)      +3.302 / 0.056  +3.299 / 0.121  +2.792 / 0.105  +2.161 / 0.099
power (mW)                     20.95           21.06           114.02          115.49
placed cells                   25,642          26,240          37,006          38,829
cell area (um2)                402,075         408,093         734,925         753,910
wire length (m)                1.326           1.343           4.482           4.761
tree latency, skew (ns)        1.459, 0.165    1.437, 0.160    3.344, 0.235    3.436, 0.379
=============================  ==============  ==============  ==============  ==============

The own checks across both levels compare as follows.

================================  ====================  ====================
own check                         release 1.2           release 2.0 (run 019)
================================  ====================  ====================
flat func setup / hold (ns)       +0.664 / +0.108       +0.161 / +0.098
flat capture setup / hold (ns)    +2.745 / +0.078       +2.114 / +0.098
insertion, slow (ns)              3.603                 3.714
skew, slow (ns)                   0.579                 0.616
hold buffers                      4.11%                 4.48%
================================  ====================  ====================

The repair margins are as released. The lane's tree target (1.50 to 1.60
ns) and the top's ECO step changed, each for the report named above.

4. Excepted endpoints
=====================

The top's sign-off counts 31,815 excepted endpoints over the three modes
(ECO 2's top: 31,659). ``make exceptions-report`` lists them by the line of
each exception::

  exception                    command           capture      func     shift     total
  xtc_top.capture.sdc:77       set_max_delay        7109         0         0      7109
  xtc_top.common.sdc:25        set_max_delay        6989        50        50      7089
  xtc_top.common.sdc:30        set_max_delay         198        36        36       270
  xtc_top.common.sdc:34        set_false_path       6989        50        50      7089
  xtc_top.common.sdc:37        set_false_path        198        36        36       270
  xtc_top.common.sdc:48        set_max_delay        2490        14      2490      4994
  xtc_top.common.sdc:51        set_false_path       2490        14      2490      4994
  all                                              26463       200      5152     31815

- Capture holds 26,463 of them. The two clock-crossing bounds cover every
  flip-flop of the other domain, because in capture both clocks run at the
  tester's period.
- Line 77 bounds ``scan_en`` to its 7,109 enables.
- The lane counts 266.

5. Release bars
===============

Both sign-offs ran again on the record build under the release bars, side
by side (4 and 8 threads), from 21:46::

  SIGNOFF PASS xtc_lane-r2: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS xtc_top-r2: 32 passed; not applicable: frozen, rebuilt

The lane took 21.4 minutes (record 18 of 18). The top took 60 minutes
(record 19 of 19, faults 24 of 24, 13.1 GB at most).

The hand-off set (``make handoff``, inside the record run) carries the
capture constraints of both levels. Its manifest was written again when
``make pin-compare`` ran after the fix, and it now names run 019 and commit
d256c0a "with local changes", because the record run had rewritten
``runs/signoff.csv`` and the pictures in the checkout. Commit d256c0a
differs from 02adf26 only in that recipe. The views themselves are the
record run's.

The fault cases of the own checks (``make own-check-faults``) ran on the
same build afterwards: in 3 minutes, each broken input was refused:

- four-state simulation, scan shift with a cut chain and scan capture;
- the strap check (a bit read from a constant, a missing partner);
- the spare report (the lane without its band's clusters);
- the pin comparison (one pin on another layer);
- the timing, budget, floorplan and view checks..

6. Not run and open
===================

- The top's func setup margin is thin: +0.336 ns at sign-off and +0.161 ns
  flat. Its cause is two size-1 cells on long nets in the error-flag path,
  and the flow's own extraction reads the path 0.3 ns better than sign-off
  does.
- The lane pin spread is 0.050 ns, at its limit. The top's ECO sizes each
  lane's buffer toward the latest lane pin, and on its own extraction it
  left them 0.045 ns apart (2.072 to 2.117 ns).
- The port buffer check runs in the repair stage only, so an antenna diode
  added later on a port net is not judged by it.
- The strap pairs stand at a fixed offset from the core's corner. They are
  clear of the spare grid only because of the grid's present pitch.
- No ATPG has run, and no chip floorplan has read the abstract.
