# Partition floorplan

source $::env(FLOW_ROOT)/flow/cns_part/setup.tcl

# Outline
# The core is 790.56 um wide, which leaves a strip of 44 um beside the
# macros on each side. Some 310 nets cross the macro stack between the
# bands, and over the macros only TopMetal1 runs north to south, so the
# strips carry the rest; at 24 um they overflowed global routing by 1,291
# tracks. The height comes from the first synthesis of the RTL: 266,336 um2
# of cells after the scan swap and 385,067 um2 of macros over 53% of a
# 750.72 um width need 1,637 um, rounded up to 434 rows. The stage's area
# report gives the utilization that results.
set site_width 0.48
set row_height 3.78
set core_rows 434
set core_left 4.80
set core_bottom 3.78
set core_width 790.56
set core_height [expr {$core_rows * $row_height}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_width + 2 * $core_left}]
set die_height [expr {$core_height + 2 * $core_bottom}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] $core_top]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macro stack
# From the south: the interface band, u_notch with its pins south, u_coef2
# back to back with it, the 50 um channel for u_coef2's registers, u_coef1,
# the MAC band and u_coef0 against the north edge.
set macro_width 702.83
set macro_height 136.97
set halo_y $row_height
set channel_height 50.0
set interface_share 0.55
set macro_x [expr {$core_left + [snap_down [expr {($core_width - $macro_width) / 2}] $site_width]}]
set coef0_y [snap_down [expr {$core_top - $macro_height}] $row_height]
set stack_height [expr {[snap_up $macro_height $row_height] \
  + [snap_up [expr {$macro_height + $channel_height}] $row_height] + $macro_height}]
set band_height [expr {$coef0_y - $core_bottom - $stack_height - 2 * $halo_y}]
set notch_y [snap_up [expr {$core_bottom + $interface_share * $band_height}] $row_height]
set coef2_y [snap_up [expr {$notch_y + $macro_height}] $row_height]
set coef1_y [snap_up [expr {$coef2_y + $macro_height + $channel_height}] $row_height]
set macro_y [dict create u_coef0 $coef0_y u_coef1 $coef1_y u_coef2 $coef2_y u_notch $notch_y]
puts [format "bands: interface %.1f um, MAC %.1f um" [expr {$notch_y - $core_bottom - $halo_y}] \
  [expr {$coef0_y - $coef1_y - $macro_height - 2 * $halo_y}]]

set block [ord::get_db_block]
foreach name $macro_order {
  set inst [get_cells -filter "ref_name == $macro_master" $name/*]
  if {[llength $inst] != 1} {
    error "no single $macro_master under $name"
  }
  place_macro -macro_name [get_full_name $inst] -location [list $macro_x [dict get $macro_y $name]] \
    -orientation [dict get $macro_orient $name] -exact
  [$block findInst [get_full_name $inst]] setPlacementStatus FIRM
}

# Rows around the macros
# The strips beside the macros get no rows; they stay free as routing
# channels for the wires between the bands.
set side_width [expr {$macro_x - $core_left}]
cut_rows -halo_width_x $side_width -halo_width_y $halo_y -row_min_width 10.0

# Ports on the west fifth of the south edge, which keeps u_part3's ports
# clear of the notch beneath it at the top
set pin_region bottom:[format "%.2f-%.2f" $core_left [expr {0.2 * $die_width}]]
set_io_pin_constraint -direction input -region $pin_region
set_io_pin_constraint -direction output -region $pin_region
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}

# Scan flops
source $::env(FLOW_ROOT)/scripts/scan/swap.tcl

report_stage_area 2_floorplan
save_stage 2_floorplan
