# Scan chains, stitched by location within each clock domain

source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl
load_stage $build/4_1_place.odb
set block [ord::get_db_block]

# Chain plan: scan ports per clock domain, as the shift SDC constrains them
set chain_ports {
  mem_clk {0 1 2 3 4 5 6 7 8 9 10 11 12}
  pix_clk {13 14 15 16 17}
  cfg_clk {18}
  cam_clk {19}
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

# A synchronizer's first stage feeds its second stage and nothing else, so the
# second stage always follows it in the chain (its scan input then joins the
# same net) and no chain ends on a first stage.
set follower {}
set followers {}
foreach pair [synchronizer_pairs] {
  lassign $pair first second
  if {[$second findITerm SCD] eq "NULL"} {
    error "scan: [$first getName] feeds [$second getName], which is no scan flop"
  }
  dict set follower [$first getName] $second
  lappend followers [$second getName]
}

# Flops by domain, each a pair of x and y with its flop (and its follower)
set domains {}
foreach inst $flops {
  if {[$inst getName] in $followers} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_ports $port]} {
    error "scan: [$inst getName] is clocked from '$port', which has no chain"
  }
  set units [list $inst]
  if {[dict exists $follower [$inst getName]]} {
    lappend units [dict get $follower [$inst getName]]
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $units]
}

# Stitching
# Each chain takes a vertical slice of its domain's flops. It climbs the west
# half of the slice and comes down the east half, so it starts and ends near
# the scan pins on the south edge.
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

# scan_en reaches every scan flop. Repair of one net with 16,000 pins takes
# hours, so each chain gets a buffer at its centre and each run of 50 flops
# along it a buffer of its own, and repair only sizes that tree.
proc enable_buffer {name input insts} {
  global block buffer_master
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  # The buffer and its output net need different names, or the written
  # Verilog declares one name twice.
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc stitch {chain units} {
  global block scan_enable
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }
  set chain_enable [enable_buffer scan_enable_$chain $scan_enable $units]
  for {set first 0} {$first < [llength $units]} {incr first 50} {
    set run [lrange $units $first [expr {$first + 49}]]
    set enable [enable_buffer scan_enable_${chain}_[expr {$first / 50}] $chain_enable $run]
    foreach inst $run {
      # A synchronizer's inner net is dont_touch for repair, not for the chain.
      set kept [$previous isDoNotTouch]
      $previous setDoNotTouch 0
      [$inst findITerm SCD] connect $previous
      $previous setDoNotTouch $kept
      [$inst findITerm SCE] connect $enable
      set previous [[$inst findITerm Q] getNet]
    }
  }

  # The RTL ties scan_out low; a tie cell left with no load is removed.
  set tie [$out_port getNet]
  $out_port disconnect
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [[$driver findITerm HI] getNet] eq "NULL"} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $tie
    }
  }
  $out_port connect $previous
}

dict for {port members} $chain_ports {
  set placed [lsort -integer -index 0 [dict get $domains $port]]
  set count [llength $members]
  set total [llength $placed]
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $placed [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
    set half [expr {[llength $part] / 2}]
    set up [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $part $half end]]
    set units {}
    foreach unit [concat $up $down] {
      lappend units {*}[lindex $unit 2]
    }
    set chain [lindex $members $slice]
    stitch $chain $units
    puts "scan: chain $chain on $port, [llength $units] flops"
  }
}

global_connect
write_db $build/4_2_scan.odb
