# Top placement

source $::env(FLOW_ROOT)/flow/cns_top/setup.tcl

# Registers at the partition pins
# The placer pulls a register that faces a partition pin towards its other
# loads, up to 2 mm from the pin, and the wire and its repeaters can then
# take more than the pin's budget. Every register that faces a partition
# pin is therefore placed first, in the strip rows nearest
# the middle of the pins that it faces, and held there through global
# placement. Registers are found from the pins through buffers, inverters
# and two-input multiplexers, the last for the reset's test-mode bypass. A
# register shared by all four partitions lands near the middle of the row,
# which keeps the most of its budget at the farthest pin.
set register_insts {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set register_insts $inst 1
  }
}

# Follow a pin's net through repeaters and multiplexers to registers
proc pin_registers {net direction registers} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$direction eq "input" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $registers $inst]} {
      if {$direction eq "input" || [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {[regexp {^sg13g2_(buf|inv|mux2)_} [[$inst getMaster] getName]]} {
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next getSigType] ne "SIGNAL"} {
          continue
        }
        if {$direction eq "input" ? [$next isInputSignal] : [$next isOutputSignal]} {
          lappend found {*}[pin_registers $next_net $direction $registers]
        }
      }
    }
  }
  return $found
}

# Find the pins that each register faces
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set facing {}
set without_register {}
foreach partition $partition_order {
  foreach iterm [[$block findInst $partition] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set direction [expr {[$iterm isInputSignal] ? "input" : "output"}]
    set registers [lsort -unique [pin_registers $net $direction $register_insts]]
    if {![llength $registers]} {
      lappend without_register $partition/[[$iterm getMTerm] getName]
      continue
    }
    set box [$iterm getBBox]
    foreach inst $registers {
      dict lappend facing $inst [$box xCenter]
    }
  }
}

# Take the top rows of the strip, each with its first free x
set strip_top [expr {round([lindex [strip_region] 3] * $micron)}]
set search_depth [expr {40 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_top && [$box yMax] > $strip_top - $search_depth} {
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [$box xMin]]
    set site [[$row getSite] getWidth]
  }
}

# Pack the registers in order of the middle of their pins, each at the free
# site nearest that middle in wire length
set order {}
dict for {inst points} $facing {
  set middle [expr {([tcl::mathfunc::min {*}$points] + [tcl::mathfunc::max {*}$points]) / 2}]
  lappend order [list $inst $middle]
}
set report [open $::env(FLOW_OUT)/reports/boundary_registers.txt w]
puts $report "register\tpins\tpin_middle_um\tx_um\ty_um\tdistance_um"
set farthest 0
foreach entry [lsort -integer -index 1 $order] {
  lassign $entry inst middle
  set width [[$inst getMaster] getWidth]
  set chosen -1
  set best_cost 0
  set index 0
  foreach row $rows {
    lassign $row left right bottom top orient free
    set x [expr {max($free, $middle - $width / 2)}]
    set x [expr {$left + (($x - $left + $site - 1) / $site) * $site}]
    set cost [expr {abs($x + $width / 2 - $middle) + $strip_top - $top}]
    if {$x + $width <= $right && ($chosen < 0 || $cost < $best_cost)} {
      set chosen $index
      set best_cost $cost
      set best_x $x
    }
    incr index
  }
  if {$chosen < 0} {
    error "boundary registers: no room in the strip's top rows for [$inst getName]"
  }
  lassign [lindex $rows $chosen] left right bottom top orient free
  lset rows $chosen 5 [expr {$best_x + $width}]
  $inst setOrient $orient
  $inst setLocation $best_x $bottom
  $inst setPlacementStatus FIRM
  set farthest [expr {max($farthest, $best_cost)}]
  puts $report [format "%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f" [$inst getName] [llength [dict get $facing $inst]] \
    [expr {double($middle) / $micron}] [expr {double($best_x) / $micron}] [expr {double($bottom) / $micron}] \
    [expr {double($best_cost) / $micron}]]
}
foreach pin $without_register {
  puts $report "no register\t$pin"
}
close $report
puts [format "boundary registers: %d placed, farthest %.1f um from the strip's edge under the middle of its pins, %d partition pins without a register" \
  [dict size $facing] [expr {double($farthest) / $micron}] [llength $without_register]]

# Global placement
global_placement -timing_driven -density 0.70

# Spare cells in the south strip
# The strip is 533 um tall, so a 170 um grid gives three rows of 16
# clusters, about 2.4% of the cells, within 200 um of Manhattan wire of any
# cell.
source $::env(FLOW_ROOT)/flow/lib/spares.tcl
insert_spare_cells [strip_region] 170 clk

# Scan chains by location, one clock domain a chain
set scan_chains {
  {clk scan_in[8] scan_out[8]}
  {clk scan_in[9] scan_out[9]}
  {adc0_clk scan_in[10] scan_out[10]}
  {adc1_clk scan_in[11] scan_out[11]}
  {adc2_clk scan_in[12] scan_out[12]}
  {adc3_clk scan_in[13] scan_out[13]}
  {tck scan_in[14] scan_out[14]}
}
set sync_first_stage {*stage1*}
source $::env(FLOW_ROOT)/scripts/scan/stitch.tcl
global_placement -incremental -timing_driven -density 0.70

# Port buffers and electrical repair
estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
buffer_ports -inputs -outputs
keep_port_buffers sg13g2_buf_1
repair_design

# Legal placement
release_spare_cells

# Free the boundary registers for legalization
dict for {inst points} $facing {
  $inst setPlacementStatus PLACED
}
detailed_placement
fix_spare_cells
check_placement -verbose

estimate_parasitics -placement
check_stage 4_place
report_stage_timing 4_place
report_endpoints 4_place
report_stage_area 4_place [strip_region]
save_stage 4_place
