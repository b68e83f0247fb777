# Spare-cell edits for metal-only changes

# Every net whose pins change is recorded, so that its wires alone are
# routed again and the rest of the layout is held.
set ::eco_touched [dict create]
set ::eco_log {}

proc eco_note {text} {
  lappend ::eco_log $text
  puts "eco: $text"
}

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] 1
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_pin_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  eco_touch $net
  return $net
}

# Move one pin to another net
proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      return
    }
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# Tie nets of a spare cluster: its tie-low nets and its tie-high net
proc eco_tie_net {cluster level} {
  set block [ord::get_db_block]
  if {$level == 1} {
    set net [$block findNet ${cluster}_tie_high_hi]
  } else {
    set net [$block findNet ${cluster}_tie_1_lo]
  }
  if {$net eq "NULL"} {
    error "eco: cluster $cluster has no tie-$level net"
  }
  return $net
}

# Wire one spare gate of a cluster. Inputs take a net or a constant (0 or 1,
# from the cluster's own tie cells); the output gets a new net of the given
# name. A gate whose output is already connected is not a spare any more.
proc eco_gate {cluster cell index inputs output reason} {
  set inst [eco_inst ${cluster}_${cell}_$index]
  set master [$inst getMaster]
  set output_iterm NULL
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set output_iterm $iterm
    }
  }
  if {$output_iterm eq "NULL" || [$output_iterm getNet] ne "NULL"} {
    error "eco: [$inst getName] is no free spare gate"
  }
  dict for {pin value} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$master getName] has no pin $pin"
    }
    if {$value == 0 && [string match ${cluster}_tie_*_lo [[$iterm getNet] getName]]} {
      continue
    }
    if {$value in {0 1}} {
      set value [eco_tie_net $cluster $value]
    }
    eco_connect $iterm $value
  }
  set net [eco_new_net $output]
  $output_iterm connect $net
  eco_note [format "%s (%s) drives %s: %s" [$inst getName] [$master getName] $output $reason]
  return $net
}

# Registers reached from a net through logic alone
proc eco_fanout_registers {net {depth 12}} {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend found [$inst getName]
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# The touched nets, sorted, and whether any of them is a clock or supply net
proc eco_touched_nets {} {
  set block [ord::get_db_block]
  set names [lsort [dict keys $::eco_touched]]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      error "eco: touched net $name is not a plain signal net"
    }
  }
  return $names
}
