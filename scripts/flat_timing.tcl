# ============================================================================
# flat_timing.tcl : flat timing of the top with its tiles
# ============================================================================

# One mode at one corner a session: with several corners loaded, a generated
# clock's latency mixes them, and the shift clocks are generated clocks.

proc fail {message} {
  puts stderr "flat timing: FAIL $message"
  exit 1
}

foreach name {PLATFORM_DIR VT_TAGS FLAT_MODE FLAT_CORNER FLAT_DIR SDC_DIR \
              TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

set top_module  ring_top
set tile_module ring_tile
set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set result_name ${mode}_$corner
set out_dir     $::env(FLAT_DIR)
set sdc_file    $::env(SDC_DIR)/$mode.sdc

foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TILE_NETLIST) $::env(TILE_SPEF) $sdc_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "no input $file"
  }
}

# Checks of each corner: setup at the slow one, hold at both
set corner_process {slow SS fast FF}
set corner_checks  {slow {setup hold} fast {hold}}
if {![dict exists $corner_process $corner]} {
  fail "unknown corner $corner"
}
set process [dict get $corner_process $corner]

# ============================================================================
# Libraries
# ============================================================================

define_corners $corner

set vt_names {R RVT L LVT SL SLVT}
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(VT_TAGS) {
  set flavour [dict get $vt_names $vt]
  foreach library [list \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib] {
    if {![file isfile $library]} {
      fail "no library $library"
    }
    read_liberty -corner $corner $library
  }
}

# ============================================================================
# Netlists
# ============================================================================

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
with_output_to_variable link_log {
  link_design $top_module
}
puts -nonewline $link_log

# Fillers and taps have no timing view and may stay empty. Any other cell
# left empty would drop its paths without a word.
foreach {line master} [regexp -all -inline -line {STA-0198\].*: (\S+) is neither a module} $link_log] {
  if {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
    fail "$master has no timing view and no module"
  }
}

set tiles [get_cells -quiet -filter "ref_name == $tile_module" *]
if {[llength $tiles] == 0} {
  fail "the top netlist holds no $tile_module"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    fail "[get_full_name $tile] is not linked to the tile netlist"
  }
}
puts "flat timing: [llength $tiles] copies of $tile_module"

# ============================================================================
# Parasitics
# ============================================================================

read_spef -corner $corner $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -corner $corner -path [get_full_name $tile] $::env(TILE_SPEF)
}

# A driver without parasitics is allowed only where its net has no load,
# such as the unused carry output of an adder.
with_output_to_variable annotation_log {
  report_parasitic_annotation -report_unannotated
}
set unannotated_found [regexp -line {^Found (\d+) unannotated drivers\.$} $annotation_log -> unannotated]
set partial_found [regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation_log -> partial]
if {!$unannotated_found || !$partial_found} {
  puts $annotation_log
  fail "unreadable parasitic annotation report"
}

set listed  0
set loaded  {}
set section ""
foreach line [split $annotation_log \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {$section ne "none"} {
    continue
  }
  incr listed
  set pin  [get_pins [string trim $line]]
  set net  [get_nets -quiet -of_objects $pin]
  set load_count 0
  if {$net ne ""} {
    set load_count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {$load_count > 0} {
    lappend loaded [get_full_name $pin]
  }
}
if {$listed != $unannotated} {
  fail "listed $listed of $unannotated unannotated drivers"
}
puts "flat timing: $unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial in part"
if {[llength $loaded] > 0 || $partial > 0} {
  foreach pin [lrange $loaded 0 19] {
    puts stderr "  unannotated $pin"
  }
  fail "parasitics missing on [llength $loaded] loaded drivers and in part on $partial"
}

# ============================================================================
# Constraints
# ============================================================================

source [file join [file dirname [info script]] .. flow lib stage.tcl]

set ::clock_tree_built 1
if {[catch {read_constraints $sdc_file} message]} {
  fail "$sdc_file: $message"
}
if {$::unmatched_constraints > 0} {
  fail "$sdc_file: $::unmatched_constraints constraints match nothing"
}
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  fail "$sdc_file defines no clock"
}

# In shift every scan flop takes its scan input, so the checks of its data
# input carry nothing that is used, and neither do the synchronizers' first
# stages, which sit off the chains on a crossing. The tile's own shift mode
# hides these checks behind one clock, while flat they meet the top's two
# trees. The scan inputs and the scan input registers stay timed.
set scan_flop_cells   [get_lib_cells -quiet */SDFH*]
set first_stage_cells [get_cells -quiet -hierarchical *first_stage*]
if {$mode eq "shift"} {
  if {[llength $scan_flop_cells] == 0 || [llength $first_stage_cells] == 0} {
    fail "no scan flop cell or synchronizer first stage to set apart in shift"
  }
  set_disable_timing -from CLK -to D $scan_flop_cells
  set_disable_timing -from CLK -to D $first_stage_cells
}

# ============================================================================
# Slack
# ============================================================================

set lines {}
foreach check [dict get $corner_checks $corner] {
  set side [dict get {setup max hold min} $check]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0 || abs($worst) > 1e12} {
    fail "$result_name: no $check path"
  }
  set path  [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set path_slack [get_property $path slack]
  if {abs($path_slack - $worst) > 0.05} {
    fail "$result_name: worst $check path $path_slack ps against worst slack $worst ps"
  }
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  lappend lines [format "%-8s %-5s %-13s wns %10.1f ps  tns %12.1f ps  %s  from %s to %s" \
    $mode $corner $check $worst $total $verdict $start $end]

  set report $out_dir/$result_name.$check.rpt
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded > $report
  if {![file isfile $report] || [file size $report] == 0} {
    fail "$result_name: empty $check report"
  }
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# Pins held constant (a scan enable under case analysis, a tied data bit)
# are left out, as in the flow's own count, and in shift the scan flops'
# data inputs.
set unconstrained {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set value_pin $pin
  if {[sta::object_type $pin] eq "Port"} {
    set value_pin [sta::get_port_pin $pin]
  }
  if {$mode eq "shift" && [sta::object_type $pin] ne "Port" && [get_name $pin] eq "D"} {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_name [get_lib_cells -of_objects $cell]]] ||
        [string match *first_stage* [get_full_name $cell]]} {
      continue
    }
  }
  if {[get_property $pin slack_max] eq "INF" && [sta::pin_sim_logic_value $value_pin] ni {0 1}} {
    lappend unconstrained [get_full_name $pin]
  }
}
set verdict [expr {[llength $unconstrained] == 0 ? "PASS" : "FAIL"}]
lappend lines [format "%-8s %-5s %-13s count %d  %s" $mode $corner unconstrained [llength $unconstrained] $verdict]

set listing [open $out_dir/$result_name.unconstrained w]
puts $listing [join $unconstrained \n]
close $listing

# ============================================================================
# Result
# ============================================================================

# Written last and whole, so that a run that stopped leaves no result.
set result [open $out_dir/$result_name.result.new w]
puts $result [join $lines \n]
close $result
file rename -force $out_dir/$result_name.result.new $out_dir/$result_name.result
puts [join $lines \n]
