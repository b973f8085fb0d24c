# SCAN ENABLE
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 501 "No scan_en net in [$block getName]."
}

# FLOP SWAP
# SDFH has the pins of DFFHQN plus SE and SI, and the same QN polarity. swapMaster refuses
# masters with other pins, so each flop is created anew under its own name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master == "NULL"} {
    utl::error FLW 502 "No scan twin for $master_name."
  }
  set name [$inst getName]
  $inst rename "${name}_swapped"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# CLOCK GATE TEST ENABLE
# Synthesis ties the SE of inferred gates low. In shift mode every gate must pass the clock,
# so SE follows scan_en. Gates that the RTL instantiates keep their own test enable.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if {$tie_net == "NULL" || [$tie_net getFirstOutput] == "NULL"} {
    continue
  }
  set tie [[$tie_net getFirstOutput] getInst]
  if {![string match TIELO* [[$tie getMaster] getName]]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

puts "Scan swap: $swapped flops to SDFH, $gates clock gates on scan_en, [llength $kept] flops without a scan twin"
foreach name $kept {
  puts "  no scan twin: $name"
}
