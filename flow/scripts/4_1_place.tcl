# Global placement, timing-driven, and the pix_clk root gate

source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl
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

# Root gate
# Insertion delay is counted from u_pix_gate, so it goes to the centroid of
# the clock pins it reaches, through the clock gates behind it.
set gate [$block findInst u_pix_gate/u_cell]
if {$gate eq "NULL"} {
  error "place: no pix_clk root gate u_pix_gate/u_cell"
}
set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
lassign [pin_centroid $sinks] centre_x centre_y
set gate_x [expr {int(floor($centre_x))}]
set gate_y [expr {int(floor($centre_y))}]
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED
puts [format "place: u_pix_gate at %.1f %.1f um, centroid of %d clock pins" \
  [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}] [llength $sinks]]

global_connect
write_db $build/4_1_place.odb
