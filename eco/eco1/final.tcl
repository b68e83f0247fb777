# Engineering change 1: final layout, checks and timing

source $::env(FLOW_ROOT)/flow/lib/stage.tcl
source $::env(FLOW_ROOT)/flow/lib/route.tcl

set tag $::env(ECO_TAG)
read_kit
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
read_constraints

# Placement, routing rules and antennas of the layout
if {$tag eq "eco1"} {
  check_placement -verbose
  drt::check_drc -output_file $::env(FLOW_OUT)/reports/eco1_drc.rpt
  puts "eco1: [count_markers $::env(FLOW_OUT)/reports/eco1_drc.rpt] rule check markers"
  check_antennas -report_file $::env(FLOW_OUT)/reports/eco1_antenna.rpt
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }

  # Database, netlist and constraints
  write_db $::env(FLOW_OUT)/final.odb
  write_verilog -remove_cells {sg13g2_fill_*} $::env(FLOW_OUT)/final.v
  write_sdc -no_timestamp $::env(FLOW_OUT)/final.sdc
}

# Timing on extracted wires
extract_corners
check_stage $tag
report_stage_timing $tag

# The counters' D paths: setup at the slow corner, hold at the fast one
set handle [open $::env(FLOW_OUT)/reports/${tag}_counters.txt w]
foreach counter {frames_dropped writes_dropped downlink_errors} {
  for {set bit 0} {$bit < 6} {incr bit} {
    set pin [get_pins "u_config_regs/${counter}\\\[$bit\\\]\$_DFF_PP0_/D"]
    set setup [get_property [find_timing_paths -to $pin -path_delay max -corner slow] slack]
    set hold [get_property [find_timing_paths -to $pin -path_delay min -corner fast] slack]
    set line [format "%s: %s\[%d\] D setup %.3f ns (slow), hold %.3f ns (fast)" $tag $counter $bit $setup $hold]
    puts $line
    puts $handle $line
  }
}
close $handle
