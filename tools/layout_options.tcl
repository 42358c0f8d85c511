# ============================================================================
# layout_options.tcl : laypnr options beyond OpenROAD's commands
# ============================================================================

# The layout scripts call these procs and add what they return to the
# OpenROAD command of the same step. The values come from the level's
# settings, so this file holds only the option names.

# The tree builder spends skew on timing unless -max_skew bounds it, and
# aims its slew at the libraries' limit unless -max_slew is given.
proc tree_options {} {
  list -max_skew $::clock_max_skew -max_slew $::clock_max_slew
}

# Nets of ports under case analysis keep all their loads unless
# -case_ports is given, so the scan enable would get no buffer tree.
proc design_repair_options {} {
  list -case_ports
}
