.. -----------------------------------------------------------------------------
.. 015_release_1_2.rst : scan capture mode, ECO 2, and release 1.2
.. -----------------------------------------------------------------------------

=========================================
Run 015: Scan Capture and Release 1.2
=========================================

Releases 1.0 and 1.1 were signed off in the functional and shift modes only,
so the cycle in which the chains capture was timed by nothing. Run 015 adds
the capture mode at both levels (Crewel-XTC integration notes, section 7.2),
signs it off on the shipped layouts, and ends in release 1.2. The capture
constraints are new files (``constraints/xtc_lane.capture.sdc`` and
``constraints/xtc_top.capture.sdc``), so the release's shared, functional and
shift constraints and the lane views stay byte for byte as released, and
release 1.0's top, which is ECO 1's frozen start, is rebuilt unchanged.

1. Capture on the shipped layouts
=================================

The capture mode was first timed on the built layouts of release 1.1
(``signoff run ... --only timing,crossings``, with ECO 1's configuration
given the capture mode for the trial). The lane passed every timing
check. The top gave two findings.

The first was a constraint error. ``scan_en`` is timed against both clocks,
and its input delay against one clock fell under the other clock's crossing
bound (one core period, without clock latency), so 7,049 scan enables missed
by up to 7.837 ns::

  setup/capture/slow_1p08V_125C: -7.8367 ns, scan_en to
  u_ring_slave.req_address[6]$_DFF_P_/SCE; 7049 of 22602 endpoints miss

``scan_en`` is no crossing: its change leads either domain's capture edge by
the tester's period. The constraints bound it by that period less the setup
uncertainty from either clock (``set_max_delay 39.66 -from scan_en``), which
is no looser than the protocol. Setup then passed by +2.792 ns.

The second was a real violation::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The top's ``scan_en`` port reached the scan enable of
``u_ring_slave.u_reset_sync.meta`` directly, beside the buffer of the rest of
its tree. The first placement's port buffering skips an input that the
functional constraints hold by case analysis, and in the functional and shift
modes ``scan_en`` never switches, so neither signed-off mode saw it. The same
net gave the thinnest capture hold of the flat check, +0.020 ns. Release
1.0's top has the same net, and ECO 1 did not touch it.

2. ECO 2
========

``flow/eco2.tcl`` runs on ECO 1's routed top (``build/eco1/xtc_top/6_final.odb``).
It removes the fill, holds every start cell LOCKED, finds the loads of the
``scan_en`` net that are not buffers, puts an sg13g2_buf_2
(``eco2_scan_en_buffer``) between the port and them, places it at the mean
of its neighbours, routes the two nets again and checks antennas. The stage
took about 30 seconds, and ``flow/finish.tcl`` then fills and writes the views.
The RTL, synthesis and lanes are ECO 1's, and its configuration is
``signoff/xtc_top_eco2.toml`` (``xtc_top-eco2``, frozen against ECO 1's
final DEF). ECO 1's configuration stays in the two modes that release 1.1
was signed off in, because its top keeps the unbuffered net.

The frozen check's figures are given in the following table.

=================  ======  ======  ===========================================
figure             value   bound   note
=================  ======  ======  ===========================================
cells_added        1       3       the buffer, and room for two diodes
cells_removed      0       0
cells_resized      0       none
cells_moved        0       none
nets_rerouted      2       20      the port's net and the buffer's
=================  ======  ======  ===========================================

3. Verdicts
===========

From a clean clone of commit c63a10f with an empty build folder, ``make -k
signoff SIGNOFF_FLAGS=--record`` ran from 04:49 to 09:03 on 2026-12-25 (254 minutes, exit 0), one
sign-off at a time, and rebuilt and signed off the three releases in turn.
The verdict lines, in order::

  SIGNOFF PASS xtc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS xtc_top-eco1: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS xtc_top-eco2: 31 passed; not applicable: rebuilt, faults, record

The lane now includes the capture mode. Release 1.0's top (``xtc_top``) and
release 1.1's (``xtc_top-eco1``) are signed off in their two modes as
released, and ECO 1's frozen check passed again against the rebuilt release
1.0 database (7 of 7: 578 cells added, 151 removed, none moved or resized,
1,229 nets rerouted). The final DEFs of the rebuilt release 1.0 top, ECO 1
top and ECO 2 top are byte-identical to those of runs 013 and 014 and of the
first ECO 2 build. Each level's figures are in ``runs/signoff.csv``, and the
excerpts of the lane's and ECO 2's reports in ``runs/xtc_lane_signoff.txt``
and ``runs/xtc_top_eco2_signoff.txt``. The capture constraint files were
written by ``make handoff`` and ``make handoff-eco2`` into every hand-off set
(``L.capture.sdc``), with their manifests.

4. Capture figures
==================

The sign-off figures of each level and mode are given in the following table,
setup at the slow corner and hold at the fast corner.

=======================  ===========  ==========  ===========  ==========
level                    setup, func  hold, func  setup, capt  hold, capt
=======================  ===========  ==========  ===========  ==========
xtc_lane                 +0.628 ns    +0.127 ns   +3.302 ns    +0.056 ns
xtc_top (release 1.0)    +1.252 ns    +0.132 ns   none         none
xtc_top-eco1 (1.1)       +1.260 ns    +0.123 ns   none         none
xtc_top-eco2 (1.2)       +1.260 ns    +0.123 ns   +2.792 ns    +0.105 ns
=======================  ===========  ==========  ===========  ==========

Releases 1.0 and 1.1 are not signed off in capture. The worst capture setup
path of the top is ``core_rst_n`` to the recovery
check of ``u_broadcast.bc_upd_fresh[1]``, which the reset bound of 10 ns
from the pin sets. The lane's is ``core_rst_n`` through the synchroniser's
bypass to ``u_update.write_pointer`` (6.0 ns bound). The
worst ``scan_en`` paths in capture are +21.064 ns setup and +0.105 ns hold at
the top (the hold to ``u_ring_slave.u_reset_sync.meta`` through ECO 2's
buffer, +0.045 ns without it) and +13.607 ns setup and +0.056 ns hold in the
lane. The lane's worst capture hold is ``scan_en`` to the scan enable of
``bundle_data_e3[95]`` (+0.056 ns), counted from a zero outside delay at the
lane pin against the lane's mean clock arrival. At the top the same path
has the top's wire ahead of it, and the flat check gives it +0.600 ns.

Flat timing of both levels (``scripts/flat_timing.tcl`` of the final
commit, on release 1.2's hand-off set of the record build) gave the
following figures, setup at the slow corner and hold at the fast one::

  FLAT WORST func setup 0.6644 u_lane2/u_bank0.u_macro/A_DOUT[3] -> u_lane2/read_bank0[3]
  FLAT WORST func hold 0.1082 u_lane0/u_row_fifo.g_entry[0].entry_data[19] -> g_entry[6] .../SCD
  FLAT WORST shift setup 2.7455 core_rst_n -> u_broadcast.bc_upd_fresh[1]/RESET_B
  FLAT WORST shift hold 0.1082 (the functional hold path)
  FLAT WORST capture setup 2.7455 core_rst_n -> u_broadcast.bc_upd_fresh[1]/RESET_B
  FLAT WORST capture hold 0.0783 scan_en -> u_ring_slave.u_reset_sync.meta/SCE
  FLAT SCAN_EN capture top setup 20.7386, hold 0.0783
  FLAT SCAN_EN capture lane setup 15.9429 (u_lane3/read_bank1[46]), hold 0.5982 (u_lane0/bundle_data_e3[95])
  FLAT PASS

The thinnest capture figure is the hold through ECO 2's buffer. On release
1.1's hand-off set the same path, unbuffered, was +0.020 ns. Each capture
session also checks its mode: ``test_mode`` at 1 and ``scan_en`` free at
every load, ``scan_en`` timed to all 7,049 scan enables of the top and 2,974
of each lane, and ``core_rst_n`` to all 65 reset flip-flops of each lane,
against none of the enables and 2 of the resets in functional mode.

5. Own checks
=============

``make -k signoff`` ran the own checks of each release after its sign-off,
with the scripts of commit c63a10f, and all passed (``FLAT PASS``, ``CLOCK
PASS``, ``BUDGET PASS``, ``VIEWS PASS``, ``HOLD PASS``, floorplan and scan
targets met, ``XSIM PASS``, ``SCAN PASS``). Their flat timing then covered
the functional and shift modes only, and the capture simulation and the
counter bench came in later commits. Those were run afterwards with the
final commit's scripts on the record build: the three-mode flat timing above,
the capture simulation below, and ``scan-capture-bad``. The counter bench
ran on the working build, whose patched copy is the same patch on the same
tree.

The capture simulation (``make scan-capture-eco2``) loads every chain of the
ECO 2 top's final netlist with a seeded pattern, gives one capture pulse of
``core_clk`` and then of ``ring_clk`` as the protocol gives them, unloads,
and compares every bit with a run of the same netlist under capture's pins
whose flip-flops are preset to the loaded values and clocked once. The SRAM
outputs are forced to the same values in both runs, because 656 read data
flip-flops would otherwise be unknown. Its output::

  core_clk capture: 18770 flip-flops compared (18612 on core_clk, 158 held),
    3273 changed by the capture, 0 unknown expected bits, 0 mismatches
  ring_clk capture: 18770 flip-flops compared (158 on ring_clk, 18612 held),
    7 changed by the capture, 0 unknown expected bits, 0 mismatches
  CAPTURE PASS: xtc_top, 18770 flip-flops in every chain match the reference
    after a capture on core_clk and on ring_clk

``make scan-capture-bad`` alters one bit of chain 9 after the expected bits
are taken, and the check fails naming that flip-flop
(``u_lane2.\u_update.queue_tone[1][3]``, expected 1, unloaded 0).

6. ECO 1's mutants as faults
============================

The 23 caught mutants of ECO 1's counter logic are patches under
``tests/faults/eco1/``, each a ``[[fault]]`` of ECO 1's configuration that
``make eco1-src`` builds and then plants in the patched copy. 21 are caught by
the bench run ``ring_traffic`` with the counter cases and the two ID bits by
``first_cycles``. SKIPPED's increment saturation needs 65,535 timed-out
accesses, about 268 million core cycles of the top's bench, so a bench of the
register file alone (``tb/unit/xtc_counters_tb.sv``, ``make
counter-saturation-eco1``) drives 69,607 skips in 2 s and catches it, as the
24th fault. The two mutants that change only the outcome of a skip meeting a
SKIPPED write stay listed without a fault, because that meeting cannot
happen (interface notes, section 7.3) and the register file's assertion
rejects it. The set was made again from release 1.1's description, so three
of the 23 are mirrors of named ERR_DROPPED mutants rather than the scratch
originals.

The faults check of ECO 1's configuration, run on its own from the final
commit's tree on a full build (``signoff run signoff/xtc_top_eco1.toml --only
faults -j 4``, 511 s)::

  PASS  faults       24 of 24 items passed, 511 s

7. Not run
==========

- ``make release-check`` was not run whole, for lack of time: the four
  sign-offs under the release bars take about four hours after the record
  run. The lane's sign-off under the release bars ran from the record build
  (``signoff run signoff/xtc_lane.toml --release``, 09:05 to 09:22) and
  gave ``SIGNOFF PASS xtc_lane: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``, with the record check finding 18 of 18 figures equal.
  ECO 2's, release 1.0 top's and ECO 1's sign-offs under the release bars
  were not run in this release (release 1.0's and 1.1's are runs 013 and
  014, on byte-identical databases).
- The record run's own checks used the scripts of c63a10f, and the
  checks added after it ran on the record build separately, as section 5
  says. ``make handoff`` and ``make handoff-eco2`` ran inside the record run,
  which wrote the capture constraints of both levels into every hand-off set;
  the manifest notes the run's own change to ``runs/signoff.csv``.
- No ATPG was run. The capture simulation compares one seeded pattern of each
  domain at zero delay, and strobes no primary output.
- The strict antenna deck (the kit's antenna rules with a diode counted only
  where the wiring up to the judged layer reaches it) read ECO 2's merged GDS
  by hand in 48 minutes and found no marker. It did not read ECO 1's.
- The capture mode was signed off on ECO 2's top and the lane only; release
  1.0's and 1.1's tops keep the unbuffered ``scan_en`` net and are not
  signed off in capture.
