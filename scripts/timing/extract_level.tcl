# Level extraction

# Read the routed level
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets in [file tail $::env(EXTRACT_DEF)]"

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
