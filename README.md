# Crewel-XTC

Crewel-XTC is the upstream vectoring crosstalk canceller of a 4-port VDSL2 line
card, in IHP SG13G2 at 87.5 MHz. Each tone vector from the four port FFTs is
corrected with one row of a 4x4 complex coefficient matrix per victim line, and
the matrix adapts by sign-error LMS from the error signs that the demappers
return. The design has two levels: the top `xtc_top` and four instances of the
hardened lane partition `xtc_lane`, with 11 SRAM macros in all.

![top layout of release 3.0: four lanes along the north, the strip with the history SRAMs along the south](runs/xtc_top_r3.png)

**Release 3.0: run 023, made at commit 78b5c8f, is the block to hand off.**
Release 3.0 mends three faults of release 2.1 in the RTL, and its top is
laid out again from that RTL. The lane is release 2.0's: its final DEF and
GDS equal run 019's (`make lane-compare`).

- **Every accepted return counts.** A return that the write buffer accepts
  sets its tone's sign-received flag at once, because the flag store takes
  a return's set and a pass's clear at the same edge, whatever the spacing
  of returns. Drops are counted in ERR_DROPPED and STATUS.drop_seen as
  before.
- **Port map per tone.** Each tone has a map flag. The first pass of each
  tone under a changed map makes no update, also where the tone was absent
  from the first symbol under the new map, so no update pairs a vector or
  signs of one map with a pass under another.
- **Ring answer kept through a core reset.** The core's answer has no
  reset, so a refused access never ends DONE: a core reset just after the
  answer leaves the answer that the ring side takes unchanged, and
  otherwise the access ends ERROR.
- **Version 0x05.** The ID register reads 0x5854_4305. STATUS.drop_seen,
  which release 2.1 added by a metal-only fix, is part of the RTL.

Each mend has a bench case that fails on release 2.1 and passes on 3.0
(`sign_flags`, `map_tones` and `map_skew`, and a reset sweep in the resets
run), and planted faults that the sign-off catches. Latency (11 cycles),
input rate, drop counts and the other figures of the documents are
unchanged. The top misses its cell ceiling: its own logic is 28,405 cells
(32,121 synthesised, sign-off's count) against the locked 24,000, mostly
because of the 2,048 map flags and the flag arrays' second write port.

Sign-off results of run 023, from a clean checkout with an empty build
folder (82 minutes, exit 0):

- SIGNOFF PASS for `xtc_lane-r2` (29 checks) and `xtc_top-r3` (31 checks),
  in the functional, shift and scan capture modes. The top's faults check
  caught all 47 planted faults: the counters', the drop flag's and those of
  the three mends.
- Every own check passes on the record build: flat timing (func +0.602 /
  +0.087 ns), the clock report (skew 0.648 ns against 0.7 ns), every lane
  budget (pin spread 0.023 ns), spares, straps, scan, pins and the rest;
  the lane's final DEF and GDS equal run 019's.
- Under the release bars, on the record build: SIGNOFF PASS for
  `xtc_lane-r2` (30 checks, record 18 of 18) and `xtc_top-r3` (32 checks,
  record 19 of 19, faults 47 of 47).

- Record: `runs/023_release_3_0.rst`; development: `runs/022_release_3_0_development.rst`.
- Open items: the integration notes, section 9.2. The first is the top's
  size, over its ceiling.

**Release 2.1: run 021, made at commit ddee78d.** Release 2.0's top with
ECO 3, a fix in the metal and via layers alone: STATUS.drop_seen and
version 0x04 (0x5854_4304), with six spare cells rewired and 20 nets routed
again. It gave SIGNOFF PASS for `xtc_top-eco3` (32 checks, 33 under the
release bars) with its frozen check against release 2.0. ECO 3's patch, make
include, scripts, sign-off configuration and faults stay in the tree
(`eco/`, `flow/eco3*.tcl`, `flow/eco_route.tcl`, `signoff/xtc_top_eco3.toml`,
`tests/faults/eco3/`) but outside this build and CI. They run at commit
dba962b, where `make -k signoff` rebuilds release 2.0, checks it against run
019's sums and makes ECO 3 on it. The record is `runs/021_release_2_1.rst`.

**Release 2.0: run 019, made at commit 02adf26.** Release 2.0 keeps release
1.2's function, outline, pins and pin order. Both levels are laid out again
from the RTL, with spare cells and version straps for metal-only fixes. On
the record run it gave SIGNOFF PASS for `xtc_lane-r2` (29 checks) and
`xtc_top-r2` (31 checks) in the three modes, and again under the release
bars (30 and 32 checks); every own check passed. Release 2.0 contains:

- **ECO 1 in the RTL.** The writable event counters are in the RTL.
- **Version straps.** The ID register reads 0x5854_4303. Each bit of its
  version byte comes from its own strap cell, with a tie cell of the other
  value beside it.
- **Spare clusters.** They stand on a grid at both levels. Each holds
  inverters, buffers, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, a hold delay
  cell, an antenna diode and a scan flip-flop.
  - Lane: 28 clusters and 504 cells, 1.92% of its placed cells. Every logic
    cell is within 216.5 um of a full cluster.
  - Top: 51 clusters and 715 cells, 1.84%, 221.1 um.
- **Port buffering.** The flow buffers every non-clock input at the port,
  `scan_en` and `test_mode` included, so release 2.0 needs no ECO 2.

Release 2.0 builds as it was released at commit dba962b (`make
release2-compare` there checks its final DEFs and GDS files against run
019's). Its lane is release 3.0's lane. Its record is
`runs/019_release_2_0.rst`.

![spare clusters of the lane (left) and of release 3.0's top strip (right)](runs/xtc_lane_r2_spares.png)
![](runs/xtc_top_r3_spares.png)

**Release 1.2: commit c63a10f (runs 015 and 016).** Release 1.1's top with
ECO 2 (one buffer on the scan enable), made on release 1.1's routed top
database, with release 1.0's lanes, signed off in the functional, shift and
scan capture modes: SIGNOFF PASS for `xtc_top-eco2` (31 checks, the frozen
check against release 1.1 included) and for `xtc_lane` (29 checks), from a
clean checkout with an empty build folder (run 015). Under the release bars
the lane passed (30 checks, record 18 of 18, run 015) and so did ECO 2's top
(32 checks, record 19 of 19, run 016), so release 1.2's release check is
complete. The record is `runs/015_release_1_2.rst`.

**Release 1.1: commit e4900d9 (run 014).** Release 1.0's top with ECO 1
(writable event counters, ID version 2), made on release 1.0's routed top
database, with release 1.0's lanes: SIGNOFF PASS for `xtc_top-eco1` (31
checks, the frozen check against release 1.0 included; 32 under the release
bars). The ECO added 578 cells, removed 151, moved and resized none and
rerouted 1,229 nets. The record is `runs/014_eco1.rst`.

**Release 1.0: commit 8cf9a25 (run 013).** SIGNOFF PASS for the lane
`xtc_lane` (29 checks) and the top `xtc_top` (30 checks), on the record run
and again under the release bars, in the functional and shift modes.

Releases 1.0 to 1.2 build from a copy of their sources as released, in
`release1/` with their tool commands in `tools/release1/`, into `build/r1`
(`release1/README.rst`). `make release1-layouts release1-compare
release1-frozen` rebuilds their four layouts, compares the final DEFs with
run 015's sums and runs both ECOs' frozen checks (run 017: all four DEFs
byte-identical, frozen 7 of 7 and 6 of 6). `make signoff-release1` signs
them off with their own checks, and `make -C release1 TARGET` runs any
other target they were released with (`handoff-eco2`, for example).

| views | release 1.0 | release 1.1 | release 1.2 | release 2.0 | release 2.1 | release 3.0 |
|---|---|---|---|---|---|---|
| top (GDS, LEF, netlist, Liberty, SPEF, SDC, pin order) | `make -C release1 handoff` | `make -C release1 handoff-eco1` | `make -C release1 handoff-eco2` | `make handoff` at commit dba962b | `make handoff-eco3` at commit dba962b | `make handoff`, `build/handoff/xtc_top/` |
| lane | release 1.0's, `build/r1/handoff/xtc_lane/` | release 1.0's | release 1.0's | new | release 2.0's | release 2.0's, `build/handoff/xtc_lane/` |
| ID register | 0x5854_4301 | 0x5854_4302 | 0x5854_4302 | 0x5854_4303 | 0x5854_4304 | 0x5854_4305 |
| modes signed off | func, shift | func, shift | func, shift, capture | func, shift, capture | func, shift, capture | func, shift, capture |
| spare cells | none | none | none | both levels | 6 of the top's used | both levels, the top's with five kinds doubled |

## Targets and results

Each figure names the run that produced it; the records are in `runs/`, with
the run table in `runs/runs.rst`. The figures of releases 1.0 to 2.0 are
in their records and in the integration notes, section 9.2.

| target | specification | release 3.0 (run 023) | release 2.1 (run 021) |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS in func, shift and capture | PASS, 29 checks (30 under the release bars); setup +0.663 ns, hold +0.121 ns; release 2.0's lane | PASS, 29 checks; the same figures |
| sign-off, top | SIGNOFF PASS in func, shift and capture, lanes by their views | PASS, 31 checks (32 under the release bars); setup +0.738 ns, hold +0.132 ns; faults 47 of 47 | PASS, 32 checks; setup +0.336 ns, hold +0.099 ns; drop flag faults 13 of 13 |
| flat timing, three modes | met at both corners | func +0.602 / +0.087 ns, shift and capture +1.318 / +0.087 ns | func +0.161 / +0.098 ns, shift and capture +2.114 / +0.098 ns |
| flat core-clock insertion | at most 5.1 ns | 3.734 ns slow, 1.635 ns fast | 3.714 ns slow, 1.630 ns fast |
| skew over flops and SRAM clock pins | at most 0.7 ns | 0.648 ns slow, 0.342 ns fast | 0.616 ns slow, 0.340 ns fast |
| lane clock budgets, each instance | pins 1.85 to 2.15 ns, lane latency 1.35 to 1.65 ns, pin spread at most 0.05 ns | pins 2.053 to 2.076 ns, latency 1.417 to 1.433 ns, pin spread 0.023 ns | pins 2.024 to 2.074 ns, latency 1.417 to 1.434 ns, pin spread 0.050 ns |
| lane port budgets | inputs at most 6.0 ns, returns within 6.0 ns | inputs at most 5.159 ns, returns at most 2.287 ns | inputs at most 5.239 ns, returns at most 3.117 ns |
| hold buffers | at most 10% of cell area | 4.03% | 4.48% |
| static IR drop | 3% per rail, 1.5% for each level | top 0.38% (4.6 mV), lane 0.02% (0.24 mV) | within 1.5% at each level (sign-off's ir check) |
| lane starting utilisation | 52% | 52.10% at the floorplan (`make floorplan-checks`) | the same lane |
| top outline | 2:1, long edge south, channels of at most 30 um | 5,400 x 2,700 um, aspect 2.000, channels 29.76 um | the same |
| spare cells | 1.5% to 3% of placed cells, every logic cell within 250 um of a full cluster | lane 1.92%, 216.5 um; top 1,101 of 54,863 cells, 2.01%, 220.8 um | 6 of the top's used; 709 unused, 1.83%; farthest logic cell 315.6 um from a full cluster |
| version straps | each bit read from its own strap; the next version by moving connections | 8 of 8, reading 0x05; the 0x06 copy is equivalent to the RTL at 0x06 | 8 of 8, reading 0x04 |
| pins | outline, pins and pin order as release 1.2 | equal (1,470 lines) | equal (1,470 lines) |
| scan | chains with the spares, shift and capture | 13 chains, 20,984 flip-flops; SCAN PASS, CAPTURE PASS | 13 chains, 18,934 flip-flops; SCAN PASS, CAPTURE PASS |
| power | - | top 115.52 mW, lane 21.06 mW | top 115.49 mW |
| top cells, own logic | at most 24,000 (locked ceiling) | 28,405 counted, 32,121 synthesised (sign-off's count); **missed** | 18,795 synthesised (sign-off's count); met |
| lane cells | at most 32,000 (locked ceiling) | 18,809 counted, 19,578 synthesised; met (release 2.0's lane) | the same lane |
| latency, symbol_cycles x M | at most 14 cycles, at most 8,220 | 11 cycles, 4,105 x 2 = 8,210 | 11 cycles, 8,210 |

The top's DRC runs the kit's main rules only (`[decks] extra_rules = false`
in `signoff/xtc_top_r3.toml`), as a release run of a design over 10,000 cells
does; the lane's DRC runs the main and the extra rules, so every lane
instance inside the top has passed the extra rules on its own.

## Building

The flow runs from this checkout and the installed tools. The tools, their
versions and which one runs each step are in `tools/README.rst`; the installed
sign-off command `signoff` is also required.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage, mutants and planted faults of the top (`xtc_top-r3`), the lane flow through placement with equivalence and floorplan check, the spare report of both placed levels, early constraint runs of both levels, and the lock, design and bench checks of releases 1.0 to 1.2 |
| `make synth-lane`, `make synth-top` | synthesis |
| `make place-lane`, `make place-top` | floorplan with version straps, macros, pins, grid, scan, global placement, spare cells, chains, legal placement |
| `make -k signoff` | both levels from a clean checkout to GDS, their sign-off (`xtc_lane-r2`, `xtc_top-r3`) and the project's own checks; `SIGNOFF_FLAGS=--record` makes the sign-off runs those of record, which write `runs/signoff.csv` |
| `make release-check` | both sign-offs again under the release bars (`--release`), comparing each figure with that record |
| `make handoff` | every hand-off view of both levels from the routed databases into `build/handoff/`, with a manifest |
| `make lane-compare` | the lane's final DEF and GDS against run 019's sums (release 2.0's lane) |
| `make strap-check`, `make strap-trial` | each version bit of the final top netlist read from its own strap; the straps moved to 0x06 in a copy and proven equal to the RTL at 0x06 |
| `make spare-report` | spares by type, their share and clusters, and the farthest logic cell from a full cluster, on both final DEFs |
| `make pin-compare` | outline, pins and pin order of both hand-off LEFs and pin orders against release 1.2's |
| `make scan-sim`, `make scan-capture` | a shift through all 13 chains, and a capture of each clock domain on the top's final netlist against a preset reference |
| `make xsim`, `make counter-saturation` | four-state runs with the SRAMs unknown, and the register file's counters through saturation |
| `make budgets`, `make clock-report`, `make flat-timing`, `make views-check`, `make hold-area`, `make floorplan-checks` | the project's own checks of the hand-off set and layouts |
| `make own-check-faults` | every own check on a bad input, each of which must fail |
| `make release1-layouts`, `make signoff-release1` | releases 1.0 to 1.2 rebuilt as released into `build/r1`, and signed off with their own checks |

Releases 2.0 and 2.1 and ECO 3 build at commit dba962b, with the targets
that its README gives (`make release2-compare`, `make eco3`, `make
signoff-eco3`, `make handoff-eco3` and the rest).

`build/` holds every result and is never committed.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/` partition, `top/` top level |
| `tb/` | self-checking top-level testbench, and the register file's own bench in `tb/unit/` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage; `eco3*.tcl` and `eco_route.tcl` are ECO 3's, run at commit dba962b |
| `tools/` | tool commands, synthesis script and tool notes; `tools/release1/` for releases 1.0 to 1.2 |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the lane and of release 3.0's top, locked limits and open items; `xtc_top_eco3.toml` is ECO 3's |
| `eco/` | ECO 3's patch and make include and run 019's final DEF and GDS sums, run at commit dba962b |
| `release1/` | releases 1.0 to 1.2 as released, with ECO 1's patch and faults |
| `tests/` | generated test cases and own checks' bad inputs in `cases/`; planted faults in `faults/`: the counters' (`r2/`), the drop flag's (`eco3/`) and those of release 3.0's mends (`r3/`) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
