# Flat timing across the hierarchy

set failures {}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions $::env(FLAT_PARTITIONS)
set path_count $::env(FLAT_PATHS)
set report_file $::env(FLAT_REPORT)
puts "flat: mode $mode corner $corner"

# Check the inputs
set inputs [list FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_SDC]
set libraries $::env(FLAT_LIBS)
foreach name $inputs {
  lappend files $::env($name)
}
foreach file [concat $files $libraries] {
  if {![file readable $file]} {
    puts "flat: FAIL, missing file $file"
    exit 1
  }
}
foreach name $inputs {
  puts "flat: [string tolower [string range $name 5 end]] $::env($name)"
}

# Capture a command's report, keeping its errors
proc capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error $result
  }
  return $text
}

# Read the cells and both levels
# The linker turns a cell without a model into a black box with a warning
# only, which would drop its paths.
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
set text [capture {link_design cns_top}]
set boxes [regexp -all -line {Creating black box} $text]
if {$boxes} {
  puts "flat: FAIL, $boxes cells or modules without a model: [lindex [regexp -inline -line {^Warning.*Creating black box.*$} $text] 0]"
  exit 1
}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    puts "flat: FAIL, $partition is not linked as a hierarchical instance"
    exit 1
  }
}
puts "flat: linked [llength [get_cells -hierarchical -quiet *]] instances, partitions [join $partitions {, }]"

# Read the parasitics
# Net names in a SPEF of the wrong level or of another layout are only
# warnings to read_spef, so count them here. Timing on such a SPEF means
# nothing, so the run stops.
proc read_parasitics {file args} {
  set text [capture {read_spef {*}$args $file}]
  set missing [regexp -all -line {^Warning \d+: .* not found\.?$} $text]
  set where [expr {[llength $args] ? "[lindex $args end]: " : "top: "}]
  puts "flat: parasitics ${where}[file tail $file], $missing names not found"
  if {$missing > 0} {
    puts "flat: FAIL, $missing names of $file not found in the netlist"
    exit 1
  }
}
read_parasitics $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_parasitics $::env(FLAT_PART_SPEF) -path $partition
}

# Load the top's constraints
set ::clock_tree_built 1
set start [clock seconds]
read_sdc $::env(FLAT_SDC)
puts "flat: constraints [file tail $::env(FLAT_SDC)] read in [expr {[clock seconds] - $start}] s"
foreach clock [all_clocks] {
  puts "flat: clock [get_name $clock] period [format %.3f [get_property $clock period]] ns"
}

# Check the annotation
# A driver whose output has no net, such as a spare buffer, has nothing to
# annotate and is only counted. So is a driver whose net reaches no other pin
# and no port, such as a spare tie cell whose inputs a metal-only change has
# all taken: such a net has no wire, so the extraction leaves it out, and no
# path starts on it. Its name is printed.
set text [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts "flat: FAIL, unparsed annotation report"
  exit 1
}
set unannotated {}
set unconnected 0
set unloaded {}
set first [expr {[string first "unannotated drivers." $text] + [string length "unannotated drivers."]}]
set section [string range $text $first [expr {[string first "Found" $text $first] - 1}]]
foreach name [split [string trim $section] "\n"] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "flat: FAIL, unparsed driver '$name' in the annotation report"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    incr unconnected
  } elseif {[llength [get_pins -quiet -of_objects $net]] == 1
            && [llength [get_ports -quiet -of_objects $net]] == 0} {
    lappend unloaded $name
  } else {
    lappend unannotated $name
  }
}
set listed [expr {[llength $unannotated] + [llength $unloaded] + $unconnected}]
if {$listed != $drivers} {
  puts "flat: FAIL, the annotation report lists $listed of $drivers drivers"
  exit 1
}
puts "flat: annotation [llength $unannotated] unannotated nets, $partial partially annotated, $unconnected drivers without a net,\
  [llength $unloaded] drivers without a load"
foreach name $unloaded {
  puts "flat: without a load $name"
}
foreach name [lrange $unannotated 0 9] {
  puts "flat: unannotated $name"
}
if {[llength $unannotated] || $partial} {
  lappend failures "[llength $unannotated] unannotated and $partial partially annotated nets"
}

# Summarize worst paths
# Each summary line ends in the slack, which is all that is kept.
proc worst_paths {side count args} {
  set text [capture {
    report_checks -path_delay $side -format summary -group_path_count $count -digits 3 {*}$args
  }]
  set paths {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^Startpoint\s+Endpoint|^-+$|^No paths found} $line]} {
      continue
    }
    if {![regexp {^(\S+) .*?\s(\S+) \([^()]*\)\s+(-?[0-9.]+)$} $line -> from to slack]} {
      error "unparsed path line: $line"
    }
    lappend paths [list $slack $from $to]
  }
  lsort -real -index 0 $paths
}

# Report worst slack over all paths
set sides {max setup min hold}
foreach {side check} $sides {
  if {[catch {worst_paths $side 1} paths]} {
    puts "flat: FAIL, $paths"
    exit 1
  }
  if {![llength $paths]} {
    puts "flat: FAIL, no $check path found"
    exit 1
  }
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  lassign [lindex $paths 0] slack from to
  if {abs($slack - $worst) > 0.006} {
    puts "flat: FAIL, the $check report gives $slack ns against a worst slack of $worst ns"
    exit 1
  }
  puts [format "flat: %s worst %.3f ns, total %.3f ns, %d violating endpoints, from %s to %s" \
    $check $worst $total $count $from $to]
  if {$worst < 0} {
    lappend failures [format "%s slack %.3f ns" $check $worst]
  }
}

# Report paths across each partition boundary
set report [open $report_file w]
puts $report "Flat timing, mode $mode, corner $corner\n"
foreach {side check} $sides {
  puts $report [capture {
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }]
}
foreach partition $partitions {
  set boundary [get_pins $partition/*]
  foreach {side check} $sides {
    if {[catch {worst_paths $side $path_count -through $boundary} paths]} {
      puts "flat: FAIL, $paths"
      exit 1
    }
    if {![llength $paths]} {
      puts "flat: FAIL, no $check path crosses $partition"
      exit 1
    }
    foreach path [lrange $paths 0 2] {
      lassign $path slack from to
      puts [format "flat: crossing %s %s %.3f ns from %s to %s" $partition $check $slack $from $to]
    }
    puts $report [capture {
      report_checks -path_delay $side -through $boundary -group_path_count $path_count \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }]
  }
}

# Report the BIST enable into each partition and on to its macros
# bist_en is registered at the partition's edge and reaches the macros' BIST_EN
# pins after its delay stages. The kit's Liberty has no check at BIST_EN, so
# for those pins the latest and earliest arrivals are reported instead.
foreach partition $partitions {
  set enable_pins [get_pins $partition/bist_en]
  set macro_pins [get_pins -quiet $partition/*/u_mem/*_BIST_EN]
  if {![llength $enable_pins] || ![llength $macro_pins]} {
    puts "flat: FAIL, no pin $partition/bist_en or no BIST_EN pin on its macros"
    exit 1
  }
  foreach {side check} $sides {
    if {[catch {worst_paths $side 1 -through $enable_pins} paths]} {
      puts "flat: FAIL, $paths"
      exit 1
    }
    if {![llength $paths]} {
      puts "flat: FAIL, no $check path through $partition/bist_en"
      exit 1
    }
    lassign [lindex $paths 0] slack from to
    puts [format "flat: bist enable through %s/bist_en %s %.3f ns from %s to %s" $partition $check $slack $from $to]
    puts $report [capture {
      report_checks -path_delay $side -through $enable_pins -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }]
  }
  set latest {}
  set earliest {}
  foreach pin $macro_pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_fall]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      puts "flat: FAIL, no arrival at [get_full_name $pin]"
      exit 1
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
  }
  puts [format "flat: bist enable at the BIST_EN pins of %s, latest %.3f ns at %s, earliest %.3f ns at %s" \
    $partition {*}$latest {*}$earliest]
  puts $report [capture {
    report_checks -path_delay max -to [get_pins [lindex $latest 1]] -unconstrained \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }]
}
close $report
puts "flat: paths in $report_file"

# Measure clock latency at register clock pins
# The late arrival of the rising edge stands for each register, and macros are
# left out.
proc latencies {pins} {
  set times {}
  foreach pin $pins {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || ![string is double -strict $time]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  return $times
}

proc spread {times} {
  set count [llength $times]
  if {!$count} {
    error "no registers"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  list $count [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

# Find boundary registers
# A register is on the boundary where a partition port reaches its data pin
# (a setup check against its clock) or where its output reaches a partition
# port. Ports held by case analysis and clock or reset ports reach no data pin
# this way.
proc boundary_registers {partition clock_pins} {
  set registers {}
  foreach pin [get_pins $partition/* -filter "direction == input"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set name [get_full_name $end]
      if {![string match $partition/* $name] || [sta::pin_sim_logic_value $end] ne "X"} {
        continue
      }
      set instance [get_full_name [$end instance]]
      if {![dict exists $clock_pins $instance]} {
        continue
      }
      foreach edge [get_timing_edges -from [dict get $clock_pins $instance] -to $end] {
        if {[$edge role] eq "setup"} {
          dict set registers $instance 1
        }
      }
    }
  }
  foreach pin [get_pins $partition/* -filter "direction == output"] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[string match $partition/* $name] && [dict exists $clock_pins [get_full_name [$start instance]]]} {
        dict set registers [get_full_name [$start instance]] 1
      }
    }
  }
  dict keys $registers
}

# Report skew between the top's and each partition's boundary registers
set core_clock [lindex [get_clocks $::env(FLAT_SKEW_CLOCK)] 0]
set clock_pins {}
set top_pins {}
foreach pin [all_registers -rise_clock $core_clock -edge_triggered -clock_pins] {
  set instance [get_full_name [$pin instance]]
  dict set clock_pins $instance $pin
  set inside 0
  foreach partition $partitions {
    if {[string match $partition/* $instance]} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend top_pins $pin
  }
}
if {[catch {spread [latencies $top_pins]} top]} {
  puts "flat: FAIL, top registers on [get_name $core_clock]: $top"
  exit 1
}
lassign $top top_count top_min top_mean top_max
puts [format "flat: latency top %d registers, %.3f to %.3f ns, mean %.3f ns" $top_count $top_min $top_max $top_mean]
foreach partition $partitions {
  set registers [boundary_registers $partition $clock_pins]
  set pins [lmap register $registers { dict get $clock_pins $register }]
  if {[catch {spread [latencies $pins]} part]} {
    puts "flat: FAIL, boundary registers of $partition: $part"
    exit 1
  }
  lassign $part count low mean high
  puts [format "flat: latency %s %d boundary registers, %.3f to %.3f ns, mean %.3f ns" $partition $count $low $high $mean]
  puts [format "flat: skew %s %.3f ns between means, %.3f to %.3f ns between extremes" $partition \
    [expr {$mean - $top_mean}] [expr {$low - $top_max}] [expr {$high - $top_min}]]
}

# Verdict
if {[llength $failures]} {
  puts "flat: FAIL, [join $failures {; }]"
  exit 1
}
puts "flat: PASS"
exit 0
