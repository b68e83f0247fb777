# Routing helpers

# Count the markers of a router report
proc count_markers {file} {
  if {![file exists $file]} {
    error "no router report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Write the router's markers, the antenna faults and the wire length of a
# routed stage
proc report_route_result {stage} {
  set markers [count_markers $::env(FLOW_OUT)/reports/${stage}_drc.rpt]
  set antennas [check_antennas -report_file $::env(FLOW_OUT)/reports/${stage}_antennas.txt]
  set block [ord::get_db_block]
  set length 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  set summary [format "%s: %d router markers, %d antenna faults, %.0f um of signal wire" \
    $stage $markers $antennas [expr {double($length) / [$block getDbUnitsPerMicron]}]]
  puts $summary
  set handle [open $::env(FLOW_OUT)/reports/${stage}_route.txt w]
  puts $handle $summary
  close $handle
}

# Put an antenna diode beside each input pin of a hardened block. The
# block's abstract gives its inputs no diffusion, so the wires that reach
# them from outside can break the antenna rule on the layers below the
# block's first gate, which the router's own check does not count.
proc protect_block_inputs {master diode} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $diode]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set cell [odb::dbInst_create $block $diode_master "[$inst getName]_input_diode_[incr count]"]
      [$cell findITerm A] connect $net
      $cell setLocation [$box xMin] [expr {[$box yMin] - 4 * $micron}]
      $cell setPlacementStatus PLACED
    }
  }
  global_connect
  detailed_placement
  puts "placed $count antenna diodes at the inputs of $master"
}
