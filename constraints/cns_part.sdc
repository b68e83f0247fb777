# Rodriguesa-CNS partition constraints
# The mode file sets mode to func, shift, bist or flow before it sources this file.

source /opt/signoff/sdc.tcl

if {![info exists mode] || $mode ni {func shift bist flow}} {
    error "cns_part.sdc: source it from a mode file that sets mode to func, shift, bist or flow"
}

# Clock
source constraints/core_clock.sdc
if {$mode eq "shift"} {
    create_clock -name clk -period 50.0 [get_ports clk]
} else {
    create_clock -name clk -period $core_period [get_ports clk]
}
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Propagated clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# scan_en is static in each sign-off mode. bist_en is held low in func only: in bist
# it switches at the clock rate with one idle cycle on each side, so it is timed as
# data. The flow and the timing models leave both free, so that hold repair sees the
# shift and BIST paths and the models keep every boundary arc. There scan_en gets the
# boundary budget, so that the scan enable pins are timed.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode in {func bist}} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports bist_en]
}
if {$mode eq "flow"} {
    set_input_delay {*}[at_mean_arrival clk] -max 4.0 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
}

# Slew in the flow
# The slow corner carries 12% more capacitance than the nominal extraction, which
# cost long nets driven by small cells up to 0.35 ns once their slew passed 2 ns, so
# the flow keeps every slew under 1 ns.
if {$mode eq "flow"} {
    set_max_transition 1.0 [current_design]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Boundary budgets
# Both sides of the boundary are registered. Each budget is the top's share of the
# period at the partition pins, from the mean clock arrival at the partition's
# registers, which the top keeps in ns when the period shrinks. The specification
# gives the split and the margin of each side.
set outside [at_mean_arrival clk]
foreach {ports budget} {
    rst_n 3.35
    smp_* 4.3
    med_* 4.95
    cfg_data* 4.35
    {cfg_addr* cfg_target* cfg_valid} 4.45
    {bist_en bist_men bist_wen bist_port bist_addr* bist_inv bist_chk bist_clr} 4.97
} {
    set_input_delay {*}$outside -max $budget [get_ports $ports]
    set_input_delay {*}$outside -min 0.0 [get_ports $ports]
}
foreach {ports budget} {
    out_* 3.0
    stat_* 3.5
    bist_fail* 3.1
} {
    set_output_delay {*}$outside -max $budget [get_ports $ports]
    set_output_delay {*}$outside -min 0.0 [get_ports $ports]
}

# Scan ports
# Outside shift mode scan_in is timed like the other boundary inputs. In func and bist
# scan_out carries the last flops' state, which nothing reads then; the flow and the
# timing models time it with the boundary budget.
if {$mode eq "shift"} {
    set scan_budget 10.0
} else {
    set scan_budget 4.8
}
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
if {$mode eq "flow"} {
    set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
} else {
    set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
}
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
if {$mode in {func bist}} {
    set_false_path -to [get_ports scan_out*]
}
