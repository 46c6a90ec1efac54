# Power grid: met1 rails, met4 straps beside the SRAMs, met5 straps over the core

source flow/scripts/setup.tcl
load_stage $build/2_floorplan.odb

# Supplies
# The cells' VPWR and VGND and the SRAMs' vccd1 and vssd1 join one supply pair.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The straps follow the platform's pitches. met4 stops at the SRAMs, whose
# own met4 rings carry their supply; met5 runs over them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# Each macro's met4 rings (vccd1, vssd1) along its short faces are crossed by
# the core met5 straps and joined to them there.
define_pdn_grid -name sram -macro -cells $sram_master -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_supplies

write_db $build/3_pdn.odb
