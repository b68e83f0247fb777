# Extraction of a routed stage

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Nominal model of the kit's rules, with the cut resistances of the technology LEF
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
