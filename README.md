# Crewel-XTC

Crewel-XTC is the upstream vectoring crosstalk canceller of a 4-port VDSL2 line
card, in IHP SG13G2 at 87.5 MHz. Each tone vector from the four port FFTs is
corrected with one row of a 4x4 complex coefficient matrix per victim line, and
the matrix adapts by sign-error LMS from the error signs that the demappers
return. The design has two levels: the top `xtc_top` and four instances of the
hardened lane partition `xtc_lane`, with 11 SRAM macros in all.

![top layout of release 2.1: four lanes along the north, the strip with the history SRAMs along the south](runs/xtc_top_eco3.png)

**Release 2.1: run 021, made at commit ddee78d, is the block to hand off.**
Release 2.1 is release 2.0 with ECO 3, a fix made in the metal and via
layers alone on release 2.0's routed top, with its spare cells and version
straps. The lane and every base layer of the top are release 2.0's.

- **Drop flag.** STATUS bit 3, `drop_seen`, is set at every core clock edge
  that counts an ERR_DROPPED event and cleared by a write to ERR_DROPPED
  with data bit 31 set. Firmware polls STATUS, clears the flag, then reads
  and writes back the count, so no drop goes unreported. The RTL, model,
  bench cases, specification and interface text of the change are
  `eco/eco3.patch`, which make applies to a copy of the sources; `rtl/`
  stays release 2.0's.
- **Version 0x04.** The ID register reads 0x5854_4304: version bits 0 to 2
  moved to the other tie cell of their strap pairs.
- **Metal only.** Six spare cells were rewired and 20 nets routed again on
  Metal1 to Metal5, with every other wire held. No cell was added, removed,
  moved or resized, and no clock net was touched.

Sign-off results of run 021, from a clean checkout with an empty build
folder (181 minutes):

- SIGNOFF PASS for `xtc_top-eco3` (32 checks), in the three modes, with the
  frozen check against release 2.0's rebuilt top (base layers, clock tree,
  pins, pin order, outline and the top metals unchanged; 20 nets rerouted)
  and the drop flag's 13 mutants caught as faults.
- Release 2.0 rebuilt first, with final DEFs and GDS files equal to run
  019's, and signed off again: SIGNOFF PASS for `xtc_lane-r2` (29 checks)
  and `xtc_top-r2` (31 checks), with run 019's figures.
- Every own check of both releases passes on the record build, among them
  the proof of the changed netlist before routing and its refusal of the
  read term placed after the read qualifier.
- Under the release bars: `xtc_top-eco3` SIGNOFF PASS (33 checks, record 19 of 19,
  faults 13 of 13), `xtc_lane-r2` SIGNOFF PASS (30 checks, record 18 of 18)
  and `xtc_top-r2` SIGNOFF PASS (32 checks, record 19 of 19), on the record
  build.

Spare buffers on the top's worst func path raised its setup from +0.336 to
+0.450 ns at sign-off, but their new wires moved the flat skew and insertion
by 0.001 ns, so release 2.1 leaves them out (run 020), and the thin func
setup margin stays open.

- Record: `runs/021_release_2_1.rst`; trials: `runs/020_eco3_trials.rst`.
- What this first metal-only fix used and how long it took: the integration
  notes, section 10.6.
- Open items: the integration notes, section 9.2.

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

Release 2.0 builds from this checkout as it was released: `make
release2-compare` checks its final DEFs and GDS files against run 019's, and
`make -k signoff` signs it off before it makes ECO 3. Its record is
`runs/019_release_2_0.rst`.

![spare clusters of the 2.0 lane (left) and of the top's strip (right)](runs/xtc_lane_r2_spares.png)
![](runs/xtc_top_r2_spares.png)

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

| views | release 1.0 | release 1.1 | release 1.2 | release 2.0 | release 2.1 |
|---|---|---|---|---|---|
| top (GDS, LEF, netlist, Liberty, SPEF, SDC, pin order) | `make -C release1 handoff` | `make -C release1 handoff-eco1` | `make -C release1 handoff-eco2` | `make handoff`, `build/handoff/xtc_top/` | `make handoff-eco3`, `build/handoff_eco3/xtc_top/` |
| lane | release 1.0's, `build/r1/handoff/xtc_lane/` | release 1.0's | release 1.0's | new, `build/handoff/xtc_lane/` | release 2.0's |
| ID register | 0x5854_4301 | 0x5854_4302 | 0x5854_4302 | 0x5854_4303 | 0x5854_4304 |
| modes signed off | func, shift | func, shift | func, shift, capture | func, shift, capture | func, shift, capture |
| spare cells | none | none | none | both levels | 6 of the top's used | 6 of the top's used; 709 unused, 1.83%; farthest logic cell 315.6 um from a full cluster |

## Targets and results

Each figure names the run that produced it; the records are in `runs/`, with
the run table in `runs/runs.rst`. The figures of releases 1.0 to 1.2 are
in their records and in the integration notes, section 9.2.

| target | specification | release 2.0 (run 019) | release 2.1 (run 021) |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS in func, shift and capture | PASS, 29 checks; setup +0.663 ns, hold +0.121 ns | the lane of release 2.0, signed off again: PASS, 29 checks, the same figures |
| sign-off, top | SIGNOFF PASS in func, shift and capture, lanes by their views | PASS, 31 checks; setup +0.336 ns, hold +0.099 ns; counter faults 24 of 24 | PASS, 32 checks; setup +0.336 ns, hold +0.099 ns; drop flag faults 13 of 13; frozen: 20 nets rerouted, no cell moved or resized |
| flat timing, three modes | met at both corners | func +0.161 / +0.098 ns, shift and capture +2.114 / +0.098 ns | func +0.161 / +0.098 ns, shift and capture +2.114 / +0.098 ns |
| flat core-clock insertion | at most 5.1 ns | 3.714 ns slow, 1.630 ns fast | 3.714 ns slow, 1.630 ns fast |
| skew over flops and SRAM clock pins | at most 0.7 ns | 0.616 ns slow, 0.340 ns fast | 0.616 ns slow, 0.340 ns fast |
| lane clock budgets, each instance | pins 1.85 to 2.15 ns, lane latency 1.35 to 1.65 ns | pins 2.024 to 2.074 ns, latency 1.417 to 1.434 ns, pin spread 0.050 ns (limit 0.05) | as release 2.0, pin spread 0.050 ns |
| lane port budgets | inputs at most 6.0 ns, returns within 6.0 ns | inputs at most 5.239 ns, returns at most 3.117 ns | as release 2.0 |
| hold buffers | at most 10% of cell area | 4.48% | 4.48% |
| spare cells | 1.5% to 3% of placed cells, every logic cell within 250 um of a full cluster | lane 1.92%, 216.5 um; top 1.84%, 221.1 um | 6 of the top's used; 709 unused, 1.83%; farthest logic cell 315.6 um from a full cluster |
| version straps | each bit read from its own strap; 0x04 by moving connections | 8 of 8; the 0x04 copy is equivalent to the RTL at 0x04 | 8 of 8, reading 0x04 |
| pins | outline, pins and pin order as release 1.2 | equal (1,470 lines) | equal to release 2.0's (1,470 lines) |
| scan | chains with the spares, shift and capture | 13 chains, 18,934 flip-flops; SCAN PASS, CAPTURE PASS | the same 13 chains; SCAN PASS, CAPTURE PASS |
| power | - | lane 21.06 mW, top 115.49 mW (release 1.2: 20.95 and 114.02) | top 115.49 mW |
| latency, symbol_cycles x M | at most 14 cycles, at most 8,220 | 11 cycles, 4,105 x 2 = 8,210 | 11 cycles, 8,210 |

The top's DRC runs the kit's main rules only (`[decks] extra_rules = false`
in `signoff/xtc_top_r2.toml`), as a release run of a design over 10,000 cells
does; the lane's DRC runs the main and the extra rules, so every lane
instance inside the top has passed the extra rules on its own.

## Building

The flow runs from this checkout and the installed tools. The tools, their
versions and which one runs each step are in `tools/README.rst`; the installed
sign-off command `signoff` is also required.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, lane flow through placement with equivalence and floorplan check, the spare report of both placed levels, early constraint runs of both levels, the lock, design and bench checks of releases 1.0 to 1.2, and of ECO 3's patched copy, with the net splice's refusals |
| `make synth-lane`, `make synth-top` | synthesis |
| `make place-lane`, `make place-top` | floorplan with version straps, macros, pins, grid, scan, global placement, spare cells, chains, legal placement |
| `make -k signoff` | release 2.0: both levels from a clean checkout to GDS, their sign-off and the project's own checks; then release 2.1: ECO 3 on that top, its sign-off and own checks; `SIGNOFF_FLAGS=--record` makes the sign-off runs those of record, which write `runs/signoff.csv` |
| `make release-check` | the three sign-offs again under the release bars (`--release`), comparing each figure with that record |
| `make handoff`, `make handoff-eco3` | every hand-off view of both levels from the routed databases into `build/handoff/` (release 2.0) and `build/handoff_eco3/` (release 2.1), each with a manifest |
| `make release2-compare` | release 2.0's final DEFs and GDS files against run 019's sums, which the ECO stages also check first |
| `make eco3`, `make signoff-eco3`, `make own-checks-eco3` | ECO 3: the patched copy and its synthesis, the netlist change on release 2.0's routed top, its proof against the patched synthesis, the changed nets routed with every other wire held, final views and GDS; its sign-off; its own checks on the ECO top with release 2.0's lanes |
| `make strap-check`, `make strap-trial` | each version bit of the final top netlist read from its own strap; the straps moved to 0x04 in a copy and proven equal to the RTL at 0x04 |
| `make spare-report` | spares by type, their share and clusters, and the farthest logic cell from a full cluster, on both final DEFs |
| `make pin-compare` | outline, pins and pin order of both hand-off LEFs and pin orders against release 1.2's |
| `make scan-sim`, `make scan-capture` | a shift through all 13 chains, and a capture of each clock domain on the top's final netlist against a preset reference |
| `make xsim`, `make counter-saturation` | four-state runs with the SRAMs unknown, and the register file's counters through saturation |
| `make budgets`, `make clock-report`, `make flat-timing`, `make views-check`, `make hold-area`, `make floorplan-checks` | the project's own checks of the hand-off set and layouts |
| `make own-check-faults` | every own check on a bad input, each of which must fail, ECO 3's included (`eco3-check-faults`) |
| `make release1-layouts`, `make signoff-release1` | releases 1.0 to 1.2 rebuilt as released into `build/r1`, and signed off with their own checks |

`build/` holds every result and is never committed.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/` partition, `top/` top level |
| `tb/` | self-checking top-level testbench, and the register file's own bench in `tb/unit/` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage |
| `tools/` | tool commands, synthesis script and tool notes; `tools/release1/` for releases 1.0 to 1.2 |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of releases 2.0 and 2.1, locked limits and open items |
| `eco/` | ECO 3's patch and make include, and run 019's final DEF and GDS sums |
| `release1/` | releases 1.0 to 1.2 as released, with ECO 1's patch and faults |
| `tests/` | generated test cases and own checks' bad inputs in `cases/`, the counter mutants as fault patches in `faults/r2/` and the drop flag's in `faults/eco3/` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
