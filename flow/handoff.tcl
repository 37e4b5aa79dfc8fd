source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set writes $::env(VIEW_WRITE)

# One corner per session: with several loaded, a timing view takes the slow
# clock-to-output at every corner.
define_corners $corner
foreach file [dict get $view_libs $corner] { read_liberty -corner $corner $file }
read_db $::env(STAGE_IN)
source $rc_script
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ABSTRACT AND CONSTRAINTS
if {"lef" in $writes} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_TOP).lef
}
if {"sdc" in $writes} {
  write_sdc -digits 4 $::env(VIEW_SDC_OUT)
}

# PARASITICS AND TIMING MODEL
if {"lib" in $writes} {
  # The platform has nominal extraction rules only, so each corner's SPEF
  # holds the nominal wires.
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out/$::env(DESIGN_TOP)_$corner.spef
  read_spef $out/$::env(DESIGN_TOP)_$corner.spef
  write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $out/$::env(DESIGN_TOP)_$corner.lib
}
puts "handoff: $corner, wrote $writes"
