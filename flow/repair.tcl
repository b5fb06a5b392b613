# -----------------------------------------------------------------------------
# repair.tcl : setup and hold repair behind the clock tree
# -----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Port buffers
# =============================================================================

# Every switching port gets a buffer of its own, and setup repair keeps them.
# buffer_ports takes an input held by case analysis for a constant and passes
# it over, which left scan_en on a scan enable straight from the port. The
# case values are taken off for it, and the constraints read below put them
# back.
unset_case_analysis [all_inputs -no_clocks]
buffer_ports -inputs -outputs

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Shift mode bypasses the reset synchronisers, and the reset pin's bound
# (Crewel-XTC specification, section 6) then spans the pin, the bypass and
# the whole reset tree. Only the functional constraints are read here, so
# test_mode is left free, and repair sees that path as well.
unset_case_analysis [get_ports test_mode]

# =============================================================================
# Repair at both corners
# =============================================================================

estimate_parasitics -placement
repair_design

# The top bounds its own part of every lane input to the lane's budget.
if {[info exists lane_input_budget]} {
  source [file dirname [info script]]/lane_budgets.tcl
  bound_lane_inputs
  report_lane_inputs cts_bounds
}

# SRAM inputs ask for more hold than the flip-flops' own checks show, so hold
# is repaired with a margin at both corners.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# =============================================================================
# Legal placement and results
# =============================================================================

detailed_placement
check_placement -verbose
global_connect

# Input ports but the clocks drive exactly one buffer each.
set buffer_cells {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer]} {
    lappend buffer_cells [$cell name]
  }
}
set block [ord::get_db_block]
set port_misses 0
set port_count 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set net  [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  incr port_count
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1 || [lsearch -exact $buffer_cells [lindex $loads 0]] < 0} {
    puts "ports: $name drives [llength $loads] pins ([lsort -unique $loads])"
    incr port_misses
  }
}
puts "ports: $port_count input ports, $port_misses without a buffer of their own"
if {$port_misses} {
  error "ports: $port_misses input ports without a buffer of their own"
}

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[info exists lane_input_budget]} {
  report_lane_inputs cts
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
stage_figures cts

write_db $::env(OUTPUT_DB)
