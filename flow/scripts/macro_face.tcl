# A point just outside the macro face nearest to a macro pin, for the
# lower-left corner of a cell of up to 4 um, gap in database units
proc face_location {iterm gap} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$box xMin] - $gap - 4000}] }
    1 { set x [expr {[$box xMax] + $gap}] }
    2 { set y [expr {[$box yMin] - $gap - 4000}] }
    3 { set y [expr {[$box yMax] + $gap}] }
  }
  return [list $x $y]
}
