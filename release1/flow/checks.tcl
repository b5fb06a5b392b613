# -----------------------------------------------------------------------------
# checks.tcl : constraints, macros and supplies of a placed stage
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set misses 0

# =============================================================================
# Constraints
# =============================================================================

if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  puts "check: the constraints leave endpoints or clocks open"
  incr misses
}

# =============================================================================
# Macros
# =============================================================================

set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[lsearch -exact {R0 MX MY R180} [$inst getOrient]] < 0} {
    puts "check: macro [$inst getName] in [$inst getOrient]"
    incr misses
  }
  if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    puts "check: macro [$inst getName] is not fixed"
    incr misses
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "check: macro [$inst getName] outside the die"
    incr misses
  }
}

# =============================================================================
# Supplies
# =============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}
if {$open_supplies} {
  puts "check: $open_supplies supply pins open"
  incr misses
}

if {$misses} {
  error "check: $misses checks failed"
}
