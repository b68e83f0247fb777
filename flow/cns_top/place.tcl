# Top placement

source $::env(FLOW_ROOT)/flow/cns_top/setup.tcl

# Global placement
global_placement -timing_driven -density 0.70

# Spare cells in the south strip
# The strip is 533 um tall, so a 170 um grid gives three rows of 16
# clusters, about 2.4% of the cells, within 200 um of Manhattan wire of any
# cell.
source $::env(FLOW_ROOT)/flow/lib/spares.tcl
insert_spare_cells [strip_region] 170 clk

# Scan chains by location, one clock domain a chain
set scan_chains {
  {clk scan_in[8] scan_out[8]}
  {clk scan_in[9] scan_out[9]}
  {adc0_clk scan_in[10] scan_out[10]}
  {adc1_clk scan_in[11] scan_out[11]}
  {adc2_clk scan_in[12] scan_out[12]}
  {adc3_clk scan_in[13] scan_out[13]}
  {tck scan_in[14] scan_out[14]}
}
set sync_first_stage {*stage1*}
source $::env(FLOW_ROOT)/scripts/scan/stitch.tcl
global_placement -incremental -timing_driven -density 0.70

# Port buffers and electrical repair
estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
buffer_ports -inputs -outputs
keep_port_buffers sg13g2_buf_1
repair_design

# Legal placement
release_spare_cells
detailed_placement
fix_spare_cells
check_placement -verbose

estimate_parasitics -placement
check_stage 4_place
report_stage_timing 4_place
report_endpoints 4_place
report_stage_area 4_place [strip_region]
save_stage 4_place
