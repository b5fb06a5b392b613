.. -----------------------------------------------------------------------------
.. 022_release_3_0_development.rst : development runs of release 3.0
.. -----------------------------------------------------------------------------

=========================================
Run 022: Release 3.0 Development
=========================================

Run 022 is the development of release 3.0 on one build folder, with the
lane unchanged and the top laid out again from the mended RTL. It is no run
of record. It found four faults of the flow, each mended before the record
run (run 023), and it timed the continuous-integration checks of the
handed-off top.

1. Synthesis
============

The map flags add 2,048 flip-flops to the top, and the second write port
of both flag arrays adds a few gates to every flag. The top's synthesis
gave the figures in the following table (``make synth-top``).

==================  ==============  ==============
figure              release 2.0     release 3.0
==================  ==============  ==============
logic cells         9,941           19,310
flip-flops          6,946           8,992
buffers             1,652           3,706
counted cells       16,990          28,405
sign-off count      18,652          32,121
==================  ==============  ==============

Sign-off's size check allows 1.5 times the locked 24,000 cells, so 32,121
passes. The lane's synthesis, layout and views are release 2.0's: its final
DEF and GDS equal run 019's (``make lane-compare``).

2. Lane clock pins late after routing
=====================================

The first top layout put the four lane clock pins at 2.031 to 2.085 ns at
the tree stage, but routing slowed the branch to the western lanes by
0.10 ns more than the tree's estimate and sped the eastern one by 0.04 ns::

  eco: u_lane0/core_clk at 2.140 ns before
  eco: u_lane1/core_clk at 2.225 ns before
  eco: u_lane2/core_clk at 2.030 ns before
  eco: u_lane3/core_clk at 1.990 ns before

The routed ECO pads every lane to the latest, so all four ended at 2.209 to
2.245 ns, beyond the lane's clock pin budget of 1.85 to 2.15 ns. The ECO
now first removes whole buffers of the delay chain ahead of the lanes'
driver while the latest pin is more than half a buffer later than the
flip-flops' mean less the lane's own tree (commit a21ae4d). One buffer came
out, and the pins came to 2.111 to 2.148 ns on the flow's extraction.

3. First whole sign-off
=======================

``make -k signoff`` on that build (69 minutes) gave SIGNOFF PASS for
``xtc_lane-r2`` (30 checks) and, for ``xtc_top-r3``, 31 checks passed with
only ``record`` failing, since ``runs/signoff.csv`` had no row for it yet.
The top's faults check caught 45 of 45 planted faults. Two own checks
missed:

- The spare report: 771 spares in 54,502 placed cells, 1.41%, under the
  1.5% target. The top's clusters held one spare of each kind, sized for
  release 2.0's 38,829 cells. Five kinds are now doubled (commit 4975ff6):
  1,101 spares, 2.01%.
- The lane budgets, run by hand on the same hand-off set: pin spread
  0.063 ns against 0.05 ns (pins 2.059 to 2.122 ns).

The spread came from the extraction. Sign-off times the slow corner on the
flow's own extraction rules with every capacitance scaled by 1.12 (its
SPEF's ``*C_UNIT 1.12 PF``), while the ECO balanced the pins on the nominal
extraction, where the long western branch is relatively faster. Timed by
the layout tool on sign-off's slow SPEF, the four pins read 2.225, 2.220,
2.159 and 2.192 ns; on the flow's, 2.145, 2.124, 2.099 and 2.136 ns. The
ECO's slow scene now reads a copy of the extraction with the capacitance
unit scaled so (commit 601b1f3). The pins were then balanced by driver
sizing alone, without pads.

4. Thin func setup
==================

With the new spare mix and the scaled balance, sign-off's setup fell to
+0.152 ns and the flat check's to +0.003 ns::

  FLAT WORST func setup 0.0032 u_pass_pipe.stage_valid[11]$_DFF_P_/Q
    u_error_store.u_flags.g_group[27].u_gate.u_cell/GATE slow_1p08V_125C

The path runs from the pass's valid bit through the flag group decode to a
clock-gate enable, and ends in a ``sg13g2_nand3_1`` that drives 112 fF with
a 1.5 ns slew. The flow read it +0.655 ns on its nominal extraction, so no
repair aimed at it. The routed ECO now repairs setup on the scaled slow
scene to 0.40 ns, with cells in place and the clock tree left alone
(commit 78b5c8f).

5. Figures
==========

The figures of the three builds are given in the following table. Setup and
hold are sign-off's (slow and fast corner) and the flat check's; the clock
figures are the flat clock report's at the slow corner.

==========================  ==============  ==============  ==============
figure                      first           spares, scaled  setup repair
                                            balance
==========================  ==============  ==============  ==============
top setup / hold (ns)       +0.419 / 0.137  +0.152 / 0.132  +0.738 / 0.132
flat func setup / hold      +0.287 / 0.087  +0.003 / 0.087  +0.602 / 0.087
lane clock pins (ns)        2.059 .. 2.122  2.055 .. 2.076  2.053 .. 2.076
lane pin spread (ns)        0.063 (miss)    0.021           0.023
insertion, skew (ns)        3.629, 0.513    3.732, 0.646    3.734, 0.648
spares                      1.41% (miss)    2.01%           2.01%
==========================  ==============  ==============  ==============

6. Continuous integration
=========================

``make ci`` on a clean clone of commit d8f6fd2 with an empty HOME gave ``ci:
4 passed, 0 failed`` in 13.6 minutes, with a development sign-off running
beside it. Its top part ran lock, design, bench, coverage, mutants (286 s)
and faults (45 of 45, 368 s) on ``xtc_top-r3``. The mutants check passed
with four survivors: 14, 19 and 102 as listed in run 007, and 105
(``u_lane1.bundle_valid_e3`` without reset), which loads 0 from a register
still in reset at the first edge, as survivor 107 of run 007 does.

7. Not run
==========

The third build was not signed off whole: only the parasitics, slack,
clocks and electrical checks ran on it, with the lane budgets, the clock
report and flat timing. Run 023 signs off the same commit from a clean
checkout.
