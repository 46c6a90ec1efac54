# Complete route of a repair round, in a session of its own
#
# The repair stage (6_3_eco.tcl) writes its repaired database before its
# incremental route and hands it here when that route stalls. Every signal
# and clock wire is taken off, and the design is routed again from the global
# route, as the detailed-route stage does, with the round's antenna rounds
# after it. The next round's extraction sees the new wires, so its repair
# covers what this route changed.

source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/eco_route.tcl
source flow/scripts/global_route.tcl
set eco $::env(ECO_DIR)
set eco_round [file tail $eco]
set reports $build/reports
file mkdir $reports
file delete $eco/6_3_routed.odb
load_tree_stage $eco/6_3_repaired.odb

set start [clock milliseconds]
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: wires of $removed nets removed for the complete route"
complete_global_route $reports/6_3_${eco_round}_complete_congestion.rpt $eco/6_3_complete_overflow.odb
lap "global route" $start

set start [clock milliseconds]
eco_route $reports/6_3_${eco_round}_route_drc.rpt
lap "detailed route" $start

set start [clock milliseconds]
eco_antennas
lap antennas $start

# Fill comes in the finishing stage.
global_connect
write_db $eco/6_3_routed.odb
