# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Each flip-flop of the kit and its scan twin
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing; the clock gates' test inputs should hold it"
}

# Replace each flip-flop by its twin under the same name and nets
set swapped 0
set area_added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_twins [$master getName]]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins [$master getName]]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  incr swapped
  set area_added [expr {$area_added + ([$twin getWidth] - [$master getWidth]) * [$twin getHeight]}]
}

# Count sequential cells that have no twin
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dl[hl])} $master]} {
    puts "no scan twin: [$inst getName] ($master)"
    incr plain
  }
}

set micron [$block getDbUnitsPerMicron]
puts [format "scan swap: %d flip-flops, %.0f um2 added, %d without a twin" \
  $swapped [expr {double($area_added) / $micron / $micron}] $plain]
if {$plain > 0} {
  error "scan swap left flip-flops without a scan twin"
}
