# ============================================================================
# tapcell.tcl : well taps and row end caps
# ============================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master
