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

# BUFFERS LEFT WITHOUT LOADS
# Stitching the chains again after the tree (scan_restitch.tcl, both levels) leaves the buffers of
# the old shift paths driving nothing; removing them in that session crashed the repair that
# followed it (run 21), so they go here, before anything is timed. The tree builder's dummy loads
# (clkload*) drive nothing by design and stay, as does every buffer on a clock net.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input != "NULL" && [$input getSigType] == "CLOCK"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net != "NULL" && ([llength [$net getBTerms]] > 0 ||
        [llength [lsearch -all -inline -not [lmap i [$net getITerms] {$i isInputSignal}] 0]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net != "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "Buffers without loads removed: $removed"
