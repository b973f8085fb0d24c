# TOP GEOMETRY FROM THE PARTITION SIZE
# Partition origins sit on 0.432 um in x (site and M5 track) and 2.16 um in y (rows and M4
# tracks), so the partition's pins and rows line up with the top's.
set db [ord::get_db]
set partition [$db findMaster siu_member]
set sram [$db findMaster fakeram_256x128]
if {$partition == "NULL" || $sram == "NULL"} {
  utl::error FLW 530 "The siu_member abstract or the fakeram_256x128 LEF is not loaded."
}
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set strip $::env(PORT_STRIP)
set channel $::env(PARTITION_CHANNEL)
set west_end $::env(WEST_END)
set sram_gap 8.64
set pace_strip 21.6

set south_partition_y $strip
set south_sram_y [snap_up [expr {$south_partition_y + $partition_height + $sram_gap}] 2.16]
set north_sram_y [snap_up [expr {$south_sram_y + $sram_height + $pace_strip}] 2.16]
set north_partition_y [snap_up [expr {$north_sram_y + $sram_height + $sram_gap}] 2.16]
set die_height [expr {$north_partition_y + $partition_height + $strip}]
set die_width [expr {$west_end + 4 * $partition_width + 3 * $channel + $strip}]

set partition_xs {}
for {set column 0} {$column < 4} {incr column} {
  lappend partition_xs [expr {$west_end + $column * ($partition_width + $channel)}]
}
