# ============================================================================
# scan.tcl : scan cell queries shared by swap and stitch
# ============================================================================

# Scan master that replaces this instance's flop, or "" where it stays.
proc scan_replacement {inst} {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    return ""
  }
  foreach pattern $::scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return ""
    }
  }
  return [[ord::get_db] findMaster $twin]
}

# Net on a port bit, made if the netlist left the port unconnected.
proc port_net {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

# Net on an instance pin, made if the pin was left open.
proc pin_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin_name"]
    $iterm connect $net
  }
  return $net
}
