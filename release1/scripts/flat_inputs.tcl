# -----------------------------------------------------------------------------
# flat_inputs.tcl : the hand-off files that the flat checks time
# -----------------------------------------------------------------------------
# Sourced by the flat timing, clock and budget scripts with corner and mode
# set. They read both levels' routed netlists, sign-off's parasitics and the
# top's stand-alone constraints from the hand-off set (make handoff), so the
# views handed over are the ones timed. XTC_HANDOFF names another hand-off
# folder; XTC_TOP_NETLIST and XTC_LANE_NETLIST name single files,
# XTC_TOP_CONSTRAINTS a file with MODE standing for the mode, and
# XTC_TOP_PARASITICS and XTC_LANE_PARASITICS a folder of CORNER.spef files, for
# the scripts' fault cases and for layouts between releases.

set handoff [setting XTC_HANDOFF build/handoff]
array set short_corner {slow_1p08V_125C slow typ_1p20V_25C typ fast_1p32V_m40C fast}
if {![info exists short_corner($corner)]} { fail "$mode $corner: no hand-off file for this corner" }
set short $short_corner($corner)

set top_netlist  [setting XTC_TOP_NETLIST  $handoff/xtc_top/xtc_top.v]
set lane_netlist [setting XTC_LANE_NETLIST $handoff/xtc_lane/xtc_lane.v]
set top_sdc      [string map [list MODE $mode] [setting XTC_TOP_CONSTRAINTS $handoff/xtc_top/xtc_top.MODE.sdc]]
if {[info exists ::env(XTC_TOP_PARASITICS)]} {
    set top_spef $::env(XTC_TOP_PARASITICS)/$corner.spef
} else {
    set top_spef $handoff/xtc_top/xtc_top_$short.spef
}
if {[info exists ::env(XTC_LANE_PARASITICS)]} {
    set lane_spef $::env(XTC_LANE_PARASITICS)/$corner.spef
} else {
    set lane_spef $handoff/xtc_lane/xtc_lane_$short.spef
}
