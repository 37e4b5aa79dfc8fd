source flow/settings.tcl
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach file [dict get $corner_libs slow] { read_liberty $file }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# Scan flops come in after the floorplan, delay cells only from hold repair,
# and the clock-gate cells only where the RTL instantiates them.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1
              sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# SOURCES
# Registers keep their RTL names and polarity, and values the language leaves
# open are fixed, so the words file below pairs with the netlist register by
# register for the equivalence check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -undefined fixed -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -stages $out/stages -words $out/words.v
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
