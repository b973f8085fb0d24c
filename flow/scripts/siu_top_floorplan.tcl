source $::env(FLOW_SCRIPTS)/siu_top_geometry.tcl

# DIE AND CORE
set margin $::env(CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Top floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, SRAM rows at y %.2f and %.2f um" \
  $partition_width $partition_height $die_width $die_height $south_sram_y $north_sram_y]
