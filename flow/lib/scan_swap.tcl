# ============================================================================
# scan_swap.tcl : replaces each flop by its scan twin
# ============================================================================

# The twin has two more pins, so the instance is made anew under its own
# name with the old connections. SE goes to the scan enable port; SI stays
# open until the chains are stitched after placement.
set block       [ord::get_db_block]
set enable_net  [port_net $scan_enable_port]
set swap_count  0

foreach inst [$block getInsts] {
  set twin [scan_replacement $inst]
  if {$twin eq ""} {
    continue
  }

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swap_count
}


puts "scan swap: $swap_count flops replaced"
