# Rodriguesa-CNS partition constraints
# The mode file sets mode to func, shift, bist or flow before it sources this file.

source /opt/signoff/sdc.tcl

if {![info exists mode] || $mode ni {func shift bist flow}} {
    error "cns_part.sdc: source it from a mode file that sets mode to func, shift, bist or flow"
}

# Clock
if {$mode eq "shift"} {
    create_clock -name clk -period 50.0 [get_ports clk]
} else {
    create_clock -name clk -period 7.518 [get_ports clk]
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
# Both sides of the boundary are registered. The top's share of a period (4.0 ns) covers its
# register and up to 1.5 mm of repeated wire; the partition keeps 3.3 ns for its own side.
set outside [at_mean_arrival clk]
set boundary_inputs [get_ports {rst_n smp_* med_* cfg_* bist_en bist_men bist_wen bist_port bist_addr* bist_inv bist_chk bist_clr}]
set boundary_outputs [get_ports {out_* stat_* bist_fail*}]
set_input_delay {*}$outside -max 4.0 $boundary_inputs
set_input_delay {*}$outside -min 0.0 $boundary_inputs
set_output_delay {*}$outside -max 4.0 $boundary_outputs
set_output_delay {*}$outside -min 0.0 $boundary_outputs

# Scan ports
# Outside shift mode scan_in is timed like the other boundary inputs. In func and bist
# scan_out carries the last flops' state, which nothing reads then; the flow and the
# timing models time it with the boundary budget.
if {$mode eq "shift"} {
    set scan_budget 10.0
} else {
    set scan_budget 4.0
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
