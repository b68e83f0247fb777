# Clock wire lengths of a routed level

source [file join [file dirname [info script]] json_record.tcl]

proc fail {message} {
  puts "wires: FAIL, $message"
  exit 1
}

# Read the routed level
foreach file [concat $::env(WIRES_LEFS) [list $::env(WIRES_DEF) $::env(WIRES_NETS)]] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
foreach lef $::env(WIRES_LEFS) {
  read_lef $lef
}
read_def $::env(WIRES_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "wires: [file tail $::env(WIRES_DEF)], [llength [$block getNets]] nets"

# Find an instance or a net by the timer's name
# The database may keep the DEF's escapes in hierarchical names, so the
# escaped form is tried too.
proc find {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  return $object
}

# Shapes of a terminal as a box and its layers, in database units
# An instance pin is named instance/pin and a port by its own name.
proc terminal {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set box [$bterm getBBox]
  } else {
    set cut [string last / $name]
    set inst [find Inst [string range $name 0 [expr {$cut - 1}]]]
    if {$cut < 0 || $inst eq "NULL"} {
      error "no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
      error "no pin $name"
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend layers [$layer getName]
        }
      }
    }
    set box [$iterm getBBox]
  }
  list [lsort -unique $layers] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc centre {shape} {
  lassign $shape layers x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# Segments of a routed net as {layer x0 y0 x1 y1}, vias of zero length
proc segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] is not routed"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set points {}
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $op \
      $::odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set last ""
      } \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set from [$decoder getJunctionValue]
        if {![dict exists $points $from]} {
          error "net [$net getName] branches from an unknown point"
        }
        lassign [dict get $points $from] - x y
        set last [list $x $y]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$last ne ""} {
          lappend shapes [list $layer {*}$last {*}$point]
        }
        set last $point
        dict set points [$decoder getJunctionId] [list $layer {*}$point]
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        if {$op == $::odb::dbWireDecoder_VIA} {
          set via [[$decoder getVia] getTechVia]
          if {$via eq "NULL"} {
            error "net [$net getName] has a generated via that is not handled"
          }
        } else {
          set via [$decoder getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set other [expr {$layer eq $bottom ? $top : $bottom}]
        lappend shapes [list via:$layer:$other {*}$last {*}$last]
        set layer $other
        dict set points [$decoder getJunctionId] [list $layer {*}$last]
      }
  }
  return $shapes
}

# Graph of a net's wires
# A wire may end on the middle of another on the same layer, so every
# segment is split at the points that lie on it.
proc wire_graph {shapes} {
  set nodes {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {[string match via:* $layer]} {
      lassign [split $layer :] - lower upper
      dict set nodes "$lower $x0 $y0" 1
      dict set nodes "$upper $x0 $y0" 1
    } else {
      dict set nodes "$layer $x0 $y0" 1
      dict set nodes "$layer $x1 $y1" 1
    }
  }
  set edges {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {[string match via:* $layer]} {
      lassign [split $layer :] - lower upper
      dict lappend edges "$lower $x0 $y0" [list "$upper $x0 $y0" 0]
      dict lappend edges "$upper $x0 $y0" [list "$lower $x0 $y0" 0]
      continue
    }
    set on {}
    dict for {node -} $nodes {
      lassign $node node_layer x y
      if {$node_layer eq $layer && $x >= min($x0, $x1) && $x <= max($x0, $x1)
          && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
      }
    }
    set on [lsort -integer -index 0 [lsort -unique $on]]
    foreach first [lrange $on 0 end-1] second [lrange $on 1 end] {
      set length [expr {[lindex $second 0] - [lindex $first 0]}]
      dict lappend edges [lindex $first 1] [list [lindex $second 1] $length]
      dict lappend edges [lindex $second 1] [list [lindex $first 1] $length]
    }
  }
  list $nodes $edges
}

# Nodes of the graph on a terminal's shapes
proc nodes_on {nodes shape} {
  lassign $shape layers x0 y0 x1 y1
  set found {}
  dict for {node -} $nodes {
    lassign $node layer x y
    if {$layer in $layers && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend found $node
    }
  }
  return $found
}

# Shortest wire between two sets of nodes, with the length on each layer
proc shortest {edges sources targets} {
  set distance {}
  set previous {}
  foreach node $sources {
    dict set distance $node 0
  }
  set open $sources
  set done {}
  while {[llength $open]} {
    set best [lindex $open 0]
    foreach node $open {
      if {[dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    if {$best in $targets} {
      set layers {}
      set node $best
      while {[dict exists $previous $node]} {
        lassign [dict get $previous $node] before length
        dict incr layers [lindex $node 0] $length
        set node $before
      }
      return [list [dict get $distance $best] $layers]
    }
    if {![dict exists $edges $best]} {
      continue
    }
    foreach edge [dict get $edges $best] {
      lassign $edge node length
      set total [expr {[dict get $distance $best] + $length}]
      if {[dict exists $done $node]} {
        continue
      }
      if {![dict exists $distance $node] || $total < [dict get $distance $node]} {
        if {![dict exists $distance $node]} {
          lappend open $node
        }
        dict set distance $node $total
        dict set previous $node [list $best $length]
      }
    }
  }
  return ""
}

# Measure each net from its driver to its load
set records {}
set handle [open $::env(WIRES_NETS)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $lines {
  lassign [split $line "\t"] net_name driver load
  set net [find Net $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name in [file tail $::env(WIRES_DEF)]"
  }
  if {[catch {
    set from [terminal $driver]
    set to [terminal $load]
    set shapes [segments $net]
    lassign [wire_graph $shapes] nodes edges
    set sources [nodes_on $nodes $from]
    set targets [nodes_on $nodes $to]
  } message]} {
    fail $message
  }
  if {![llength $sources] || ![llength $targets]} {
    fail "the wire of $net_name does not reach [expr {[llength $sources] ? $load : $driver}]"
  }
  set path [shortest $edges $sources $targets]
  if {$path eq ""} {
    fail "the wire of $net_name does not join $driver to $load"
  }
  lassign $path length layers
  set total 0
  foreach shape $shapes {
    lassign $shape - x0 y0 x1 y1
    incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  lassign [centre $from] fx fy
  lassign [centre $to] tx ty
  set layer_lengths [lmap {layer value} $layers {
    expr {$value ? [list $layer [format %.1f [expr {double($value) / $micron}]]] : [continue]}
  }]
  set layer_lengths [concat {*}$layer_lengths]
  puts [format "wires: %s from %s to %s, %.1f um of %.1f um, driver at (%.1f, %.1f), load at (%.1f, %.1f)" \
    $net_name $driver $load [expr {double($length) / $micron}] [expr {double($total) / $micron}] \
    [expr {double($fx) / $micron}] [expr {double($fy) / $micron}] \
    [expr {double($tx) / $micron}] [expr {double($ty) / $micron}]]
  lappend records [json_object net [json_string $net_name] driver [json_string $driver] \
    load [json_string $load] path [format %.2f [expr {double($length) / $micron}]] \
    total [format %.2f [expr {double($total) / $micron}]] \
    driver_x [format %.2f [expr {double($fx) / $micron}]] driver_y [format %.2f [expr {double($fy) / $micron}]] \
    load_x [format %.2f [expr {double($tx) / $micron}]] load_y [format %.2f [expr {double($ty) / $micron}]] \
    layers [json_object {*}$layer_lengths]]
}

set handle [open $::env(WIRES_RECORD) w]
puts $handle [json_array {*}$records]
close $handle
puts "wires: [llength $records] nets in $::env(WIRES_RECORD)"
puts "wires: PASS"
exit 0
