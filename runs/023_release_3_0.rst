.. -----------------------------------------------------------------------------
.. 023_release_3_0.rst : record run of release 3.0
.. -----------------------------------------------------------------------------

=====================================
Run 023: Release 3.0 Record Run
=====================================

Release 3.0 mends three faults of release 2.1 in the RTL: every return
that the write buffer accepts sets its tone's sign-received flag, the first
pass of each tone under a changed port map makes no update, and the core's
ring answer is kept through a core reset. The ID reads 0x5854_4305. The top
is laid out again from that RTL; the lane is release 2.0's. The development
runs are run 022.

1. Run
======

From a clean checkout of commit 78b5c8f with an empty build folder, in the
project's directory next to the locked limits, on 2026-12-26 from 15:49 to
17:11 (82 minutes), exit 0::

  make -k signoff SIGNOFF_FLAGS=--record

The verdict lines are::

  SIGNOFF PASS xtc_lane-r2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS xtc_top-r3: 31 passed; not applicable: frozen, rebuilt, record

The top's faults check caught 47 of 47 planted faults: the 24 counter
mutants, the 13 drop flag mutants and the 10 mutants of the three mends
(``tests/faults/r3``). The lane's final DEF and GDS equal run 019's::

  build/xtc_lane/final.def: OK
  build/xtc_lane/final.gds: OK

The sign-offs then ran again under the release bars, on the record build,
each with an output folder of its own. The lane's started when the record
run's lane sign-off had ended, and the top's when the record run's top
sign-off had ended, so that no two top rule-deck runs overlapped::

  SIGNOFF PASS xtc_lane-r2: 30 passed; not applicable: frozen, rebuilt, levels, faults   (record 18 of 18, 15 min)
  SIGNOFF PASS xtc_top-r3: 32 passed; not applicable: frozen, rebuilt                   (record 19 of 19, faults 47 of 47, 47 min)

The release bars ran from 16:16 to 17:50.

2. Sign-off figures
===================

The main figures of both levels are given in the following table, against
release 2.1's top (run 021).

==========================  ==============  ==============  ==============
figure                      lane            top 3.0         top 2.1
==========================  ==============  ==============  ==============
setup, slow (ns)            +0.663          +0.738          +0.336
hold, fast (ns)             +0.121          +0.132          +0.099
power (mW)                  21.06           115.52          115.49
static IR drop              0.02%           0.38%           -
placed cells                26,240          54,863          38,829
cell area (um2)             408,093         996,153         753,910
wire length (m)             1.343           5.907           4.762
synthesised cells           -               32,121          18,795
==========================  ==============  ==============  ==============

The synthesis of the run gave the top 28,405 cells without buffers and tie
cells, and 8,992 flip-flops::

  xtc_top: cells without buffers and ties
    logic           19310       178544.6 um2
    flops            8992       440507.3 um2
    clock gates       103         3177.0 um2
    buffers          3706        33245.3 um2
    ties               10           72.6 um2
    macros              3      1062941.0 um2
    blocks              5            0.0 um2
    counted         28405       622228.9 um2

Both counts of the top, 28,405 and sign-off's 32,121, are over the locked
ceiling of 24,000 (specification, section 11), which release 3.0 misses.
Sign-off's size check allows 1.5 times the locked figure and passed. The
lane's 18,809 cells (19,578 synthesised) are within its ceiling of 32,000.

3. Own checks
=============

Every own check ran inside the record run, on its build, and passed, as
the following table gives.

=====================  ==========================================================  ======
check                  result                                                      state
=====================  ==========================================================  ======
flat timing            func +0.602 / +0.087 ns, shift and capture +1.318 /         pass
                       +0.087 ns (setup slow, hold fast)
clock report           slow corner: insertion 3.734 ns, skew 0.648 ns (limit       pass
                       0.7); fast: 1.635 ns, 0.342 ns
budgets                lane inputs at most 5.159 ns, returns at most 2.287 ns;     pass
                       lane clock pins 2.053 to 2.076 ns (window 1.85 to 2.15);
                       lane clock latency 1.417 to 1.433 ns; pin spread 0.023 ns
                       (limit 0.05)
views check            every view of both levels                                   pass
hold buffers           4.03% of the cell area (limit 10%)                          pass
floorplan and scan     lane utilisation 52.10%, die 5,400 x 2,700 um, channels     pass
                       29.76 um, chains and layers
four-state runs        3 runs, no unknown control output                           pass
scan shift, capture    13 chains; 20,984 flip-flops match after each capture       pass
straps                 version 0x05; the 0x06 copy equal to the RTL at 0x06        pass
spares                 lane 504 cells, 1.92%, 216.5 um; top 1,101 cells, 2.01%,    pass
                       220.8 um
pins                   1,470 lines equal release 1.2's                             pass
counters               the register file's bench through saturation                pass
exceptions             46,111 excepted endpoints, as sign-off reports              pass
lane comparison        final DEF and GDS equal run 019's                           pass
=====================  ==========================================================  ======

The func path that run 022 found at +0.003 ns, from the pass's valid bit to
a flag group's clock-gate enable, is no longer among the worst: the flat
check's worst func setup path now runs from ``u_pass_pipe.stage_tone[11][9]``
to ``u_error_store.flag_q``::

  FLAT WORST func setup 0.6022 u_pass_pipe.stage_tone[11][9]$_DFF_P_/Q u_error_store.flag_q$_DFF_P_/D slow_1p08V_125C
  FLAT WORST func hold 0.0871 fft_data[101] u_input_stage.in_data[101]$_DFF_P_/D fast_1p32V_m40C

The excepted endpoints by exception and mode are given below
(``make exceptions-report``). The map flags and the second write port add
about 14,300 endpoints under the reset bounds, against run 019's 31,815::

  exception                    command           capture      func     shift     total
  xtc_top.capture.sdc:77       set_max_delay        9159         0         0      9159
  xtc_top.common.sdc:25        set_max_delay        9039        50        50      9139
  xtc_top.common.sdc:30        set_max_delay         198        36        36       270
  xtc_top.common.sdc:34        set_false_path       9039        50        50      9139
  xtc_top.common.sdc:37        set_false_path        198        36        36       270
  xtc_top.common.sdc:48        set_max_delay        4526        15      4526      9067
  xtc_top.common.sdc:51        set_false_path       4526        15      4526      9067
  all                                              36685       202      9224     46111

4. Bad inputs
=============

``make own-check-faults`` ran afterwards on the same build (3 minutes, exit
0): every own check refused its bad input, among them the lane comparison
with one digit of the GDS sum changed.

5. Not run
==========

The peak memory of the run was not recorded.
