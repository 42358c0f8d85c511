# ============================================================================
# scan_stitch.tcl : placement-ordered scan chains on the scan ports
# ============================================================================

# The chains are cut from the die in strips of equal flop count that stand
# on the edge where the scan ports are, chain 0 first from the west or north.
# Each chain runs away from that edge through one half of its strip and back
# through the other, so it starts and ends near its ports.
set block [ord::get_db_block]

# ============================================================================
# Scan flops and ports
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# A level whose scan ports also carry its macros' chains stitches only its
# own, scan_first_chain to scan_last_chain.
set first_chain 0
set chain_count 0
if {[info exists scan_first_chain]} {
  set first_chain $scan_first_chain
  set chain_count [expr {$scan_last_chain - $scan_first_chain + 1}]
} else {
  foreach port [$block getBTerms] {
    if {[regexp "^${scan_in_port}\\\[(\\d+)\\\]$" [$port getName] -> chain]} {
      set chain_count [expr {max($chain_count, $chain + 1)}]
    }
  }
}

set flop_count [llength $flops]
if {$chain_count == 0 || $flop_count > $chain_count * $scan_chain_limit} {
  error "scan: $flop_count flops do not fit $chain_count chains of $scan_chain_limit"
}

# ============================================================================
# Clock domains
# ============================================================================

# A level that lists scan_domain_clocks keeps each clock's flops on chains
# of their own. At the top the groups' ring and register trees reach a tile
# at different times in shift, and the tile's timing view cannot show a
# hop between its two domains. The smaller domains take the fewest chains
# that hold them, and the largest the rest.
set domain_flops [dict create]
if {[info exists scan_domain_clocks]} {
  set domain_of [dict create]
  foreach clock $scan_domain_clocks {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      dict lappend domain_of [string map {\\ {}} [get_full_name $cell]] $clock
    }
  }
  foreach flop $flops {
    set name [string map {\\ {}} [[lindex $flop 0] getName]]
    if {![dict exists $domain_of $name]} {
      error "scan: $name is clocked by none of $scan_domain_clocks"
    }
    set clocks [lsort -unique [dict get $domain_of $name]]
    if {[llength $clocks] != 1} {
      error "scan: $name is clocked by $clocks"
    }
    dict lappend domain_flops [lindex $clocks 0] $flop
  }
} else {
  dict set domain_flops all $flops
}

set domains [lmap entry [lsort -integer -index 0 [lmap domain [dict keys $domain_flops] {
  list [llength [dict get $domain_flops $domain]] $domain
}]] {lindex $entry 1}]
set domain_chains [dict create]
set chains_left $chain_count
foreach domain [lrange $domains 0 end-1] {
  set count [expr {([llength [dict get $domain_flops $domain]] + $scan_chain_limit - 1) / $scan_chain_limit}]
  dict set domain_chains $domain $count
  incr chains_left -$count
}
set largest [lindex $domains end]
if {$chains_left < 1 || [llength [dict get $domain_flops $largest]] > $chains_left * $scan_chain_limit} {
  error "scan: the $largest flops do not fit the $chains_left chains left to them"
}
dict set domain_chains $largest $chains_left

# ============================================================================
# Chain order
# ============================================================================

# Coordinates across the strips and along them, both rising away from chain 0
# and from the start edge.
switch $scan_start_edge {
  south { set across 1; set along 2; set across_sign  1; set along_sign  1 }
  north { set across 1; set along 2; set across_sign  1; set along_sign -1 }
  west  { set across 2; set along 1; set across_sign -1; set along_sign  1 }
  east  { set across 2; set along 1; set across_sign -1; set along_sign -1 }
  default { error "scan: no start edge $scan_start_edge" }
}

# Strips of each domain. The largest domain's chains come first in the
# order of their strips, and the smaller domains take the last chains, so
# that the constraints can name their ports.
set chains {}
foreach domain [lreverse $domains] {
  set members [lmap flop [dict get $domain_flops $domain] {
    list [lindex $flop 0] [expr {$across_sign * [lindex $flop $across]}] [expr {$along_sign * [lindex $flop $along]}]
  }]
  set members [lsort -integer -increasing -index 1 $members]
  set count   [llength $members]
  set domain_count [dict get $domain_chains $domain]
  set first 0
  for {set chain 0} {$chain < $domain_count} {incr chain} {
    set length [expr {$count / $domain_count + ($chain < $count % $domain_count ? 1 : 0)}]
    set strip  [lrange $members $first [expr {$first + $length - 1}]]
    set half   [expr {($length + 1) / 2}]
    set out    [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set back   [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap flop [concat $out $back] {lindex $flop 0}]
    incr first $length
  }
  puts "scan: $domain $count flops on $domain_count chains"
}

# ============================================================================
# Stitching
# ============================================================================

# The RTL ties each scan output low. The port is cut from that net first,
# and the tie cell and port buffers left without loads are removed.
proc free_scan_output {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      set input "NULL"
    } elseif {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
    } else {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Where the floorplan placed the port buffers (port_buffers_placed), the
# scan output keeps its buffer and the chain ends at the buffer's input.
proc end_chain_at_port_buffer {port net} {
  set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  set input  [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $input connect $net
}

# Names of new cells and nets carry the port's bit without brackets, which
# some readers of parasitics take for a bus index.
proc plain_port_name {port_name} {
  return [string map {[ _ ] {}} $port_name]
}

# There a scan input that the RTL left unread gets its buffer here, placed
# at the pin for detailed placement to legalize.
proc start_chain_at_port_buffer {port_name} {
  set block [ord::get_db_block]
  set net   [port_net $port_name]
  if {[llength [$net getITerms]] > 0} {
    return [[[[lindex [$net getITerms] 0] getInst] findITerm Y] getNet]
  }
  set base   [plain_port_name $port_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] "${base}_buffer"]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "${base}_buffered"]
  [$buffer findITerm Y] connect $output
  set pin  [[$block findBTerm $port_name] getBBox]
  set core [$block getCoreArea]
  set height [[$buffer getMaster] getHeight]
  set y [expr {[$pin yMin] > [$core yMax] ? [$core yMax] - $height : [$core yMin]}]
  $buffer setLocation [$pin xMin] $y
  $buffer setPlacementStatus PLACED
  return $output
}

# A level may put delay cells behind each scan input of its own chains
# (scan_in_delay_cells of scan_in_delay_cell), placed at the pin and kept
# from repair.
proc delay_scan_input {port_name net} {
  set block [ord::get_db_block]
  set pin   [[$block findBTerm $port_name] getBBox]
  for {set index 0} {$index < $::scan_in_delay_cells} {incr index} {
    set name  "[plain_port_name $port_name]_delay$index"
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_in_delay_cell] $name]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block "[plain_port_name $port_name]_delayed$index"]
    [$delay findITerm Y] connect $net
    $delay setLocation [$pin xMin] [expr {min([$pin yMin], [[$block getCoreArea] yMax] - [[$delay getMaster] getHeight])}]
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_chain [expr {$first_chain + $chain}]
  if {[info exists port_buffers_placed] && $port_buffers_placed} {
    set previous [start_chain_at_port_buffer "${scan_in_port}\[$port_chain\]"]
  } else {
    set previous [port_net "${scan_in_port}\[$port_chain\]"]
  }
  if {[info exists scan_in_delay_cells]} {
    set previous [delay_scan_input "${scan_in_port}\[$port_chain\]" $previous]
  }
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }

  set out_port [$block findBTerm "${scan_out_port}\[$port_chain\]"]
  if {[info exists port_buffers_placed] && $port_buffers_placed} {
    end_chain_at_port_buffer $out_port $previous
  } else {
    free_scan_output $out_port
    $out_port connect $previous
  }
}

set lengths [lmap chain $chains {llength $chain}]
puts "scan stitch: $flop_count flops on $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
if {[info exists scan_in_delay_cells]} {
  puts "scan stitch: [expr {$chain_count * $scan_in_delay_cells}] delay cells behind the scan inputs"
}
