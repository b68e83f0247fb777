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

# Master, place and nets of every instance, to find what a repair touched
# Clock nets count too, since a trim or a legalization can swap or move a
# clock cell.
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Remove the wires of every net whose pins changed: all nets of a new,
# resized, moved or removed instance, and for an instance that only moved
# to another net, the old and the new net alone. Rerouting every net of such
# loads took ten times the nets and moved the slack by half a nanosecond.
proc unroute_touched_nets {before after} {
  set block [ord::get_db_block]
  set names {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend names {*}[lindex $state 3]
      continue
    }
    set old [dict get $before $name]
    if {$old eq $state} {
      continue
    }
    if {[lrange $old 0 2] ne [lrange $state 0 2]} {
      lappend names {*}[lindex $old 3] {*}[lindex $state 3]
      continue
    }
    foreach net [lindex $old 3] {
      if {$net ni [lindex $state 3]} {
        lappend names $net
      }
    }
    foreach net [lindex $state 3] {
      if {$net ni [lindex $old 3]} {
        lappend names $net
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend names {*}[lindex $state 3]
    }
  }
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
