set out $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# slow corner, lvt first, macro last
foreach library $env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $env(SYNTH_DONT_USE)

read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_RTL)

# Registers keep their names, their polarity and their twins, so the register-level checks against the RTL can pair
# every flop, constant and duplicate ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# An always-enabled clock gate would be removed, so every instantiated gate is held.
set clock_gates {}
foreach cell [get_cells -quiet -hierarchical *.u_cell] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
puts "clock gates held: [llength $clock_gates]"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
write_register_record -flat $out/registers.tsv
write_netlist $out/kvsched.v
