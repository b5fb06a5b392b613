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

# Picture of the spare clusters: the standard cells but the spares are taken
# out of the design read here, and the signal wires are hidden.
set show_nets true
if {[info exists ::env(SPARES_ONLY)]} {
  set show_nets false
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && ![string match spare_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Cells and signal routing only; fill and the supply straps hide the floorplan.
# IMAGE_AREA (x0 y0 x1 y1 in um) and IMAGE_WIDTH frame a part of the die.
set area_option {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area_option [list -area $::env(IMAGE_AREA)]
}
set width 900
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$area_option \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option [list Nets/Signal $show_nets] \
  -display_option [list Nets/Clock $show_nets] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
