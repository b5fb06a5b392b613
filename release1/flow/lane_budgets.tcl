# -----------------------------------------------------------------------------
# lane_budgets.tcl : the top's own part of every lane input, bounded for repair
# -----------------------------------------------------------------------------
# The lane was built against an input budget (Crewel-XTC specification,
# section 7.2): data at a bc_ or lane_id pin settles within 6.0 ns of the mean
# clock at the lane's flip-flops. The top times a lane input against the lane's
# timing view, whose setup arc is the signed-off lane's own, much shorter,
# path; so the top's repair sees slack that the budget does not grant, and
# left one input 0.3 to 0.5 ns over the budget (run 011).
#
# For each lane input pin and edge, the bound takes the place of the
# period in that pin's check:
#
#   required = bound + capture clock at the lane pin - uncertainty - margin
#
# where margin is the view's setup arc at the pin. With
#
#   bound = lane_tree_floor + lane_input_budget + margin
#
# the required time is the lane clock pin's arrival, plus the lower edge of the
# lane's tree latency budget, plus the input budget, less the uncertainty: the
# budget with the uncertainty kept in hand. The bound only tightens the check
# that the timing view gives, so it is a flow constraint and not a sign-off one.
# Pins without a constrained path (lane_id, tied) get none.

proc bound_lane_inputs {} {
  # Every margin is read first, since each new exception makes the timer
  # start again.
  set bounds {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet u_lane*] -filter "direction == input"] {
    set name [get_full_name $pin]
    set port [lindex [split $name /] end]
    if {![string match bc_* $port] && ![string match lane_id* $port]} {
      continue
    }
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to $pin -path_delay max -scenes slow]
      if {[llength $ends] == 0} {
        continue
      }
      set end [lindex $ends 0]
      if {![$end is_check]} {
        continue
      }
      set margin [expr {[$end margin] * 1e9}]
      lappend bounds [list [expr {$::lane_tree_floor + $::lane_input_budget + $margin}] $name $edge]
    }
  }
  if {[llength $bounds] == 0} {
    error "lane_budgets: no lane input pin was bounded"
  }
  foreach item $bounds {
    lassign $item bound name edge
    set_max_delay [format %.3f $bound] -${edge}_to [get_pins $name]
  }
  set tightest [lindex [lsort -real -index 0 $bounds] 0]
  puts [format "lane budgets: %d pin edges bounded, tightest %.3f ns at %s (%s)" [llength $bounds] {*}$tightest]
}

# The worst lane input against its bound, after the bounds are set.
proc report_lane_inputs {stage} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet u_lane*] -filter "direction == input"]
  set inputs {}
  foreach pin $pins {
    set port [lindex [split [get_full_name $pin] /] end]
    if {[string match bc_* $port] || [string match lane_id* $port]} {
      lappend inputs $pin
    }
  }
  set ends [find_timing_paths -to $inputs -path_delay max -scenes slow -group_path_count 1]
  if {[llength $ends] == 0} {
    error "lane_budgets: no timed lane input"
  }
  set end [lindex $ends 0]
  puts [format "figure %s lane inputs worst %.3f ns at %s" $stage \
    [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
}
