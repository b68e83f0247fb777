# Placed layout check

set failures 0
set items 0
proc verdict {name ok detail} {
  incr ::items
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc first_lines {lines {count 5}} {
  set shown [join [lrange $lines 0 [expr {$count - 1}]] "\n  "]
  if {[llength $lines] > $count} {
    append shown "\n  and [expr {[llength $lines] - $count}] more"
  }
  return $shown
}

# Read the kit and the placed layout
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "placed check: [$block getName] from $::env(CHECK_DEF), constraints $::env(CHECK_SDC)"

# Read the constraints and keep every warning they raise
# A name that matches nothing only warns, so each warning here counts as a
# constraint that reaches nothing.
sta::redirect_string_begin
set sdc_status [catch {read_sdc $::env(CHECK_SDC)} sdc_error]
set sdc_text [sta::redirect_string_end]
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_text "\n"] {(?i)warning}]
if {$sdc_status} {
  lappend sdc_warnings "read_sdc stopped: $sdc_error"
}
verdict "constraints read" [expr {[llength $sdc_warnings] == 0}] \
  "[llength $sdc_warnings] warnings[expr {[llength $sdc_warnings] ? ":\n  [first_lines $sdc_warnings]" : ""}]"

# Check the synthesis log for constraint lines that could not run
set synth_misses {}
if {[catch {open $::env(CHECK_SYNTH_LOG)} handle]} {
  lappend synth_misses "cannot read $::env(CHECK_SYNTH_LOG)"
} else {
  foreach line [split [read $handle] "\n"] {
    if {[string first $::env(CHECK_SYNTH_MISS) $line] >= 0} {
      lappend synth_misses [string trim $line]
    }
  }
  close $handle
}
verdict "constraints in synthesis" [expr {[llength $synth_misses] == 0}] \
  "[llength $synth_misses] lines that synthesis could not run[expr {[llength $synth_misses] ? ":\n  [first_lines $synth_misses]" : ""}]"

# Check for unconstrained endpoints, unclocked registers and loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set setup_lines [lsearch -all -inline -not -exact [split [string trim $setup_text] "\n"] ""]
set setup_summary [lsearch -all -inline -regexp $setup_lines {^Warning}]
verdict "timing setup" [expr {[llength $setup_lines] == 0}] \
  "[llength $setup_summary] kinds of gap[expr {[llength $setup_lines] ? ":\n  [first_lines $setup_lines 12]" : ""}]"

# Check legal placement
sta::redirect_string_begin
set placement_status [catch {check_placement -verbose} placement_error]
set placement_text [sta::redirect_string_end]
verdict "legal placement" [expr {!$placement_status}] \
  [expr {$placement_status ? "$placement_error\n  [string trim $placement_text]" : "every cell on a site, no overlap"}]

# Check each macro's status, place and grid
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend problems "overlaps [$other getName]"
    }
  }
  verdict "macro $name" [expr {[llength $problems] == 0}] [expr {[llength $problems] \
    ? [join $problems ", "] \
    : [format "%s at (%.2f %.2f) um, fixed, inside the die" [$inst getOrient] \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}]]}]
}

# Check the supply pins of every instance
set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {$supply_pins > 0 && [llength $loose] == 0}] \
  "[llength $loose] of $supply_pins supply pins off their supply net[expr {[llength $loose] ? ":\n  [first_lines $loose]" : ""}]"

# Check that each supply grid is in one piece
foreach net {VDD VSS} {
  sta::redirect_string_begin
  set grid_status [catch {check_power_grid -net $net} grid_error]
  set grid_text [string trim [sta::redirect_string_end]]
  verdict "grid $net" [expr {!$grid_status}] [expr {$grid_status ? "$grid_error\n  $grid_text" : "every shape connected"}]
}

puts "placed check: [expr {$items - $failures}] of $items items met, $failures missed"
if {$failures} {
  exit 1
}
