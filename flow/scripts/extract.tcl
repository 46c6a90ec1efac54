# Extraction
# The slow corner takes the kit's maximum RC rules and the fast corner its
# minimum ones, each extracted on its own and read back for its corner.
# Extraction rewrites the routed wires in the database (the detailed router
# then finds non-orthogonal segments, DRT-1010), so nothing is written or
# routed after it in the same session.
proc extract_corners {folder prefix} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  define_process_corner -ext_model_index 0 X
  foreach {corner extremum} {slow max fast min} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$extremum.calibre
    write_spef $folder/${prefix}$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $folder/${prefix}$corner.spef
  }
}
