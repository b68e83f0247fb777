# Synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir $out_dir/reports
set_thread_count $::env(SYNTH_THREADS)

# Read the kit
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep register names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# Read the design
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
foreach dir $::env(SYNTH_INCLUDES) {
  read_rtl -include $dir
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build and write the netlist
puts "synthesizing $top"
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
write_netlist $out_dir/synth.v

# Report
report_results > $out_dir/reports/synth_results.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_design_area > $out_dir/reports/synth_area.txt
report_checks -path_count 5 > $out_dir/reports/synth_paths.txt
write_register_record $out_dir/reports/synth_registers.txt
report_results
