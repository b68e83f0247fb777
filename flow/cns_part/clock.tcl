# Partition clock tree

source $::env(FLOW_ROOT)/flow/cns_part/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clock.tcl

# Register tree, with the macro clock pins set aside
set macro_pins [detach_macro_clocks $macro_master]
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_size 8 {*}$::env(FLOW_CTS_OPTIONS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Planned skew
# The macros ask for up to 1.02 ns of hold on their data pins and give read
# data 5.32 ns after their clock, so each is clocked about 0.8 ns ahead of
# its pin registers, from a branch of its own off the clock port.
build_macro_clock_branch clk $macro_pins 0.8 sg13g2_buf_8 sg13g2_dlygate4sd1_1

# Timing behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
# The memories ask for up to 0.35 ns of hold at the fast corner, where the
# planned lead of 0.8 ns shrinks to some 0.25 ns; 0.1 ns in hand covers the
# routed wires.
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_macro_skew $macro_master
report_clock_latency
check_stage 5_clock
report_stage_timing 5_clock
report_stage_area 5_clock
save_stage 5_clock
