# ============================================================================
# eco.tcl : ring_tile changes on the routed database
# ============================================================================

# No change is applied to the routed tile.
