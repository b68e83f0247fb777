# Top power grid

source $::env(FLOW_ROOT)/flow/cns_top/setup.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Outline, from the floorplan
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set notch_x $die_width
set strip_top 0.0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set notch_x [expr {min($notch_x, [$box xMin] / double($micron))}]
  set strip_top [expr {max($strip_top, [$box yMax] / double($micron))}]
}
set part_bottom $die_height
set part_left {}
set part_right {}
foreach name $partition_order {
  set box [[$block findInst $name] getBBox]
  set part_bottom [expr {min($part_bottom, [$box yMin] / double($micron))}]
  lappend part_left [expr {[$box xMin] / double($micron)}]
  lappend part_right [expr {[$box xMax] / double($micron)}]
}

# Ring along the L
# pdngen draws the ring round the bounding box and the notch's obstructions
# cut it. The two sides along the notch's inner edges are drawn here and
# pdngen joins them to the ring and the straps. The north inner side is
# narrower, to stay within the channel beneath u_part3. Lines on TopMetal2
# keep 5 um apart, which the kit's rule TM2.bR asks beside a line wider than
# 5 um over a run of more than 50 um.
set ring_widths {30.0 20.0}
set ring_spacings {4.0 5.0}
set ring_offset 4.0
set vertical_width [lindex $ring_widths 0]
set horizontal_width [lindex $ring_widths 1]
set vertical_spacing [lindex $ring_spacings 0]
set horizontal_spacing [lindex $ring_spacings 1]
set notch_side_width 12.0
set notch_side_spacing 5.0
set notch_side_offset 2.0
proc add_supply_box {block net layer x1 y1 x2 y2} {
  set micron [$block getDbUnitsPerMicron]
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
    [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}] STRIPE
}
set inner_bottom [expr {$core_bottom - $ring_offset - 2 * $horizontal_width - $horizontal_spacing}]
set inner_right [expr {$core_right + $ring_offset + 2 * $vertical_width + $vertical_spacing}]
foreach net {VDD VSS} index {0 1} {
  set right [expr {$notch_x - $ring_offset - $index * ($vertical_width + $vertical_spacing)}]
  set bottom [expr {$strip_top + $notch_side_offset + $index * ($notch_side_width + $notch_side_spacing)}]
  add_supply_box $block $net TopMetal1 [expr {$right - $vertical_width}] $inner_bottom \
    $right [expr {$bottom + $notch_side_width}]
  add_supply_box $block $net TopMetal2 [expr {$right - $vertical_width}] $bottom \
    $inner_right [expr {$bottom + $notch_side_width}]
}

# Core grid
# TopMetal2 runs east to west over the whole die at 62.5% density, joining
# each partition's TopMetal1 pins. TopMetal1 runs north to south over the
# strip and in each channel between partitions.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_widths \
  -spacings $ring_spacings -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 4.0 -pitch 80.0 -offset 20.0 \
  -extend_to_core_ring
# Narrower straps keep clear of the partitions' TopMetal1 in the 30 um channels.
set channel_pitch [expr {[lindex $part_right 1] - [lindex $part_right 0]}]
set channel_center [expr {([lindex $part_right 0] + [lindex $part_left 1]) / 2}]
set channel_offset [expr {$channel_center - 4.0 - $core_left}]
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 3.0 -pitch $channel_pitch \
  -offset $channel_offset -extend_to_core_ring
# The straps keep one phase to the partition row, 17.28 um above its south
# edge modulo the pitch, so that the partition's feed points, which its own
# sign-off reads, stay put when the strip's height changes.
set strap_pitch 64.0
set strap_offset [expr {fmod($part_bottom - $core_bottom + 17.28, $strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -spacing 12.0 -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
# The rails join TopMetal1 through stacks of single cuts on Metal2 to Metal4.
# Stacks as wide as the straps closed a quarter of the Metal2 and Metal4
# tracks in the strip and left global routing 41 tracks over, most of them
# under the straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2 -min_width_layers {Metal2 Metal3 Metal4}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions join from TopMetal2 onto their TopMetal1 pins
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Output buffer macros, as in the partition
define_pdn_grid -name buffer -macro -cells $buffer_master -grid_over_boundary
add_pdn_stripe -grid buffer -layer Metal5 -width 4.0 -spacing 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid buffer -layers {Metal4 Metal5}
add_pdn_connect -grid buffer -layers {Metal5 TopMetal1}

# The notch's ring sides
define_pdn_grid -name notch -existing
add_pdn_connect -grid notch -layers {TopMetal1 TopMetal2}

pdngen

# Drop straps beside the ring
# The straps keep their phase to the partition row, so the strip's first
# strap can land closer than 5 um to a ring side. TM2.bR asks 5 um there,
# and a fill that joined the two would exceed the 30 um that TopMetal2 may
# reach without slits. Such a strap is removed with the cuts that land on
# it, and the ring side carries its current.
proc supply_shapes {block net layer} {
  set shapes {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
        lappend shapes $shape
      }
    }
  }
  return $shapes
}
proc via_top_layer {shape} {
  set via [$shape getBlockVia]
  if {$via eq "NULL"} {
    set via [$shape getTechVia]
  }
  return [[$via getTopLayer] getName]
}

set wide_space [expr {round(5.0 * $micron)}]
set parallel_run [expr {round(50.0 * $micron)}]
set core_top_dbu [$core yMax]
set ring_sides {}
set straps {}
foreach net {VDD VSS} {
  foreach shape [supply_shapes $block $net TopMetal2] {
    if {[$shape yMax] <= [$core yMin] || [$shape yMin] >= $core_top_dbu} {
      lappend ring_sides $shape
    } else {
      lappend straps [list $net $shape]
    }
  }
}
foreach entry $straps {
  lassign $entry net strap
  foreach side $ring_sides {
    set gap [expr {max([$side yMin] - [$strap yMax], [$strap yMin] - [$side yMax])}]
    set run [expr {min([$side xMax], [$strap xMax]) - max([$side xMin], [$strap xMin])}]
    if {$gap > 0 && $gap < $wide_space && $run > $parallel_run} {
      set x1 [$strap xMin]
      set y1 [$strap yMin]
      set x2 [$strap xMax]
      set y2 [$strap yMax]
      set cuts 0
      foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape isVia] && [via_top_layer $shape] eq "TopMetal2"
              && [$shape xMin] >= $x1 && [$shape xMax] <= $x2 && [$shape yMin] >= $y1 && [$shape yMax] <= $y2} {
            odb::dbSBox_destroy $shape
            incr cuts
          }
        }
      }
      odb::dbSBox_destroy $strap
      puts [format "dropped %s strap at y = %.2f to %.2f um, %.2f um from a ring side, with %d via arrays" \
        $net [expr {$y1 / double($micron)}] [expr {$y2 / double($micron)}] [expr {$gap / double($micron)}] $cuts]
      break
    }
  }
}

# Supply taps
# Five taps a rail on TopMetal2, none on the notch: three on the south ring
# and two on the west edge, where the partition row takes most of its
# current. A west tap widens one TopMetal2 strap to 26 um out to the die
# edge, which leaves 6 um to the neighbouring strap of the other net.
proc add_tap {block net x1 y1 x2 y2} {
  set micron [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
    [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]
  $pin setPlacementStatus FIRM
  add_supply_box $block $net TopMetal2 $x1 $y1 $x2 $y2
  puts [format "tap %s: TopMetal2 (%.2f %.2f) (%.2f %.2f)" $net $x1 $y1 $x2 $y2]
  dict lappend ::supply_taps $net [format {["TopMetal2", %.2f, %.2f]} \
    [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

set tap_length 30.0
set tap_width 26.0
set core_bottom_dbu [expr {round($core_bottom * $micron)}]
set core_left_dbu [expr {round($core_left * $micron)}]
foreach net {VDD VSS} {
  foreach shape [supply_shapes $block $net TopMetal2] {
    if {[$shape yMax] <= $core_bottom_dbu && [$shape xMin] < $core_left_dbu} {
      set south_ring $shape
    }
  }
  set ring_bottom [expr {[$south_ring yMin] / double($micron)}]
  set ring_top [expr {[$south_ring yMax] / double($micron)}]
  foreach share {0.17 0.5 0.83} {
    set x [snap_down [expr {$core_left + $share * ($notch_x - $core_left)}] 0.48]
    add_tap $block $net $x $ring_bottom [expr {$x + $tap_length}] $ring_top
  }

  set row_bottom $part_bottom
  set row_height [expr {$core_top - $part_bottom}]
  foreach share {0.33 0.67} {
    set target [expr {round(($row_bottom + $share * $row_height) * $micron)}]
    set best ""
    foreach shape [supply_shapes $block $net TopMetal2] {
      if {[$shape xMin] < $core_left_dbu && [$shape dy] < 2 * $tap_width * $micron
          && ($best eq "" || abs([$shape yMin] - $target) < abs([$best yMin] - $target))} {
        set best $shape
      }
    }
    set middle [expr {([$best yMin] + [$best yMax]) / 2.0 / $micron}]
    add_tap $block $net 0.0 [expr {$middle - $tap_width / 2}] \
      [expr {[$best xMin] / double($micron) + $tap_length}] [expr {$middle + $tap_width / 2}]
  }
}

# Record the taps' middles as the sign-off's feed points
set handle [open $::env(FLOW_OUT)/power_sources.toml w]
puts $handle "\[power\]"
dict for {net points} $::supply_taps {
  puts $handle "sources.$net = \[[join $points {, }]\]"
}
close $handle

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
report_stage_area 3_pdn [strip_region]
save_stage 3_pdn
