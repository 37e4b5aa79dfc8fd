# Extraction of a routed layout from its DEF, with the kit's rules, into the
# SPEF that the finish stage times at both corners. It runs in OpenROAD,
# whose extraction is the sign-off's.
source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
