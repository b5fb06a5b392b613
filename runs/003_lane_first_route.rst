.. -----------------------------------------------------------------------------
.. 003_lane_first_route.rst : first routed lane and its sign-off
.. -----------------------------------------------------------------------------

======================================
Run 003: first routed lane and sign-off
======================================

The lane went from legal placement to GDS with ``make route-lane gds-lane
views-lane``: clock tree with the SRAM clock pins hung ahead of it, setup and
hold repair at the slow and fast corners, global route with antenna repair,
detailed route, fill, GDS merge and the three timing views. The whole flow
from legal placement takes about 45 s on four threads, 12.5 s of it in
detailed routing. ``signoff run signoff/xtc_lane.toml`` then ran whole.

Three layouts were made in turn. The first two showed the faults below, and
the third is the one signed off.

1. The first layout failed the port buffer check of sign-off's electrical
   group::

     fail port_buffers: 49 ports meet logic with no buffer or pad between:
       bc_coef_wdata[0], bc_coef_wdata[19], bc_coef_wdata[22] ...

   No stage had buffered the ports, so some inputs fed logic directly.
   Every port now gets a buffer after the tree (342 inputs, 37 outputs), and
   setup repair keeps them.

2. With the port buffers in, the clock arrivals spread from 0.954 ns at the
   bank 0 clock pin to 1.650 ns at the latest flip-flop, 0.70 ns in all. The
   late flip-flops were the 32 registers of ``u_access.access_data``, 0.2 ns
   behind the rest. Both SRAMs had been hung on one leaf net of the tree, and
   the long wire to the far SRAM slowed that net's clock gate. Each SRAM now
   gets its own buffer beside its clock pin, and the choice of the tree net
   that feeds it pays for any delay that it adds to the latest flip-flop.

The table below gives the routed figures of the three layouts at the slow
corner, with extracted parasitics, except hold, which is at the fast corner.
Arrivals count from the lane's clock pin.

=========================  ===============  ===============  ===============
item                       layout 1         layout 2         layout 3
=========================  ===============  ===============  ===============
setup WNS, TNS (ns)        +0.629, 0        +0.453, 0        +0.448, 0
hold WNS, fast (ns)        +0.071           +0.045           +0.028
flip-flop arrivals (ns)    1.436 to 1.675   1.388 to 1.650   1.404 to 1.579
flip-flop mean (ns)        1.501            1.456            1.488
SRAM lead on mean (ns)     0.353 to 0.367   0.352 to 0.503   0.339 to 0.475
SRAM to latest flop (ns)   0.541            0.696            0.567
cell area (um2)            395,450          398,772          398,558
utilisation                55.68%           55.81%           55.80%
router violations          0                0                0
port_buffers               49 ports fail    pass             pass
=========================  ===============  ===============  ===============

Layout 3 holds the plan's clock budget for the lane: flip-flops about 1.5 ns
behind the clock pin within -0.08 and +0.09 ns of their mean, and both SRAM
clock pins 0.25 to 0.50 ns ahead of it. Hold repair added 179 buffers
(1,764 um2, 0.44% of the cell area). Global routing ends with 23 gcell edges
over the reduced capacity, all with free tracks, and detailed routing ends
clean after six passes.

Sign-off of layout 3 is in ``runs/xtc_lane_signoff.txt``. Timing, clocks,
electrical, routing, antennas, grid, macros, placement, equivalence,
crossings, DRC (862 rules, extra rules included) and LVS pass. Sign-off reads
setup slack of +0.612 ns at the slow corner and hold slack of +0.027 ns at
the fast corner, the latter into the data pins of bank 1
(``u_update.queue_row[1][97]`` to ``u_bank1.u_macro/A_DIN[1]``). That is under
the 0.1 ns margin that hold repair aimed for at the SRAM inputs, because the
repair ran on placement estimates; it is met, but with little in hand. The bench, coverage, mutants, gate-level simulation,
power and IR drop could not run, because the bench builds the whole design
and the lane's sign-off configuration names no model for the top's 1024x16
SRAM. The record check fails too, since no recorded run exists yet. Those
misses stand in ``signoff/pending``; the next fix is a
``[[macro]]`` entry for that SRAM in the lane's configuration. A copy of the
configuration with that entry, run outside the repository on bench, power and
IR only, gave the workload's pass (latency 11 cycles, 4,105 symbol cycles),
20.9 mW for the lane at the typical corner and a static drop of 0.026% on VSS
and 0.024% on VDD, against the lane's 1.5%. Coverage, mutants and gate-level
simulation were not run that way.

The timing views were checked at the top only for constraint coverage. With
the routed slow view, the top's synthesised netlist and its functional
constraints, no endpoint is unconstrained, and the top's reset bound ends on
the recovery check at each lane's ``core_rst_n`` with 10.85 ns of slack.
