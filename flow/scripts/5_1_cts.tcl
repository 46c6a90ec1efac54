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
# trees take no non-default rule, because repair and global routing after the
# tree have stopped on it (ODB-0445, GRT-0183).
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

# The one load of a net, as the inserted buffers get a number appended to their names
proc only_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: [$net getName] has no load"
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

# cfg_clk delay
# cfg_clk and mem_clk are timed against each other, and the cfg_clk tree is
# about 2.6 ns shorter, which showed as 3,000 hold buffers on cfg to mem paths.
# A chain of clock buffers at its root brings its mean arrival to mem_clk's.
set mem_mean [mean_arrival mem_clk]
set last [only_load [[$block findBTerm cfg_clk] getNet]]
lassign [$last getLocation] x y
set stage 0
while {[set cfg_mean [mean_arrival cfg_clk]] < $mem_mean - 0.15 && $stage < 20} {
  set net [[$last findITerm X] getNet]
  insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -location [list [expr {$x / 1000.0 + 8.0 * ($stage % 10)}] [expr {$y / 1000.0 - 5.44 * (1 + $stage / 10)}]] \
    -buffer_name clkbuf_delay_cfg_clk_$stage -net_name clknet_delay_cfg_clk_$stage
  set last [only_load $net]
  estimate_parasitics -placement
  incr stage
}
puts [format "cts: cfg_clk mean arrival %.3f ns after %d delay buffers, mem_clk %.3f ns" $cfg_mean $stage $mem_mean]

# Early sinks
# The tree builder hangs some registers on a branch buffer instead of a leaf
# buffer, one level early. Sinks more than the window ahead of the latest sink
# of their domain get a clock buffer of their own per net, in two passes.
set window 0.45
set skew_buffers 0
foreach pass {1 2} {
  foreach port {pix_clk mem_clk cam_clk} {
    set sinks [port_arrivals $port]
    set latest 0.0
    foreach sink $sinks {
      set latest [expr {max($latest, [lindex $sink 2])}]
    }
    set groups {}
    foreach sink $sinks {
      lassign $sink iterm pin time
      if {$time < $latest - $window && [[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        dict lappend groups [[$iterm getNet] getName] $pin
      }
    }
    dict for {net pins} $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x / 1000.0}]
        set sum_y [expr {$sum_y + $y / 1000.0}]
      }
      set count [llength $pins]
      set cell [expr {$count > 8 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
      insert_buffer -load_pins $pins -buffer_cell $cell \
        -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        -buffer_name clkbuf_skew_$skew_buffers -net_name clknet_skew_$skew_buffers
      incr skew_buffers
    }
    puts [format "cts: pass %d %s latest %.3f ns, %d nets of early sinks buffered" $pass $port $latest [dict size $groups]]
  }
  estimate_parasitics -placement
}

# Legalization
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/5_1_cts.odb

report_stage 5_1_cts
