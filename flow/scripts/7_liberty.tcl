# Timing model of the block at one corner (VIEW_CORNER, VIEW_PVT)

source flow/scripts/view_corner.tcl

# Constraints
# write_timing_model counts an input's driving cell into every arc from that
# input (25 ps on each clock), and the top then adds its own driver again. The
# model is written from a copy of the functional SDC without set_driving_cell.
set ::clock_tree_built 1
set source [open $::env(VIEW_SDC)]
set sdc [regsub -all -line {^\s*set_driving_cell\M.*$} [read $source] {}]
close $source
if {[string first set_driving_cell $sdc] >= 0} {
  error "liberty: a set_driving_cell is left in the SDC copy"
}
set copy [file tempfile copy_path blanes_lcs_func.sdc]
puts $copy $sdc
close $copy
read_sdc $copy_path
file delete $copy_path

# Derates
# The integrator times the model with its own OCV derate, so the model must
# carry none, or it would count twice. write_timing_model in this OpenROAD
# ignores derates (a late derate of 2.0 gave the same file), but they are set
# to 1 here so that the model stays free of them if that changes. The SRAM's 10%
# for its typical-only view touches no arc of the model, because every port
# is registered and no clock passes an SRAM.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $sram] == 0} {
  error "liberty: no SRAM cell in the loaded views"
}
set_timing_derate -cell_delay -early 1.0 $sram
set_timing_derate -cell_delay -late 1.0 $sram

read_spef $handoff/blanes_lcs_$corner.spef
write_timing_model -library_name blanes_lcs_$pvt -cell_name blanes_lcs $handoff/blanes_lcs_$pvt.lib
