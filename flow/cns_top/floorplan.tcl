# Top floorplan

source $::env(FLOW_ROOT)/flow/cns_top/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set partition [$db findMaster $partition_master]
set part_width [expr {[$partition getWidth] / double($micron)}]
set part_height [expr {[$partition getHeight] / double($micron)}]

# Outline
# The die is the bounding box of the L. The partitions stand in one row
# along the north edge, the south strip holds the top's own logic, and the
# notch for the link serializer is cut from the southeast corner, as tall
# as the strip. The strip is 141 rows tall, the most that the die area
# limit of 7,969,000 um2 allows. The synthesized 641,871 um2 of cells after
# the scan swap and 98,977 um2 of buffer macros fill 50.4% of it at the
# start, under the 54% planned, which leaves room within the 57% accepted
# for the 4 points that repair adds during placement. The stage's area
# report gives the utilization that results.
set site_width 0.48
set row_height 3.78
set strip_rows 141
set west_margin 76.32
set east_margin 70.08
set south_margin 49.14
set north_margin 49.92
set channel_x 30.24
set channel_y 36.0
set notch_width 600.0
set notch_gap 4.8
set core_left $west_margin
set core_bottom $south_margin
set core_right [expr {$core_left + 4 * $part_width + 3 * $channel_x}]
set strip_top [expr {$core_bottom + $strip_rows * $row_height}]
set part_y [expr {$strip_top + $channel_y}]
set core_top [snap_up [expr {$part_y + $part_height}] $row_height]
set die_width [expr {$core_right + $east_margin}]
set die_height [expr {$core_top + $north_margin}]
set notch_x [expr {$die_width - $notch_width}]
set strip_right [snap_down [expr {$notch_x - $notch_gap}] $site_width]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "outline: die %.2f x %.2f um, strip %.2f x %.2f um, notch %.2f x %.2f um" \
  $die_width $die_height [expr {$strip_right - $core_left}] [expr {$strip_top - $core_bottom}] \
  $notch_width $strip_top]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# Partitions, west to east, with their ports facing the strip
set part_x {}
foreach name $partition_order index {0 1 2 3} {
  set x [expr {$core_left + $index * ($part_width + $channel_x)}]
  place_macro -macro_name $name -location [list $x $part_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  dict set part_x $name $x
}

# Output buffer macros at the east end of the strip, pins facing north into
# the output buffer and uplink framer logic
set buffer [$db findMaster $buffer_master]
set buffer_width [expr {[$buffer getWidth] / double($micron)}]
set buffer_gap 19.20
set x [snap_down [expr {$strip_right - 2 * $buffer_width - $buffer_gap}] $site_width]
foreach name $buffer_order {
  set inst [get_cells -filter "ref_name == $buffer_master" $name/*]
  place_macro -macro_name [get_full_name $inst] -location [list $x $core_bottom] -orientation MX -exact
  [$block findInst [get_full_name $inst]] setPlacementStatus FIRM
  set x [snap_up [expr {$x + $buffer_width + $buffer_gap}] $site_width]
}

# Rows
# Rows stay in the channels for repeaters. None are left in the notch, nor
# in the first row above it, whose rail would sit on the notch's edge.
cut_rows -halo_width_x 4.8 -halo_width_y $row_height -row_min_width 10.0
set strip_right_dbu [expr {round($strip_right * $micron)}]
set notch_rows_top [expr {round(($strip_top + $row_height) * $micron)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_rows_top || [$box xMax] <= $strip_right_dbu} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($strip_right_dbu - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites >= 20} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Keep the notch free of wiring
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  create_obstruction -layer $layer -region [list $notch_x 0 $die_width $strip_top]
}

# Channels beside and beneath the partitions take repeaters only
create_blockage -soft -region [list $core_left $strip_top $core_right $part_y]
foreach left [lrange $partition_order 0 end-1] right [lrange $partition_order 1 end] {
  create_blockage -soft -region [list [expr {[dict get $part_x $left] + $part_width}] $part_y \
    [dict get $part_x $right] $core_top]
}

# Uplink ports on the notch's west inner edge, downlink ports on its north
# inner edge, both facing the serializer
set uplink {ul_valid ul_ready}
for {set bit 0} {$bit < [llength [get_ports ul_data*]]} {incr bit} {
  lappend uplink "ul_data\[$bit\]"
}
set y [snap_up [expr {$core_bottom + 20.0}] 0.42]
foreach port $uplink {
  place_pin -pin_name $port -layer Metal3 -location [list [expr {$notch_x - 1.5}] $y] -pin_size {2.0 0.4}
  set y [expr {$y + 2 * 0.84}]
}
set downlink {dl_valid}
for {set bit 0} {$bit < [llength [get_ports dl_data*]]} {incr bit} {
  lappend downlink "dl_data\[$bit\]"
}
set x [snap_up [expr {$notch_x + 20.0}] 0.48]
foreach port $downlink {
  place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$strip_top + 1.5}]] -pin_size {0.4 2.0}
  set x [expr {$x + 4 * 0.48}]
}

# Clock, reset, ADC, TAP and test ports on the west edge of the strip
set_io_pin_constraint -direction input -region left:[format "%.2f-%.2f" $core_bottom $strip_top]
set_io_pin_constraint -direction output -region left:[format "%.2f-%.2f" $core_bottom $strip_top]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}

# Scan flops
source $::env(FLOW_ROOT)/scripts/scan/swap.tcl

report_stage_area 2_floorplan [list $core_left $core_bottom $strip_right $strip_top]
save_stage 2_floorplan
