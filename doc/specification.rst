.. -----------------------------------------------------------------------------
.. specification.rst : Crewel-XTC design specification
.. -----------------------------------------------------------------------------

=============================
Crewel-XTC specification
=============================

1 Design
========

Crewel-XTC is the upstream vectoring crosstalk canceller of a 4-port VDSL2 line
card, built in IHP SG13G2 and clocked at 87.5 MHz. The chip vectors one group of
four lines, so this block is the whole canceller. The four port FFTs deliver one
tone vector at most every second cycle. For every tone, the sample of each
victim line is corrected with one row of a 4x4 complex coefficient matrix, and
the matrix is adapted by sign-error LMS from the error signs that the port
demappers return one symbol later.

The design has two levels. The top level ``xtc_top`` holds the input and output
stations, the alignment FIFOs, the port-mapping crossbar, the history and
error-sign stores, the broadcast and return stations, the clear engine, the
registers and the register-ring slave. Four instances of one hardened
partition, ``xtc_lane``, each hold one victim line's coefficient row in two
SRAMs, together with the complex MACs, rounding and the coefficient update.
Instances ``u_lane0`` to ``u_lane3`` serve logical lines 0 to 3.

The main figures of the design are listed below.

======================================  =========================================
item                                    value
======================================  =========================================
process                                 IHP SG13G2, slow corner 1.08 V, 125 C
core clock                              87.5 MHz (11.428 ns)
register ring clock                     25 MHz, asynchronous to the core clock
tones                                   up to 2,048, 11-bit tone index
input rate                              one vector every second cycle
latency                                 11 cycles (bound 14)
complex multipliers a lane (M)          2
SRAM macros                             11 (ten 2048x64, one 1024x16)
planned cells                           92,076 (four lanes of 18,809, top 16,840)
die                                     about 5,400 x 2,700 um
======================================  =========================================

Everything that is seen at the ports and registers, with the outcome of every
collision between requests, is specified in Crewel-XTC interface. This document
specifies the function, the structure and the physical plan.

2 Function and formats
======================

2.1 Formats
-----------

Samples and coefficients are fixed-point complex numbers packed into 32-bit
words with I in the upper half. The formats are given in the following table.

=======================  =========================================================
item                     format
=======================  =========================================================
sample x, output y       16-bit signed I and Q, Q1.15, word {I[31:16], Q[15:0]}
coefficient c            16-bit signed I and Q, Q2.14, word {I[31:16], Q[15:0]}
identity row of lane v   c_vv = {16'h4000, 16'h0000} (1.0), every other c_vj = 0
error sign of port p     2 bits, bit 1 set when the error's I part is negative,
                         bit 0 set when its Q part is negative
step shift k             4 bits, 0 to 15, chosen by tone band
=======================  =========================================================

A sign bit b stands for s = -1 when b = 1 and s = +1 when b = 0.

2.2 Correction
--------------

Lane v computes the product sum of its coefficient row and the disturber vector
x of the tone at full width, without rounding:

.. code-block:: text

   S_I = sum over j of (cI_vj * xI_j - cQ_vj * xQ_j)
   S_Q = sum over j of (cI_vj * xQ_j + cQ_vj * xI_j)

The output is rounded half up and saturated separately for I and Q:

.. code-block:: text

   y = sat16((S + 2^13) >>> 14)

where sat16 limits to the range -32768 to 32767. With the identity row the
output equals the lane's own sample.

2.3 Adaptation
--------------

On a tone's pass in symbol n+1, the lane reads c(t), corrects the tone with it,
and then writes back the update formed from the error sign e_v(t, n) and the
previous vector x(t, n). The written value is first used on the tone's next
pass. Every coefficient of the row is updated, the diagonal included:

.. code-block:: text

   t_I = s_I * xI_j + s_Q * xQ_j          (18-bit signed)
   t_Q = s_Q * xI_j - s_I * xQ_j
   d   = (t + 2^k) >>> (k + 1)            (round half up)
   c   = sat16(c - d)                     (I and Q separately)

This is c_vj minus 2^-k csgn(e_v) conj(x_j) in the coefficient's scale, and it
needs adders only.

The step shift comes from eight bands. Band b has an inclusive upper tone edge
E_b and a shift K_b, and tone t takes K_b of the lowest b with t <= E_b. A tone
above every edge takes K_7.

The top keeps two flags for each of the 2,048 tones, a sign-received flag and
a map flag. Every return that the error-sign store's write buffer accepts sets
the tone's sign-received flag. A pass of the tone clears it when the pass forms
its update, whether or not any lane adapts, and the clear resets every
sign-received flag. A set and a pass's clear are written at the same edge, so
no set waits, whatever the spacing of returns and passes. A set for the tone
whose pass forms its update in that cycle is not written, because the pass
takes the sign by forwarding.

Every pass sets its tone's map flag. The pass of the first vector under a
changed port map clears the map flag of every tone and sets its own. The core
reset clears every map flag, and a clear leaves them as they are. A pass is the
tone's first under the map in force when it finds the tone's map flag clear or
is itself the pass of the first vector under a changed map. Such a pass makes
no update, because its previous vector and its returned signs were formed under
the old map. It still clears the tone's sign-received flag and writes its
vector into the history store, and the tone's next pass updates.

An update is applied in lane v only when all of the following hold:

- CONTROL.adapt[v] is set,
- the tone's sign-received flag was set when the pass formed its update,
- the tone's map flag was set then, and the pass is not the first under a
  changed map,
- no clear runs when the pass is sent or when its update is formed.

A pass that does not meet these conditions leaves the row unchanged. Without
the sign-received flag, a missing or late sign would be paired with the wrong
symbol's vector.

2.4 Clear
---------

A clear writes the identity row into every coefficient bank, zero into the
history store and the error-sign store, and resets every sign-received flag,
leaving the map flags as they are. It runs when the core reset ends and when
CONTROL.clear is written with 1. While it runs, the lanes substitute the
identity row for every row they read and drop every update, so each output is
its port's own sample.

The clear resets every sign-received flag at once when it starts, and empties
the error write buffer. It then has one 11-bit address counter, which advances
in every broadcast cycle that carries no tone. The lanes write the identity row
in that cycle, and the history and error-sign stores apply the zero write one
edge later, when no read can be made. No history or error-sign read is made for
a pass while the clear runs. The clear ends after address 2047, and the lanes
see it for one more slot so that the first read after it finds the stores free.
At the full input rate every other cycle is free, so a clear takes 2,048 tone
slots and ends 4,097 cycles after it starts.

3 Units
=======

Each unit is one module in a file of the same name. The units of both levels are listed in
the following table.

=================  =====  ======================================================
unit               level  content
=================  =====  ======================================================
input stations     top    pin registers for the FFT input and the error return
alignment          top    four per-port FIFOs of 16 x 32 bits and a tone FIFO,
                          absorbing a skew of 0 to 16 tones a port
crossbar           top    port-to-line map of samples and of the error signs
                          at the update, inverse map of the outputs
history store      top    two 2048x64 SRAMs holding the previous vector x(t, n)
error-sign store   top    one 1024x16 SRAM (two tones a word), a two-entry
                          write buffer, 2,048 sign-received flags and 2,048
                          map flags
band lookup        top    tone to step shift
broadcast          top    stations driving the current vector, the update
                          bundle, the clear and coefficient accesses to the lanes
return and output  top    return station, inverse crossbar, output pin register
clear engine       top    address counter and clear sequence
registers          top    control, status and band registers, coefficient-access
                          sequencing
version straps     top    strap cells of the ID register's version byte
ring slave         top    ring protocol on the ring clock and the handshake into
                          the core domain
coefficient banks  lane   two 2048x64 SRAMs holding the lane's row
complex MACs       lane   M = 2 complex multipliers of two stages, product sum,
                          rounding
update             lane   row FIFO of 8 entries, sign terms, shift, saturation
                          and write-back
=================  =====  ======================================================

The top's register side is split into the ring slave (``xtc_ring_slave``, ring
clock), the core side of the handshake (``xtc_ring_bridge``) and the registers
with coefficient-access sequencing (``xtc_regs``). The event counters SKIPPED
and ERR_DROPPED in ``xtc_regs`` count up and are lowered by a ring write of
the amount to subtract, as the interface notes give in section 7.3.

STATUS and ERR_DROPPED of ``xtc_regs`` are given in the following table.

==============  ======  ========================================================
register        bits    function
==============  ======  ========================================================
STATUS          [0]     clear_busy of the clear engine, read as it is
STATUS          [2:1]   map_pending and skew_pending of the alignment
STATUS          [3]     drop_seen: one flip-flop on core_clk, reset to 0 by the
                        core reset. At each edge it takes err_drop OR (drop_seen
                        AND NOT clear), where clear is a write of ERR_DROPPED
                        with bit 31 set, so a drop in the edge of that write
                        wins. CONTROL.clear does not change it. A STATUS write
                        ends with ERROR, loads nothing and returns data 0
ERR_DROPPED     [15:0]  count, C + err_drop - D at an edge with a write of data
                        D, else C + err_drop, floored at 0 and saturated at
                        0xFFFF after the sum. Bit 31 of a write clears
                        drop_seen and does not change the subtraction
==============  ======  ========================================================

``err_drop`` comes from the error-sign store's write buffer, one edge after the
return that found it full, so a drop is counted and flagged at the second edge
after the return is captured.

The ID register holds the design code 0x585443 in its upper 24 bits. Its
version byte comes from strap cells in the kept module ``xtc_version_straps``,
so that a metal-only revision can change it. Each release's ID is given in the
following table.

=======  ============  ===========================================================
release  ID            function
=======  ============  ===========================================================
1.0      0x5854_4301   read-only event counters
1.1      0x5854_4302   writable event counters
1.2      0x5854_4302   as release 1.1
2.0      0x5854_4303   as release 1.2, version byte from strap cells
2.1      0x5854_4304   as release 2.0 plus STATUS.drop_seen, a metal-only revision
                       of release 2.0 (ECO 3)
3.0      0x5854_4305   as release 2.1 except the flags (section 2.3) and the ring
                       answer (section 6)
=======  ============  ===========================================================

4 Pipeline and latency
======================

4.1 Stations
------------

The latency is counted from the core clock edge E0 that captures the last
port's sample of a tone at the input pin register, to the edge that launches
the tone's corrected vector at the output pins. Every crossing between the
levels is registered on both sides, and the SRAM read data are registered at
the macro's pins. The stations are given in the following table.

=====  ==============================================  =====  =================================
edge   station                                         level  place
=====  ==============================================  =====  =================================
E0     input pin register (fft\_ and err\_ inputs)     top    strip centre, at the south pins
E1     aligned and mapped vector                       top    strip centre
E2     broadcast station, drives bc\_                  top    north edge of the strip
E3     lane input register                             lane   lane south pins
E4     coefficient SRAMs take the address              lane   bank pins
E5     read register                                   lane   bank pins
E6     real products of pair (0,1)                     lane   band between the banks
E7     pair (0,1) summed, real products of pair (2,3)  lane   band between the banks
E8     pair (2,3) summed, pair (0,1) held              lane   band between the banks
E9     rounded sum, lane output register (rt\_)        lane   lane south pins
E10    return station                                  top    north edge of the strip
E11    inverse crossbar, output pin register           top    strip centre, at the south pins
=====  ==============================================  =====  =================================

The corrected vector therefore leaves L = 11 cycles after E0. Against the
bound of 14 cycles this leaves three spare stations, which layout may spend on
the broadcast or return path. A tone's SRAM read is issued in the cycle after
E3, without waiting for a slot phase, so the latency does not depend on the
spacing of the input vectors.

With two multipliers a lane, the two complex products of columns 0 and 1 are
formed in one cycle and those of columns 2 and 3 in the next, so each
multiplier does two products in a tone's two-cycle slot. Each multiplier has
two stages, real products and their complex sum, and the pairs are added and
rounded into the output register at E9.

4.2 Update path
---------------

The error sign for a pass must be captured no later than the edge that launches
that pass's corrected vector (E11 of the pass), so the update can only be
formed after E11. The top keeps every pass's tone, port map and clear bit in a
tag pipeline from E3 to E12 and forms the update from them. The alignment marks
the first vector under a changed map, and the mark travels with the pass to
E11, where the error-sign store reads the tone's map flag. The edges are given
in the following table.

=====  ========================================================================
edge   step
=====  ========================================================================
E2     history store reads x(t, n) as the pass enters the broadcast station
E3     history read register, and x(t, n+1) written to the same address
E4     x(t, n) enters the history hold FIFO
E5     lane pushes the row it read into its row FIFO
E11    error-sign store read of the tone's word
E12    error-sign read register, merged with the buffered write to the same
       word and with a return captured at E11, sign-received and map flags
       read, the tone's sign-received flag cleared and its map flag set
E13    broadcast station drives the update bundle (bc_upd\_)
E14    lane input register takes the bundle and pops its row FIFO
=====  ========================================================================

The stored signs are in port order, and the map of the pass puts them in line
order at E12. Every pass gets one bundle, in pass order. A bundle carries the
fresh bit, the lane's sign, the step shift and the previous vector in line
order. The fresh bit is driven to each lane on a separate wire, and it
is 0 when either flag was clear, the pass is the first under a changed map, the
lane's adaptation is off, or a clear ran when the pass was sent or runs when
the bundle is formed. The sign and the previous vector are undefined where the
fresh bit is 0. The step shift is looked up at E11 with the band registers of
that time.

A row waits in the lane from E5 to E14, and a previous vector waits in the top
from E4 to E13, nine cycles each. At one tone every second cycle at most five
passes lie in that window. The row FIFO has 8 entries (row 128 bits, tone 11
bits, identity flag, ring-write flag), so the bundle could come as late as 18
cycles after its pass's E3, against 11 now. The history hold FIFO has 5
entries.

The lane's update takes two stages after the bundle (sign terms with the
rounding constant, then shift, subtraction and saturation) and queues the row
in a write-back queue of two entries. The banks take the write at E17 at the
earliest, or one cycle later when a tone read holds the bank, and writes wait
behind older ones. The bank port serves, in order of priority, a tone read, a
clear write, a timed-out ring access and a queued write-back.

4.3 Throughput
--------------

A lane takes one tone every 4/M cycles, which is one every second cycle at
M = 2. The input has no backpressure, so the input rate is stated at that
figure. A symbol of 2,048 tones then takes 2 x 2,048 = 4,096 cycles of input.

The bench's figure ``symbol_cycles`` counts from the edge that captures the
last port's sample of a symbol's first tone to the edge that launches its last
corrected vector. The last tone is captured 2 x 2,047 = 4,094 cycles after the
first, and leaves L cycles later:

.. code-block:: text

   symbol_cycles = 2 x 2,047 + 11 = 4,105

The goal bounds M x symbol_cycles at 8,220, which is (4,096 + 14) x 2. At
M = 2 the design gives 8,210. At M = 1 a tone would enter every fourth cycle,
giving 4 x 2,047 + 11 = 8,199, which also meets the goal. Port skew does not
enter the figure, because it counts from the last port's sample.

5 Memories
==========

5.1 Macros
----------

All memories are single-port IHP macros, each behind a wrapper, with
A_DLY tied high and the BIST port tied off. The macros are listed in the
following table.

================  ==================================  =====  ===============  ==================
store             macro                               count  size (um)        word
================  ==================================  =====  ===============  ==================
coefficient bank  RM_IHPSG13_1P_2048x64_c2_bm_bist    8      784.48 x 626.70  bank 0 {c_v0, c_v1},
                                                                              bank 1 {c_v2, c_v3}
history           RM_IHPSG13_1P_2048x64_c2_bm_bist    2      784.48 x 626.70  bank 0 {x_1, x_0},
                                                                              bank 1 {x_3, x_2}
error signs       RM_IHPSG13_1P_1024x16_c2_bm_bist    1      236.80 x 336.46  tone 2w in [7:0],
                                                                              2w+1 in [15:8]
================  ==================================  =====  ===============  ==================

The 2048x64 banks are addressed by tone. The macros are placed only in R0, MX,
MY or R180, so that their vertical Metal4 supply pins stay vertical and Metal5
straps can cross them. The macros block Metal1 to Metal4 and leave Metal5 free
above them.

5.2 Store ordering
------------------

Every SRAM port takes at most one read in each two-cycle tone slot. The
scheduler of each store issues a read in the cycle that the tone needs it and
places writes in cycles without a read, and MEN, REN and WEN are low in idle
cycles. The stores differ in how a read meets a write to the same
address:

- The history store reads x(t, n) before it writes x(t, n+1) to the same
  address, and never forwards the write to the read.
- The error-sign store forwards a buffered write, merged under its bit mask,
  to a read of the same word.
- The coefficient banks write the update of a pass back in a later free cycle.
  A ring write replaces the update of its coefficient, and a ring read takes
  the read data of its tone's pass. The outcomes, with the timeout of an
  access whose tone does not pass, are given in Crewel-XTC interface,
  section 9.

5.3 SRAM timing
---------------

The SRAM clock pins' lead over the flip-flops is derived from the two paths
that it moves: the read path, from the clock pin through the macro to the read
register, which a lead helps at the slow corner; and the data inputs' hold,
which a lead helps at the fast corner. The figures below are sign-off's
parasitics of the lane signed off in run 010, timed with derates and
uncertainty, for the worst path of each kind.

.. code-block:: text

   read path, slow corner (lane, u_bank0 A_DOUT[3] to its read register)
     clock to read data                     9.480 ns
     wire and buffers to the register       0.568 ns
     register setup                         0.331 ns
     setup uncertainty                      0.340 ns
     sum                                   10.719 ns of 11.428 ns
     => 0.709 ns spare with the SRAM clocked with the register; the path
        meets timing with the SRAM clocked up to about 0.6 ns after it,
        so it needs no lead (slack +0.664 ns with the SRAM pin 0.09 ns
        after this register's, derated)

   data-input hold, fast corner (lane, u_bank0 A_DIN[0])
     macro hold time                        0.391 ns
     hold uncertainty                       0.050 ns
     launching register's clock to output   0.142 ns
     => a data path needs 0.30 ns more than clock-to-output beyond the
        SRAM's clock; a lead that covered it would be 0.3 ns at the fast
        corner, about 0.7 ns at the slow one, and on its own would break
        the flat skew of 0.65 ns (section 7.1). Hold repair puts the delay
        on the data inputs instead (slack +0.109 ns after the routed repair)

The lane therefore needs no lead, and keeps its SRAM clock pins at the early
edge of its flip-flops' spread: the tree stage aims 0.10 ns before the
flip-flops' mean, which the routed lane of run 010 gives as 0.13 to 0.14 ns at
the slow corner and 0.02 to 0.03 ns at the fast one (flip-flops 1.418 to
1.568 ns behind the lane clock pin, SRAM pins 1.378 to 1.382 ns, with the
flow's extraction and derates). They then widen the flat skew by 0.04 ns at
most.

At the top the history SRAMs (2048x64) sit at the strip's ends. In run 008
their read registers stood at the strip centre, about 0.9 ns of wire and
buffers away, and with the SRAM clocked 0.42 ns before the top flip-flops'
mean sign-off read +0.305 ns on that path, so the path needed about 0.2 ns of
lead to keep 0.1 ns. The top therefore aims at 0.30 ns at the tree stage. In
run 009 the placer put the read registers beside the macros (0.12 ns of
wire), and the path reads +1.190 ns with a lead of 0.29 to 0.36 ns (flat,
without derates), so it would meet timing without a lead as well; since the
placement does not hold the registers there, the top keeps its setting, and
a smaller top lead is left open. The error store's 1024x16 has a short read
path and rides on the same setting. The top's SRAM data inputs need hold
repair as the lane's do (+0.16 ns at the fast corner in run 009).

6 Clocks, modes and resets
==========================

The design has two clocks, which are listed in the following table.

=====  ============  =====================================  ==========  ============
clock  port          functional mode                        shift mode  capture mode
=====  ============  =====================================  ==========  ============
core   ``core_clk``  11.428 ns (87.5 MHz), slow corner      40 ns       40 ns
ring   ``ring_clk``  40 ns, asynchronous to the core clock  40 ns       40 ns
=====  ============  =====================================  ==========  ============

Setup uncertainty is 0.34 ns and hold uncertainty 0.05 ns in every mode, and
cell and net delays are derated by 5% early and late. Timing is checked at the slow
corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), where the SRAMs
take the kit's fast view at -55 C.

The modes are ``func``, ``shift`` and ``capture``. The shift mode holds
``scan_en`` and ``test_mode`` at 1 by case analysis, and the functional mode
holds them at 0. The capture mode holds ``test_mode`` at 1 and leaves
``scan_en`` free, with the lead that the capture protocol gives it
(Crewel-XTC integration notes, section 7.2).

The only crossings between the clocks are those of the register ring. Requests
cross into the core domain by a four-phase request and acknowledge handshake
with held data, and every crossing is either a two-stage synchroniser or data
that one qualifies. The core domain's reset state crosses into the ring domain
as a synchronised level. The core's answer to a request (error bit and read
data) is loaded when the access finishes and has no reset. The ring side takes
it only while it sees both the acknowledge and the core out of reset, so a core
reset just after the answer leaves the answer that it takes unchanged, and a
refused access never ends DONE.

The timing exceptions are listed in the following table, each with its reason.

==========================  ==================================  ====================================
paths                       exception                           reason
==========================  ==================================  ====================================
ring_clk to core_clk, and   max delay 11.428 ns without clock   held data arrive before the
core_clk to ring_clk        latency, no hold check              synchroniser that qualifies them
core_rst_n, ring_rst_n      max delay 10.0 ns from the pin      every synchroniser sees the release
                            (6.0 ns inside the lane), no hold   within one core period of the others
                            check
==========================  ==================================  ====================================

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchroniser in their own domain. Each lane has
a separate synchroniser on ``core_rst_n``. With ``test_mode`` = 1 the synchronisers
are bypassed and the reset pin drives the flops directly, so that scan controls
every reset. What each reset does alone, and its minimum length, are given in
Crewel-XTC interface, section 12.

7 Clock and port budgets
========================

7.1 Clock tree
--------------

The core clock enters at the middle of the south edge and is built as a
designed tree. A trunk from the pin feeds a balanced tree to the four lane
clock pins and to the top's own sinks, and each lane builds its own tree from
its clock pin. The budgets at the slow corner, counted from ``core_clk`` and
measured flat without derates, are given in the following table.

==========================  ===============================================
point                       arrival
==========================  ===============================================
each lane clock pin         2.0 ns, the four within 0.05 ns after routing
lane and top flip-flops     3.5 ns +/- 0.15 ns (3.35 to 3.65 ns)
lane SRAM clock pins        at the early edge of the lane's flip-flops,
                            0.10 ns before their mean at the tree stage
top SRAM clock pins         0.30 ns before the flip-flops' mean at the
                            tree stage, at least 0.15 ns once routed
                            (section 5.3)
every sink                  within 0.65 ns of every other
==========================  ===============================================

The limits follow from the table:

.. code-block:: text

   insertion = latest flop                   = 3.65 ns  (limit 5.1 ns, 1.45 ns spare)
   skew      = (3.5 + 0.15) - (3.5 - 0.30)   = 0.45 ns planned
               (latest flip-flop less the earliest SRAM pin), with 0.20 ns
               for routing drift and the lanes' offset against the top's
               mean: at most 0.65 ns, so that one extraction difference
               does not reopen the limit of 0.7 ns

Both figures are measured flat, without derates, at each corner. The sinks are
every rising-edge register clock pin of ``core_clk`` at both levels, clock gates
excepted, and every SRAM clock pin. Insertion is the latest arrival and skew
the latest minus the earliest. The project's clock report gives both at the
slow and the fast corner, with the distribution of each group of sinks (the
top's flip-flops, each lane's flip-flops, each SRAM clock pin).

Each lane builds its tree from its clock pin with sg13g2_buf_4, buf_8 and
buf_16 (buf_16 at the root) in clusters of 8, with the SRAM clock pins taken
off the net first. Each SRAM then gets an sg13g2_buf_8 5 um from its clock
pin, fed from the tree net that brings the pin nearest to 0.10 ns before the
flip-flops' mean. The lane's tree latency (about 1.50 ns) sets the 2.0 ns
target of the lane clock pins.

The top's tree builder balances the top's flip-flops and clock gates, with
the lane and SRAM clock pins taken off ``core_clk`` and a skew bound of
0.25 ns, and builds the ring clock's tree in the same step. A root buffer 5 um
inside the clock pin and a chain of sg13g2_buf_2 ahead of it bring the top's
flip-flops to a mean of 3.50 ns. Two designed branches leave the clock pin's
net:

- the lanes, through one buf_16 driver in the middle of the strip and a buf_16
  under each lane's clock pin, each lane padded to the latest and a common
  chain bringing the four to the flip-flops' mean less the lane's tree latency,
- the SRAMs, through one buf_8 feed and a buf_8 5 um from each clock pin, with
  delay chains bringing each pin to the flip-flops' mean less 0.30 ns.

Every inserted clock cell is legalised before the next arrival is read, because
stacked buffers moved by legalisation shift the arrivals by up to 0.2 ns.

Routing moves the arrivals again: the lane clock pins drifted from 0.05 to
0.10 ns apart, and a few top leaves behind the alignment rows' clock gates
came out late (run 008). Part of that drift was the flow's own extraction,
which read every via at 0.002 ohm: the platform's estimation settings
overwrite the cut layers' resistance in the database, where the technology
LEF gives 20 ohms (4 and 2.2 ohms on the top vias), and the lanes' branches
climb through many vias. Every extraction of the flow now sets the
technology LEF's cut resistances back first, as the sign-off extraction does
(run 009). A stage on the routed database then reads the
extracted wires with the kit's extraction rules (those of sign-off) and, at
the top, sizes each lane's buffer (and pads it where sizing is not enough) to
bring every lane clock pin within 0.02 ns of the latest. Releases 1.0 to
1.2 also upsized the buffers between the latest top leaves and their clock
gate. Release 2.0 leaves those leaves as routed, because the upsized
buffers' parent nets, routed again after hold repair, came out slower than
before (run 018: latest top flip-flop 3.749 to 3.861 ns; run 019, without
the step: 3.714 ns at sign-off). At both levels it then
repairs slew and load with 20% in hand and hold at both corners, and routes
the touched nets again.

7.2 Lane budgets
----------------

The partition has one set of budgets, valid for all four instances. Its clock
budget follows from section 7.1, less the 2.0 ns to the lane clock pin. Its
port budgets count from the mean clock arrival at the lane's registers, which
the top's stations share. They are given in the following table.

=====================  ===================  ====================================
item                   budget               derivation
=====================  ===================  ====================================
lane flip-flops        1.5 ns from the      3.5 - 2.0 ns
                       lane clock pin
lane SRAM clock pins   about 1.4 ns from    the lane's flip-flops' early edge
                       the lane clock pin   (section 5.3)
bc\_ and lane_id       6.0 ns outside,      top needs about 2.5 ns, lane about
inputs                 0.0 ns minimum       1.0 ns
rt\_ outputs           6.0 ns outside,      top needs about 2.2 ns, lane about
                       0.0 ns minimum       0.9 ns
every port, shift      20 ns                the top's 10 ns plus up to 10 ns of
and capture                                 the top's wiring
core_rst_n             6.0 ns               the top's 10.0 ns less 4.0 ns of
                                            wire to the farthest lane
=====================  ===================  ====================================

The top's part of an input is the broadcast station's clock-to-output
(0.5 ns), about 3,000 um of routed wire through the strip's north band at
0.45 ns/mm buffered (1.35 ns), the fan-out to four lanes (0.3 ns) and an
allowance for the two levels' means (0.3 ns), about 2.5 ns. The lane's part is
the input buffer and wire to its input register (0.5 ns), setup (0.2 ns) and
uncertainty (0.34 ns), about 1.0 ns. Of the 11.428 ns period, 6.0 ns outside
leaves the top 3.5 ns of margin and the lane 5.43 ns. The outputs are alike,
with the lane's clock-to-output and output buffer at about 0.9 ns. The top
buffers each ``rt_`` net within about 100 um of the lane pin, so a load of
20 fF is assumed there. The minimum of 0.0 ns makes each lane repair its own
input hold against a zero outside delay, so hold across the edge holds for
every instance whatever the top's wire length.

7.3 Hold buffers
----------------

Top stations and lane input registers are balanced to the same mean, so the
hold margin across the partition edge is set by the spread of +/- 0.15 ns and
the hold uncertainty. A path from a top station to the nearest lane can see
0.30 + 0.05 = 0.35 ns against it, which a short path does not cover. About one
delay cell a bit is planned there. Counting the lane inputs (4 x 337 bits), the
returns (4 x 35 bits) and the inputs of the SRAMs (10 x 142 and 45 bits), about
2,950 delay cells of 16.33 um2 give about 48,000 um2 of hold buffers.

The limit is 10% of the cell area. At the first synthesis the cells take
4 x 296,784 + 444,581 = 1.63 mm2, so the limit is about 163,000 um2.
Hold is repaired at both corners with a margin of at least 0.10 ns, which the
SRAM inputs need. At the top an SRAM's clock branch shares no path with the
stations beyond the clock pin, so the top's margin can be larger. A hold buffer is any delay cell or any cell that the router
inserted for hold. The cell area counts every standard cell of the top
and the four lanes, without fill, decap, tap and antenna cells and without
the macros.

8 Floorplan
===========

8.1 Lane
--------

The lane outline is the same for all four instances. Its width is fixed at
1,320 um, so that four lanes and three channels fill the top's 5,400 um, and
its height by a starting utilisation of 52%,
(cell area + macro area) / core area, from the netlist entering the floorplan.
The core is inset by whole sites and rows, 10.08 um at each side and 11.34 um
at the top and bottom. For the plan's outline of 1,320 x 1,910 um:

.. code-block:: text

   core            = 1,299.84 x 1,887.32 um        = 2,453,214 um2
   macro area      = 2 x 784.48 x 626.70           =   983,267 um2 (40%)
   cell area @ 52% = 0.52 x 2,453,214 - 983,267    =   292,404 um2
   per cell        = 292,404 / 16,000              =      18.3 um2

Utilisation counts scan flip-flops as their plain twins, and leaves out the
tie cells that the floorplan adds for tied pins. The outline is fixed at RTL
freeze from the netlist of that time. The first synthesis (section 11) gives
296,784 um2 of cells and 7,424 um2 of buffers, so:

.. code-block:: text

   core height = (304,208 + 983,267) / (0.52 x 1,299.84)  = 1,904.8 um
               = 1,905.12 um in whole rows
   die         = 1,320.00 x (1,905.12 + 2 x 11.34)         = 1,320.00 x 1,927.80 um

The lane is laid out in two columns. The west column, 784.48 um wide, holds
coefficient bank 0 flush with the north-west core corner in R0 and bank 1 flush
with the south-west corner in MX, so that both face their pins (on the macros'
lower edge in R0) into a logic band between them. Each macro has a keep-out of
20 um. The band is then 1,905.12 - 2 x 626.70 - 2 x 20 = 612 um high and holds
the read registers, the complex MACs and the update. The east column, about
495 um wide beyond the keep-out, holds the boundary registers and the path from
the south pins to the band.

All 382 signal pins of the lane lie on its south edge, from the keep-out's east
edge (815 um) to 20 um before the east corner, on Metal2 and Metal4 two tracks
apart. That is one pin every 1.3 um over about 485 um.

8.2 Top
-------

The top is a 2:1 rectangle with its long edge south, where every wide interface
lies. The four lanes stand in a row along the north edge, and the top's own
logic and SRAMs fill a strip along the south. The main sizes follow from the
lane outline:

.. code-block:: text

   lane step = 1,320 + 29.76 (channel, whole sites)          = 1,349.76 um
   width     = 3 x 1,349.76 + 1,320 + 2 x 15.36 (margins)    = 5,400 um
   height    = 5,400 / 2                                     = 2,700 um
   strip     = 2,700 - 1,927.80 (lanes) - 2 x 15.36          =   741 um

With the plan's lane height of 1,910 um the strip was 760 um, or 730 um below a
30 um channel. The die is 14.58 mm2. The lanes are flush with the north core
edge, and lanes 2 and 3 are placed in MY so that their pins face the centre.
The strip's contents are placed as given in the following table.

==================================  ============================================
region                              content
==================================  ============================================
strip centre, over the south pins   input stations, alignment, crossbar,
                                    broadcast and return stations, output
                                    registers
north of the strip, either side of  history SRAMs 0 (MY, west) and 1 (R0, east),
a 1,000 um centre region            30 um below the lanes, pins facing south
north of the strip, 30 um east of   error-sign SRAM (R0) and its scheduler
mid-die
strip, west end, 250 um wide        ring slave, handshake and registers, near the
                                    ring pins, held in a region
channel and Metal5 over the         broadcast west and east to the lanes' pin
history SRAMs                       spans, return back to the centre
==================================  ============================================

Each macro of the top has a keep-out of 15 um. The strip's macros take
2 x 491,634 + 79,674 = 1,062,941 um2, and the top's own logic 444,581 um2 at
the first synthesis. Below the 30 um channel the strip is 5,400 x 711 um =
3.84 mm2, so it is filled to about 39%, which leaves room for the broadcast
and the hold buffers.

The broadcast carries the 332 shared bits and the 5 bits of each lane on its
side, and the return 2 x 35 bits, about 412 wires each way. The macros block
only Metal1 to Metal4, so these wires can run east-west on Metal5 over the
history SRAMs, where at a pitch of 0.42 um they take 173 um of the macros'
627 um height. The broadcast reaches the lanes at unequal distances, from
about 300 to 2,400 um from the strip centre.

8.3 Pins of the top
-------------------

Every wide interface of the top is on the south edge, on Metal2 at a pitch of
2.88 um, in the port DSP's order and interleaved by port. The 303 pins span
302 x 2.88 = 870 um around mid-die, so they lie under the strip's centre logic.
The order from west to east is given in the following table.

========  ===========================================================
part      pins
========  ===========================================================
port 0    fft_data, out_data and err_sign of the port
port 1    as port 0
shared    fft_valid, fft_first, fft_tone, err_valid, err_tone
clock     core_clk, at the middle of the edge
shared    core_rst_n, out_valid, out_tone
port 2    as port 0
port 3    as port 0
========  ===========================================================

The ring ports, ``scan_en``, ``scan_in``, ``scan_out`` and ``test_mode`` are on
the west edge, on Metal3 at a pitch of 2.52 um from 100 um above the south
corner.

9 Power grid
============

In this kit Metal1, Metal5 and TopMetal2 run east-west and TopMetal1
north-south. The grid is given in the following table.

==========  =====================  ==========================================
layer       level                  straps
==========  =====================  ==========================================
Metal1      both                   rails of 0.44 um along the rows
TopMetal1   both                   10 um wide, 100 um pitch a net, VDD and VSS
                                   50 um apart, joined to the rails. The
                                   lane's straps are its supply pins
Metal5      both, over each SRAM   4 um wide, 40 um pitch, 10 um from the
                                   macro edge, crossing the vertical Metal4
                                   supply pins and joined to TopMetal1
TopMetal2   top                    10 um wide, 100 um pitch a net, over the
                                   whole die, joined to the top's TopMetal1
                                   straps and to the lanes' TopMetal1 pins
==========  =====================  ==========================================

The Metal5 straps over an SRAM are offset so that a VDD strap crosses the
macro's short VDD pins at either end in every allowed orientation. The top is
fed at the west and east ends of every TopMetal2 strap, which are its power
sources. Signals use Metal1 to Metal5 at both levels, and clocks Metal2 to
Metal5.

The static drop of 3% a rail is shared as 1.5% for the top and 1.5% for the
lane, because the drops of the two levels add. The top's share is checked with
TopMetal2 straps 10 um wide, one of each net every 100 um, at an estimated
200 mW:

.. code-block:: text

   VDD straps     = 26 (y = 90.12 + 100k um), VSS 27 (y = 40.12 + 100k um)
   current each   = 200 mW / 1.2 V / 26           = 6.4 mA
   strap R        = 0.0145 ohm/sq x 5,390 / 10    = 7.82 ohm
   drop at centre = 6.4 mA x 7.82 ohm / 8         = 6.3 mV  (0.5% of 1.2 V)

The sources sit 5 um inside the die edge, at x = 5 and 5,395 um, so a strap
spans 5,390 um between them. The factor 8 applies to a strap loaded evenly and
fed at both ends. The
remaining 1% of the top's share covers the vias and TopMetal1.

Inside a lane, a Metal1 rail runs 100 um between two TopMetal1 straps of its
net. With an estimated 40 mW a lane spread over its core:

.. code-block:: text

   current a rail segment = 40 mW / 1.2 V x (100 x 3.78) / 2,453,214  = 5.1 uA
   rail R                 = 0.135 ohm/sq x 100 / 0.44                = 30.7 ohm
   drop                   = 5.1 uA x 30.7 ohm / 8                    = 0.02 mV

The lane's drop is therefore set by its vias and the TopMetal1 segments
between the top's TopMetal2 straps, and it stays well inside 1.5%. Both power
figures are estimates until the workload run gives the activity.

10 Test
=======

The design has full scan with the kit's scan flip-flops. After the floorplan
every flip-flop is replaced by its scan twin under the same name, with SCE on
``scan_en``, and the chains are stitched by location after a first global
placement. Chains are formed by clock port and do not cross a clock domain or a
level. Each runs serpentine over bands 40 um high and is cut into parts of
equal length. The 13 chains are listed in the following table.

===================  ============  ===========  ========================
scan_in / scan_out   level         domain       flip-flops a chain
===================  ============  ===========  ========================
[3:0]                top           core clock   2,223
[4]                  top           ring clock   158
[5+2v+1:5+2v]        lane v        core clock   1,478 (two chains)
===================  ============  ===========  ========================

Each level ties the ``scan_out`` bits of its chains low in the RTL, and the top wires the
lane chains through. Shift runs at 25 MHz, so a load of the longest chain takes
2,223 x 40 ns = 89 us. The first stage of a synchroniser is
stitched directly before the flip-flop that it feeds, so it does not end a chain
and its output reaches no new logic.

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``xtc_clock_gate``, with
``scan_en`` on the test enable. Gated groups are kept large (tens of flops or
more):

- the lane pipeline, enabled by a valid tone,
- the lane update path, enabled by the lane's adaptation enable or any update
  stage still valid, so that clearing the enable lets updates in flight finish,
- each store's scheduler,
- the ring slave's frame logic.

11 Sizing
=========

The first plan was 16,000 cells a lane and 12,000 for the top's own logic,
76,000 in all. The sign-received flags (2,048 flip-flops and their access)
were expected to add about 3,500 cells to the top, and the held rows about 900
flip-flops to each lane. The locked cell figures are ceilings at twice the
first estimates (32,000 a lane, 24,000 for the top), because synthesis
settings alone move a count by half.

If the first synthesis is far from the lane estimate, M is set within 1 to 2 to
come nearest it, and the planned size is corrected rather than padded or cut.
The first synthesis gave 18,809 cells a lane, 7% over the corrected estimate of
about 17,500. The multipliers take 10,702 of them at M = 2, so M = 1 would
bring the lane to about 14,300, 18% under the estimate, and would halve the
input rate to one vector every fourth cycle. M = 2 is therefore kept, and the
planned sizes are corrected to the first synthesis. The top's own logic is
16,840 cells in the plan, of which the flags take about 6,950 and the
alignment FIFOs about 5,900.

The top misses its ceiling. The map flags (2,048 flip-flops) and the second
write port of both flag arrays (section 2.3) bring its own logic to 28,405
cells (run 023), 1.18 times the ceiling of 24,000. Sign-off counts buffers and
tie cells too, which gives 32,121 synthesised cells, 1.34 times the ceiling.
The lane is within its ceiling.

The planned and measured figures are listed in the following table. Counts
leave out buffers and tie cells, except where the table gives the synthesised
count that sign-off reads.

==============================  ======================  ==========================
figure                          plan                    measured
==============================  ======================  ==========================
lane cells                      18,809 (first 16,000)   18,809, first synthesis
top cells, own logic            16,840 (first 12,000)   28,405, run 023
lane cells, ceiling             at most 32,000          18,809 (19,578
                                                        synthesised), run 023,
                                                        met
top cells, own logic, ceiling   at most 24,000          28,405 (32,121
                                                        synthesised), run 023,
                                                        missed
lane outline (die)              1,320 x 1,910 um        1,320.00 x 1,927.80 um
lane utilisation at floorplan   52%                     52.00%
top outline                     5,400 x 2,700 um        5,400 x 2,700 um
latency (latency_cycles)        11                      11, every bench run on RTL
symbol_cycles at M = 2          4,105                   4,105, workload on RTL
==============================  ======================  ==========================

12 Verification
===============

The reference model is bit-exact to sections 2 and 4, and it writes the
stimulus, the expected outputs and the expected ring read data of every replay
run. The self-checking testbench drives ``xtc_top`` from those files and
checks every corrected vector in order, every ring response and the final
coefficients. The model brackets the timing that the interface leaves free
(the arrival of a ring access, the moment an update is formed and the
write-back), and a case is kept only if its results are the same across that
range. The model also holds the error-sign store's two-entry write buffer,
which drains in every cycle without a sign read, so that returns in
consecutive cycles drop, count in ERR_DROPPED and set STATUS.drop_seen as in
the design. Only the case ``drop_seen`` sends such returns. Every other case
keeps its returns two cycles apart, loses none, and reads STATUS bit 3 as 0.

The testbench drives inputs at the falling edge of ``core_clk``, and the ring
at the falling edge of ``ring_clk``. The two clocks drift against each other.
Every reset pulse lasts exactly the minimum of 160 ns, placed away from every
clock edge. The latency of each output is counted from the capture of the beat
that carries its tone's last sample, and every output must show 11 cycles.
Every traffic run prints ``FIGURE latency_cycles``, the worst latency of the
run, and the workload run also prints ``FIGURE symbol_cycles`` and
``FIGURE lane_multipliers``. The goals bound the worst latency over all runs at
14 and ``symbol_cycles`` x M at 8,220. The runs first_cycles and resets start
from random register and SRAM contents.

Three further simulations complete the bench. A four-state run of
first_cycles, resets and ring_traffic, with the SRAMs unknown, fails on any
unknown output after the first reset. A scan shift run pushes random bits
through all 13 chains of the stitched netlists of both levels and checks the
length of every chain at ``scan_out``. The counter saturation bench drives
``xtc_regs`` alone through the saturation of both counters, with writes at
and around 0xFFFF, because SKIPPED reaches 0xFFFF only after 65,535 timed-out
coefficient accesses, about 268 million core cycles of the top's bench. It
also checks drop_seen at single edges and the read data register after a
STATUS write, which must be 0 with the flag set. No poll carries the data of
a write, so the top's bench cannot see that register then.

The bench runs are listed in the following table.

=============  ================================================================
run            content
=============  ================================================================
workload       four back-to-back symbols of 2,048 tones at the full rate,
               adaptation on
skew           512-tone symbols at port skews of 0 and of up to 5, 11 and 16
               tones, changed in traffic, with the same symbol_cycles in each
history        the same 256 tones in a new order with new data in each of four
               symbols, outputs and coefficients against the model
deadline       signs returned 12, 11 and 1 cycles before the deadline, at it
               and one cycle after it
signs          early, late, repeated and missing signs, short symbols, a clear
               with a coefficient write held behind it
ring_traffic   ring reads and writes at the full rate, a tone missing from the
               first symbol, timeouts, protocol errors and BUSY, and with
               ``+counters`` the counter writes and the drop flag below
adapt_gate     adaptation enable cleared in mid-symbol, coefficients loaded,
               enable set again
spacing        tones three cycles apart, one port at 16 tones of skew
first_cycles   both resets from power-on, first accepted edges, traffic through
               the automatic clear, core reset alone in mid-symbol
resets         each reset alone and both, during coefficient accesses and in
               each ring cycle of a register transfer, error returns in
               consecutive cycles
map_change     port-map change in traffic, error returns in a burst at the
               stated rate across a gap
random         random symbols, spacing, gaps, skews, map, bands and signs
=============  ================================================================

The ring_traffic run goes on with the counter cases of the interface notes,
section 7.3. Each counter is written alone, with data larger
than its count, at 0xFFFF with 0xFFFF and with 0, and written back with the
value read while ERR_DROPPED counts. ID and STATUS writes end with ERROR, and
ID reads 0x5854_4305. An ERR_DROPPED drop is placed in the write's own edge and
one edge either side from the ports alone. The bench locks the ring clock's
phase so that the write takes effect a fixed number of core edges after a
chosen edge, and sweeps a burst that loses exactly one return from two edges
before to two edges after it. Two sweeps (count 1 written with 2, and 0xFFFF
written with 1) tell the three alignments apart, and the run fails unless
each is seen. The replay case ``counters`` writes SKIPPED right after the DONE
of a timed-out coefficient access. A SKIPPED read must equal the last read,
less the writes since, unless a coefficient access or a core reset came
between, and an assertion in the register file fails if a skip meets a
SKIPPED write.

The run also checks STATUS.drop_seen. Drops set it and reads hold it. Writes
of ERR_DROPPED with data 0 and 0x7FFF_FFFF, bit 31 written to SKIPPED and
CONTROL, and STATUS writes of 0x0000_0000, 0x8000_0000 and 0xFFFF_FFFF (each
ended with ERROR and data 0) leave it, and a write of ERR_DROPPED with bit 31
clears it and still subtracts D[15:0]. With the ring clock locked as above, a
drop one edge before the clearing write's edge is cleared, and one in that
edge or one edge after it leaves the flag set. Firmware's sequence (Crewel-XTC
interface, section 7.3) is run with drops 1, 40 and 80 core edges after the edge
that reads the count, and the next poll must see each. A clear leaves the
flag and the count, and STATUS reads exactly 0x0000_0009 while it runs and
0x0000_0008 after it. The core reset clears the flag. The replay case
``drop_seen`` then checks the flag and the count against the model's write
buffer, with bursts of five and nine returns, bursts of four started on
either phase of the sign reads, and a burst ignored during a clear.
