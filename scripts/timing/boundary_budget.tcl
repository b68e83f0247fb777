# Partition boundary split

set mode $::env(BUDGET_MODE)
set partitions $::env(BUDGET_PARTITIONS)
set new_period $::env(BUDGET_PERIOD)
set uncertainty $::env(BUDGET_UNCERTAINTY)
set out $::env(BUDGET_OUT)
puts "budget: mode $mode, partitions [join $partitions {, }], new period $new_period ns"

# Check the inputs
foreach file [concat $::env(BUDGET_LIBS) $::env(BUDGET_TOP_NETLIST) $::env(BUDGET_PART_NETLIST) \
    $::env(BUDGET_TOP_SPEF) $::env(BUDGET_PART_SPEF) $::env(BUDGET_SDC)] {
  if {![file readable $file]} {
    puts "budget: FAIL, missing file $file"
    exit 1
  }
}

# Read both levels
foreach library $::env(BUDGET_LIBS) {
  read_liberty $library
}
read_verilog $::env(BUDGET_PART_NETLIST)
read_verilog $::env(BUDGET_TOP_NETLIST)
link_design cns_top
read_spef $::env(BUDGET_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(BUDGET_PART_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set clock [lindex [get_clocks clk] 0]
set period [get_property $clock period]
puts [format "budget: clk period %.3f ns in the constraints, %.3f ns shorter at the new period" \
  $period [expr {$period - $new_period}]]
set shrink [expr {$period - $new_period}]

# Port groups of the partition, as its budgets name them
set groups {rst_n smp_* med_* cfg_data* cfg_* bist_fail* bist_* out_* stat_* scan_in*}
proc group_of {name} {
  foreach group $::groups {
    if {[string match $group [regsub {\[.*$} $name {}]]} {
      return $group
    }
  }
  return ""
}

# Mean clock arrival at a partition's registers
# The budgets count from it, midway between early and late, with macros and
# clock gates left out as the constraints' helper does.
proc mean_arrival {partition} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {![string match $partition/* [get_full_name $cell]] || [get_property $cell is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {!$count} {
    error "no registers of $partition on clk"
  }
  return [expr {$sum / $count}]
}

# Leaf pins beside a partition pin
# A hierarchical pin has no timing of its own, so an input is read at the
# partition's cells that it drives and an output at the cell that drives it.
proc leaf_pins {partition pin} {
  if {[get_property $pin direction] eq "input"} {
    set found [get_fanout -from $pin -flat -levels 1]
    set wanted input
  } else {
    set found [get_fanin -to $pin -flat -levels 1]
    set wanted output
  }
  set leaves {}
  foreach leaf $found {
    if {[string match $partition/* [get_full_name $leaf]] && [get_property $leaf direction] eq $wanted} {
      lappend leaves $leaf
    }
  }
  return $leaves
}

# Time every update once, then read each pin
report_worst_slack -max > /dev/null
set rows {}
set skipped 0
foreach partition $partitions {
  set mean [mean_arrival $partition]
  puts [format "budget: %s mean register clock arrival %.3f ns" $partition $mean]
  foreach pin [get_pins $partition/*] {
    set name [get_property $pin lib_pin_name]
    set group [group_of $name]
    if {$group eq ""} {
      continue
    }
    set leaves [leaf_pins $partition $pin]
    set slack 1e9
    set arrival -1e9
    foreach leaf $leaves {
      set value [get_property $leaf slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
      foreach edge {rise fall} {
        set value [get_property $leaf arrival_max_$edge]
        if {[string is double -strict $value]} {
          set arrival [expr {max($arrival, $value)}]
        }
      }
    }
    if {$slack > 1e6 || $arrival < -1e8} {
      incr skipped
      continue
    }
    set required [expr {$arrival + $slack}]
    if {[get_property $pin direction] eq "input"} {
      # Top's share up to the pin, and the room the partition leaves it
      set top [expr {$arrival - $mean}]
      set room [expr {$required - $mean - $shrink}]
    } else {
      # Partition's share up to the pin, and what the top takes after it
      set inside [expr {$arrival - $mean}]
      set top [expr {$period + $mean - $uncertainty - $required}]
      set room [expr {$new_period - $uncertainty - $inside}]
    }
    lappend rows [list $partition $name [get_property $pin direction] $group $top $room \
      [expr {$slack - $shrink}]]
  }
}
puts "budget: [llength $rows] pins timed, $skipped without a constrained path"

# Write every pin, then the worst of each group over all partitions
set handle [open $out w]
puts $handle "partition\tpin\tdirection\tgroup\ttop_share_ns\tpartition_room_ns\tflat_slack_new_ns"
foreach row $rows {
  puts $handle [join [lmap value $row {expr {[string is double -strict $value] ? [format %.3f $value] : $value}}] "\t"]
}
close $handle
foreach group $groups {
  set top -1e9
  set room 1e9
  set slack 1e9
  set count 0
  foreach row $rows {
    if {[lindex $row 3] ne $group} {
      continue
    }
    incr count
    set top [expr {max($top, [lindex $row 4])}]
    set room [expr {min($room, [lindex $row 5])}]
    set slack [expr {min($slack, [lindex $row 6])}]
  }
  if {$count} {
    puts [format "budget: group %-11s %4d pins, top share at most %.3f ns, partition room at least %.3f ns, flat slack %.3f ns" \
      $group $count $top $room $slack]
  }
}
puts "budget: pins in $out"
