# The global route of the whole design, shared by the global-route stage and
# the repair stage's route session

# Layer adjustments
# More is held back on met1 and met2 than the stock 0.2, for pin access, and
# less on met3 and met4, which carry the long runs between the spine and the
# SRAM faces.
# Congestion is allowed so that the map is written, and the route then stops
# on any overflow, with the database written for the congestion map.
proc complete_global_route {congestion overflow_odb} {
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
  global_route -congestion_iterations 30 -congestion_report_file $congestion -allow_congestion -verbose
  if {[file exists $congestion] && [file size $congestion] > 0} {
    write_db $overflow_odb
    error "global route: overflow, see $congestion and [file tail $overflow_odb]"
  }
}
