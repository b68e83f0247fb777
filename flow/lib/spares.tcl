# Spare cells

# One cluster: the gates that a metal-only fix of this design most often
# needs, each with its inputs tied low, and one resettable scan flip-flop
# of the core clock
set spare_cluster_cells {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_buf_2
  sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
  sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xor2_1
  sg13g2_sdfrbpq_1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_high_cell sg13g2_tiehi
set spare_tie_fanout 8
set spare_prefix spare_

# Rows of the block whose box holds the point, or the nearest one below it
proc spare_row_at {block x y} {
  set chosen NULL
  set best 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best} {
      set best $distance
      set chosen $row
    }
  }
  return [list $chosen $best]
}

# Place clusters of spare cells on a grid of the given pitch over the rows
# inside a region (um). Each cluster sits in two neighbouring rows at its
# grid point. Gate inputs go to tie cells of at most the kit's fanout, and
# gate outputs stay open. The flip-flop takes the core clock and the scan
# enable, so that the tree times it and the chains reach it. Its reset is
# tied off: the reset input has less than half a period inside the block,
# and far spare loads on its tree cost that path 0.7 ns at placement. A fix
# that uses the flip-flop moves its reset pin onto the nearest branch of the
# reset tree. Cells are left fixed, so that placement moves the logic around
# them; release_spare_cells frees them for legalization.
proc insert_spare_cells {region pitch clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  lassign [lmap value $region {expr {round($value * $micron)}}] left bottom right top
  set step [expr {round($pitch * $micron)}]

  set clock_net [[$block findBTerm $clock] getNet]
  set scan_net [[$block findBTerm scan_en] getNet]
  set tie_master [$db findMaster $::spare_tie_cell]
  set tie_high_master [$db findMaster $::spare_tie_high_cell]

  set columns [expr {max(1, ($right - $left) / $step)}]
  set rows [expr {max(1, ($top - $bottom) / $step)}]
  set x_margin [expr {(($right - $left) - ($columns - 1) * $step) / 2}]
  set y_margin [expr {(($top - $bottom) - ($rows - 1) * $step) / 2}]
  set clusters 0
  set cells 0
  set ties 0
  set report [open $::env(FLOW_OUT)/reports/spare_cells.txt w]
  for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + $x_margin + $column * $step}]
      set y [expr {$bottom + $y_margin + $row_index * $step}]

      # Find two rows at the grid point, or skip a point over a macro
      lassign [spare_row_at $block $x $y] row distance
      if {$row eq "NULL" || $distance > $step / 4} {
        puts $report [format "grid point %.1f %.1f: no row" [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        continue
      }
      set row_box [$row getBBox]
      lassign [spare_row_at $block $x [expr {[$row_box yMax] + [$row_box dy] / 2}]] upper upper_distance
      if {$upper eq "NULL" || $upper_distance > [$row_box dy]} {
        lassign [spare_row_at $block $x [expr {[$row_box yMin] - [$row_box dy] / 2}]] upper upper_distance
      }
      set pair [list $row]
      if {$upper ne "NULL" && $upper_distance <= [$row_box dy]} {
        lappend pair $upper
      }

      # Make the cluster's cells
      set name [format "%sc%02d" $::spare_prefix [incr clusters]]
      set inputs {}
      set high_inputs {}
      set members {}
      set index 0
      foreach master_name $::spare_cluster_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $name [regsub {^sg13g2_} $master_name {}] [incr index]]]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          set iterm [$inst findITerm [$mterm getName]]
          switch -- [$mterm getName] {
            CLK {$iterm connect $clock_net}
            RESET_B {lappend high_inputs $iterm}
            SCE {$iterm connect $scan_net}
            SCD {}
            default {lappend inputs $iterm}
          }
        }
        if {[string match *sdf* $master_name]} {
          set output [$inst findITerm Q]
          $output connect [odb::dbNet_create $block "${name}_flop_q"]
        }
        lappend members $inst
      }
      set tie_count [expr {([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
      for {set tie 0} {$tie < $tie_count} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master [format "%s_tie_%d" $name [expr {$tie + 1}]]]
        set net [odb::dbNet_create $block [format "%s_tie_%d_lo" $name [expr {$tie + 1}]]]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $::spare_tie_fanout}] [expr {($tie + 1) * $::spare_tie_fanout - 1}]] {
          $iterm connect $net
        }
        lappend members $inst
        incr ties
      }
      set inst [odb::dbInst_create $block $tie_high_master "${name}_tie_high"]
      set net [odb::dbNet_create $block "${name}_tie_high_hi"]
      [$inst findITerm L_HI] connect $net
      foreach iterm $high_inputs {
        $iterm connect $net
      }
      lappend members $inst
      incr ties
      incr tie_count

      # Keep the gates and ties from repair, once wired; the flip-flop stays
      # free, since the tree builder must connect its clock
      foreach inst $members {
        if {![string match *sdf* [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
        }
      }

      # Lay the cells side by side, alternating between the two rows
      set next [dict create]
      foreach member_row $pair {
        dict set next $member_row $x
      }
      set turn 0
      foreach inst $members {
        set member_row [lindex $pair [expr {$turn % [llength $pair]}]]
        incr turn
        set site [[$member_row getSite] getWidth]
        set origin [[$member_row getBBox] xMin]
        set position [expr {$origin + (([dict get $next $member_row] - $origin) / $site) * $site}]
        $inst setOrient [$member_row getOrient]
        $inst setLocation $position [[$member_row getBBox] yMin]
        $inst setPlacementStatus FIRM
        dict set next $member_row [expr {$position + [[$inst getMaster] getWidth]}]
        incr cells
      }
      puts $report [format "%s at %.1f %.1f: %d cells, %d tie cells" $name [expr {double($x) / $micron}] \
        [expr {double($y) / $micron}] [llength $::spare_cluster_cells] $tie_count]
    }
  }
  global_connect
  set summary [format "spares: %d clusters at a %.0f um pitch, %d spare cells and %d tie cells" \
    $clusters $pitch [expr {$cells - $ties}] $ties]
  puts $report $summary
  close $report
  puts $summary
}

# The spare cells of the block
proc spare_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$::spare_prefix*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Let legalization move the spare cells onto free sites, then fix them there
proc release_spare_cells {} {
  foreach inst [spare_cells] {
    $inst setPlacementStatus PLACED
  }
}

proc fix_spare_cells {} {
  set count 0
  foreach inst [spare_cells] {
    $inst setPlacementStatus FIRM
    incr count
  }
  puts "spares: $count cells fixed"
}
