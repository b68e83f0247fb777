# Partition views for the top

source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# Constraints without input drivers
# The timing model would count the driving cell of the clock port into every
# arc, so the views are written from a copy of the constraints without
# set_driving_cell. Files that the constraints source are copied alike.
proc copy_without_drivers {sdc folder} {
  set handle [open $sdc]
  set lines {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    if {[regexp {^(\s*source\s+)(\S+)\s*$} $line -> command sourced]
        && [file pathtype $sourced] eq "relative"} {
      set line "$command[copy_without_drivers $sourced $folder]"
    }
    lappend lines $line
  }
  close $handle
  set copy $folder/[file tail $sdc]
  set handle [open $copy w]
  puts $handle [join $lines "\n"]
  close $handle
  return $copy
}

# Load the final layout, or an earlier stage, at one corner
set corner $::env(FLOW_CORNER)
set stage final
if {[info exists ::env(FLOW_VIEW_STAGE)]} {
  set stage $::env(FLOW_VIEW_STAGE)
}
set folder $::env(FLOW_OUT)/views
file mkdir $folder
read_libraries
read_db $::env(FLOW_OUT)/$stage.odb
set ::clock_tree_built 1
read_sdc [copy_without_drivers $::env(FLOW_SDC) $folder]
source $::env(RC_SCRIPT)

# Parasitics and timing model of the corner
# A stage before detailed routing has no wires to extract, so its views are
# timed on placement estimates and come without parasitics.
if {$stage eq "final"} {
  extract_corners
  file copy -force $::env(FLOW_OUT)/parasitics/views_$corner.spef $::env(FLOW_OUT)/cns_part_$corner.spef
} else {
  estimate_parasitics -placement
  file delete $::env(FLOW_OUT)/cns_part_$corner.spef
  puts "views: $stage, corner $corner on placement estimates"
}
report_stage_timing views_$corner
write_timing_model -library_name cns_part_$corner -cell_name cns_part $::env(FLOW_OUT)/cns_part_$corner.lib

# Abstract, once
# The abstract blocks every layer up to TopMetal1 and keeps the signal pins
# and the TopMetal1 supply pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/cns_part.lef
}
