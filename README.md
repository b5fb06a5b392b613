# Crewel-XTC

Crewel-XTC is the upstream vectoring crosstalk canceller of a 4-port VDSL2 line
card, in IHP SG13G2 at 87.5 MHz. Each tone vector from the four port FFTs is
corrected with one row of a 4x4 complex coefficient matrix per victim line, and
the matrix adapts by sign-error LMS from the error signs that the demappers
return. The design has two levels: the top `xtc_top` and four instances of the
hardened lane partition `xtc_lane`, with 11 SRAM macros in all.

![top layout: four lanes along the north, the strip with the history SRAMs along the south](runs/xtc_top.png)

**Status: not signed off.** No level has a SIGNOFF PASS yet; the open items
stand in `signoff/pending` and in the table below.

## Targets and results

The RTL is frozen at commit dfe2a59 (run 005). Each figure names the run that
produced it; the records are in `runs/`, with the run table in
`runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock 11.428 ns, lane | setup and hold met, extracted, both corners | setup +0.612 ns, hold +0.027 ns (sign-off) | 003 |
| core clock 11.428 ns, top | setup and hold met, extracted, both corners | setup +0.18 ns, hold +0.07 ns (sign-off, layout F) | 004 |
| flat setup and hold, both levels | met at both corners, both modes | setup +0.246 ns, hold +0.004 ns (own script) | 004 |
| flat core-clock insertion | at most 5.1 ns | 3.61 ns | 004 |
| skew over flops and SRAM clock pins | at most 0.7 ns | **0.737 ns, open** (0.575 ns in a trial ECO, not landed) | 004, 006 |
| hold buffers | at most 10% of cell area | 3.16% flat (top 7.0% of its own cells) | 004 |
| static IR drop, lane | 1.5% | 0.026% (20.9 mW, workload) | 003 |
| static IR drop, top | 1.5% | 0.32% (fed at both ends of every TopMetal2 strap) | 008 |
| latency | at most 14 cycles | 11 cycles in every bench run | CI |
| symbol_cycles x M | at most 8,220 | 4,105 x 2 = 8,210 | CI |
| lane multipliers M | 1 to 2 | 2 | 001 |
| lane cells | planned 16,000, ceiling 32,000 | 18,809 | 001 |
| top's own cells | planned 12,000, ceiling 24,000 | 16,840 | 001 |
| lane starting utilisation | 52% | 52.00% (core 1,299.84 x 1,905.12 um) | 002, 005 |
| top outline | 2:1, channels at most 30 um | 5,400 x 2,700 um, channels 29.76 um | 002, 005 |
| DRC and LVS, lane | clean | clean (862 rules, extra rules included), again on the current GDS | 003, 008 |
| DRC and LVS, top | clean | LVS clean but for the lane's proof, to be run again; DRC not judged (run stopped) | 008 |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass; top 27 of 30 and 18 of 20, lane 26 of 30 and 20 of 20 | CI |

The open items stand in `signoff/pending`.

## Building

The flow runs from this checkout and the installed tools. The tools, their
versions and which one runs each step are in `tools/README.rst`; the installed
sign-off command `signoff` is also required.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, lane flow through placement with equivalence and floorplan check, early constraint runs of both levels |
| `make synth-lane`, `make synth-top` | synthesis |
| `make place-lane`, `make place-top` | floorplan, macros, pins, grid, scan, placement |
| `make -k signoff` | every level from a clean checkout to GDS, then sign-off and the project's own checks |
| `make pin-orders` | the signal pin order of each level for the hand-off |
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
