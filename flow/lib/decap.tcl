# Decoupling cells

source [file join [file dirname [info script]] spares.tcl]
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set decap_prefix decap_

# Add a box, in database units, to the blocked intervals of every row it
# touches; rows are keyed by their bottom edge
proc decap_block_box {blocked_name row_bottoms row_height x1 y1 x2 y2} {
  upvar $blocked_name blocked
  foreach bottom $row_bottoms {
    if {$bottom + $row_height <= $y1 || $bottom >= $y2} {
      continue
    }
    dict lappend blocked $bottom [list $x1 $x2]
  }
}

# Merge intervals and return the free gaps of [low, high) around them
proc decap_gaps {intervals low high} {
  set gaps {}
  set position $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    if {$end <= $position} {
      continue
    }
    if {$start > $position} {
      lappend gaps [list $position [expr {min($start, $high)}]]
    }
    set position [expr {max($position, $end)}]
    if {$position >= $high} {
      break
    }
  }
  if {$position < $high} {
    lappend gaps [list $position $high]
  }
  return $gaps
}

# Fill the free sites of the rows inside a region (um) with decoupling
# cells, fixed in place, and leave a reserve of free sites for later repair
# and changes:
# - every site within spare_margin um of a spare cell,
# - every site within critical_margin um along the row, and one row above
#   and below, of a cell on a path whose setup slack is under
#   critical_slack ns,
# - gap_keep sites at the end of every gap.
# Returns nothing; prints and writes the counts of sites and cells.
proc insert_decap_cells {region spare_margin critical_slack critical_margin gap_keep} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  lassign [lmap value $region {expr {round($value * $micron)}}] region_left region_bottom region_right region_top
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $region_left && [$box xMax] <= $region_right && [$box yMin] >= $region_bottom \
        && [$box yMax] <= $region_top} {
      lappend rows $row
    }
  }
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set row_bottoms [lsort -integer -unique [lmap row $rows {[$row getBBox] yMin}]]

  # Sites taken by placed cells and macros
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    decap_block_box occupied $row_bottoms $row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # Reserve near the spare cells
  set reserved [dict create]
  set margin [expr {round($spare_margin * $micron)}]
  foreach inst [$block getInsts] {
    if {[string match "$::spare_prefix*" [$inst getName]]} {
      set box [$inst getBBox]
      decap_block_box reserved $row_bottoms $row_height [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
  }

  # Reserve along the timing-critical logic
  set margin [expr {round($critical_margin * $micron)}]
  set critical {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $critical_slack] {
    foreach pin [[$path_end path] pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL"} {
        dict set critical [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $critical {
    set box [$inst getBBox]
    decap_block_box reserved $row_bottoms $row_height [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $row_height}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $row_height}]
  }

  # Fill each row's gaps
  set widths {}
  foreach name $::decap_masters {
    set master [$db findMaster $name]
    lappend widths [list $master [expr {[$master getWidth] / $site_width}]]
  }
  set free_sites 0
  set reserve_sites 0
  set decap_sites 0
  set zone_sites 0
  set cells [dict create]
  set index 0
  foreach row $rows {
    set box [$row getBBox]
    set bottom [$box yMin]
    set taken [expr {[dict exists $occupied $bottom] ? [dict get $occupied $bottom] : {}}]
    set kept [expr {[dict exists $reserved $bottom] ? [dict get $reserved $bottom] : {}}]
    foreach gap [decap_gaps $taken [$box xMin] [$box xMax]] {
      lassign $gap gap_start gap_end
      set gap_start [expr {[$box xMin] + (($gap_start - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      set gap_sites [expr {max(0, ($gap_end - $gap_start) / $site_width)}]
      incr free_sites $gap_sites
      set open_sites 0
      foreach piece [decap_gaps $kept $gap_start [expr {$gap_start + $gap_sites * $site_width}]] {
        lassign $piece start end
        set start [expr {$gap_start + (($start - $gap_start + $site_width - 1) / $site_width) * $site_width}]
        set sites [expr {($end - $start) / $site_width - $gap_keep}]
        incr open_sites [expr {($end - $start) / $site_width}]
        foreach entry $widths {
          lassign $entry master width
          while {$sites >= $width} {
            set inst [odb::dbInst_create $block $master [format "%s%d" $::decap_prefix [incr index]]]
            $inst setOrient [$row getOrient]
            $inst setLocation $start $bottom
            $inst setPlacementStatus FIRM
            incr start [expr {$width * $site_width}]
            incr sites -$width
            incr decap_sites $width
            dict incr cells [$master getName]
          }
        }
      }
      incr zone_sites [expr {$gap_sites - $open_sites}]
    }
  }
  set reserve_sites [expr {$free_sites - $decap_sites}]
  global_connect

  set summary [format "decap: %s; %d of %d free sites filled, %d (%.1f%%) left free, %d of them near spares or %d critical cells" \
    [join [lmap {name count} $cells {format "%d %s" $count $name}] ", "] $decap_sites $free_sites \
    $reserve_sites [expr {$free_sites ? 100.0 * $reserve_sites / $free_sites : 0}] $zone_sites [dict size $critical]]
  puts $summary
  set handle [open $::env(FLOW_OUT)/reports/decap_cells.txt w]
  puts $handle $summary
  close $handle
}

# Legalize with the decoupling cells lifted out
# The legalizer refuses to work beside placed cells of the spacer class, so
# the decoupling cells are taken out for it and put back where their sites
# are still free, before the next detailed routing. The ones put back keep
# the places that the routing already has around it, which keeps Metal1
# clean; one whose sites a moved or new cell took stays out.
proc legalize_with_decap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set lifted {}
  foreach inst [$block getInsts] {
    if {[string match "$::decap_prefix*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend lifted [list [[$inst getMaster] getName] [$inst getName] $x $y [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }

  detailed_placement

  # Sites that the legal placement holds, by row
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  set dropped 0
  foreach entry $lifted {
    lassign $entry master_name name x y orient
    set master [$db findMaster $master_name]
    set end [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $occupied $y]} {
      foreach interval [dict get $occupied $y] {
        if {[lindex $interval 0] < $end && [lindex $interval 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr restored
  }
  global_connect
  puts "decap: $restored cells put back after legalization, $dropped left out where cells took their sites"
}
