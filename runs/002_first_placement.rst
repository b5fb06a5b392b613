.. -----------------------------------------------------------------------------
.. 002_first_placement.rst : first legal placement of the lane
.. -----------------------------------------------------------------------------

=====================================
Run 002: first placement of the lane
=====================================

The lane went from its netlist to legal placement with ``make place-lane``:
outline from 52% starting utilisation, macros and pins placed by query, power
grid, scan swap, global placement, stitching and legal placement with repair.

==============================  ==============================================
item                            result
==============================  ==============================================
die                             1,320.00 x 1,927.80 um
core                            1,299.84 x 1,905.12 um
starting utilisation            52.00% at the floorplan (check reads 52.10%)
scan chains                     2 of 1,478 flops
setup, slow corner, ideal clock +0.53 ns, TNS 0 (into ``u_mac.product_iq``)
hold before the tree            -0.50 ns
repair buffers                  154
==============================  ==============================================

The worst setup path runs into the first multiplier stage, which meets the
11.428 ns period with 0.53 ns to spare before the clock tree, scan and 5%
derates are in, so the RTL needed no change for the 5% target of the trial
netlist. The hold miss before the tree is expected and is left to repair
after the tree.

``signoff run signoff/xtc_lane.toml --early build/xtc_lane/2_place.def`` gave
SIGNOFF PARTIAL with lock, sdc (20 of 20), constrained (19 of 19) and
exceptions (3 of 3) passing. The same run on the top's synthesised netlist
passed sdc (21 of 21), constrained (12 of 12) and exceptions (3 of 3), with the
lane's paths not judged because its Liberty did not exist yet.

The top did not place in this run. Its global placement stopped on four
unconstrained endpoints, ``u_lane0`` to ``u_lane3`` pin ``core_rst_n``, because
the placed lane's timing view carries no check at that pin.
