.. -----------------------------------------------------------------------------
.. 012_lane_input_bounds.rst : the top's part of each lane input, bounded
.. -----------------------------------------------------------------------------

=====================================================
Run 012: lane input bounds in the top's flow
=====================================================

Commit d8c9345 adds ``flow/lane_budgets.tcl``: before each setup repair ahead
of routing (the tree stage's repair and the global-route stage), the top sets a
``set_max_delay`` on every ``bc_`` and ``lane_id`` pin of each lane instance
and edge, so that the pin's required time is the lane clock pin's capture
arrival plus 1.35 ns (the lower edge of the lane's tree latency budget) plus
the 6.0 ns input budget, less the uncertainty. The lane's timing view had let
repair chain ``bc_valid`` through 15 small buffers (run 011).

The run: the run 010 build copied, the top rebuilt with ``make route-top
gds-top`` (the lane rebuilt too, because every stage key now holds the scripts
it sources; its DEF came out byte for byte equal to run 010's), then
``signoff run signoff/xtc_top.toml --only timing -j 8`` on its own output
folder, and the three flat checks on that run's parasitics and the routed
netlists. No whole sign-off was run on this layout; DRC, LVS, power and IR
were not run on it.

Flow (stage logs)::

  lane budgets: 2696 pin edges bounded, tightest 6.832 ns at u_lane0/bc_data[27] (rise)
  figure cts_bounds lane inputs worst -1.170 ns at u_lane3/bc_valid
  figure cts lane inputs worst 0.922 ns at u_lane0/bc_valid
  figure global_repaired lane inputs worst 1.109 ns at u_lane0/bc_valid
  figure final slow setup wns 1.162 tns 0.000 hold wns 0.336 tns 0.000
  figure final cells 36578 area 730320 um2 utilisation 83.55%

Sign-off timing of the top (``--only timing``, SIGNOFF PARTIAL by design)::

  PASS  sdc          21 of 21 items passed, 271 s
  figures: period_ns=11.428 setup_slack_ns=1.2522 hold_slack_ns=0.13224 timed_endpoints=36400

Budget check (``BUDGET PASS``, 33 of 33; run 011 had 2 misses)::

  BUDGET ROW u_lane0 input_max     slow_1p08V_125C     4.899 <= 6.0           pass u_lane0/bc_upd_data[96]
  BUDGET ROW u_lane3 input_max     slow_1p08V_125C     4.756 <= 6.0           pass u_lane3/bc_coef_tone[5]
  BUDGET ROW u_lane0 input_min     fast_1p32V_m40C     0.078 >= 0.0           pass u_lane0/bc_coef_wdata[27]
  BUDGET ROW u_lane3 output_max    slow_1p08V_125C     3.534 <= 6.0           pass u_lane3/rt_skip->u_return.skip_pulse[3]$_DFF_PP0_/D
  BUDGET ROW all     pin_spread    slow_1p08V_125C     0.016 <= 0.05          pass four lane clock pins

Flat timing (``FLAT PASS``) and clock report (``CLOCK PASS``)::

  func   slow_1p08V_125C      0.664      0.000     0.340      0.000
  func   fast_1p32V_m40C      4.604      0.000     0.108      0.000
  shift  slow_1p08V_125C      2.746      0.000     0.340      0.000
  shift  fast_1p32V_m40C      7.037      0.000     0.108      0.000
  slow_1p08V_125C    18612     11    3.022    3.467    3.600    0.578
  fast_1p32V_m40C    18612     11    1.270    1.511    1.594    0.324

Against run 010: flat skew 0.578 ns at slow (0.557), worst lane input hold
+0.078 ns (+0.113), shift setup +2.746 ns (+3.333); each within its limit.
The release run (013) was set up at commit c2992ec and started on a clean
clone, and stopped after a few minutes, because it would not have ended
inside the session's landing window; run 012 is therefore not a run of
record.
