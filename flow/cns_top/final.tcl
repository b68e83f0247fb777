# Top final layout

source $::env(FLOW_ROOT)/flow/cns_top/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/route.tcl

# Fill cells
# Decoupling cells stay out of the fill: placed after detailed routing they
# break the Metal1 spacing rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Rule check of the routed layout
drt::check_drc -output_file $::env(FLOW_OUT)/reports/final_drc.rpt
puts "final: [count_markers $::env(FLOW_OUT)/reports/final_drc.rpt] rule check markers"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Final database, DEF, netlist and constraints, written before extraction
report_stage_area final [strip_region]
save_stage final
write_verilog -remove_cells {sg13g2_fill_*} $::env(FLOW_OUT)/final.v
write_sdc -no_timestamp $::env(FLOW_OUT)/final.sdc

# Timing on extracted wires
extract_corners
check_stage final
report_stage_timing final
