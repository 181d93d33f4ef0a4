# Corners of the L-shaped die and core, read back from the database

# Returns {x0 y0 x1 y1 notch_x notch_y} of the die in microns: the bounding box and the inside
# corner, where the notch's left wall meets its floor.
proc l_die {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend xs [expr {double([lindex $point 0]) / $dbu}]
    lappend ys [expr {double([lindex $point 1]) / $dbu}]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set notch_x $x1
  set notch_y $y1
  foreach x $xs y $ys {
    if {$x > $x0 && $x < $x1} {
      set notch_x $x
    }
    if {$y > $y0 && $y < $y1} {
      set notch_y $y
    }
  }
  list $x0 $y0 $x1 $y1 $notch_x $notch_y
}

# The same for the core. The database keeps only the core's bounding box, so the inside corner
# is the die's, moved in by the core margin.
proc l_core {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [l_die] die_x0 die_y0 die_x1 die_y1 notch_x notch_y
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set x1 [expr {double([$core xMax]) / $dbu}]
  set y1 [expr {double([$core yMax]) / $dbu}]
  list $x0 $y0 $x1 $y1 [expr {$notch_x - ($x0 - $die_x0)}] [expr {$notch_y - ($y0 - $die_y0)}]
}
