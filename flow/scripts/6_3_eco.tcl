# Repair on the routed database with extracted parasitics, then reroute the
# nets that changed

source flow/scripts/setup.tcl
source flow/scripts/antenna.tcl
source flow/scripts/clock_report.tcl
set ::clock_tree_built 1
load_stage $build/6_2_detailed_route.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set reports $build/reports
set eco $build/eco
file mkdir $reports $eco

# Parasitics, extracted in a session of their own
foreach corner {slow fast} {
  read_spef -corner $corner $eco/$corner.spef
}
puts "eco: before repair"
report_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Snapshot
proc placement_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before [placement_state]
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair
# The scan enable and test mode are lifted as in the earlier repairs, so that
# shift paths keep their hold margin.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalization
# Cells that repair left alone are locked, so that only new and resized cells
# move. Tie cells stay free, since their padding can only be kept by moving
# them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed nets
# A net whose pins changed, or whose cells moved or changed master, loses its
# wires and is routed again.
set after [placement_state]
set moved {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    dict set moved $name 1
  }
}
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: [dict size $moved] cells new, resized or moved, $changed nets to reroute"

# Reroute
# The changed nets are routed first with the rest in place. On R05 that
# stopped on reset pins of untouched flops without an access point (DRT-1231),
# and once those nets were cleared it stayed at 3,375 violations. Where the
# short route fails or leaves violations, every signal wire is removed and
# the design is routed again from its guides.
proc drc_count {report} {
  if {![file exists $report]} {
    return -1
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

proc route_changed {report args} {
  file delete $report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 20 {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed && ![regexp {DRT-1231} $log]} {
    error $message
  }
  if {!$failed && [drc_count $report] == 0} {
    return 0
  }
  puts "eco: the short route [expr {$failed ? "stopped (DRT-1231)" : "left [drc_count $report] violations"}], every signal net is routed again"
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file delete $report
  detailed_route -output_drc $report {*}$args
  return [drc_count $report]
}

global_route -end_incremental -congestion_report_file $reports/6_3_congestion.rpt
set violations [route_changed $reports/6_3_route_drc.rpt -verbose 1]
if {$violations == 0 && [check_antennas -report_file $reports/6_3_antennas.rpt]} {
  antenna_repair 3
  set violations [route_changed $reports/6_3_route_drc.rpt -verbose 1]
  check_antennas -report_file $reports/6_3_antennas.rpt
}

# Result
# A repaired database that does not route clean is not used: the detailed
# route's database goes on unrepaired, and its slew misses show at sign-off.
# A missing report counts as a failed route (-1).
# In R06 the full route after repair stayed at 983 violations (shorts on met1
# and met2, most at the mouths of the camera band).
if {$violations != 0} {
  puts "eco: FAIL $violations routing violations remain after repair (see $reports/6_3_route_drc.rpt); 6_2_detailed_route.odb is kept unrepaired"
  file copy -force $build/6_2_detailed_route.odb $build/6_3_eco.odb
  exit 0
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
global_connect
write_db $build/6_3_eco.odb
