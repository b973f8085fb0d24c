# SPLIT BY PLACE
# Clock gate copies in the partition (siu_member_pre_cts.tcl), gate clones at the top
# (siu_top_pre_cts.tcl) and register leaves at the top (siu_top_post_cts.tcl) share one split:
# ITEMS ({object x y}) are halved along the wider side of their bounding box until each part has
# at most COUNT items and spans at most SPAN (width plus height, database units). A bound of 0
# is no bound; a part of fewer than two items is never split.
proc ::place_split {items count span} {
  if {[llength $items] < 2} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($count == 0 || [llength $items] <= $count) && ($span == 0 || $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::place_split [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [::place_split [lrange $sorted $half end] $count $span]]
}
