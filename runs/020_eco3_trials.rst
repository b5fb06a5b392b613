.. -----------------------------------------------------------------------------
.. 020_eco3_trials.rst : ECO 3 trials on release 2.0's top
.. -----------------------------------------------------------------------------

=====================================
Run 020: ECO 3 Trials
=====================================

Run 020 is the development of ECO 3 on a build of release 2.0 whose final
DEFs and GDS files equal run 019's (``make release2-compare``). It is no
run of record. It settled three questions before the record run: how the
changed nets are routed with every other wire held, how the netlist change
is proven before routing, and whether spare buffers on the top's worst func
path are kept.

1. Routing with held wires
==========================

The router on a routed database moves sound wires of other nets to make way
for new ones, whatever their wire type or dont_touch mark. The routing stage
therefore reads the changed design from DEF into a scratch session, copies
every other net's wiring into special wires, which the router takes as
fixed, and routes the changed nets alone. Their wiring is spliced into the
changed DEF, and every other net is compared with release 2.0's final DEF.

With the spare buffers, 26 nets were routed in 30 s (6,753 um of global
route), with 37,234 nets held (1,588 of them clock nets, 680,033 shapes)::

  eco_route: router violations 0
  eco_route: antenna violations 0
  eco_route: wiring faults 0
  eco_route: held shapes before 680033/295433085 after 680033/295433085
  compare: 37234 unlisted nets identical, 0 differ, 26 listed (0 of them unchanged)

A first try that kept new wires one pitch clear of every clock wire, with
obstructions bloated around the clock wires on Metal2 to Metal5, left
145,066 router violations, because the obstructions overlap the held wiring
of other nets. It was dropped.

2. Proof before routing
=======================

The changed netlist was proven equal to the patched RTL with free registers
(EQUIVALENT), but the same run could not refuse the trial netlist whose
STATUS bit 3 term stands after the read qualifier:

======================================  =====================================
run on the trial netlist                result
======================================  =====================================
free registers, no reset named          INCONCLUSIVE after 8 minutes, no
                                        relation between the registers found
free registers, resets named            no answer after 9 minutes, stopped
settled mode                            no answer after 3 minutes, stopped
registers paired, golden from the RTL   INCONCLUSIVE, the difference found at
                                        ``u_regs.host_rdata[3]`` but 10 golden
                                        and 51 spare registers unpaired
registers paired, golden the patched    NOT-EQUIVALENT (exit 1)
synthesis, scan data pins tied low,
the flag named as its register
======================================  =====================================

A STATUS write's read data never reaches a port, so only a comparison
register by register can see the trial's fault. The last setup is the
project's proof (``tools/equivalence_eco.sh``). On the changed netlist it
gives EQUIVALENT in 15 s.

3. Spare buffers on the worst func path
=======================================

Release 2.0's worst func path at sign-off runs from
``u_pass_pipe.stage_tone[11][7]`` to ``u_error_store.flag_q`` (+0.336 ns).
On it, ``remap14367`` (sg13g2_o21ai_1) drives 120 fF through a 500 um net to
one load (1.634 ns), and ``remap14417`` (sg13g2_and2_1) drives 161 fF
through a 640 um net to one load (1.211 ns). The trial put the buffer of
cluster ``2_0_0`` (85 um from the first driver) and of cluster ``1_1_0``
(69 um from the second) at the head of the two nets. Both variants were
signed off for parasitics and slack and read by the flat checks, with
sign-off's extraction. Release 2.0's figures are run 019's.

========================================  ==========  ==============  ===========
figure                                    release     ECO 3 without   ECO 3 with
                                          2.0         buffers         buffers
========================================  ==========  ==============  ===========
spares used, nets routed                  -           6, 20           8, 26
sign-off func setup, slow (ns)            +0.336      +0.336          +0.450
sign-off func hold, fast (ns)             +0.099      +0.099          +0.099
flat func setup, slow (ns)                +0.161      +0.161          +0.316
flat func hold, fast (ns)                 +0.098      +0.098          +0.098
flat insertion, slow (ns)                 3.714       3.714           3.715
flat skew, slow (ns)                      0.616       0.616           0.617
flat insertion and skew, fast (ns)        1.630,      1.630, 0.340    1.631,
                                          0.340                       0.340
lane clock pin spread (ns)                0.050       0.050           0.050
========================================  ==========  ==============  ===========

With the buffers the buffered path is no longer among the five worst of its
group, and the worst func path at sign-off starts at
``u_pass_pipe.stage_tone[11][5]`` (+0.450 ns), through another branch with
weak cells on long nets (``rebuffer9035``, sg13g2_buf_1 into 222 fF, and
``_20580_``, sg13g2_o21ai_1 into 105 fF). The new wires of the buffered
nets run beside clock wires of the top's tree, and their coupling added 3 to
5 fF to clock nets such as ``clknet_0__00444_`` and
``clknet_5_5__f_core_clk``, which moved the latest flip-flop and the flat
skew by 0.001 ns.

The buffers raise both setup figures, but the flat skew and the insertion
fall by 0.001 ns, so the release leaves them out: ``flow/eco3.tcl`` names no
long net, and ``ECO3_LONG_NETS="net14176 net14178"`` builds the trial again.
The thin func setup margin stays listed, with the buffered figures as the
best found in metal alone.

4. Not run
==========

The trial builds were not signed off whole. The lane's LVS of the first
whole run read a lane report from another build folder and failed on that
alone; the record run signs off the lane and then the ECO top on one build.
