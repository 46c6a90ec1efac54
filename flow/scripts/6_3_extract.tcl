# Parasitics of the detailed route for the repair that follows

source flow/scripts/setup.tcl
source flow/scripts/extract.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_INPUT)
file mkdir $::env(ECO_DIR)
extract_corners $::env(ECO_DIR) ""
