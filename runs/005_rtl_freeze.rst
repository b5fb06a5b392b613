.. -----------------------------------------------------------------------------
.. 005_rtl_freeze.rst : RTL freeze and the fixed outlines
.. -----------------------------------------------------------------------------

============================
Run 005: RTL freeze
============================

The RTL is frozen at commit dfe2a59 (``rtl/`` unchanged since). The first
routed layouts of both levels (runs 003 and 004) and their sign-off runs
called for no further RTL change: timing closed in the layout, and the two
RTL changes that the runs did call for had landed before. These are the
alignment's registered skew-change decisions (slow input-to-vector path,
synthesis report) and the band register write under a fixed index (the
mutation check's simulation of the RTL read the band fields wrongly). From
here on an RTL change needs a reason from a report, a review finding or a
failing test.

The lane outline is now fixed in ``flow/xtc_lane.tcl`` from the frozen
netlist at 52% starting utilisation, and the floorplan keeps it even if a
later netlist moves. A floorplan run on the frozen netlist in a scratch
build gave the same outline::

  outline: die 1320.00 x 1927.80 um, core 1299.84 x 1905.12 um
  outline: cell area 304322 um2, macro area 983267 um2, utilisation 52.00%

The outlines at freeze are given in the following table.

=========  ========================  ==============  ==========================  ==============
level      die (um)                  die (um2)       core (um)                   core (um2)
=========  ========================  ==============  ==========================  ==============
xtc_lane   1,320.00 x 1,927.80       2,544,696       1,299.84 x 1,905.12         2,476,351
xtc_top    5,400.00 x 2,700.00       14,580,000      5,369.28 x 2,669.76         14,334,689
=========  ========================  ==============  ==========================  ==============

The top's core starts 15.36 um in from the die's west and east edges and
15.12 um from its south and north edges (whole sites and rows). The four
lanes stand in a row along its north edge with 29.76 um channels, and the
top is 2:1.
