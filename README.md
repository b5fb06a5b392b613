# Crewel-XTC

Crewel-XTC is the upstream vectoring crosstalk canceller of a 4-port VDSL2 line
card, in IHP SG13G2 at 87.5 MHz. Each tone vector from the four port FFTs is
corrected with one row of a 4x4 complex coefficient matrix per victim line, and
the matrix adapts by sign-error LMS from the error signs that the demappers
return. The design has two levels: the top `xtc_top` and four instances of the
hardened lane partition `xtc_lane`, with 11 SRAM macros in all.

![lane layout](runs/xtc_lane.png)

**Status: not signed off.** No level has a SIGNOFF PASS yet; the open items
stand in `signoff/pending` and in the table below.

## Targets and results

Each figure names the run that produced it (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 11.428 ns (87.5 MHz) | lane +0.53 ns setup at placement, ideal clock | 002 |
| latency | at most 14 cycles | 11 cycles in every bench run | bench, CI |
| symbol_cycles x M | at most 8,220 | 4,105 x 2 = 8,210 | bench, CI |
| lane multipliers M | 1 to 2 | 2 | 001 |
| lane cells | about 16,000 (ceiling 32,000) | 18,809 | 001 |
| top's own cells | about 12,000 (ceiling 24,000) | 16,840 | 001 |
| lane starting utilisation | 52% | 52.00% | 002 |
| top outline | 2:1, channels at most 30 um | 5,400 x 2,700 um, channels 29.76 um | 002 |
| flat insertion, core clock | at most 5.1 ns | not yet measured | |
| skew, both levels | at most 0.7 ns | not yet measured | |
| hold buffers | at most 10% of cell area | not yet measured | |
| static IR drop | 1.5% a level | not yet measured | |
| setup and hold, flat, extracted | met at both corners, both modes | not yet measured | |

## Building

The flow runs from this checkout and the installed tools. The tools, their
versions and which one runs each step are in `tools/README.rst`; the installed
sign-off command `signoff` is also required.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, lane flow through placement with equivalence and floorplan check, early constraint runs of both levels |
| `make synth-lane`, `make synth-top` | synthesis |
| `make place-lane`, `make place-top` | floorplan, macros, pins, grid, scan, placement |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project's own checks |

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
