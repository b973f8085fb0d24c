# CLOCK NETS
# The tree builder gives its root nets double spacing. Some 150 gate outputs of the pattern
# table leave one corner of the table, and with that rule and clock nets kept to M4 and above,
# 208 tracks were asked of 20 there and global routing did not converge. The rule is taken off
# and clock nets route on every signal layer.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Non-default rules taken off $cleared nets"

# The repair after global routing estimates signal wires as the level asks (rc_scale.tcl).
source $::env(FLOW_SCRIPTS)/rc_scale.tcl
