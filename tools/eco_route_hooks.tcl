# -----------------------------------------------------------------------------
# eco_route_hooks.tcl : laypnr calls of the held-wire ECO route
# -----------------------------------------------------------------------------

# Detailed route of the listed nets. laypnr cures antennas with metal bridges
# alone under -bridge_antennas, so the metal-only change takes no diode, and
# -no_timing keeps it from weighing slews without a Liberty view.
proc eco_detailed_route {drc_report} {
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 64 \
    -bridge_antennas \
    -no_timing \
    -verbose 1
}

# Opens, dead ends and rings by metal alone, special nets skipped
proc eco_wiring_faults {} {
  return [check_wiring -verbose]
}
