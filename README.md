# Crewel-XTC

Crewel-XTC is the upstream vectoring crosstalk canceller of a 4-port VDSL2 line
card, in IHP SG13G2 at 87.5 MHz. Each tone vector from the four port FFTs is
corrected with one row of a 4x4 complex coefficient matrix per victim line, and
the matrix adapts by sign-error LMS from the error signs that the demappers
return. The design has two levels: the top `xtc_top` and four instances of the
hardened lane partition `xtc_lane`, with 11 SRAM macros in all.

![top layout: four lanes along the north, the strip with the history SRAMs along the south](runs/xtc_top.png)

**Status: SIGNOFF PASS at both levels (run 010); not released.**
`make -k signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit 5f73c9d
(run 010, 126 minutes) gave SIGNOFF PASS for the lane `xtc_lane` (29 checks)
and for the top `xtc_top` (30 checks), and every own check of that commit
passed. The lane budget check added since (run 011) found the top's
`bc_valid` 6.332 and 6.540 ns after the lanes' mean clock at lanes 0 and 3,
against 6.0 ns. The top's flow now bounds its own part of every lane input
(commit d8c9345); on the rebuilt top (run 012) the budget check passes 33 of
33 (worst input 4.899 ns), flat timing and the clock report pass, and
sign-off's timing of the top passes (setup +1.252, hold +0.132 ns), but that
layout has no whole sign-off run yet. Release 1.0 (a whole sign-off and the
hand-off from a clean checkout) has not been run.

## Targets and results

The RTL is frozen at commit dfe2a59 (run 005). Each figure names the run that
produced it; the records are in `runs/`, with the run table in
`runs/runs.rst`. Run 010 is the closing run of record (commit 5f73c9d); run
009 (commit f77fef6) built the same layouts, byte for byte.

| target | specification | measured | run |
|---|---|---|---|
| core clock 11.428 ns, lane | setup and hold met, extracted, both corners | setup +0.628 ns, hold +0.127 ns (sign-off) | 010 |
| core clock 11.428 ns, top | setup and hold met, extracted, both corners | setup +1.250 ns, hold +0.138 ns (sign-off, lanes by their views) | 010 |
| lane port and clock budgets, each instance | inputs at most 6.0 ns after the lane mean, returns within 6.0 ns, clock pins 2.0 ns within 0.05 ns | met at every instance on the rebuilt top: inputs at most 4.899 ns, input minimum +0.078 ns, returns at most 3.534 ns, clock pins 2.082 to 2.098 ns (within 0.016 ns); run 011 on the run 010 layouts missed bc_valid at u_lane0 and u_lane3 (6.332, 6.540 ns) | 012 |
| flat setup and hold, both levels | met at both corners, both modes | func setup +0.664 ns, hold +0.108 ns; shift setup +3.333 ns, hold +0.108 ns (own script) | 010 |
| flat core-clock insertion | at most 5.1 ns | 3.574 ns slow, 1.587 ns fast | 010 |
| skew over flops and SRAM clock pins | at most 0.7 ns (aim 0.65 ns) | 0.557 ns slow, 0.320 ns fast | 010 |
| hold buffers | at most 10% of cell area | 4.11% flat (95,877 of 2,330,404 um2) | 010 |
| static IR drop, lane | 1.5% | 0.026% (20.95 mW on the workload) | 010 |
| static IR drop, top | 1.5% | 0.42% (113.94 mW on the workload) | 010 |
| latency | at most 14 cycles | 11 cycles in every bench run | 010 |
| symbol_cycles x M | at most 8,220 | 4,105 x 2 = 8,210 | 010 |
| lane multipliers M | 1 to 2 | 2 | 001, 010 |
| lane cells | planned 16,000, ceiling 32,000 | 18,809 (19,578 as sign-off counts them) | 001, 010 |
| top's own cells | planned 12,000, ceiling 24,000 | 16,840 (18,428 as sign-off counts them) | 001, 010 |
| lane starting utilisation | 52% | 52.10% at the floorplan (core 1,299.84 x 1,905.12 um) | 010 |
| lane die area | 2,544,000 to 2,545,400 um2 | 2,544,696 um2 (1,320.00 x 1,927.80 um) | 010 |
| top die area | 14,579,000 to 14,581,000 um2 | 14,580,000 um2 (5,400.00 x 2,700.00 um, 2:1, channels 29.76 um) | 010 |
| DRC and LVS, lane | clean | clean, with the kit's extra rules | 010 |
| DRC and LVS, top | clean | clean; the top's DRC leaves out the kit's extra rules, as a release run over 10,000 cells does | 010 |
| coverage, mutants, gate level | 90% lines and branches; 26 of 30, 14 of 20 | pass at both levels; 24 of 24 gate-level runs at each level | 010 |

The top's DRC runs the kit's main rules only (`[decks] extra_rules = false`
in `signoff/xtc_top.toml`), as a release run of a design over 10,000 cells
does; the lane's DRC runs the main and the extra rules, so every lane
instance inside the top has passed the extra rules on its own.

## Building

The flow runs from this checkout and the installed tools. The tools, their
versions and which one runs each step are in `tools/README.rst`; the installed
sign-off command `signoff` is also required.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, lane flow through placement with equivalence and floorplan check, early constraint runs of both levels |
| `make synth-lane`, `make synth-top` | synthesis |
| `make place-lane`, `make place-top` | floorplan, macros, pins, grid, scan, placement |
| `make -k signoff` | every level from a clean checkout to GDS, then sign-off and the project's own checks; `SIGNOFF_FLAGS=--record` makes the sign-off runs those of record, which write `runs/signoff.csv` |
| `make pin-orders` | the signal pin order of each level for the hand-off |
| `make handoff` | every hand-off view of both levels from the routed databases into `build/handoff/`, with a manifest |
| `make budgets`, `make clock-report` | the lane's port and clock budgets at each instance, and the flat clock arrivals by group |
| `make views-check` | the hand-off views of each level agree on their pins, each timing view is of its own corner, and each reads back into the timer |
| `make xsim`, `make scan-sim` | four-state run with the SRAMs unknown, and a scan shift through all 13 chains |

`build/` holds every result and is never committed.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/` partition, `top/` top level |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage |
| `tools/` | tool commands, synthesis script and tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
