.. -----------------------------------------------------------------------------
.. 007_mutants.rst : mutation runs and the survivors left
.. -----------------------------------------------------------------------------

================================
Run 007: mutants and survivors
================================

The mutation check first stopped before drawing: with no mutant on, the
history run failed on the RTL as the check reads it. The band register write
picked its field with a variable part-select, which the check's flattened
RTL turned into a select with a negative start, and the simulator computed it
wrongly (writes to BAND_1 to BAND_7 loaded other bits). The write now uses a
fixed index per band (commit dfe2a59), the same function, and every run
passes on both forms of the RTL.

The lane's first mutation run used only the workload and caught 18 of 30. It
now runs all twelve bench runs. Three survivors were answered with sharper
tests: tones just above every band edge and adaptation on all four lanes in
the random case, 32 error returns in consecutive cycles in the resets run
(ERR_DROPPED must rise by 13 to 16), and in ring_traffic two coefficient
accesses that time out while tones arrive at full rate, with SKIPPED read
back as 0.

The results of the last runs are given in the following table.

=========  ===============  ==================  ==========================
level      all (bar 26/30)  control (bar 14/20)  survivors
=========  ===============  ==================  ==========================
xtc_top    27 of 30         18 of 20            14, 19, 26, 102, 107
xtc_lane   26 of 30         20 of 20            7, 11, 24, 27
=========  ===============  ==================  ==========================

No test at the ports was found for the survivors below, for the reason given.
They stay listed as weaknesses of the bench.

=====  =============================================  ================================================
no.    mutant                                         why no port test shows it
=====  =============================================  ================================================
t14    ring request synchroniser, first stage         req rises only while the core is ready, so the
       without reset                                  first stage already holds it when reset ends
t19    lane 0 reset synchroniser without reset        the lane enters reset one edge late, fed by
                                                      top registers already in reset; the clear
                                                      rewrites every coefficient afterwards
t26    one bit of lane 3's clear address inverted     the clear writes the same 2,048 addresses in
                                                      another order, and reads during it take the
                                                      identity row
t102   lane 0 bank 0 write enable stuck at 1          a write with an all-zero mask keeps the word;
                                                      only pin activity changes
t107   lane 1 update-valid input register without     it loads 0 from a reset input at the first
       reset                                          edge, while the stages it feeds are in reset
l7     lane reset synchroniser first stage stuck      the lane leaves reset one edge before the top,
       at 1                                           with all its inputs still from reset registers
l11    access timer counts after the pass is found    the timer is read only before a pass is found,
                                                      and accept clears it (a stronger mutant, expiry
                                                      updated after it, is now caught)
l24    identity flag of the read register stuck at 0  the multipliers use their own copy of the flag;
                                                      this one feeds only the row FIFO and the access
                                                      capture, which a clear never reaches
l27    lane access accepted while one is outstanding  the ring allows one request at a time, so a
                                                      request never meets a busy lane
=====  =============================================  ================================================

Not run: mutants of the netlists (the check draws from the RTL only).
