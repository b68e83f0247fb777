# Top clock trees

source $::env(FLOW_ROOT)/flow/cns_top/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clock.tcl

# Register trees, with the output buffer macros' clock pins set aside
set macro_pins [detach_macro_clocks $buffer_master]
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_size 8 {*}$::env(FLOW_CTS_OPTIONS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Planned skew
# The output buffer macros have the partition macros' hold and read times,
# so they too are clocked about 0.8 ns ahead of their pin registers. They
# sit 2.4 mm east of the clock port, so their branch starts with a buffer at
# the port and is repeated every 700 um. Hung on the port's own net, that
# wire cost every register of the core clock 0.7 ns at the slow corner.
build_macro_clock_branch clk $macro_pins 0.8 sg13g2_buf_8 sg13g2_dlygate4sd1_1 700

# Timing behind the trees
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
# The output buffer macros ask for the partition macros' hold, so hold
# repair keeps the same 0.1 ns in hand.
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_macro_skew $buffer_master
report_clock_latency
check_stage 5_clock
report_stage_timing 5_clock
report_stage_area 5_clock [strip_region]
save_stage 5_clock
