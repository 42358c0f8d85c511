# ============================================================================
# platform.tcl : ASAP7 technology, cells, corners and wire parasitics
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set vt_tags      $::env(VT_TAGS)
set vt_names     {R RVT L LVT SL SLVT}

# ============================================================================
# Technology and cells
# ============================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# ============================================================================
# Corners
# ============================================================================

# slow: SS 0.63 V 100 C, setup; fast: FF 0.77 V 25 C, hold; typical: TT,
# only for the typical timing view that the top's sign-off reads
# A timing view is written in a session that loads its own corner alone.
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
set corner_process {slow SS fast FF typical TT}
define_corners {*}$corners
foreach {corner process} $corner_process {
  if {$corner ni $corners} {
    continue
  }
  set corner_libraries($corner) *_${process}_*
  foreach vt $vt_tags {
    set flavour [dict get $vt_names $vt]
    set lib_dir $platform_dir/lib/NLDM
    foreach library [list \
        [glob $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] \
        [glob $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz] \
        [glob $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz] \
        [glob $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz] \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $library
    }
  }
}

# ============================================================================
# Cells left out
# ============================================================================

# DFFHQx4 has no scan twin. Clock gates are placed only where the RTL has
# them, and scan flops only by the scan swap. Of the fractional-drive cells
# only the hold buffers are freed: per area they give hold repair two to
# three times the delay of BUFx2.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFASRHQN* DFFLQ* DHL* DLL* SDF* ICG*
}
unset_dont_use {HB*xp67_ASAP7*}

# ============================================================================
# Options of the layout tool
# ============================================================================

# Options that a layout tool takes beyond OpenROAD's commands come from the
# file in LAYOUT_OPTIONS, which redefines these procs. OpenROAD alone takes
# the commands as they are.
proc tree_options {} {
  return {}
}
proc design_repair_options {} {
  return {}
}
proc repair_settings {} {
}
proc repair_routed {setup_margin hold_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route
}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
  source $::env(LAYOUT_OPTIONS)
}

# ============================================================================
# Wire parasitics
# ============================================================================

source $platform_dir/setRC.tcl

# ============================================================================
# Scan twins
# ============================================================================

# Name of the scan flop that replaces a flop master, or "" if it has none.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_${vt}
  }
  return ""
}
