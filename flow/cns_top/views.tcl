# Top views for chip integration

source $::env(FLOW_ROOT)/flow/lib/stage.tcl

# Constraints without input drivers
# The timing model would count the driving cell of each input port into
# every arc, so the views are written from a copy of the constraints without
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

# Load the final layout at one corner
set corner $::env(FLOW_CORNER)
set folder $::env(FLOW_OUT)/views
file mkdir $folder
read_libraries
read_db $::env(FLOW_OUT)/final.odb
set ::clock_tree_built 1
read_sdc [copy_without_drivers $::env(FLOW_SDC) $folder]
source $::env(RC_SCRIPT)

# Parasitics of the top's own wiring and timing model of the corner
# The partitions enter through their own timing views, so the model covers
# the paths inside them as those views give them.
extract_corners
file copy -force $::env(FLOW_OUT)/parasitics/views_$corner.spef $::env(FLOW_OUT)/cns_top_$corner.spef
report_stage_timing views_$corner
write_timing_model -library_name cns_top_$corner -cell_name cns_top $::env(FLOW_OUT)/cns_top_$corner.lib

# Abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/cns_top.lef
}
