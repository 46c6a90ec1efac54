# Antenna repair
# The SRAM read-data and synchronizer nets are kept from buffering, and a diode
# on them is harmless, so that flag is lifted for the repair (ODB-0373
# otherwise) and set again after it.
proc antenna_repair {iterations} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations $iterations -ratio_margin 30
  foreach net $kept {
    $net setDoNotTouch 1
  }
}
