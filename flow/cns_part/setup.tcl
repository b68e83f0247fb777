# Partition session

source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# Load the design
if {$::env(FLOW_STAGE) eq "floorplan"} {
  load_netlist cns_part
} else {
  load_previous_stage
}

# Routing layers, once the floorplan has tracks
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-Metal5
if {$::env(FLOW_STAGE) ne "floorplan"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Cells barred from repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Macros, north to south
set macro_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_order {u_coef0 u_coef1 u_coef2 u_notch}
set macro_orient {u_coef0 R0 u_coef1 MX u_coef2 MX u_notch R0}
