# Engineering change 1: gates and routing on a scratch copy

# The router also moves wires of nets that a change does not touch, and
# fixed wires do not stop it. So this session works on a copy of release
# 1.1's final DEF in which every untouched net's wiring is turned into
# special wiring, which the router may not move, and routes the touched nets
# alone, on Metal2 to Metal4 with the cells' Metal1 pins. Only the touched
# nets' entries are taken from its DEF into the final layout.

set eco_out $::env(ECO_OUT)
file mkdir $eco_out/reports

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Make the gate-level change
source $::env(ECO_CHANGE)
set touched [eco_touched_nets]
set handle [open $eco_out/touched_nets.txt w]
puts $handle [join $touched \n]
close $handle
set handle [open $eco_out/reports/change.txt w]
puts $handle [join $::eco_log \n]
close $handle
puts "eco: [llength $touched] nets touched"

# Check that no touched net has wiring above Metal4 today
set allowed {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [lmap layer [list [$via getBottomLayer] [$via getTopLayer]] {$layer getName}]
    } else {
      set layers [[$shape getTechLayer] getName]
    }
    foreach layer $layers {
      if {$layer ni $allowed} {
        error "eco: touched net $name has wiring on $layer, which must not change"
      }
    }
  }
}

# Hold every other net: its wires become special wires in place
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[dict exists $::eco_touched [$net getName]]} {
    odb::dbWire_destroy $wire
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held as special wiring"

# Route the touched nets on Metal2 to Metal4
set_routing_layers -signal Metal2-Metal4
global_route -verbose -congestion_report_file $eco_out/reports/eco_congestion.rpt
detailed_route -output_drc $eco_out/reports/eco_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal4 -verbose 1

# Antennas on the new wiring
check_antennas -report_file $eco_out/reports/eco_antenna.rpt

# Drop the held wiring again, which DEF cannot carry as special wiring (the
# router's patches are narrower than a special wire may be), and write the
# touched nets' routing
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $eco_out/routed_scratch.def
