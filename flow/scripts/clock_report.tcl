# Clock tree and slack reports for the stages after placement

# A stage after the tree. Port budgets count from the mean clock arrival at
# the registers once the tree is built, so the SDC is read with the flag set
# and the clocks propagated.
proc load_tree_stage {odb} {
  set ::clock_tree_built 1
  load_stage $odb
  data_repair_cells
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

# Sinks of a clock net, through the tree's buffers, inverters and clock gates;
# antenna diodes are no sinks
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__diode_* $master]} {
      continue
    }
    if {[regexp {__(clkbuf|clkinv|clkdlybuf|buf|inv|dlygate|sdlclkp|dlclkp)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Clock domain of a flop: the clock port behind its clock pin, through the
# clock gates and buffers on the way
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_port [$input getNet]]
      }
    }
  }
  return ""
}

# Mean location of a list of pins, in database units
proc pin_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}]]
}

# Rising-edge arrival at a pin: {corner {early late}} in ns
proc rise_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} {
        continue
      }
      set time [expr {[$path arrival] * 1e9}]
      if {[dict exists $found $corner $side]} {
        set time [expr {$side eq "min" ? min($time, [dict get $found $corner $side]) : max($time, [dict get $found $corner $side])}]
      }
      dict set found $corner $side $time
    }
    $paths finish
  }
  return $found
}

# Spread and insertion delay of a set of clock pins at one corner, measured
# from the rising arrival at origin (a pin) or from the clock port
proc tree_figures {label iterms corner {origin ""}} {
  set early_base 0.0
  set late_base 0.0
  if {$origin ne ""} {
    set base [rise_arrivals [get_pins $origin]]
    set early_base [dict get $base $corner min]
    set late_base [dict get $base $corner max]
  }
  set early {}
  set late {}
  foreach iterm $iterms {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set times [rise_arrivals $pin]
    if {![dict exists $times $corner max]} {
      continue
    }
    lappend early [expr {[dict get $times $corner min] - $early_base}]
    lappend late [expr {[dict get $times $corner max] - $late_base}]
  }
  if {![llength $late]} {
    puts [format "%-22s %-5s no timed sinks" $label $corner]
    return
  }
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  puts [format "%-22s %-5s %6d sinks  insertion %.3f to %.3f ns  spread %.3f ns  early min %.3f ns" \
    $label $corner [llength $late] $late_min $late_max [expr {$late_max - $late_min}] [tcl::mathfunc::min {*}$early]]
}

proc report_trees {} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set gate u_pix_gate/u_cell
  set gated [tree_sinks [[[$block findInst $gate] findITerm GCLK] getNet]]
  foreach corner {slow fast} {
    foreach port {pix_clk mem_clk cfg_clk cam_clk} {
      set sinks [tree_sinks [[$block findBTerm $port] getNet]]
      if {$port eq "pix_clk"} {
        set behind {}
        foreach iterm $gated {
          dict set behind [[$iterm getInst] getName] 1
        }
        set free {}
        foreach iterm $sinks {
          if {![dict exists $behind [[$iterm getInst] getName]]} {
            lappend free $iterm
          }
        }
        tree_figures "pix_clk from $gate" $gated $corner $gate/GCLK
        tree_figures "pix_clk ungated" $free $corner
              } else {
        tree_figures $port $sinks $corner
      }
    }
  }
  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 3
    report_clock_skew -hold -scenes $corner -digits 3
  }
}

# Worst and total slack of each clock's endpoints at one corner
proc report_clock_slack {corner delay} {
  set worst {}
  set total {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set end [lindex [find_timing_paths -path_group $name -path_delay $delay -corner $corner] 0]
    dict set worst $name [expr {$end eq "" ? "none" : [format %.3f [expr {[$end slack] * 1e9}]]}]
    dict set total $name 0.0
    dict set count $name 0
  }
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 -corner $corner] {
    set clock [$end target_clk]
    if {$clock eq "NULL"} {
      continue
    }
    set name [get_name $clock]
    dict set total $name [expr {[dict get $total $name] + [$end slack] * 1e9}]
    dict incr count $name
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts "$check at $corner (ns)"
  puts [format "%-10s %10s %12s %8s" clock WNS TNS failing]
  dict for {name value} $worst {
    puts [format "%-10s %10s %12.3f %8d" $name $value [dict get $total $name] [dict get $count $name]]
  }
}

proc report_slack {} {
  foreach corner {slow fast} {
    report_clock_slack $corner max
    report_clock_slack $corner min
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

proc report_stage {name} {
  global build
  set reports $build/reports
  file mkdir $reports
  report_trees
  report_slack
  sta::redirect_file_begin $reports/${name}_timing.rpt
  report_trees
  report_slack
  report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  report_design_area
}
