# ============================================================================
# eco.tcl : ring_top changes on the routed database
# ============================================================================

# No change is applied to the routed top.
