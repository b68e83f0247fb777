# Partition views for the top

source $::env(FLOW_ROOT)/flow/cns_part/setup.tcl

# The abstract blocks every layer up to TopMetal1 and keeps the signal pins
# and the TopMetal1 supply pins. The timing model comes from the partition
# with its clock tree on estimated wires, so it stands in for the routed
# views.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/cns_part.lef
write_timing_model -library_name cns_part -cell_name cns_part $::env(FLOW_OUT)/cns_part_slow.lib
