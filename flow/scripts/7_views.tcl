# Hand-off views of the final layout: abstract, netlists and typical parasitics

source flow/scripts/extract.tcl
set_thread_count $::env(NUM_CORES)
set build $::env(BUILD_DIR)
set handoff $build/handoff
set platform $::env(FLOW_HOME)/platforms/sky130hd
file mkdir $handoff
read_db $build/final/6_final.odb
set block [ord::get_db_block]

# Antenna areas behind each pin
# OpenROAD's abstract carries none, so the top's antenna check would see a bare
# pin. Each pin gets the gate and diffusion areas of the cells on its net.
set cell_areas {}
foreach lef [list $platform/lef/sky130_fd_sc_hd_merged.lef $build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef] {
  set source [open $lef]
  foreach line [split [read $source] \n] {
    regexp {^\s*MACRO\s+(\S+)} $line -> macro
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.]+)} $line -> kind area]} {
      dict set cell_areas $macro/$pin $kind $area
    }
  }
  close $source
}

set pin_areas {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set areas {ANTENNAGATEAREA 0 ANTENNADIFFAREA 0}
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $cell_areas $key]} {
      dict for {kind area} [dict get $cell_areas $key] {
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
      }
    }
  }
  dict set pin_areas [$bterm getName] $areas
}

# Abstract
# Every met5 shape is a supply strap and each strap is a pin, so the met5
# obstruction that -bloat_occupied_layers writes is dropped and the straps stay
# open to the top's grid. That holds only while signals stop at met4.
set tech [ord::get_db_tech]
if {[$block getMaxRoutingLayer] > [[$tech findLayer met4] getRoutingLevel]} {
  error "abstract: signals are routed above met4"
}
close [file tempfile raw_abstract blanes_lcs.lef]
write_abstract_lef -bloat_occupied_layers $raw_abstract
set source [open $raw_abstract]
set lines [split [string trimright [read $source]] \n]
close $source
file delete $raw_abstract

# The obstructions are also cut back to the block's outline, which the bloat
# oversteps by half a micron.
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]
set abstract {}
set obstruction 0
set drop 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  }
  if {$obstruction && [regexp {^\s*(?:LAYER\s+(\S+)|END)} $line -> layer]} {
    set drop [expr {$layer eq "met5"}]
  }
  if {$drop} {
    continue
  }
  if {$obstruction && [regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> rect x1 y1 x2 y2]} {
    set line [format "%s %.3f %.3f %.3f %.3f ;" $rect [expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && [dict exists $pin_areas $name]} {
    dict for {kind area} [dict get $pin_areas $name] {
      if {$area > 0} {
        lappend abstract [format "    %s %.4f ;" $kind $area]
      }
    }
  }
  lappend abstract $line
}
set target [open $handoff/blanes_lcs.lef w]
puts $target [join $abstract \n]
close $target

# Netlists
# blanes_lcs.v leaves out the cells without signal pins (fill, tap, decap) and
# serves simulation and timing. blanes_lcs_pg.v keeps every cell with its
# supply pins, for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/blanes_lcs.v
write_verilog -include_pwr_gnd $handoff/blanes_lcs_pg.v

# Typical parasitics
# The finish stage writes the slow (maximum rules) and fast (minimum rules)
# SPEF. Extraction changes the database, so it comes last.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.nom.calibre
write_spef $handoff/blanes_lcs_typical.spef
