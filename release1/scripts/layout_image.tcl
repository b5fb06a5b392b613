# -----------------------------------------------------------------------------
# layout_image.tcl : small picture of a routed DEF
# -----------------------------------------------------------------------------
# Run in OpenROAD with DEF and IMAGE set, LEFS optional; QT_QPA_PLATFORM=offscreen.

set platform /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
# Macro views: the lane's SRAM, and any others that LEFS names.
set macro_lefs [list $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef]
if {[info exists ::env(LEFS)]} {
  lappend macro_lefs {*}$::env(LEFS)
}
foreach lef [lsort -unique $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and signal routing only; fill and the supply straps hide the floorplan.
save_image -width 480 \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
