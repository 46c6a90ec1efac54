# Placed design against the floorplan, scan and routing-layer targets

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/blanes_lcs"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/4_3_resize.odb"}]
source flow/scripts/clock_report.tcl
read_db $odb
set block [ord::get_db_block]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }

# One line per check; a check that can't be measured fails
set passed 0
set failed 0
proc check {name script} {
  global passed failed
  if {[catch {uplevel #0 $script} outcome]} {
    set outcome [list 0 "not measured: $outcome"]
  }
  lassign $outcome ok figure
  if {$ok} {
    incr passed
    puts "PASS $name: $figure"
  } else {
    incr failed
    puts "FAIL $name: $figure"
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}

# Die
check "die outline" {
  list [expr {[$die dx] == 2935680 && [$die dy] == 2201760}] [format "%.2f x %.2f um (2935.68 x 2201.76 fixed at RTL freeze)" [um [$die dx]] [um [$die dy]]]
}

check utilization {
  set stat [open $build/synth/reports/synth_stat.txt]
  regexp {Chip area for top module '[^']+': ([0-9.]+)} [read $stat] -> area
  close $stat
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set percent [expr {100.0 * $area / $core_area}]
  list [expr {$percent <= 50.0}] [format "%.2f%% of the core (at most 50) for %.0f um2 of synthesized cells and SRAMs" $percent $area]
}

check "die aspect" {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  list [expr {abs($ratio - 4.0 / 3.0) < 0.001}] [format "%.2f x %.2f um, %.4f (4:3 is 1.3333)" [um [$die dx]] [um [$die dy]] $ratio]
}

# Keep-outs
# The band lies in the middle channel, below row 1 and above row 2.
check "camera band" {
  set rows [lsort -integer -decreasing -unique [lmap sram $srams { [$sram getBBox] yMin }]]
  set channel_top [lindex $rows 1]
  set channel_bottom [expr {[lindex $rows 2] + [[[lindex $srams 0] getBBox] getDY]}]
  set bands [$block getBlockages]
  set heights {}
  set outside 0
  foreach band $bands {
    set box [$band getBBox]
    lappend heights [format %.1f [um [$box getDY]]]
    if {[$box yMin] < $channel_bottom || [$box yMax] > $channel_top || [um [$box getDY]] < 100.0} {
      incr outside
    }
  }
  list [expr {[llength $bands] == 2 && $outside == 0}] "[llength $bands] blockages (2 expected), [join $heights { and }] um high, $outside outside the middle channel or under 100 um"
}

check "band cells" {
  set intruders {}
  foreach band [$block getBlockages] {
    set box [$band getBBox]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {![[$inst getMaster] isBlock] && [$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
        lappend intruders [$inst getName]
      }
    }
  }
  list [expr {[llength $intruders] == 0}] "[llength $intruders] cells in the camera band [lrange $intruders 0 2]"
}

check "edge strips" {
  set strips {}
  foreach sram $srams {
    set box [$sram getBBox]
    lappend strips [um [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax])}]]
  }
  set low [tcl::mathfunc::min {*}$strips]
  set high [tcl::mathfunc::max {*}$strips]
  list [expr {[llength $strips] == 8 && $low >= 30.0 && $high <= 40.0}] [format "%d SRAMs %.2f to %.2f um from the west or east core edge (30 to 40)" [llength $strips] $low $high]
}

# Pins
set pin_sides {
  north {m_axi_* s_axil_* stop_* mem_clk cfg_clk mem_rst_n cfg_rst_n}
  south {blend_* disp_* pix_clk pix_rst_n scan_* test_mode}
  west {cam_in* cam_clk cam_rst_n}
  east {cam_out*}
}

proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        lappend sides north
      } elseif {[$box yMin] == [$die yMin]} {
        lappend sides south
      } elseif {[$box xMin] == [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

set expected_side {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side none
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set side $edge
      }
    }
  }
  dict lappend expected_side $side $bterm
}

foreach edge {north south west east} {
  check "pins $edge" {
    set ports [expr {[dict exists $expected_side $edge] ? [dict get $expected_side $edge] : {}}]
    set wrong {}
    foreach bterm $ports {
      if {[pin_side $bterm] ne $edge} {
        lappend wrong "[$bterm getName] ([pin_side $bterm])"
      }
    }
    list [expr {[llength $ports] > 0 && [llength $wrong] == 0}] "[llength $ports] ports, [llength $wrong] elsewhere [lrange $wrong 0 2]"
  }
}

check "pins assigned" {
  set loose [expr {[dict exists $expected_side none] ? [lmap bterm [dict get $expected_side none] { $bterm getName }] : {}}]
  list [expr {[llength $loose] == 0}] "[llength $loose] ports on no edge's list [lrange $loose 0 4]"
}

# SRAM field
# Rows north to south are FS, N, FS, N (MX, R0 in the database), pipe p on
# row p, the even-word SRAM west and the odd-word SRAM east.
check "macro orientation" {
  set rows [lsort -integer -decreasing -unique [lmap sram $srams { [$sram getBBox] yMin }]]
  set faults {}
  foreach sram $srams {
    set box [$sram getBBox]
    set row [lsearch $rows [$box yMin]]
    set name [$sram getName]
    regexp {(\d+)\\?\]\W+u_pipe\W+u_line_buffer\W+u_sram_(even|odd)\W} $name -> pipe half
    set west [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]}]
    set orient [lindex {MX R0 MX R0} $row]
    if {$row != $pipe || [$sram getOrient] ne $orient || $west != ($half eq "even")} {
      lappend faults "$name on row $row [$sram getOrient]"
    }
  }
  list [expr {[llength $rows] == 4 && [llength $srams] == 8 && [llength $faults] == 0}] "[llength $srams] SRAMs in [llength $rows] rows, [llength $faults] misplaced [lrange $faults 0 1]"
}

check "macro tops" {
  set worst 0.0
  foreach sram $srams {
    set top [um [[$sram getBBox] yMax]]
    set offset [expr {$top - round($top / 6.9) * 6.9}]
    set worst [expr {max($worst, abs($offset))}]
  }
  list [expr {$worst < 0.005}] [format "every top edge within %.3f um of a multiple of 6.9 um" $worst]
}

# Placement
check "read capture" {
  set worst 0.0
  set pins 0
  set uncaptured 0
  foreach sram $srams {
    foreach iterm [$sram getITerms] {
      if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr pins
      lassign [$iterm getAvgXY] found pin_x pin_y
      set flops 0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getInst] findITerm SCD] ne "NULL"} {
          lassign [$load getAvgXY] found x y
          set worst [expr {max($worst, [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]])}]
          incr flops
        }
      }
      if {$flops == 0} {
        incr uncaptured
      }
    }
  }
  list [expr {$pins == 256 && $uncaptured == 0 && $worst <= 100.0}] [format "%d dout1 pins, %d without a flop, farthest flop %.1f um (Manhattan, at most 100)" $pins $uncaptured $worst]
}

# Clock pins behind a net, through the clock gates on the way
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set gclk [[$iterm getInst] findITerm GCLK]
    if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [$gclk getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

check "root gate" {
  set gate [$block findInst u_pix_gate/u_cell]
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  lassign [pin_centroid $sinks] centre_x centre_y
  lassign [$gate getLocation] gate_x gate_y
  set distance [um [expr {abs($gate_x - $centre_x) + abs($gate_y - $centre_y)}]]
  list [expr {$distance <= 50.0}] [format "u_pix_gate %.1f um from the centroid of %d clock pins (at most 50)" $distance [llength $sinks]]
}

# Scan
# A chain runs from scan_in[c] through SCD and Q of each flop to scan_out[c],
# through the port and repair buffers on the way.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

set chains {}
check "scan chains" {
  set faults {}
  set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
  for {set chain 0} {$chain < $ports} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set next [scan_loads $net]
    while {[llength $next] == 1 && "scan_out\[$chain\]" ni $next && [llength $flops] < 20000} {
      lappend flops [lindex $next 0]
      set next [scan_loads [[[lindex $flops end] findITerm Q] getNet]]
    }
    if {"scan_out\[$chain\]" ni $next} {
      lappend faults "chain $chain stops after [llength $flops] flops at [llength $next] loads"
    }
    dict set chains $chain $flops
  }
  set lengths [lmap {chain flops} $chains { llength $flops }]
  list [expr {[llength $faults] == 0}] "[dict size $chains] chains from scan_in to scan_out, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops [lrange $faults 0 1]"
}

check "scan chain length" {
  set long {}
  dict for {chain flops} $chains {
    if {[llength $flops] > 1000} {
      lappend long "$chain:[llength $flops]"
    }
  }
  list [expr {[dict size $chains] > 0 && [llength $long] == 0}] "chains over 1,000 flops: [expr {[llength $long] ? $long : {none}}]"
}

check "scan domains" {
  set mixed {}
  set domains {}
  dict for {chain flops} $chains {
    set ports [lsort -unique [lmap flop $flops { clock_port [[$flop findITerm CLK] getNet] }]]
    lappend domains "$chain:[join $ports /]"
    if {[llength $ports] != 1} {
      lappend mixed $chain
    }
  }
  list [expr {[llength $mixed] == 0}] "[llength $mixed] chains not on exactly one clock ([join $domains { }])"
}

check "scan ends" {
  set ends {}
  dict for {chain flops} $chains {
    if {[regexp {sync[^/]*/stage1\W} [[lindex $flops end] getName]]} {
      lappend ends $chain
    }
  }
  list [expr {[llength $ends] == 0}] "[llength $ends] chains end on a synchronizer's first stage $ends"
}

check "scan coverage" {
  set on_chain {}
  dict for {chain flops} $chains {
    foreach flop $flops {
      dict set on_chain [$flop getName] 1
    }
  }
  set scan_flops 0
  set missing {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
      if {![dict exists $on_chain [$inst getName]]} {
        lappend missing [$inst getName]
      }
    }
  }
  list [expr {[llength $missing] == 0 && [dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops scan flops on a chain [lrange $missing 0 2]"
}

# Routing layers
check "routing layers" {
  set settings {}
  foreach script [glob flow/scripts/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> layers]} {
        lappend settings [file tail $script] $layers
      }
    }
    close $file
  }
  set wrong {}
  foreach {script layers} $settings {
    foreach {option range} $layers {
      if {![regexp {^met\d-met4$} $range]} {
        lappend wrong "$script $option $range"
      }
    }
  }
  list [expr {[llength $settings] > 0 && [llength $wrong] == 0}] "[expr {[llength $settings] / 2}] set_routing_layers up to met4, [llength $wrong] above or below [lrange $wrong 0 1]"
}

check "pin layers" {
  set layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  list [expr {[llength [lsearch -all -inline -not -regexp [dict keys $layers] {^met[1-4]$}]] == 0}] "signal pins on [dict keys $layers] (met1 to met4)"
}

# pdngen also leaves small met2 and met3 patches in the via stacks, at most a
# strap wide, which are no part of the grid's own layers.
check "power grid layers" {
  set shapes {}
  set patch 0.0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set kind [string tolower [$sbox getWireShapeType]]
        if {$kind eq "drcfill"} {
          set patch [expr {max($patch, [um [expr {max([$sbox getDX], [$sbox getDY])}]])}]
        } else {
          dict incr shapes "[[$sbox getTechLayer] getName] $kind"
        }
      }
    }
  }
  set kinds [lsort [dict keys $shapes]]
  list [expr {$kinds eq {{met1 followpin} {met4 stripe} {met5 stripe}} && $patch <= 1.6}] [format "shapes on %s (met1 rails, met4 and met5 straps), via patches up to %.2f um" [join $kinds {, }] $patch]
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
