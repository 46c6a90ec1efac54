# Clock trees for pix_clk (from its root gate), mem_clk, cfg_clk and cam_clk

source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl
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

# SRAM clock pins
# The tree builder gives four SRAM clock pins one leaf buffer, and clk0 and
# clk1 lie on different faces of a 683 um macro, so the slew at the pins was
# 0.44 ns at the typical corner. Each pin gets a copy of its leaf buffer on the
# same input, halfway between the leaf and the macro edge next to the pin, and
# the emptied leaves are removed, so the SRAMs keep their level in the tree.
set copies 0
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach pin_name {clk0 clk1} {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    dict set leaves [$leaf getName] $leaf
    lassign [$iterm getAvgXY] found x y
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$box xMin] - 8000}] }
      1 { set x [expr {[$box xMax] + 2000}] }
      2 { set y [expr {[$box yMin] - 8000}] }
      3 { set y [expr {[$box yMax] + 2000}] }
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] "clkbuf_sram_$copies"]
    set copy_net [odb::dbNet_create $block "clknet_sram_$copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    $iterm disconnect
    $iterm connect $copy_net
    lassign [$leaf getLocation] leaf_x leaf_y
    $copy setLocation [expr {($x + $leaf_x) / 2}] [expr {($y + $leaf_y) / 2}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
dict for {name leaf} $leaves {
  set net [[$leaf findITerm X] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

# SRAM delay chain
# The tree builder balances the SRAM branch behind the pix_clk gate with a
# chain of delay buffers, before the pin copies above add a stage to it. The
# SRAM pins then came about 0.12 ns after the latest register, which set both
# the spread and the insertion delay. Buffers at the end of the chain are
# taken out while the SRAMs stay later than the registers' latest arrival
# minus one buffer's delay.
proc sram_sink_arrivals {} {
  set registers {}
  set srams {}
  foreach sink [port_arrivals pix_clk] {
    if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
      lappend srams [lindex $sink 2]
    } else {
      lappend registers [lindex $sink 2]
    }
  }
  return [list [tcl::mathfunc::max {*}$srams] [tcl::mathfunc::max {*}$registers]]
}

proc last_delay_buffer {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_*_pix_clk [$inst getName]]} {
      continue
    }
    set feeds_chain 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
        set feeds_chain 1
      }
    }
    set behind_gate 0
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[$driver getName] eq "u_pix_gate/u_cell"} {
        set behind_gate 1
        break
      }
      if {![string match delaybuf_* [$driver getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$behind_gate && !$feeds_chain} {
      return $inst
    }
  }
  return ""
}

set removed 0
while {1} {
  lassign [sram_sink_arrivals] sram_latest register_latest
  set buffer [last_delay_buffer]
  if {$buffer eq "" || $sram_latest < $register_latest} {
    break
  }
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
  estimate_parasitics -placement
  incr removed
}
puts [format "cts: %d SRAM delay buffers removed, SRAM latest %.3f ns, register latest %.3f ns" $removed $sram_latest $register_latest]

# Early sinks
# The tree builder hangs some registers on a branch buffer instead of a leaf
# buffer, one level early. Sinks more than the window ahead of the latest sink
# of their domain get a clock buffer per net and per 100 um cluster, in two
# passes.
set window 0.45
set skew_buffers 0
foreach pass {1 2} {
  foreach port {pix_clk mem_clk cam_clk} {
    set sinks {}
    foreach sink [port_arrivals $port] {
      if {[[[[lindex $sink 0] getInst] getMaster] getType] ne "BLOCK"} {
        lappend sinks $sink
      }
    }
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
        dict lappend groups $home [list $x $y $pin]
      }
    }
    set buffered 0
    dict for {net groups} $clusters {
      dict for {key cluster} $groups {
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach member $cluster {
          lassign $member x y pin
          set sum_x [expr {$sum_x + $x / 1000.0}]
          set sum_y [expr {$sum_y + $y / 1000.0}]
          lappend pins $pin
        }
        set count [llength $pins]
        set cell [expr {$count > 4 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
        insert_buffer -load_pins $pins -buffer_cell $cell \
          -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
          -buffer_name clkbuf_skew_$skew_buffers -net_name clknet_skew_$skew_buffers
        incr skew_buffers
        incr buffered
      }
    }
    puts [format "cts: pass %d %s latest %.3f ns, %d early clusters buffered" $pass $port $latest $buffered]
  }
  estimate_parasitics -placement
}

# Leaf slew
# A leaf whose sinks see more than 0.2 ns at the slow corner (about 0.13 ns at
# the typical one) is split in two: a copy of its buffer on the same input
# takes the half of the sinks on one side, so no sink gets another level.
# Branch nets are left alone, since a copy there breaks the tree's balance
# (tried: the spread rose from 0.47 to 1.4 ns).
proc clock_slews {} {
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
  return $slews
}

set splits 0
dict for {net slew} [clock_slews] {
  if {[$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {$slew <= 0.2 || [llength $loads] < 4 || ![string match *clkbuf* [[$driver getMaster] getName]]} {
    continue
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [lrange $loads [expr {[llength $loads] / 2}] end]
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$splits"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split$splits"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach load $half {
    lassign $load x y iterm
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
  $copy setPlacementStatus PLACED
  incr splits
}
estimate_parasitics -placement
set worst 0.0
dict for {net slew} [clock_slews] {
  set worst [expr {max($worst, $slew)}]
}
puts [format "cts: %d leaves split, worst clock pin slew %.3f ns" $splits $worst]

# Legalization
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/5_1_cts.odb

report_stage 5_1_cts
