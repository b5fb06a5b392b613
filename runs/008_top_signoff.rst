.. -----------------------------------------------------------------------------
.. 008_top_signoff.rst : whole sign-off of the routed top
.. -----------------------------------------------------------------------------

==================================
Run 008: whole sign-off of the top
==================================

The top was rebuilt from a clean state of the flow with ``make gds-top``
(the lane's stages ran again after the outline was fixed at freeze and gave
the same layout, the same figures to the picosecond), and
``signoff run signoff/xtc_top.toml -j 8`` ran whole on it. The layout is that
of run 006, with the lane inputs' gate area counted at the pin layer.
The earlier whole run of run 004 stopped before its decks when the session
that started it ended, so this is the first whole run of the top.

Lines from the report (``runs/xtc_top_signoff.txt`` holds more)::

  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  antenna      1 of 2 items passed
          fail pending/nets: nothing fails under the pending row xtc_top:antenna:nets
  FAIL  crossings    9 of 12 items passed
          fail pending/unlisted/func: nothing fails under the pending row ...
  ERROR lvs          12 of 13 items passed
          error inside/xtc_lane: nothing shows that this macro is clean

Antenna and crossings now pass; they fail only on pending rows written
before their fixes, which the run read when it started, and those rows are
gone. The static drop is 0.32% on VDD and 0.31% on VSS at the workload's
power, against the top's 1.5%.

LVS compares every pin of the top but wants proof that the lane's own GDS is
clean. The lane's DRC and LVS passed in run 003, but on the GDS written
before the rebuild, so the check does not take it. A DRC and LVS run of the
lane on the current GDS was started (``--only drc,lvs``), and the top's LVS is
to be run again after it. The levels check needs a lane report of PASS or
OPEN on the same GDS, and the lane's last whole run ended FAIL on its bench
configuration (since fixed and passed in partial runs), so levels stays open.

The project's own checks ran on this run's parasitics and the lane's.

==========================  ============================================  =======
check                       result                                        verdict
==========================  ============================================  =======
flat timing, func, slow     setup +0.246 ns, hold +0.136 ns               pass
flat timing, func, fast     setup +4.644 ns, hold +0.004 ns               pass
flat timing, shift          setup +0.140 ns, hold +0.005 ns (fast)        pass
clock insertion, skew       3.609 ns, skew 0.737 ns slow, 0.374 ns fast   fail
hold-buffer area            73,273 um2, 3.16% of 2,320,120 um2            pass
floorplan and scan targets  both levels                                   pass
four-state simulation       3 runs, no unknown control output             pass
scan shift                  13 chains at their stitched lengths           pass
==========================  ============================================  =======

The skew misses by 37 ps, from lane 3's bank 0 clock pin (2.872 ns) to the
latest alignment-row flip-flops (3.609 ns). A routed ECO that resized each
lane's clock buffer, padded lane 3 and upsized 17 buffers above the latest
leaves read 0.575 ns on the flow's own extraction (run 006), but it was not
checked on sign-off's parasitics and is not in the flow.

The lane's DRC and LVS then ran on its current GDS
(``signoff run signoff/xtc_lane.toml --only drc,lvs``)::

  PASS  lvs          10 of 10 items passed, 1446 s
  PASS  drc          3 of 3 items passed, 2046 s

The top's LVS has not run again since. The top's DRC was still running when
the session stopped at 03:15, 53 minutes after it began, so the top's DRC is
not judged and this whole run gave no verdict.
