.. -----------------------------------------------------------------------------
.. 021_release_2_1.rst : record run of release 2.1
.. -----------------------------------------------------------------------------

=====================================
Run 021: Release 2.1 Record Run
=====================================

Release 2.1 is ECO 3: the STATUS drop flag and version 0x04, made in the
metal and via layers of release 2.0's routed top with six spare cells and
three strap cells, and release 2.0's lanes. Run 021 rebuilds release 2.0
from a clean checkout, checks it against run 019, signs it off again, and
then makes and signs off ECO 3 on it. The trials that shaped the ECO are
run 020.

1. Run
======

From a clean checkout of commit ddee78d with an empty build folder, in the
project's directory next to the locked limits, on 2026-12-26 from 01:57
to 04:58 (181 minutes, 14.3 GB at most), exit 0::

  make -k signoff SIGNOFF_FLAGS=--record

The verdict lines are::

  SIGNOFF PASS xtc_lane-r2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS xtc_top-r2: 31 passed; not applicable: frozen, rebuilt, record
  SIGNOFF PASS xtc_top-eco3: 32 passed; not applicable: rebuilt, record

Release 2.0's rebuilt final DEFs and GDS files equal run 019's, checked by
``make release2-compare`` and again ahead of the ECO stage::

  build/xtc_lane/final.def: OK
  build/xtc_top/final.def: OK
  build/xtc_lane/final.gds: OK
  build/xtc_top/final.gds: OK

Release 2.0's sign-off figures are run 019's to the last digit (setup
+0.336 ns and hold +0.099 ns at the top, +0.663 and +0.121 ns at the lane),
and so are its own checks. ``make handoff handoff-eco3`` then wrote both
hand-off sets with their manifests.

The sign-offs then ran again under the release bars, on the record build,
each with an output folder of its own. The two tops' rule decks each take
about 28 GB at their peak, so ``xtc_top-r2`` started when ECO 3's decks had
begun, and a first start of it beside the record run was stopped::

  SIGNOFF PASS xtc_lane-r2: 30 passed; not applicable: frozen, rebuilt, levels, faults   (record 18 of 18, 21 min)
  SIGNOFF PASS xtc_top-eco3: 33 passed; not applicable: rebuilt                         (record 19 of 19, faults 13 of 13, 54 min)
  SIGNOFF PASS xtc_top-r2: 32 passed; not applicable: frozen, rebuilt                   (record 19 of 19, faults 24 of 24, 53 min)

The release bars ran from 04:13 to 06:17.

2. The change
=============

The netlist stage took six spares and three strap cells, as the following
table gives, and changed 20 nets. No cell was added, removed, moved or
resized.

==========================  ================  ==========================================
cell                        master            use
==========================  ================  ==========================================
``spare_0_1_1_flop_0``      sg13g2_sdfrbpq_1  ``drop_seen``, reset from ``net11191``
``spare_0_1_2_mux2_0``      sg13g2_mux2_1     keep = !(ERR_DROPPED write with D[31])
``spare_0_1_1_aoi21_0``     sg13g2_a21oi_1    !(drop | flag & keep)
``spare_0_1_1_inv_0``       sg13g2_inv_1      flag next state
``spare_0_1_2_aoi21_0``     sg13g2_a21oi_1    !(bit 3 value | STATUS select & flag)
``spare_0_1_2_inv_0``       sg13g2_inv_1      read data bit 3, ahead of the qualifier
``strap[0]``, ``strap[1]``  sg13g2_tielo      version bits 0 and 1 to 0
``strap[2]``                sg13g2_tiehi      version bit 2 to 1
==========================  ================  ==========================================

Before routing, the changed netlist was proven equal to the patched RTL's
synthesis register by register, and the same proof refused the netlist with
the read term after the qualifier::

  equivalence: ECO netlist equal to the golden, register by register
  equivalence: ECO netlist differs from the golden
  [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)

The routing stage routed the 20 nets (4,910 um of global route) with
37,238 others held, 1,588 of them clock nets, in 14 s::

  eco_route: router violations 0
  eco_route: antenna violations 0
  eco_route: wiring faults 0
  eco_route: held shapes before 680232/603498741 after 680232/603498741
  compare: 37238 unlisted nets identical, 0 differ, 20 listed (0 of them unchanged)

The changed nets carried 2,770 um of wire in release 2.0 and carry
4,306 um in release 2.1.

3. Release 2.1 against release 2.0
==================================

Release 2.0's figures are run 019's, which run 021 repeats. Setup is at the
slow corner and hold at the fast one.

The figures are given in the following table.

======================================  =================  =================
figure                                  release 2.0        release 2.1
======================================  =================  =================
sign-off setup, func                    +0.336 ns          +0.336 ns
sign-off setup, shift and capture       +4.515 ns          +4.514 ns
sign-off hold, func, shift, capture     +0.099 ns          +0.099 ns
flat setup, func                        +0.161 ns          +0.161 ns
flat setup, shift and capture           +2.114 ns          +2.114 ns
flat hold, all three modes              +0.098 ns          +0.098 ns
flat insertion, slow and fast           3.714, 1.630 ns    3.714, 1.630 ns
flat skew, slow and fast                0.616, 0.340 ns    0.616, 0.340 ns
lane clock pin spread                   0.050 ns           0.050 ns
power (sign-off)                        115.489 mW         115.490 mW
timed and excepted endpoints            61,864, 31,815     61,870, 31,819
nets routed                             -                  20 of 37,258
wire on the changed nets                2,770 um           4,306 um
wire of the top (sign-off)              4,760,670 um       4,762,210 um
======================================  =================  =================

The sign-off setup of shift and capture is the reset path from
``core_rst_n`` to ``u_regs.u_config_gate.u_cell``, whose cells did not
change; the new wires' coupling lowered it by 0.7 ps. The six more timed
endpoints and four more excepted ones come with the flag flip-flop, whose D
and RESET_B were tied in release 2.0; they were not traced one by one. The func setup path is release 2.0's, from
``u_pass_pipe.stage_tone[11][7]`` to ``u_error_store.flag_q``; the spare
buffers that run 020 tried on it are left out.

4. Own checks
=============

Every own check below ran inside the record run, on ECO 3's top with
release 2.0's lanes.

=====================  ==========================================================  ======
check                  result                                                      state
=====================  ==========================================================  ======
proof before routing   EQUIVALENT register by register; the trial with the read    pass
                       term after the qualifier NOT-EQUIVALENT
flat timing            func +0.161 / +0.098 ns, shift and capture +2.114 /         pass
                       +0.098 ns (setup slow, hold fast)
clock report           insertion 3.714 ns, skew 0.616 ns (limit 0.7) at the slow   pass
                       corner; 1.630 and 0.340 ns at the fast one
budgets                lane inputs at most 5.239 ns, returns at most 3.117 ns;     pass
                       lane clock pins 2.024 to 2.074 ns, latency 1.417 to
                       1.434 ns; pin spread 0.050 ns (limit 0.05)
views check            release 2.1's hand-off views, release 2.0's lane views      pass
hold buffers           4.48% of the flat cell area (limit 10%)                     pass
floorplan and scan     release 2.0's floorplan, ECO 3's final layout               pass
four-state simulation  3 runs of the patched copy's bench                          pass
counter saturation     the patched register file, BENCH PASS                       pass
scan shift, capture    13 chains of the final netlist with their stitched          pass
                       lengths; 18,934 flip-flops match after a capture on each
                       clock
straps                 8 bits from their straps, version 0x04                      pass
spare report           6 spares in use, listed by name; 709 of 38,829 cells        pass
                       (1.83%) left; farthest logic cell 315.6 um from a full
                       cluster, reported after the spares in use
pins                   outline, pins and pin order of release 2.1's hand-off       pass
                       views equal release 2.0's (1,470 lines)
=====================  ==========================================================  ======

Release 2.0's own checks, run first in the same record, gave run 019's
figures, and its pin comparison against release 1.2 passed (1,470 lines).

5. Not run
==========

- ``make own-check-faults`` is not part of ``make signoff``. It ran on the
  record build after the record run, with commit ddee78d's targets (3
  minutes, exit 0): every own check refused its bad input, the GDS sum
  changed in one digit, the splice's bad inputs and the spare report's
  lost spare included. The refusal of a clock net in the routing list
  (``eco3-route-clock-bad``) came in a later commit and ran on run 020's
  build only.
- No ATPG was run for release 2.1, and no chip floorplan has read its
  abstract, which is release 2.0's.
- The top's DRC runs the kit's main rules only, as at release 2.0.
