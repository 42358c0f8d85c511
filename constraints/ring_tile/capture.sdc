# ============================================================================
# capture.sdc : ring_tile scan capture on the ring clock
# ============================================================================

set tile_mode capture

# Capture: the ring clock pulses at speed with test_mode high, and the scan
# flops take their D inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
