# Parasitics of the detailed route for the repair that follows

source flow/scripts/setup.tcl
source flow/scripts/extract.tcl
set ::clock_tree_built 1
load_stage $build/6_2_detailed_route.odb
file mkdir $build/eco
extract_corners $build/eco ""
