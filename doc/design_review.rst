.. -----------------------------------------------------------------------------
.. design_review.rst : review findings on the Crewel-XTC plan
.. -----------------------------------------------------------------------------

=============================
Crewel-XTC design review
=============================

1 Findings
==========

The plan was reviewed before design work, with only the requirements and the
plan as input, by working concrete cases through it. The first review found R1
to R12, and a second review of the revised plan found S1 to S5. For these the
plan was changed before the RTL was written, except where the table gives the
reason for no change. The change of release 1.1 (writable event counters and a
new ID version, made as an ECO on the released top) got the same review, which
found E1 to E4, and each fix below is part of that change. The change of
release 1.2 (the scan capture mode constrained and signed off on the shipped
layouts) got the same review, which found C1 to C5. Every finding was shown
with a failing case. Test names are runs of the top-level testbench, on the
ECO's patched RTL for E2 to E4. R9, R10 and R12 are covered by synthesis and
layout runs instead, E1 by the ECO's layout run, C1, C3 and C4 by sign-off and
flat timing runs, C2 by the capture simulation and C5 by the faults check of
the ECO's sign-off. The last column gives the state of that test or run. For
release 1.0 the testbench has run on the RTL and, in gate-level simulation, on
the synthesised and final netlists of both levels.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 12 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - R1
     - A single scheduler rule forwards the queued write of x(t, n+1) to the
       read of x(t, n) in the same slot, so every update pairs e(t, n) with the
       new vector and the coefficients drift at random.
     - high
     - Ordering is stated per store. The history store reads before it writes
       and never forwards.
     - history
     - passes on the RTL and the netlists
   * - R2
     - Counted from the reference port's first tone, symbol_cycles is
       4,094 + 2 x skew + L and misses the goal at a skew of 3 tones.
     - high
     - symbol_cycles counts from the capture of the last port's sample of the
       first tone, giving 4,094 + L at any skew.
     - skew
     - passes on the RTL and the netlists
   * - R3
     - A sign returned 4,090 cycles after its output reaches the store after
       the next pass has read it, so that pass uses the sign of the symbol
       before.
     - medium
     - The deadline is the launch edge of the next pass's output. The update is
       formed after it with forwarding from the write buffer, the lanes hold
       the read row and the top delays the previous vector.
     - deadline
     - passes on the RTL and the netlists
   * - R4
     - At full rate both cycles of every slot are used, so a ring read never
       completes, ring writes are lost to updates in flight, and a clear riding
       on tone passes never reaches tones that a short symbol lacks.
     - high
     - A ring write replaces its tone's update, a ring read takes its tone's
       read data, and an access that times out takes a slot's write cycle and
       skips that update (counted in SKIPPED). The clear stops updates and
       writes from its own counter in every cycle without a read.
     - ring_traffic, signs
     - passes on the RTL and the netlists
   * - R5
     - No reset reaches an SRAM, so the first symbol after power-on is
       corrected with unknown coefficients and out_data is X in four-state
       simulation.
     - high
     - The clear runs when the core reset ends, and the lanes use the identity
       row while it runs.
     - first_cycles, resets, four-state check
     - passes on the RTL and the netlists
   * - R6
     - The error word has no spare bit, so a missing sign reuses an old one
       and an unknown sign corrupts a coefficient.
     - high
     - A sign-received flag for each tone is set by a sign write and cleared by
       the pass that uses it and by the clear. A tone without a fresh sign is
       not updated, and the outcomes of repeated and missing returns are
       specified.
     - signs
     - passes on the RTL and the netlists
   * - R7
     - Clearing a lane's adaptation enable closes the update path's clock gate
       with 2 to 7 updates held, which later overwrite loaded coefficients or
       restart out of step.
     - high
     - The gate is enabled by the adaptation enable or any update stage still
       valid.
     - adapt_gate
     - passes on the RTL and the netlists
   * - R8
     - The sizing rule can choose M = 1, which cannot take a tone every second
       cycle.
     - medium
     - No change. M = 1 is allowed, and the specification then states an input
       rate of one vector every fourth cycle. The throughput goal is
       normalised by M.
     - workload
     - passes on the RTL and the netlists
   * - R9
     - Metal1, Metal5 and TopMetal2 all run east-west, so the top grid joins
       none of the strip's rails, and feeds on the north and south edges reach
       one strap.
     - high
     - Vertical TopMetal1 straps at both levels, TopMetal2 east-west over the
       whole top, fed at its west and east ends.
     - power-grid check of the top floorplan, grid and IR sign-off of the
       routed top
     - runs 003 and 008: grid passes at both levels, static drop 0.026% in
       the lane and 0.32% at the top, against 1.5% each
   * - R10
     - The locked cell figures are twice the estimates, so the size check
       would pass three times the planned size.
     - high
     - No change. The counts are estimates and synthesis settings alone move
       them by half, so the locked figures are ceilings. The planned size is
       held by reporting counts against the estimates, the choice of M and the
       outline fixed at 52%.
     - first synthesis, counts against 16,000 and 12,000
     - run: 18,809 and 16,840 cells, M = 2 kept; release 3.0's top 28,405
       (run 023), over its ceiling of 24,000 (missed)
   * - R11
     - Only the workload run measured latency, so tones three cycles apart
       waiting for a read phase could reach 15 cycles unseen.
     - medium
     - Every traffic run reports its worst latency and the goal bounds the
       worst over all runs. Reads are issued when the tone needs them.
     - spacing
     - passes on the RTL and the netlists
   * - R12
     - SRAM data and mask pins need 1.05 ns of hold at the slow corner, not
       0.85 ns, and the nearest lane's inputs need about one delay cell a bit.
     - medium
     - Figures corrected. About 48,000 um2 of hold cells are planned, inside
       the limit of 10% of cell area.
     - flat hold at both corners, hold-buffer area of the routed design
     - run 010: flat hold +0.108 ns at the fast corner in the functional and
       shift modes (SRAM data inputs +0.109 ns), hold cells 4.11% of the flat
       cell area
   * - S1
     - A coefficient write made while a clear runs is acknowledged, and the
       clear then overwrites it with the identity row.
     - high
     - Coefficient accesses are held until the clear ends, then performed and
       acknowledged.
     - signs
     - passes on the RTL and the netlists
   * - S2
     - A ring reset alone changes the request data under a pending core write,
       which then writes a corrupted value, and the next response is paired
       with the wrong request.
     - high
     - The request data are held in registers without reset, busy crosses as
       a synchronised level, and the slave waits for busy low before a new
       request.
     - resets
     - passes on the RTL and the netlists
   * - S3
     - A ring write that times out while an update of the same tone is already
       in flight is overwritten by that update's write-back.
     - high
     - An access whose tone is held in the row FIFO at the timeout waits for
       that write-back and is applied there.
     - ring_traffic
     - passes on the RTL and the netlists
   * - S4
     - Error returns in consecutive cycles overflow the two-entry write buffer
       and signs are lost without notice.
     - medium
     - The return rate is stated as at most one every second cycle, and drops
       are counted in ERR_DROPPED. Every return that the buffer accepts sets
       its tone's sign-received flag at once, because the flag store takes a
       set and a pass's clear at the same edge.
     - map_change, resets; signs with the sign_flags case
     - passes on the RTL (run 023)
   * - S5
     - A port-map change in traffic applies the new map to vectors already in
       flight, so their corrected samples leave on the wrong ports.
     - high
     - The map is applied at fft_first and carried with each vector. The
       first pass of each tone under a changed map makes no update, as the
       tone's map flag records.
     - map_change with the map_tones and map_skew cases
     - passes on the RTL (run 023)
   * - E1
     - Sweeping the old ID, error and counter cones removes start cells of the
       released top, so the frozen placement check fails unless they are
       excepted. An exception that names only the new cells matches nothing
       and fails too.
     - high
     - The ECO's sign-off configuration excepts the removed and moved start
       cells by the names that the check prints, each group with its reason.
       New cells are not start cells and need no exception.
     - frozen placement check of the ECO's sign-off, run 014
     - passes in run 014: 151 removed start cells excepted in two groups,
       none moved or resized, 0 exceptions that match nothing
   * - E2
     - A plain clearing write loses every ERR_DROPPED event between the read
       and the write (about 84 core cycles), and returns faster than the stated
       rate can be dropped every second core cycle.
     - medium
     - A write subtracts its data from the count in the edge that adds that
       edge's events, floored at 0 and saturated at 0xFFFF. Firmware writes
       back the value read and keeps the events in between.
     - ``ring_traffic,counters``
     - passes on the patched RTL, increments seen before, in and after the
       write's edge, and on the synthesised and final netlists (run 014)
   * - E3
     - No port sequence makes a SKIPPED increment meet a register write, so no
       case can show that outcome and a mutant there cannot be killed.
     - medium
     - The meeting is specified as unreachable, with its reason. SKIPPED is
       written right after a timed-out access's DONE instead, the testbench
       fails if SKIPPED changes with no coefficient access or core reset
       between two reads, and an assertion in the register file fails if a
       skip meets a SKIPPED write. Two hand-made mutants of that meeting
       survive, as stated.
     - ``ring_traffic,counters``
     - passes on the patched RTL and on the synthesised and final netlists
       (run 014)
   * - E4
     - first_cycles, resets and ring_traffic check the old ID value, so they
       fail on the new one. A case that expects a counter write to end with OK
       never passes, because the ring returns DONE.
     - medium
     - The ECO's patch changes the ID constant of the testbench and of the
       reference model, and outcomes are written as DONE.
     - first_cycles, resets, ``ring_traffic,counters``
     - passes on the patched RTL and on the synthesised and final netlists
       (run 014)
   * - C1
     - A capture pulse on both clocks races every crossing between the
       domains by the difference of their trees (about 2 ns), and clock
       groups that would hide the race also remove the crossing bound that
       sign-off keeps.
     - high
     - One domain is pulsed in a capture, with the other clock held low
       (Crewel-XTC integration notes, section 7.2). The crossings keep their
       functional constraints, and the capture constraints declare no clock
       groups.
     - capture mode of the sign-off of both levels, flat capture timing
       (``make -C release1 flat-timing-eco2``)
     - run 015: SIGNOFF PASS in capture for ``xtc_lane`` and
       ``xtc_top-eco2`` (setup +2.792 ns, hold +0.105 ns at the top);
       flat capture +2.745 / +0.078 ns (FLAT PASS)
   * - C2
     - A reference run clocked in functional mode takes its resets from
       loaded synchroniser flip-flops and clears whole domains, and the SRAMs
       are clocked through the shift with random enables, so the capture
       simulation fails on a correct netlist or its result is masked.
     - high
     - The reference runs the same netlist under the capture pins
       (``test_mode`` = 1, ``scan_en`` = 0, resets inactive), with every
       flip-flop preset to its loaded value and clocked once. The SRAM
       outputs are forced to the same values in both runs, or their read data
       registers are left out with that reason. An unknown expected bit fails.
     - capture simulation with a capture of each domain
       (``make -C release1 scan-capture-eco2``) and its fault case, one chain's pattern
       altered after the expected bits are taken (``make scan-capture-bad``)
     - run 015: CAPTURE PASS on the ECO 2 top's final netlist, 18,770
       flip-flops compared in each capture, none unknown; the altered
       load fails naming its flip-flop
   * - C3
     - Signing off capture on release 1.0's top, or editing a shared
       constraint file or the lane views, changes a stage key of release 1.0's
       top, which is ECO 1's frozen start. make then rebuilds that top with new
       gate names, and ECO 1's frozen check fails.
     - high
     - Release 1.0's configuration, the common, functional and shift
       constraints of both levels and the lane views stay as released. Capture
       has a constraint file of its own at each level and is added to the
       sign-off of the lane and of the ECO tops only. A violation in the top
       is fixed as ECO 2 on ECO 1's routed database.
     - the record run from a clean checkout with an empty build folder, with
       the frozen check of ECO 1's sign-off
     - run 015: ``xtc_top`` rebuilt and SIGNOFF PASS (30 checks);
       ``xtc_top-eco1`` frozen check 7 of 7 against it, final DEFs
       byte-identical to runs 013 and 014
   * - C4
     - ``scan_en`` is held by case analysis in every mode, so its fall before
       the capture edge and its rise before the first unload edge are never
       timed.
     - medium
     - The capture constraints leave ``scan_en`` free, with the protocol's
       change time as its input delay (10 ns after an edge of either clock at
       the top, 20 ns at a lane pin). At the top its path to every scan enable
       and clock gate test enable is bounded at 39.66 ns from either clock.
     - capture mode of the sign-off of both levels, with the worst
       ``scan_en`` path in the record
     - run 015: worst ``scan_en`` paths in capture +21.064 ns setup and
       +0.105 ns hold at the top, +13.607 ns and +0.056 ns in the lane
   * - C5
     - Release 1.1's 26 mutants of the changed counter logic were made by
       hand in a scratch copy, so their 23 catches cannot be run again. A
       fault patch against the RTL cannot apply, because that logic exists
       only in the ECO's patched copy, and a fault that cannot be planted ends
       as a crash, not a catch.
     - medium
     - Each caught mutant is a fault of the ECO's sign-off configuration,
       planted in the patched copy after it is built. SKIPPED's increment
       saturation is caught by a bench of the register file alone, and the
       two mutants that need a skip to meet a SKIPPED write stay listed.
     - faults check of the ECO's sign-off
     - faults check of ``xtc_top-eco1``: 24 of 24 caught (run 015)

2 Release 2.0
=============

The plan of release 2.0 (the base layers laid out again from the RTL with
spare cells and version straps, ECO 1 folded into the RTL, and the port
buffering of case-analysed inputs) got the same review, against the released
Makefile, flow, synthesis script, scan stitching, floorplan check and ID
register. It found four items, numbered R1 to R4 within this section. Each
is covered by a run or an own check and its fault case, as the following
table gives.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 12 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - R1
     - Folding ECO 1 into ``rtl/`` breaks ``eco1.patch``, so "release 1.0"
       builds with ECO 1's logic. Spare insertion, port buffering and the
       kept straps change scripts that are stage keys of release 1.0's top,
       which is ECO 1's frozen start, so that top is rebuilt with new gate
       names and ECO 1's frozen except list matches nothing. A 2.0 lane built
       into the 1.x folder replaces the views that releases 1.1 and 1.2 are
       signed off with.
     - high
     - Releases 1.0 to 1.2 build from a copy of their sources as released
       (``release1/``, with their tool commands in ``tools/release1/``) into
       ``build/r1``. Release 2.0 has its own build folders, views and
       configurations (``xtc_lane-r2``, ``xtc_top-r2``).
     - a clean rebuild of the 1.x layouts, ``make release1-layouts
       release1-compare release1-frozen``
     - run 017: all four final DEFs byte-identical to run 015's; ECO 1's
       frozen check 7 of 7, ECO 2's 6 of 6
   * - R2
     - The floorplan's tie fanout repair replaces every tie cell that is not
       dont_touch in the database, and a synthesis keep does not reach the
       database. If synthesis folds the constant into the read multiplexer,
       the strap net feeds nothing and a metal change moves no read bit.
     - high
     - The straps are one tie cell a bit in ``u_regs.u_version_straps``,
       kept by synthesis with its ports and with dont_touch outputs. The
       floorplan stage marks them dont_touch ahead of tie repair and places
       a tie cell of the other value beside each.
     - ``make strap-check`` on the final netlist and its fault case
       (``make strap-check-bad``); ``make strap-trial``, the straps moved to
       0x04 in a copy of the final netlist and proven equal to the RTL at
       0x04
     - run 019: 8 bits read from their straps; the fault case fails on
       its final netlist; the 0x04 copy is equivalent to the RTL at 0x04
   * - R3
     - A spare flip-flop fails the scan checks whatever its clock: with its
       clock tied it is never stitched and the floorplan and scan check
       fails, and stitched with its scan enable tied it loads D during
       shift and breaks the chain.
     - high
     - Every spare flip-flop sits on its domain's clock net before the tree
       is built, with its scan enable on ``scan_en``, D tied low and reset
       tied inactive, and is inserted before the chains are stitched. It is
       not dont_touch, so the tree builder takes it.
     - floorplan and scan check (every stitched flip-flop's enable traced
       to ``scan_en``, every spare flip-flop stitched), scan shift and
       capture simulations with the longer chains
     - run 019: 28 of 28 (lane) and 52 of 52 (top) spare flip-flops
       stitched, every enable on ``scan_en``; shift through 13 chains and
       CAPTURE PASS over 18,934 flip-flops
   * - R4
     - Hold is the design's main risk, and a metal-only fix can add neither
       a delay cell nor an antenna diode, so clusters of logic gates alone
       cannot make the likeliest fix, and a long new net into a lane pin
       cannot be protected.
     - medium
     - Every cluster holds the hold repair's delay cell
       (sg13g2_dlygate4sd3_1) and an antenna diode (sg13g2_antennanp),
       counted in the 1.5% to 3% share.
     - ``make spare-report`` on both final DEFs, by type, and its fault case
       (``make spare-report-bad``)
     - run 019: lane 56 delay cells and 28 diodes in 28 clusters, top 51
       and 51 in 51; the fault case fails on its final DEF

3 Release 2.1
=============

The plan of release 2.1 (ECO 3: the STATUS drop flag, version 0x04 and
spare buffers on the top's worst func path, made in the metal and via
layers of release 2.0's routed top) was reviewed against release 2.0's
netlist, its routed database, the router's behaviour on a routed design and
the Makefile's stage keys. It found four items, numbered M1 to M4 within
this section. Each is covered by a bench check, a proof or a run, as the
following table gives.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 12 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - M1
     - Firmware reads ERR_DROPPED and writes the value back about 84 core
       cycles later. A drop in that window stays in the count, but a flag
       cleared by any write to ERR_DROPPED reads 0, so the next status poll
       reports nothing lost.
     - high
     - The flag is cleared only by a write to ERR_DROPPED with data bit 31
       set, which firmware sends before it reads the count (Crewel-XTC
       interface, section 7.3). A drop at the clearing edge sets it again.
     - the patched copy's ``ring_traffic`` run: drops 1, 40 and 80 cycles
       after the count's read edge, then STATUS and ERR_DROPPED; the
       ``drop_seen_clear_on_any_write`` and ``drop_seen_clear_wins`` faults
     - run 021: bench PASS, faults 13 of 13
   * - M2
     - The router on a routed database moves neighbouring wires and clock
       trunks to make way, and the frozen clock tree keeps cells, places
       and sinks but not wires. Flat skew had 0.084 ns of headroom and the
       lane clock pin spread none, and no metal-only fix can resize a clock
       buffer to win either back.
     - high
     - Only the changed nets are routed. Every other net's wiring is held
       as fixed shapes in a scratch session, the routed nets are spliced
       into the changed design, and every other net's wiring is compared
       with release 2.0's final DEF. A clock net among the changed nets
       stops the stage.
     - the routing stage's own checks (changed nets listed, held shapes
       unchanged, 37,238 other nets identical); clock report and lane
       budgets on the ECO top
     - run 021: 20 nets rerouted, none a clock; flat skew 0.616 ns and
       lane pin spread 0.050 ns, as in release 2.0
   * - M3
     - The net that selects STATUS for bits 0 to 2 is the address decode
       alone, so a flag ORed in there is loaded into the read data on a
       STATUS write. Nothing shows at the ring, but the read data
       register's next state differs from the RTL's.
     - medium
     - The flag term enters bit 3 ahead of the gate that qualifies every
       read data bit as a register read, so a write loads 0.
     - the pre-route proof of the changed netlist against the patched RTL's
       synthesis, register by register, and its trial with the term after
       the qualifier, which must end NOT-EQUIVALENT; the
       ``drop_seen_in_status_write_data`` fault in the register file's own
       bench
     - run 021: EQUIVALENT, and the trial NOT-EQUIVALENT
   * - M4
     - The frozen check compares ECO 3 with the start that the same make has
       just rebuilt, so a changed release 2.0 stage key rebuilds a different
       base and the check still passes.
     - medium
     - Run 019's final DEF sums and its GDS sums with the writer's time
       stamps cleared are committed ahead of ECO 3's files and checked ahead
       of the ECO stage. No release 2.0 stage key reads an ECO 3 file.
     - ``make release2-compare`` and its fault case
       (``make release2-compare-bad``), and the check ahead of the ECO stage
     - run 021: both DEFs and both GDS files equal to run 019's

4 Release 3.0
=============

The change of release 3.0 (the sign-received flags written with a pass's
clear at the same edge, a map flag for each tone, and the ring answer
without reset) was reviewed against its RTL, the interface, the reference
model and the bench, by working cases through the RTL and by simulating
copies of the RTL with slips planted. Map changes with skew and with two
changes in consecutive symbols, returns in consecutive cycles against
passes, clears and resets against both flag arrays, and the ring answer
after a core or ring reset found no fault in the RTL. The review found
three weaknesses of the bench and the model, numbered W1 to W3 within this
section, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 12 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - W1
     - Both map cases run with no skew, so no old-symbol tone leaves after
       the new map's first vector. Marking the vector at the input
       ``fft_first`` beat, or dropping the staged new-map bit, passes every
       bench run.
     - medium
     - A map case with uneven skew (9, 3, 16, 0), symbols back to back and
       two map changes in consecutive symbols (map_skew). Each slip above
       fails it (97 and 611 mismatches).
     - map_change; the ``map_start_at_input_beat`` and
       ``map_start_unstaged`` faults
     - passes on the RTL (run 023)
   * - W2
     - The reset sweep accepts ERROR or DONE for a read whose answer the
       core gave before the reset, so a ring answer that a core reset sets
       to ERROR passes.
     - low
     - None. Which of the two the ring side takes depends on the phase of
       its synchronisers against the reset, which the ports do not show.
       The sweep requires ERROR for every refused write at every offset.
     - resets
     - listed weakness
   * - W3
     - The model refuses a case in which an old-map pass's return arrives
       after the first pass under the new map, so the rule that such a sign
       counts at the tone's second pass under the new map is not tested.
     - low
     - None in this release. The outcome is that of a late return, as the
       interface gives in sections 6.2 and 11.
     - none
     - listed weakness
