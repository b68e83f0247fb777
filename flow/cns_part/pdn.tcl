# Partition power grid

source $::env(FLOW_ROOT)/flow/cns_part/setup.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Edges of u_coef1, from the floorplan
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set box [[$block findInst [get_full_name [get_cells -filter "ref_name == $macro_master" u_coef1/*]]] getBBox]
lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $micron}}] \
  coef1_left coef1_bottom coef1_right coef1_top

# TopMetal1 straps
# A VDD and VSS pair stands at each end of the macros and at their middle,
# 5 pitches apart; the four pairs between are cut over u_coef1, which leaves
# two corridors for u_coef2's read and write-back buses.
set top_width 5.0
set top_spacing 2.0
set top_pitch 68.88
set pair_width [expr {2 * $top_width + $top_spacing}]
set core_left [expr {[[$block getCoreArea] xMin] / double($micron)}]
set first_pair [expr {$coef1_left + 7.0 - $pair_width / 2}]
set top_offset [expr {fmod($first_pair + $top_width / 2 - $core_left, $top_pitch)}]
set corridor_margin 2.0
set corridors {}
foreach {from to} {0 5 5 10} {
  set left [expr {$first_pair + $from * $top_pitch + $pair_width + $corridor_margin}]
  set right [expr {$first_pair + $to * $top_pitch - $corridor_margin}]
  lappend corridors [create_obstruction -layer TopMetal1 \
    -region [list $left [expr {$coef1_bottom - 1.0}] $right [expr {$coef1_top + 1.0}]]]
  puts [format "corridor over u_coef1: x %.2f to %.2f um, %d tracks" $left $right \
    [expr {int(($right - $left) / 3.28)}]]
}

# Core grid
# The rails join TopMetal1 directly. Metal5 runs parallel to the rails, so
# its straps over the cells form a grid of their own that joins TopMetal1
# only; a Metal1 to Metal5 connection would wall off Metal2 to Metal4 along
# every strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width 2.0 -spacing 1.78 -pitch 30.24 -offset 14.12
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# Macro grid
# The macros' supply pins run upright on Metal4; wider Metal5 straps cross
# them and carry the array current to the TopMetal1 pairs, which continue
# over the macros in step with the core grid.
define_pdn_grid -name macro -macro -cells $macro_master -grid_over_boundary
add_pdn_stripe -grid macro -layer Metal5 -width 4.0 -spacing 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers {Metal5 TopMetal1}

pdngen

# Open the corridors to signal routing again
foreach corridor $corridors {
  odb::dbObstruction_destroy $corridor
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
report_stage_area 3_pdn
save_stage 3_pdn
