# -----------------------------------------------------------------------------
# flat_timing.tcl : flat setup and hold across both levels
# -----------------------------------------------------------------------------
# Run from the project root in the router's timer. Without XTC_FLAT_RUN the
# script starts one session of its own for each mode and corner, because an
# input delay with a reference pin can't be replaced within a session.

set corners {slow_1p08V_125C fast_1p32V_m40C}

# Case values that each mode's constraints must give, X for a free input
set mode_values {
    func    {test_mode 0 scan_en 0}
    shift   {test_mode 1 scan_en 1}
    capture {test_mode 1 scan_en X}
}
set modes [dict keys $mode_values]

proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "FLAT FAIL $message"
    exit 1
}

# =============================================================================
# Every mode and corner
# =============================================================================
if {![info exists ::env(XTC_FLAT_RUN)]} {
    set misses 0
    set rows {}
    set worst_lines {}
    set mode_lines {}
    foreach mode $modes {
        foreach corner $corners {
            set ::env(XTC_FLAT_RUN) "$mode $corner"
            catch {exec [info nameofexecutable] -threads 2 -no_init -exit [info script] 2>@1} output
            unset ::env(XTC_FLAT_RUN)
            if {![regexp -line {^FLAT RESULT (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $output -> m c wns tns hold_wns hold_tns]} {
                puts $output
                puts "FLAT FAIL $mode $corner: no result"
                incr misses
                continue
            }
            lappend rows [format "%-7s %-16s %9.3f %10.3f %9.3f %10.3f" $mode $corner $wns $tns $hold_wns $hold_tns]
            foreach line [regexp -all -inline -line {^HOLD (?:WORST|CLASS) .*$} $output] { lappend worst_lines $line }
            if {$wns < 0 || $hold_wns < 0} { incr misses }

            # Worst paths of the run
            foreach {line check slack start end} [regexp -all -inline -line {^FLAT PATH \S+ \S+ (\S+) (\S+) (\S+) (\S+)$} $output] {
                lappend mode_worst($mode,$check) [list $slack $start $end $corner]
            }
            foreach {line level check slack start end} [regexp -all -inline -line {^FLAT SCAN_EN \S+ \S+ (\S+) (\S+) (\S+) (\S+) (\S+)$} $output] {
                lappend scan_worst($mode,$level,$check) [list $slack $start $end $corner]
            }

            # The mode as timed: case values at the lanes' pins, and what
            # scan_en and core_rst_n reach inside each level
            set failures {}
            if {![regexp -line {^FLAT MODE \S+ \S+ test_mode (\S+) scan_en (\S+)$} $output line test_mode scan_en]} {
                lappend failures "no case values"
            } else {
                lappend mode_lines $line
                foreach {port value} [dict get $mode_values $mode] {
                    if {[set $port] ne $value} { lappend failures "$port is [set $port], not $value" }
                }
            }
            set free   [expr {[dict get $mode_values $mode scan_en] eq "X"}]
            set bypass [dict get $mode_values $mode test_mode]
            set reach_lines [regexp -all -inline -line {^FLAT REACH .*$} $output]
            if {![llength $reach_lines]} { lappend failures "no reach counts" }
            foreach line $reach_lines {
                lappend mode_lines $line
                lassign $line - - - - level kind reached total
                if {$kind eq "scan_enable" && $free && ($total == 0 || $reached != $total)} {
                    lappend failures "scan_en times $reached of $total scan enables in $level"
                } elseif {$kind eq "scan_enable" && !$free && $reached != 0} {
                    lappend failures "scan_en times $reached scan enables in $level with a case value"
                } elseif {$kind eq "reset" && $bypass && ($total == 0 || $reached != $total)} {
                    lappend failures "core_rst_n times $reached of $total flip-flop resets in $level with the synchroniser bypassed"
                } elseif {$kind eq "reset" && !$bypass && $reached >= $total} {
                    lappend failures "core_rst_n times every flip-flop reset in $level through the synchroniser"
                }
            }
            foreach failure $failures {
                puts "FLAT FAIL $mode $corner: $failure"
            }
            if {[llength $failures]} { incr misses }
        }
    }
    foreach line $worst_lines { puts $line }
    foreach line $mode_lines { puts $line }

    # Worst setup and hold path of each mode over both corners, and the worst
    # scan_en path of each level where scan_en is free
    foreach mode $modes {
        foreach check {setup hold} {
            if {![info exists mode_worst($mode,$check)]} continue
            lassign [lindex [lsort -real -index 0 $mode_worst($mode,$check)] 0] slack start end corner
            puts [format "FLAT WORST %s %s %.4f %s %s %s" $mode $check $slack $start $end $corner]
        }
    }
    foreach mode $modes {
        foreach level {top lane} {
            foreach check {setup hold} {
                if {![info exists scan_worst($mode,$level,$check)]} continue
                lassign [lindex [lsort -real -index 0 $scan_worst($mode,$level,$check)] 0] slack start end corner
                puts [format "FLAT SCAN_EN %s %s %s %.4f %s %s %s" $mode $level $check $slack $start $end $corner]
            }
        }
    }

    puts [format "%-7s %-16s %9s %10s %9s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
    foreach row $rows { puts $row }
    if {$misses} {
        puts "FLAT FAIL $misses of [expr {[llength $modes] * [llength $corners]}] runs missed or did not finish"
        exit 1
    }
    puts "FLAT PASS"
    exit 0
}

# =============================================================================
# One mode at one corner
# =============================================================================
lassign $::env(XTC_FLAT_RUN) mode corner

set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source [file join [file dirname [info script]] flat_inputs.tcl]
set sram_corner  [string map {m40C m55C} $corner]

set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach sram {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
foreach file [concat $libraries $top_netlist $lane_netlist $top_spef $lane_spef $top_sdc] {
    if {![file readable $file]} { fail "$mode $corner: missing $file" }
}

# Libraries and netlists
if {[info commands read_lef] ne ""} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x16_c2_bm_bist.lef
}
foreach library $libraries {
    if {[catch {read_liberty $library} message]} { fail "$mode $corner: $library: $message" }
}
if {[catch {
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design xtc_top
} message]} { fail "$mode $corner: netlists: $message" }

# Parasitics, the top's and each lane instance's
set lanes [get_cells -hierarchical -filter "ref_name == xtc_lane"]
if {[llength $lanes] != 4} { fail "$mode $corner: [llength $lanes] lane instances in $top_netlist, not 4" }
if {[catch {read_spef $top_spef} message]} { fail "$mode $corner: $top_spef: $message" }
foreach lane $lanes {
    set path [get_full_name $lane]
    if {[catch {read_spef -path $path $lane_spef} message]} { fail "$mode $corner: $lane_spef on $path: $message" }
}

# Constraints after the clock tree
set ::clock_tree_built 1
if {[catch {source $top_sdc} message]} { fail "$mode $corner: $top_sdc: $message" }
set_propagated_clock [all_clocks]

# Every loaded net must carry parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "$mode $corner: unknown driver $name in the annotation report"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { incr bare }
}
if {$bare} { fail "$mode $corner: $bare loaded nets without parasitics" }

# The ten worst hold endpoints, each with its class: block port, SRAM data
# input, top station to lane input, lane output to top station, inside a lane,
# inside the top. A path into a scan data pin is marked as such.
proc lane_of {name} {
    if {[regexp {^(u_lane\d+)/} $name -> lane]} { return $lane }
    return ""
}
proc path_class {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    if {[get_ports -quiet $start_name] ne "" || [get_ports -quiet $end_name] ne ""} { return "block port" }
    set end_cell [get_cells -quiet -of_objects [get_pins $end_name]]
    set class ""
    if {[string match RM_IHPSG13_* [get_property $end_cell ref_name]]} {
        set class "SRAM data input"
    } else {
        set from [lane_of $start_name]
        set to   [lane_of $end_name]
        if {$from eq "" && $to ne ""} {
            set class "top station to lane input"
        } elseif {$from ne "" && $to eq ""} {
            set class "lane output to top station"
        } elseif {$from ne "" && $from ne $to} {
            set class "lane to lane"
        } elseif {$from ne ""} {
            set class "inside a lane"
        } else {
            set class "inside the top"
        }
    }
    if {[regexp {/SCD$} $end_name]} { set class "scan data input, $class" }
    return $class
}
set worst {}
foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend worst [list [get_property $path slack] [path_class $path] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set rank 0
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
    incr rank
    lassign $entry slack class start end
    puts [format "HOLD WORST %s %s %2d %8.4f %-34s %s -> %s" $mode $corner $rank $slack $class $start $end]
}

# The worst endpoint of each class, among the 500 worst of each path group,
# since the four lane copies fill the ten worst with one class.
array set class_worst {}
foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    set class [path_class $path]
    set slack [get_property $path slack]
    if {![info exists class_worst($class)] || $slack < [lindex $class_worst($class) 0]} {
        set class_worst($class) [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
foreach class [lsort [array names class_worst]] {
    lassign $class_worst($class) slack start end
    puts [format "HOLD CLASS %s %s %8.4f %-34s %s -> %s" $mode $corner $slack $class $start $end]
}

# =============================================================================
# The mode as timed
# =============================================================================
# The lane views are written with test_mode and scan_en at 0, so only this
# flat run shows what the mode's case values do inside the lanes.
proc level_of {name} {
    set lane [lane_of $name]
    if {$lane eq ""} { return top }
    return $lane
}

# Case values at every load of the two test ports, in the top and in each lane
foreach port {test_mode scan_en} {
    set nets [get_nets -quiet $port]
    foreach lane $lanes {
        lappend nets {*}[get_nets -quiet [get_full_name $lane]/$port]
    }
    if {[llength $nets] != [llength $lanes] + 1} { fail "$mode $corner: $port is not connected at the top and in every lane" }
    set values {}
    foreach load [get_pins -of_objects $nets -filter "direction == input"] {
        set value [sta::pin_sim_logic_value $load]
        if {$value ni $values} { lappend values $value }
    }
    set case_value($port) [join [lsort $values] /]
}
puts "FLAT MODE $mode $corner test_mode $case_value(test_mode) scan_en $case_value(scan_en)"

# Scan enables of flip-flops and clock gates timed from scan_en, and the
# worst such path of each level
set enable_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf* || ref_name =~ sg13g2_slgcp*"] \
    -filter "lib_pin_name == SCE"]
set enables {}
foreach pin $enable_pins {
    dict set enables [get_full_name $pin] 1
}
set reached {}
set path_limit [expr {[llength $enable_pins] + 1000}]
foreach check {setup hold} delay {max min} {
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack] {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $enables $end]} continue
        set level [expr {[lane_of $end] eq "" ? "top" : "lane"}]
        set slack [get_property $path slack]
        dict set reached $end 1
        if {![info exists scan_worst($level,$check)] || $slack < [lindex $scan_worst($level,$check) 0]} {
            set scan_worst($level,$check) [list $slack $end]
        }
    }
}
foreach level {top lane} {
    foreach check {setup hold} {
        if {![info exists scan_worst($level,$check)]} continue
        lassign $scan_worst($level,$check) slack end
        puts [format "FLAT SCAN_EN %s %s %s %s %.4f scan_en %s" $mode $corner $level $check $slack $end]
    }
}
array set enable_total {}
array set enable_reached {}
foreach level [concat top [lmap lane $lanes {get_full_name $lane}]] {
    set enable_total($level) 0
    set enable_reached($level) 0
}
foreach pin $enable_pins {
    set name [get_full_name $pin]
    set level [level_of $name]
    incr enable_total($level)
    if {[dict exists $reached $name]} { incr enable_reached($level) }
}
foreach level [lsort [array names enable_total]] {
    puts "FLAT REACH $mode $corner $level scan_enable $enable_reached($level) $enable_total($level)"
}

# Lane flip-flop resets timed from core_rst_n. A reset pin tied inactive is
# no reset and is not counted.
set reached {}
foreach path [find_timing_paths -from [get_ports core_rst_n] -path_delay max -group_path_count $path_limit -endpoint_path_count 1] {
    dict set reached [get_full_name [get_property $path endpoint]] 1
}
array set reset_total {}
array set reset_reached {}
foreach lane $lanes {
    set reset_total([get_full_name $lane]) 0
    set reset_reached([get_full_name $lane]) 0
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfr* || ref_name =~ sg13g2_dfr*"] -filter "lib_pin_name == RESET_B"] {
    set name [get_full_name $pin]
    set level [level_of $name]
    if {$level eq "top" || [sta::pin_sim_logic_value $pin] ne "X"} continue
    incr reset_total($level)
    if {[dict exists $reached $name]} { incr reset_reached($level) }
}
foreach level [lsort [array names reset_total]] {
    puts "FLAT REACH $mode $corner $level reset $reset_reached($level) $reset_total($level)"
}

# =============================================================================
# Results
# =============================================================================
foreach check {setup hold} delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} { fail "$mode $corner: no $check path" }
    puts [format "FLAT PATH %s %s %s %.4f %s %s" $mode $corner $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
puts [format "FLAT RESULT %s %s %.4f %.4f %.4f %.4f" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
