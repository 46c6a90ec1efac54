# Libraries, views and parasitics shared by every stage

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

set build $::env(BUILD_DIR)
set views $build/views
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Slow and fast corners; the SRAM has its typical view at both
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} {
  read_liberty -corner $corner $views/${sram_master}_TT_1p8V_25C.lib
}

# Kit cells the flow never uses: probes, multi-domain cells, the enable flop
# (its scan twin is twice as slow as a mux and a flop), a222oi_1 (its output
# slew at ss is over the repair target on any load, see flow/config.mk) and the
# scan flops with an inverted output, which scan_replace would take for flops
# that have none
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
  sky130_fd_sc_hd__a222oi_1
  sky130_fd_sc_hd__sdfrbp_* sky130_fd_sc_hd__sdfsbp_* sky130_fd_sc_hd__sdfxbp_*
  sky130_fd_sc_hd__sedfxbp_*
}

proc read_views {} {
  global platform views sram_master
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $views/$sram_master.lef
}

# The timer only warns about an SDC name that matches nothing and applies the
# constraint to what is left, so such a name stops the flow here.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} [utl::teeStringEnd]]
  if {$unmatched > 0} {
    error "$sdc: $unmatched names match nothing"
  }
}

proc load_stage {odb} {
  global dont_use platform
  read_db $odb
  read_constraints constraints/blanes_lcs_func.sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# Repair outside the clock trees buffers data with data buffers, so the
# clock buffers are left to the tree stage.
proc data_repair_cells {} {
  set_dont_use {sky130_fd_sc_hd__clkbuf_*}
}

# Synchronizer pairs: each first stage (stage1 of lcs_sync or lcs_reset_sync)
# with the flop its output feeds
# After scan insertion the first stage drives both the D and the SCD pin of
# its second stage, so the loads are counted by cell.
proc synchronizer_pairs {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {sync[^/]*/stage1\W} [$inst getName]] || [$inst findITerm Q] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Q] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] != 1} {
      error "synchronizer [$inst getName] feeds [llength $loads] cells"
    }
    lappend pairs [list $inst [lindex $loads 0] $net]
  }
  return $pairs
}

# SRAMs: fixed, inside the core, on the manufacturing grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$edge % $grid != 0} {
        error "macro $name is off the manufacturing grid ($edge dbu)"
      }
    }
    foreach other $placed {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        error "macro $name overlaps another macro"
      }
    }
    lappend placed $box
  }
  puts "macros: [llength $placed] fixed, inside the core, on the grid, apart"
}

# Supplies: every power pin on VDD and every ground pin on VSS
proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {($net eq "NULL" || [$net getName] ne $supply) && [incr loose] <= 20} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $supply"
      }
    }
  }
  if {$loose > 0} {
    error "supply: $loose supply pins are not on their net"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
