# gatesyn script: flat netlist of the top at the slow corner
# environment: SYNTH_TOP, SYNTH_SOURCES (a file of sources, one a line, and +incdir+ and +define+ lines),
# SYNTH_LIBS (standard cells first, macros last), SYNTH_LEFS, SYNTH_SDC, SYNTH_CELLS, SYNTH_OUT, SYNTH_THREADS

proc lines_of {path} {
  set channel [open $path r]
  set words [regexp -all -inline {\S+} [read $channel]]
  close $channel
  return $words
}

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries and technology
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# excluded cells, delay cells kept for hold repair, and flip-flops other than the plain one with reset,
# which the layout swaps for its scan twin after the floorplan
set barred [concat [lines_of $::env(SYNTH_CELLS)/excluded.txt] [lines_of $::env(SYNTH_CELLS)/hold_fix.txt]]
lappend barred sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_dlh* sg13g2_dllr_1
set_dont_use $barred
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# sources
set source_args {}
set sources {}
foreach word [lines_of $::env(SYNTH_SOURCES)] {
  if {[string match +incdir+* $word]} {
    lappend source_args -include [string range $word 8 end]
  } elseif {[string match +define+* $word]} {
    lappend source_args -define [string range $word 8 end]
  } else {
    lappend sources $word
  }
}
read_rtl -top $::env(SYNTH_TOP) {*}$source_args {*}$sources

# registers keep their names and stay, also constant and equal ones, and hold the value of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort medium

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 -format end > $out/worst_ends.txt
write_netlist $out/$::env(SYNTH_TOP).v
