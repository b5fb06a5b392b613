.. -----------------------------------------------------------------------------
.. 011_budgets.rst : lane budgets and flat clock table on the closing layouts
.. -----------------------------------------------------------------------------

==============================================================
Run 011: lane budgets and the flat clock table, run 010 layouts
==============================================================

Two own checks were added after run 010 and run on its layouts and sign-off
parasitics (the build of that run, unchanged): the clock report now writes the
arrival of every sink at both corners to ``build/clock_report/arrivals.csv``
and a summary by group, and ``scripts/check_budgets.tcl`` (``make budgets``)
checks the lane's port and clock budgets at each of the four instances. The
budget check was seen failing on an impossible budget and on a missing budget
file (``tests/cases/bad_budgets``).

1. Flat clock table
===================

Summary by group, in ns, flat and without derates (``CLOCK PASS``, the same
figures as run 010)::

  group                                         count  slow_min slow_mean  slow_max  fast_min fast_mean  fast_max
  flops top                                      6788     3.253     3.378     3.512     1.386     1.449     1.559
  flops u_lane0                                  2956     3.404     3.502     3.562     1.482     1.528     1.552
  flops u_lane1                                  2956     3.412     3.510     3.570     1.517     1.564     1.587
  flops u_lane2                                  2956     3.415     3.514     3.574     1.496     1.543     1.566
  flops u_lane3                                  2956     3.393     3.492     3.551     1.477     1.524     1.546
  lane pin u_lane0/core_clk                         1     2.083     2.083     2.083     0.918     0.918     0.918
  lane pin u_lane1/core_clk                         1     2.084     2.084     2.084     0.951     0.951     0.951
  lane pin u_lane2/core_clk                         1     2.068     2.068     2.068     0.925     0.925     0.925
  lane pin u_lane3/core_clk                         1     2.065     2.065     2.065     0.911     0.911     0.911
  sram u_error_store.u_sram.u_macro                 1     3.093     3.093     3.093     1.275     1.275     1.275
  sram u_history.g_sram[0].u_sram.u_macro           1     3.016     3.016     3.016     1.267     1.267     1.267
  sram u_history.g_sram[1].u_sram.u_macro           1     3.030     3.030     3.030     1.279     1.279     1.279
  sram u_lane0/u_bank0.u_macro                      1     3.383     3.383     3.383     1.480     1.480     1.480
  sram u_lane0/u_bank1.u_macro                      1     3.373     3.373     3.373     1.495     1.495     1.495
  sram u_lane1/u_bank0.u_macro                      1     3.391     3.391     3.391     1.516     1.516     1.516
  sram u_lane1/u_bank1.u_macro                      1     3.381     3.381     3.381     1.531     1.531     1.531
  sram u_lane2/u_bank0.u_macro                      1     3.394     3.394     3.394     1.495     1.495     1.495
  sram u_lane2/u_bank1.u_macro                      1     3.384     3.384     3.384     1.510     1.510     1.510
  sram u_lane3/u_bank0.u_macro                      1     3.372     3.372     3.372     1.475     1.475     1.475
  sram u_lane3/u_bank1.u_macro                      1     3.362     3.362     3.362     1.490     1.490     1.490
  
  corner             flops  srams      min     mean      max     skew
  slow_1p08V_125C    18612     11    3.016    3.458    3.574    0.557
  fast_1p32V_m40C    18612     11    1.267    1.507    1.587    0.320
  limits: insertion 5.1 ns, skew 0.7 ns

2. Lane budgets
===============

Every budget holds but one. At the slow corner ``bc_valid`` reaches lane 0's
input buffer 6.332 ns and lane 3's 6.540 ns after that lane's mean flip-flop
clock, against the lane's input budget of 6.0 ns (``BUDGET FAIL 2 misses``).
The broadcast station drives the net through a chain of 15 small repair
buffers, each with about six loads, and the two outer lanes sit at its end.
Flat setup on the path still holds +3.32 ns, because the lanes' own part of
it is short, so the design meets timing, but the budget that every lane
instance was signed off against is broken. The top's flow repairs against
the lanes' timing views and has no bound on its own part of a lane input,
which is the cause; the fix (a bound on the top's part in the top's flow, and
a buffer tree for the net) needs a new top layout and its sign-off.

Lines from the report::

  BUDGET ROW u_lane0 input_max     slow_1p08V_125C     6.332 <= 6.0           miss u_lane0/bc_valid
  BUDGET ROW u_lane3 input_max     slow_1p08V_125C     6.540 <= 6.0           miss u_lane3/bc_valid
  BUDGET ROW u_lane1 input_max     slow_1p08V_125C     4.875 <= 6.0           pass u_lane1/bc_upd_data[119]
  BUDGET ROW u_lane0 input_min     fast_1p32V_m40C     0.113 >= 0.0           pass u_lane0/bc_coef_wdata[27]
  BUDGET ROW u_lane3 output_max    slow_1p08V_125C     2.784 <= 6.0           pass u_lane3/rt_skip->u_return.skip_pulse[3]$_DFF_PP0_/D
  BUDGET ROW u_lane0 output_min    fast_1p32V_m40C     0.159 >= 0.0           pass u_lane0/rt_data[15]->u_return.g_lane[0].data_q[15]$_DFF_P_/D
  BUDGET ROW all     pin_spread    slow_1p08V_125C     0.019 <= 0.05          pass four lane clock pins
  BUDGET FAIL 2 misses or runs that did not finish, 33 budgets read

The clock budgets hold at every instance: lane clock pins 2.065 to 2.084 ns
(2.0 +/- 0.15 ns, the four within 0.019 ns against 0.05 ns), lane tree
latency 1.419 to 1.446 ns (1.50 +/- 0.15 ns), lane flip-flop means 3.492 to
3.514 ns (3.5 +/- 0.15 ns). These tolerances are the check's own, derived from
the flip-flop window of the specification's clock tree table.

The miss stands in ``signoff/pending`` as ``budgets``, and ``make -k signoff``
now ends non-zero on it.
