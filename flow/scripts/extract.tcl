# Via resistance
# The platform's technology LEF has no via resistance, so the cut layers take
# the kit's nominal values before any extraction. Without them the flow's
# SPEF and the clock-tree check's own extraction of the same layout differed
# by 1 to 2 ps in the tree figures (R17).
proc cut_resistances {} {
  set tech_lef [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
  set layer ""
  set cut 0
  foreach line [split [read $tech_lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      puts "via resistance: $layer $ohms ohm"
    }
  }
  close $tech_lef
}

# Extraction
# The slow corner takes the kit's maximum RC rules and the fast corner its
# minimum ones, each extracted on its own and read back for its corner.
# Extraction rewrites the routed wires in the database (the detailed router
# then finds non-orthogonal segments, DRT-1010), so nothing is written or
# routed after it in the same session.
proc extract_corners {folder prefix} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  cut_resistances
  define_process_corner -ext_model_index 0 X
  foreach {corner extremum} {slow max fast min} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$extremum.calibre
    write_spef $folder/${prefix}$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $folder/${prefix}$corner.spef
  }
}

# Instance of a reported pin name
# The database escapes the brackets of every instance name, and the slashes
# of names that the tree stage made from hierarchical net names, while the
# reports print both bare. A name that the bracket rule misses is looked up
# among all names with their escapes removed, a table that is rebuilt when
# the repair has added instances since.
proc report_inst {block name} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {![info exists ::report_insts] || ![dict exists $::report_insts $name]} {
    set ::report_insts [dict create]
    foreach candidate [$block getInsts] {
      dict set ::report_insts [string map {\\ {}} [$candidate getName]] $candidate
    }
  }
  if {[dict exists $::report_insts $name]} {
    return [dict get $::report_insts $name]
  }
  return NULL
}

# Electrical violations by kind of net
# Every violating pin of report_check_types at one corner is put in one
# category, in this order: clock-tree pin, SRAM pin, port net, net loaded by
# an antenna diode, other data net. A line that does not parse stops the
# stage, so a changed report format cannot pass as zero. The violations of
# the last report are kept in ::violations as {corner check category net
# value}.
proc violation_category {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [list port [$bterm getNet]]
  }
  set split [string last / $name]
  set inst [report_inst $block [string range $name 0 [expr {$split - 1}]]]
  if {$split < 0 || $inst eq "NULL"} {
    error "violations: no pin $name in the database"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "violations: no pin $name in the database"
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    return [list clock $net]
  }
  if {[[$inst getMaster] isBlock]} {
    return [list sram $net]
  }
  if {$net eq "NULL"} {
    return [list other $net]
  }
  if {[llength [$net getBTerms]] > 0} {
    return [list port $net]
  }
  foreach load [$net getITerms] {
    if {[string match *__diode_* [[[$load getInst] getMaster] getName]]} {
      return [list diode $net]
    }
  }
  return [list other $net]
}

proc report_violations {label} {
  set block [ord::get_db_block]
  set categories {diode sram clock port other}
  set total 0
  set ::violations {}
  puts [format "%-28s %-5s %-12s %6s %6s %6s %6s %6s %6s" $label corner check diode sram clock port other all]
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators -no_line_splits
    set text [sta::redirect_string_end]
    set counts {}
    set check ""
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq "" || [string match ---* $line] || [string match "Pin *" $line]} {
        continue
      }
      if {$line in {"max slew" "max capacitance" "max fanout"}} {
        set check [lindex $line 1]
        continue
      }
      if {$check eq "" || ![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)$} $line -> pin value]} {
        error "violations: unparsed line '$line'"
      }
      lassign [violation_category $block $pin] category net
      dict incr counts "$check $category"
      lappend ::violations [list $corner $check $category $net $value $pin]
    }
    foreach check {slew capacitance fanout} {
      set row {}
      set sum 0
      foreach category $categories {
        set count [expr {[dict exists $counts "$check $category"] ? [dict get $counts "$check $category"] : 0}]
        lappend row $count
        incr sum $count
      }
      puts [format "%-28s %-5s %-12s %6d %6d %6d %6d %6d %6d" $label $corner $check {*}$row $sum]
      incr total $sum
    }
  }
  return $total
}
