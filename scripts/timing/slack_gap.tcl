# Slack gap session

set task $::env(GAP_TASK)
set root $::env(GAP_ROOT)
set here [pwd]
set result [open $::env(GAP_OUT).new w]
puts "gap: $task session, [file tail $::env(GAP_OUT)]"

proc record {args} {
  puts $::result [join $args \t]
}

proc stop {message} {
  puts "gap: FAIL, $message"
  exit 1
}

proc capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

source $root/tools/router_extraction.tcl

# Check the inputs
foreach name {GAP_LIBS GAP_SDC GAP_DESIGN} {
  foreach file [concat {*}$::env($name)] {
    if {![file readable $file]} {
      stop "missing file $file"
    }
  }
}
foreach name {GAP_SPEF GAP_NOMINAL_SPEF} {
  if {[info exists ::env($name)] && ![file readable $::env($name)]} {
    stop "missing file $::env($name)"
  }
}

# Read the cells, one corner or the flow's two
if {$task in {flow proposal}} {
  set corners $::env(GAP_CORNERS)
  define_corners {*}$corners
  foreach corner $corners library $::env(GAP_LIBS) {
    foreach file $library {
      read_liberty -corner $corner $file
    }
  }
} else {
  set corners {}
  foreach file $::env(GAP_LIBS) {
    read_liberty $file
  }
}

# Read the layout
set design $::env(GAP_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(GAP_LEFS) {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]

# Extract as sign-off does
if {$task eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(GAP_RULES)
  write_spef $::env(GAP_WRITE_SPEF).new
  file rename -force $::env(GAP_WRITE_SPEF).new $::env(GAP_WRITE_SPEF)
  puts "gap: wrote [file tail $::env(GAP_WRITE_SPEF)]"
  record done
  close $result
  file rename -force $::env(GAP_OUT).new $::env(GAP_OUT)
  exit 0
}

foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regexp {(^|[^\\])/} [$object getName]]} {
    stop "[$object getName] holds an unescaped slash, which the SPEF files name in another form"
  }
}

# Read the parasitics
# They are read once before the constraints, so that the port budgets count
# from registers chosen on the extracted wires, and again after them, since a
# load set in the constraints does not reach the nets already reduced.
proc read_parasitics {} {
  set text [capture {read_spef $::env(GAP_SPEF)}]
  set missing [regexp -all -line {not found} $text]
  if {$missing} {
    stop "$missing names of [file tail $::env(GAP_SPEF)] not found in the layout"
  }
}
if {$task eq "time"} {
  read_parasitics
}

# Load the constraints
foreach {name value} $::env(GAP_VARS) {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
cd $root
foreach file $::env(GAP_SDC) {
  if {$task in {flow proposal}} {
    read_sdc $file
  } else {
    source $file
  }
}
if {$task in {flow proposal}} {
  source $::env(GAP_RC_SCRIPT)
}
cd $here

# Time as sign-off does
if {$task eq "time"} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_parasitics

  # Count the unannotated drivers that have a net
  # A driver whose output meets nothing, such as a spare buffer, has nothing
  # to annotate.
  set text [capture {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $text -> count listed partial]} {
    stop "unparsed annotation report"
  }
  set bare 0
  set open 0
  foreach name [split [string trim $listed] "\n"] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      stop "unparsed driver '$name' in the annotation report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr open
    } else {
      incr bare
    }
  }
  if {$bare + $open != $count} {
    stop "the annotation report lists [expr {$bare + $open}] of $count drivers"
  }
  record annotation $bare $partial $open
  puts "gap: parasitics [file tail $::env(GAP_SPEF)], $bare drivers unannotated, $partial partially, $open without loads"
}

# Extract as the flow does
if {$task eq "flow"} {
  router_extraction $::env(GAP_RULES)
  write_spef $::env(GAP_WRITE_SPEF).new
  file rename -force $::env(GAP_WRITE_SPEF).new $::env(GAP_WRITE_SPEF)
  puts "gap: wrote [file tail $::env(GAP_WRITE_SPEF)]"
}

# Extract as proposed for the flow's repair
# The RC script sets the cut layers to a tenth of the technology LEF's
# resistance, so the LEF's values are restored before extraction. Each corner
# then reads the extraction, or one given, with its capacitance scaled.
proc lef_cut_resistance {file} {
  set found {}
  set layer ""
  set cut 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  close $handle
  return $found
}

proc write_scaled_spef {source target factor} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  if {![regexp -line -indices {^\*C_UNIT (\S+) (\S+)$} $text line value]} {
    error "no C_UNIT in $source"
  }
  set unit [expr {[string range $text {*}$value] * $factor}]
  set handle [open $target w]
  puts -nonewline $handle [string replace $text {*}$line "*C_UNIT $unit [lindex [string range $text {*}$line] 2]"]
  close $handle
}

if {$task eq "proposal" && [info exists ::env(GAP_NOMINAL_SPEF)]} {
  set nominal $::env(GAP_NOMINAL_SPEF)
} elseif {$task eq "proposal"} {
  set cuts [lef_cut_resistance $::env(GAP_TECH_LEF)]
  if {![dict size $cuts]} {
    stop "no cut resistance in $::env(GAP_TECH_LEF)"
  }
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  puts "gap: cut resistance [dict size $cuts] layers from [file tail $::env(GAP_TECH_LEF)]"
  router_extraction $::env(GAP_RULES)
  set nominal [file rootname $::env(GAP_OUT)]_nominal.spef
  write_spef $nominal
}
if {$task eq "proposal"} {
  foreach corner $corners factor $::env(GAP_FACTORS) {
    set scaled [file rootname $::env(GAP_OUT)]_$corner.spef
    write_scaled_spef $nominal $scaled $factor
    read_spef -corner $corner $scaled
    puts "gap: $corner corner reads the extraction with capacitance times $factor"
  }

  # Read the constraints again
  # The port budgets count from a register near the mean clock arrival, and
  # read before extraction they pick another one than sign-off does.
  cd $root
  foreach file $::env(GAP_SDC) {
    read_sdc $file
  }
  cd $here
}

# Report the worst slack of each side
set sides {max min}
foreach side $sides {
  if {[llength $corners]} {
    foreach corner $corners {
      set slack [worst_slack -$side -corner $corner]
      record worst $side $corner $slack
      puts [format "gap: worst %s slack %.4f ns at %s" $side $slack $corner]
    }
  } else {
    set slack [worst_slack -$side]
    record worst $side all $slack
    puts [format "gap: worst %s slack %.4f ns" $side $slack]
  }
}

# List the worst endpoints
set count $::env(GAP_COUNT)
foreach side $sides {
  if {!$count} {
    continue
  }
  set options {}
  if {[llength $corners]} {
    set options [list -corner $::env(GAP_[string toupper $side]_CORNER)]
  }
  set seen {}
  set listed 0
  foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
      {*}$options] {
    set pin [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    record worst_end $side [get_property $end slack] $pin
    if {[incr listed] == $count} {
      break
    }
  }
  puts "gap: $listed worst $side endpoints listed"
}

# Report the slack at the given endpoints
# Each path's pins are kept with their nets, so that the stages at a limit
# can be found later.
proc endpoint_objects {names} {
  set objects {}
  foreach name $names {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      stop "endpoint $name is not in the layout"
    }
    lappend objects $object
  }
  return $objects
}
foreach side $sides {
  set variable GAP_[string toupper $side]_ENDS
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    continue
  }
  set handle [open $::env($variable)]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  set options {}
  if {[llength $corners]} {
    set options [list -corner $::env(GAP_[string toupper $side]_CORNER)]
  }
  set timed {}
  set ends [find_timing_paths -path_delay $side -to [endpoint_objects $names] -group_path_count [llength $names] \
    -endpoint_path_count 1 {*}$options]
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    dict set timed $pin 1
    record end $side [get_property $end slack] $pin
    if {![info exists ::env(GAP_PATHS)] || !$::env(GAP_PATHS)} {
      continue
    }
    foreach point [get_property $end points] {
      set through [get_property $point pin]
      if {$through in {"" NULL}} {
        continue
      }
      if {[get_property $through is_port]} {
        set net [get_full_name $through]
      } else {
        set net [get_nets -quiet -of_objects $through]
        if {$net in {"" NULL}} {
          continue
        }
        set net [get_full_name $net]
      }
      record stage $side $pin [get_full_name $through] $net
    }
  }
  set untimed [expr {[llength $names] - [dict size $timed]}]
  record untimed $side $untimed
  puts "gap: [dict size $timed] of [llength $names] $side endpoints timed"
}

# Write the slew and load limits
# The check lists pins from the smallest limit slack on. It must reach past a
# fifth of the largest limit, so that every pin at 80% of its own is listed.
if {[info exists ::env(GAP_LIMITS)] && $::env(GAP_LIMITS)} {
  set text [capture {report_check_types -max_slew -max_capacitance -max_count $::env(GAP_LIMITS) -verbose -digits 4}]
  set kind ""
  set listed 0
  foreach line [split $text "\n"] {
    if {$line in {"max slew" "max capacitance"}} {
      set kind [lindex $line 1]
    }
    regexp {^Pin (\S+)} $line -> pin
    regexp {^max (?:slew|capacitance)\s+(\S+)$} $line -> limit
    if {[regexp {^(?:slew|capacitance)\s+(\S+)$} $line -> value]} {
      record limit $kind $pin $limit $value
      incr listed
    }
  }
  puts "gap: $listed limit checks listed"
}

record done
close $result
file rename -force $::env(GAP_OUT).new $::env(GAP_OUT)
puts "gap: done"
exit 0
