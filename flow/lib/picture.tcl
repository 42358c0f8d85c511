# ============================================================================
# picture.tcl : small picture of a routed level
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_TAGS) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# Abstracts of a level's hardened blocks
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(RESULTS_DIR)/final.def

# Cells and signal wires; fill, supply straps and pin labels would cover them.
set hidden {
  "Instances/Physical/Fill cell"
  "Nets/Power"
  "Nets/Ground"
  "Misc/Instances/Names"
  "Misc/Instances/Pins"
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
