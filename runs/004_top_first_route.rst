.. -----------------------------------------------------------------------------
.. 004_top_first_route.rst : first routed top and its sign-off
.. -----------------------------------------------------------------------------

=====================================
Run 004: first routed top and sign-off
=====================================

The top went from synthesis to GDS with ``make route-top gds-top``, with the
four lanes as hardened blocks read through the routed lane's views: placement
with the ring side held at the west end, the designed clock trunk, setup and
hold repair at both corners, diodes at the lanes' edges, global and detailed
route, fill and the GDS merged with the lane's and the kit's layouts. The whole
flow from synthesis takes about 4.5 minutes on four threads, 2.5 of them in
detailed routing. Six layouts were made in turn, and the faults below decided
the flow as it stands.

1. Placement stopped at its constraint check on four unconstrained endpoints,
   ``u_lane0/core_rst_n`` to ``u_lane3/core_rst_n``. The lane's placed view
   typed the reset pin's check as a setup check with no hold side, because the
   lane's constraints bound the raw reset by a maximum delay, and a pin with a
   setup check but no hold check counts as unconstrained. The lane's views now
   carry the synchroniser's recovery and removal checks at the pin. The top's
   constraints did not change, and its 10 ns reset bound now ends on the
   recovery check (9.62 ns of slack at the floorplan).

2. With one tap for all of the top's clock sinks and trees built only on the
   listed nets, the gated branches were not balanced against the tap's own
   flip-flops::

     [WARNING CTS-0928] By the timer the registers of core_clk lie 2607.7 ps apart

   The routed flip-flops spread from 2.26 to 3.96 ns, and hold repair took
   5,748 cells (67,044 um2). The tree builder now balances all of the top's
   registers and clock gates first, with the lane and SRAM clock pins off the
   net, and the trunk, the lane branch and the SRAM branch are built around it
   by query.

3. Delay buffers that were read before they were legalised moved the flip-flop
   mean by 0.2 ns when they were placed. Each clock cell is now legalised
   before the next arrival is read.

4. After extraction one history SRAM data input missed hold by 19 ps at the
   slow corner (``u_broadcast.bc_data[109]`` into ``A_DIN[45]``, library hold
   0.996 ns). The SRAM clock branch shares only the clock pin with the
   flip-flops, so hold is now repaired with 0.15 ns in hand instead of 0.08.

5. Sign-off's electrical group found four pins over the slew limit
   (``u_lane3/test_mode`` 2.729 ns against 2.507) and five over the load limit
   (313.7 fF against 300). The ``test_mode`` and ``scan_en`` nets had never
   been buffered, because repair leaves nets of ports under case analysis
   alone. A design-rule repair with margins and those port nets now runs
   ahead of the lane-edge diodes.

The table gives the routed figures of the layouts with extracted parasitics,
setup at the slow corner and hold at the fast one unless marked, as the flow
reports them. Clock arrivals count from the ``core_clk`` pin at the slow
corner. The lane pins of layout D are the tree stage's estimate. Layout A
read the placed lane views, layout D the first routed ones and layout F the
final ones, whose lane tree is 1.43 ns.

=============================  ==============  ==============  ==============
item                           layout A        layout D        layout F
=============================  ==============  ==============  ==============
setup WNS, TNS (ns)            +1.409, 0       +1.068, 0       +0.286, 0
hold WNS, fast (ns)            +0.046          +0.054          +0.080
hold WNS, slow (ns)            +0.146          +0.228          +0.195
top flip-flops (ns)            2.264 to 3.964  3.262 to 3.556  3.223 to 3.574
lane clock pins (ns)           -               2.035 to 2.089  1.871 to 1.971
SRAM clock pins (ns)           2.877 to 3.045  3.076 to 3.123  3.024 to 3.065
cell area (um2)                731,299         700,779         699,083
hold cells (um2)               67,044          56,731          48,945
router violations              0               0               0
=============================  ==============  ==============  ==============

Setup in layout F is set by the history SRAM read (9.51 ns at the slow
corner) into ``u_history.read_q[13]``. The lane clock pins met the 0.05 ns
window at the tree stage (2.030 to 2.084 ns) and spread to 0.10 ns once
routed. Global routing ends with 3,924 gcell edges over the reduced capacity,
all with free tracks, its tightest spot 125% at the north-east corner of the
west history SRAM under lane 1's pins. Hold cells take 7.0% of the top's own
cell area (48,945 um2, near the plan's 50,000 um2), and 3.16% flat with the
lanes.

``signoff run signoff/xtc_top.toml`` on layout F passed lock, design, size,
structure, equiv, placement, grid, parasitics, electrical, bench, slack
(setup +0.18 ns, hold +0.07 ns), corners, power, coverage, routing,
exceptions, clocks, constrained and sdc. It failed on the antenna and
crossings checks::

  fail nets: 2 nets break an antenna rule: net12844 on Metal3 at
    u_lane2/bc_upd_data[55] (ratio 289.90, at most 200.00), net7916 on Metal3
    at u_lane2/bc_upd_data[27] (ratio 1533.21, at most 200.00)
  fail unlisted/func: 1 crossings with no [[crossing]] entry: core_ready
    (core_clk) to u_ring_slave.u_ready_sync.meta (ring_clk)
  fail reset/core_rst_n: core_rst_n reaches u_lane0.core_rst_n, which is no
    flip-flop

The diodes beside the two lane pins are on those nets, and the router's own
check counted no violation, so the cause is not yet known. The crossing
entries name a register that the netlist does not have, and count the lanes'
reset pins as endpoints. The drc, lvs, ir, gatesim, mutants, rtl, macros,
levels, goals, faults and record checks had not finished when this record was
written, so they are not judged here. The levels check will fail in any case,
because the lane's own sign-off has not passed yet. A first whole run on an
earlier GDS of the same layout found the mirrored lanes one lane width off in
the GDS (lvs ``gds/cells``), because the lane's abstract was given to the
merge by a relative path, which the DEF reader looks for beside the DEF. The
path is now absolute.

The project's flat scripts on layout F give setup +0.246 ns and hold
+0.004 ns (fast corner) in the functional mode and pass. Hold cells are 3.16%
of the flat cell area and pass. Flat clock insertion is 3.609 ns against
5.1 ns, but the skew is 0.737 ns at the slow corner against 0.7 ns, from lane
3's SRAM clock pin at 2.872 ns to the latest top flip-flops at 3.609 ns. The
next layout pads lanes 0 and 3 on routed parasitics, which brings that pin
about 0.07 ns later. Power and IR drop rest on the lane's Liberty view and
are estimates.
