# Repair on the routed database with extracted parasitics, as one ECO round

source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/eco_route.tcl
source flow/scripts/extract.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_INPUT)
data_repair_cells
# A repeater that repair inserts here is timed without parasitics until the
# next round's extraction, and the last round has none: a buf_1 that the
# second round put on a 370 um wire came out at 1.25 ns at ss in R16.
# Inserted buffers are drive 4 at least.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2}
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set reports $build/reports
set eco $::env(ECO_DIR)
set eco_round [file tail $eco]
file mkdir $reports $eco
file delete $eco/6_3_routed.odb $eco/6_3_repaired.odb $eco/route_failed.txt

# Parasitics, extracted in a session of their own
set start [clock milliseconds]
foreach corner {slow fast} {
  read_spef -corner $corner $eco/$corner.spef
}
remove_fillers
report_slack
report_violations "before repair, func"
lap "reading parasitics" $start

# Snapshot
set before [placement_state]
set nets_before [net_pin_state]

# Repair
# The scan ports, scan enable and test mode are lifted, so that one pass
# covers both modes: shift paths get their hold repair and the scan input
# nets their slew repair. The margins are small on purpose: the parasitics
# are extracted, and every cell that changes costs its nets a new route. With
# 20% on slew and 0.2 ns on setup, 688 cells changed and the route of their
# 2,144 nets stalled at over 9,000 violations (R13).
set start [clock milliseconds]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
set violations_before [report_violations "before repair, no case"]

# Clock nets over the slew limit, which are split below
set worst {}
foreach violation $::violations {
  lassign $violation corner check category net value
  if {$category eq "clock" && $check eq "slew" && (![dict exists $worst $net] || $value > [dict get $worst $net])} {
    dict set worst $net $value
  }
}

# Late balancing buffers
# The tree stage puts a clock buffer (clkbuf_skew_*) in front of sinks that
# its placement estimate shows more than 0.3 ns ahead of their domain's
# latest sink: 1,668 mem_clk clusters in R33. Routed, many of them came out
# late instead. In R33, at ss without derates, every mem_clk sink after
# 3.42 ns was behind such a buffer, most in pipe 2's return FIFO entries,
# whose clock gates reach their first-branch buffers at 0.35 to 0.47 ns of
# slew; the latest came at 3.588 ns, for a skew of 0.676 ns and an
# insertion delay of 3.588 ns against the targets of 0.6 and 3.5 ns.
# Each round measures the sinks as the clock-tree check does (ss, rising
# arrivals, derates off, insertion from the port or, for pix_clk, from the
# root gate's output) and aims 0.1 ns inside both targets. A balancing
# buffer with a sink later than the aim is taken out, its sinks moved onto
# the net of its input, which they reach about 0.28 ns sooner. It stays
# when its input arrives before the domain's earliest sink, which would make
# its sinks the new earliest, and when a net on its way from the port is
# split in this round, since that moves its arrival too; the next round
# measures it again. Run on R33's final database with its SPEF, the
# measurement gives the check's figures (mem_clk 2.912 to 3.588 ns) and
# picks 119 buffers; with their sinks at their inputs' arrivals, mem_clk
# would end at 2.912 to 3.40 ns before the new wires are extracted.
proc late_balancing_buffers {splits} {
  set block [ord::get_db_block]
  set aim_skew 0.5
  set aim_insertion 3.4
  set derates {}
  set sdc [open constraints/blanes_lcs_func.sdc]
  foreach line [split [read $sdc] \n] {
    if {[string match set_timing_derate* $line]} {
      lappend derates $line
    }
  }
  close $sdc
  if {![llength $derates]} {
    error "eco: the SDC has no derates to put back"
  }
  unset_timing_derate
  sta::worst_slack_cmd max
  set late {}
  foreach port {pix_clk mem_clk cfg_clk cam_clk} {
    set reference 0.0
    if {$port eq "pix_clk"} {
      set reference [dict get [rise_arrivals [get_pins u_pix_gate/u_cell/GCLK]] slow max]
    }
    set times {}
    set earliest ""
    set latest 0.0
    foreach iterm [tree_sinks [[$block findBTerm $port] getNet]] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set arrivals [rise_arrivals $pin]
      if {![dict exists $arrivals slow max]} {
        continue
      }
      set time [dict get $arrivals slow max]
      lappend times [list $iterm $time]
      set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
      set latest [expr {max($latest, $time)}]
    }
    if {$earliest eq ""} {
      error "eco: $port has no timed sinks"
    }
    set aim [expr {min($earliest + $aim_skew, $reference + $aim_insertion)}]
    set chosen {}
    set kept 0
    foreach item $times {
      lassign $item iterm time
      if {$time <= $aim} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set buffer [$driver getInst]
      # A balancing buffer in front of an SRAM clock pin takes the name of
      # the SRAM's module ahead of its own (R37: 21 of them, one 3.594 ns
      # after the root gate's output), so the last part of the name counts.
      if {![string match clkbuf_skew_* [lindex [split [$buffer getName] /] end]] || [dict exists $chosen [$buffer getName]]} {
        continue
      }
      set input [[$buffer findITerm A] getNet]
      set before [dict get [rise_arrivals [get_pins -quiet "[$buffer getName]/A"]] slow max]
      set split_above 0
      set net $input
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        if {[dict exists $splits $net]} {
          set split_above 1
          break
        }
        set upstream [$net getFirstOutput]
        set next NULL
        foreach pin {A CLK} {
          set found [[$upstream getInst] findITerm $pin]
          if {$found ne "NULL"} {
            set next [$found getNet]
            break
          }
        }
        set net $next
      }
      if {$before < $earliest || $split_above} {
        incr kept
        continue
      }
      dict set chosen [$buffer getName] $buffer
    }
    puts [format "eco: %s sinks %.3f to %.3f ns at ss without derates, aim %.3f ns: %d late balancing buffers to take out, %d kept" \
      $port $earliest $latest $aim [dict size $chosen] $kept]
    lappend late {*}[dict values $chosen]
  }
  foreach line $derates {
    eval $line
  }
  return $late
}
set late_buffers [late_balancing_buffers $worst]

# A round with nothing to repair
# With no pin over a slew, capacitance or fanout limit in either mode, no
# late balancing buffer, and setup and hold slack over the margins of the repair below, the round
# passes its input database on as it is, without a route.
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
if {$violations_before == 0 && [llength $late_buffers] == 0 && $setup_before >= 0.05 && $hold_before >= 0.03} {
  puts [format "eco: nothing to repair (setup %+.3f ns, hold %+.3f ns), the input database is passed on" $setup_before $hold_before]
  # The copy keeps the input's date, older than this round's stamp, so it is
  # dated now or a later make would run the round again.
  file copy -force $::env(ECO_INPUT) $eco/6_3_routed.odb
  file mtime $eco/6_3_routed.odb [clock seconds]
  exit
}

# Clock nets over the slew limit
# repair_design leaves clock nets alone. The driver of such a net gets one or
# two twins on its own inputs, the loads are shared out in bands along the
# net's longer side, and each driver is placed at the centre of its band. The
# tree keeps its depth, so the sinks' latency changes little, and hold is
# repaired afterwards. A return FIFO entry's clock gate can be the driver: in
# R33 two of pipe 2's gates (sdlclkp_4, the strongest) reached their two
# first-branch buffers at 0.50 and 0.54 ns, and a twin gate takes the same
# clock, enable and scan enable.
proc split_clock_net {net worst} {
  set block [ord::get_db_block]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    puts "eco: clock net [$net getName] has no cell driver, left as it is"
    return 0
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![regexp {__(clkbuf|clkinv|buf|inv|sdlclkp)_} [$master getName]]} {
    puts "eco: clock net [$net getName] is driven by [$master getName], left as it is"
    return 0
  }
  set pieces [expr {min(3, max(2, int(ceil($worst / 0.4))))}]
  if {[llength $loads] < $pieces} {
    return 0
  }
  set xs {}
  set ys {}
  set placed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend placed [list $iterm $x $y]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set placed [lsort -integer -index $axis $placed]
  set size [expr {int(ceil([llength $placed] / double($pieces)))}]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set band [lrange $placed [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]
    set x [expr {int([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $band {lindex $item 1}]]] / [llength $band])}]
    set y [expr {int([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $band {lindex $item 2}]]] / [llength $band])}]
    if {$piece == 0} {
      $inst setLocation $x $y
      continue
    }
    set name "[$inst getName]_split$piece"
    set twin [odb::dbInst_create $block $master $name]
    set twin_net [odb::dbNet_create $block "[$net getName]_split$piece"]
    $twin_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $twin_net
      }
    }
    foreach item $band {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
  }
  puts "eco: clock net [$net getName] ([llength $loads] loads, [format %.2f $worst] ns) split in $pieces"
  return 1
}

# The late balancing buffers come out first; the tree stage takes its delay
# buffers off the same way.
foreach buffer $late_buffers {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "eco: [llength $late_buffers] late balancing buffers taken out"

set split 0
dict for {net value} $worst {
  incr split [split_clock_net $net $value]
}
puts "eco: $split clock nets split"
global_connect

# Data nets on clock buffers
# Synthesis left a few data nets on clkbuf cells, which repair may not size
# since the clock buffers are dont_use outside the tree stage (u_axi_rd's
# clkbuf_1 drove 11 mux inputs at 0.72 ns in R13). Each becomes the data
# buffer of the same drive.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__clkbuf_([0-9]+)$} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set clock_loads 0
  foreach iterm [$net getITerms] {
    set load [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] in {CLK GATE} || [regexp {__(clkbuf|clkinv|dlclkp|sdlclkp)} $load])} {
      incr clock_loads
    }
  }
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$drive]
  if {$clock_loads == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "eco: $swapped data clock buffers swapped for data buffers"

# Scan input hold
# The scan inputs reach their first flops only in shift, whose constraints
# this session does not read, and shift hold at ff came out 14 ps short from
# scan_in[13] in R13. Each scan input gets one delay cell in front of its
# first flop, which costs nothing against the 40 ns that shift leaves for
# setup. Placed at the port buffer instead, the weak delay cell drove the
# whole wire (1.15 ns of slew at ss, R14).
set delayed 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set port_buffer [$iterm getInst]
    set output [$port_buffer findITerm X]
    if {![$iterm isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set driven [lmap load [$net getITerms] { [[$load getInst] getMaster] getName }]
    if {[lsearch -glob $driven *dlygate4sd3*] >= 0} {
      continue
    }
    set first [lindex [lmap load [$net getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }] 0]
    lassign [$first getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 2.72}]] \
      -buffer_name scan_hold_[incr delayed] -net_name scan_hold_net_$delayed
  }
}
puts "eco: $delayed scan inputs delayed for shift hold"


# Drivers left weak
# repair_design left a few nets over the slew limit in every round: in R15,
# eleven mux inputs behind one buf_1 of u_axi_rd, a first-round buffer's
# wire in pipe 2's SRAM wrapper, and one din0 and one addr0 pin of an SRAM.
# The driver of each net still over a limit, data or SRAM pin, takes the
# smallest drive of its own cell that is at least four times its present
# one (drive 4 at least), or else its strongest, in up to two passes.
proc stronger_master {master} {
  if {![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} [$master getName] -> base drive]} {
    return NULL
  }
  set strongest NULL
  foreach candidate {2 4 8 12 16} {
    set found [[ord::get_db] findMaster ${base}_$candidate]
    if {$candidate <= $drive || $found eq "NULL"} {
      continue
    }
    if {$candidate >= max(4, 4 * $drive)} {
      return $found
    }
    set strongest $found
  }
  return $strongest
}

proc upsize_weak_drivers {pass} {
  report_violations "after repair_design, pass $pass"
  set nets {}
  foreach violation $::violations {
    lassign $violation corner check category net value
    if {$category ne "clock" && $net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set upsized 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco: net $name has no cell driver, left as it is"
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set stronger [stronger_master $master]
    if {$stronger eq "NULL"} {
      puts "eco: [$inst getName] ([$master getName]) has no stronger cell, net $name left as it is"
      continue
    }
    puts "eco: [$inst getName] [$master getName] -> [$stronger getName] for net $name"
    $inst swapMaster $stronger
    incr upsized
  }
  return $upsized
}

# Long wires
# A net still over the slew limit whose driver is already the strongest of
# its kind gets buf_8 repeaters. In front of an SRAM pin the wire goes round
# the macro when the driver is on another side: in R16 a din0 pin on the
# south face of a row 3 macro was fed from the channel north of it, over
# about 1,080 um of wire, and a repeater halfway on the straight line landed
# on the macro and was legalized back north. There the repeaters stand
# outside the macro where the wire turns, at the corners on the shorter way
# round, and one just outside the face at the pin. Any other net gets one
# repeater halfway between its driver and its loads' centre.

# Points for repeaters from a driver at (x, y) to an SRAM pin, in DBU, from
# the pin's end: the face point first, then the corners. The geometry is done
# in a frame in which the pin's face is the macro's bottom edge.
proc to_frame {face x y} {
  switch $face {
    south { return [list $x $y] }
    north { return [list $x [expr {-$y}]] }
    west { return [list $y $x] }
    east { return [list $y [expr {-$x}]] }
  }
}

proc from_frame {face u v} {
  switch $face {
    south { return [list $u $v] }
    north { return [list $u [expr {-$v}]] }
    west { return [list $v $u] }
    east { return [list [expr {-$v}] $u] }
  }
}

proc detour_points {iterm x y} {
  set gap 8000
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found px py
  set gaps [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
  set face [lindex {west east south north} [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]]
  lassign [to_frame $face [$box xMin] [$box yMin]] u1 v1
  lassign [to_frame $face [$box xMax] [$box yMax]] u2 v2
  set ul [expr {min($u1, $u2)}]
  set uh [expr {max($u1, $u2)}]
  set vl [expr {min($v1, $v2)}]
  set vh [expr {max($v1, $v2)}]
  lassign [to_frame $face $px $py] pu pv
  lassign [to_frame $face $x $y] du dv
  set points [list [list $pu [expr {$vl - $gap}]]]
  if {$dv > $vl - $gap} {
    if {$du < $ul || $du > $uh} {
      set side [expr {$du < $ul ? $ul - $gap : $uh + $gap}]
      lappend points [list $side [expr {$vl - $gap}]]
    } else {
      set left [expr {($du - $ul) + ($pu - $ul)}]
      set right [expr {($uh - $du) + ($uh - $pu)}]
      set side [expr {$left <= $right ? $ul - $gap : $uh + $gap}]
      lappend points [list $side [expr {$vl - $gap}]] [list $side [expr {$vh + $gap}]]
    }
  }
  return [lmap point $points { from_frame $face {*}$point }]
}

proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"}]
}

# Antenna diodes that go with a moved pin
# insert_buffer -load_pins moves only the pin. The antenna diodes that the
# route's repair put beside it stay on the old net, which then ends at the
# repeater, and in R40 a later repair_design put pipe 3's even SRAM din0[13]
# diodes (22) behind a buffer of their own, on 430 um of wire with no other
# load: 0.591 ns of slew at their pins at ss. A diode of the old net nearer
# the moved pin than to any other pin the net had goes onto the pin's new net.
proc pin_positions {net skip} {
  set positions {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $skip && ![is_diode $iterm]} {
      lassign [$iterm getAvgXY] found x y
      lappend positions [list $x $y]
    }
  }
  return $positions
}

proc move_pin_diodes {iterm old_net others} {
  lassign [$iterm getAvgXY] found px py
  set new_net [$iterm getNet]
  set moved 0
  foreach diode [$old_net getITerms] {
    if {![is_diode $diode]} {
      continue
    }
    lassign [$diode getAvgXY] found x y
    set own [expr {hypot($x - $px, $y - $py)}]
    set nearest [tcl::mathfunc::min Inf {*}[lmap other $others {
      lassign $other ox oy
      expr {hypot($x - $ox, $y - $oy)}
    }]]
    if {$own < $nearest} {
      $diode disconnect
      $diode connect $new_net
      incr moved
    }
  }
  if {$moved > 0} {
    puts "eco: $moved antenna diodes moved with [[$iterm getInst] getName]/[[$iterm getMTerm] getName] onto [$new_net getName]"
  }
}

# Repeaters at the given points, from the pin's end: the first drives the
# pin, and each next one drives the one before
proc buffer_detour {iterm points prefix} {
  set load $iterm
  set inserted 0
  foreach point $points {
    lassign $point x y
    set name_of_load "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set name ${prefix}_${::eco_round}_[incr ::detour_count]_
    set old_net [$load getNet]
    set others [pin_positions $old_net $load]
    insert_buffer -load_pins [list $name_of_load] -buffer_cell sky130_fd_sc_hd__buf_8 \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name $name -net_name ${name}net
    puts [format "eco: %s buffered at %.1f %.1f um" $name_of_load [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    move_pin_diodes $load $old_net $others
    incr inserted
    set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
  }
  return $inserted
}
set detour_count 0

# Nets with antenna diodes and no other load
# A diode guards the gates on its net; on a net without one it is only
# load. Such diodes are taken out, and so is a buffer left driving
# nothing, with its output net. The antenna check after the route adds
# diodes where a net needs them.
proc drop_lone_diodes {} {
  set block [ord::get_db_block]
  set dropped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set diodes {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[is_diode $iterm]} {
        lappend diodes $iterm
      } elseif {[$iterm getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > 0 || [llength $diodes] == 0} {
      continue
    }
    set name [$net getName]
    set driver [$net getFirstOutput]
    foreach diode $diodes {
      odb::dbInst_destroy [$diode getInst]
    }
    set note "[llength $diodes] antenna diodes"
    if {$driver ne "NULL" && [string match "sky130_fd_sc_hd__*buf_*" [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      append note " and their buffer [$buffer getName]"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    puts "eco: net $name had only antenna diodes: $note taken out"
    incr dropped
  }
  return $dropped
}

proc buffer_long_wires {} {
  set block [ord::get_db_block]
  report_violations "after upsizing"
  set pins {}
  foreach violation $::violations {
    lassign $violation corner check category net value pin
    if {$category ne "clock" && $check eq "slew" && $net ne "NULL"} {
      dict lappend pins [$net getName] $pin
    }
  }
  set inserted 0
  dict for {name names} $pins {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      puts "eco: net $name has no cell driver, left as it is"
      continue
    }
    if {[stronger_master [[$driver getInst] getMaster]] ne "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sram_pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
      }
    }
    if {[llength $sram_pins] > 0} {
      foreach iterm $sram_pins {
        incr inserted [buffer_detour $iterm [detour_points $iterm $driver_x $driver_y] eco_wire]
      }
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set x [expr {($driver_x + $sum_x / $count) / 2000.0}]
    set y [expr {($driver_y + $sum_y / $count) / 2000.0}]
    insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__buf_8 -location [list $x $y] \
      -buffer_name eco_wire_${::eco_round}_$inserted -net_name eco_wire_net_${::eco_round}_$inserted
    puts [format "eco: net %s (%d loads) buffered at %.1f %.1f um" $name $count $x $y]
    incr inserted
  }
  return $inserted
}

# SRAM pins behind the macro
# repair_design buffers a net along its straight line, while the wire to an
# SRAM pin on the macro's face away from its driver goes round the macro. In
# R22 the buffers that repair_design put on pipe 3's even SRAM din0[26] net
# in rounds 3 and 5 came out at 0.733 and 0.630 ns of slew once routed. An
# SRAM pin over the slew limit whose driver is beyond its macro therefore
# gets the repeaters round the macro before repair_design runs.
proc buffer_sram_detours {} {
  report_violations "before repair_design"
  set pins {}
  foreach violation $::violations {
    lassign $violation corner check category net value pin
    if {$category eq "sram" && $check eq "slew" && $net ne "NULL"} {
      dict set pins $pin $net
    }
  }
  set block [ord::get_db_block]
  set inserted 0
  dict for {pin net} $pins {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set split [string last / $pin]
    set inst [report_inst $block [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    lassign [$driver getAvgXY] found driver_x driver_y
    set points [detour_points $iterm $driver_x $driver_y]
    if {[llength $points] > 1} {
      incr inserted [buffer_detour $iterm $points eco_detour]
    }
  }
  return $inserted
}

buffer_sram_detours
repair_design -slew_margin 5 -cap_margin 5

foreach pass {1 2} {
  if {[upsize_weak_drivers $pass] == 0} {
    break
  }
}

buffer_long_wires
report_violations "after long-wire buffers"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03
drop_lone_diodes
report_violations "after repair, no case"
set_case_analysis 0 [get_ports {scan_en test_mode scan_in*}]
report_slack
lap repair $start

# Legalization and the global route of the changed nets (eco_route.tcl)
set start [clock milliseconds]
legalize_changes $before $nets_before repair
lap "legalization and global route" $start

# The repaired database
# It is written before the route, so that the route session (6_3_route.tcl)
# can route it again from the global route when the incremental route below
# stalls. In R20 that route stopped on DRT-1231 in round 1, and after the
# stage took the net's wires off it stayed at 843 violations (met1 shorts)
# through every clearing round; a complete route in the same session after
# those attempts stayed at 843 too, while a complete route of the same
# repairs that no incremental attempt had gone before ended clean (R21).
write_db $eco/6_3_repaired.odb

set start [clock milliseconds]
if {[catch {
  eco_route $reports/6_3_${eco_round}_route_drc.rpt
  lap "detailed route" $start
  set start [clock milliseconds]
  eco_antennas
  lap antennas $start
} message]} {
  if {![string match "eco: *" $message]} {
    error $message $::errorInfo
  }
  puts "eco: incremental route failed ($message); the repaired database goes to the route session"
  set file [open $eco/route_failed.txt w]
  puts $file $message
  close $file
} else {
  # Fill comes in the finishing stage.
  global_connect
  write_db $eco/6_3_routed.odb
}
