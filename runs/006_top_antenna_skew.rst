.. -----------------------------------------------------------------------------
.. 006_top_antenna_skew.rst : lane-input antennas and routed clock balance
.. -----------------------------------------------------------------------------

=================================================
Run 006: lane-input antennas and routed clock skew
=================================================

Sign-off of layout F (run 004) found two nets into lane 2 that break the
Metal3 area ratio, while the router's own check had passed::

  fail nets: 2 nets break an antenna rule: net12844 on Metal3 at
    u_lane2/bc_upd_data[55] (ratio 289.90, at most 200.00), net7916 on Metal3
    at u_lane2/bc_upd_data[27] (ratio 1533.21, at most 200.00)

1. Cause
========

The lane's abstract gives each input's gate area with a layer
(``ANTENNAGATEAREA 0.1092 LAYER Metal4``), the layer where the lane's own
wiring reaches the gate. The router honours that layer and judges a lane pin
from Metal4 up, so for ``u_lane2/bc_upd_data[27]`` its report starts at
Metal4 (ratio 44.9). The sign-off check counts the same gate from the pin's
own layer (Metal2), and there the top's wire to rebuffer13927, about 850 um of
Metal3, reaches the pin through Metal2 alone. The diode beside the pin
(lane_antenna_1010) was legalised 19 um west and 23 um south of it and joins
the net only through Metal4, so at Metal3 it does not count. Lane 2's
mirroring plays no part, because the pin boxes are read in die coordinates.

2. Fix
======

The antenna stage of the top enters each lane input's gate area a second
time without a layer (345 pins), so the router's repair after global routing
and its check after detailed routing count the gate as sign-off does. The
abstract itself is unchanged, and so are the GDS merge and the sign-off
configuration. Read this way, the router's check of layout F finds six nets
(ratios 208 to 1533), among them the two of sign-off, so it is the stricter
of the two readings.

The table gives the antenna results before and after.

======================================  ==============  ==============
item                                    layout F        this run
======================================  ==============  ==============
router, gate at Metal4 (nets)           0               -
router, gate at the pin layer (nets)    6               0
global route repairs                    1               1
sign-off antenna (nets)                 2               0
lane-edge diodes                        1,527           1,527
======================================  ==============  ==============

With the gate counted at Metal2, the detailed router keeps the long Metal3
run off the lane pin. On ``u_lane2/bc_upd_data[27]`` the Metal3 ratio is now
107 against 1533 in layout F. Setup and hold after detailed routing read as in
layout F (setup +0.286 ns at slow, hold +0.080 ns at fast), and the router
reports no violation. The sign-off antenna check passed on this layout
(``--only antenna``, 0 of 0 nets), so the pending row
``xtc_top:antenna:nets`` can be removed.

3. Clock skew
=============

The flat core-clock skew of layout F (0.737 ns at slow against 0.7 ns) is
not fixed in this run. A balance stage on the routed database was tried:
the lane buffers were resized and lane 3 got one pad (lane pins 1.946 to
1.979 ns, from 1.871 to 1.971), and 17 clock buffers above the latest
alignment-row leaves were upsized (latest top flip-flop 3.562 ns from 3.574
at the flow's extraction). The router stayed clean, with setup +0.286 ns and
hold +0.098 ns at fast. The project's clock report gave 0.575 ns at slow, but
only with the flow's own extraction of the top, not sign-off's, and flat
setup and hold were not run on that layout. The stage is therefore not part
of the flow yet, and the skew stays pending.
