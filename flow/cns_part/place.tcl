# Partition placement

source $::env(FLOW_ROOT)/flow/cns_part/setup.tcl

# Global placement
# Place for wire length alone first, which settles the units north and
# south of the macro stack by their macro pins and ports, then for timing.
# Timing from the start swapped the notch filter and the FIR across the
# stack in one draw of six at 6.666 ns, the default among them.
global_placement -density 0.60
global_placement -incremental -timing_driven -density 0.60

# Spare cells
# A 190 um grid gives 28 clusters over the three bands, about 2% of the
# cells, and puts a cluster within 190 um of Manhattan wire of any cell.
source $::env(FLOW_ROOT)/flow/lib/spares.tcl
insert_spare_cells [core_region] 190 clk

# Scan chains by location
set scan_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
}
set sync_first_stage {*stage1*}
source $::env(FLOW_ROOT)/scripts/scan/stitch.tcl
global_placement -incremental -timing_driven -density 0.60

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
report_stage_area 4_place
save_stage 4_place
