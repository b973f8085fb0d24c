# CORE SIZE FROM SYNTHESIZED AREA
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$::env(GROWTH_ALLOWANCE) * $cell_area / $::env(TARGET_UTILIZATION)}]

# Width snaps to 8 sites (9 M5 tracks) and height to 8 rows (45 M4 tracks).
set width_step 0.432
set height_step 2.16
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_width [expr {ceil($core_width / $width_step) * $width_step}]
set core_height [expr {round($core_width * $::env(CORE_ASPECT_RATIO) / $height_step) * $height_step}]

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Partition floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization at synthesis %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
