.. -----------------------------------------------------------------------------
.. 013_release_1_0.rst : Release 1.0, both levels, from a clean checkout
.. -----------------------------------------------------------------------------

=====================================
Run 013: Release 1.0
=====================================

A clean clone of main at commit 8cf9a25, with ``build`` linked to an empty
folder, ran three steps one after the other on 2026-12-24, each sign-off
alone on the machine:

1. ``make -k signoff SIGNOFF_FLAGS=--record`` (14:55 to 16:59, 124 minutes):
   both levels from their sources to GDS and views, then
   ``signoff run signoff/xtc_lane.toml --record -j 4`` (about 36 minutes),
   then ``signoff run signoff/xtc_top.toml --record -j 8`` (about 70
   minutes), then the project's own checks, which build the hand-off set.
   Exit status 0.
2. ``make handoff``: already built by step 1; it rewrote the manifest only.
3. ``make -k signoff-lane signoff-top SIGNOFF_FLAGS=--release`` (17:08 to
   18:43), what ``make release-check`` now runs: both sign-offs again
   on the same build under the release bars, which compare each figure with
   the record written in step 1 and allow no open item. The sign-off command
   refuses ``--release`` and ``--record`` in one run ("CI and releases
   compare figures with the record; write it in a run of your own"), which
   is why the release takes two runs of each level.

Step 1 wrote each level's figures to ``runs/signoff.csv`` and the top's
picture to ``runs/xtc_top.png``; both are committed with this record. So the
manifest names the commit as "8cf9a25 (with local changes)": the only
changes in the clone were those two files, written by the run itself.

The lane's final DEF is byte-identical to runs 009, 010 and 012, and the
top's to run 012 (the top rebuilt with the lane input bounds). The flow from
synthesis to the lane's views took under 2 minutes, and the top's flow a few
minutes more; sign-off is most of the run.

1. Verdicts
===========

Step 1, of record (``runs/xtc_lane_signoff.txt`` and
``runs/xtc_top_signoff.txt`` hold the reports)::

  SIGNOFF PASS xtc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Step 3, under the release bars::

  SIGNOFF PASS xtc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, rebuilt, faults

Under the release bars the check ``record`` runs as well (lane 18 of 18,
top 19 of 19 figures equal to the record of step 1), so each level counts
one check more. The lane's release run took 27 minutes and the top's 68.
Every figure below is the same in both steps.

=========================  ======================  ======================
figure                     xtc_lane                xtc_top
=========================  ======================  ======================
setup slack, slow          +0.628 ns               +1.252 ns (lanes by
                                                   their views)
hold slack, fast           +0.127 ns               +0.132 ns
power, workload            20.95 mW                113.96 mW, each lane at
                                                   its own 20.95 mW
static IR drop             0.026% (0.313 mV, VSS)  0.38% (4.55 mV, VDD)
cell area                  402,075 um2             730,320 um2 of its own
die area                   2,544,696 um2           14,580,000 um2
timed endpoints            12,631                  36,400
DRC                        main and extra rules    main rules only
                                                   (``extra_rules = false``)
LVS                        10 of 10                12 of 12, the lane as a
                                                   black box proved by its
                                                   own run
gate-level simulation      24 of 24                24 of 24
=========================  ======================  ======================

2. Own checks
=============

From step 1, on the hand-off set (both routed netlists, sign-off's SPEF and
the top's stand-alone constraints)::

  mode   corner           setup_wns  setup_tns  hold_wns   hold_tns
  func   slow_1p08V_125C      0.664      0.000     0.340      0.000
  func   fast_1p32V_m40C      4.668      0.000     0.108      0.000
  shift  slow_1p08V_125C      2.746      0.000     0.340      0.000
  shift  fast_1p32V_m40C      7.037      0.000     0.108      0.000
  FLAT PASS

  corner             flops  srams      min     mean      max     skew
  slow_1p08V_125C    18612     11    3.022    3.467    3.600    0.578
  fast_1p32V_m40C    18612     11    1.270    1.511    1.594    0.324
  limits: insertion 5.1 ns, skew 0.7 ns
  CLOCK PASS

  BUDGET ROW u_lane0 input_max     slow_1p08V_125C     4.899 <= 6.0           pass u_lane0/bc_upd_data[96]
  BUDGET ROW u_lane3 output_max    slow_1p08V_125C     3.534 <= 6.0           pass u_lane3/rt_skip->u_return.skip_pulse[3]$_DFF_PP0_/D
  BUDGET ROW u_lane0 input_min     fast_1p32V_m40C     0.078 >= 0.0           pass u_lane0/bc_coef_wdata[27]
  BUDGET ROW u_lane0 output_min    fast_1p32V_m40C     0.182 >= 0.0           pass u_lane0/rt_data[16]->u_return.g_lane[0].data_q[16]$_DFF_P_/D
  BUDGET ROW all     pin_spread    slow_1p08V_125C     0.016 <= 0.05          pass four lane clock pins
  BUDGET PASS

  VIEWS ROW xtc_lane clock to output      pass 37 outputs clocked, fast < typ < slow at every one; slowest scan_out[1] 2.150 / 3.193 / 4.895 ns
  VIEWS ROW xtc_top  clock to output      pass 161 outputs clocked, fast < typ < slow at every one; slowest scan_out[9] 4.430 / 6.602 / 10.228 ns
  VIEWS PASS

  level           cells um2   hold um2 hold cells
  xtc_lane         402112.7    10059.0        785
  flat            2331372.9    95956.4       8307
  hold-buffer share 4.12% against 10%
  HOLD PASS

  xtc_lane: floorplan and scan targets met
  xtc_top: floorplan and scan targets met
  XSIM PASS: 3 runs, no unknown control output after reset and no unknown data with out_valid
  SCAN PASS: xtc_lane, 2 chains shift with their stitched lengths
  SCAN PASS: xtc_top, 13 chains shift with their stitched lengths

The budget check's other rows (33 in all) and the view check's (26) passed
as well; the excerpt shows each budget's worst instance.

3. Flat clock summary
=====================

``make clock-report`` in step 1; ns from ``core_clk``, sign-off's parasitics,
no derates. The arrival of every sink is in ``build/clock_report/arrivals.csv``
(not committed)::

  group                                         count  slow_min slow_mean  slow_max  fast_min fast_mean  fast_max
  flops top                                      6788     3.240     3.364     3.491     1.381     1.443     1.542
  flops u_lane0                                  2956     3.441     3.540     3.600     1.503     1.550     1.573
  flops u_lane1                                  2956     3.423     3.521     3.581     1.524     1.571     1.594
  flops u_lane2                                  2956     3.428     3.527     3.587     1.499     1.546     1.569
  flops u_lane3                                  2956     3.416     3.514     3.574     1.486     1.532     1.555
  lane pin u_lane0/core_clk                         1     2.096     2.096     2.096     0.932     0.932     0.932
  lane pin u_lane1/core_clk                         1     2.098     2.098     2.098     0.959     0.959     0.959
  lane pin u_lane2/core_clk                         1     2.082     2.082     2.082     0.928     0.928     0.928
  lane pin u_lane3/core_clk                         1     2.088     2.088     2.088     0.920     0.920     0.920
  sram u_error_store.u_sram.u_macro                 1     3.095     3.095     3.095     1.276     1.276     1.276
  sram u_history.g_sram[0].u_sram.u_macro           1     3.022     3.022     3.022     1.270     1.270     1.270
  sram u_history.g_sram[1].u_sram.u_macro           1     3.022     3.022     3.022     1.271     1.271     1.271
  sram u_lane0/u_bank0.u_macro                      1     3.420     3.420     3.420     1.501     1.501     1.501
  sram u_lane0/u_bank1.u_macro                      1     3.410     3.410     3.410     1.516     1.516     1.516
  sram u_lane1/u_bank0.u_macro                      1     3.402     3.402     3.402     1.522     1.522     1.522
  sram u_lane1/u_bank1.u_macro                      1     3.392     3.392     3.392     1.538     1.538     1.538
  sram u_lane2/u_bank0.u_macro                      1     3.407     3.407     3.407     1.498     1.498     1.498
  sram u_lane2/u_bank1.u_macro                      1     3.397     3.397     3.397     1.513     1.513     1.513
  sram u_lane3/u_bank0.u_macro                      1     3.394     3.394     3.394     1.484     1.484     1.484
  sram u_lane3/u_bank1.u_macro                      1     3.385     3.385     3.385     1.499     1.499     1.499

4. Hand-off manifest
====================

``build/handoff/manifest.txt`` of step 1 (24 views; checksums shortened here
to 16 digits)::

  run        013
  commit     8cf9a25a237695ce32d8b1cf2eb59075b67740ff (with local changes)
  database   xtc_lane  ab6b4dc7dcf54597...  build/xtc_lane/5_final.odb
  database   xtc_top   909149fcff105b83...  build/xtc_top/5_final.odb

  sha256 (16)       bytes       file
  ce3b01b138c2fe96    33883948  xtc_lane/xtc_lane.gds
  5075e79469bc37c1      459054  xtc_lane/xtc_lane.lef
  f2f319af22c42b0c     3027445  xtc_lane/xtc_lane.v
  3531a48c73150379     1393246  xtc_lane/xtc_lane_slow.lib
  3382dc225d982743    25654862  xtc_lane/xtc_lane_slow.spef
  606b28a262aa1db4     1394104  xtc_lane/xtc_lane_typ.lib
  e6104bc53f5a1463    25654859  xtc_lane/xtc_lane_typ.spef
  13030537ae05e3ee     1402344  xtc_lane/xtc_lane_fast.lib
  718ae9485815d7b7    25654862  xtc_lane/xtc_lane_fast.spef
  847e253a0f13e949      172611  xtc_lane/xtc_lane.func.sdc
  a935c5410e9cf966      172989  xtc_lane/xtc_lane.shift.sdc
  6991ac111801d480       19647  xtc_lane/xtc_lane_pin_order.csv
  d417db74b9713a0a    90688602  xtc_top/xtc_top.gds
  982f409f9d8932cb     1705483  xtc_top/xtc_top.lef
  16da1936f6bca071     4975373  xtc_top/xtc_top.v
  3b2538a692110933     1142514  xtc_top/xtc_top_slow.lib
  50bbb61958e48ffd    43958436  xtc_top/xtc_top_slow.spef
  b2be19faa7cb6821     1145644  xtc_top/xtc_top_typ.lib
  847143de70bd5aa1    43958433  xtc_top/xtc_top_typ.spef
  a47838ce3cfa47fd     1150384  xtc_top/xtc_top_fast.lib
  8fbf41f33cd4023b    43958436  xtc_top/xtc_top_fast.spef
  69433f5f8f896a60      149535  xtc_top/xtc_top.func.sdc
  f177f316be82a65c      149862  xtc_top/xtc_top.shift.sdc
  8809ef2721acd34b       17654  xtc_top/xtc_top_pin_order.csv

After step 3, ``make handoff`` was run again on the same build, since the
release run had extracted the parasitics again: 18 of the 24 views kept
their checksums, and the six SPEF files differ from step 1's only in their
``*DATE`` header line (compared with ``diff``). The checksums above are
step 1's.

5. Antenna probe of the top's GDS
==================================

Sign-off's antenna check reads the router's nets, and the kit's antenna deck
counts a gate as protected where any diode joins its net, even one that only
a higher metal reaches. Beside step 3, the merged hand-off GDS of the top
(``build/handoff/xtc_top/xtc_top.gds``, the lanes and SRAMs inside) was read
by a stricter form of the kit's antenna deck, made at run time from the
kit's ``antenna.drc`` so that a diode counts only where the wiring up to
the layer being judged reaches it, with KLayout in batch mode (50 minutes, 3.8 GB,
one core). It reported no marker in any of its 31 rule categories (Ant.a to
Ant.i, every metal and via layer). This probe was run by hand; it is not part
of ``make signoff``, and it was not seen failing on a bad input in this run.

6. What was not run
===================

- No chip-level floorplan read the top's abstract; the views passed the
  project's view check only.
- The top's DRC ran the kit's main rules only (``extra_rules = false``).
- Capture timing in test mode is not constrained, so it was not checked.
- The lane's RTL-to-netlist comparison is not a full proof: 288 of 9,509
  compare points rest on 20,000 random cycles (sign-off's note, both steps).
- The mutant survivors are those of run 007 (top 14, 19, 26, 102, 107; lane
  7, 11, 24, 27); no new test was written for them in this run.
- The lane's own GDS was not read by the stricter antenna deck (only the
  top's merged GDS, which holds the four lanes).
