# Scan chain stitching

# The block's script sets scan_chains, a list of {clock scan_in scan_out}, and
# sync_first_stage, a pattern for the first register of each synchronizer.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band_height [expr {20 * $micron}]

# Find a port's net, making one for a port that nothing reads yet
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Order registers along a snake of horizontal bands
proc scan_snake {instances band_height} {
  set keyed {}
  foreach inst $instances {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set band [expr {(([$box yMin] + [$box yMax]) / 2) / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Turn an ordered list of registers into units that keep each synchronizer's
# first stage directly ahead of its second, so the first stage feeds nothing
# else and never ends a chain.
proc scan_units {block instances pattern} {
  set seconds {}
  foreach inst $instances {
    set name [$inst getName]
    if {[string match $pattern $name]} {
      regsub {stage1} $name {stage2} partner
      set second [$block findInst $partner]
      if {$second ne "NULL" && [lsearch -exact $instances $second] >= 0} {
        dict set seconds $name $second
      }
    }
  }
  set skip [dict values $seconds]
  set units {}
  foreach inst $instances {
    if {[lsearch -exact $skip $inst] >= 0} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
      lappend units [list $inst [dict get $seconds $name]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Cut a list of units into pieces of nearly equal register counts
proc scan_split {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set pieces {}
  set piece {}
  set filled 0
  set index 1
  foreach unit $units {
    lappend piece {*}$unit
    incr filled [llength $unit]
    if {$index < $count && $filled >= $index * $total / double($count)} {
      lappend pieces $piece
      set piece {}
      incr index
    }
  }
  lappend pieces $piece
  while {[llength $pieces] < $count} {
    lappend pieces {}
  }
  return $pieces
}

# Registers of each clock, rising edge first
set scan_clocks {}
foreach chain $scan_chains {
  dict lappend scan_clocks [lindex $chain 0] $chain
}
set chained 0
set report [open $::env(FLOW_OUT)/reports/scan_chains.txt w]
set order_file [open $::env(FLOW_OUT)/scan_chains.tsv w]
puts $order_file "chain\tposition\tregister"
dict for {clock chains} $scan_clocks {
  set pieces {}
  foreach edge {-rise_clock -fall_clock} {
    set registers {}
    foreach cell [all_registers -cells $edge $clock] {
      set inst [$block findInst [get_full_name $cell]]
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend registers $inst
      }
    }
    set units [scan_units $block [scan_snake $registers $band_height] $sync_first_stage]
    lappend pieces [scan_split $units [llength $chains]]
  }

  foreach chain $chains rising [lindex $pieces 0] falling [lindex $pieces 1] {
    lassign $chain clock scan_in scan_out
    set members [concat $rising $falling]
    if {[llength $members] == 0} {
      error "scan chain $scan_in has no registers of clock $clock"
    }
    if {[llength $members] > 1 && [string match $sync_first_stage [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    # Join each register's scan input to the output of the one before
    set previous [scan_port_net $block $scan_in]
    set length 0
    set position 0
    set last_box ""
    foreach inst $members {
      set data [$inst findITerm SCD]
      if {[$data getNet] ne "NULL"} {
        $data disconnect
      }
      $data connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
      set box [$inst getBBox]
      if {$last_box ne ""} {
        incr length [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
      }
      set last_box $box
      puts $order_file "$scan_in\t[incr position]\t[regsub -all {\\(.)} [$inst getName] {\1}]"
    }

    # Move the scan output port from its tie cell to the last register
    set port [$block findBTerm $scan_out]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $tied
      }
    }

    set summary [format "scan chain %s to %s, clock %s: %d registers (%d on the falling edge), %.0f um" \
      $scan_in $scan_out $clock [llength $members] [llength $falling] [expr {double($length) / $micron}]]
    puts $summary
    puts $report $summary
    incr chained [llength $members]
  }
}
close $order_file

# Every scan register must sit in a chain
set scan_registers 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_registers
  }
}
puts $report "$chained of $scan_registers scan registers in chains"
close $report
puts "scan stitch: $chained of $scan_registers scan registers in chains"
if {$chained != $scan_registers} {
  error "scan registers outside every chain's clock"
}
