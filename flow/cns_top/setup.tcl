# Top session

source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# Load the design
if {$::env(FLOW_STAGE) eq "floorplan"} {
  load_netlist cns_top
} else {
  load_previous_stage
}

# Routing layers, once the floorplan has tracks
# Keep signals off TopMetal2. The router ran a 280 um signal wire 2.14 um
# beside a 20 um supply strap, where the kit's rule TM2.bR wants 5 um, and
# the straps leave no track on TopMetal2 that keeps 5 um from both sides.
set signal_layers Metal2-TopMetal1
set top_signal_layer TopMetal1
set clock_layers Metal2-Metal5
if {$::env(FLOW_STAGE) ne "floorplan"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Cells barred from repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Hard blocks, west to east, and the output buffer macros
set partition_master cns_part
set partition_order {u_part0 u_part1 u_part2 u_part3}
set buffer_master RM_IHPSG13_1P_256x32_c2_bm_bist
set buffer_order {u_obuf0 u_obuf1}

# The south strip in um, from the core and the notch's obstructions
proc strip_region {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set notch_x [[$block getDieArea] xMax]
  set strip_top 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set notch_x [expr {min($notch_x, [$box xMin])}]
    set strip_top [expr {max($strip_top, [$box yMax])}]
  }
  return [lmap value [list [$core xMin] [$core yMin] $notch_x $strip_top] {expr {double($value) / $micron}}]
}
