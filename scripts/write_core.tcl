# Core box of a stage

read_db $::env(CORE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set values {}
foreach value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  lappend values [format %.3f [expr {double($value) / $micron}]]
}
set handle [open $::env(CORE_OUT) w]
puts $handle "{\"core_um\": \[[join $values {, }]\]}"
close $handle
puts "core of $::env(CORE_DB): $values um"
