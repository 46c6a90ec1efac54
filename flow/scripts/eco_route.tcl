# Routing of a repair round: the incremental route of its changes, its
# antenna rounds, and the complete route that stands in for the incremental
# one when that stalls. Sourced by the repair stage (6_3_eco.tcl) and by its
# route session (6_3_route.tcl), which read the globals reports and eco_round.

source flow/scripts/antenna.tcl
source flow/scripts/macro_face.tcl

proc lap {part start} {
  puts [format "eco: %s took %.1f min" $part [expr {([clock milliseconds] - $start) / 60000.0}]]
}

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
proc net_pin_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set state [$net getName] [net_pins $net]
    }
  }
  return $state
}

# Legalization
# Cells that repair left alone are locked, so that only new, resized and
# moved cells are legalized. Tie cells stay free, since their padding can
# only be kept by moving them. A net whose pins changed, or whose cells moved
# or changed master, then loses its wires and is routed again.
proc legalize_changes {before nets_before label} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_fd_sc_hd__conb_1"} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [list $master [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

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
  set crossing [clear_boundary_pins]
  puts "eco: [dict size $moved] cells new, resized or moved, $changed nets to reroute, $crossing more for pins across a router window edge ($label)"
  global_route -end_incremental -congestion_report_file $::reports/6_3_${::eco_round}_${label}_congestion.rpt
}

# Pins across a router window edge
# The detailed route stops with DRT-1231 on a routed, unchanged pin whose
# shape crosses an edge of its first-iteration windows (seven gcells from the
# origin) while all its access points lie on one side. Each stalled pin of
# R20, R24 and R28 that R31 could place was a RESET_B bar of sdfrtp ending
# 55 nm across such an edge. The net on such a pin loses its wires before the
# route and is routed from its guides, as in a complete route, which never
# stopped there.
proc clear_boundary_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set step [expr {7 * ([lindex $xs 1] - [lindex $xs 0])}]
  set origin [lindex $xs 0]
  set cleared 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      set points [lmap access [$iterm getPrefAccessPoints] { $access getPoint }]
      if {[llength $points] < 2} {
        continue
      }
      set box [$iterm getBBox]
      set across 0
      foreach {low high axis offset} [list [$box xMin] [$box xMax] 0 $x [$box yMin] [$box yMax] 1 $y] {
        for {set edge [expr {$origin + (($low - $origin) / $step + 1) * $step}]} {$edge <= $high} {incr edge $step} {
          set below [llength [lmap point $points { expr {[lindex $point $axis] + $offset < $edge ? 1 : [continue]} }]]
          if {$below == 0 || $below == [llength $points]} {
            set across 1
          }
        }
      }
      if {$across} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  return $cleared
}

# Detailed route
# The router can still stop on a pin without an access point (DRT-1231). That
# pin's net loses its wires too and the route is run again. A missing DRC
# report counts as a failed route.
proc route_attempt {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    file delete $report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set cleared 0
    foreach {line text} [regexp -all -inline -line {DRT-1231\]?\s*(.*)$} "$log\n$message"] {
      foreach word [regexp -all -inline {[^\s,.:;()]+(?:\.[^\s,.:;()]+)*} $text] {
        set net NULL
        set split [string last / $word]
        if {$split > 0} {
          set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
          if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
            if {$iterm ne "NULL"} {
              set net [$iterm getNet]
            }
          }
        }
        if {$net eq "NULL"} {
          set net [$block findNet $word]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          puts "eco: DRT-1231 on [$net getName], its wires are removed"
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    if {$cleared == 0} {
      error "eco: detailed route failed: $message"
    }
  }
  if {$failed} {
    error "eco: detailed route still stops on DRT-1231 after [expr {$attempt - 1}] attempts"
  }
  if {![file exists $report]} {
    error "eco: detailed route wrote no DRC report ($report)"
  }
  set file [open $report]
  set text [read $file]
  close $file
  return $text
}

# A route that ends with violations lays its new wires against wires that it
# does not move. The nets named in the violations lose their wires too, and
# the route is run again, up to three times, and no more once the count stops
# falling: in R20 it stayed at 843 through three such rounds.
proc eco_route {report} {
  set block [ord::get_db_block]
  set text [route_attempt $report]
  set count [regexp -all -line {^violation type:} $text]
  for {set round 1} {$count > 0 && $round <= 3} {incr round} {
    set cleared 0
    foreach name [lsort -unique [regexp -all -inline {net:\S+} $text]] {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: $count routing violations, wires of $cleared nets in them removed (round $round)"
    if {$cleared == 0} {
      break
    }
    set previous $count
    set text [route_attempt $report]
    set count [regexp -all -line {^violation type:} $text]
    if {$count >= $previous} {
      break
    }
  }
  if {$count != 0} {
    error "eco: $count routing violations remain (see $report)"
  }
  if {![design_is_routed]} {
    error "eco: unrouted nets remain"
  }
}

# Antennas
# Rerouted long nets can break the rule again. Each diode round is followed
# by a detailed route, and the rounds stop when the count no longer falls.
# Returns the number of nets still over the rule.
proc eco_antennas {} {
  global reports eco_round
  set report $reports/6_3_${eco_round}_antennas.rpt
  set route_report $reports/6_3_${eco_round}_route_drc.rpt
  set antennas [check_antennas -report_file $report]
  for {set round 1} {$antennas > 0 && $round <= 2} {incr round} {
    antenna_repair 3
    eco_route $route_report
    set previous $antennas
    set antennas [check_antennas -report_file $report]
    if {$antennas >= $previous} {
      break
    }
  }
  if {$antennas > 0} {
    set iterms [antenna_pins $report]
    if {[llength $iterms] > 0} {
      set antennas [buffer_antenna_pins $iterms $report $route_report]
    }
  }
  puts "eco: $antennas antenna nets after the route"
  return $antennas
}

# Input pins left over the ratio
# repair_antennas adds no diode to a net that has one (GRT-0243). In R16 one
# SRAM address net with diodes stayed over the side-area ratio of its met3
# wire at the macro pin, and in R22 the cam-pass net into cam_out[45]'s flop
# stayed over the side-area ratio of its met1 wire. Each input pin still in
# the report gets a buf_4 of its own next to it, just outside the macro face
# for an SRAM pin and beside the pin's cell otherwise, so that the long wire
# ends on the buffer's input, on a net without a diode where one can go, and
# the pin's own wire is a few microns.
proc antenna_pins {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set pins {}
  set pin ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
      continue
    }
    if {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set pins $pin 1
    }
  }
  close $file
  set iterms {}
  foreach name [dict keys $pins] {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: antenna report names $name, which is not in the database"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "eco: antenna report names $name, which is no input pin"
    }
    lappend iterms $iterm
  }
  return $iterms
}

proc buffer_antenna_pins {iterms report route_report} {
  global eco_round
  set before [placement_state]
  set nets_before [net_pin_state]
  global_route -start_incremental
  set buffered 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$inst getMaster] isBlock]} {
      lassign [face_location $iterm 2000] x y
    } else {
      lassign [$inst getLocation] x y
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    insert_buffer -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_antenna_${eco_round}_$buffered -net_name eco_antenna_net_${eco_round}_$buffered
    puts "eco: $pin buffered next to it for the antenna rule"
    incr buffered
  }
  legalize_changes $before $nets_before antenna
  eco_route $route_report
  set antennas [check_antennas -report_file $report]
  if {$antennas > 0} {
    antenna_repair 3
    eco_route $route_report
    set antennas [check_antennas -report_file $report]
  }
  return $antennas
}
