# Clock-tree skew, insertion delay and clock-path slew of the final layout at
# one corner (CORNER) and one mode (MODE), for scripts/clock_tree_check.sh.
#
# The sinks of a clock are the clock pins of flops, latches and SRAMs that its
# port reaches through buffers, inverters and clock gates. A clock gate's CLK
# is a pin the tree passes through, not a sink: it is meant to arrive ahead of
# the registers behind it, and its timing is the gating check's. Arrivals
# are rising arrivals with propagated clocks and the corner's parasitics, with
# every derate removed. Skew is the latest minus the earliest sink arrival, and
# insertion delay the latest sink arrival minus the reference arrival, which is
# the port for every clock but pix_clk. For pix_clk the reference is the rising
# arrival at GCLK of the root gate u_pix_gate, and it serves its ungated sinks
# (clock stop and reset synchronizers) too, since these are balanced against
# the gated tree. The root gate itself is no sink. Slew is read at every pin of
# the tree and held to the SDC's set_max_transition -clock_path, if it sets one.

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc limit {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $default
  }
  set value $::env($name)
  if {![string is double -strict $value] || $value <= 0 || $value > $default} {
    error "$name=$value: a limit can only be tightened (at most $default ns)"
  }
  return $value
}

if {[catch {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/blanes_lcs/final/6_final.odb"}]
  set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/clockcheck"}]
  set skew_limit [limit SKEW_LIMIT_NS 0.6]
  set insertion_limit [limit INSERTION_LIMIT_NS 3.5]
  set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/blanes_lcs_$mode.sdc"}]
  set corners {
    slow    {ss_100C_1v60 max}
    typical {tt_025C_1v80 nom}
    fast    {ff_n40C_1v95 min}
  }
  if {![dict exists $corners $corner] || $mode ni {func shift}} {
    error "CORNER must be slow, typical or fast and MODE func or shift"
  }
  lassign [dict get $corners $corner] lib_corner rc_extreme
  foreach file [list $odb $sdc] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }

  # Libraries
  # The SRAM has only its typical view, which serves every corner.
  set libs $::env(PDK_ROOT)/sky130A/libs.ref
  read_liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$lib_corner.lib
  read_liberty $libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_db $odb

  # Constraints
  # The timer only warns about a name that matches nothing, so such a name is
  # counted here as a failure.
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc $sdc
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} [utl::teeStringEnd]]
  if {$unmatched > 0} {
    error "$sdc: $unmatched names match nothing"
  }

  # Parasitics
  # Without SPEF_<CORNER> the layout is extracted with the kit's rules for the
  # corner and the flow's via resistances, as the flow extracts it.
  set spef_variable SPEF_[string toupper $corner]
  if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
    set spef $::env($spef_variable)
    if {![file readable $spef]} {
      error "$spef_variable: $spef is missing"
    }
  } else {
    source flow/scripts/extract.tcl
    cut_resistances
    file mkdir $out_dir/parasitics
    set spef $out_dir/parasitics/$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_extreme.calibre
    write_spef $spef
  }
  read_spef $spef
  puts "parasitics: $spef"

  # Derates are left out of the clock figures.
  unset_timing_derate

  # Clock-path slew limits as the timer holds them, by clock and edge
  set sdc_copy $out_dir/${corner}_$mode.sdc
  file mkdir $out_dir
  write_sdc $sdc_copy
  set slew_limits {}
  set written [open $sdc_copy]
  foreach line [split [read $written] \n] {
    if {![regexp {^set_max_transition\s+(.*-clock_path.*)$} $line -> arguments]} {
      continue
    }
    if {![regexp {(?:^|\s)([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]$} $arguments -> value names]} {
      error "unparsed clock-path limit: $line"
    }
    set edges [expr {[string match *-rise* $arguments] ? "rise" : [string match *-fall* $arguments] ? "fall" : "rise fall"}]
    foreach clock $names {
      foreach edge $edges {
        dict set slew_limits $clock $edge $value
      }
    }
  }
  close $written
  if {[info exists ::env(CLOCK_SLEW_LIMIT_NS)] && $::env(CLOCK_SLEW_LIMIT_NS) ne ""} {
    foreach clock {pix_clk mem_clk cfg_clk cam_clk} {
      foreach edge {rise fall} {
        set tighter $::env(CLOCK_SLEW_LIMIT_NS)
        if {[dict exists $slew_limits $clock $edge]} {
          set tighter [limit CLOCK_SLEW_LIMIT_NS [dict get $slew_limits $clock $edge]]
        }
        dict set slew_limits $clock $edge $tighter
      }
    }
  }

  # Drivers of nets without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      dict set unannotated [string map {\\ ""} $name] 1
    }
  }

  sta::find_timing
  set root_gate u_pix_gate/u_cell
  set rows {}
  foreach clock {pix_clk mem_clk cfg_clk cam_clk} {

    # Tree: every pin that the clock reaches from its port. A cell passes the
    # clock on where the timer propagates it to an output.
    set port [sta::find_pin $clock]
    set sinks {}
    set tree_pins [list $port]
    set other_loads {}
    set nets [list [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]] 0]
    set ahead 0
    set seen [dict create $clock 1]
    set gate_pins {}
    while {[llength $nets]} {
      set nets [lassign $nets net behind]
      set loads 0
      set driver ""
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[get_property $pin direction] ne "input"} {
          set driver $name
          continue
        }
        incr loads
        set cell [get_cells -of_objects $pin]
        set clock_pin [get_property $pin is_clock]
        if {$clock_pin} {
          lappend tree_pins $pin
          if {[get_full_name $cell] ne $root_gate} {
            lappend sinks $pin
            if {!$behind} {
              incr ahead
            }
            if {![get_property $pin is_register_clock]} {
              dict set gate_pins [get_full_name $pin] 1
            }
          }
          if {[get_property $pin is_register_clock]} {
            continue
          }
        }
        set passes 0
        foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
          set carried {}
          foreach carried_clock [get_property $output clocks] {
            lappend carried [get_name $carried_clock]
          }
          if {$clock in $carried} {
            set passes 1
            lappend tree_pins $output
            set next [get_nets -quiet -of_objects $output]
            if {$next ne "NULL"} {
              lappend nets $next [expr {$behind || [get_full_name $cell] eq $root_gate}]
            }
          }
        }
        if {$passes && !$clock_pin} {
          lappend tree_pins $pin
        } elseif {!$passes && !$clock_pin && ![string match *__diode_* [get_property $cell ref_name]]} {
          lappend other_loads $name
        }
      }
      if {$loads && [dict exists $unannotated $driver]} {
        fail "parasitics $corner $mode $clock: net [get_full_name $net] has none"
      }
    }
    if {[llength $other_loads]} {
      puts "note: $clock reaches [llength $other_loads] pins that are neither clock pins nor pass the clock on, such as [lrange $other_loads 0 2]"
    }

    # Reference
    if {$clock eq "pix_clk"} {
      puts "$corner $mode pix_clk: $ahead sinks ahead of $root_gate, measured from its GCLK arrival too"
      set reference [get_pins $root_gate/GCLK]
      set reference_name GCLK
    } else {
      set reference $port
      set reference_name port
    }

    # Rising arrivals of the clock's rising edge, latest over the path tags
    set arrivals {}
    set named_arrivals {}
    foreach pin [concat [list $reference] $sinks] {
      set latest ""
      set paths [[lindex [$pin vertices] 0] path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
          set time [expr {[$path arrival] * 1e9}]
          if {$latest eq "" || $time > $latest} {
            set latest $time
          }
        }
      }
      $paths finish
      if {$latest eq ""} {
        fail "arrival $corner $mode $clock: [get_full_name $pin] has no propagated $clock arrival"
        continue
      }
      lappend arrivals $latest
      lappend named_arrivals [list [get_full_name $pin] $latest]
    }
    if {![llength $sinks]} {
      fail "sinks $corner $mode $clock: none found"
      continue
    }
    set reference_arrival [lindex $arrivals 0]
    # Clock gates apart, whose spread is shown for information
    set ordered {}
    set gate_arrivals {}
    foreach named [lsort -real -index 1 [lrange $named_arrivals 1 end]] {
      if {[dict exists $gate_pins [lindex $named 0]]} {
        lappend gate_arrivals [lindex $named 1]
      } else {
        lappend ordered $named
      }
    }
    if {![llength $ordered]} {
      fail "sinks $corner $mode $clock: only clock gates found"
      continue
    }
    set earliest [lindex $ordered 0 1]
    set latest [lindex $ordered end 1]
    set skew [expr {$latest - $earliest}]
    puts [format "%s %s %s: earliest %s %.3f, latest %s %.3f" $corner $mode $clock {*}[lindex $ordered 0] {*}[lindex $ordered end]]
    set gate_spread 0.0
    if {[llength $gate_arrivals]} {
      set gate_spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
      puts [format "%s %s %s: %d clock gates from %.3f to %.3f" $corner $mode $clock [llength $gate_arrivals] \
        [tcl::mathfunc::min {*}$gate_arrivals] [tcl::mathfunc::max {*}$gate_arrivals]]
    }
    set insertion [expr {$latest - $reference_arrival}]

    # Slew at every pin of the tree
    set worst_slew 0.0
    set worst_pin ""
    set over 0
    foreach pin $tree_pins {
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin [get_full_name $pin]
        }
        if {[dict exists $slew_limits $clock $edge] && $slew > [dict get $slew_limits $clock $edge]} {
          incr over
          if {$over <= 10} {
            puts [format "slew over: %s %s %.3f ns" [get_full_name $pin] $edge $slew]
          }
        }
      }
    }

    lappend rows [format "%-8s %-6s %-8s %6d %5d  %-4s %6.3f %8.3f %6.3f %6.3f %8.3f %9.3f %6.3f  %s" \
      $corner $mode $clock [llength $ordered] [dict size $gate_pins] $reference_name $reference_arrival \
      $earliest $latest $skew $gate_spread $insertion $worst_slew $worst_pin]

    # Verdicts
    set item "$corner $mode $clock"
    puts [format "%s skew %s %.3f ns (limit %.3f)" [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] $item $skew $skew_limit]
    if {$skew > $skew_limit} {
      lappend failures "skew $item"
    }
    puts [format "%s insertion %s %.3f ns (limit %.3f)" [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}] $item $insertion $insertion_limit]
    if {$insertion > $insertion_limit} {
      lappend failures "insertion $item"
    }
    if {[dict exists $slew_limits $clock]} {
      puts [format "%s clock_slew %s worst %.3f ns of %d pins, %d edges over (limits %s)" [expr {$over ? "FAIL" : "PASS"}] $item $worst_slew [llength $tree_pins] $over [dict get $slew_limits $clock]]
      if {$over} {
        lappend failures "clock_slew $item"
      }
    } else {
      puts [format "NONE clock_slew %s worst %.3f ns of %d pins, the SDC sets no clock-path limit" $item $worst_slew [llength $tree_pins]]
    }
  }

  # Table
  puts ""
  puts [format "%-8s %-6s %-8s %6s %5s  %-4s %6s %8s %6s %6s %8s %9s %6s  %s" \
    corner mode clock sinks gates ref "ref at" earliest latest skew "gate spread" insertion slew "at pin"]
  foreach row $rows {
    puts $row
  }
  puts "(ns from the rising edge at the port; insertion from the reference; clock gates are no sinks, their spread is listed apart)"
} message]} {
  puts $::errorInfo
  fail "error: $message"
}

if {[llength $failures]} {
  puts "clock tree check: [llength $failures] failures"
  exit 1
}
puts "clock tree check: pass"
