# Partition routing

source $::env(FLOW_ROOT)/flow/cns_part/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/route.tcl

# Global routing
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_route -congestion_report_file $::env(FLOW_OUT)/reports/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 6_global_route

# Repair on global routes
# Global routes read some 15% less load than the routed and extracted
# nets, and sign-off extracts a few percent more again, so the limits keep
# a quarter in hand.
repair_design -slew_margin 20 -cap_margin 25
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing 6_repair

# The global-route stage ends here
if {$::env(FLOW_STAGE) eq "grt"} {
  source $::env(FLOW_ROOT)/flow/lib/clock.tcl
  report_endpoints 6_grt
  file mkdir $::env(FLOW_OUT)/parasitics
  estimate_parasitics -global_routing -spef_file $::env(FLOW_OUT)/parasitics/6_grt.spef
  report_macro_skew $macro_master 6_grt
  report_stage_area 6_grt
  save_stage 6_grt
  exit
}

# Antenna diodes
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement -verbose

# Decoupling cells
# They go in last before detailed routing, which keeps Metal1 clean around
# them, and stay fixed, so that later legalization works around them. The
# reserve keeps room for the eco stage's buffers and resized cells and for
# metal-only changes at the spares.
source $::env(FLOW_ROOT)/flow/lib/decap.tcl
insert_decap_cells [core_region] 10 0.5 10 4
check_placement -verbose

# Detailed routing
detailed_route -output_drc $::env(FLOW_OUT)/reports/6_route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
report_route_result 6_route
save_stage 6_route

# Timing on extracted wires, after saving: extraction drops the router's
# patches
extract_corners
report_stage_timing 6_route
