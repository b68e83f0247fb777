# Top timing ECO

source $::env(FLOW_ROOT)/flow/cns_top/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/route.tcl
source $::env(FLOW_ROOT)/flow/lib/decap.tcl
source $::env(FLOW_ROOT)/flow/lib/clock.tcl

set out $::env(FLOW_OUT)
set state [list $out/6_route.odb $out/6_route.def $out/reports/6_route_drc.rpt]

# Trim the macros' clock lead on extracted wires
# The clock stage builds the macros' branch on placement estimates, which
# read the repeated 2.5 mm trunk to the output buffer macros slower than its
# routed wires, so those macros led their registers by 1.44 ns in sign-off
# against the 0.8 ns built.
# The trim aims the lead at 0.75 to 0.95 ns as this session reads it, with
# the 5% late derate and the block's own clock pin, which read 0.03 to
# 0.08 ns above the nominal lead of sign-off's flat timing in run r34, so
# that the nominal lead lands in 0.7 to 0.9 ns. The rounds below repair
# hold after it.
extract_corners
report_macro_skew $buffer_master 6_route
set before [instance_states]
global_route -start_incremental
set trimmed [trim_macro_lead $buffer_master 0.75 0.95 {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
if {[llength $trimmed]} {
  legalize_with_decap
  check_placement -verbose
  puts "6_eco: lead trim changed [join $trimmed {, }], [unroute_touched_nets $before [instance_states]] nets touched"
}
global_route -end_incremental
if {[llength $trimmed]} {
  set drc $out/reports/6_eco_lead_drc.rpt
  detailed_route -output_drc $drc -bottom_routing_layer Metal2 -top_routing_layer $::top_signal_layer -verbose 1
  write_db $out/6_eco_lead.odb
  write_def $out/6_eco_lead.def
  set state [list $out/6_eco_lead.odb $out/6_eco_lead.def $drc]
}

# Repair on extracted wires, up to six rounds
# Global routes underestimate some long nets, so a few paths lose up to half
# a nanosecond in detailed routing. Each round repairs slew and load on the
# extracted wires, repairs timing while a slack is short of its margin, and
# routes the touched nets again. It ends when timing is met with no slew,
# load or fanout violation. The extraction has sign-off's capacitance scale
# at each corner, and setup keeps 0.15 ns in hand for the next change after
# hand-off. Timing repair only resizes cells. A round can lose slack or
# break a limit on its new wires, so the routed state that meets hold with
# the fewest failures (limit violations, and a setup miss) and then the best
# setup slack is kept.
set rounds 6
set best {}
set best_round 0
for {set round 1} {$round <= $rounds} {incr round} {
  extract_corners
  report_stage_timing 6_eco_round$round
  report_macro_skew $buffer_master 6_eco_round$round
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts [format "6_eco: round %d, setup %.3f ns, hold %.3f ns, %d slew, load and fanout violations" \
    $round $setup $hold $limits]

  # Keep the best state, saved as routed
  set failures [expr {$limits + ($setup < 0)}]
  if {$hold >= 0.03 && ($best eq "" || $failures < [lindex $best 0]
      || ($failures == [lindex $best 0] && $setup > [lindex $best 1]))} {
    set best [list $failures $setup]
    set best_round $round
    foreach file $state suffix {.odb .def _drc.rpt} {
      set target [expr {$suffix eq "_drc.rpt" ? "$out/reports/6_eco_drc.rpt" : "$out/6_eco$suffix"}]
      file copy -force $file $target
      # A copy keeps its source's date, which left the kept state older than
      # the stage's signature, so make ran the stage again every time. Date
      # it now.
      file mtime $target [clock seconds]
    }
  }
  set timing_met [expr {$setup >= 0.15 && $hold >= 0.03}]
  if {$timing_met && $limits == 0} {
    puts "6_eco: round $round, timing met with no slew, load or fanout violation"
    break
  }
  if {$round == $rounds} {
    break
  }

  # Repair slew and load
  set before [instance_states]
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 25

  # Repair timing and legalize
  if {!$timing_met} {
    repair_timing -setup -setup_margin 0.25 -sequence sizeup,swap
    repair_timing -hold -hold_margin 0.05
  }
  legalize_with_decap
  check_placement -verbose

  # Route the touched nets again
  set touched [unroute_touched_nets $before [instance_states]]
  puts "6_eco: round $round, $touched nets touched by the repair"
  global_route -end_incremental
  set drc $out/reports/6_eco_round${round}_drc.rpt
  detailed_route -output_drc $drc -bottom_routing_layer Metal2 -top_routing_layer $::top_signal_layer -verbose 1
  write_db $out/6_eco_round$round.odb
  write_def $out/6_eco_round$round.def
  set state [list $out/6_eco_round$round.odb $out/6_eco_round$round.def $drc]
}
if {!$best_round} {
  error "6_eco: no routed state met hold"
}
set markers [count_markers $out/reports/6_eco_drc.rpt]
puts [format "6_eco: kept round %d, setup %.3f ns, %d failures, %d router markers" $best_round [lindex $best 1] \
  [lindex $best 0] $markers]
