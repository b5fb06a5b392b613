# Crewel-XTC

Crewel-XTC is the upstream vectoring crosstalk canceller of a 4-port VDSL2 line
card, in IHP SG13G2 at 87.5 MHz. Each tone vector from the four port FFTs is
corrected with one row of a 4x4 complex coefficient matrix per victim line, and
the matrix adapts by sign-error LMS from the error signs that the demappers
return. The design has two levels: the top `xtc_top` and four instances of the
hardened lane partition `xtc_lane`, with 11 SRAM macros in all.

![top layout of release 1.2: four lanes along the north, the strip with the history SRAMs along the south](runs/xtc_top_eco2.png)

**Release 1.2: commit c63a10f (run 015). Release 1.1's top with ECO 2 (one buffer on the scan enable), made on release 1.1's routed top database, with release 1.0's lanes, signed off in the functional, shift and scan capture modes: SIGNOFF PASS for `xtc_top-eco2` (31 checks, the frozen check against release 1.1 included) and for `xtc_lane` (29 checks, now with capture), from a clean checkout with an empty build folder.**
The capture mode has its own constraints at both levels
(`constraints/*.capture.sdc`) and its protocol is in the integration notes,
section 7. Timing capture on release 1.1's top found its `scan_en` port
reaching one flip-flop's scan enable without a buffer, so ECO 2
(`flow/eco2.tcl`) adds one sg13g2_buf_2 there: 1 cell added, none removed or
moved, 2 nets rerouted (sign-off's frozen check against release 1.1). Run 015
ran `make -k signoff SIGNOFF_FLAGS=--record` from a clean checkout with an
empty build folder, which rebuilt and signed off releases 1.0, 1.1 and 1.2
in turn (254 minutes, every own check passing); the later commits on main
add checks and records and change no layout, constraint or configuration of
release 1.2. The lane's sign-off under the release bars passed again (30 checks,
record 18 of 18); ECO 2's under the release bars has not been run, so `make
release-check` is not complete for release 1.2. The record is
`runs/015_release_1_2.rst`, and what was not run is listed there and in the
integration notes, section 9.2.

**Release 1.1: commit e4900d9 (run 014). Release 1.0's top with ECO 1 (writable event counters, ID version 2), made on release 1.0's routed top database, with release 1.0's lanes: SIGNOFF PASS for `xtc_top-eco1` (31 checks, the frozen check against release 1.0 included; 32 under the release bars, whose record check finds 19 of 19 figures equal).**
The ECO is `eco/eco1.patch` (RTL, testbench, model and cases), applied by
make to a copy of the tree, and the layout stages `flow/eco1.tcl` on the
released routed top. Run 014 ran `make signoff-eco1 SIGNOFF_FLAGS=--record`,
the ECO's own checks and `make handoff-eco1` on release 1.0's build, then the
ECO's sign-off again under `--release`. The ECO added 578 cells, removed 151,
moved and resized none and rerouted 1,229 nets (sign-off's frozen check).
The record is `runs/014_eco1.rst`, and what was not run for this release is
listed there and in the integration notes, section 9.2.

**Release 1.0: commit 8cf9a25 (run 013).** Both levels are signed off:
SIGNOFF PASS for the lane `xtc_lane` (29 checks) and the top `xtc_top` (30
checks), on the record run and again under the release bars. `make -k
signoff` still rebuilds release 1.0 from its sources, then release 1.1's ECO
on it. Run 013 ran `make -k signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit 8cf9a25 (124 minutes), `make handoff` and `make
release-check`. Nothing stands in `signoff/pending`. Still open: no
chip-level floorplan has read the top's abstract (the views pass the
project's own view check only); the rest are listed in the integration
notes, section 9.2 (`doc/integration.rst`). Releases 1.0 and 1.1 are signed
off in the functional and shift modes only.

| views | release 1.0 | release 1.1 | release 1.2 |
|---|---|---|---|
| top (GDS, LEF, netlist, Liberty, SPEF, SDC, pin order) | `make handoff`, `build/handoff/xtc_top/` | `make handoff-eco1`, `build/handoff_eco1/xtc_top/` | `make handoff-eco2`, `build/handoff_eco2/xtc_top/` |
| lane (the same in all) | `build/handoff/xtc_lane/` | copies in `build/handoff_eco1/xtc_lane/` | copies in `build/handoff_eco2/xtc_lane/` |
| ID register | 0x5854_4301 | 0x5854_4302 | 0x5854_4302 |
| modes signed off | func, shift | func, shift | func, shift, capture |

Every hand-off set carries the capture constraints of both levels
(`L.capture.sdc`), but only release 1.2's top is signed off with them.

## Targets and results

The RTL is frozen at commit dfe2a59 (run 005), and release 1.1 changes it only
by the patch in `eco/`; release 1.2 changes no RTL. Each figure names the run that produced it; the records are in `runs/`, with the run table in
`runs/runs.rst`. Run 013 is the release run (commit 8cf9a25); its lane is the
same layout as runs 009 and 010, byte for byte, and its top the same as run
012's.

| target | specification | measured | run |
|---|---|---|---|
| release 1.2 top (ECO 2), capture | SIGNOFF PASS in func, shift and capture, frozen against release 1.1 | capture setup +2.792 ns, hold +0.105 ns; func +1.260 / +0.123 ns; 1 cell added (at most 3), none removed, moved or resized, 2 nets rerouted (at most 20) | 015 |
| lane, capture | SIGNOFF PASS in capture | capture setup +3.302 ns, hold +0.056 ns (`scan_en` against a zero outside delay at the lane pin) | 015 |
| flat timing, three modes | met at both corners | capture setup +2.745 ns, hold +0.078 ns; func +0.664 / +0.108 ns (own script, release 1.2's hand-off set) | 015 |
| capture simulation | every flip-flop equal to a preset reference after a capture of each domain | CAPTURE PASS, 18,770 flip-flops in each capture, none unknown; an altered load fails | 015 |
| ECO 1's counter mutants | caught as faults | 24 of 24 (faults check of `xtc_top-eco1`), SKIPPED's saturation by the register file's own bench | 015 |
| release 1.1 top (ECO 1) | SIGNOFF PASS with the frozen check against release 1.0 | setup +1.260 ns, hold +0.123 ns; 578 cells added (at most 700), 151 removed (at most 300), none moved or resized, 1,229 nets rerouted (at most 2,000) | 014 |
| release 1.1 own checks | as release 1.0's | all pass: flat func +0.664 / +0.108 ns, insertion 3.603 ns, skew 0.579 ns, budgets 33 of 33 (worst input 4.910 ns), hold buffers 4.11% | 014 |
| core clock 11.428 ns, lane | setup and hold met, extracted, both corners | setup +0.628 ns, hold +0.127 ns (sign-off) | 013 |
| core clock 11.428 ns, top | setup and hold met, extracted, both corners | setup +1.252 ns, hold +0.132 ns (sign-off, lanes by their views) | 013 |
| lane port and clock budgets, each instance | inputs at most 6.0 ns after the lane mean, returns within 6.0 ns, clock pins 2.0 ns within 0.05 ns | met at every instance: inputs at most 4.899 ns, input minimum +0.078 ns, returns at most 3.534 ns, clock pins 2.082 to 2.098 ns (within 0.016 ns), 33 of 33 budgets (own script) | 013 |
| flat setup and hold, both levels | met at both corners, both modes | func setup +0.664 ns, hold +0.108 ns; shift setup +2.746 ns, hold +0.108 ns (own script) | 013 |
| flat core-clock insertion | at most 5.1 ns | 3.600 ns slow, 1.594 ns fast | 013 |
| skew over flops and SRAM clock pins | at most 0.7 ns (aim 0.65 ns) | 0.578 ns slow, 0.324 ns fast | 013 |
| hold buffers | at most 10% of cell area | 4.12% flat (95,956 of 2,331,373 um2) | 013 |
| static IR drop, lane | 1.5% | 0.026% (20.95 mW on the workload) | 013 |
| static IR drop, top | 1.5% | 0.38% (113.96 mW on the workload) | 013 |
| latency | at most 14 cycles | 11 cycles in every bench run | 013 |
| symbol_cycles x M | at most 8,220 | 4,105 x 2 = 8,210 | 013 |
| lane multipliers M | 1 to 2 | 2 | 013 |
| lane cells | planned 16,000, ceiling 32,000 | 18,809 (19,578 as sign-off counts them) | 013 |
| top's own cells | planned 12,000, ceiling 24,000 | 16,775 (18,428 as sign-off counts them) | 013 |
| lane starting utilisation | 52% | 52.10% at the floorplan (core 1,299.84 x 1,905.12 um) | 013 |
| lane die area | 2,544,000 to 2,545,400 um2 | 2,544,696 um2 (1,320.00 x 1,927.80 um) | 013 |
| top die area | 14,579,000 to 14,581,000 um2 | 14,580,000 um2 (5,400.00 x 2,700.00 um, 2:1, channels 29.76 um) | 013 |
| DRC and LVS, lane | clean | clean, with the kit's extra rules | 013 |
| DRC and LVS, top | clean | clean; the top's DRC leaves out the kit's extra rules, as a release run over 10,000 cells does | 013 |
| coverage, mutants, gate level | 90% lines and branches; 26 of 30, 14 of 20 | pass at both levels; 24 of 24 gate-level runs at each level | 013 |
| hand-off views | every view of both levels, one corner a timing view | 24 views with a manifest; pins agree, fast < typ < slow at every clocked output (own view check) | 013 |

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
| `make ci` | the test command: bench, coverage and mutants, lane flow through placement with equivalence and floorplan check, early constraint runs of both levels, and the ECO's bench on the patched copy |
| `make synth-lane`, `make synth-top` | synthesis |
| `make place-lane`, `make place-top` | floorplan, macros, pins, grid, scan, placement |
| `make -k signoff` | every level from a clean checkout to GDS, then sign-off and the project's own checks; `SIGNOFF_FLAGS=--record` makes the sign-off runs those of record, which write `runs/signoff.csv` |
| `make release-check` | the sign-offs of both release 1.0 levels and of both ECOs again under the release bars (`--release`), comparing each figure with that record |
| `make eco1`, `make signoff-eco1` | release 1.1's top: the patch applied to a copy of the tree, the ECO stages on release 1.0's routed top, GDS, and its sign-off |
| `make handoff-eco1`, `make own-checks-eco1` | release 1.1's hand-off set into `build/handoff_eco1/`, and the own checks on the ECO top with release 1.0's lanes |
| `make eco2`, `make signoff-eco2` | release 1.2's top: the ECO 2 stage on ECO 1's routed top, GDS, and its sign-off in the three modes |
| `make handoff-eco2`, `make own-checks-eco2` | release 1.2's hand-off set into `build/handoff_eco2/`, and the own checks on the ECO 2 top, the capture simulation included |
| `make scan-capture-eco2`, `make counter-saturation-eco1` | a capture of each clock domain on the ECO 2 top's final netlist against a preset reference; the register file's counters through saturation in a bench of their own |
| `make own-check-faults` | the own checks on bad inputs, each of which must fail: an unknown input, a cut chain, an altered capture load |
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
| `tb/` | self-checking top-level testbench, and the register file's own bench in `tb/unit/` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage |
| `tools/` | tool commands, synthesis script and tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `eco/` | the patch of ECO 1 (release 1.1) on the released design; ECO 2 (release 1.2) is a layout stage only, `flow/eco2.tcl` |
| `tests/` | generated test cases in `cases/`, and ECO 1's mutants as fault patches in `faults/eco1/` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
