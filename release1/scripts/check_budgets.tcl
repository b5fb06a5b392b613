# -----------------------------------------------------------------------------
# check_budgets.tcl : lane port and clock budgets in the flat design
# -----------------------------------------------------------------------------
# Run from the project root in the router's timer. Without XTC_BUDGET_CORNER
# the script starts one session of its own for each corner. XTC_BUDGETS names
# a Tcl file that is read after the budgets below and can replace any of them,
# and XTC_BUDGET_CORNERS can narrow the corners.

proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set corners [setting XTC_BUDGET_CORNERS {slow_1p08V_125C fast_1p32V_m40C}]

proc fail {message} {
    puts "BUDGET FAIL $message"
    exit 1
}

# =============================================================================
# Budgets
# =============================================================================
# Port budgets count from the mean clock arrival at the lane instance's
# flip-flops. Clock budgets count from core_clk, flat and without derates, at
# the slow corner.
set input_max           6.0
set input_min           0.0
set output_max          6.0
set output_min          0.0

set lane_pin            2.0
set lane_pin_tolerance  0.15
set lane_pin_spread     0.05
set lane_latency        1.50
set latency_tolerance   0.15
set flop_mean           3.50
set flop_mean_tolerance 0.15
set sram_lead           0.05

if {[info exists ::env(XTC_BUDGETS)]} {
    if {[catch {source $::env(XTC_BUDGETS)} message]} { fail "budgets $::env(XTC_BUDGETS): $message" }
}

# =============================================================================
# Every corner
# =============================================================================
if {![info exists ::env(XTC_BUDGET_CORNER)]} {
    set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
    array set expected {
        slow_1p08V_125C {input_max output_max clock_pin clock_latency flop_mean sram_clock}
        fast_1p32V_m40C {input_min output_min}
    }
    set misses 0
    set count 0
    array set value {}
    foreach corner $corners {
        set ::env(XTC_BUDGET_CORNER) $corner
        catch {exec [info nameofexecutable] -threads 2 -no_init -exit [info script] 2>@1} output
        unset ::env(XTC_BUDGET_CORNER)
        if {![regexp -line "^BUDGET RESULT $corner (\\d+)$" $output -> items]} {
            puts $output
            puts "BUDGET FAIL $corner: no result"
            incr misses
            continue
        }
        foreach line [regexp -all -inline -line {^inputs .*$} $output] { puts $line }
        foreach line [regexp -all -inline -line {^BUDGET ITEM .*$} $output] {
            regexp {^BUDGET ITEM \S+ (\S+) (\S+) (\S+) (\S+) (\S+) (.*)$} $line -> lane budget measured low high pin
            set key "$lane $budget"
            set value($key) $measured
            incr count
            set verdict pass
            if {($low ne "-" && $measured < $low) || ($high ne "-" && $measured > $high)} {
                set verdict miss
                incr misses
            }
            set limit($key) [expr {$low eq "-" ? "<= $high" : ($high eq "-" ? ">= $low" : "$low .. $high")}]
            puts [format "BUDGET ROW %-7s %-13s %-16s %8.3f %-16s %-4s %s" $lane $budget $corner $measured $limit($key) $verdict $pin]
        }
        set keys [lmap budget $expected($corner) { lmap lane $lanes { list $lane $budget } }]
        if {[string match slow_* $corner]} { lappend keys {{all pin_spread}} }
        foreach key [concat {*}$keys] {
            if {![info exists value($key)]} {
                puts "BUDGET FAIL $corner: no [lindex $key 1] for [lindex $key 0]"
                incr misses
            }
        }
        set read [llength [regexp -all -inline -line {^BUDGET ITEM .*$} $output]]
        if {$read != $items} {
            puts "BUDGET FAIL $corner: $read of $items budget lines read"
            incr misses
        }
    }

    # Worst of each lane instance and budget
    puts ""
    puts [format "%-13s %8s %8s %8s %8s %8s  %s" budget {*}$lanes all limit]
    foreach budget {input_max input_min output_max output_min clock_pin clock_latency flop_mean sram_clock pin_spread} {
        set line [format "%-13s" $budget]
        set limits {}
        foreach lane [concat $lanes all] {
            set key "$lane $budget"
            if {[info exists value($key)]} {
                append line [format " %8.3f" $value($key)]
                lappend limits $limit($key)
            } else {
                append line [format " %8s" -]
            }
        }
        set limits [lsort -unique $limits]
        append line "  [expr {[llength $limits] > 1 ? "per lane" : [lindex [concat $limits -] 0]}]"
        puts $line
    }
    if {$misses} {
        puts "BUDGET FAIL $misses misses or runs that did not finish, $count budgets read"
        exit 1
    }
    puts "BUDGET PASS"
    exit 0
}

# =============================================================================
# One corner
# =============================================================================
set corner $::env(XTC_BUDGET_CORNER)

set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode func
source [file join [file dirname [info script]] flat_inputs.tcl]
set sram_corner  [string map {m40C m55C} $corner]

set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach sram {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
foreach file [concat $libraries $top_netlist $lane_netlist $top_spef $lane_spef $top_sdc] {
    if {![file readable $file]} { fail "$corner: missing $file" }
}

# Libraries and netlists
if {[info commands read_lef] ne ""} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x16_c2_bm_bist.lef
}
foreach library $libraries {
    if {[catch {read_liberty $library} message]} { fail "$corner: $library: $message" }
}
if {[catch {
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design xtc_top
} message]} { fail "$corner: netlists: $message" }

# Parasitics, the top's and each lane instance's
set lanes [get_cells -hierarchical -filter "ref_name == xtc_lane"]
if {[llength $lanes] != 4} { fail "$corner: [llength $lanes] lane instances in $top_netlist, not 4" }
if {[catch {read_spef $top_spef} message]} { fail "$corner: $top_spef: $message" }
foreach lane $lanes {
    set path [get_full_name $lane]
    if {[catch {read_spef -path $path $lane_spef} message]} { fail "$corner: $lane_spef on $path: $message" }
}

# Functional constraints after the clock tree
set ::clock_tree_built 1
if {[catch {source $top_sdc} message]} { fail "$corner: $top_sdc: $message" }
set_propagated_clock [all_clocks]

# Every arrival is found before the path iterators below read them.
worst_slack -max
worst_slack -min

# =============================================================================
# Lane flip-flops
# =============================================================================
# Rising-edge register clock pins of core_clk in each lane, without clock
# gates and SRAMs, as in the lane's own port budgets.
proc lane_flops {} {
    set found {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {![regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane]} continue
        set cell [get_cells -of_objects $pin]
        if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
        set gate 0
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[llength [get_property $output clocks]]} { set gate 1 }
        }
        if {!$gate} { dict lappend found $lane $pin }
    }
    return $found
}

proc mean_arrival {pins property} {
    set sum 0.0
    foreach pin $pins {
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "$::corner: no clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Data arrival launched by core_clk at the lane's own loads of a pin's inner
# net, since the timer keeps none at a hierarchical pin. The lane's input
# buffer sits at the pin, so the short wire between them is counted with the
# top. Returns none without loads and other without a core_clk arrival.
proc load_arrival {pin side} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]] -filter "direction == input"]
    if {![llength $loads]} { return none }
    set times {}
    set other 0
    foreach load $loads {
        foreach vertex [$load vertices] {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) } [$path tag] -> clock]} continue
                    if {$clock ne "core_clk"} {
                        set other 1
                        continue
                    }
                    lappend times [expr {[$path arrival] * 1e9}]
                }
                $paths finish
            }
        }
    }
    if {![llength $times]} { return [expr {$other ? "other" : ""}] }
    return [tcl::mathfunc::$side {*}$times]
}

proc item {lane budget measured low high pin} {
    puts [format "BUDGET ITEM %s %s %s %.4f %s %s %s" $::corner $lane $budget $measured $low $high $pin]
    incr ::items
}

set flops [lane_flops]
set items 0
set slow [string match slow_* $corner]

# =============================================================================
# Inputs from the top
# =============================================================================
# The latest arrival at the slow corner and the earliest at the fast one,
# against the mean of the same side of the lane's clock. A pin driven by a tie
# cell carries no arrival and is skipped.
foreach lane [lsort [dict keys $flops]] {
    set side  [expr {$slow ? "max" : "min"}]
    set mean  [mean_arrival [dict get $flops $lane] arrival_${side}_rise]
    set worst ""
    set tied 0
    set unloaded 0
    set foreign 0
    foreach pin [get_pins [list $lane/bc_* $lane/lane_id*]] {
        set arrival [load_arrival $pin $side]
        if {$arrival eq "none"} {
            incr unloaded
            continue
        }
        if {$arrival eq "other"} {
            incr foreign
            continue
        }
        if {$arrival eq ""} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
                incr tied
                continue
            }
            fail "$corner: no data arrival at [get_full_name $pin]"
        }
        set offset [expr {$arrival - $mean}]
        if {$worst eq "" || ($slow && $offset > [lindex $worst 0]) || (!$slow && $offset < [lindex $worst 0])} {
            set worst [list $offset [get_full_name $pin]]
        }
    }
    if {$worst eq ""} { fail "$corner: no timed input of $lane" }
    if {$slow} {
        item $lane input_max [lindex $worst 0] - $input_max [lindex $worst 1]
    } else {
        item $lane input_min [lindex $worst 0] $input_min - [lindex $worst 1]
    }
    puts [format "inputs   %s %s mean %s clock arrival %.4f ns, %d inputs tied, %d unloaded, %d from other clocks" \
        $corner $lane $side $mean $tied $unloaded $foreign]
}

# =============================================================================
# Returns to the top
# =============================================================================
# The top's part of each return path runs from the lane's output buffer to the
# capture register, with its setup or hold, and counts from the lane's mean
# on the capture side (early for setup, late for hold). Uncertainty stays with
# the lane.
foreach lane [lsort [dict keys $flops]] {
    set capture [expr {$slow ? "min" : "max"}]
    set mean  [mean_arrival [dict get $flops $lane] arrival_${capture}_rise]
    set worst ""
    foreach pin [get_pins $lane/rt_*] {
        set name [get_full_name $pin]
        set driver [get_full_name [get_pins -of_objects [get_nets $name] -filter "direction == output"]]
        set ends [find_timing_paths -through $pin -path_delay [expr {$slow ? "max" : "min"}] \
            -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $ends]} { fail "$corner: no timed path through $name" }
        foreach end $ends {
            set start ""
            foreach point [get_property $end points] {
                if {[get_full_name [get_property $point pin]] eq $driver} { set start [get_property $point arrival] }
            }
            if {$start eq ""} { fail "$corner: path through $name misses $driver" }
            set arrival [expr {[$end data_arrival_time] * 1e9}]
            set check   [expr {[$end margin] * 1e9}]
            set clock   [expr {[$end target_clk_delay] * 1e9}]
            if {$slow} {
                set part [expr {$arrival - $start + $check - ($clock - $mean)}]
            } else {
                set part [expr {$arrival - $start - $check - ($clock - $mean)}]
            }
            if {$worst eq "" || ($slow && $part > [lindex $worst 0]) || (!$slow && $part < [lindex $worst 0])} {
                set worst [list $part "$name->[get_full_name [$end pin]]"]
            }
        }
    }
    if {$slow} {
        item $lane output_max [lindex $worst 0] - $output_max [lindex $worst 1]
    } else {
        item $lane output_min [lindex $worst 0] $output_min - [lindex $worst 1]
    }
}

# =============================================================================
# Clock budget
# =============================================================================
# Lane clock pins, the lane's tree latency behind them and its SRAM pins, at
# the slow corner without derates.
if {$slow} {
    unset_timing_derate
    set pins {}
    foreach lane [lsort [dict keys $flops]] {
        set times {}
        foreach load [get_pins -quiet -of_objects [get_nets -quiet $lane/core_clk] -filter "direction == input"] {
            set arrival [get_property $load arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend times $arrival }
        }
        if {![llength $times]} { fail "$corner: no clock arrival at $lane/core_clk" }
        set pin_arrival [tcl::mathfunc::min {*}$times]
        lappend pins $pin_arrival
        item $lane clock_pin $pin_arrival [expr {$lane_pin - $lane_pin_tolerance}] \
            [expr {$lane_pin + $lane_pin_tolerance}] $lane/core_clk

        set times [lsort -real [lmap pin [dict get $flops $lane] { get_property $pin arrival_max_rise }]]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        item $lane clock_latency [expr {$mean - $pin_arrival}] [expr {$lane_latency - $latency_tolerance}] \
            [expr {$lane_latency + $latency_tolerance}] "[llength $times] flip-flops"
        item $lane flop_mean $mean [expr {$flop_mean - $flop_mean_tolerance}] \
            [expr {$flop_mean + $flop_mean_tolerance}] "[llength $times] flip-flops"

        # SRAM pins between the earliest flip-flop, less the lead, and the mean
        set low  [expr {[lindex $times 0] - $sram_lead - $pin_arrival}]
        set high [expr {$mean - $pin_arrival}]
        set worst ""
        foreach sram [get_pins -quiet $lane/*/A_CLK] {
            if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $sram] ref_name]]} continue
            set offset [expr {[get_property $sram arrival_max_rise] - $pin_arrival}]
            set miss [expr {max($low - $offset, $offset - $high)}]
            if {$worst eq "" || $miss > [lindex $worst 0]} { set worst [list $miss $offset [get_full_name $sram]] }
        }
        if {$worst eq ""} { fail "$corner: no SRAM clock pin in $lane" }
        item $lane sram_clock [lindex $worst 1] [format %.4f $low] [format %.4f $high] [lindex $worst 2]
    }
    set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
    item all pin_spread $spread - $lane_pin_spread "four lane clock pins"
}

puts "BUDGET RESULT $corner $items"
