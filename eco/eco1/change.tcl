# Engineering change 1 in gates

# The three status counters of config_regs saturate at 63. The change is
# made from spare gates of the clusters beside the counters, in an exact
# form that needs no adder:
#  - frames dropped gains at most one a cycle, so its increment is gated
#    with "not all ones";
#  - writes dropped and downlink errors gain at most 4 and 2, so a count
#    passes 63 exactly when the old bit 5 is set and the sum's bit 5 is
#    clear. That overflow is ORed into the sum's bits 0 to 4, and bit 5
#    becomes the sum's bit 5 OR the old bit 5, which is the same function.
# An OR is a NOR and an inverter, or a mux with its 1 input tied high. A
# NOR2 is also an AOI21 with A2 tied high or an OAI21 with B1 tied high,
# and an inverter is a NAND2 with B tied high.

source $::env(FLOW_ROOT)/scripts/eco/spare_edit.tcl

proc counter_flop {name bit} {
  return "u_config_regs/${name}\[$bit\]\$_DFF_PP0_"
}

# Old counter bits (Q) and the sums that reach the flip-flops today (D)
foreach counter {frames_dropped writes_dropped downlink_errors} {
  for {set bit 0} {$bit < 6} {incr bit} {
    set q($counter,$bit) [eco_pin_net [counter_flop $counter $bit] Q]
    set sum($counter,$bit) [eco_pin_net [counter_flop $counter $bit] D]
  }
}

# Frames dropped: gate the increment with "not all ones". It has over 5 ns
# of setup slack, so it takes the cluster furthest from its flip-flops, c13.
set cluster spare_c13
set n01 [eco_gate $cluster nand2_2 5 [list A $q(frames_dropped,0) B $q(frames_dropped,1)] eco1_frames_n01 "NAND of bits 0 and 1"]
set n23 [eco_gate $cluster nand2_2 6 [list A $q(frames_dropped,2) B $q(frames_dropped,3)] eco1_frames_n23 "NAND of bits 2 and 3"]
set n45 [eco_gate $cluster o21ai_1 10 [list A1 $q(frames_dropped,4) A2 0 B1 $q(frames_dropped,5)] eco1_frames_n45 "NAND of bits 4 and 5"]
set a03 [eco_gate $cluster nor2_2 7 [list A $n01 B $n23] eco1_frames_a03 "bits 0 to 3 all set"]
set a45 [eco_gate $cluster inv_2 1 [list A $n45] eco1_frames_a45 "bits 4 and 5 set"]
set drop [eco_pin_net u_output_buffer/frame_drop\$_DFF_PP0_ Q]

# The adder's inputs on the drop pulse are its loads whose fan-out reaches
# frames_dropped alone
set counter_registers {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend counter_registers [[eco_inst [counter_flop frames_dropped $bit]] getName]
}
set adder_inputs {}
foreach iterm [$drop getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] findITerm CLK] ne "NULL"} {
    continue
  }
  set reached {}
  foreach out [[$iterm getInst] getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      lappend reached {*}[eco_fanout_registers [$out getNet]]
    }
  }
  if {[llength $reached] && [llength [lmap name $reached {if {$name in $counter_registers} continue; set name}]] == 0} {
    lappend adder_inputs $iterm
  }
}
if {[llength $adder_inputs] != 2} {
  error "eco: [llength $adder_inputs] adder inputs of frames_dropped found on the drop pulse, 2 expected"
}

set no_drop [eco_gate $cluster inv_2 2 [list A $drop] eco1_frames_no_drop "no frame dropped"]
set gated [eco_gate $cluster a21oi_2 9 [list A1 $a03 A2 $a45 B1 $no_drop] eco1_frames_increment "frame dropped and count below 63"]

# Move the adder's inputs from the drop pulse to the gated increment
foreach iterm $adder_inputs {
  eco_note "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from the drop pulse to the gated increment"
  eco_connect $iterm $gated
}

# Saturate a counter that gains up to four a cycle. The overflow goes to
# the cluster given; each bit's OR goes to the cluster and gates listed for
# it, and the bit's flip-flop moves from the sum to the OR's output.
proc saturate_counter {counter overflow_cluster gates} {
  upvar #0 q q sum sum
  set tag eco1_[lindex [split $counter _] 0]

  # Overflow: old bit 5 set and the sum's bit 5 clear. A buffer of the
  # same cluster drives it to the bits in other clusters.
  set old5_n [eco_gate $overflow_cluster inv_2 [dict get $gates overflow_inv] [list A $q($counter,5)] \
    ${tag}_old5_n "old bit 5 inverted"]
  set overflow [eco_gate $overflow_cluster nor2_2 [dict get $gates overflow_nor] [list A $old5_n B $sum($counter,5)] \
    ${tag}_overflow "the count passes 63"]
  set far_overflow [eco_gate $overflow_cluster buf_2 [dict get $gates overflow_buf] [list A $overflow] \
    ${tag}_overflow_far "the overflow for other clusters"]

  # Each bit: the sum OR the overflow, and bit 5 the sum OR the old bit 5
  for {set bit 0} {$bit < 6} {incr bit} {
    lassign [dict get $gates $bit] cluster form first second
    set term [expr {$bit == 5 ? $q($counter,5) : $cluster eq $overflow_cluster ? $overflow : $far_overflow}]
    set what [expr {$bit == 5 ? "old bit 5" : "the overflow"}]
    set bit_sum $sum($counter,$bit)
    if {$form eq "mux"} {
      set d_net [eco_gate $cluster mux2_2 11 [list A0 $bit_sum A1 1 S $term] ${tag}_d$bit "sum bit $bit OR $what"]
    } else {
      lassign $first cell index
      switch -- $cell {
        nor2_2 {set pins [list A $bit_sum B $term]}
        a21oi_2 {set pins [list A1 $bit_sum A2 1 B1 $term]}
        o21ai_1 {set pins [list A1 $bit_sum A2 $term B1 1]}
      }
      set nor [eco_gate $cluster $cell $index $pins ${tag}_nor$bit "NOR of sum bit $bit and $what"]
      lassign $second cell index
      switch -- $cell {
        inv_2 {set pins [list A $nor]}
        nand2_2 {set pins [list A $nor B 1]}
      }
      set d_net [eco_gate $cluster $cell $index $pins ${tag}_d$bit "inverts the NOR"]
    }
    eco_connect [[eco_inst [counter_flop $counter $bit]] findITerm D] $d_net
  }
}

# Downlink errors, the counter with the least slack (1.9 ns): overflow and
# bits 2 to 5 in c14 among its flip-flops, bit 1 in c13 and bit 0 in c28
# beside its flip-flop
saturate_counter downlink_errors spare_c14 {
  overflow_inv 1 overflow_nor 7 overflow_buf 3
  5 {spare_c14 nor {nor2_2 8} {inv_2 2}}
  4 {spare_c14 mux}
  3 {spare_c14 nor {a21oi_2 9} {nand2_2 5}}
  2 {spare_c14 nor {o21ai_1 10} {nand2_2 6}}
  1 {spare_c13 mux}
  0 {spare_c28 mux}
}

# Writes dropped (2.9 ns): overflow and bits 2 to 5 in c15 east of its
# flip-flops, bits 0 and 1 in c30 below theirs
saturate_counter writes_dropped spare_c15 {
  overflow_inv 1 overflow_nor 7 overflow_buf 3
  5 {spare_c15 nor {nor2_2 8} {inv_2 2}}
  4 {spare_c15 mux}
  3 {spare_c15 nor {a21oi_2 9} {nand2_2 5}}
  2 {spare_c15 nor {o21ai_1 10} {nand2_2 6}}
  1 {spare_c30 nor {nor2_2 7} {inv_2 1}}
  0 {spare_c30 mux}
}
