# Floorplan: die, SRAM field, camera band, pins, taps and scan flops

source flow/scripts/setup.tcl
read_views
read_verilog $build/synth/1_2_yosys.v
link_design blanes_lcs
read_constraints constraints/blanes_lcs_func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDefUnits])}] }

# Synthesized area
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]

# Die
# The outline was fixed at RTL freeze: a 4:3 die whose core held the first
# synthesized cells and the SRAMs at 45% (doc/floorplan.rst). It no longer
# follows the synthesized area.
set margin 10.0
set die_width 2935.68
set die_height 2201.76
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um" \
  $cell_area $sram_area $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# SRAM field
# Two columns of four, 35 um from the west and east core edges so that both
# short faces (port 0 and port 1 address pins) have room for their drivers.
# Rows alternate FS, N, FS, N from north to south: dout1 is on the north face
# of an N macro, so rows 0 and 1 and rows 2 and 3 face each other with their
# read data, and rows 1 and 2 face the middle channel with their write data.
set edge_strip 35.0
set read_channel 80.0
set middle_channel 200.0
set stack [expr {4 * $sram_height + 2 * $read_channel + $middle_channel}]
set north_strip [expr {($core_y1 - $core_y0 - $stack) / 2.0}]
if {$north_strip < 30.0} {
  error "floorplan: the SRAM stack of [format %.1f $stack] um leaves [format %.1f $north_strip] um strips"
}

# Each SRAM top edge lies on a 6.9 um GCell line. With the edge 0.8 um above
# one, the global router gave the GCells over the top face no vertical
# capacity and overflowed at the dout1 and din0 pins; 1.8 and 5.9 um above
# still overflowed after 25 extra iterations, and on the line none was left.
proc snap_top {y} { return [expr {round($y / 6.9) * 6.9}] }
proc snap_site {x} { return [expr {round($x / 0.46) * 0.46}] }

set west_x [snap_site [expr {$core_x0 + $edge_strip}]]
set east_x [snap_site [expr {$core_x1 - $edge_strip - $sram_width}]]
set gaps [list $north_strip $read_channel $middle_channel $read_channel]
set orients {MX R0 MX R0}
set top $core_y1
for {set row 0} {$row < 4} {incr row} {
  set top [snap_top [expr {$top - [lindex $gaps $row]}]]
  lappend row_top $top
  set top [expr {$top - $sram_height}]
}

# Pipe p owns the west (even words) and east (odd words) SRAM of row p.
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {(\d+)\\?\]\W+u_pipe\W+u_line_buffer\W+u_sram_(even|odd)\W} $name -> pipe half]} {
    error "floorplan: SRAM $name is not in a pipe's line buffer"
  }
  set x [expr {$half eq "even" ? $west_x : $east_x}]
  set y [expr {[lindex $row_top $pipe] - $sram_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $orients $pipe] -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f %.2f %s" $name $x $y [lindex $orients $pipe]]
}
check_macros

# Camera band
# The 144 wires cross the macro field on met3 in the middle of the middle
# channel. Cells are kept out of that band between the macros, and the mouths
# stay open for the first and last stages and the middle stage sits in the spine.
set channel_top [expr {[lindex $row_top 1] - $sram_height}]
set channel_bottom [lindex $row_top 2]
set band_center [expr {($channel_top + $channel_bottom) / 2.0}]
set band_half 60.0
set band_y0 [expr {$band_center - $band_half}]
set band_y1 [expr {$band_center + $band_half}]

# The rows in the band are cut as well, so that the band gets no taps and
# every row left has its own.
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $y0] || [$box yMin] >= [dbu $y1] || [$box xMax] <= [dbu $x0] || [$box xMin] >= [dbu $x1]} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set left [expr {([dbu $x0] - $row_x0) / $step}]
    set right_start [expr {$row_x0 + int(ceil(([dbu $x1] - $row_x0) / double($step))) * $step}]
    set right [expr {($row_x1 - $right_start) / $step}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $y $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right $step
    }
  }
}

foreach x [list $west_x $east_x] {
  create_blockage -region [list $x $band_y0 [expr {$x + $sram_width}] $band_y1]
}

# Pins
# The camera bus runs straight across: bit i of cam_in and of cam_out sit on the
# same met3 track, one track apart, centred in the band. place_pin takes the
# pin's centre, so each 1 um pin is set half its length inside the edge.
set track 0.68
set bus_first [expr {0.34 + round(($band_center - 72 * $track - 0.34) / $track) * $track}]
for {set bit 0} {$bit < 144} {incr bit} {
  set y [expr {$bus_first + $bit * $track}]
  place_pin -pin_name "cam_in\[$bit\]" -layer met3 -location [list 0.5 $y] -pin_size {1.0 0.3}
  place_pin -pin_name "cam_out\[$bit\]" -layer met3 -location [list [expr {$die_width - 0.5}] $y] -pin_size {1.0 0.3}
}

set spine_x0 [expr {$west_x + $sram_width}]
set spine_x1 $east_x
set north_pins [concat [get_ports {m_axi_* s_axil_* stop_*}] [get_ports {mem_clk cfg_clk mem_rst_n cfg_rst_n}]]
set south_pins [concat [get_ports {blend_* disp_* scan_*}] [get_ports {pix_clk pix_rst_n test_mode}]]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $spine_x0 $spine_x1] -pin_names $north_pins
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $spine_x0 $spine_x1] -pin_names $south_pins
set_io_pin_constraint -region [format "left:%.2f-%.2f" $channel_bottom $channel_top] -pin_names [get_ports {cam_clk cam_rst_n}]
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

# Taps
# The macros cut the rows first, and the band rows are cut after them.
cut_rows -halo_width_x 2 -halo_width_y 2
foreach x [list $west_x $east_x] {
  cut_rows_in $x $band_y0 [expr {$x + $sram_width}] $band_y1
}
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2

# Scan flops
# Every flop becomes the scan flop of the same drive before placement, so that
# placement and repair see the final cells, and keeps its name. scan_replace
# is not used because it takes flops with an extra inverted output. The chains
# are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> flop]} {
    continue
  }
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
  if {$twin eq "NULL"} {
    error "floorplan: [$inst getName] ([[$inst getMaster] getName]) has no scan flop"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "floorplan: $swapped flops replaced by scan flops"

write_db $build/2_floorplan.odb
