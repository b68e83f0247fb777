# Stage helpers

set flow_previous_stage {pdn 2_floorplan place 3_pdn clock 4_place grt 5_clock route 5_clock eco 6_route final 6_eco}

# Timing corners of a stage: the slow one up to placement, the slow and the
# fast one from the clock tree on, and a single corner given by FLOW_CORNER
proc stage_corners {} {
  if {[info exists ::env(FLOW_CORNER)]} {
    return $::env(FLOW_CORNER)
  }
  if {$::env(FLOW_STAGE) in {clock grt route eco final}} {
    return {slow fast}
  }
  return slow
}

# Liberty of each corner, from SLOW_LIBS, TYP_LIBS and FAST_LIBS
proc read_libraries {} {
  set corners [stage_corners]
  define_corners {*}$corners
  foreach corner $corners {
    set variable [string toupper $corner]_LIBS
    if {![info exists ::env($variable)]} {
      error "no Liberty files for the $corner corner: $variable is not set"
    }
    foreach lib $::env($variable) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_libraries
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(RC_SCRIPT)
}

proc load_netlist {top} {
  read_kit
  read_verilog $::env(FLOW_NETLIST)
  link_design $top
  read_constraints
}

# Stages from the clock tree on are timed with propagated clocks
proc load_stage {stage} {
  read_libraries
  read_db $::env(FLOW_OUT)/$stage.odb
  set ::clock_tree_built [expr {![regexp {^[1-4]_} $stage]}]
  read_constraints
}

proc load_previous_stage {} {
  load_stage [dict get $::flow_previous_stage $::env(FLOW_STAGE)]
}

proc save_stage {stage} {
  puts "writing $stage"
  write_db $::env(FLOW_OUT)/$stage.odb
  write_def $::env(FLOW_OUT)/$stage.def
}

# Core area in um
proc core_region {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $micron}}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Extract the routed wires for the corners of the stage
# Sign-off extracts with the kit's nominal rules in OpenROAD's extractor and
# scales the capacitance by 1.12 at the slow corner and 0.88 at the fast
# one, resistance unchanged. The place-and-route tool's own extraction read
# the partition's worst setup 0.19 ns better than sign-off in release 1.0,
# unscaled and with the RC script's cut resistance, a tenth of the LEF's;
# scaled, it read 0.04 to 0.11 ns worse, since it finds 4% more capacitance
# on the same rules. So the stage runs the same extractor on its own DEF and
# gives each corner sign-off's scale.
set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc extract_corners {} {
  set folder $::env(FLOW_OUT)/parasitics
  file mkdir $folder
  set stage $::env(FLOW_STAGE)
  set nominal $folder/${stage}_nominal.spef
  write_def $folder/$stage.def
  set ::env(EXTRACT_DEF) $folder/$stage.def
  set ::env(EXTRACT_SPEF) $nominal
  file delete $nominal
  if {[catch {exec openroad -no_splash -no_init -threads 4 -exit $::env(FLOW_ROOT)/flow/lib/extract.tcl \
      > $folder/${stage}_extract.log 2>@1} error] || ![file exists $nominal]} {
    error "extraction: failed, see $folder/${stage}_extract.log ($error)"
  }
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "extraction: $nominal has no capacitance unit of 1 PF to scale"
  }
  foreach corner [stage_corners] {
    set scale [dict get $::corner_capacitance_scale $corner]
    regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled
    set file $folder/${stage}_$corner.spef
    set handle [open $file w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $file
  }
  puts "extraction: $stage, corners [stage_corners] from $nominal"
}

# Write the timing summary of a stage, and print its worst slack
proc report_stage_timing {stage} {
  set file $::env(FLOW_OUT)/reports/${stage}_timing.txt
  sta::redirect_file_begin $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 5
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "%s: setup WNS %.3f ns, TNS %.2f ns" $stage $wns $tns]
  set handle [open $file a]
  foreach corner [stage_corners] {
    set line [format "%s: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    puts $line
    puts $handle $line
  }
  close $handle
}

# Write every endpoint within 1 ns of missing setup at each corner, and
# within 0.3 ns of missing hold at the fast one, with its startpoint
proc report_endpoints {stage} {
  set file $::env(FLOW_OUT)/reports/${stage}_endpoints.txt
  set handle [open $file w]
  set sides {max setup}
  if {"fast" in [stage_corners]} {
    lappend sides min hold
  }
  foreach {side check} $sides {
    foreach corner [stage_corners] {
      if {$check eq "hold" && $corner ne "fast"} {
        continue
      }
      set within [expr {$check eq "setup" ? 1.0 : 0.3}]
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $within] {
        puts $handle [format "%s\t%s\t%.4f\t%s\t%s" $check $corner [get_property $path slack] \
          [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
      }
    }
  }
  close $handle
  puts "$stage: endpoints near or past a miss in $file"
}

# Write cell count, areas and utilization of the core, or of a region given
# in um, which then leaves out the cells and macros placed outside it
proc report_stage_area {stage {region {}}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  if {$region eq ""} {
    set core [$block getCoreArea]
    set region [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
      expr {double($value) / $micron}
    }]
  }
  lassign [lmap value $region {expr {round($value * $micron)}}] left bottom right top
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set outside [expr {$x < $left || $x >= $right || $y < $bottom || $y >= $top}]
    if {$outside && [$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set width [expr {double($right - $left) / $micron}]
  set height [expr {double($top - $bottom) / $micron}]
  set summary [format "%s: %d cells, cell area %.0f um2, macro area %.0f um2, region %.1f x %.1f um, utilization %.1f%%" \
    $stage $cells $cell_area $macro_area $width $height \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
  puts $summary
  set handle [open $::env(FLOW_OUT)/reports/${stage}_area.txt w]
  puts $handle $summary
  close $handle
}

# Write the constraint gaps of a stage and stop on a cut supply grid
proc check_stage {stage} {
  set file $::env(FLOW_OUT)/reports/${stage}_checks.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $file
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string match "Warning:*" $line]} {
      puts "$stage: $line"
    }
  }
  close $handle
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Buffer each port and keep its buffer
# buffer_ports leaves out the inputs under case analysis, which switch in
# other modes, and later repairs take port buffers out where the flow's mode
# leaves a path unconstrained. Each input that still meets logic directly
# gets a buffer here, and every buffer at a port is kept with dont_touch.
# Clock ports are left to the tree.
proc keep_port_buffers {buffer} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ni {INPUT OUTPUT} || $net eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set buffers {}
    set bare 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      } elseif {[$bterm getIoType] eq "INPUT"} {
        set bare 1
      }
    }
    if {$bare} {
      set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
      set added_buffer [insert_buffer -net [$net getName] -buffer_cell $buffer \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
      lappend buffers [$block findInst [get_full_name $added_buffer]]
      puts "buffered input port [$bterm getName]"
      incr added
    }
    foreach inst $buffers {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "port buffers: $added added, $kept kept"
}
