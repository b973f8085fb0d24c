source $::env(FLOW_SCRIPTS)/siu_top_geometry.tcl
set block [ord::get_db_block]

# CLOCK ROOT
# The root clock mux is fixed beside the core_clk pin, in the middle of the west edge, so that the
# tree starts there. Left free, placement put it near the die's centre, where repair buffered the
# 400 um from the pin as a signal net and cloned the mux, which added some 380 ps before the tree.
# It is placed after the macros, because the macro placer refuses fixed standard cells.
set root_x [snap_up [expr {$::env(CORE_MARGIN) + 1.0}] 0.054]
set root_y [expr {$::env(CORE_MARGIN) + round(($die_height / 2 - $::env(CORE_MARGIN)) / 0.27) * 0.27}]
# The cells are kept from repair below, and the grid's global connection passes kept cells by, so
# their supply pins join the supply nets here, before they are marked.
add_global_connection -net VDD -inst_pattern {u_core_clock_mux/.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {u_core_clock_mux/.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
  if {[string match u_core_clock_mux/* [$inst getName]]} {
    $inst setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $root_y]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    puts [format "Clock root %s at (%.3f, %.3f)" [$inst getName] $root_x $root_y]
    set root_x [expr {$root_x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  }
}
foreach name {core_clk scan_clk} {
  [$block findNet $name] setDoNotTouch 1
}
