# Clock trees for pix_clk (from its root gate), mem_clk, cfg_clk and cam_clk

source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/macro_face.tcl
load_stage $build/4_3_resize.odb
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# Trees
# The tree builder finds every clock of the SDC and builds the gated pix_clk
# net from u_pix_gate, which already sits at the centroid of its sinks. The
# trees take no non-default rule, which can stop repair after the tree
# (ODB-0445) and global routing (GRT-0183) in this OpenROAD.
clock_tree_synthesis \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 80 \
  -apply_ndr none \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port buffers
# The SDC drives each clock port with a drive-4 buffer, and the tree builder
# hangs its root buffers on the port over a millimetre of wire, which cost
# 1.2 ns at the slow corner. A clkbuf_16 right inside the pin takes that wire.
set core [$block getCoreArea]
foreach port {pix_clk mem_clk cfg_clk cam_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 6000), [$core xMax] - 12000) / 1000.0}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 6000), [$core yMax] - 6000) / 1000.0}]
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
    -buffer_name clkbuf_port_$port -net_name clknet_port_$port
}
estimate_parasitics -placement

# The one load of a net; inserted buffers get a number appended to their names
proc only_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: [$net getName] has no load"
}

# A copy of a clock buffer on the same input, placed at (x, y) in database
# units, takes over the given loads.
proc copy_buffer {buffer name net_name iterms x y} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set copy_net [odb::dbNet_create $block $net_name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $copy
}

# A port buffer for each root
# mem_clk's port buffer drove both the register tree and the clock gates'
# tree, 289 fF over wires of 0.7 and 1 mm at 0.45 ns of slew (R17), and
# pix_clk's drove its gate's tree and the ungated tree. Every root after the
# first gets a clkbuf_16 of its own beside the pin.
foreach port {pix_clk mem_clk cfg_clk cam_clk} {
  set buffer [only_load [[$block findBTerm $port] getNet]]
  set net [[$buffer findITerm X] getNet]
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots $iterm
    }
  }
  lassign [$buffer getLocation] x y
  set index 0
  foreach iterm [lrange $roots 1 end] {
    copy_buffer $buffer "[$buffer getName]_root$index" "[$net getName]_root$index" [list $iterm] $x $y
    incr index
  }
  puts "cts: $port port buffer and $index more, one per root"
}
estimate_parasitics -placement

# Clock sinks of one port with their rising arrival (late, slow corner)
proc port_arrivals {port} {
  sta::worst_slack_cmd max
  set found {}
  foreach iterm [tree_sinks [[[ord::get_db_block] findBTerm $port] getNet]] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set times [rise_arrivals $pin]
    if {[dict exists $times slow max]} {
      lappend found [list $iterm $pin [dict get $times slow max]]
    }
  }
  return $found
}

proc mean_arrival {port} {
  set sum 0.0
  set sinks [port_arrivals $port]
  foreach sink $sinks {
    set sum [expr {$sum + [lindex $sink 2]}]
  }
  return [expr {$sum / [llength $sinks]}]
}


# SRAM clock pins
# The tree builder puts the SRAM clock pins on a macro tree of their own,
# balanced by a delay chain, and one buffer of it drove all sixteen pins
# across the die (1.1 ns of slew at ss). Each pin is moved instead to a copy
# of the leaf buffer that clocks the nearest register of the macro's own
# wrapper (its address or read-data flops), placed outside the macro face
# next to the pin. The macro then sits at the level of the register leaves,
# and the macro tree, left without loads, is removed.
set copies 0
set macro_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set wrapper [string range [$inst getName] 0 [string last / [$inst getName]]]
  set flops {}
  foreach other [$block getInsts] {
    if {[string first $wrapper [$other getName]] == 0 && [$other findITerm CLK] ne "NULL" && [[$other findITerm CLK] getNet] ne "NULL"} {
      lappend flops $other
    }
  }
  foreach pin_name {clk0 clk1} {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e12
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $flop
      }
    }
    if {$nearest eq ""} {
      error "cts: [$inst getName] has no register in its wrapper"
    }
    set leaf [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
    lappend macro_nets [$iterm getNet]
    lassign [face_location $iterm 2000] x y
    copy_buffer $leaf clkbuf_sram_$copies clknet_sram_$copies [list $iterm] $x $y
    incr copies
  }
}

# Buffers whose output lost its last load go, up to the first shared net.
set removed 0
set pending $macro_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {[$driver findITerm A] eq "NULL"} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend pending $input
  incr removed
}
estimate_parasitics -placement
puts "cts: $copies SRAM clock pins on copies of register leaves, $removed macro-tree buffers removed"

# Tree edits
# A buffer comes off the tree by moving its loads to its input.
proc net_mean {name} {
  set sum 0.0
  set count 0
  foreach iterm [tree_sinks [[ord::get_db_block] findNet $name]] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      continue
    }
    set times [rise_arrivals $pin]
    if {[dict exists $times slow max]} {
      set sum [expr {$sum + [dict get $times slow max]}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no timed sinks behind $name"
  }
  return [expr {$sum / $count}]
}

proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# mem_clk trunk
# The port is on the north edge above the gates' column, and the tree
# builder put the roots of the register tree and of the gates' tree 0.7 and
# 1 mm south of it, each a clkbuf_16 with one or two loads: the register
# root's buffer only balanced it against a macro tree that is gone, and the
# gates' root split its net in two 300 um apart. With a port buffer of their
# own, these roots come off, so each of the two port buffers drives the next
# level directly. Both the register leaves and the clock gates lose one level
# (0.4 ns at ss), so the gating checks keep their slack, and the entries
# behind the gates were the latest mem_clk sinks (3.43 ns at ss in R17).
set removed 0
foreach iterm [[[$block findBTerm mem_clk] getNet] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  foreach root_iterm [[[[$iterm getInst] findITerm X] getNet] getITerms] {
    set root [$root_iterm getInst]
    if {[$root_iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[$root getMaster] getName]]} {
      bypass_buffer $root
      incr removed
    }
  }
}
estimate_parasitics -placement
puts "cts: $removed mem_clk root buffers removed"

# Gated pix_clk root
# The tree builder puts a clkbuf_16 right beside the root gate's output as the
# only load of pix_clk_gated, in front of the tree's own first buffer 16 um
# away: one stage (0.2 ns at ss on the estimate) that every gated sink pays, against
# an insertion target of 3.5 ns counted from that output (R37: 3.17 to
# 3.67 ns routed). It comes off, and the gate drives the first buffer.
set gated [[[$block findInst u_pix_gate/u_cell] findITerm GCLK] getNet]
set gated_loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $gated_loads] == 1 && [string match sky130_fd_sc_hd__clkbuf_* [[[[lindex $gated_loads 0] getInst] getMaster] getName]]} {
  set root [[lindex $gated_loads 0] getInst]
  puts "cts: gated pix_clk root buffer [$root getName] removed"
  bypass_buffer $root
  estimate_parasitics -placement
}

# Branch and leaf slew
# A net whose loads see more than the limit at the slow corner is split in
# two: a copy of its buffer on the same input takes the half of the loads on
# one side, so no load gets another level. Branch nets (buffers only as
# loads) are split above 0.3 ns, since the routed slew came out about 0.15 ns
# above the estimate on them, and leaf nets above 0.2 ns.
proc split_net {net tag} {
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [lrange $loads [expr {[llength $loads] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach load $half {
    lassign $load x y
    incr sum_x $x
    incr sum_y $y
  }
  copy_buffer $driver "[$driver getName]_$tag" "[$net getName]_$tag" [lmap load $half {lindex $load 2}] \
    [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
}

# A branch net has only clock buffers and the tree builder's load inverters
# (clkload*, outputs open) as loads, four buffers or more. Counting only the
# nets of buffers alone left out the branches with a load inverter, and one
# of them drove 23 leaf buffers at 0.70 ns once the leaf splits had doubled
# its loads (R16's first tree): its 370 sinks were the latest of pix_clk by
# 0.4 ns. Splitting nets of two or three buffers near the root made the tree
# later (R16's second tree: the copy sits at its loads, so the parent net
# grows by the same wire, 0.46 ns of slew under the pix_clk root).
proc branch_slews {} {
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set worst 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [[[$iterm getInst] getMaster] getName]
      if {![regexp {__(clkbuf|clkinv|inv)_} $load]} {
        set count 0
        break
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      if {[string match *__clkbuf_* $load]} {
        incr count
      }
    }
    if {$count >= 4} {
      dict set slews $net $worst
    }
  }
  return $slews
}

# Leaf nets: the worst clock-pin slew of each net on which a clock buffer
# drives four sinks or more
proc leaf_slews {} {
  set slews {}
  foreach port {pix_clk mem_clk cfg_clk cam_clk} {
    foreach iterm [tree_sinks [[[ord::get_db_block] findBTerm $port] getNet]] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set net [$iterm getNet]
      set slew [get_property $pin slew_max]
      if {![dict exists $slews $net] || $slew > [dict get $slews $net]} {
        dict set slews $net $slew
      }
    }
  }
  set leaves {}
  dict for {net slew} $slews {
    if {[$net getFirstOutput] eq "NULL" || ![string match *clkbuf* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      continue
    }
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
    if {$count >= 4} {
      dict set leaves $net $slew
    }
  }
  return $leaves
}

# Every net of one kind over its limit is split; branches take three passes,
# since a copy adds load to the net above it.
proc split_nets {kind label} {
  lassign [dict get {branch {0.3 3 branch} leaf {0.2 1 split}} $kind] limit passes tag
  set splits 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    dict for {net slew} [${kind}_slews] {
      if {$slew > $limit} {
        split_net $net ${label}_$tag$splits
        incr splits
      }
    }
    estimate_parasitics -placement
  }
  set worst 0.0
  dict for {net slew} [${kind}_slews] {
    set worst [expr {max($worst, $slew)}]
  }
  puts [format "cts: %d %s nets split %s, worst slew at their loads %.3f ns" $splits $kind $label $worst]
}

split_nets branch first
split_nets leaf before
# A leaf split puts a second buffer on the branch net.
split_nets branch again

# cfg_clk delay
# cfg_clk and mem_clk are timed against each other, and the cfg_clk tree is
# about 2 ns shorter at the slow corner, which hold repair on the paths between
# them would make up in buffers. A chain of clock buffers at its root brings
# its mean arrival to within 0.15 ns of mem_clk's.
set mem_mean [mean_arrival mem_clk]
set root [only_load [[$block findBTerm cfg_clk] getNet]]
set net [[[$root findITerm X] getNet] getName]
lassign [$root getLocation] x y
set stage 0
while {[set cfg_mean [mean_arrival cfg_clk]] < $mem_mean - 0.15 && $stage < 20} {
  # Each buffer goes between the driver of the net and its loads.
  insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -location [list [expr {$x / 1000.0 + 8.0 * ($stage % 10)}] [expr {$y / 1000.0 - 5.44 * (1 + $stage / 10)}]] \
    -buffer_name clkbuf_delay_cfg_clk_$stage -net_name clknet_delay_cfg_clk_$stage
  estimate_parasitics -placement
  incr stage
}
puts [format "cts: cfg_clk mean arrival %.3f ns after %d delay buffers, mem_clk %.3f ns" $cfg_mean $stage $mem_mean]

# Ungated pix_clk sinks
# The clock-stop and reset synchronizers of pix_clk sit ahead of the root
# gate on a tree of their own, which the tree builder balances against the
# gated tree by a chain of delay buffers from the port. The chain came out
# 0.3 to 0.7 ns too long (R16: these 26 sinks 3.50 ns after the gate's
# output, the gated sinks 2.77 to 3.19 ns), and insertion delay of pix_clk
# is counted from that output for them too. Buffers come off the chain's
# sink end, each moving its loads to its input, while the ungated sinks'
# mean arrival stays above the gated sinks' mean.
set chain {}
foreach inst [$block getInsts] {
  if {[regexp {^delaybuf_([0-9]+)_pix_clk$} [$inst getName] -> index]} {
    lappend chain [list $index $inst]
  }
}
set chain [lsort -integer -decreasing -index 0 $chain]
set removed 0
sta::worst_slack_cmd max
set gated_mean [net_mean pix_clk_gated]
set ungated_root [[[[$block findInst clkbuf_0_pix_clk_regs] findITerm X] getNet] getName]
while {[set ungated_mean [net_mean $ungated_root]] > $gated_mean && [llength $chain] > 0} {
  set chain [lassign $chain link]
  bypass_buffer [lindex $link 1]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  incr removed
}
puts [format "cts: %d delay buffers off the ungated pix_clk tree, its mean arrival %.3f ns, gated %.3f ns" $removed $ungated_mean $gated_mean]

# Early sinks
# The tree builder hangs some registers on a branch buffer instead of a leaf
# buffer, one level early. Sinks more than the window ahead of the latest sink
# of their domain get a clock buffer per net and per 100 um cluster, in two
# passes. The passes come after the slew splits and the delay-chain trim:
# measured before them, from the few sinks behind an overloaded branch or
# the ungated tree's delay chain (5.138 ns from the port, 3.76 ns from the
# gate), the window took 211 pix_clk clusters for early whose leaves were on
# time, and their buffers then made those sinks the latest by 0.28 ns (R13
# and R15: pix_clk skew 0.757 ns, insertion 3.552 ns at ss). A buffer adds
# 0.28 to 0.35 ns at ss. A window of 0.4 ns kept every buffered sink behind
# the latest but left the routed pix_clk skew at 0.448 ns (R17), its 26
# ungated sinks 0.24 ns ahead of the gated mean after the chain trim; at
# 0.3 ns a buffered sink can pass the latest by 0.05 ns at most. An SRAM
# clock pin is a sink too: on its own copy of a leaf it came out as the
# earliest pix_clk sink, 0.17 ns ahead of the earliest register, and its
# buffer goes just outside the macro face.
set window 0.3
set skew_buffers 0
proc early_sinks {pass} {
  global window skew_buffers
  foreach port {pix_clk mem_clk cam_clk} {
    set sinks [port_arrivals $port]
    set latest 0.0
    foreach sink $sinks {
      set latest [expr {max($latest, [lindex $sink 2])}]
    }
    set clusters {}
    foreach sink $sinks {
      lassign $sink iterm pin time
      if {$time >= $latest - $window} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set net [[$iterm getNet] getName]
      set home ""
      if {[dict exists $clusters $net]} {
        dict for {key cluster} [dict get $clusters $net] {
          lassign [lindex $cluster 0] first_x first_y
          if {abs($x - $first_x) + abs($y - $first_y) < 100000} {
            set home $key
            break
          }
        }
      }
      if {$home eq ""} {
        set home [expr {[dict exists $clusters $net] ? [dict size [dict get $clusters $net]] : 0}]
      }
      dict update clusters $net groups {
        dict lappend groups $home [list $x $y $pin $iterm]
      }
    }
    set buffered 0
    dict for {net groups} $clusters {
      dict for {key cluster} $groups {
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach member $cluster {
          lassign $member x y pin iterm
          set sum_x [expr {$sum_x + $x / 1000.0}]
          set sum_y [expr {$sum_y + $y / 1000.0}]
          lappend pins $pin
        }
        set count [llength $pins]
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
          lassign [face_location $iterm 8000] x y
          set x [expr {$x / 1000.0}]
          set y [expr {$y / 1000.0}]
        }
        set cell [expr {$count > 4 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
        insert_buffer -load_pins $pins -buffer_cell $cell \
          -location [list $x $y] \
          -buffer_name clkbuf_skew_$skew_buffers -net_name clknet_skew_$skew_buffers
        incr skew_buffers
        incr buffered
      }
    }
    puts [format "cts: pass %d %s latest %.3f ns, %d early clusters buffered" $pass $port $latest $buffered]
    foreach sink [lrange [lsort -real -decreasing -index 2 $sinks] 0 4] {
      lassign $sink iterm pin time
      puts [format "cts:   late sink %s %.3f ns on %s" [get_full_name $pin] $time [[$iterm getNet] getName]]
    }
  }
  estimate_parasitics -placement
}

# Late leaves
# The tree builder can hang a leaf buffer on a branch that runs far away and
# back: in R37 the 20 sinks of one leaf (pipe 1's pixel-out queue) came
# 5.242 ns after the port at ss, 0.16 ns after the 99th percentile, over
# three branch nets of three loads each that reach 0.8 mm east and back, at
# 0.43 to 0.47 ns of slew, while a branch buffer of the same tree stood
# 130 um from the leaf buffer. The early-sink passes below balance every
# other sink against that latest one, which moved the whole gated tree later
# (routed: 3.17 to 3.67 ns after the root gate, against a 3.5 ns target).
# A leaf buffer of the gated pix_clk tree whose sinks are in the latest 1%
# moves to a nearby branch net (clock buffers as loads, within 250 um of it)
# whose loads see the clock 0.1 to 0.5 ns before its own input does (one
# level earlier at most, which the early-sink passes make up), the latest
# such net first; the move stays only if the leaf's sinks come
# earlier and no load of that net goes over the branch slew limit of 0.3 ns.
# On R37's placement, with the gated root buffer taken off as well, four of
# six such leaves moved, the latest pix_clk sink ahead of the passes came
# 0.003 ns after the 99th percentile, and the tree stage estimated the gated
# tree at 3.076 to 3.458 ns after the root gate (3.282 to 3.787 ns before).
proc gated_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend nets {*}[gated_tree_nets $output]
    }
  }
  return $nets
}

proc pin_of {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc slow_arrival {iterm} {
  set times [rise_arrivals [pin_of $iterm]]
  return [expr {[dict exists $times slow max] ? [dict get $times slow max] : ""}]
}

proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [pin_of $iterm]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

proc leaf_latest {buffer} {
  set latest 0.0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set time [slow_arrival $iterm]
      if {$time ne ""} {
        set latest [expr {max($latest, $time)}]
      }
    }
  }
  return $latest
}

set block [ord::get_db_block]
set gated_nets [gated_tree_nets [[[$block findInst u_pix_gate/u_cell] findITerm GCLK] getNet]]
sta::worst_slack_cmd max
set sinks [port_arrivals pix_clk]
set times [lsort -real [lmap sink $sinks {lindex $sink 2}]]
set late_limit [lindex $times [expr {int([llength $times] * 0.99)}]]
set late_leaves {}
foreach sink $sinks {
  lassign $sink iterm pin time
  if {$time <= $late_limit} {
    continue
  }
  set net [$iterm getNet]
  if {[lsearch -exact $gated_nets $net] < 0} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {[string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
    dict set late_leaves [$driver getName] $driver
  }
}
# Branch nets of the gated tree with the location of their driver
set branches {}
foreach net $gated_nets {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
  }
  if {$buffers > 0 && $buffers == $loads} {
    lassign [[$output getInst] getLocation] x y
    lappend branches [list $net $x $y]
  }
}
set moved_leaves 0
dict for {name buffer} $late_leaves {
  set input_iterm [$buffer findITerm A]
  set old_net [$input_iterm getNet]
  set input_time [slow_arrival $input_iterm]
  set before [leaf_latest $buffer]
  lassign [$buffer getLocation] bx by
  set candidates {}
  foreach branch $branches {
    lassign $branch net x y
    if {$net eq $old_net || abs($x - $bx) + abs($y - $by) > 250000} {
      continue
    }
    set time ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set time [slow_arrival $iterm]
        break
      }
    }
    if {$time ne "" && $time <= $input_time - 0.1 && $time >= $input_time - 0.5} {
      lappend candidates [list $net $time]
    }
  }
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set net [lindex $candidate 0]
    $input_iterm disconnect
    $input_iterm connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set after [leaf_latest $buffer]
    if {$after < $before && [net_load_slew $net] <= 0.3} {
      puts [format "cts: late leaf %s moved from %s to %s, its sinks %.3f -> %.3f ns" $name [$old_net getName] [$net getName] $before $after]
      incr moved_leaves
      break
    }
    $input_iterm disconnect
    $input_iterm connect $old_net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
}
puts [format "cts: %d of %d late pix_clk leaves (sinks after %.3f ns) moved to a nearby earlier branch" $moved_leaves [dict size $late_leaves] $late_limit]

# Spread of the sinks' arrivals ahead of the early-sink passes
proc quantiles {port} {
  set times [lsort -real [lmap s [port_arrivals $port] {lindex $s 2}]]
  set n [llength $times]
  puts [format "cts: %s %d sinks q50 %.3f q90 %.3f q99 %.3f q995 %.3f max %.3f" $port $n [lindex $times [expr {$n/2}]] [lindex $times [expr {int($n*0.9)}]] [lindex $times [expr {int($n*0.99)}]] [lindex $times [expr {int($n*0.995)}]] [lindex $times end]]
}
foreach p {pix_clk mem_clk} { quantiles $p }
early_sinks 1
early_sinks 2

# The early-sink buffers are leaves too. A leaf split makes the sinks of
# that leaf earlier, so a third pass follows the last splits.
split_nets leaf after
split_nets branch last
early_sinks 3

# Synchronizer clocks
# The net between a synchronizer's stages gets no buffer, so its hold margin
# is the clock skew between the two flops. Each second stage is moved onto
# its first stage's leaf net: in R24 the worst hold at ff (+0.083 ns) was
# such a pair whose second stage was clocked 0.236 ns later, behind a
# balancing buffer.
set moved 0
foreach pair [synchronizer_pairs] {
  lassign $pair first second
  set clock_net [[$first findITerm CLK] getNet]
  set clock_pin [$second findITerm CLK]
  if {[$clock_pin getNet] ne $clock_net} {
    $clock_pin disconnect
    $clock_pin connect $clock_net
    incr moved
  }
}
puts "cts: $moved synchronizer second stages moved onto their first stage's leaf net"

# Legalization
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/5_1_cts.odb

report_stage 5_1_cts
