# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb_file [expr {[env_var_exists_and_non_empty GATE_ODB] ? $::env(GATE_ODB) : "$::env(RESULTS_DIR)/$::env(GATE_STAGE).odb"}]
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failed {}

# Bad cases for the gates add a constraint file or edit the database here.
set extra_files [env_var_or_empty GATE_EXTRA]
foreach extra $extra_files {
  if {[file extension $extra] == ".tcl"} {
    source $extra
  }
}

# CONSTRAINTS THAT MATCH NOTHING
# The flow SDC is read afresh, since the copies the flow writes drop what matched nothing.
set sdc_files [list $::env(SDC_FILE)]
foreach extra $extra_files {
  if {[file extension $extra] == ".sdc"} {
    lappend sdc_files $extra
  }
}
set sdc_messages ""
set sdc_error ""
foreach sdc $sdc_files {
  if {[catch {tee -variable messages -quiet [list read_sdc $sdc]} error]} {
    append sdc_error "$sdc: $error\n"
  }
  append sdc_messages $messages
}
set unmatched [regexp -all -inline -line {^.*STA-[0-9]+.*not found.*$} $sdc_messages]
puts "Gate sdc: [llength $unmatched] constraints that match nothing"
foreach line $unmatched {
  puts "  $line"
}
if {[llength $unmatched] > 0 || $sdc_error != ""} {
  puts -nonewline $sdc_error
  lappend failed sdc
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints}
# A report that mentions unconstrained endpoints without a count that can be read fails too.
set unconstrained 0
if {![regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $setup_messages -> unconstrained] &&
    [string match -nocase "*unconstrained*" $setup_messages]} {
  set unconstrained unreadable
}
puts "Gate endpoints: $unconstrained unconstrained endpoints"
if {$unconstrained != 0} {
  puts [join [lrange [split $setup_messages \n] 0 20] \n]
  lappend failed endpoints
}

# MACROS
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED"} {
    lappend illegal "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "Gate macros: [llength $macros] macros, [llength $illegal] placement errors"
foreach line $illegal {
  puts "  $line"
}
if {[llength $illegal] > 0} {
  lappend failed macros
}

# SUPPLY PINS
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "Gate supply: [llength $open_supply] unconnected supply pins"
foreach name [lrange $open_supply 0 19] {
  puts "  $name"
}
# Cells are not legalized yet, so the grid is checked down to its terminals only.
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} error]} {
    puts "  check_power_grid $net_name: $error"
    lappend open_supply $net_name
  }
}
if {[llength $open_supply] > 0} {
  lappend failed supply
}

if {[llength $failed] > 0} {
  utl::error FLW 520 "Placement gates failed: $failed"
}
puts "Placement gates passed"
