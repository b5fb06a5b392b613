# -----------------------------------------------------------------------------
# clock_report.tcl : flat core clock insertion and skew
# -----------------------------------------------------------------------------
# Run from the project root in the router's timer. Without XTC_CLOCK_CORNER
# the script starts one session of its own for each corner. XTC_CLOCK_REPORT
# names another folder for the tables.

proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set corners      {slow_1p08V_125C fast_1p32V_m40C}
set max_latency  5.1
set max_skew     0.7
set report_dir   [setting XTC_CLOCK_REPORT build/clock_report]

package require csv

proc fail {message} {
    puts "CLOCK FAIL $message"
    exit 1
}

# Summary groups: the top's flip-flops, each lane's flip-flops, each SRAM
# clock pin and each lane clock pin.
proc arrival_group {level instance pin} {
    if {$pin eq "A_CLK"} { return "sram $instance" }
    if {$pin eq "core_clk"} { return "lane pin $instance/$pin" }
    if {[regexp {^(u_lane\d+)/} $instance -> lane]} { return "flops $lane" }
    return "flops top"
}

proc compare_groups {a b} {
    set order {flops lane sram}
    set rank [expr {[lsearch $order [lindex $a 0]] - [lsearch $order [lindex $b 0]]}]
    if {$rank} { return $rank }
    if {$a eq "flops top"} { return -1 }
    if {$b eq "flops top"} { return 1 }
    return [string compare $a $b]
}

# =============================================================================
# Every corner
# =============================================================================
if {![info exists ::env(XTC_CLOCK_CORNER)]} {
    file mkdir $report_dir
    foreach corner $corners { file delete $report_dir/arrivals.$corner.csv }
    set misses 0
    set rows {}
    foreach corner $corners {
        set ::env(XTC_CLOCK_CORNER) $corner
        catch {exec [info nameofexecutable] -threads 2 -no_init -exit [info script] 2>@1} output
        unset ::env(XTC_CLOCK_CORNER)
        if {![regexp -line {^CLOCK RESULT (\S+) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $output -> c flops srams low mean high skew]} {
            puts $output
            puts "CLOCK FAIL $corner: no result"
            incr misses
            continue
        }
        puts [format "group    %-16s %-40s %6s %8s %8s %8s %8s" corner group sinks min mean p99 max]
        foreach line [regexp -all -inline -line {^(?:group|latest|earliest) .*$} $output] { puts $line }
        lappend rows [format "%-16s %7d %6d %8.3f %8.3f %8.3f %8.3f" $corner $flops $srams $low $mean $high $skew]
        if {$high > $max_latency || $skew > $max_skew} { incr misses }
    }

    # Join the corners' arrivals
    array set joined {}
    set complete 1
    foreach corner $corners {
        if {[catch {open $report_dir/arrivals.$corner.csv} part]} {
            puts "CLOCK FAIL $corner: no arrivals written"
            set complete 0
            continue
        }
        gets $part
        while {[gets $part line] >= 0} {
            lassign [::csv::split $line] level instance pin arrival
            dict set joined([list $level $instance $pin]) $corner $arrival
        }
        close $part
    }
    set gaps 0
    foreach key [array names joined] {
        foreach corner $corners {
            if {![dict exists $joined($key) $corner]} {
                if {$gaps < 10} { puts "CLOCK FAIL no arrival at $corner for [join [lrange $key 1 2] /]" }
                incr gaps
            }
        }
    }
    if {$gaps} {
        puts "CLOCK FAIL $gaps pins missing at a corner"
        set complete 0
    }
    if {$complete} {
        set csv [open $report_dir/arrivals.csv w]
        puts $csv [::csv::join [list level instance pin {*}[lmap corner $corners { format "arrival_%s_ns" [lindex [split $corner _] 0] }]]]
        array set group_values {}
        foreach key [lsort [array names joined]] {
            set values [lmap corner $corners { dict get $joined($key) $corner }]
            puts $csv [::csv::join [concat $key $values]]
            lappend group_values([arrival_group {*}$key]) $values
        }
        close $csv

        # Summary by group, then the sinks' insertion and skew
        set summary {}
        set header [format "%-44s %6s" group count]
        foreach corner $corners {
            set name [lindex [split $corner _] 0]
            append header [format " %9s %9s %9s" ${name}_min ${name}_mean ${name}_max]
        }
        lappend summary $header
        foreach group [lsort -command compare_groups [array names group_values]] {
            set entries $group_values($group)
            set line [format "%-44s %6d" $group [llength $entries]]
            foreach index [lsearch -all $corners *] {
                set values [lmap entry $entries { lindex $entry $index }]
                append line [format " %9.3f %9.3f %9.3f" [tcl::mathfunc::min {*}$values] \
                    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
            }
            lappend summary $line
        }
        lappend summary ""
    }
    lappend summary [format "%-16s %7s %6s %8s %8s %8s %8s" corner flops srams min mean max skew]
    foreach row $rows { lappend summary $row }
    lappend summary "limits: insertion $max_latency ns, skew $max_skew ns"
    foreach line $summary { puts $line }
    set file [open $report_dir/summary.txt w]
    puts $file [join $summary "\n"]
    close $file
    if {$misses} {
        puts "CLOCK FAIL $misses of [llength $corners] corners missed or did not finish"
        exit 1
    }
    if {!$complete} {
        puts "CLOCK FAIL arrivals incomplete, $report_dir/arrivals.csv not written"
        exit 1
    }
    puts "CLOCK PASS"
    exit 0
}

# =============================================================================
# One corner
# =============================================================================
set corner $::env(XTC_CLOCK_CORNER)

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

# Libraries, netlists and parasitics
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

set lanes [get_cells -hierarchical -filter "ref_name == xtc_lane"]
if {[llength $lanes] != 4} { fail "$corner: [llength $lanes] lane instances in $top_netlist, not 4" }
if {[catch {read_spef $top_spef} message]} { fail "$corner: $top_spef: $message" }
foreach lane $lanes {
    set path [get_full_name $lane]
    if {[catch {read_spef -path $path $lane_spef} message]} { fail "$corner: $lane_spef on $path: $message" }
}

# Functional constraints after the clock tree. Derates are removed because
# insertion and skew are the tree's own figures at each corner.
set ::clock_tree_built 1
if {[catch {source $top_sdc} message]} { fail "$corner: $top_sdc: $message" }
set_propagated_clock [all_clocks]
unset_timing_derate

# =============================================================================
# Sinks
# =============================================================================
# Flip-flop clock pins at both levels. A clock gate is no sink, because its
# output is a clock; an SRAM's clock pin is counted with the SRAMs below.
set flops {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    set gate 0
    foreach output $outputs {
        if {[llength [get_property $output clocks]]} { set gate 1 }
    }
    if {!$gate} { lappend flops $pin }
}

# SRAM clock pins at both levels
# (The hierarchical search can return a pin twice; each is counted once.)
set srams {}
array set seen {}
foreach pin [get_pins -quiet -hierarchical */A_CLK] {
    set name [get_full_name $pin]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend srams $pin }
}
if {![llength $flops] || ![llength $srams]} { fail "$corner: [llength $flops] flip-flops and [llength $srams] SRAMs on core_clk" }

# =============================================================================
# Insertion and skew
# =============================================================================
set arrivals {}
foreach pin [concat $flops $srams] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { fail "$corner: no clock arrival at [get_full_name $pin]" }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
set low  [lindex $arrivals 0 0]
set high [lindex $arrivals end 0]
set sum 0.0
foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 0]}] }

# Distribution by group: the top's flip-flops, each lane instance's
# flip-flops, and each SRAM clock pin on its own.
proc sink_group {name} {
    set lane ""
    regexp {^(u_lane\d+)/} $name -> lane
    set cell [get_cells -of_objects [get_pins $name]]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        return "sram [get_full_name $cell]"
    }
    if {$lane ne ""} { return "flops $lane" }
    return "flops top"
}
array set group_arrivals {}
foreach entry $arrivals {
    lappend group_arrivals([sink_group [lindex $entry 1]]) [lindex $entry 0]
}
foreach group [lsort [array names group_arrivals]] {
    set values $group_arrivals($group)
    set count [llength $values]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set p99 [lindex $values [expr {int(0.99 * ($count - 1))}]]
    puts [format "group    %s %-40s %6d %8.3f %8.3f %8.3f %8.3f" $corner $group $count \
        [lindex $values 0] [expr {$total / $count}] $p99 [lindex $values end]]
}

# =============================================================================
# Arrivals for the report
# =============================================================================
# A lane clock pin is read at the lane's own loads on its net, since the
# timer keeps no arrival at a hierarchical pin. The earliest load bounds it.
set pin_arrivals {}
foreach lane $lanes {
    set path [get_full_name $lane]
    set loads [get_pins -quiet -of_objects [get_nets -quiet $path/core_clk] -filter "direction == input"]
    set times {}
    foreach load $loads {
        set arrival [get_property $load arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend times $arrival }
    }
    if {![llength $times]} { fail "$corner: no clock arrival at the loads of $path/core_clk" }
    lappend pin_arrivals [list [tcl::mathfunc::min {*}$times] $path/core_clk]
}

set part [open $report_dir/arrivals.$corner.csv w]
puts $part [::csv::join {level instance pin arrival_ns}]
foreach entry [concat $arrivals $pin_arrivals] {
    lassign $entry arrival name
    regexp {^(.*)/([^/]+)$} $name -> instance pin
    set level [expr {[regexp {^u_lane\d+/} $instance] ? "xtc_lane" : "xtc_top"}]
    puts $part [::csv::join [list $level $instance $pin [format %.4f $arrival]]]
}
close $part

foreach entry [lrange $arrivals end-2 end] { puts [format "latest   %s %8.3f %s" $corner {*}$entry] }
foreach entry [lrange $arrivals 0 2]       { puts [format "earliest %s %8.3f %s" $corner {*}$entry] }
puts [format "CLOCK RESULT %s %d %d %.4f %.4f %.4f %.4f" $corner [llength $flops] [llength $srams] \
    $low [expr {$sum / [llength $arrivals]}] $high [expr {$high - $low}]]
