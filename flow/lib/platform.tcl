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

# slow: SS 0.63 V 100 C, setup; fast: FF 0.77 V 25 C, hold
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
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
# them, and scan flops only by the scan swap.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFASRHQN* DFFLQ* DHL* DLL* SDF* ICG*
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
