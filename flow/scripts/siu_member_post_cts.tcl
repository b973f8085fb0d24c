# OUTPUT PORT BUFFERS
# Stitching can leave a chain's last flop driving its scan_out port straight, with functional
# loads on the same net: in runs 17 and 20 scan_out[1] came from a pattern table flop that also
# fed two cells. Every output port that is not driven by a buffer alone gets a buffer of its own
# at the port, before timing is repaired.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] != "OUTPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
      [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
    continue
  }
  set name port_[string map {[ _ ] _} [$port getName]]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # A net that bears the port's name would be written as the port itself, which then had two
  # drivers and a loop through the buffer (scan_out[0] in run 25): it takes the buffer's name.
  if {[$net getName] eq [$port getName]} {
    $net rename ${name}_in
  }
  set out [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  $port disconnect
  $port connect $out
  [$buffer findITerm Y] connect $out
  puts "Port buffer on [$port getName], taken from [$net getName]"
  incr count
}
puts "Output port buffers added: $count"
global_connect
detailed_placement

source $::env(FLOW_SCRIPTS)/post_cts.tcl
