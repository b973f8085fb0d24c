# SYNCHRONIZER INSTANCES
# The flat database keeps no module names, so the kept wrappers are found in the netlist.
proc netlist_paths {netlist top pattern} {
  set children [dict create]
  set module ""
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> name]} {
      set module $name
      dict set children $module {}
    } elseif {$module != "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type name]} {
      dict lappend children $module [list $type $name]
    }
  }
  close $file

  set found {}
  set pending [list [list $top ""]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] module prefix
    set pending [lrange $pending 1 end]
    foreach child [dict get $children $module] {
      lassign $child type name
      if {![dict exists $children $type]} {
        continue
      }
      set path "$prefix$name"
      if {[regexp $pattern $type]} {
        lappend found $path
      }
      lappend pending [list $type "$path/"]
    }
  }
  return $found
}

proc is_synchronizer {name synchronizers} {
  set name [string map {\\ ""} $name]
  foreach path $synchronizers {
    if {[string first "$path/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# CLOCK DOMAINS
# A flop's domain follows the set of clock ports behind its CLK pin, traced through buffers,
# muxes and the CLK pin of clock gates, and stopped at every other storage element.
proc clock_ports {net} {
  global clock_port_memo
  set key [$net getId]
  if {[info exists clock_port_memo($key)]} {
    return $clock_port_memo($key)
  }
  set clock_port_memo($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      continue
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      set input_net [$input getNet]
      if {$input_net != "NULL"} {
        lappend ports {*}[clock_ports $input_net]
      }
    }
  }
  set clock_port_memo($key) [lsort -unique $ports]
  return $clock_port_memo($key)
}

proc flop_domain {inst} {
  set ports [clock_ports [[$inst findITerm CLK] getNet]]
  if {[lsearch -glob $ports rx_clk*] >= 0} {
    return rx_clk
  }
  if {[lsearch -exact $ports core_clk] >= 0} {
    return core_clk
  }
  return "none ($ports)"
}
