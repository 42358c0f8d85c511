# ============================================================================
# synth.tcl : gatesyn synthesis of one level for ASAP7 at SS
# ============================================================================

lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
set platform  $::env(PLATFORM_DIR)
file mkdir $out_dir

# ============================================================================
# Libraries
# ============================================================================

# Slow corner only: setup at SS 0.63 V 100 C is the binding check.
set vt_tags {R L}
if {[info exists ::env(SYNTH_VT)] && $::env(SYNTH_VT) ne ""} {
  set vt_tags $::env(SYNTH_VT)
}
foreach vt $vt_tags {
  set flavour [dict get {R RVT L LVT SL SLVT} $vt]
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz \
                       $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_220122.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

# Hardened blocks are black boxes timed by their own slow Liberty, read
# after the cells, whose first file sets the units. SYNTH_MACROS holds
# module and Liberty pairs.
set blackbox_options {}
if {[info exists ::env(SYNTH_MACROS)]} {
  foreach {module liberty} $::env(SYNTH_MACROS) {
    read_liberty $liberty
    lappend blackbox_options -blackbox $module
  }
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells left out
# DFFHQx4 has no scan twin, and every flop must become an SDFH cell later.
# The scan, latch and falling-edge flops are barred for the same reason.
# The asynchronous-clear flop stays allowed for the shift clock counter and
# the shift phase flag, which must clear with their clocks parked and are kept
# off the chains. No other RTL register has an asynchronous reset. Clock gates stay only where the RTL
# instantiates them.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*
}
set_dont_use $dont_use

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ============================================================================
# Design rules
# ============================================================================

# Registers stay one for one with the RTL, so that the rtl check of sign-off
# and the equivalence proof pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$blackbox_options {*}$rtl_files

set thread_count 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set thread_count $::env(SYNTH_THREADS)
}
set_thread_count $thread_count

read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Build
# ============================================================================

# Instantiated clock gates must survive even where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

# ============================================================================
# Reports
# ============================================================================

report_cell_usage -flat  > $out_dir/cell_usage.rpt
report_design_area       > $out_dir/area.rpt
report_worst_slack -max  > $out_dir/slack.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_results           > $out_dir/results.rpt
