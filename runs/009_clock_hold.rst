.. -----------------------------------------------------------------------------
.. 009_clock_hold.rst : flat skew and hold across the partition edge
.. -----------------------------------------------------------------------------

===========================================================
Run 009: flat skew and hold across the partition edge
===========================================================

Run 008 left the flat core-clock skew at 0.737 ns at the slow corner against
the limit of 0.7 ns, and the flat hold at +0.004 ns at the fast corner. This
run finds the causes from the project's clock report, now printed by group of
sinks, and from the ten worst flat hold endpoints of each mode and corner,
now printed with their class, and fixes each in the flow.

The layouts of this run were built from a clean build folder at commit
f77fef6 (``make route-lane views-lane gds-lane route-top gds-top``), and
judged with ``signoff run ... --only timing`` at both levels and the project's
own flat timing and clock report on those runs' extracted parasitics. A
rebuild from scratch gave the same DEF, byte for byte, as an incremental one
(checked at commit 4eed23c).

1. Causes
=========

The clock report of run 008's layouts, by group, at the slow corner::

  group                              sinks    min     mean    p99     max
  flops top                           6788   3.240   3.379   3.558   3.609
  flops u_lane0 .. u_lane3            2956   3.238   3.326   ..      3.490
  sram, top (history, error store)       3   2.914   ..      ..      2.973
  sram, lanes (eight)                    8   2.872   ..      ..      3.073

1. The SRAM clock pins were the earliest sinks at both levels, 0.33 to
   0.47 ns before their flip-flops' mean. That lead was set at 0.375 ns
   without a derivation. The derivation (specification, section 5.3) shows
   that the lane's read path needs no lead, and the data-input hold is met
   by hold repair in any case; only the top's history SRAMs, whose read data
   travel about 0.9 ns of wire to the strip centre, need about 0.2 ns.
2. The four lane clock pins, 0.05 ns apart at the tree stage, came out
   0.10 ns apart after routing. The flow's own extraction read every via at
   0.002 ohm: the platform's RC script (``set_layer_rc -via``), sourced for
   the estimates, writes over the cut layers' resistance in the database,
   where the technology LEF gives 20 ohms, and the extraction reads that
   field. The outer lanes' branches, longer and with more vias, were then
   later at sign-off than in the flow, and a trial ECO on the flow's
   extraction (run 006) made them later still.
3. A few top leaves behind the alignment rows' clock gates formed a late
   tail (3.558 ns at the 99th percentile, 3.609 ns at most).

The ten worst flat hold endpoints of run 008 at the fast corner were all of
one class, SRAM data inputs in the lanes (+0.0045 to +0.020 ns); the next
class, inside the top's ring slave, had +0.145 ns. Hold was repaired at the
placement stage with a margin of 0.10 ns, and the routed wires took it to
zero; no stage repaired hold on the extracted wires.

2. Fixes
========

- Lead: lane 0.10 ns and top 0.30 ns before the flip-flops' mean at the tree
  stage (``sram_clock_lead`` in ``flow/xtc_lane.tcl`` and ``flow/xtc_top.tcl``).
- Extraction: every extraction of the flow sets the technology LEF's cut
  resistances back first (``extract_wires`` in ``flow/report.tcl``), so the
  flow extracts as sign-off does; the lane's timing views are written from
  that extraction too.
- Lane branches: the two western and the two eastern lanes share a buffer
  halfway between their lane buffers, so that the four branches have the same
  wire (``flow/clock_top.tcl``).
- A routed ECO stage at both levels, ``4_2_eco`` (``flow/eco.tcl``), on the
  extracted wires: at the top, each lane buffer sized (or padded) to bring
  its pin within 0.02 ns of the latest, and the buffers above the latest top
  leaves upsized down to the flip-flops' mean plus 0.13 ns; at both levels,
  slew and load repaired with 20% in hand and hold at both corners with
  0.06 ns, then the touched nets routed again.
- The repair stages leave ``test_mode`` free after reading the functional
  constraints, so that the shift mode's reset bypass, bound with the pin at
  10 ns, is repaired too. Without it the first rebuild of this run missed
  shift recovery by 0.33 ns (core_rst_n to an error-store flag, 9.99 ns
  against 9.67 ns, through a chain of 48 buffers); the reset tree is timed
  only in shift mode over that bound.

Two partial runs on the way failed and were mended: a top with the ECO
stage but no slew repair failed ``electrical`` (u_lane3/test_mode 2.902 ns
against 2.507 ns, load_slew12379 343.6 fF against 300 fF), and the first
rebuild with the extraction fix failed ``slack`` on the shift recovery above.

3. Results
==========

Sign-off, ``--only timing``, on the clean rebuild::

  xtc_lane  PASS parasitics, electrical, slack, corners, exceptions,
            constrained, clocks, sdc   setup +0.628 ns, hold +0.127 ns
  xtc_top   PASS parasitics, electrical, slack, corners, ...

Own checks on those parasitics::

  corner             flops  srams      min     mean      max     skew
  slow_1p08V_125C    18612     11    3.016    3.458    3.574    0.557
  fast_1p32V_m40C    18612     11    1.267    1.507    1.587    0.320
  CLOCK PASS

  mode   corner           setup_wns  setup_tns  hold_wns   hold_tns
  func   slow_1p08V_125C      0.664      0.000     0.340      0.000
  func   fast_1p32V_m40C      4.610      0.000     0.108      0.000
  shift  slow_1p08V_125C      3.333      0.000     0.340      0.000
  shift  fast_1p32V_m40C      7.299      0.000     0.108      0.000
  FLAT PASS

By group at the slow corner: top flip-flops 3.253 to 3.512 ns (mean 3.378),
lane flip-flops 3.393 to 3.574 ns (means 3.492 to 3.514, the four lanes
within 0.022 ns), lane SRAM pins 3.362 to 3.394 ns, top SRAM pins 3.016 to
3.093 ns. The earliest sink is history SRAM 0 and the latest a lane 2
flip-flop.

==============================  ===================  ===================
figure                          run 008              run 009
==============================  ===================  ===================
flat skew, slow                 0.737 ns             0.557 ns
flat skew, fast                 0.374 ns             0.320 ns
insertion, slow                 3.609 ns             3.574 ns
lane clock pins, apart          0.10 ns              0.022 ns (lane means)
lane SRAM lead over lane mean   0.33 to 0.45 ns      0.12 to 0.13 ns
flat hold, func, fast           +0.004 ns            +0.108 ns
flat hold, shift, fast          +0.005 ns            +0.108 ns
flat setup, func, slow          +0.246 ns            +0.664 ns
lane SRAM data-input hold       +0.027 ns            +0.108 ns (alone)
==============================  ===================  ===================

The ten worst flat hold endpoints at the fast corner are now scan data inputs
inside the lanes (+0.108 ns, the same path in all four lanes) and SRAM data
inputs in the lanes (+0.109 ns), in both modes; the top stations' paths into
the lane inputs are not among them (in an intermediate layout of this run,
before the extraction fix, the worst of that class was +0.096 ns, from
u_broadcast.bc_adapt[0] to u_lane0/adapt_e3). No class lies within
10 ps of zero, so no budget was changed.

The worst endpoint of each class at the fast corner, among the 500 worst of
each path group (the same in both modes to the picosecond; flat timing with
the class summary added after this run, on the same parasitics)::

  class                              func/shift  endpoint
  scan data input, inside a lane     +0.108 ns   u_lane0 row FIFO entry 6, bit 19
  SRAM data input                    +0.109 ns   u_lane2/u_bank0 A_DIN[0]
  inside a lane                      +0.117 ns   u_lane0 row FIFO entry 6, bit 137
  scan data input, inside the top    +0.120 ns   u_align row 15, bit 46
  block port                         +0.128 ns   scan_in[4] to the ring slave
  inside the top                     +0.147 ns   ring slave req_data[28]
  top station to lane input          not among the 500 worst of any group
  lane output to top station         not among the 500 worst of any group

4. Still open
=============

- The lanes' flip-flops sit about 0.13 ns after the top's (means 3.50 and
  3.38 ns), because the top sets the lane pins from the lane view's tree
  latency (1.433 ns), which is shorter than the lane's mean at sign-off.
  It costs skew, not timing; the limit holds with 0.14 ns to spare.
- The top's clock ECO reads arrivals in the router's own timer, which agrees
  with sign-off's on these wires to about 0.02 ns; the four lane pins are
  judged by the flat report, not by the stage.
