source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
  foreach file $files { read_liberty -corner $corner $file }
}

if {[info exists ::env(STAGE_IN)] && $::env(STAGE_IN) ne ""} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}

source $rc_script
if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} { source $::env(ESTIMATE_HOOK) }

proc stage_fail {message} {
  puts "STAGE FAIL: $message"
  exit 1
}

# A constraint that names nothing only warns, so the stage stops on it here.
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $sdc_messages message]} {
  stage_fail "constraints: $message"
}

proc write_stage {name} {
  write_db $::env(STAGE_OUT)
  write_def [file rootname $::env(STAGE_OUT)].def
  puts "STAGE DONE: $name"
}
