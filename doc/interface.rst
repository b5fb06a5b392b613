.. -----------------------------------------------------------------------------
.. interface.rst : Crewel-XTC ports, registers and ring protocol
.. -----------------------------------------------------------------------------

========================
Crewel-XTC interface
========================

1 Overview
==========

``xtc_top`` takes one tone vector of four port samples on its FFT input, and
returns the corrected vector on its output 11 core clock cycles after the last
port's sample is captured. The port demappers return an error sign for every
tone and port on the error input, and these signs adapt the coefficients on the
tone's next pass. Registers and the coefficients are reached over an 8-bit
register ring on its own clock. The hardened partition ``xtc_lane`` is
instantiated four times inside ``xtc_top`` and has no ports on the chip.

All rules below count core clock rising edges, unless a ring clock is named. An
edge "captures" an input when the input pin register takes it, and "launches"
an output when the output pin register changes.

This document describes release 3.0, whose ID register reads 0x5854_4305.
Section 7.4 gives the releases and where the earlier ones differ.

2 Ports of xtc_top
==================

The ports of ``xtc_top`` are listed in the following table, in the order of the
RTL. Port p's 32-bit field is at bits [32p+31:32p], with I in the upper half.

==============  ===  =====  ======================================================
port            dir  width  description
==============  ===  =====  ======================================================
core_clk        in   1      core clock, 87.5 MHz
core_rst_n      in   1      core reset, active low, asserted asynchronously
fft_valid       in   1      a vector is presented
fft_first       in   1      first vector of a symbol (reference timing)
fft_tone        in   11     tone index (reference timing)
fft_data        in   128    samples, port p at [32p+31:32p]
out_valid       out  1      a corrected vector is presented
out_tone        out  11     tone index of the corrected vector
out_data        out  128    corrected samples, port order
err_valid       in   1      an error return is presented
err_tone        in   11     tone index of the error return
err_sign        in   8      error signs, port p at [2p+1:2p] (I sign, Q sign)
ring_clk        in   1      register ring clock, 25 MHz
ring_rst_n      in   1      ring reset, active low, asserted asynchronously
ring_in         in   8      ring bytes from the previous node
ring_out        out  8      ring bytes to the next node
scan_en         in   1      scan shift enable, 0 in functional mode and capture
test_mode       in   1      test mode, 0 in functional mode, 1 in shift and capture
scan_in         in   13     scan chain inputs
scan_out        out  13     scan chain outputs
==============  ===  =====  ======================================================

The timing budgets at the pins are given in the following table. They are
relative to the clock named, and apply at the slow corner.

=======================  ===========  =============  ===================================
ports                    clock        budget         note
=======================  ===========  =============  ===================================
fft\_\*                  core_clk     input 4.6 ns   south edge
err\_\*                  core_clk     input 5.7 ns   south edge, demappers farther away
out\_\*                  core_clk     output 5.1 ns  south edge
ring_in, ring_out        ring_clk     20 ns          west edge
core_rst_n, ring_rst_n   none         10.0 ns        maximum delay from the pin
scan_in, scan_out        own chain's  1.0 ns         functional mode, carries no data
                         clock
every port, shift mode   both, 40 ns  10 ns          scan shift at 25 MHz
every port, capture      both, 40 ns  10 ns          scan capture at 25 MHz, scan_en
                                                     against both clocks
=======================  ===========  =============  ===================================

The scan capture protocol is given in Crewel-XTC integration notes, section
7.2.

3 Ports of xtc_lane
===================

The lane ports are listed in the following table. Every ``bc_`` input is
captured by a flip-flop at the lane edge, and every ``rt_`` output is launched
by one. The inputs that are not registered at the edge are given after the
table. The top decodes the lane of a coefficient access and raises
``bc_coef_req`` only at that lane. ``bc_upd_fresh``, ``bc_upd_sign``,
``bc_adapt`` and ``bc_coef_req`` are driven for each lane, and
every other ``bc_`` input is shared by the four lanes.

==============  ===  =====  ======================================================
port            dir  width  description
==============  ===  =====  ======================================================
core_clk        in   1      core clock
core_rst_n      in   1      core reset, synchronised inside the lane
lane_id         in   2      tied to v at instance u_lane\ *v*
scan_en         in   1      scan shift enable
test_mode       in   1      test mode
scan_in         in   2      scan chain inputs
scan_out        out  2      scan chain outputs
bc_valid        in   1      a tone passes
bc_tone         in   11     tone index of the pass
bc_data         in   128    current vector, line j at [32j+31:32j]
bc_clear        in   1      clear running: rows read are replaced by the identity
                            row and updates are dropped
bc_clear_we     in   1      write the identity row at bc_clear_addr, only with
                            bc_valid = 0
bc_clear_addr   in   11     tone written by the clear
bc_upd_valid    in   1      update bundle of the oldest held pass
bc_upd_fresh    in   1      1: apply the update, already gated by this lane's
                            adaptation enable
bc_upd_sign     in   2      this lane's error sign (I, Q), undefined without
                            bc_upd_fresh
bc_upd_shift    in   4      step shift k of the tone
bc_upd_data     in   128    previous vector x(t, n), line order, undefined
                            without bc_upd_fresh
bc_adapt        in   1      this lane's adaptation enable
bc_coef_req     in   1      coefficient access for this lane, one cycle
bc_coef_write   in   1      1: write, 0: read
bc_coef_col     in   2      column j
bc_coef_tone    in   11     tone t
bc_coef_wdata   in   32     coefficient to write, {I, Q}
rt_valid        out  1      corrected sample of this lane's line
rt_data         out  32     corrected sample with rt_valid, coefficient read data
                            with rt_coef_ack
rt_coef_ack     out  1      coefficient access done, one cycle, not with
                            rt_valid
rt_skip         out  1      one cycle: an update was skipped for a timed-out
                            access
==============  ===  =====  ======================================================

Every pass (``bc_valid``) is followed by one update bundle
(``bc_upd_valid``), in pass order, with ``bc_upd_fresh`` = 0 where no update
applies. ``bc_upd_fresh`` is 1 only when the tone's sign-received flag and
map flag (section 11) were set, the lane's adaptation enable is set and no
clear runs. ``rt_valid`` is launched 6 cycles after the edge that captures
``bc_valid`` (E3 to E9 in Crewel-XTC specification, section 4).

A coefficient access is taken at the edge r that captures ``bc_coef_req``, and
the first pass captured at r or later serves it. If no pass is captured from r
to r + 4,095, the access takes the first cycle from r + 4,097 on without a tone
read or clear write. ``rt_coef_ack`` follows 2 cycles after the serving pass's
read register for a read, and with the bank write for a write, one cycle later
where it would meet ``rt_valid``. While ``bc_clear`` = 1 the lane drops every
update, even with ``bc_upd_fresh`` = 1.

The lane inputs that reach logic before their first flip-flop are given in the
following table. Budgets count from the mean clock arrival at the lane's
registers and apply in functional mode (Crewel-XTC specification, section
7.2). In shift and capture ``lane_id`` has 20 ns, as every ``bc_`` input,
and ``core_rst_n`` keeps 6.0 ns.

==========  ============  =========================================  ===================
port        kind          logic before the first flip-flop           budget
==========  ============  =========================================  ===================
lane_id     static strap  identity-row select, into the multipliers  input 6.0 ns,
                          of u_mac, the MAC's upper-row register,    minimum 0.0 ns
                          the bank write data of a clear, the
                          update's row register and the access
                          read register
core_rst_n  reset         asynchronous clear of the reset            6.0 ns from the
                          synchroniser, and of every flip-flop with  pin, no hold check
                          test_mode = 1
test_mode   mode pin      select of the reset synchroniser bypass    none, constant in
                                                                     each mode
scan_en     mode pin      scan select of every scan flip-flop and    constant in
                          test enable of every clock gate            functional and
                                                                     shift mode, input
                                                                     20 ns in capture
==========  ============  =========================================  ===================

``lane_id`` is a static strap. The top ties it to v at instance u_lane\ *v*
with tie cells, and it never changes in operation, so it has no timed path in
the flat design. The lane alone is still signed off with the 6.0 ns input
budget on this pin, and its worst setup path in release 1.0 starts here
(lane_id[1] to u_mac.product_ii[0][30], +0.628 ns at the slow corner, run
013). ``scan_in`` and ``scan_out`` connect straight to the first and last
flip-flop of each chain. The lane's ports and function are the same in every
release.

4 FFT input
===========

The FFT input takes one vector in a cycle with ``fft_valid`` = 1. The rules of
the traffic are given in the following table.

=======================  =======================================================
rule                     value
=======================  =======================================================
input rate               at most one vector every second cycle, so fft_valid is
                         never 1 in two consecutive cycles (M = 2)
symbol                   starts with a vector that has fft_first = 1
tone order               each tone index at most once a symbol, in any order
symbol length            at least 32 vectors, at most 2,048
repeat distance          two passes of one tone at least 64 cycles apart,
                         counted between the edges that capture the last
                         sample of each (a lowered skew brings them closer
                         than the beats)
gaps                     symbols follow back to back or with gaps
skew                     port p's field carries the sample of the tone presented
                         SKEW[p] valid beats earlier, 0 to 16
=======================  =======================================================

Only cycles with ``fft_valid`` = 1 count as beats. ``fft_tone`` and
``fft_first`` belong to the reference timing, so port p's sample of the tone
presented at beat b arrives at beat b + SKEW[p]. A tone's vector is complete
when the sample of the port with the largest skew is captured, and its latency
counts from that edge. The last tones of a symbol therefore complete with the
first beats of the next symbol, and the last tones before a gap wait for the
beats after it.

Vectors presented while the core is in reset, and at the first two core_clk
rising edges after ``core_rst_n`` rises, are ignored. From the third edge on
they are taken.

5 Corrected output
==================

Every complete vector leaves on the output once, in the order in which
the vectors completed. The output of a vector whose last sample is captured at
edge c is launched at edge c + 11, with ``out_valid`` = 1, its tone on
``out_tone`` and the corrected samples in port order on ``out_data``. The bound
is 14 cycles. ``out_valid`` is 0 in every other cycle and while the core is in
reset. The corrected sample of port p is computed by the lane of the line that
port p takes under the port map carried by the vector (section 11).

While a clear runs, every row read is replaced by the identity row, so each
port's output equals its own input sample. After the clear the rows hold the
identity row until updates or ring writes change them.

6 Error-sign return
===================

6.1 Rate and buffering
----------------------

The error input takes one return in a cycle with ``err_valid`` = 1. A return
holds the signs of one tone for all four ports, in port order. The return rate
is the same as the input rate, so ``err_valid`` is not 1 in two consecutive
cycles.

Accepted returns enter a two-entry write buffer in front of the error-sign
store, which writes the oldest entry in every cycle without a read. Every
return that the buffer accepts sets its tone's sign-received flag, whatever
the spacing of returns and passes, because a set and a pass's clear of a flag
are written at the same edge. A return that finds the buffer full after that
cycle's write is dropped, the tone's sign-received flag and signs are left as
they were, ERR_DROPPED counts it and STATUS.drop_seen is set (section 7.3).
Reads come at most every second cycle, so at the stated rate the buffer does
not fill, and a count in ERR_DROPPED shows returns faster than the stated
rate. N returns in consecutive cycles at the full input rate lose between
N/2 - 3 and N/2 of them. Returns still in the buffer when a clear starts are
discarded.

Error returns are ignored while a clear runs, while the core is in reset and
at the first two core_clk rising edges after ``core_rst_n`` rises. An ignored
return is not counted.

6.2 Deadline
------------

A sign for tone t counts for tone t's next pass if it is captured at the error
pin register no later than the edge that launches that next pass's corrected
vector. If the next pass's last sample is captured at edge c, the deadline is
edge c + 11, inclusive. A sign captured at the deadline edge itself is taken
from the write buffer by forwarding, so it counts.

The outcomes of returns that do not arrive once a symbol in time are given in
the following table. Pass n+1 of tone t is the one that should use e(t, n).

===========================  ===================================================
case                         outcome
===========================  ===================================================
one return before deadline   pass n+1 updates the row from e(t, n) and x(t, n)
repeated return              each return overwrites the earlier sign, and the
                             update uses the last one captured by the
                             deadline
late return (after the       pass n+1 makes no update. The sign counts for pass
deadline of pass n+1)        n+2, which pairs it with x(t, n+1), the vector of
                             the wrong symbol
missing return               the pass after it makes no update for the tone
return for a tone that       the sign waits for the tone's next pass, and is
does not pass                used with the last vector stored for it
return during a clear        ignored
===========================  ===================================================

Each pass clears the tone's sign-received flag when it forms its update,
whether or not a lane adapts. A history vector of zero, as left by a clear,
gives an update of zero, so the row is unchanged.

7 Registers
===========

7.1 Map
-------

The registers are in the core domain, with a 16-bit address and 32-bit data,
and are reached over the register ring (section 8). They are listed in the
following table.

==============  ===========  ======  ============  ==============================
address         name         access  reset         content
==============  ===========  ======  ============  ==============================
0x0000          ID           RO      0x5854_4305   design and version
0x0004          CONTROL      RW      0x0000_0000   adaptation enables, clear
0x0008          STATUS       RO      0x0000_0001   clear, change and drop status
0x000C          PORT_MAP     RW      0x0000_00E4   line to port map
0x0010          SKEW         RW      0x0000_0000   per-port skew
0x0020 + 4b     BAND_b       RW      0x0008_07FF   band b = 0 to 7, edge and shift
0x0040          SKIPPED      RW      0x0000_0000   skipped updates, a write
                                                   subtracts
0x0044          ERR_DROPPED  RW      0x0000_0000   dropped error returns, a write
                                                   subtracts, bit 31 clears
                                                   STATUS.drop_seen
0x8000-0xFFFF   COEF         RW      none          coefficient c_vj(t)
==============  ===========  ======  ============  ==============================

An access to any other address (0x0001, 0x0014 or 0x0048, for example), and a
write to ID or STATUS, ends with ERROR and changes nothing. Bits not listed
below read as 0, and a write ignores them and is accepted. STATUS reads
0x0000_0001 after a core reset because the clear runs then.

7.2 Fields
----------

The fields of the registers are given in the following table.

==============  =========  ========  =====================================================
register        bits       reset     field
==============  =========  ========  =====================================================
ID              [31:8]     0x585443  design code, "XTC" in ASCII
ID              [7:0]      5         version
CONTROL         [3:0]      0         adapt: adaptation enable of lines 0 to 3
CONTROL         [8]        0         clear: writing 1 starts a clear, reads 0, ignored
                                     while a clear runs
STATUS          [0]        1         clear_busy: a clear is running
STATUS          [1]        0         map_pending: a written PORT_MAP waits for fft_first
STATUS          [2]        0         skew_pending: a written SKEW waits for fft_first
STATUS          [3]        0         drop_seen: an error return was dropped since the
                                     last write of ERR_DROPPED with bit 31 set
PORT_MAP        [2v+1:2v]  v         port that line v takes, v = 0 to 3
SKEW            [5p+4:5p]  0         skew of port p in tones, 0 to 16
BAND_b          [10:0]     2047      E_b, upper tone edge of band b, inclusive
BAND_b          [19:16]    8         K_b, step shift of band b
SKIPPED         [15:0]     0         updates skipped for timed-out coefficient accesses,
                                     every lane's skip counted
ERR_DROPPED     [15:0]     0         error returns dropped with the write buffer full
ERR_DROPPED     [31]       none      write only: 1 clears STATUS.drop_seen, reads 0
COEF            [31:16]    none      I part of c_vj(t), Q2.14
COEF            [15:0]     none      Q part of c_vj(t), Q2.14
==============  =========  ========  =====================================================

A PORT_MAP value that is not a permutation of the four ports ends with ERROR
and leaves the register unchanged. A SKEW value with any field over 16 ends
with ERROR and leaves the register unchanged. PORT_MAP and SKEW read back the
value last written, which may still be pending.

A COEF address holds the lane v in bits [14:13], the column j in bits [12:11]
and the tone t in bits [10:0]. For example, 0xA805 is c_11 of tone 5 (lane 1,
column 1). The outcome of a COEF access against traffic is given in section 9.

A write to CONTROL.adapt or a BAND register applies to updates formed after
it. The step shift of a pass is taken when its update is formed, at the launch
edge of its output.

7.3 Event counters
------------------

SKIPPED and ERR_DROPPED count events at core clock edges. SKIPPED adds the
skips of all four lanes (section 9), and ERR_DROPPED adds each dropped error
return (section 6.1). A counter that reaches 0xFFFF stays there until a write
lowers it, and events counted meanwhile are lost. The core reset sets both
counters to 0, and a clear leaves them as they are.

A ring write of data D to SKIPPED or ERR_DROPPED ends with DONE and subtracts
D[15:0] from that counter at the core clock edge that takes the write,
together with the events of that edge. The other counter is not changed. After
the write the counter counts on from its new value and saturates at 0xFFFF
again.

The value that a counter takes at a core clock edge is given in the following
table. C is its value before the edge, N the number of its events counted at
the edge, and D the data of a write to it taken at the edge.

==============  ===============================================================
edge            new value
==============  ===============================================================
without write   C + N, saturated at 0xFFFF
with write      C + N - D, floored at 0 and saturated at 0xFFFF
==============  ===============================================================

The floor and the saturation apply to the whole sum, as the examples in the
following table show.

==========  ===  ==========  ==========
C           N    D           new value
==========  ===  ==========  ==========
0x0010      1    0x0010      0x0001
0x0005      0    0x0009      0x0000
0xFFFF      1    0xFFFF      0x0001
0xFFFF      1    0x0000      0xFFFF
==========  ===  ==========  ==========

Whether a write can meet an event of the same counter in one edge is given in
the following table.

=============  ===========  ===================================================
counter        meeting      reason
=============  ===========  ===================================================
ERR_DROPPED    possible     A drop can be counted at any core clock edge.
                            Returns faster than the stated rate can be dropped
                            as often as every second core cycle, also while
                            the write crosses the ring.
SKIPPED        unreachable  A skip comes only from the one outstanding
                            coefficient access when it times out, and it is
                            counted at least one core clock edge before that
                            access's result leaves the register file. The core
                            takes the next register access only after that
                            access has ended.
=============  ===========  ===================================================

To count the events since its last look, firmware reads a counter and writes
the value read back to it. The value read is the count before the edge that
takes the read, so the counter keeps every event counted from that edge up to
and including the edge of the write (about 84 core cycles later with frames
sent back to back). None of them is lost, unless the counter reached 0xFFFF
in between.

STATUS.drop_seen shows that ERR_DROPPED has counted since firmware last
cleared it. It is set at every core clock edge that counts an ERR_DROPPED
event, 0xFFFF reached or not, and cleared by a ring write to ERR_DROPPED with
bit 31 of the data set. That write still subtracts D[15:0] from the count as
above. The value that drop_seen takes at a core clock edge is given in the
following table.

=================  ================================  =============
ERR_DROPPED event  write to ERR_DROPPED, D[31] = 1   new drop_seen
=================  ================================  =============
yes                no                                1
yes                yes                               1
no                 yes                               0
no                 no                                unchanged
=================  ================================  =============

A write to ERR_DROPPED with D[31] = 0, a write to any other register, a write
to STATUS (which ends with ERROR) and a clear leave drop_seen as it is. The
core reset sets it to 0.

Firmware that polls for drops uses the following sequence:

1. Read STATUS. While drop_seen is 0, no return was dropped since step 2 was
   last done.
2. On drop_seen = 1, write 0x8000_0000 to ERR_DROPPED. This clears the flag
   and leaves the count.
3. Read ERR_DROPPED, and write the value read back to it.

A drop counted in the edge of the write of step 2, or after it, sets
drop_seen again. So does a drop counted between the read and the write-back
of step 3, which the count keeps. The next poll therefore reports every drop
that the count still holds.

7.4 Releases
------------

The ID register of each release reads as given in the following table.

=======  ============  =======  =============================================
release  ID            version  event counters
=======  ============  =======  =============================================
1.0      0x5854_4301   1        read-only
1.1      0x5854_4302   2        writable (section 7.3)
1.2      0x5854_4302   2        writable, function as release 1.1
2.0      0x5854_4303   3        writable, function as release 1.2
2.1      0x5854_4304   4        writable, function as release 2.0 plus
                                STATUS.drop_seen (section 7.3)
3.0      0x5854_4305   5        writable, function as this document
=======  ============  =======  =============================================

From release 2.0 on, the version byte comes from strap cells that a
metal-only revision can change, while the design code stays fixed. Release
2.1 is such a revision of release 2.0 (ECO 3).

In release 1.0, SKIPPED and ERR_DROPPED are read-only. A write to either ends
with ERROR and changes neither counter, and only the core reset clears them.
In releases 1.0 to 2.0, STATUS bit 3 reads 0 and a write to ERR_DROPPED
ignores bit 31. Releases 1.0 to 2.1 also differ in the sign-received flags
(section 6.1), the ring's answer after a core reset (section 8.2) and the
updates after a map change (section 11). Everything else in this document
applies to every release.

8 Register ring protocol
========================

8.1 Bytes and frames
--------------------

The ring runs on ``ring_clk``. Every node passes ``ring_in`` to ``ring_out``
one ring clock cycle later, except the bytes that it substitutes. The idle byte
is 0x00. A frame is 8 consecutive bytes, B0 to B7. A byte with bit 7 set that
arrives outside a frame starts one, and the next seven bytes belong to it
whatever their value. A frame belongs to this node when B0[4:0] = 5'b0_0001,
and every other frame passes unchanged. Bytes B0 to B2 are not changed.

The bytes of a frame are given in the following table.

=======  ==========================================  =============================
byte     host sends                                  this node returns
=======  ==========================================  =============================
B0       {1, op[1:0], 0, node[3:0]}                  unchanged
B1       address [15:8]                              unchanged
B2       address [7:0]                               unchanged
B3       write data [31:24], otherwise 0x00          read data [31:24] on a poll
                                                     that ends a read with DONE,
                                                     otherwise unchanged
B4       write data [23:16], otherwise 0x00          read data [23:16], as B3
B5       write data [15:8], otherwise 0x00           read data [15:8], as B3
B6       write data [7:0], otherwise 0x00            read data [7:0], as B3
B7       0x00                                        status
=======  ==========================================  =============================

The operation codes are 0 for a read, 1 for a write and 2 for a poll. The
address and data bytes of a poll are ignored. A frame with op 3 for this node
has no effect and returns ERROR.

8.2 Status codes
----------------

The status codes returned in B7 are given in the following table.

=====  ========  ============================================================
code   name      meaning
=====  ========  ============================================================
0x01   ACCEPTED  request: the read or write has started
0x02   DONE      poll: the access has finished, with read data in B3 to B6
                 for a read. A write leaves B3 to B6 unchanged
0x03   BUSY      request: ignored, because a request is outstanding or the
                 core has not yet finished the previous one. Poll: the access
                 is still running
0x04   ERROR     request: the core is in reset, or op 3, and nothing is
                 started. Poll: the access was refused (section 7), or the
                 core was reset before its result reached the ring side
0x05   IDLE      poll: no request is outstanding
=====  ========  ============================================================

A refused access ends with ERROR and never with DONE. A core reset leaves an
answer that the ring side has already taken as it is, and otherwise ends the
access with ERROR. The one exception is an answer that the core gave just
before the reset. The ring side can still take it, unchanged, in the two
ring_clk cycles by which its synchronisers lag the reset.

A request frame is checked in order. An outstanding request gives BUSY, a core
in reset gives ERROR, a core still busy with an earlier access gives BUSY, and
otherwise the request is ACCEPTED. The last BUSY case is seen for a
few ring cycles after a DONE poll and after a ring reset that left an access
running in the core.

The answer to a poll is decided when its B0 is sampled. A result that reaches
the ring side later is reported by the next poll, so the status and the data
bytes of one frame always agree.

8.3 Polling sequence
--------------------

At most one request is outstanding. It starts with a request frame answered
ACCEPTED and ends with the poll answered DONE or ERROR, and the poll after that
returns IDLE. A host performs an access as follows:

1. Send a read or write frame and read B7 of the returned frame.
2. On BUSY, poll any outstanding request until it ends, then repeat step 1.
   On ERROR, wait for the core reset to end and repeat step 1.
3. On ACCEPTED, send poll frames until B7 is no longer BUSY.
4. For a read that ends with DONE, take the data from B3 (bits [31:24]) to B6
   of that frame.

The result of a register access reaches the ring side 11 or 12 ring clock
cycles after the edge that samples B0 of the request. With frames sent back to
back, or one idle byte apart, the first poll returns BUSY and the second
returns DONE. For example, a write of 0x0000_0003 to CONTROL (enabling lines 0
and 1) returns these frames:

=========  ==================================  ======================
frame      sent B0 to B7                       returned B7
=========  ==================================  ======================
write      A1 00 04 00 00 00 03 00             01 (ACCEPTED)
poll       C1 00 00 00 00 00 00 00             03 (BUSY)
poll       C1 00 00 00 00 00 00 00             02 (DONE)
poll       C1 00 00 00 00 00 00 00             05 (IDLE)
=========  ==================================  ======================

A read of ID is the frame 81 00 00 00 00 00 00 00, and its DONE poll returns
58 54 43 05 in B3 to B6. A COEF access waits for its tone to pass, which can
take up to the timeout of section 9 (about 47 us), and is held while a clear
runs.

8.4 Crossing into the core
--------------------------

The ring slave holds the operation, address and data of a request in
registers without reset, and raises a request level towards the core. The core
answers with an acknowledge level and a busy level (an operation is running or
the acknowledge is high), and both cross into the ring domain through two-stage
synchronisers. The ring-side synchroniser of busy resets to 1. The slave
changes the held request data or raises the request only while the request is
low and the synchronised busy is low, also after a ring reset, so an access
is executed at most once. The core's synchroniser and edge record of the
request reset to 1, so a request still high through a core reset is not taken
as new. The core's answer (error bit and read data) is loaded when the access
finishes and has no reset, and the ring side takes it only while it sees both
the acknowledge and the core out of reset.

9 Coefficient access against traffic
====================================

Each coefficient bank takes one read and one write per tone pass. A ring
access to coefficient (v, j, t) is sent to lane v and is served by tone t's
next pass, with the outcomes given in the following table.

=========================  =====================================================
case                       outcome
=========================  =====================================================
write                      replaces coefficient j in tone t's next write-back.
                           The update of that one coefficient is cancelled, and
                           the other three follow the normal rule. With no fresh
                           update, the write-back writes only coefficient j.
                           DONE follows the write
read                       returns coefficient j as read by tone t's next pass,
                           the value before that pass's update
tone t does not pass       4,096 core cycles after the access reaches the lane,
                           it takes the next bank cycle without a read. A write
                           writes coefficient j alone then, and a read returns
                           the stored coefficient.
                           A pending update write in that cycle is dropped and
                           SKIPPED counts it
timeout with tone t held   if tone t is held for its update at that moment, the
for its update             access waits for that write-back and is served there
                           as a normal write or read, so nothing is skipped
access during a clear      held until the clear ends, then sent to lane v and
                           served as the rows above give, with the timeout
                           counted from its arrival at the lane
=========================  =====================================================

An access that reaches the lane after tone t's read and before that pass's
write-back may be served by that pass or by the next one, so the order is free
in that window. The access reaches the lane about 30 core cycles after the edge
that samples B0 of its request frame, and a testbench keeps that window clear
of tone t's read and write-back where it checks the value. A COEF access made
outside a clear, timed out or not, ends DONE within 4,096 + 160 core cycles of
the start of its request frame, given that the host polls without gaps.

Because only one ring request is outstanding, two coefficient accesses cannot
meet. A clear is started by a ring write to CONTROL, so a clear command cannot
meet a pending coefficient access either. A dropped update leaves that tone's
row as it was for one pass. SKIPPED counts each dropped update, also one that
would have left the row as it was.

10 Clear
========

A clear starts when the core reset ends and on a write of 1 to CONTROL.clear.
STATUS.clear_busy is 1 from the start to the end of the clear. A clear command
while a clear runs is ignored, and the write still sets CONTROL.adapt.

While the clear runs:

- every tone that passes is corrected with the identity row, so its output is
  its own input,
- no coefficient is updated,
- error returns are ignored,
- coefficient accesses are held,
- other register accesses proceed.

The clear writes one tone address in every broadcast cycle without a tone, and
clear_busy stays 1 for one more slot after the last. At the full input rate it
ends 4,097 cycles after it starts, and without traffic a little over 2,048
cycles after. After the core reset, STATUS.clear_busy reads 0 from 4,096 + 16
core cycles after ``core_rst_n`` rises.

After a clear every coefficient row is the identity row, every history vector
and error sign is zero, and every sign-received flag is clear. The first pass
of each tone after a clear makes no update, unless a sign for the tone is
captured after the clear ends and by that pass's deadline. A clear leaves the
map flags (section 11) as they are. The core reset clears them, so after a
core reset the first pass of each tone makes no update, whatever the signs.

A tone that passes while the clear runs also writes its vector into the history
store, and the clear may zero that address before or after it. The previous
vector used by the tone's next update can therefore be either, so the order is
free there.

11 Port map and skew changes
============================

A write to PORT_MAP or SKEW is stored at once, and its pending bit in STATUS
is set while the written value differs from the one in force. The new value
takes effect with the next vector presented with ``fft_first`` = 1, and the
pending bit then clears. A second write before that vector replaces the
first, so writing the value in force cancels a pending change.

The map is carried with each vector to the inverse crossbar, so every output is
mapped with the same map as its input, and vectors already in the design keep
the map that they entered with. A tone takes the map of the symbol whose beat
presents it, also where its last sample comes after the next ``fft_first``.
The map changes where a symbol takes a map other than that of the symbol
before it.

Each tone has a map flag, which every pass of the tone sets. The pass of the
first vector under a changed map clears the map flag of every tone and sets
its own. The first pass of each tone under a changed map makes no update,
because its previous vector and its returned signs were formed under the old
map. That pass still clears the tone's sign-received flag and writes its
vector into the history store, and the tone's next pass updates. This holds
also where the tone's first pass under the new map comes in a later symbol.
A return for a pass under the old map that misses its deadline is a late
return (section 6.2): it counts for the tone's second pass under the new
map, with the vector of the first.

A new skew applies to the tones of the symbol that starts with the
``fft_first`` beat. The tones of the previous symbol keep the old skew and
complete in the first beats of the new symbol, and a beat field that belongs to
no tone is ignored. Where a lowered skew would make one field carry samples of
both symbols, the field is taken as the new symbol's sample, and the previous
symbol's tone that needed it gives no output.

12 Resets
=========

The design has two resets, one for each clock domain. Both are asserted
asynchronously and released through a two-stage synchroniser in their own
domain. Each must be held low for at least 4 ring_clk periods (160 ns, 14 core
clock periods), with both clocks running. The length is set by the slower
clock, so that both stages of every synchroniser in either domain, and both
sides of the ring handshake, see the reset before it ends.

What each reset does alone is given in the following table.

==================  ==========================================================
reset               outcome
==================  ==========================================================
core_rst_n alone    every core-domain control register of both levels takes
                    its reset value, except the held ring answer (section
                    8.2). Vectors and updates in flight are lost, and the SRAM
                    contents stay until the clear. out_valid is 0, and FFT
                    and error inputs are ignored. The ring slave keeps
                    forwarding bytes, and a new request gets ERROR. An
                    outstanding request ends as section 8.2 gives. The clear
                    starts when the reset ends
ring_rst_n alone    ring_out is 0x00 while the reset is low, and bytes that
                    arrive then are lost. A frame in progress and an
                    outstanding request are dropped, and the next poll returns
                    IDLE. An access that the core had already taken runs to
                    its end in the core, once, and its result is discarded.
                    Requests get BUSY until it ends. Core traffic and
                    adaptation continue unchanged
both                as the core reset, and the ring slave starts idle
==================  ==========================================================

No port accepts a transfer while the logic behind it is in reset. The first
transfers taken after each reset are given in the following table.

==============  ==============================================================
reset           first accepted transfer
==============  ==============================================================
core_rst_n      FFT inputs captured at the third core_clk rising edge after
                core_rst_n rises, and error returns once the clear that the
                reset starts has ended (section 6.1). A ring request whose
                B7 is sampled once the core's released reset has crossed into
                the ring domain, about 3 ring_clk cycles after core_rst_n
                rises. A COEF request is accepted then, and its polls return
                BUSY until the clear has ended and the access is done
ring_rst_n      a frame whose B0 is sampled at the third ring_clk rising edge
                after ring_rst_n rises. Bytes at the first two edges are lost
==============  ==============================================================

In test mode (``test_mode`` = 1) the synchronisers are bypassed and the reset
pins act at once.

13 Test ports
=============

``scan_en`` and ``test_mode`` must both be 0 in functional mode and both be 1
in scan shift. Scan shift runs at 25 MHz on both clocks. The chains are
numbered in the following table.

==============  ======================================
scan_in bit     chain
==============  ======================================
[3:0]           top, core clock
[4]             top, ring clock
[5+2v+1:5+2v]   lane v (instance u_lane\ *v*)
==============  ======================================
