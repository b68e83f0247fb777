# Clock insertion delay across both levels

source [file join [file dirname [info script]] json_record.tcl]

set corner $::env(CLOCK_CORNER)
set partitions $::env(CLOCK_PARTITIONS)
set libraries $::env(CLOCK_LIBS)
set core_clock $::env(CLOCK_CORE)
set macro_cells $::env(CLOCK_MACROS)
set record_file $::env(CLOCK_RECORD)
puts "clock: corner $corner"

proc fail {message} {
  puts "clock: FAIL, $message"
  exit 1
}

# Check the inputs
set inputs {CLOCK_TOP_NETLIST CLOCK_PART_NETLIST CLOCK_TOP_SPEF CLOCK_PART_SPEF CLOCK_SDC}
set files [lmap name $inputs { set ::env($name) }]
foreach file [concat $files $libraries] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
foreach name $inputs {
  puts "clock: [string tolower [string range $name 6 end]] $::env($name)"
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
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(CLOCK_PART_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
link_design cns_top

# Refuse cells without a model
# The linker turns such a cell into a black box with a warning only, which
# would cut the clock paths through it.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend boxes [get_full_name $cell]
  }
}
if {[llength $boxes]} {
  fail "[llength $boxes] cells without a model, such as [lindex $boxes 0]"
}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    fail "$partition is not linked as a hierarchical instance"
  }
}

# Read the parasitics
read_spef $::env(CLOCK_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(CLOCK_PART_SPEF)
}

# Check the annotation
# A SPEF of the wrong level or layout is read with warnings only, and leaves
# nets without parasitics. A driver without a net, such as a spare buffer,
# has nothing to annotate and is only counted, and so is a driver whose net
# reaches no other pin and no port, such as a spare tie cell whose inputs a
# metal-only change has all taken, since such a net has no wire.
set text [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "unparsed annotation report"
}
set first [expr {[string first "unannotated drivers." $text] + [string length "unannotated drivers."]}]
set section [string range $text $first [expr {[string first "Found" $text $first] - 1}]]
set unannotated {}
set unconnected 0
set unloaded {}
foreach name [split [string trim $section] "\n"] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unparsed driver '$name' in the annotation report"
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
  fail "the annotation report lists $listed of $drivers drivers"
}
puts "clock: parasitics on every net but $unconnected drivers without a net and [llength $unloaded] without a load\
  ([join $unloaded {, }]), [llength $unannotated] unannotated, $partial partially annotated"
if {[llength $unannotated] || $partial} {
  fail "[llength $unannotated] unannotated and $partial partially annotated nets, such as [lindex $unannotated 0]"
}

# Load the top's constraints without the derates
# Every figure is a nominal arrival, the mean that the port budgets count
# from, so the 5% early and late derates are removed after reading.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
unset_timing_derate
if {[get_clocks -quiet $core_clock] eq ""} {
  fail "no clock $core_clock in $::env(CLOCK_SDC)"
}

# Arrival of a clock's rising source edge at a pin
# After an odd number of inversions that edge falls at the pin.
proc arrival {pin inverted} {
  set time [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

proc slew {pin inverted} {
  get_property $pin [expr {$inverted ? "slew_max_fall" : "slew_max_rise"}]
}

# Leaf loads of a net, entering the partitions through their pins
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin ""
      continue
    }
    set inner [get_nets -quiet [get_full_name $pin]]
    if {$inner eq "" || [get_full_name $inner] eq [get_full_name $net]} {
      error "no net inside [get_full_name $pin]"
    }
    foreach {load crossing} [net_loads $inner] {
      lappend loads $load [get_full_name $pin]
    }
  }
  return $loads
}

# Walk a clock network from its port
# Each pin reached keeps its driver, so that every path can be traced back.
# Registers and macros end the walk; any other cell passes the clock on
# through its unate arcs.
proc walk_clock {port} {
  global macro_cells
  set network [dict create]
  set sinks {}
  set front [list [list [get_nets [get_full_name $port]] 0 0 [get_full_name $port]]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net depth inverted driver_name
      if {$net eq ""} {
        continue
      }
      foreach {load crossing} [net_loads $net] {
        set name [get_full_name $load]
        if {[dict exists $network $name]} {
          continue
        }
        dict set network $name [dict create pin $load driver $driver_name depth $depth \
          inverted $inverted crossing $crossing net [get_full_name $net]]
        if {[get_property [$load instance] ref_name] in $macro_cells} {
          lappend sinks $name macro
          continue
        }
        set passed 0
        foreach edge [get_timing_edges -from $load] {
          if {[$edge role] ne "combinational"} {
            continue
          }
          set passed 1
          set output [$edge to_pin]
          set output_name [get_full_name $output]
          if {[dict exists $network $output_name] || [sta::pin_sim_logic_value $output] ne "X"} {
            continue
          }
          switch [$edge sense] {
            positive_unate { set flip 0 }
            negative_unate { set flip 1 }
            default { error "non-unate clock arc $name to $output_name" }
          }
          dict set network $output_name [dict create pin $output driver $name depth [expr {$depth + 1}] \
            inverted [expr {$inverted ^ $flip}] crossing "" net ""]
          lappend next [list [get_nets -quiet -of_objects $output] [expr {$depth + 1}] [expr {$inverted ^ $flip}] \
            $output_name]
        }
        if {!$passed && [get_property $load is_register_clock]} {
          lappend sinks $name register
        }
      }
    }
    set front $next
  }
  list $network $sinks
}

# Cells from the port to a pin, each with its input and output
proc stages_to {network name} {
  set stages {}
  while {[dict exists $network $name]} {
    set load $name
    set output [dict get $network $load driver]
    if {![dict exists $network $output]} {
      break
    }
    set input [dict get $network $output driver]
    set stages [linsert $stages 0 [list $input $output $load]]
    set name $input
  }
  return $stages
}

# Wire and pin capacitance of a net, in pF
proc net_capacitance {net} {
  set text [capture {report_net -digits 5 $net}]
  if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pin] || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
    error "unparsed net report of $net"
  }
  list $wire $pin
}

# One cell of a clock path, with the net it drives towards the path's end
proc stage_record {network stage} {
  lassign $stage input output load
  set in_entry [dict get $network $input]
  set out_entry [dict get $network $output]
  set load_entry [dict get $network $load]
  set net [dict get $load_entry net]
  set fanout [expr {[llength [net_loads [get_nets $net]]] / 2}]
  set cell [[dict get $in_entry pin] instance]
  lassign [net_capacitance $net] wire_cap pin_cap
  json_object cell [json_string [get_full_name $cell]] \
    ref [json_string [get_property $cell ref_name]] input [json_string $input] \
    output [json_string $output] net [json_string $net] fanout $fanout \
    wire_cap [format %.5f $wire_cap] pin_cap [format %.5f $pin_cap] \
    load [json_string $load] crossing [json_string [dict get $load_entry crossing]] \
    arrival_in [format %.4f [arrival [dict get $in_entry pin] [dict get $in_entry inverted]]] \
    arrival_out [format %.4f [arrival [dict get $out_entry pin] [dict get $out_entry inverted]]] \
    arrival_load [format %.4f [arrival [dict get $load_entry pin] [dict get $load_entry inverted]]] \
    slew_out [format %.4f [slew [dict get $out_entry pin] [dict get $out_entry inverted]]] \
    slew_load [format %.4f [slew [dict get $load_entry pin] [dict get $load_entry inverted]]]
}

# The path to the latest of some clock pins, from the first cell whose
# name matches prefix
proc latest_path {network pins prefix} {
  global times
  set latest [lindex $pins 0]
  foreach pin $pins {
    if {[dict get $times $pin] > [dict get $times $latest]} {
      set latest $pin
    }
  }
  set stages {}
  foreach stage [stages_to $network $latest] {
    if {[string match $prefix [lindex $stage 0]]} {
      lappend stages [stage_record $network $stage]
    }
  }
  json_object sink [json_string $latest] arrival [format %.4f [dict get $times $latest]] \
    stages [json_array {*}$stages]
}

proc spread {times} {
  set count [llength $times]
  if {!$count} {
    error "no registers to spread"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  json_object count $count min [format %.4f $low] mean [format %.4f $mean] max [format %.4f $high]
}

proc mean {times} {
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# Walk the core clock
set start [clock seconds]
if {[catch {walk_clock [get_ports $core_clock]} result]} {
  fail $result
}
lassign $result network sinks
puts "clock: $core_clock reaches [expr {[llength $sinks] / 2}] sinks over [dict size $network] pins in\
  [expr {[clock seconds] - $start}] s"

# Arrivals at the sinks
# The macros' clock pins are kept apart from the registers.
set register_clock_pins {}
set times {}
set depths {}
foreach {name kind} $sinks {
  set entry [dict get $network $name]
  if {[catch {arrival [dict get $entry pin] [dict get $entry inverted]} time]} {
    fail $time
  }
  dict set times $name $time
  dict set depths $name [dict get $entry depth]
  if {$kind eq "register"} {
    dict set register_clock_pins [get_full_name [[dict get $entry pin] instance]] $name
  }
}

# Registers on a set of pins
# A register counts where one of the pins reaches its data pin, as a setup
# check against its clock, or where its output reaches one of the pins.
# Pins held by case analysis reach nothing this way.
proc registers_at {inputs outputs keep} {
  global register_clock_pins
  set registers {}
  foreach pin $inputs {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set instance [get_full_name [$end instance]]
      if {![dict exists $register_clock_pins $instance] || ![{*}$keep $instance]
          || [sta::pin_sim_logic_value $end] ne "X"} {
        continue
      }
      set clock_pin [get_pins [dict get $register_clock_pins $instance]]
      foreach edge [get_timing_edges -from $clock_pin -to $end] {
        if {[$edge role] eq "setup"} {
          dict set registers $instance 1
        }
      }
    }
  }
  foreach pin $outputs {
    foreach begin [get_fanin -to $pin -startpoints_only -flat] {
      set instance [get_full_name [$begin instance]]
      if {[dict exists $register_clock_pins $instance] && [{*}$keep $instance]} {
        dict set registers $instance 1
      }
    }
  }
  dict keys $registers
}

proc register_times {registers} {
  global register_clock_pins times
  lmap register $registers { dict get $times [dict get $register_clock_pins $register] }
}

proc in_partition {partition name} {
  string match $partition/* $name
}

proc at_top {name} {
  global partitions
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      return 0
    }
  }
  return 1
}

# Macro clock pins against their registers
# The lead is the mean arrival at the registers that drive or capture the
# macro's pins, less the macro's clock arrival.
proc macro_records {prefixes offset} {
  global sinks times
  set records {}
  set by_macro {}
  foreach {name kind} $sinks {
    if {$kind eq "macro" && [{*}$prefixes $name]} {
      dict lappend by_macro [file dirname $name] $name
    }
  }
  dict for {macro pins} $by_macro {
    set clock_times [lmap pin $pins { dict get $times $pin }]
    set cell [get_cells $macro]
    set registers [registers_at [get_pins -of_objects $cell -filter "direction == output"] \
      [get_pins -of_objects $cell -filter "direction == input"] {string match *}]
    set registers [lsearch -all -inline -not -exact $registers $macro]
    if {![llength $registers]} {
      error "no registers at the pins of $macro"
    }
    set clock [tcl::mathfunc::max {*}$clock_times]
    set lead [expr {[mean [register_times $registers]] - $clock}]
    puts [format "clock: macro %s %d clock pins at %.3f to %.3f ns, %d registers, lead %.3f ns" $macro \
      [llength $pins] [expr {[tcl::mathfunc::min {*}$clock_times] - $offset}] [expr {$clock - $offset}] \
      [llength $registers] $lead]
    lappend records [json_object name [json_string $macro] pins [llength $pins] \
      min [format %.4f [expr {[tcl::mathfunc::min {*}$clock_times] - $offset}]] \
      max [format %.4f [expr {$clock - $offset}]] registers [llength $registers] lead [format %.4f $lead]]
  }
  return $records
}

# Every register of the core clock must be reached
set missing {}
foreach pin [all_registers -rise_clock $core_clock -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $macro_cells && ![dict exists $times [get_full_name $pin]]} {
    lappend missing [get_full_name $pin]
  }
}
if {[llength $missing]} {
  fail "[llength $missing] register clock pins of $core_clock not reached from its port, such as [lindex $missing 0]"
}

# Trunk to each partition pin
# The timer keeps no arrival at a hierarchical pin, so the pin's arrival is
# taken at the earliest of the partition's own loads on clk. It holds the
# wire from the pin to that first cell.
set trunk_records {}
set pin_arrivals {}
set pin_depths {}
foreach partition $partitions {
  set roots {}
  dict for {name entry} $network {
    if {[dict get $entry crossing] eq "$partition/clk"} {
      lappend roots $name [arrival [dict get $entry pin] [dict get $entry inverted]]
    }
  }
  if {![llength $roots]} {
    fail "$core_clock does not reach the pin $partition/clk"
  }
  set roots [lsort -real -stride 2 -index 1 $roots]
  lassign $roots root root_time
  dict set pin_arrivals $partition $root_time
  dict set pin_depths $partition [dict get $network $root depth]
  set stages [stages_to $network $root]
  set first [dict get $network [lindex $stages 0 0]]
  if {[catch {net_capacitance [dict get $first net]} port_capacitance]} {
    fail $port_capacitance
  }
  set port_record [json_object port [json_string [dict get $first driver]] \
    net [json_string [dict get $first net]] load [json_string [lindex $stages 0 0]] \
    fanout [expr {[llength [net_loads [get_nets [dict get $first net]]]] / 2}] \
    slew_load [format %.4f [slew [dict get $first pin] [dict get $first inverted]]] \
    wire_cap [format %.5f [lindex $port_capacitance 0]] pin_cap [format %.5f [lindex $port_capacitance 1]] \
    arrival_load [format %.4f [arrival [dict get $first pin] [dict get $first inverted]]]]
  if {[catch {lmap stage $stages { stage_record $network $stage }} stage_records]} {
    fail $stage_records
  }
  set root_records [lmap {name time} $roots {
    json_object pin [json_string $name] arrival [format %.4f $time]
  }]
  puts [format "clock: trunk %s/clk %.3f ns after %d cells, first cell inside %s" \
    $partition $root_time [llength $stages] $root]
  lappend trunk_records [json_object partition [json_string $partition] \
    arrival [format %.4f $root_time] cells [llength $stages] port $port_record \
    stages [json_array {*}$stage_records] roots [json_array {*}$root_records]]
}

# Each partition's own tree
set partition_records {}
set core_registers [dict keys $register_clock_pins]
foreach partition $partitions {
  set offset [dict get $pin_arrivals $partition]
  set registers [lsearch -all -inline -glob $core_registers $partition/*]
  set relative [lmap time [register_times $registers] { expr {$time - $offset} }]
  set levels [lmap register $registers {
    expr {[dict get $depths [dict get $register_clock_pins $register]] - [dict get $pin_depths $partition]}
  }]
  if {[catch {
    set part_inputs [get_pins $partition/* -filter "direction == input"]
    set part_outputs [get_pins $partition/* -filter "direction == output"]
    set boundary [registers_at $part_inputs $part_outputs [list in_partition $partition]]
    set facing [registers_at $part_outputs $part_inputs at_top]
    set macros [macro_records [list in_partition $partition] $offset]
    set deepest [latest_path $network [lmap register $registers { dict get $register_clock_pins $register }] \
      $partition/*]
  } message]} {
    fail $message
  }
  if {![llength $registers] || ![llength $boundary] || ![llength $facing]} {
    fail "no registers or no boundary registers on one side of $partition"
  }
  set boundary_times [register_times $boundary]
  set facing_times [register_times $facing]
  set boundary_relative [lmap time $boundary_times { expr {$time - $offset} }]
  puts [format "clock: tree %s %d registers %.3f to %.3f ns from its pin after %d to %d cells,\
    %d boundary registers at %.3f ns, facing %d top registers at %.3f ns" $partition [llength $registers] \
    [tcl::mathfunc::min {*}$relative] [tcl::mathfunc::max {*}$relative] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] [llength $boundary] \
    [expr {[mean $boundary_times] - $offset}] [llength $facing] [mean $facing_times]]
  lappend partition_records [json_object partition [json_string $partition] \
    pin_arrival [format %.4f $offset] registers [spread $relative] \
    levels [json_object min [tcl::mathfunc::min {*}$levels] max [tcl::mathfunc::max {*}$levels]] \
    boundary [spread $boundary_relative] boundary_absolute [spread $boundary_times] \
    facing [spread $facing_times] macros [json_array {*}$macros] latest $deepest]
}

# Ports that a clock's port registers see
# Clock, reset and static mode ports are left out.
proc port_registers {clock} {
  set clock_ports {}
  foreach other [all_clocks] {
    foreach source [get_property $other sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [regexp {rst_n$|^test_mode$|^scan_en$} $name]} {
      continue
    }
    lappend inputs $port
  }
  set registers [registers_at $inputs [all_outputs] at_top]
  set clock_pins [all_registers -clock $clock -clock_pins]
  set names [lmap pin $clock_pins { get_full_name [$pin instance] }]
  lmap register $registers { expr {$register in $names ? $register : [continue]} }
}

# The top's own registers and macros on the core clock
set top_registers [lmap register $core_registers { expr {[at_top $register] ? $register : [continue]} }]
if {[catch {
  set ports [port_registers $core_clock]
  set top_macros [macro_records at_top 0.0]
  set top_latest [latest_path $network [lmap register $top_registers { dict get $register_clock_pins $register }] *]
} message]} {
  fail $message
}
if {![llength $ports]} {
  fail "no port registers on $core_clock"
}
set port_set [dict create {*}[concat {*}[lmap register $ports { list $register 1 }]]]
set inner [lmap register $top_registers { expr {[dict exists $port_set $register] ? [continue] : $register} }]
set top_levels [lmap register $top_registers { dict get $depths [dict get $register_clock_pins $register] }]
puts [format "clock: top %d registers on %s, %d port registers at a mean of %.3f ns, the others %.3f to %.3f ns" \
  [llength $top_registers] $core_clock [llength $ports] [mean [register_times $ports]] \
  [tcl::mathfunc::min {*}[register_times $inner]] [tcl::mathfunc::max {*}[register_times $inner]]]
set top_record [json_object registers [spread [register_times $top_registers]] \
  port_registers [spread [register_times $ports]] other_registers [spread [register_times $inner]] \
  levels [json_object min [tcl::mathfunc::min {*}$top_levels] max [tcl::mathfunc::max {*}$top_levels]] \
  macros [json_array {*}$top_macros] latest $top_latest]

# The top's other clocks
# Their registers are all at the top. A register on the falling edge is
# counted but left out of the spread.
set clock_records {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name eq $core_clock} {
    continue
  }
  set rising [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    expr {[get_property [$pin instance] ref_name] in $macro_cells ? [continue] : $pin}
  }]
  set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
  if {[catch {
    set clock_times {}
    set clock_network [lindex [walk_clock [lindex [get_property $clock sources] 0]] 0]
    foreach pin $rising {
      set entry [dict get $clock_network [get_full_name $pin]]
      set time [arrival $pin [dict get $entry inverted]]
      dict set times [get_full_name $pin] $time
      dict set register_clock_pins [get_full_name [$pin instance]] [get_full_name $pin]
      lappend clock_times $time
    }
    set clock_ports [port_registers $clock]
    set clock_ports [lmap register $clock_ports {
      expr {[dict exists $times [dict get $register_clock_pins $register]] ? $register : [continue]}
    }]
  } message]} {
    fail "$name: $message"
  }
  if {![llength $clock_times] || ![llength $clock_ports]} {
    fail "no registers or no port registers on $name"
  }
  set rising_names [lmap pin $rising { get_full_name $pin }]
  set falling_count [llength [lmap pin $falling {
    expr {[get_full_name $pin] in $rising_names ? [continue] : $pin}
  }]]
  puts [format "clock: %s %d registers %.3f to %.3f ns, %d port registers at a mean of %.3f ns, %d on the falling edge" \
    $name [llength $clock_times] [tcl::mathfunc::min {*}$clock_times] [tcl::mathfunc::max {*}$clock_times] \
    [llength $clock_ports] [mean [register_times $clock_ports]] $falling_count]
  lappend clock_records [json_object clock [json_string $name] registers [spread $clock_times] \
    port_registers [spread [register_times $clock_ports]] falling $falling_count]
}

# Write the record
set handle [open $record_file w]
puts $handle [json_object corner [json_string $corner] sdc [json_string $::env(CLOCK_SDC)] \
  sinks [expr {[llength $sinks] / 2}] trunks [json_array {*}$trunk_records] \
  partitions [json_array {*}$partition_records] top $top_record clocks [json_array {*}$clock_records]]
close $handle
puts "clock: record in $record_file"
puts "clock: PASS"
exit 0
