# Global placement, timing-driven, and the pix_clk root gate

source flow/scripts/setup.tcl
load_stage $build/3_pdn.odb
check_macros
set block [ord::get_db_block]

# Signals route on met1 to met4; the clock trunks take met3 and met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Synchronizers
# The net between the two stages of a synchronizer gets no buffer, and the
# second stage is moved next to the first after placement, so that the
# metastable node stays short.
set pairs [synchronizer_pairs]
foreach pair $pairs {
  [lindex $pair 2] setDoNotTouch 1
}

# SRAM read data
# Each dout1 pin may drive 27.6 fF, so its net gets no buffer, and after
# placement the flop that captures it is moved into the read channel right in
# front of the pin. Legalization spreads the flops of one face along their row.
set read_pins {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$sram getITerms] {
    if {[string match {dout1*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend read_pins $iterm
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# The logic fills about a seventh of the free core, so the target density
# only keeps clusters from packing too tight next to the SRAM pins.
global_placement -timing_driven -density 0.5 -pad_left 1 -pad_right 1
write_db $build/4_1_global.odb

foreach pair $pairs {
  lassign $pair first second
  lassign [$first getLocation] x y
  $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
}
puts "place: [llength $pairs] synchronizer second stages moved next to their first"

set captured 0
foreach iterm $read_pins {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
  foreach load [[$iterm getNet] getITerms] {
    set flop [$load getInst]
    if {[$load isInputSignal] && [$flop findITerm SCD] ne "NULL"} {
      set height [[$flop getMaster] getHeight]
      set y [expr {$below ? [$box yMin] - 2 * $height : [$box yMax] + $height}]
      $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
      incr captured
    }
  }
}
puts "place: $captured SRAM read-data flops moved to their dout1 pins"

# SRAM address and enable registers
# Each wrapper's port registers drive only their macro's pins, and half of
# those pins face the core edge, 683 um from the spine. The registers and the
# inverters behind them go in front of their pins, as the read-data flops do,
# so the long wire lies ahead of the register, where the cycle has room, and
# the pins see a short net.
proc pin_face_location {iterm inst} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { return [list [expr {[$box xMin] - $width - 3000}] $y] }
    1 { return [list [expr {[$box xMax] + 3000}] $y] }
    2 { return [list [expr {$x - $width / 2}] [expr {[$box yMin] - 2 * $height}]] }
    3 { return [list [expr {$x - $width / 2}] [expr {[$box yMax] + $height}]] }
  }
}

proc port_path {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set cell [[$net getFirstOutput] getInst]
    lappend cells $cell
    if {[$cell findITerm CLK] ne "NULL" || [$cell findITerm A] eq "NULL"} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  return $cells
}

set port_pins {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$sram getITerms] {
    if {[regexp {^(addr|csb)[01]} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend port_pins $iterm
    }
  }
}

# Timing-driven placement has put repeaters on these nets; they go first.
# Each is taken out in the database, since remove_buffers strips every buffer
# of the design when a name does not match.
proc remove_repeater {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  return $input
}

set repeaters 0
foreach iterm $port_pins {
  foreach cell [port_path $iterm] {
    if {[string match sky130_fd_sc_hd__buf_* [[$cell getMaster] getName]]} {
      remove_repeater $cell
      incr repeaters
    }
  }
}
# The register's enable logic (its D input's driver) goes with it.
set port_cells 0
set moved {}
foreach iterm $port_pins {
  set cells [port_path $iterm]
  set flop [lindex $cells end]
  if {[$flop findITerm D] ne "NULL" && [[$flop findITerm D] getNet] ne "NULL"} {
    set net [[$flop findITerm D] getNet]
    while {[$net getFirstOutput] ne "NULL" && [string match sky130_fd_sc_hd__buf_* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      set net [remove_repeater [[$net getFirstOutput] getInst]]
      incr repeaters
    }
    if {[$net getFirstOutput] ne "NULL"} {
      lappend cells [[$net getFirstOutput] getInst]
    }
  }
  foreach cell $cells {
    lassign [pin_face_location $iterm $cell] x y
    $cell setLocation $x $y
    dict set moved [$cell getName] [[$iterm getInst] getName]
    incr port_cells
  }
}
puts "place: $repeaters repeaters removed from SRAM address and enable nets"
puts "place: $port_cells SRAM address and enable cells moved to their pins"

# Repeaters that timing-driven placement put on the nets into the moved cells
# were sized for the old distances, so they go too, and resizing buffers the
# long wires again.
set input_repeaters 0
dict for {name sram} $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SET_B SCD SCE}} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set cell [[$net getFirstOutput] getInst]
      if {![string match sky130_fd_sc_hd__buf_* [[$cell getMaster] getName]] || [dict exists $moved [$cell getName]]} {
        break
      }
      set net [remove_repeater $cell]
      incr input_repeaters
    }
  }
}
puts "place: $input_repeaters repeaters removed from the nets into them"

# Each net from the spine into the moved cells gets a buffer next to its
# driver for each SRAM, so that the long wire to the pins and its repeaters
# stay off the paths to the driver's local loads.
set groups {}
dict for {name sram} $moved {
  set cell [$block findInst $name]
  foreach iterm [$cell getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin in {CLK RESET_B SET_B SCD SCE} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $moved [[$driver getInst] getName]]} {
      continue
    }
    dict lappend groups [list [$net getName] $sram] [get_pins "$name/$pin"]
  }
}
set isolated 0
dict for {key pins} $groups {
  set net [$block findNet [lindex $key 0]]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_4 \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name sram_port_buffer_$isolated -net_name sram_port_net_$isolated
  incr isolated
}
puts "place: $isolated buffers split the SRAM port nets from their local loads"

# Root gate
# Insertion delay is counted from u_pix_gate, so it goes to the centroid of
# the clock pins it reaches, through the clock gates behind it.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set gclk [$inst findITerm GCLK]
    if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [$gclk getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set gate [$block findInst u_pix_gate/u_cell]
if {$gate eq "NULL"} {
  error "place: no pix_clk root gate u_pix_gate/u_cell"
}
set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
set sum_x 0
set sum_y 0
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set gate_x [expr {round($sum_x / [llength $sinks])}]
set gate_y [expr {round($sum_y / [llength $sinks])}]
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED
puts [format "place: u_pix_gate at %.1f %.1f um, centroid of %d clock pins" \
  [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}] [llength $sinks]]

global_connect
write_db $build/4_1_place.odb
