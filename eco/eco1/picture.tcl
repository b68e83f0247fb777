# Picture of engineering change 1 on the changed top
# Draws the changed top's final layout around the touched nets with only
# their wiring, so that the new and changed connections stand out against the
# cell outlines. The supply, the fill and the Metal1 and Via1 shapes of the
# cells are left out of the picture, and so is every other net's wiring, in
# this session only; nothing is written back.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set handle [open $::env(PICTURE_NETS)]
set touched {}
foreach name [split [string trim [read $handle]] "\n"] {
  dict set touched $name 1
}
close $handle

# Keep the touched nets' wiring and find the box that holds their cells
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set box {}
set drawn 0
set cleared 0
set bare {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    # A touched net may lose every load, such as a spare tie cell's
    if {[dict exists $touched [$net getName]]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "picture: touched net [$net getName] has pins but no wiring"
      }
      lappend bare [$net getName]
    }
    continue
  }
  if {![dict exists $touched [$net getName]]} {
    odb::dbWire_destroy $wire
    incr cleared
    continue
  }
  incr drawn
  foreach iterm [$net getITerms] {
    set bounds [[$iterm getInst] getBBox]
    set edges [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {$box eq {}} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
}
if {$drawn + [llength $bare] != [dict size $touched]} {
  error "picture: [dict size $touched] touched nets listed, $drawn of them with wiring and [llength $bare] with one pin"
}
puts "picture: touched nets with one pin and no wiring: [join $bare {, }]"

# A margin of 30 um round those cells
set area {}
foreach edge $box sign {-1 -1 1 1} {
  lappend area [expr {$edge / double($units) + 30 * $sign}]
}
puts "picture: $drawn touched nets drawn, the wiring of $cleared others left out, area [join [lmap value $area {format %.1f $value}] { }] um"
save_image -area $area -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} -display_option {Layers/Via1 false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(PICTURE_FILE)
