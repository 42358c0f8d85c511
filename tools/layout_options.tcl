# ============================================================================
# layout_options.tcl : laypnr options beyond OpenROAD's commands
# ============================================================================

# The layout scripts call these procs and add what they return to the
# OpenROAD command of the same step. The values come from the level's
# settings, so this file holds only the option names.

# The tree builder spends skew on timing unless -max_skew bounds it, and
# aims its slew at the libraries' limit unless -max_slew is given. That aim
# yields where rows lack room: at the top, with an aim of 45 ps, leaves of
# 25 to 35 registers slewed over 60 ps at SS at 2,249 clock pins. A level
# that sets clock_max_sink_slew makes the slew a limit at the register
# pins (-max_sink_slew), clock_cluster_size bounds the registers of a
# leaf (-sink_clustering_size) and clock_cluster_diameter its span
# (-sink_clustering_max_diameter).
proc tree_options {} {
  set options [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
  if {[info exists ::clock_max_sink_slew]} {
    lappend options -max_sink_slew $::clock_max_sink_slew
  }
  if {[info exists ::clock_cluster_size]} {
    lappend options -sink_clustering_size $::clock_cluster_size
  }
  if {[info exists ::clock_cluster_diameter]} {
    lappend options -sink_clustering_max_diameter $::clock_cluster_diameter
  }
  return $options
}

# Nets of ports under case analysis keep all their loads unless
# -case_ports is given, so the scan enable would get no buffer tree.
proc design_repair_options {} {
  list -case_ports
}

# Repairs also buffer nets that switching neighbours could disturb: inputs
# of hardened blocks, resets and wires over blocks. No limit asks for that,
# and at the top it added 36,525 buffers at global route. A level turns it
# off with noise_repair 0.
proc repair_settings {} {
  if {[info exists ::noise_repair] && !$::noise_repair} {
    set_signoff_parts -noise_cures 0
  }
}

# Repair on extracted parasitics after detailed routing: the router's own
# command repairs, routes and extracts again in rounds, and undoes a round
# that loses.
proc repair_routed {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}
