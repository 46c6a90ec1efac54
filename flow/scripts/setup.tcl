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
# (its scan twin is twice as slow as a mux and a flop) and the scan flops with
# an inverted output, which scan_replace would take for flops that have none
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
  sky130_fd_sc_hd__sdfrbp_* sky130_fd_sc_hd__sdfsbp_* sky130_fd_sc_hd__sdfxbp_*
  sky130_fd_sc_hd__sedfxbp_*
}

proc read_views {} {
  global platform views sram_master
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $views/$sram_master.lef
}

proc load_stage {odb} {
  global dont_use platform
  read_db $odb
  read_sdc constraints/blanes_lcs_func.sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# Synchronizer pairs: each first stage (stage1 of lcs_sync or lcs_reset_sync)
# with the flop its output feeds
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
    if {[llength $loads] != 1} {
      error "synchronizer [$inst getName] feeds [llength $loads] cells"
    }
    lappend pairs [list $inst [lindex $loads 0] $net]
  }
  return $pairs
}
