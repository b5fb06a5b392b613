.. -----------------------------------------------------------------------------
.. 014_eco1.rst : ECO 1 on release 1.0, and release 1.1
.. -----------------------------------------------------------------------------

=====================================
Run 014: ECO 1 and Release 1.1
=====================================

ECO 1 makes SKIPPED and ERR_DROPPED writable (a write subtracts its data,
floored at 0 and saturated at 0xFFFF) and moves the ID version from 1 to 2
(Crewel-XTC interface, sections 7.3 and 7.4). It is the first change made on
a released block, so release 1.0's RTL and scripts stay as they are and
``make signoff`` still rebuilds its databases. The change is the patch
``eco/eco1.patch`` (RTL, testbench, model and the generated ``counters``
case), which make applies to a copy of the tracked tree in
``build/eco1/src``, and the layout stages ``flow/eco1.tcl`` and
``flow/finish.tcl`` on release 1.0's routed top (``build/xtc_top/5_final.odb``).
The lanes are release 1.0's, GDS and views included.

The run used release 1.0's build of run 013 (a clean clone of 8cf9a25 whose
lane and top databases are byte-identical to what main builds), and ran on
2026-12-24 and 25, one sign-off at a time:

1. ``make signoff-eco1 SIGNOFF_FLAGS=--record`` (23:31 to 00:45, 74
   minutes): the patched copy, its synthesis, the ECO stages, fill, GDS,
   then ``signoff run signoff/xtc_top_eco1.toml --record -j 8``.
2. ``make handoff-eco1`` (24 views and a manifest) and ``make
   own-checks-eco1``.
3. ``make signoff-eco1 SIGNOFF_FLAGS=--release``: the ECO's sign-off again
   under the release bars, against the record of step 1.

1. How the ECO is built
=======================

No tool computes a functional patch, so the ECO brings the new synthesis's
logic into the routed database register by register. The patched RTL is
synthesized with the release's script and constraints. The 35 register
inputs whose next state the patch changes are named in the Makefile
(``ECO1_REGISTERS``: the 32 counter bits, the access error flag and read data
bits 0 and 1). ``scripts/eco_cones.py`` writes their fan-in cones from the new
netlist, back to flip-flops, macros and ports, whose names layout keeps: 451
cells over 575 nets, 124 of them leaves. Synthesis does not keep the
structure of unchanged logic from one run to the next (a structural compare
of the two netlists found 3,076 differing register inputs), so the list is
named, and the equivalence check of the final netlist against the new
synthesis shows that it is complete.

``flow/eco1.tcl`` then removes the fill, holds every start cell LOCKED, cuts
the 35 inputs from their old cones and sweeps every gate that drives nothing
after that (151 cells), creates the new cones with the leaves joined behind
the ports' input buffers, places each new cell at the mean of its placed
neighbours and legalises the new cells only. Slew and load repair may buffer
the leaf nets. Timing repair keeps to the new cones' nets, without cell moves,
with a setup margin of 0.30 ns and a hold margin of 0.05 ns. The touched nets
are routed again in an incremental session, and ``flow/finish.tcl`` fills
and writes the views.

Three causes were found and mended on the way, each judged at the ECO stage's
own extraction before a sign-off run:

- The first netlist of the counters put the address decode ahead of a
  17-bit add and an 18-bit subtract in series, and missed setup by 2.093 ns
  (``u_ring_bridge.host_address[4]`` to ``u_regs.dropped_count[3]``). The
  patch forms count + events - data as one sum of three terms from the held
  write data on every cycle and chooses it by the decoded write at the end.
  The same rule, with timing repair of the new cones, gave +1.421 ns on the
  worst path through them.
- The layout tool's timing repair moved eight start cells by one to seven
  sites (off sagging rails, along late paths, and a tie cell) although they
  were marked dont_touch; the frozen placement check failed with eight
  changes. Start cells are now LOCKED from the start of the ECO until it is
  routed, and repair runs without cell moves.
- With the release's hold margin of 0.15 ns, hold repair padded 15 scan
  paths in ``u_align`` that sign-off passed at +0.13 ns, and setup repair
  rebuilt a leaf net with inverter pairs, so that chain 3's link through
  ``u_ring_bridge.host_wdata[11]`` ran through two new inverters and the
  floorplan check's chain trace stopped after 251 flip-flops. The ECO's hold
  margin is now 0.05 ns and timing repair keeps to the new nets. Cells added
  fell from 597 to 578.

2. Verdicts
===========

Step 1, of record (``runs/xtc_top_eco1_signoff.txt`` holds the report)::

  SIGNOFF PASS xtc_top-eco1: 31 passed; not applicable: rebuilt, faults, record

Step 3, under the release bars::

  SIGNOFF PASS xtc_top-eco1: 32 passed; not applicable: rebuilt, faults

Under the release bars the check ``record`` runs as well (19 of 19 figures
equal to the record of step 1). The release run took 77 minutes (00:46 to
02:03), and every figure is the same in both steps.

The frozen check compares the final layout with release 1.0's DEF. Its
figures are given in the following table, with the bounds that the ECO's
configuration derives from the patch.

=================  ======  ======  ===================================================
figure             value   bound   derivation of the bound
=================  ======  ======  ===================================================
cells_added        578     700     451 cone cells, one buffer a leaf net (124), a
                                   quarter of the cone for setup and hold (113)
cells_removed      151     300     the release's synthesis gave the 35 inputs cones of
                                   282 cells, and only those that feed nothing else go
cells_resized      0       none
cells_moved        0       none    a moved start cell fails the placement item
nets_rerouted      1,229   2,000   575 cone nets, two for each repair cell, three for
                                   each removed cell
=================  ======  ======  ===================================================

The 151 removed cells (144 synthesis gates and 7 buffers of the release's
repair) are excepted in ``signoff/xtc_top_eco1.toml`` by the names that the
check prints, in two groups with their reasons. Ports, pins, pin order,
outline and clock tree show no change.

3. Before and after
===================

The figures of release 1.0's top (run 013) and of the ECO top are given in the
following table. Both sign-offs time the lanes by their views.

=============================  =====================  =====================
figure                         release 1.0 (run 013)  release 1.1 (run 014)
=============================  =====================  =====================
setup slack, slow              +1.252 ns              +1.260 ns
hold slack, fast               +0.132 ns              +0.123 ns
power on the workload          113.96 mW              114.02 mW
static IR drop, VDD            0.38%                  0.38% (4.56 mV)
cell area (sign-off)           730,320 um2            734,920 um2
synthesized cells              18,428                 18,634
DRC, LVS                       clean, 12 of 12        clean, 12 of 12
coverage, lines and branches   pass                   99.75%, 98.14%
mutants                        27 of 30, 18 of 20     27 of 30, 18 of 20
gate-level runs                24 of 24               24 of 24
flat setup, func slow          +0.664 ns              +0.664 ns
flat hold, func fast           +0.108 ns              +0.108 ns
clock insertion, skew (slow)   3.600 ns, 0.578 ns     3.603 ns, 0.579 ns
lane budgets                   33 of 33, worst input  33 of 33, worst input
                               4.899 ns               4.910 ns
hold-buffer share              4.12%                  4.11%
=============================  =====================  =====================

The five mutant survivors are the release's (14, 19, 26, 102 and 107, run
007). None of the 50 drawn mutants landed in the counters or the ID, so 26
mutants of the changed logic were made by hand in a scratch copy: 23 are
caught. Three survive: the SKIPPED write's saturation stuck at 0 and the
skip events left out of the SKIPPED write's sum, which differ only where a
skip meets a SKIPPED write (unreachable, interface section 7.3), and the
SKIPPED increment's saturation stuck at 0, which needs 65,535 timed-out
accesses. Lines 247 and 250 of the patched ``xtc_regs.sv`` (SKIPPED's
saturation) stay uncovered for the same reasons.

The project's own checks on the ECO top with the released lanes (``make
own-checks-eco1``, from the ECO's hand-off set) all passed: flat timing in
both modes at both corners (func +0.664 / +0.108 ns, shift +2.745 /
+0.108 ns), the clock report (insertion 3.603 ns slow and 1.596 ns fast,
skew 0.579 and 0.325 ns), the budgets at all four lane instances (33 of 33,
worst input 4.910 ns at ``u_lane0/bc_upd_data[113]``, input minimum
+0.087 ns), the views (24), hold-buffer share 4.11%, floorplan and scan
targets, the four-state runs of the patched bench, and the scan shift
through all 13 chains of the ECO's final netlist. Their output::

  FLAT PASS
  CLOCK PASS
  BUDGET PASS
  VIEWS PASS
  HOLD PASS
  xtc_top: floorplan and scan targets met
  XSIM PASS: 3 runs, no unknown control output after reset and no unknown data with out_valid
  SCAN PASS: xtc_top, 13 chains shift with their stitched lengths

The hand-off manifest names run 014, the ECO's database and the lane's
views as copies of run 013's hand-off, whose hashes they keep.

4. Worst paths
==============

The worst path of each check is given below, as the sign-off timer and the
flat check print it (``scripts/worst_paths.py``). Clock arrivals are the
propagated arrivals at the launching and capturing clock pins.

Top at sign-off, setup (func, slow), the same path in both releases::

  release 1.0  +1.252 ns  u_history.g_sram[0].u_sram.u_macro (clock 3.153 ns)
                          -> u_history.read_q[27] (clock 14.667 ns)
  release 1.1  +1.260 ns  the same path (clock 3.155 ns, 14.676 ns)
  largest stage           A_DOUT[27] of the SRAM 9.485 ns, then a buffer 0.118 ns

It is limited by the history SRAM's read access at the slow corner (9.485 of
11.428 ns), which the plan accepts (specification, section 5.3).

Top at sign-off, hold (func, fast)::

  release 1.0  +0.132 ns  u_align.g_row[4].data_q[51] (clock 1.343 ns)
                          -> u_align.g_row[15].data_q[51]/SCD (clock 1.495 ns)
  release 1.1  +0.123 ns  u_ring_bridge.host_wdata[6] (clock 1.357 ns)
                          -> u_regs.band_edge[75]/SCD (clock 1.518 ns)
  largest stage           clock-to-output 0.134 ns, then the scan link's wire

Both are scan links, a flip-flop's output straight into the next one's scan
input, limited by the capture clock's lateness (0.15 to 0.16 ns) against a
clock-to-output of 0.13 ns. In release 1.1, ``host_wdata[6]``'s net carries
the new subtractors' loads and wires as well.

Worst path through the new cones, at the ECO stage's own extraction::

  setup  +1.421 ns  u_return.skip_pulse[2] (clock 3.371 ns)
                    -> u_regs.skipped_count[7] (clock 14.462 ns)
                    largest: skip_pulse[2]/Q 0.870 ns, an xnor2 0.545 ns,
                    an xor2 0.538 ns
  hold   +0.399 ns  u_ring_bridge.host_wdata[12] -> u_regs.skipped_count[12]

Flat, both levels, from each release's hand-off set::

  setup, func slow  +0.664 ns in both  u_lane2/u_bank0.u_macro (clock 3.578 ns)
                                       -> u_lane2/read_bank0[3] (clock 14.681 ns)
                                       largest: A_DOUT[3] 9.480 ns
  hold, func fast   +0.108 ns in both  u_lane0/u_row_fifo.g_entry[0].entry_data[19]
                                       (clock 1.422 ns) -> g_entry[6] .../SCD
                                       (clock 1.644 ns)

The flat setup path is the lane's SRAM read, and the flat hold path a scan
link inside a lane behind a later branch of the lane's tree. Neither touches
the ECO, and the release 1.1 figures differ by 1 to 2 ps in the clock.

5. Not run
==========

- Release 1.1 did not start from a clean checkout with an empty build
  folder. Its ECO stages started from run 013's build of release 1.0, whose
  databases main rebuilds byte for byte, so ``make -k signoff
  SIGNOFF_FLAGS=--record`` from a clean checkout (about 200 minutes with the
  ECO) was not run in this release.
- The lane's and release 1.0 top's sign-offs were not run again; their
  record and release runs are run 013's, on the same databases. The ECO's
  levels check read the lane's report of that build.
- The strict antenna deck was not run on the ECO top's GDS.
- Capture timing in test mode stays unconstrained, as in release 1.0.
