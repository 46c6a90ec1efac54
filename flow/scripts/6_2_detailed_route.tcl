# Detailed route, with one more round where antenna faults remain

source flow/scripts/setup.tcl
source flow/scripts/antenna.tcl
set ::clock_tree_built 1
load_stage $build/6_1_global_route.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set reports $build/reports
file mkdir $reports

# Signals stay on met1 to met4 (set_routing_layers); met5 carries only the grid.
set route_args [list -output_drc $reports/6_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "detailed route: unrouted nets remain"
}
write_db $build/6_2_detailed_route.odb

# Antennas
# The database is written first, so that a failed round leaves the routed one.
if {[check_antennas -report_file $reports/6_2_antennas.rpt]} {
  antenna_repair 3
  detailed_route {*}$route_args
  check_antennas -report_file $reports/6_2_antennas.rpt
  if {![design_is_routed]} {
    error "detailed route: unrouted nets remain after the antenna round"
  }
  write_db $build/6_2_detailed_route.odb
}
