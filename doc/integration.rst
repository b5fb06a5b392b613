.. -----------------------------------------------------------------------------
.. integration.rst : Crewel-XTC hand-off to chip integration
.. -----------------------------------------------------------------------------

==============================
Crewel-XTC integration notes
==============================

1 Design
========

Crewel-XTC is delivered to the chip as one hard block, ``xtc_top``, which
contains the four instances ``u_lane0`` to ``u_lane3`` of the hardened lane
partition ``xtc_lane`` and 11 SRAM macros. The chip places and wires
``xtc_top`` only. The lane views are handed over as well, because the top's
layout and timing are built on them and a chip-level flat timing run reads
them.

These notes describe release 3.0 (run 023, commit 78b5c8f), the block to
hand off. Its RTL mends three faults of release 2.1, and its top is laid out
again from that RTL. The lane is release 2.0's, and its final DEF and GDS
equal run 019's (``make lane-compare``). Release 3.0's sign-offs pass at
both levels in the functional, shift and scan capture modes, and so does
every own check of the project (section 9.2). The top's own logic is over
its locked cell ceiling, which is the first open item. Releases 2.0 (run
019) and 2.1 (run 021) build at commit dba962b. Releases 1.2 (run 015,
commit c63a10f), 1.1 (run 014, commit e4900d9) and 1.0 (run 013, commit
8cf9a25) are kept buildable from a copy of their sources in ``release1/``.
The views of every earlier release stay valid for a chip that keeps that
revision. The items still open are listed in section 9. The function,
pipeline and floorplan are given in Crewel-XTC specification, and the
behaviour at the ports and registers in Crewel-XTC interface.

1.1 Changes in release 3.0
--------------------------

Release 3.0 mends three faults of release 2.1 in the RTL, and behaves as
follows:

- Every return that the error-sign store's write buffer accepts sets its
  tone's sign-received flag, because the flag store takes a return's set
  and a pass's clear at the same edge (Crewel-XTC interface, section 6.1).
- Each tone has a map flag. The first pass of each tone under a changed
  port map makes no update, also where the tone was absent from the first
  symbol under the new map (interface, section 11).
- The core's answer to a ring access has no reset, so a refused access
  never ends with DONE (interface, section 8.2).

STATUS.drop_seen, which release 2.1 added by a metal-only fix, is part of
the RTL. The latency of 11 cycles, the input rate and the drop counts are
unchanged. The changes that chip integration sees are given in the
following table.

=========================  ============================  ================================
item                       release 2.1                   release 3.0
=========================  ============================  ================================
function                   STATUS.drop_seen by a         the three mends above,
                           metal-only fix (ECO 3)        ``drop_seen`` in the RTL
ID register                0x5854_4304                   0x5854_4305
top and lane ports, pins,  as release 1.2's              unchanged (1,470 lines)
pin order, outline
top GDS, netlist,          release 2.0's base layers     new, from the release 3.0 RTL
placement, clock tree      with ECO 3
top size                   38,829 placed cells,          54,863 placed cells,
                           753,910 um2                   996,153 um2
top spare cells            51 clusters, 6 spares used    55 clusters, 1,101 cells
                                                         (section 10.1)
scan chains                13, top core chains of        13, top core chains of 2,220
                           1,709 to 1,710                to 2,223 (section 7.1)
lane views                 release 2.0's                 the same files,
                                                         ``build/handoff/xtc_lane``
top views                  ``build/handoff_eco3/``       ``build/handoff/xtc_top``
                           ``xtc_top``
constrained modes          functional, shift, capture    unchanged
=========================  ============================  ================================

A chip that takes release 3.0 replaces every top view (GDS, LEF, netlist,
Liberty, SPEF, constraints and pin order). The LEF pins, the pin order and
the outline equal release 1.2's (``make pin-compare``), so the chip
floorplan and its wiring to the block stay as they are. The lane views are
release 2.0's files. A pattern set is generated again for the top, because
its chains are new. Firmware tells the revisions apart by the ID register.

1.2 Changes in release 2.1
--------------------------

Release 2.1 adds a sticky flag that tells firmware from one STATUS poll
that an error return was dropped. Firmware clears it by a write of
0x8000_0000 to ERR_DROPPED before it reads and writes back the count, so a
drop in that window sets it again (Crewel-XTC interface, release 2.1,
section 7.3). The changes that chip integration sees are given in the
following table.

=========================  ==========================  ==========================
item                       release 2.0                 release 2.1
=========================  ==========================  ==========================
function                   writable event counters     STATUS bit 3 ``drop_seen``,
                                                       cleared by ERR_DROPPED
                                                       bit 31
ID register                0x5854_4303                 0x5854_4304
top and lane ports, pins,  as released                 unchanged
pin order, outline
base layers (cells, cell   release 2.0's               unchanged
places, fill, contacts)
Metal1 to Metal5, Via1 to  release 2.0's               20 nets routed again,
Via4                                                   every other wire held
TopMetal1, TopMetal2 and   release 2.0's               unchanged
their vias
top netlist, GDS, SPEF     release 2.0's               new (6 spare cells and 3
                                                       strap cells rewired)
lane views                 ``build/handoff/xtc_lane``  the same files
top views                  ``build/handoff/xtc_top``   ``build/handoff_eco3/``
                                                       ``xtc_top``
scan chains                13 at the top, 2 a lane     the same, the flag in the
                                                       place of its spare
constrained modes          functional, shift, capture  unchanged
=========================  ==========================  ==========================

A chip that takes release 2.1 keeps release 2.0's floorplan, abstract,
pins and lane views, and replaces the top's netlist, GDS, parasitics and
timing views. The masks that change are those of Metal1 to Metal5 and Via1
to Via4. A pattern set for release 2.1 is generated again from its netlist:
the chains keep their lengths and order, but the flag flip-flop now captures
the new logic. Firmware tells the revisions apart by the ID register.

1.3 Changes in release 2.0
--------------------------

Release 2.0 folds ECO 1 into the RTL and fixes the cause of ECO 2 in the
flow, whose port buffering now covers the inputs that the constraints hold
by case analysis. The changes that chip integration sees are given in the
following table.

=========================  ==========================  ==========================
item                       release 1.2                 release 2.0
=========================  ==========================  ==========================
function                   writable event counters     unchanged
ID register                0x5854_4302                 0x5854_4303, version byte
                                                       from strap cells
top and lane ports, pins,  as released                 unchanged
pin order, outline
GDS, netlist, placement,   ECO 2 on release 1.1's      new at both levels, with
clock trees                routed top                  spare cells (section 10)
scan chains                13 at the top, 2 a lane     the same chains, longer
                                                       by the spare flip-flops
constrained modes          functional, shift,          unchanged
                           capture
top views                  ``build/handoff_eco2/``     ``build/handoff/``
                           ``xtc_top``                 ``xtc_top``
lane views                 release 1.0's               new, ``build/handoff/``
                                                       ``xtc_lane``
=========================  ==========================  ==========================

A chip that takes release 2.0 replaces every view of both levels. The LEF
pins, the pin order and the outline equal release 1.2's (run 019 compares
them), so the chip floorplan and its wiring to the block stay as they are.
Firmware tells the revisions apart by the ID register.

1.4 Changes in release 1.2
--------------------------

The scan_en port of the top reached the scan enable of one flip-flop of the
ring reset synchroniser (``u_ring_slave.u_reset_sync.meta``) without a
buffer, because the port buffering of the first placement skips an input
that the functional constraints hold by case analysis. In capture scan_en
switches, and sign-off's port buffer rule failed on release 1.1's top. ECO 2
puts an sg13g2_buf_2 (``eco2_scan_en_buffer``) between the port and that
pin. The changes that chip integration sees are given in the following
table. The ECO's sign-off compares its final layout with release 1.1's
(frozen check, run 015).

=========================  ==========================  ==========================
item                       release 1.1                 release 1.2
=========================  ==========================  ==========================
function, ID register      0x5854_4302                 unchanged
top ports, pins, pin       as released                 unchanged
order, outline
top clock tree, placement  as released                 unchanged, one buffer
                                                       added
constrained modes          functional, shift           functional, shift,
                                                       capture
top views                  ``build/handoff_eco1/``     ``build/handoff_eco2/``
                           ``xtc_top``                 ``xtc_top``, with
                                                       ``xtc_top.capture.sdc``
lane views                 release 1.0's               the same files, with
                                                       ``xtc_lane.capture.sdc``
=========================  ==========================  ==========================

A chip that takes release 1.2 replaces every top view. The LEF, the pin order
and the timing views read the same as release 1.1's apart from the added
buffer, and the capture constraints of both levels are new. Firmware sees no
difference.

1.5 Changes in release 1.1
--------------------------

The changes that chip integration sees are given in the following table. The
ECO's sign-off compares its final layout with release 1.0's (frozen check,
run 014), so the rows marked unchanged are checked, not assumed.

=========================  ==========================  ==========================
item                       release 1.0                 release 1.1
=========================  ==========================  ==========================
ID register                0x5854_4301                 0x5854_4302
SKIPPED, ERR_DROPPED       read-only, a write ends     a write subtracts its data
                           with ERROR                  and ends with DONE
                                                       (interface, section 7.3)
top ports, pins, pin       as released                 unchanged
order, outline
top clock tree, placement  as released                 unchanged, except the
                                                       swept cells of the old
                                                       cones
top views                  ``build/handoff/xtc_top``   ``build/handoff_eco1/``
                                                       ``xtc_top``
lane views                 ``build/handoff/xtc_lane``  the same files, copied
=========================  ==========================  ==========================

A chip that takes release 1.1 replaces every top view (GDS, LEF, netlist,
Liberty, SPEF, constraints, pin order). The LEF and the constraints read the
same as release 1.0's, and the timing views differ in the paths of the
register file only. Firmware tells the revisions apart by the ID register.

2 Views
=======

2.1 Files
---------

The hand-off set of release 3.0 is written by ``make handoff`` from the
routed, signed-off databases of both levels into ``build/handoff/xtc_top/``
and ``build/handoff/xtc_lane/``. The lane's layout is release 2.0's
(``make lane-compare``), so its views are those of release 2.0. The sets of
releases 2.0 and 2.1 are written at commit dba962b by ``make handoff
handoff-eco3``, and those of releases 1.0 to 1.2 by ``make -C release1
handoff``, ``handoff-eco1`` and ``handoff-eco2`` into ``build/r1/``, each
with release 1.0's lane. None is committed. The files of a set are given in
the following table, with ``L`` standing for the level's name.

=====================  ==============================  =========================================
view                   file                            content
=====================  ==============================  =========================================
layout                 L.gds                           the top with the lanes' and the kit's SRAM
                                                       layouts merged, the lane with its SRAMs
abstract               L.lef                           signal pins, obstructions on Metal1 to
                                                       TopMetal2 (top) or TopMetal1 (lane),
                                                       supply pins
timing                 L_slow.lib, L_typ.lib,          one cell, one corner a file
                       L_fast.lib
routed netlist         L.v                             fill cells left out
parasitics             L_slow.spef, L_typ.spef,        sign-off's extraction with the kit's
                       L_fast.spef                     rules, the corner's capacitance scale
                                                       in the header's C_UNIT
constraints            L.func.sdc, L.shift.sdc,        each mode on its own, sourcing nothing
                       L.capture.sdc
pin order              L_pin_order.csv                 every signal pin with its edge, layer and
                                                       place
manifest               manifest.txt                    each file's SHA-256 and size, the commit,
                                                       the run and the databases' hashes
=====================  ==============================  =========================================

The sign-off timing of both levels scales the extracted capacitance by 1.12 at
the slow corner and 0.88 at the fast one. The SPEF files carry the same
nominal values at each corner and that scale as their capacitance unit
(``*C_UNIT 1.12 PF`` at slow, ``1 PF`` at typical, ``0.88 PF`` at fast), so a
timer that honours the header's unit, as OpenSTA does, times them as sign-off
does; one that ignores it must apply the scale itself. The project's flat
checks read these files as they are.

The written constraints keep each port delay on the register clock pin
nearest the mean clock arrival (``-reference_pin``), chosen at the slow
corner, so another timer can read them without the sign-off command's helper.
The project's flat timing, clock report and budget check time both levels
from this set: the two routed netlists, the SPEF files and the top's
stand-alone constraints of each mode (``scripts/flat_inputs.tcl``). The flow's own files (``build/L/final.v``, ``final.def``,
``final.spef`` and ``final.sdc``) stay where the flow writes them.

2.2 Corners
-----------

The timing views and sign-off use the corners given in the following table.

======  =====================  ===================  =======================
corner  standard cells         SRAM macros          use
======  =====================  ===================  =======================
slow    1.08 V, 125 C          1.08 V, 125 C        setup, clock budgets
typ     1.20 V, 25 C           1.20 V, 25 C         lane view only
fast    1.32 V, -40 C          1.32 V, -55 C        hold
======  =====================  ===================  =======================

Each Liberty file is written in a session with one corner loaded and without
the ports' driving cells, and the top's session reads the lane's view of the
same corner. The reset pins (``core_rst_n`` of both levels, ``ring_rst_n`` of
the top) carry the recovery and removal checks of their synchronisers. The
lane abstract allows mirroring (``SYMMETRY X Y``), because lanes 2 and 3
stand in MY; the top's abstract does not, because the block is placed in R0.

3 Placement in the chip
=======================

3.1 Outline and layers
----------------------

The block is a rectangle of 5,400 x 2,700 um (14.58 mm2) with its long edge
south. The four lanes fill the north of it, each 1,320.00 x 1,927.80 um, and
the top's own logic and SRAMs fill a strip 741 um deep along the south.
Signals are routed on Metal1 to Metal5 and power on TopMetal1 and TopMetal2,
so every layer is in use above the block. The layout is checked without chip
wiring over it, and chip signals must stay outside the outline.

The block must be placed in R0. A mirrored block would reverse the port DSP's
pin order along the south edge.

3.2 Pins
--------

Every signal pin is on the south or the west edge. The pin rows are given in
the following table, with coordinates from the block's south-west corner.

=====  ======  =======  ===========================  =====  ===================================
edge   layer   pitch    span                         pins   content
=====  ======  =======  ===========================  =====  ===================================
south  Metal2  2.88 um  x = 2,247.84 to 3,117.60 um  303    FFT input, corrected output, error
                                                            return, core clock and reset
west   Metal3  2.52 um  y = 99.96 to 213.36 um       46     register ring, ring clock and
                                                            reset, scan and test ports
=====  ======  =======  ===========================  =====  ===================================

The south pins follow the port DSP's order, interleaved by port. Within a bus
the bits rise from west to east. The order from west to east is given in the
following table.

=========  ==============================================================
group      pins, west to east
=========  ==============================================================
port 0     fft_data[0] to [31], out_data[0] to [31], err_sign[0], [1]
port 1     fft_data[32] to [63], out_data[32] to [63], err_sign[2], [3]
shared     fft_valid, fft_first, fft_tone[0] to [10], err_valid,
           err_tone[0] to [10]
clock      core_clk, at x = 2,700.00 um, the middle of the edge
shared     core_rst_n, out_valid, out_tone[0] to [10]
port 2     fft_data[64] to [95], out_data[64] to [95], err_sign[4], [5]
port 3     fft_data[96] to [127], out_data[96] to [127], err_sign[6], [7]
=========  ==============================================================

The west pins are sorted by name from south to north: ``ring_clk``,
``ring_in[0]`` to ``[7]``, ``ring_out[0]`` to ``[7]``, ``ring_rst_n``,
``scan_en``, ``scan_in[0]`` to ``[12]``, ``scan_out[0]`` to ``[12]`` and
``test_mode``.

3.3 Power
---------

The block's supply pins are its TopMetal2 straps, which run east-west across
the whole die, 10 um wide, one of each net every 100 um. VSS straps lie at
y = 40.12 + 100k um (k = 0 to 26) and VDD straps at y = 90.12 + 100k um
(k = 0 to 25). Below them, TopMetal1 straps run north-south at the same width
and pitch, and the lanes' own TopMetal1 straps are joined to the top's
TopMetal2. The top's abstract also lists the TopMetal1 straps' ends at the
north and south die edges (10 x 1.64 um each) as supply pins, because the
routed database carries them so; the chip connects on TopMetal2.

The chip must feed every TopMetal2 strap at both its west and its east end,
because the static IR analysis takes its sources there, 5 um inside the die
edge (x = 5 and 5,395 um). A strap fed at one end only has four times the
drop at its far end.

The static drop limit of 3% a rail is shared between the levels, because their
drops add. The shares and the figures of release 3.0's record run are given
in the following table.

======  =====  ============================================  =================
level   share  static drop, workload power                   source
======  =====  ============================================  =================
top     1.5%   0.38% at 115.5 mW for the block, fed at the   sign-off, run 023
               52 VDD and 54 VSS strap ends
lane    1.5%   0.02% at 21.06 mW a lane, fed at its 39       sign-off, run 023
               TopMetal1 pins of each net
======  =====  ============================================  =================

Both shares count from the strap ends, so the chip's own drop up to those
points comes on top of them. The power comes from the testbench's workload run
without cell delays, so glitch power is left out.

4 Clocks
========

4.1 Core clock
--------------

``core_clk`` runs at 87.5 MHz (11.428 ns) with a setup uncertainty of 0.34 ns
and a hold uncertainty of 0.05 ns. It enters at the middle of the south edge,
and the block's tree is built from that pin. The chip's own tree ends at the
pin, and every figure below counts from it. The budgets at the slow corner are
given in the following table.

==============================  =====================  =====================
point                           arrival from core_clk  limit
==============================  =====================  =====================
each lane clock pin             2.0 ns, the four       none
                                within 0.05 ns
top and lane flip-flops         3.35 to 3.65 ns        insertion 5.1 ns
top SRAM clock pins             at least 0.15 ns       insertion 5.1 ns
                                ahead of the top's
                                flip-flops' mean
lane SRAM clock pins            at the early edge of   insertion 5.1 ns
                                the lane's flip-flops
every flip-flop and SRAM pin    within 0.65 ns         skew 0.7 ns
==============================  =====================  =====================

The SRAM clock pins are clocked a little ahead of the flip-flops, each from
its own buffer next to the pin. The lead is derived in the specification
(section 5.3): the lane's read path needs none, and the lane keeps its SRAM
pins at the early edge of its flip-flops; the top's history SRAMs need about
0.2 ns for a read path that crosses 0.9 ns of wire to the strip centre. The
SRAM data inputs' hold is met by hold repair, not by the lead.

The flat arrivals of the release run are given in the following table
(run 023: ``make clock-report``, the project's clock report on the hand-off
netlists and sign-off's extracted parasitics of both levels, without
derates, in ns from ``core_clk``).

====================  =====  ====================  ====================
group                 sinks  slow min, mean, max   fast min, mean, max
====================  =====  ====================  ====================
top flip-flops        8,889  3.299, 3.471, 3.734   1.409, 1.486, 1.569
u_lane0 flip-flops    2,984  3.404, 3.503, 3.575   1.535, 1.576, 1.615
u_lane1 flip-flops    2,984  3.395, 3.494, 3.565   1.555, 1.597, 1.635
u_lane2 flip-flops    2,984  3.371, 3.470, 3.542   1.537, 1.578, 1.617
u_lane3 flip-flops    2,984  3.388, 3.487, 3.558   1.520, 1.561, 1.600
lane clock pins       4      2.053 to 2.076        0.918 to 0.958
lane SRAM clock pins  8      3.422 to 3.456        1.532 to 1.584
top SRAM clock pins   3      3.085 to 3.160        1.293 to 1.311
all 20,836 sinks      -      insertion 3.734,      insertion 1.635,
                             skew 0.648            skew 0.342
====================  =====  ====================  ====================

The whole table, with every sink, is written to
``build/clock_report/arrivals.csv``, and ``runs/023_release_3_0.rst``
holds the summary.

4.2 Partition clock budget
--------------------------

The lane has one clock-latency budget, valid for all four instances. It is
the flat budget less the 2.0 ns to the lane clock pin, as given in the
following table.

======================  ==========================  ===========================
point                   arrival from the lane's     derivation
                        core_clk pin
======================  ==========================  ===========================
lane flip-flops         1.50 ns mean                3.50 - 2.00 ns
lane SRAM clock pins    about 1.4 ns, at the early  specification, section 5.3
                        edge of the flip-flops
======================  ==========================  ===========================

The lane's layout is release 2.0's (run 019), whose sign-off gives its tree
a latency of 1.437 ns at the slow corner. Flat, in the release run (run 023,
``make budgets``, sign-off's parasitics without derates), each instance's
flip-flop mean is 1.417 to 1.433 ns behind its clock pin, within the budget
of 1.35 to 1.65 ns, and its SRAM clock pins are within their budget at all
four instances.

The top reads the lane's tree latency from the lane's slow timing view and
sets the four lane clock pins to the flip-flops' mean less that latency. A new
lane view therefore moves the lane pins with it, and the top's tree must be
rebuilt with the view. The top's routed ECO stage times the slow corner on
its extraction with sign-off's capacitance scale of 1.12 (the slow SPEF's
``C_UNIT``). While the latest lane pin is later than the flip-flops' mean
less the lane's own tree, the stage shortens the delay chain ahead of the
lanes by one buffer at a time, and it then balances the four lane pins on
that scaled extraction. In run 023 the lane pins arrive at 2.053 to
2.076 ns (spread 0.023 ns, limit 0.05 ns), and the lanes' flat flip-flop
means are 3.470 to 3.503 ns, against 3.471 ns for the top's flip-flops.

4.3 Ring clock and shift
------------------------

``ring_clk`` runs at 25 MHz (40 ns) and is asynchronous to ``core_clk``. It
has its own tree, which is not balanced against the core clock. In scan shift both clocks run at 25 MHz and stay asynchronous.

5 Port budgets
==============

5.1 Top
-------

Port delays count from the mean clock arrival at the block's registers, about
3.5 ns after ``core_clk`` at the slow corner, and not from the clock pin. They
hold when the chip clocks the port DSP's and the demappers' registers at that
same mean. Every input is driven by an sg13g2_buf_4 and every output loaded
with 20 fF. The budgets of ``xtc_top`` are given in the following table.

=======================  ========  =====  ========  ========  ======================
ports                    clock     dir    max (ns)  min (ns)  note
=======================  ========  =====  ========  ========  ======================
fft\_\*                  core_clk  in     4.6       0.0       south edge
err\_\*                  core_clk  in     5.7       0.0       south edge
out\_\*                  core_clk  out    5.1       0.0       south edge
ring_in\*                ring_clk  in     20.0      0.0       west edge
ring_out\*               ring_clk  out    20.0      0.0       west edge
scan_in\*, scan_out\*    own       both   1.0       0.0       functional mode, no
                         chain's                              data
core_rst_n, ring_rst_n   none      in     10.0      none      maximum delay from
                                                              the pin
every port, shift        both      both   10.0      0.0       scan shift
every port, capture      both      both   10.0      0.0       scan capture,
                                                              ``scan_en`` against
                                                              both clocks
=======================  ========  =====  ========  ========  ======================

The minimum of 0.0 ns means that the block repairs its own input hold against
a zero outside delay. Hold at the block's inputs then holds as long as the
chip's launching register is clocked no later than the block's register mean.

5.2 Partition
-------------

The lane has one set of port budgets, valid for all four instances, whatever
the length of the top's wire to each. They count from the mean clock arrival
that the top's stations and the lane's registers share. The budgets of
``xtc_lane`` are given in the following table, and derived in Crewel-XTC
specification, section 7.2.

======================  =====  ========  ========  ===============================
ports                   dir    max (ns)  min (ns)  note
======================  =====  ========  ========  ===============================
bc\_\*, lane_id         in     6.0       0.0       time used by the top outside
                                                   the lane's pins
rt\_\*                  out    6.0       0.0       as the inputs, 20 fF load
scan_in\*, scan_out\*   both   1.0       0.0       functional mode, no data
core_rst_n              in     6.0       none      maximum delay from the pin,
                                                   recovery in the view
every port, shift       both   20.0      0.0       the top's 10 ns and up to
                                                   10 ns of its wire
every port, capture     both   20.0      0.0       as in shift, with ``scan_en``
                                                   among the inputs
======================  =====  ========  ========  ===============================

The project's budget check (``make budgets``) times the flat design of the
release run, at the slow corner for the maxima and the fast corner for the
minima, from the lanes' mean register clock, and checks every lane input and
return path at each instance. Its worst figures in release 3.0's record run
(run 023, ``BUDGET PASS``) are given in the following table.

========  ========================  ======================  =================  =================
instance  input max (6.0)           input min (0.0)         return max (6.0)   return min (0.0)
========  ========================  ======================  =================  =================
u_lane0   5.159 bc_valid            0.080 bc_coef_req       1.595 rt_data[29]  0.131 rt_data[7]
u_lane1   4.355 bc_upd_data[107]    0.150 bc_upd_sign[0]    1.770 rt_skip      0.198 rt_data[8]
u_lane2   4.082 bc_coef_wdata[17]   0.079 bc_upd_sign[0]    1.897 rt_skip      0.209 rt_data[7]
u_lane3   4.751 bc_coef_wdata[26]   0.074 bc_data[65]       2.287 rt_skip      0.189 rt_data[31]
========  ========================  ======================  =================  =================

Figures are in ns, with the worst pin of each. In that run the lane clock
pins arrive within 0.023 ns of each other (limit 0.05 ns).

6 Resets
========

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchroniser in its own
domain, and each lane has its own synchroniser on ``core_rst_n``. The
requirements on the chip's reset drivers are given in the following table.

======================  ==========================================================
item                    requirement
======================  ==========================================================
minimum length          160 ns (4 ring_clk periods, 14 core_clk periods), for
                        each reset, with both clocks running
order                   free, alone or together
wire in the block       at most 10.0 ns from the pin to every synchroniser
first FFT and error     captured at the third core_clk rising edge after
input                   core_rst_n rises
first ring frame        B0 sampled at the third ring_clk rising edge after
                        ring_rst_n rises
======================  ==========================================================

A core reset starts the clear, which writes the identity row into every
coefficient bank. While it runs each output equals its port's own input
sample, and STATUS.clear_busy reads 0 from 4,096 + 16 core cycles after
``core_rst_n`` rises. What each reset does alone is given in Crewel-XTC
interface, section 12.

7 Test
======

7.1 Chains and modes
--------------------

The block has full scan with 13 chains, which do not cross clocks or levels.
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The chains are listed in
the following table, with their lengths in release 3.0's stitched netlists,
spare flip-flops included (release 2.0's in parentheses).

=========  =============  ==========  ==========  ================================
bits       level          clock       chains      flip-flops a chain
=========  =============  ==========  ==========  ================================
[3:0]      top            core_clk    4           2,220 to 2,223 (1,709 to 1,710)
[4]        top            ring_clk    1           159 (159)
[6:5]      u_lane0        core_clk    2           1,492 (1,492)
[8:7]      u_lane1        core_clk    2           1,492 (1,492)
[10:9]     u_lane2        core_clk    2           1,492 (1,492)
[12:11]    u_lane3        core_clk    2           1,492 (1,492)
=========  =============  ==========  ==========  ================================

The chains hold 20,984 flip-flops, 168 of them spares. A load of the longest
chain takes 2,223 x 40 ns = 88.92 us. The top's chains are new in release
3.0, and the lanes' are those of release 2.0.

The block has three modes, set by ``test_mode`` and ``scan_en`` as given in
the following table. Shift and capture run at the tester's period of 40 ns
(25 MHz) on both clocks.

==========  =========  ========================  ===============================
mode        test_mode  scan_en                   clocks
==========  =========  ========================  ===============================
functional  0          0                         core_clk at 87.5 MHz, ring_clk
                                                 at 25 MHz, asynchronous
shift       1          1                         both at 25 MHz
capture     1          0 around the capture      one pulse of core_clk or
                       edge (section 7.2)        ring_clk, the other held low
==========  =========  ========================  ===============================

With ``test_mode`` = 1 every reset synchroniser is bypassed, so a reset pin
reaches the reset pins of its flip-flops directly. Clock gates take
``scan_en`` on their test enable. Every gated clock therefore runs in shift,
and in capture each gate opens on its functional enable as the loaded state
sets it.

Each mode has its own constraints at both levels (``L.func.sdc``,
``L.shift.sdc`` and ``L.capture.sdc`` in the hand-off set). The shift
constraints hold ``scan_en`` at 1 by case analysis. The capture constraints
hold ``test_mode`` at 1 and leave ``scan_en`` free, so that its tree to every
scan enable and every clock gate's test enable is timed against the lead of
section 7.2. They keep the crossing and reset bounds of functional mode. The
capture mode is signed off at every corner on the lane and on the top of the
current release, and the flat timing check times it at both corners on the
hand-off set (run 023).

The lane's timing views (slow, typical and fast) are written from its
functional constraints, with ``test_mode`` and ``scan_en`` held at 0, and all
three carry the same arcs. They are given in the following table.

=========================  ==================================  =================================
lane pin                   arcs in each view                   what shift and capture add
=========================  ==================================  =================================
core_clk                   minimum period and pulse width,     nothing
                           tree latency
bc\_\*, lane_id            setup and hold to core_clk          nothing, the paths do not change
scan_in[1:0]               setup and hold of the first scan    nothing
                           flip-flop of each chain
rt\_\*, scan_out[1:0]      clock to output from core_clk       nothing
core_rst_n                 recovery and removal of the two     with ``test_mode`` = 1 the pin
                           synchroniser flip-flops             reaches all 65 reset flip-flops
                                                               of the lane directly
scan_en                    none, pin capacitance only          in capture it reaches the 2,984
                                                               scan enables and 18 clock gate
                                                               test enables of the lane
test_mode                  none, pin capacitance only          selects the reset bypass
=========================  ==================================  =================================

The views are therefore exact in functional mode and for the data pins in
every mode. The top's sign-off, which reads the views, times ``scan_en`` and
``core_rst_n`` only up to the lane pins in shift and capture. The lane's own
capture sign-off times their paths inside the lane, and the flat timing check
(``make flat-timing``) times them through the lane netlists of the
hand-off set: in capture it finds ``scan_en`` timed to all 3,002 enables of
each lane and ``core_rst_n`` to all 65 reset flip-flops, against none and 2
in functional mode.

7.2 Capture protocol
--------------------

``test_mode`` is 1 throughout shift and capture. Every input (``scan_in``,
``scan_en`` and the functional inputs) changes only between a clock edge and
10 ns after it, never ahead of the edge, so hold is met against a zero outside
delay. These times count as the port budgets do (section 5.1), from the mean
clock arrival at the block's registers, which is about 3.5 ns after the clock
pin at the slow corner. At a lane pin the same change comes
within 20 ns, the top's 10 ns and up to 10 ns of its wire.

A pattern is a load, one capture cycle and an unload, and the unload overlaps
the next load. The capture cycle is given in the following table, with times
from the last shift edge of the load. A clock pulse is high for the first
20 ns of its period, as the constraints define the clocks.

=========  ==================================================  ========================
time (ns)  event                                               clocks
=========  ==================================================  ========================
0          last shift edge of the load                         both rise
0 to 10    ``scan_en`` falls, the functional inputs take the
           pattern's values
30 to 40   outputs valid for the tester's strobe
40         capture edge                                        core_clk or ring_clk
                                                               rises, the other stays
                                                               low
40 to 50   ``scan_en`` rises
80         first shift edge of the unload                      both rise
=========  ==================================================  ========================

``scan_en`` therefore leads both the capture edge and the first unload edge
by 30 ns. The capture constraints bound its path to every scan enable and
every clock gate's test enable at 39.66 ns from an edge of either clock (the
tester period less the setup uncertainty of 0.34 ns), the 10 ns outside the
block included. The bound is a maximum delay from ``scan_en``, because its
input delay against one clock would otherwise fall under the other clock's
crossing bound of 11.428 ns.

Only one clock is pulsed in a capture cycle. The ring clock's tree is not
balanced against the core clock's, and their arrivals lie about 2 ns apart, so
a pulse on both would race every crossing between the domains. These are
``u_ring_slave.req``, ``req_write``, ``req_address`` and ``req_data`` into the
core domain, and ``u_ring_bridge.ack``, ``busy``, ``resp_error``,
``resp_data`` and ``core_ready`` into the ring domain. With one domain pulsed,
a crossing is launched at the last shift edge, a tester period or more before
the other domain's capture pulse. The crossings therefore keep their
functional treatment, a maximum delay of one core period (11.428 ns) without
clock latency and no hold check. The constraints declare no clock groups,
because groups would remove that bound.

``core_rst_n`` and ``ring_rst_n`` are held at 1 through shift and capture.
The asynchronous reset faults are tested by reset patterns instead of a
capture pulse. After the load, both clocks are held low and one reset pin is
pulsed low, falling at least one tester period after the last shift edge and
rising at least one tester period before the first unload edge. Every
flip-flop with an asynchronous reset or set on that pin then unloads its reset
value, and every other flip-flop its loaded bit. ``core_rst_n`` reaches the
top's core domain and all four lanes, and ``ring_rst_n`` the ring domain. The
reset wire is bounded at 10 ns from the top's pin, of which 6 ns lie inside a
lane, in every mode.

7.3 SRAMs in test
-----------------

The 11 SRAM macros are clocked from the core clock tree without a gate, so
they see every core_clk edge of shift and capture. Their read and write
enables, address and write data come from flip-flops of the chains, so the
macros read and write at random through every load, and their content and
outputs are unknown in test. The BIST port of each macro is tied inactive in
the RTL (``A_BIST_EN`` and the other BIST inputs at 0), and ``A_DLY`` is tied
to 1.

ATPG must treat the macros as black boxes with unknown outputs. The SRAM
outputs feed nothing but the read data registers given in the following table,
and the bits that these registers take at the capture edge must be masked at
the unload.

=================  =======  ==============================  ==============================  ======
store              macros   instances                       read data register              bits
=================  =======  ==============================  ==============================  ======
history            2 x      ``u_history.g_sram[0].u_sram``  ``u_history.read_q``            128
                   2048x64  ``u_history.g_sram[1].u_sram``
error signs        1 x      ``u_error_store.u_sram``        ``u_error_store.read_data_q``   16
                   1024x16
coefficient banks  2 x      ``u_laneN.u_bank0``             ``u_laneN.read_bank0``          128 a
of lane N          2048x64  ``u_laneN.u_bank1``             ``u_laneN.read_bank1``          lane
=================  =======  ==============================  ==============================  ======

These are 656 flip-flops in all. Each is clocked through a gate on its
functional enable, so in a capture that leaves the gate closed it keeps its
loaded bit, which needs no mask.

7.4 ATPG constraints
--------------------

No ATPG is run by the project. A stuck-at pattern set must keep to the
following constraints:

- ``test_mode`` = 1 in every pattern.
- ``scan_en`` = 1 in shift and 0 in the capture cycle, with the times of
  section 7.2.
- ``core_rst_n`` and ``ring_rst_n`` at 1, except in reset patterns.
- One capture clock a pattern, ``core_clk`` or ``ring_clk``, with the other
  held low.
- SRAM outputs unknown (section 7.3).
- The 13 chains with their scan ports and lengths (section 7.1).

A pattern set needs the following from the block: the final netlists of both
levels, the order of each chain as the stitched hand-off netlists give it, the
protocol of section 7.2 with the constraints above and the capture
constraints of both levels, and a black-box model of each SRAM macro.

A pattern set must be generated again for release 3.0's top, because its
chains are new (section 7.1).

The project checks the protocol on the top's final netlist with its own
capture simulation instead (``make scan-capture``, run 023), with one
capture of each domain.

7.5 Transition patterns
-----------------------

Transition (at-speed) patterns are not supported, because the block has no
on-chip clock control and the tester clocks it at 40 ns. They would take a
clock controller for each domain, which passes two pulses at functional speed
(11.428 ns apart for core_clk) while ``scan_en`` is low, so that the first
pulse launches and the second captures. ``scan_en`` would then need no
at-speed timing. The chip's PLL clock would be multiplexed with the tester
clock ahead of the controller, and the capture constraints would be written
at 87.5 MHz for the core clock. The ring domain's functional period is the
tester's own 40 ns, so its controller needs no faster clock.

8 Register ring
===============

The block is one node of the chip's 8-bit register ring. Its node number is 1,
fixed in the RTL, so it takes the frames whose B0[4:0] is 5'b0_0001. The ring ports are given in the following table.

==========  ===  =====  =================================================
port        dir  width  connection
==========  ===  =====  =================================================
ring_clk    in   1      ring clock of every node, 25 MHz
ring_rst_n  in   1      ring reset, active low
ring_in     in   8      ring_out of the previous node, or the host
ring_out    out  8      ring_in of the next node, or the host
==========  ===  =====  =================================================

The node passes every byte from ``ring_in`` to ``ring_out`` one ring_clk cycle
later, substituting only the bytes of frames addressed to it, so the ring's
loop latency grows by one cycle. The idle byte is 0x00, and ``ring_out`` is
0x00 while ``ring_rst_n`` is low. Frames, status codes and the polling
sequence are given in Crewel-XTC interface, section 8.

9 Make targets and open items
=============================

9.1 Targets
-----------

The lane is built first, because the top reads its routed views from
``build/xtc_lane`` (another folder can be named by ``LANE_VIEWS``). The
targets are given in the following table, in build order.

=======================  ===============================================================
target                   builds or checks
=======================  ===============================================================
route-lane               lane clock tree, routing, final database, netlist, DEF, SPEF
                         and SDC
views-lane               lane abstract and Liberty at the slow, typical and fast corner
gds-lane                 lane GDS and picture
signoff-lane             sign-off of the lane (``xtc_lane-r2``)
route-top                the top from synthesis to its final database, netlist, DEF,
                         SPEF and SDC
gds-top                  top GDS, with the lane and SRAM layouts merged, and picture
signoff-top              sign-off of the top (``xtc_top-r3``)
ci                       lock, design, bench, coverage, mutants and the 47 planted
                         faults of the top (``xtc_top-r3``), the lane through
                         placement with equivalence and floorplan check, the spare
                         report of both placed levels, early sign-off runs of both
                         levels, and the lock, design and bench checks of releases
                         1.0 to 1.2
pin-orders               the signal pin order of each level
handoff                  every hand-off view of both levels into ``build/handoff/``,
                         with the manifest
flat-timing              flat setup and hold of both levels in the three modes at
                         both corners, from the hand-off set
clock-report             the arrival at every core-domain flip-flop and SRAM clock
                         pin, with a summary by group
budgets                  the lane's port and clock budgets at each of the four
                         instances
views-check              the hand-off views of each level agree on their pins, each
                         timing view is of its own corner and reads back into a timer
hold-area                hold-buffer share of the flat cell area
xsim                     four-state runs of the top's testbench with the SRAMs unknown
scan-sim                 shift through all 13 chains of both levels' stitched netlists
signoff                  both levels of release 3.0 from a clean checkout to GDS,
                         their sign-off and the project's own checks
scan-capture             a capture of each clock domain on the top's final netlist,
                         against a preset reference
counter-saturation       the register file's bench of its own, with SKIPPED and
                         ERR_DROPPED through saturation
strap-check              each version bit of the final top netlist read from its
                         own strap, with the tie cell of the other value beside it
strap-trial              the straps moved to 0x06 in a copy of the final netlist,
                         proven equal to the RTL at 0x06
spare-report             spares by type, share and clusters, and the farthest logic
                         cell from a full cluster, on both final DEFs
pin-compare              outline, pins and pin order of both levels' hand-off views
                         against release 1.2's
lane-compare             the lane's final DEF and GDS against run 019's sums
                         (release 2.0's lane)
own-check-faults         every own check on a bad input, each of which must fail
release1-layouts         releases 1.0 to 1.2 rebuilt into ``build/r1``, with
                         ``release1-compare`` (final DEFs against run 015's) and
                         ``release1-frozen`` (both ECOs' frozen checks)
signoff-release1         releases 1.0 to 1.2 signed off with their own checks
release-check            the two sign-offs again under the release bars, against
                         the record that ``make -k signoff SIGNOFF_FLAGS=--record``
                         wrote
=======================  ===============================================================

``signoff`` runs the lane, then the top, then the own checks of both.
``make ci`` takes 13.6 minutes on a clean clone (run 022). Releases 2.0 and
2.1 build at commit dba962b, where ``make -k signoff`` rebuilds release 2.0,
checks it against run 019's sums and makes ECO 3 on it, and ``make handoff
handoff-eco3`` writes both hand-off sets. ECO 3's patch, scripts, sign-off
configuration and faults stay in the tree, outside the build and CI.
Releases 1.0 to 1.2 keep the targets they were released with, run as
``make -C release1 TARGET`` (``release1/README.rst``).

9.2 Sign-off and open items
---------------------------

Release 3.0, the block to hand off, is run 023, from a clean checkout of
commit 78b5c8f with an empty build folder, in two steps:

1. ``make -k signoff SIGNOFF_FLAGS=--record`` built both levels from their
   sources to GDS (82 minutes, exit 0) and gave SIGNOFF PASS for
   ``xtc_lane-r2`` (29 checks) and ``xtc_top-r3`` (31 checks, faults 47 of
   47), in the three modes. The top's sign-off gives setup
   +0.738 ns and hold +0.132 ns, and the lane's gives release 2.0's figures
   (setup +0.663 ns, hold +0.121 ns, 21.06 mW). Every own check passed on
   the record build, and ``make handoff`` wrote the hand-off set.
2. Both sign-offs ran again on the same build under the release bars, as
   ``make release-check`` runs them but each with an output folder of its
   own, and gave SIGNOFF PASS for ``xtc_lane-r2`` (30 checks, record 18 of
   18) and ``xtc_top-r3`` (32 checks, record 19 of
   19, faults 47 of 47).

The own checks of the record build are given in the following table, with
their limits.

=======================  ==========================================  ===================
check                    release 3.0 (run 023)                       limit
=======================  ==========================================  ===================
flat timing, func        setup +0.602 ns, hold +0.087 ns             met at both corners
flat timing, shift and   setup +1.318 ns, hold +0.087 ns             met at both corners
capture
clock insertion          3.734 ns slow, 1.635 ns fast                5.1 ns
clock skew               0.648 ns slow, 0.342 ns fast                0.7 ns
lane clock pins          2.053 to 2.076 ns, spread 0.023 ns          1.85 to 2.15 ns,
                                                                     spread 0.05 ns
lane tree latency        1.417 to 1.433 ns                           1.35 to 1.65 ns
hold buffers             4.03% of the flat cell area                 10%
spares                   top 1,101 of 54,863 cells (2.01%),          1.5% to 3%, 250 um
                         220.8 um, lane 504 of 26,240 cells
                         (1.92%), 216.5 um
floorplan                die 5,400 x 2,700 um (aspect 2.000),        2:1, 30 um, 52%
                         channels 29.76 um, lane utilisation
                         52.10%
straps                   8 bits from their straps (0x05), the 0x06   none
                         copy equal to the RTL at 0x06
pins and lane layout     pins equal to release 1.2's (1,470          none
                         lines), lane DEF and GDS equal to run
                         019's
=======================  ==========================================  ===================

The top's routed ECO stage repairs setup to 0.40 ns on the slow corner's
scaled extraction (section 4.2), with the cells held in place and the clock
tree left alone. Run 022 is the release's development build and no run of
record. Its record gives the reason for each change of the flow.

The record runs of the earlier releases follow.

Release 1.0 is run 013, from a clean checkout of commit 8cf9a25 with an
empty build folder, in two steps, each level run one at a time:

1. ``make -k signoff SIGNOFF_FLAGS=--record`` built both levels from their
   sources to GDS, gave SIGNOFF PASS for ``xtc_lane`` (29 checks) and
   ``xtc_top`` (30 checks) with each level's figures written to
   ``runs/signoff.csv``, and passed every own check: flat timing in both
   modes at both corners, the clock report, the lane budgets at each
   instance, the hand-off views, hold-buffer area, floorplan and scan
   targets, four-state simulation and scan shift. ``make handoff`` then
   wrote the hand-off set (24 views and the manifest).
2. ``make -k signoff-lane signoff-top SIGNOFF_FLAGS=--release`` (what
   ``make release-check`` runs) ran both sign-offs again on the same
   databases under the release bars, which compare each figure with the
   record of step 1 and allow no open item.

``signoff/pending`` is empty. The verdict lines, the own checks and the
manifest's summary are in ``runs/013_release_1_0.rst``.

The top's DRC runs the kit's main rules only, as a release run of a design
over 10,000 cells does (``[decks] extra_rules = false``); the lane's DRC runs
the main and the extra rules, so each lane instance has passed the extra
rules on its own GDS. The top's DRC and LVS take the lane as a black box
proved by the lane's own run on the same GDS. The merged GDS of the top was
also read by a stricter form of the kit's antenna deck, in which a diode
protects a gate only where the wiring up to the layer being judged reaches
it; it found no marker (run 013, run by hand, not part of ``make signoff``).

Release 1.1 is run 014, on that build of release 1.0 with the ECO at commit
e4900d9, in three steps:

1. ``make signoff-eco1 SIGNOFF_FLAGS=--record`` applied the patch, ran the
   ECO stages on release 1.0's routed top and gave SIGNOFF PASS for
   ``xtc_top-eco1`` (31 checks, the frozen check included: 578 cells added,
   151 removed, none moved or resized, 1,229 nets rerouted).
2. ``make handoff-eco1`` wrote release 1.1's hand-off set, and ``make
   own-checks-eco1`` passed every own check on the ECO top with release
   1.0's lanes (flat func +0.664 / +0.108 ns, insertion 3.603 ns, skew
   0.579 ns, budgets 33 of 33 with worst input 4.910 ns, hold buffers 4.11%).
3. ``make signoff-eco1 SIGNOFF_FLAGS=--release`` ran the ECO's sign-off
   again under the release bars against that record.

Release 1.1 did not start from a clean checkout: its steps ran on run 013's
build of release 1.0, whose databases main rebuilds byte for byte, and the
lane's and release 1.0 top's sign-offs were not run again for it. The
record is ``runs/014_eco1.rst``.

Release 1.2 is run 015, from a clean checkout with an empty build folder:

1. ``make -k signoff SIGNOFF_FLAGS=--record`` (04:49 to 09:03, exit 0)
   rebuilt every level from its sources and gave SIGNOFF PASS for
   ``xtc_lane`` (29 checks, the capture mode included), ``xtc_top`` (30,
   release 1.0 unchanged), ``xtc_top-eco1`` (31, its frozen check against
   the rebuilt release 1.0 included) and ``xtc_top-eco2`` (31, in the three
   modes, frozen against ECO 1: 1 cell added, 2 nets rerouted). It wrote
   every hand-off set with the capture constraints, and every own check of
   the three releases passed. The final DEFs are byte-identical to those of
   runs 013 and 014.
2. The checks added after that commit ran on the same build with the final
   commit's scripts: flat timing in the three modes (``FLAT PASS``, capture
   +2.745 / +0.078 ns), the capture simulation (``CAPTURE PASS``, and its
   fault case fails) and ECO 1's faults check (24 of 24).

``make release-check`` was not run whole in this release. The lane's
sign-off ran under the release bars on the record build (30 checks, record
18 of 18), and ECO 2's ran in run 016 (SIGNOFF PASS, 32 checks, record 19 of
19), so release 1.2's release check is complete. Run 017 rebuilt the layouts
of releases 1.0 to 1.2 from ``release1/`` with final DEFs byte-identical to
run 015's, and both ECOs' frozen checks passed on them.

Release 2.0 is run 019, from a clean checkout of commit 02adf26 with an
empty build folder. ``make -k signoff SIGNOFF_FLAGS=--record`` (102
minutes) gave SIGNOFF PASS for ``xtc_lane-r2`` (29 checks) and
``xtc_top-r2`` (31 checks, ECO 1's counter mutants caught as faults 24 of
24), both in the three modes, and wrote the hand-off set. Under the release bars, on the
same build, both passed again (30 and 32 checks, records 18 of 18 and 19
of 19).
Every own check passed on the record build: flat timing (func +0.161 /
+0.098 ns), skew 0.616 ns against 0.7 ns, every lane budget (lane pins
2.024 to 2.074 ns, lane tree latency 1.417 to 1.434 ns), spares, straps,
scan and the rest. The pin comparison ran on the same hand-off set after
its make recipe was fixed (commit d256c0a), since the record run had
called it without its levels. The comparison with release 1.2 is in
``runs/019_release_2_0.rst``.

Run 018 (commit 74c3ac9) had missed the flat skew (0.706 ns) and seven lane
clock budgets. Two fixes followed. The lane's tree target went from 1.50 to
1.60 ns, which adds one trunk buffer. The top's routed ECO no longer upsizes
its latest clock leaves: each upsized buffer had its clock gate's long net
routed again after hold repair, and that made the net slower.

Release 2.1 is run 021, from a clean checkout of commit ddee78d with an
empty build folder. ``make -k signoff SIGNOFF_FLAGS=--record`` (181
minutes, exit 0) rebuilt release 2.0 with final DEFs and GDS files equal to
run 019's, signed it off again, and then made ECO 3 on that top. It gave
SIGNOFF PASS for ``xtc_lane-r2`` (29 checks) and ``xtc_top-r2`` (31), with
run 019's figures, and for ``xtc_top-eco3`` (32 checks), in the three
modes. ECO 3's
frozen check against the rebuilt release 2.0 found no change to the base
layers, the clock tree, the pins, the outline or the top metals, no cell
moved or resized, 20 nets rerouted, and 3 tie cells counted as added and 3
as removed, which are the three version bits moved between the tie cells of
their strap pairs. Its faults check caught the 13 mutants of the drop flag.
Every own check of both releases passed on the record build. Those of
release 2.1 gave release 2.0's figures: flat func +0.161 / +0.098 ns,
insertion 3.714 ns, skew 0.616 ns, lane pin spread 0.050 ns, hold buffers
4.48%. The strap check read 0x04, the spare report listed the six spares in
use, and the pin comparison found release 2.1's hand-off views equal to
release 2.0's.
``make handoff handoff-eco3`` wrote both hand-off sets with their
manifests. Under the release bars, on the record build,
``xtc_top-eco3`` passed again (33 checks, record 19 of 19, faults 13 of 13)
and so did ``xtc_lane-r2`` (30 checks, record 18 of 18) and ``xtc_top-r2``
(32 checks, record 19 of 19).

Sign-off's electrical check asks for a buffer or pad at each switching port
of the final layout, and it passed on release 2.0's top in run 019, on
release 2.1's in run 021 and on release 3.0's in run 023. A diode or cell
added after the flow's repair stage is therefore judged at sign-off, and the
port-buffer item that release 2.0 listed is closed.

The items that stay open for the hand-off are listed below.

- The top's own logic misses its locked ceiling of 24,000 cells
  (specification, section 11). Release 3.0's synthesis gives 28,405 cells
  without buffers and tie cells, 1.18 times the ceiling, and 8,992
  flip-flops. Sign-off's count, which includes buffers and tie cells, is
  32,121 synthesised cells, 1.34 times the ceiling (run 023; release 2.1:
  18,795). The 2,048 map flags and the second write port of both flag
  arrays make most of the growth. Sign-off's size check allows 1.5 times
  the locked figure, so it passes.
- The flat skew, 0.648 ns at the slow corner against 0.7 ns (run 023), is
  the thinnest margin of release 3.0. It spans the earliest history SRAM
  clock pin (3.085 ns), which the top's SRAM lead puts ahead of the
  flip-flops, and the latest top flip-flop (3.734 ns).
- No chip-level design has read the top's abstract into a floorplan. The
  views are checked by ``make views-check`` only: the pins of LEF, Liberty,
  netlist and pin order agree, each Liberty is of its own corner with
  clock-to-output fast < typical < slow, and each is read back and timed
  under a one-cell wrapper (run 013: lane 382 pins, top 349 pins).
- The top's SRAM clock lead (0.30 ns at the tree stage) is wider than its
  read path needs in run 009's placement (+1.190 ns of slack). The
  specification, section 5.3, gives why it is kept.
- The core reset clears every map flag, so the first pass of every tone
  after a core reset makes no update (specification, section 2.3). This is
  not seen at the ports, because the clear that the reset starts zeroes the
  history, and an update from a zero vector is zero.
- Sign-off's comparison of the lane's RTL with its netlist is not a full
  proof: 288 of its 9,509 compare points (the multiplier's pair sums,
  ``u_mac.pair_sum_i``) rest on 20,000 random cycles (run 013). Both levels'
  netlist comparisons hold ``scan_en`` at 0, so the scan outputs are not
  compared. The scan shift simulation (``make scan-sim``) shifts data
  through all 13 chains of the stitched netlists instead.
- Mutants 14, 19 and 102 of the top and 7, 11, 24 and 27 of the lane
  survive the bench, as in run 007, whose record gives for each why no test
  at the ports shows it. The top's mutant 105 (``u_lane1.bundle_valid_e3``
  without reset) survives too. It loads 0 from a register still in reset at
  the first edge, as run 007's survivor 107 does. Both levels meet the
  mutant bars.
- The top's bench reaches a SKIPPED count of 1 at most, because each skip
  costs a timed-out access of 4,096 cycles, so sign-off's coverage leaves
  SKIPPED's saturation branches uncovered. The register file's own bench
  (``make counter-saturation``) drives them, and catches the mutant of the
  SKIPPED increment's saturation, which is a fault of ``xtc_top-r3`` with
  the 23 other caught mutants of the counter logic, planted in ``rtl/``. Two
  mutants still survive: they change only the outcome of a skip meeting a
  SKIPPED write, which cannot happen (interface, section 7.3), and an
  assertion in the register file watches for it.
- The reset sweep accepts ERROR or DONE for a read whose answer the core
  gave just before a core reset, because the ports do not show which of the
  two the ring side takes (Crewel-XTC design review, section 4, W2).
- The model refuses a return of an old-map pass that arrives after the
  first pass under the new map, so the rule that such a sign counts at the
  tone's second pass under the new map (interface, sections 6.2 and 11) is
  not tested (design review, section 4, W3).
- Release 1.1's sign-off under the release bars is run 014's, on the same
  databases that run 015 rebuilt and signed off of record.
- No ATPG has been run, and no pattern set exists for release 3.0's top.
  The capture simulation checks one seeded pattern of each domain against a
  preset reference at zero delay (section 7.4).
- The version strap pairs stand at a fixed offset from the top core's
  corner, clear of the spare grid by its present pitch only.

The figures of the recorded runs are given in the following table.

=======  ========  ================  ==========================================
run      level     stage             figure
=======  ========  ================  ==========================================
001      xtc_lane  synthesis         18,809 cells, 296,784 um2
001      xtc_top   synthesis         16,840 cells of its own, 444,581 um2
002      xtc_lane  legal placement   setup +0.53 ns at the slow corner, ideal
                                     clock
003      xtc_lane  routed, sign-off  setup +0.612 ns, hold +0.027 ns, router
                                     clean
008      both      flat, sign-off    flat setup +0.246 ns, hold +0.004 ns;
                                     skew 0.737 ns (missed)
009      both      flat, sign-off    flat setup +0.664 ns, hold +0.108 ns;
                                     insertion 3.574 ns, skew 0.557 ns
010      xtc_lane  whole, of record  SIGNOFF PASS; setup +0.628 ns, hold
                                     +0.127 ns, 20.95 mW, IR 0.026%
010      xtc_top   whole, of record  SIGNOFF PASS; setup +1.250 ns, hold
                                     +0.138 ns, 113.94 mW, IR 0.42%
010      both      own checks        all pass; hold buffers 4.11% of the
                                     flat cell area
011      both      budgets           BUDGET FAIL: bc_valid 6.332 and 6.540 ns
                                     at u_lane0 and u_lane3
012      xtc_top   timing, budgets   top rebuilt with the lane input bounds;
                                     setup +1.252 ns, hold +0.132 ns; BUDGET
                                     PASS, worst input 4.899 ns
013      xtc_lane  release 1.0       SIGNOFF PASS; setup +0.628 ns, hold
                                     +0.127 ns, 20.95 mW, IR 0.026%
013      xtc_top   release 1.0       SIGNOFF PASS; setup +1.252 ns, hold
                                     +0.132 ns, 113.96 mW, IR 0.38%
013      both      own checks        all pass; flat setup +0.664 ns, hold
                                     +0.108 ns; insertion 3.600 ns, skew
                                     0.578 ns; hold buffers 4.12%
014      ECO top   release 1.1       SIGNOFF PASS; setup +1.260 ns, hold
                                     +0.123 ns, 114.02 mW, IR 0.38%; 578
                                     cells added, 151 removed, none moved
014      both      own checks        all pass; flat setup +0.664 ns, hold
                                     +0.108 ns; insertion 3.603 ns, skew
                                     0.579 ns; hold buffers 4.11%
015      xtc_lane  release 1.2       SIGNOFF PASS with capture; capture setup
                                     +3.302 ns, hold +0.056 ns
015      ECO top   release 1.2       SIGNOFF PASS with capture; setup +1.260
                                     ns, hold +0.123 ns; capture +2.792 /
                                     +0.105 ns; 1 cell added, 2 nets
                                     rerouted
015      both      own checks        all pass; flat capture +2.745 /
                                     +0.078 ns; CAPTURE PASS in both domains
019      xtc_lane  release 2.0       SIGNOFF PASS; setup +0.663 ns, hold
                                     +0.121 ns, 21.06 mW
019      xtc_top   release 2.0       SIGNOFF PASS; setup +0.336 ns, hold
                                     +0.099 ns, 115.49 mW
019      both      own checks        all pass; flat func +0.161 / +0.098 ns;
                                     insertion 3.714 ns, skew 0.616 ns
021      ECO top   release 2.1       SIGNOFF PASS; setup +0.336 ns, hold
                                     +0.099 ns, 115.49 mW; 20 nets rerouted,
                                     no cell moved or resized
021      both      own checks        all pass; release 2.0's flat figures;
                                     straps read 0x04
022      xtc_top   development       no run of record; setup +0.738 ns,
                                     hold +0.132 ns, lane pin spread
                                     0.023 ns; CI 13.6 minutes
023      xtc_lane  release 3.0       SIGNOFF PASS; setup +0.663 ns, hold
                                     +0.121 ns, 21.06 mW, IR 0.02%
023      xtc_top   release 3.0       SIGNOFF PASS; setup +0.738 ns, hold
                                     +0.132 ns, 115.5 mW, IR 0.38%
023      both      own checks        all pass; flat func +0.602 / +0.087 ns;
                                     insertion 3.734 ns, skew 0.648 ns;
                                     hold buffers 4.03%
=======  ========  ================  ==========================================

10 Metal-only fixes
===================

Release 3.0 is built so that a later fix can be made in the metal and via
layers alone, on the same base layers. Spare cells stand in clusters on a
regular grid over the standard-cell area of both levels, and the version
byte of the ID register comes from strap cells whose connection a metal
change can move. A release made this way keeps the outline, pins, pin order,
cells and cell places of release 3.0, so the chip's floorplan and the
block's abstract stay valid.

10.1 Spare cells
----------------

Spare cells are inserted by the flow after global placement, before the
scan chains are stitched and before the clock tree is built. Each level's
standard-cell area (the core outside the macro halos) is cut into
rectangular regions, and each region into equal tiles whose half width plus
half height is at most 225 um. A cluster is placed at the centre of every
tile that holds logic, or lies beside a tile that does, so every logic cell
is within 250 um, Manhattan, of a full cluster. The grid of each region is
given in the following table.

=======  ===============================  =============  ===============  ========
level    region                           tiles          pitch (um)       clusters
=======  ===============================  =============  ===============  ========
lane     band between the banks           4 x 3          201.2 x 203.9    12
lane     east column                      2 x 10         247.5 x 190.5    16
top      west end, ring slave included    7 x 3          197.9 x 242.0    21
top      under history SRAM 0             3 x 1          271.5 x 69.2     3
top      centre of the strip              2 x 4          249.9 x 181.5    8
top      under the error-sign SRAM        1 x 2          266.8 x 179.7    2
top      between the error-sign SRAM and  1 x 3          203.1 x 242.0    3
         history SRAM 1
top      under history SRAM 1             3 x 1          271.5 x 69.2     3
top      east end                         7 x 3          197.9 x 242.0    15
=======  ===============================  =============  ===============  ========

The north end of the lane's east column and six tiles at the east end of
the top's strip hold no logic, so those tiles have no cluster. The contents
of one cluster are given in the following table. Every cluster of the lane
holds two inverters, NAND2 gates and delay cells. Every cluster of the top
holds two inverters, buffers, NAND2 gates, AOI21 gates and delay cells.

======================  ====================  ==========  =========
function                cell                  lane        top
======================  ====================  ==========  =========
inverter                sg13g2_inv_1          2           2
buffer                  sg13g2_buf_2          1           2
NAND2                   sg13g2_nand2_1        2           2
NOR2                    sg13g2_nor2_1         1           1
AOI21                   sg13g2_a21oi_1        1           2
OAI21                   sg13g2_o21ai_1        1           1
MUX2                    sg13g2_mux2_1         1           1
XOR2                    sg13g2_xor2_1         1           1
hold delay              sg13g2_dlygate4sd3_1  2           2
antenna diode           sg13g2_antennanp      1           1
scan flip-flop, reset   sg13g2_sdfrbpq_1      1           1
tie high                sg13g2_tiehi          1           1
tie low                 sg13g2_tielo          3           3
cells                                         18          20
======================  ====================  ==========  =========

The cluster nearest the ring slave (``spare_0_0_1`` at the west end of the
top) holds a second flip-flop, ``spare_0_0_1_ringflop_0``, on ``ring_clk``.
Every other spare flip-flop is on ``core_clk``. The delay cell is the one
that hold repair uses, and the diode is the one that antenna repair uses,
because a metal-only fix can add neither.

Each cell is named ``spare_<region>_<column>_<row>_<function>_<n>``. The
gates, diodes and tie cells are dont_touch. The spare count of each level on
the final layout of release 3.0 (run 023, the lane's layout being run
019's) is given in the following table. Fill and decap cells are not
counted.

=======  ========  ===========  ========================  ======  ===========================
level    clusters  spare cells  placed standard cells     share   farthest logic cell
=======  ========  ===========  ========================  ======  ===========================
lane     28        504          26,240                    1.92%   216.5 um from its cluster
top      55        1,101        54,863                    2.01%   220.8 um from its cluster
=======  ========  ===========  ========================  ======  ===========================

Every gate input and diode pin is tied to a tie cell of its own cluster,
with at most 8 pins on each tie cell, and every gate output is open. The
figures are printed by ``make spare-report`` from the final DEFs, which
also lists every cluster with its centre.

10.2 Layers of a metal-only fix
-------------------------------

A metal-only fix may change the signal layers and their vias, as the
following table gives. The kit's layer list puts GatPoly and Cont below
Metal1, and the wells, Activ and the implants below those.

=======================================  ==============================
layers                                   in a metal-only fix
=======================================  ==============================
NWell, nBuLay, Activ, GatPoly, pSD,      never changed
nSD, SalBlock, ThickGateOx
Cont                                     never changed
Metal1 to Metal5, Via1 to Via4           may change
TopVia1, TopMetal1, TopVia2, TopMetal2   not changed (power grid and
                                         the lane's supply pins)
=======================================  ==============================

Cont joins Metal1 to Activ and GatPoly, so it belongs to the devices. Every
contact of the block lies inside a standard cell, an SRAM or the lane, and
every spare pin is a Metal1 shape, so a fix never needs a new contact and
Cont is kept with the base layers. A fix routes its nets on Metal1 to Metal5
in both levels, as the layout does. Within a lane, a change applies to all
four instances, because they share one layout.

10.3 Using a spare flip-flop
----------------------------

Each spare flip-flop is stitched into a scan chain and sits on a leaf of its
domain's clock tree, like any other flip-flop. Its pins are connected as
the following table gives.

=======  ==================================  ===================================
pin      as built                            in a fix
=======  ==================================  ===================================
CLK      leaf net of the domain's tree       unchanged
SCE      a net of the scan_en tree           unchanged
SCD      Q of the previous flip-flop in the  unchanged
         chain, or ``scan_in``
Q        SCD of the next flip-flop, or       kept, and joined to the new loads
         ``scan_out``
D        tie low of its cluster              moved to the new logic
RESET_B  tie high of its cluster             moved to the domain's reset net
                                             where the new register needs one
=======  ==================================  ===================================

A fix must keep the Q to SCD link and the SCE connection, so the chains
keep their lengths and order. The chain lengths of section 7.1 include the
spares. A pattern set for the fixed release is generated again from its
netlist, with the changed flip-flop in the same chain position. The reset net of a domain is taken from a neighbouring
flip-flop of the same domain, so that the reset synchroniser and its
bypass in test mode cover the new register too.

10.4 Version straps
-------------------

Each bit b of the ID register's version byte comes from its own strap cell
in the kept module ``u_regs.u_version_straps``, the tie cell
``strap[b].tie.u_cell``, whose output drives only that bit's read path. A
tie cell of the other value, ``strap[b].tie.u_other``, is placed beside it
with its output open. Release 3.0 reads 0x5854_4305, version byte 0x05, so
bits 0 and 2 come from tie-high cells and bits 1 and 3 to 7 from tie-low
cells. A metal-only release moves the connection of each bit that changes
from one tie cell of its pair to the other, so 0x05 to 0x06 moves bits 0
and 1 (``make strap-trial``). The strap cells and their nets are dont_touch
from synthesis on, so no repair replaces them.

10.5 Sign-off of a metal-only release
-------------------------------------

A metal-only release is signed off as an ECO of release 3.0 at the level
that it changes. Its configuration includes the same locked limits and adds
a ``[frozen]`` table whose start is release 3.0's final DEF of that level.
The table keeps ``base_layers`` (the same cells in the same places, fill
included), ``clock_tree``, ``pins``, ``pin_order`` and ``outline``. A spare
flip-flop is a sink of the tree already, so a fix that uses it leaves the
tree as it is. A fix that uses spare
cells adds, removes and moves no cell, so the frozen check must report zero
cells moved and resized, and ``nets_rerouted`` is bounded as a goal. Its
netlist comparison counts a version bit that moves to the other tie cell of
its pair as one tie cell removed and one added, so a version change of n
bits reports n added and n removed while ``base_layers`` shows no cell
changed (section 10.6).
The ID register's new value and the strap check on the final netlist are
part of its own checks, with the floorplan and scan check, the spare report,
and the scan shift and capture simulations.

10.6 Release 2.1, the first metal-only fix
------------------------------------------

Release 2.1 (ECO 3) is the first fix made this way. It adds the STATUS drop
flag and moves the version to 0x04 on release 2.0's routed top, and leaves
the lane as released. Its steps run at commit dba962b. The make steps are
given in the following table, with the time each took in run 021, read from
the times of their outputs. The
ECO's layout steps took 80 s in all, and its sign-off most of the rest.

==========================  =================================================  ========
step                        what it does                                       time
==========================  =================================================  ========
``release2-compare``        release 2.0's rebuilt final DEFs and GDS files     19 s
                            against run 019's sums, ahead of any ECO stage
``eco3-src``, synthesis     the patch applied to a copy of the sources, and    5 s
                            the copy synthesised as the proof's golden
netlist change              ``flow/eco3.tcl`` on release 2.0's final           3 s
                            database: spares rewired, straps moved
proof before routing        ``tools/equivalence_eco.sh``, register by          3 s and 3 s
                            register, and its trial that must fail
routing                     ``flow/eco_route.tcl``: the changed nets routed    14 s
                            with every other wire held, then spliced and
                            compared with release 2.0's final DEF
final views                 ``flow/eco3_finish.tcl``: database, DEF,           29 s
                            netlist, SPEF, then the GDS
sign-off                    ``xtc_top-eco3``, of record                        62 min
==========================  =================================================  ========

The netlist change took its cells as the following table gives. Each gate
comes from the cluster nearest the median of its input drivers, and the
flag flip-flop is the spare nearest the register file's flip-flops.

===========================  ================  ===========================================
spare                        cell              function
===========================  ================  ===========================================
``spare_0_1_1_flop_0``       sg13g2_sdfrbpq_1  ``drop_seen``: D from the next-state
                                               inverter, RESET_B from ``net11191``, the
                                               reset of the register file flip-flop
                                               nearest it with room under the fanout
                                               limit; CLK, SCE, SCD and the Q to SCD
                                               link as routed
``spare_0_1_2_mux2_0``       sg13g2_mux2_1     keep = !(write to ERR_DROPPED with D[31]):
                                               S from ``u_ring_bridge.host_wdata[31]``,
                                               A1 from the decoded write (low active),
                                               A0 from its cluster's tie high
``spare_0_1_1_aoi21_0``      sg13g2_a21oi_1    !(drop | flag & keep)
``spare_0_1_1_inv_0``        sg13g2_inv_1      the flag's next state
``spare_0_1_2_aoi21_0``      sg13g2_a21oi_1    !(bit 3 value | STATUS select & flag),
                                               ahead of the read qualifier
``spare_0_1_2_inv_0``        sg13g2_inv_1      read data bit 3 into its a21o
===========================  ================  ===========================================

The STATUS select in the netlist is the address decode alone, so the flag
term enters bit 3 ahead of the gate that qualifies every read data bit as a
register read, and a STATUS write loads 0. The version straps of bits 0 and
1 moved to their tie-low cells and that of bit 2 to its tie-high cell. The
stage changed 20 nets, the inputs and outputs of the used cells, the tie
nets they left, the reset net, the flag's Q net and the three version nets.
None is a clock net, and the stage stops if one is. The flag's Q net keeps
its link to the next flip-flop's SCD but is routed again, because it gains
two loads. In release 2.1's top, 709 spares (1.83% of its cells) stay
unused. Cluster ``0_1_1`` has lost its flip-flop, AOI21 and inverter and
cluster ``0_1_2`` its MUX2, AOI21 and inverter, so the farthest logic cell
is 315.6 um from a full cluster there. Release 3.0's top has every cluster
full (section 10.1).

Two steps needed more than the plan of section 10.5:

- The router on a routed database moves sound wires of other nets and clock
  trunks to make way, whatever their wire type or dont_touch mark. The
  changed nets are therefore routed in a scratch session read from DEF, in
  which every other net's wiring is held as fixed special wires, and only
  their wiring is spliced into the changed DEF. The splice compares every
  other net with release 2.0's final DEF, and run 021 found all 37,238
  identical.
- A proof with free registers passes the fix but cannot refuse the read
  term placed after the qualifier, because a STATUS write's read data never
  reaches a port (run 020). The proof pairs registers one to one against
  the patched RTL's synthesis, with the flag flip-flop named as
  ``u_regs.drop_seen`` and the scan data pins tied low while ``scan_en`` is
  held at 0.

The spare buffers tried on the top's worst func path raised the sign-off
func setup from +0.336 to +0.450 ns and the flat one from +0.161 to
+0.316 ns, but the coupling of their new wires moved the flat skew and the
insertion by 0.001 ns, so release 2.1 leaves them out (run 020).
