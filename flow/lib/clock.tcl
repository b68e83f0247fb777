# Planned clock skew of the memory macros

# Take the macros' clock pins off their clock net, so that the tree balances
# the registers alone, and return them as {instance pin} pairs
proc detach_macro_clocks {master} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
      }
    }
  }
  puts "detached [llength $pins] macro clock pins of $master"
  return $pins
}

# Mean clock arrival at the registers that talk to a macro, in ns, or with
# dout set, at the registers that its read data reaches
proc macro_register_latency {inst_name {dout 0}} {
  set name [regsub -all {\\(.)} $inst_name {\1}]
  set cell [get_cells $name]
  set registers [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells]
  if {!$dout} {
    lappend registers {*}[get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells]
  }
  set sum 0.0
  set count 0
  foreach register $registers {
    if {[get_full_name $register] in [list $name ""]} {
      continue
    }
    foreach pin [get_pins -quiet [get_full_name $register]/CLK] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Hang the macro clock pins on a branch of their own from the clock port,
# with a buffer at each macro, and time the branch against the register tree
# so that the macros are clocked skew ns ahead of their registers. With a
# repeat distance in um, the branch starts with a buffer at the port and runs
# through a repeater every repeat um or less to one at the middle of the
# macros; with none, that middle buffer hangs on the port's own net.
proc build_macro_clock_branch {clock_port pins skew buffer delay_cell {repeat 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  set port [$block findBTerm $clock_port]
  set root [$port getNet]
  set tree_roots {}
  foreach iterm [$root getITerms] {
    lappend tree_roots [regsub -all {\\(.)} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {\1}]
  }

  # One buffer at each macro
  set by_macro {}
  foreach pair $pins {
    dict lappend by_macro [lindex $pair 0] [lindex $pair 1]
  }
  set master [$db findMaster $buffer]
  set leaves {}
  set sum_x 0
  set sum_y 0
  set branches 0
  dict for {inst_name pin_names} $by_macro {
    set inst [$block findInst $inst_name]
    set index [incr branches]
    set leaf [odb::dbInst_create $block $master macro_clock_buffer_$index]
    set leaf_net [odb::dbNet_create $block macro_clock_$index]
    [$leaf findITerm X] connect $leaf_net
    set x 0
    set y 0
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      $iterm connect $leaf_net
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $pin_names]}]
    set y [expr {$y / [llength $pin_names]}]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    lappend leaves $leaf
    incr sum_x $x
    incr sum_y $y
  }

  # Trunk from the port to the middle of the macros, first along x, then y
  set port_box [$port getBBox]
  set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set end_x [expr {$sum_x / $branches}]
  set end_y [expr {$sum_y / $branches}]
  set span_x [expr {$end_x - $start_x}]
  set span_y [expr {$end_y - $start_y}]
  set length [expr {abs($span_x) + abs($span_y)}]
  set stages [expr {$repeat > 0 ? max(1, int(ceil(double($length) / ($repeat * $micron)))) : 0}]
  set input $root
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set name [expr {$stage == 0 ? "macro_clock_trunk_buffer" : "macro_clock_repeater_$stage"}]
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [expr {$stage == 0 ? "macro_clock_trunk" : "macro_clock_trunk_$stage"}]]
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $net
    set along [expr {$stages ? double($length) * $stage / $stages : $length}]
    if {$along <= abs($span_x)} {
      set x [expr {$start_x + round(($span_x < 0 ? -1 : 1) * $along)}]
      set y $start_y
    } else {
      set x $end_x
      set y [expr {$start_y + round(($span_y < 0 ? -1 : 1) * ($along - abs($span_x)))}]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set input $net
  }
  foreach leaf $leaves {
    [$leaf findITerm A] connect $input
  }
  puts [format "macro clock branch: %d trunk stages over %.0f um to %d macro buffers" [expr {$stages + 1}] \
    [expr {double($length) / $micron}] $branches]
  global_connect
  detailed_placement
  estimate_parasitics -placement

  # Delay the register tree or the macro branch until every macro leads its
  # registers by skew, within a delay cell's step
  set trunk_input macro_clock_trunk_buffer/A
  set step 0
  while {1} {
    set least 1e9
    set most -1e9
    dict for {inst_name pin_names} $by_macro {
      set pin [get_pins "[regsub -all {\\(.)} $inst_name {\1}]/[lindex $pin_names 0]"]
      set lead [expr {[macro_register_latency $inst_name] - [get_property $pin arrival_max_rise]}]
      set least [expr {min($least, $lead)}]
      set most [expr {max($most, $lead)}]
    }
    puts [format "macro clock lead: %.3f to %.3f ns after %d delay cells" $least $most $step]
    if {$step >= 10 || ($least >= $skew - 0.05 && $most <= $skew + 0.2)} {
      break
    }
    incr step
    if {$least < $skew - 0.05} {
      insert_buffer -buffer_cell $delay_cell -load_pins $tree_roots \
        -buffer_name clock_delay_$step -net_name clock_delay_$step -load_pins_on_diff_nets
      set tree_roots [list "[get_full_name [get_cells clock_delay_$step*]]/A"]
    } else {
      insert_buffer -buffer_cell $delay_cell -load_pins $trunk_input \
        -buffer_name macro_clock_delay_buffer_$step -net_name macro_clock_delay_$step
      set trunk_input "[get_full_name [get_cells macro_clock_delay_buffer_$step*]]/A"
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

# Write each macro's late clock arrival against its registers' and against
# its read data registers'
proc report_macro_skew {master {stage ""}} {
  set file $::env(FLOW_OUT)/reports/macro_clock_skew[expr {$stage eq "" ? "" : "_$stage"}].txt
  set handle [open $file w]
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    set name [get_full_name $cell]
    set macro [get_property [lindex [get_pins $name/*CLK] 0] arrival_max_rise]
    set registers [macro_register_latency $name]
    set dout [macro_register_latency $name 1]
    set line [format "%s: macro clock %.3f ns, its registers %.3f ns, lead %.3f ns, read data registers %.3f ns, lead %.3f ns" \
      $name $macro $registers [expr {$registers - $macro}] $dout [expr {$dout - $macro}]]
    puts $line
    puts $handle $line
  }
  close $handle
}

# Least and largest lead of the macros of master over their registers
proc macro_lead_range {master} {
  set least 1e9
  set most -1e9
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    set name [get_full_name $cell]
    set clock [get_property [lindex [get_pins $name/*CLK] 0] arrival_max_rise]
    set lead [expr {[macro_register_latency $name] - $clock}]
    set least [expr {min($least, $lead)}]
    set most [expr {max($most, $lead)}]
  }
  return [list $least $most]
}

# Trim a macro clock branch on the wires at hand
# The clock stage balances the branch on placement estimates, which read a
# long trunk's wire differently from the extracted routes, so the lead that
# reaches sign-off can sit far from the one built. This trims it on the
# routed database. Each step tries every delay cell at the head of the trunk
# one step up and down ladder, slowest last, and keeps the swap that brings
# the middle of the macros' leads nearest to the middle of low and high.
# When no swap helps and the lead is still above the window, it tries one
# more cell of the ladder's second kind and keeps it only if it helps. A
# lead below the window can only rise by a swap. It returns the changed and
# added cells.
proc trim_macro_lead {master low high ladder {steps 12}} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set target [expr {($low + $high) / 2}]
  set changed {}
  for {set step 0} {$step < $steps} {incr step} {
    # Measure the lead and list the trunk's delay cells
    lassign [macro_lead_range $master] least most
    set distance [expr {abs(($least + $most) / 2 - $target)}]
    set delays [lsort [lmap inst [$block getInsts] {
      expr {[string match macro_clock_delay_buffer_* [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    set cells [lmap name $delays {[[$block findInst $name] getMaster] getName}]
    puts [format "macro lead trim: %s leads by %.3f to %.3f ns, trunk delay cells %s" $master $least $most \
      [join $cells {, }]]
    if {$least >= $low && $most <= $high} {
      break
    }

    # Try each swap one step along the ladder
    set best {}
    foreach name $delays cell $cells {
      set level [lsearch $ladder $cell]
      foreach move {-1 1} {
        set other [lindex $ladder [expr {$level + $move}]]
        if {$level < 0 || $other eq ""} {
          continue
        }
        replace_cell [get_cells $name] $other
        lassign [macro_lead_range $master] trial_least trial_most
        replace_cell [get_cells $name] $cell
        set trial [expr {abs(($trial_least + $trial_most) / 2 - $target)}]
        if {$trial < $distance - 0.01 && ($best eq "" || $trial < [lindex $best 0])} {
          set best [list $trial $name $other]
        }
      }
    }

    # Keep the best swap
    if {$best ne ""} {
      replace_cell [get_cells [lindex $best 1]] [lindex $best 2]
      lappend changed [lindex $best 1]
      continue
    }
    if {$most <= $high} {
      puts "macro lead trim: no swap brings the lead nearer, left as it is"
      break
    }

    # Try one more delay cell at the head of the trunk, and take it out again unless it helps
    set head {}
    foreach iterm [$root getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[string match macro_clock_delay_buffer_* $inst_name] || $inst_name eq "macro_clock_trunk_buffer"} {
        set head $inst_name/A
      }
    }
    set name macro_clock_delay_buffer_trim_[expr {[llength $delays] + 1}]
    set name [get_full_name [insert_buffer -buffer_cell [lindex $ladder 1] -load_pins $head \
      -buffer_name $name -net_name ${name}_net]]
    lassign [macro_lead_range $master] trial_least trial_most
    if {abs(($trial_least + $trial_most) / 2 - $target) < $distance - 0.01} {
      lappend changed $name
      continue
    }
    set added [$block findInst $name]
    set added_net [[$added findITerm X] getNet]
    foreach iterm [$added_net getITerms] {
      if {[[$iterm getInst] getName] ne $name} {
        $iterm disconnect
        $iterm connect $root
      }
    }
    odb::dbInst_destroy $added
    odb::dbNet_destroy $added_net
    puts [format "macro lead trim: one more delay cell would lead by %.3f to %.3f ns, left out" $trial_least $trial_most]
    break
  }
  return [lsort -unique $changed]
}
