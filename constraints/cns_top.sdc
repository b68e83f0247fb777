# Rodriguesa-CNS top constraints
# The mode file sets mode to func, shift, bist or flow before it sources this file.

source /opt/signoff/sdc.tcl

if {![info exists mode] || $mode ni {func shift bist flow}} {
    error "cns_top.sdc: source it from a mode file that sets mode to func, shift, bist or flow"
}

set adc_ports {0 1 2 3}

# Clocks
source constraints/core_clock.sdc
set crossing_period $core_period
if {$mode eq "shift"} {
    set core_period 50.0
    set adc_period 50.0
} else {
    set adc_period 15.625
}
create_clock -name clk -period $core_period [get_ports clk]
foreach n $adc_ports {
    create_clock -name adc${n}_clk -period $adc_period [get_ports adc${n}_clk]
}
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# test_mode and scan_en are static in each sign-off mode. The BIST enable comes from a
# register of the BIST sequencer and is timed as data in every mode. The flow and the
# timing models leave scan_en free, so that hold repair sees the shift paths, and
# test_mode free, so that the reset bypass of shift mode meets its bound from the ports.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode in {func bist}} {
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode in {func bist}} {
    set_case_analysis 0 [get_ports scan_en]
}
# scan_en has no budget of its own: it changes only while the shift clock is stopped,
# so the flow gives it the whole core period from the port to every scan enable pin.
if {$mode eq "flow"} {
    set_input_delay {*}[at_mean_arrival clk] -max 0.0 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Clock crossings
# Gray pointers, level synchronizers and the TAP handshake need a bounded skew between
# their bits, shorter than the functional core period, so that two successive Gray codes
# launched one core period apart are never in flight at once. The bound stays at the
# functional period in shift mode too. Its 0.666 ns margin covers the spread of the
# launching registers' clocks (the tree is built to 0.2 ns of skew), the capture
# register's setup and 5% derate on the path. Hold across unrelated clocks has no meaning.
set crossing_bound [expr {$crossing_period - 0.666}]
foreach n $adc_ports {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks adc${n}_clk] -to [get_clocks clk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc${n}_clk]
    set_false_path -hold -from [get_clocks adc${n}_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks adc${n}_clk]
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Asynchronous resets
# Each reset asserts at once and is released through a synchronizer, so only a bound applies.
# The bound is the assertion's reach from the pin to every register. It does not follow the
# core period, because the release is timed by the recovery checks behind each synchronizer
# and the shortest reset, 64 ns, covers it.
set reset_ports [get_ports {rst_n adc*_rst_n trst_n}]
set_max_delay 7.0 -from $reset_ports
set_false_path -hold -from $reset_ports

# ADC ports
foreach n $adc_ports {
    set adc_inputs [get_ports [list adc${n}_valid adc${n}_sync adc${n}_data*]]
    set outside [at_mean_arrival adc${n}_clk]
    set_input_delay {*}$outside -max 7.0 $adc_inputs
    set_input_delay {*}$outside -min 0.0 $adc_inputs
}

# Downlink and uplink
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.0 [get_ports {dl_valid dl_data* ul_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {dl_valid dl_data* ul_ready}]
set_output_delay {*}$outside -max 2.6 [get_ports {ul_valid ul_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {ul_valid ul_data*}]

# TAP
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 40.0 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 40.0 [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]

# Scan ports
# Chains 0 to 9 are in the core domain, 10 to 13 in the ADC domains and 14 in the TAP domain.
# Outside shift mode scan_in is timed like the downlink. In func and bist scan_out
# carries the last flops' state, which nothing reads then; the flow and the timing
# models time it like the uplink.
if {$mode eq "shift"} {
    set scan_budget 10.0
} else {
    set scan_budget 3.0
}
if {$mode eq "flow"} {
    set scan_out_budget 2.6
} else {
    set scan_out_budget 10.0
}
set scan_clocks [list clk clk clk clk clk clk clk clk clk clk adc0_clk adc1_clk adc2_clk adc3_clk tck]

# Chains 0 to 7 run from the west edge straight to the partitions' scan_in pins, up to
# 3 mm. The partitions' timing views leave those wires about 1 ns more than the
# partitions' scan_in budget of 4.8 ns does, so repair left them slow and run r36's top
# took 4.808 ns of that budget. The flow gives them 1.0 ns more input delay, so that
# repair buffers them to the budget.
for {set chain 0} {$chain < 15} {incr chain} {
    set outside [at_mean_arrival [lindex $scan_clocks $chain]]
    set feed_margin [expr {$mode eq "flow" && $chain < 8 ? 1.0 : 0.0}]
    set_input_delay {*}$outside -max [expr {$scan_budget + $feed_margin}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $scan_out_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
if {$mode in {func bist}} {
    set_false_path -to [get_ports scan_out*]
}
