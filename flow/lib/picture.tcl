# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_OUT)/$::env(FLOW_STAGE).def

# Draw the supply nets only for the grid stage, and signal wires only for the final layout
set hidden {}
if {$::env(FLOW_STAGE) ne "final"} {
  lappend hidden Nets/Signal Nets/Clock
}
if {$::env(FLOW_STAGE) ne "3_pdn"} {
  lappend hidden Nets/Power Nets/Ground
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set width 1600
set picture $::env(FLOW_OUT)/$::env(FLOW_STAGE).png
if {[info exists ::env(PICTURE_FILE)]} {
  set width $::env(PICTURE_WIDTH)
  set picture $::env(PICTURE_FILE)
}
save_image -width $width {*}$options $picture
