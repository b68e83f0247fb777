# Sign-off modes on a global-routed stage

source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# Time both corners, as the stage did
set ::env(FLOW_STAGE) grt

# Load the stage with the mode's constraints
set mode $::env(GRT_MODE)
set stage $::env(GRT_STAGE)
load_stage $stage

# Read the stage's own parasitics
# They are the stage's global-route estimates, written per corner. Routed
# again under another mode's constraints, one net of the partition came out
# 40% heavier in func than in the flow, which moved its slack by 0.3 ns.
foreach corner [stage_corners] {
  read_spef -corner $corner $::env(FLOW_OUT)/parasitics/${stage}_$corner.spef
}

# Worst slack of each corner, and the endpoints near a miss
foreach corner [stage_corners] {
  puts [format "%s %s: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns, setup TNS %.3f ns" $stage $mode \
    $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
    [total_negative_slack -max -corner $corner]]
}
report_endpoints ${stage}_$mode

# Worst paths of each corner
set file $::env(FLOW_OUT)/reports/${stage}_${mode}_paths.txt
sta::redirect_file_begin $file
foreach corner [stage_corners] {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded
}
sta::redirect_file_end
puts "$stage $mode: worst paths in $file"
