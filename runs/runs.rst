.. -----------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. -----------------------------------------------------------------------------

=========
Runs
=========

Each row is one run of the flow that decided something. Setup and hold are the
worst slacks at the slow and fast corner respectively, in ns (the rows "flat" give the figures across both levels); TNS is the total
negative setup slack. Run 009's first two top rows failed sign-off's timing
checks (electrical; then shift recovery, 24 endpoints short by 5.22 ns in
all) and were mended in the flow. Area is standard-cell area without macros. Slacks of runs 003 and 004 are read with extracted parasitics (003 by sign-off, 004 by the flow). A dash means
the stage did not produce the figure. Run 014's first row is the ECO stage's
own extraction of its second netlist, before the counters were formed as one
sum and the new cones were repaired.

===  ========  ================  ======  =====  ======  ========  ===  ==========  =========================
run  level     stage reached     WNS     TNS    hold    overflow  DRC  area (um2)  record
===  ========  ================  ======  =====  ======  ========  ===  ==========  =========================
001  xtc_lane  synthesis         -1.52   -      -       -         -    296,784     001_first_synthesis.rst
001  xtc_top   synthesis         -2.32   -      -       -         -    444,581     001_first_synthesis.rst
002  xtc_lane  legal placement   +0.53   0.00   -0.50   -         -    -           002_first_placement.rst
002  xtc_top   global placement  -       -      -       -         -    -           002_first_placement.rst
003  xtc_lane  GDS, sign-off     +0.612  0.00   +0.027  none      0    398,558     003_lane_first_route.rst
004  xtc_top   GDS (layout F)    +0.286  0.00   +0.080  none      0    699,083     004_top_first_route.rst
005  both      RTL freeze        -       -      -       -         -    -           005_rtl_freeze.rst
006  xtc_top   GDS (antennas)    +0.286  0.00   +0.080  none      0    -           006_top_antenna_skew.rst
008  both      flat, sign-off    +0.246  0.00   +0.004  none      0    -           008_top_signoff.rst
009  xtc_top   timing (fail)     +0.988  0.00   +0.127  none      -    -           009_clock_hold.rst
009  xtc_top   timing (fail)     -0.328  -5.22  -       none      -    -           009_clock_hold.rst
009  xtc_lane  timing, sign-off  +0.628  0.00   +0.127  none      -    402,075     009_clock_hold.rst
009  xtc_top   timing, sign-off  +1.250  0.00   +0.138  none      -    729,821     009_clock_hold.rst
009  both      flat, sign-off    +0.664  0.00   +0.108  none      -    -           009_clock_hold.rst
010  xtc_lane  whole, of record  +0.628  0.00   +0.127  none      0    402,075     010_closing_signoff.rst
010  xtc_top   whole, of record  +1.250  0.00   +0.138  none      0    729,821     010_closing_signoff.rst
010  both      flat, own checks  +0.664  0.00   +0.108  none      0    -           010_closing_signoff.rst
011  both      budgets (fail)    -       -      -       -         -    -           011_budgets.rst
012  xtc_top   timing, sign-off  +1.252  0.00   +0.132  none      -    730,320     012_lane_input_bounds.rst
012  both      flat, budgets     +0.664  0.00   +0.108  none      -    -           012_lane_input_bounds.rst
013  xtc_lane  release 1.0       +0.628  0.00   +0.127  none      0    402,075     013_release_1_0.rst
013  xtc_top   release 1.0       +1.252  0.00   +0.132  none      0    730,320     013_release_1_0.rst
013  both      flat, own checks  +0.664  0.00   +0.108  none      0    -           013_release_1_0.rst
014  ECO top   ECO 1, stage      -0.557  -11.0  +0.114  none      -    -           014_eco1.rst
014  ECO top   release 1.1       +1.260  0.00   +0.123  none      0    734,920     014_eco1.rst
014  both      flat, own checks  +0.664  0.00   +0.108  none      0    -           014_eco1.rst
015  xtc_lane  release 1.2       +0.628  0.00   +0.056  none      0    402,075     015_release_1_2.rst
015  xtc_top   1.0, rebuilt      +1.252  0.00   +0.132  none      0    730,320     015_release_1_2.rst
015  ECO top   1.1, rebuilt      +1.260  0.00   +0.123  none      0    734,915     015_release_1_2.rst
015  ECO top   release 1.2       +1.260  0.00   +0.105  none      0    734,925     015_release_1_2.rst
015  both      flat, own checks  +0.664  0.00   +0.078  none      0    -           015_release_1_2.rst
016  ECO top   1.2, release bar  +1.260  0.00   +0.105  none      0    734,920     016_release_1_2_bars.rst
017  all 1.x   rebuilt, frozen   -       -      -       -         -    -           017_release1_rebuild.rst
018  xtc_lane  2.0, record       +0.682  0.00   +0.121  none      0    408,173     018_release_2_0.rst
018  xtc_top   2.0, record       +0.967  0.00   +0.040  none      0    753,876     018_release_2_0.rst
018  both      flat (skew fail)  +0.698  0.00   +0.007  none      0    -           018_release_2_0.rst
019  xtc_lane  2.0, record       +0.663  0.00   +0.121  none      0    408,093     019_release_2_0.rst
019  xtc_top   2.0, record       +0.336  0.00   +0.099  none      0    753,910     019_release_2_0.rst
019  both      flat, own checks  +0.161  0.00   +0.098  none      0    -           019_release_2_0.rst
020  ECO top   3 trial, buffers  +0.450  0.00   +0.099  none      -    753,910     020_eco3_trials.rst
020  both      flat, buffers     +0.316  0.00   +0.098  none      -    -           020_eco3_trials.rst
021  xtc_lane  2.0 again         +0.663  0.00   +0.121  none      0    408,093     021_release_2_1.rst
021  xtc_top   2.0 again         +0.336  0.00   +0.099  none      0    753,910     021_release_2_1.rst
021  ECO top   2.1, record       +0.336  0.00   +0.099  none      0    753,910     021_release_2_1.rst
021  both      flat, own checks  +0.161  0.00   +0.098  none      0    -           021_release_2_1.rst
022  xtc_top   3.0 development   +0.419  0.00   +0.137  none      0    994,179     022_release_3_0_development.rst
022  both      flat, 2 misses    +0.287  0.00   +0.087  none      -    -           022_release_3_0_development.rst
022  xtc_top   3.0, setup ECO    +0.738  0.00   +0.132  none      -    996,153     022_release_3_0_development.rst
023  xtc_lane  3.0, record       +0.663  0.00   +0.121  none      0    408,093     023_release_3_0.rst
023  xtc_top   3.0, record       +0.738  0.00   +0.132  none      0    996,153     023_release_3_0.rst
023  both      flat, own checks  +0.602  0.00   +0.087  none      0    -           023_release_3_0.rst
===  ========  ================  ======  =====  ======  ========  ===  ==========  =========================
