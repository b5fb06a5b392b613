.. -----------------------------------------------------------------------------
.. 001_first_synthesis.rst : first synthesis of both levels and the choice of M
.. -----------------------------------------------------------------------------

==========================================
Run 001: first synthesis and the choice of M
==========================================

Both levels were synthesised at full size with the slow-corner Liberty, the
kit's technology LEF and kept registers (``make synth-lane synth-top``, lanes
as black boxes at the top). The counts below leave out buffers and ties, as
``scripts/cell_report.py`` writes them to ``build/<level>/synth_cells.txt``.

=================  ========  ========  ========  ============  ==========
level              logic     flops     gates     cells         std area
=================  ========  ========  ========  ============  ==========
xtc_lane           15,835    2,956     18        18,809        296,784 um2
xtc_top (own)      9,791     6,946     103       16,840        444,581 um2
=================  ========  ========  ========  ============  ==========

The lane is 18% over the 16,000 cells of the plan and the top 40% over its
12,000. The plan expected both to rise, by about 900 flip-flops a lane for the
held coefficient rows and about 3,500 cells at the top for the sign-received
flags. The lane's corrected estimate is then about 17,500 cells, and the
top's about 15,500.

The lane's multipliers were synthesised alone to see what M moves.
``xtc_lane_mac`` at M = 2 is 10,702 cells (973 of them buffers), so M = 1 would
take about 4,500 cells off the lane, to about 14,300. That is 18% under the
corrected estimate, against 7% over it at M = 2, and it would halve the input
rate to one vector every fourth cycle, below the rate at which the FFTs
deliver. M = 2 is kept, and the planned sizes in the Crewel-XTC specification,
section 11, are corrected to the counts above rather than padded or cut.

At the top the sign-received flags take about 6,950 cells and the alignment
FIFOs with their read multiplexers about 5,900. A first version of the flags
took 12,225 cells; limiting them to one write per edge brought them to 6,951.

Both counts stay under the specification's ceilings (32,000 a lane and 24,000
for the top's own logic). Not checked in this run: timing, which synthesis
estimates only (lane -1.52 ns, top -2.32 ns without layout buffering); placed
timing is in run 002.
