# Utilization of the final layout against the floorplan's limits

set odb $::env(ODB)
set limit [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 0.68}]
if {![file exists $odb]} {
  error "utilization: $odb not found"
}

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc area {box} {
  global dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# Areas
set core [area [$block getCoreArea]]
set macros 0.0
set cells 0.0
set fill 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
  } elseif {[$master isFiller]} {
    set fill [expr {$fill + $size}]
  } else {
    set cells [expr {$cells + $size}]
    incr count
  }
}
if {$count == 0 || $core <= 0.0} {
  error "utilization: no standard cells or no core in $odb"
}

# The cell-free camera band and the SRAM halos are not free area
set blocked 0.0
foreach blockage [$block getBlockages] {
  set blocked [expr {$blocked + [area [$blockage getBBox]]}]
}
set free [expr {$core - $macros - $blocked}]
set density [expr {$cells / $free}]
set total [expr {($cells + $macros) / $core}]

puts [format "utilization: core %.0f um2, SRAMs %.0f um2, blockages %.0f um2, free %.0f um2" $core $macros $blocked $free]
puts [format "utilization: %d cells %.0f um2, filler %.0f um2" $count $cells $fill]
puts [format "utilization: cells %.1f%% of the free area" [expr {100.0 * $density}]]
puts [format "utilization: cells and SRAMs %.1f%% of the core (limit %.1f%%)" [expr {100.0 * $total}] [expr {100.0 * $limit}]]
if {$total > $limit} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
