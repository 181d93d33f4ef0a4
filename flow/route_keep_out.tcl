# Routing blockages over the PLL keep-out

# The keep-out holds no cells, but the router would still run other nets through it. Each
# signal layer gets a blockage over the whole ring around the PLL, less a corridor in front of
# the PLL's pins on their own layer: M4 on the left side and M5 on the top side. Those layers
# run across the ring there, so a wire in a corridor can only end on a PLL pin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set keep_out [expr {round($::env(PLL_KEEP_OUT) * $dbu)}]
set die [$block getDieArea]
set margin [expr {round(1.0 * $dbu)}]

set x0 [expr {max([$die xMin], [$pll_box xMin] - $keep_out)}]
set y0 [expr {max([$die yMin], [$pll_box yMin] - $keep_out)}]
set x1 [expr {min([$die xMax], [$pll_box xMax] + $keep_out)}]
set y1 [expr {min([$die yMax], [$pll_box yMax] + $keep_out)}]
set px0 [$pll_box xMin]
set py0 [$pll_box yMin]
set px1 [$pll_box xMax]
set py1 [$pll_box yMax]

# Pin spans on each side
set left_edges {}
set top_edges {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$iterm getBBox]
  if {[$box xMin] == $px0} {
    lappend left_edges [$box yMin] [$box yMax]
  } elseif {[$box yMax] == $py1} {
    lappend top_edges [$box xMin] [$box xMax]
  }
}
if {![llength $left_edges] || ![llength $top_edges]} {
  error "keep-out blockage: PLL pins not found on the left and top sides"
}
set left_low [expr {[tcl::mathfunc::min {*}$left_edges] - $margin}]
set left_high [expr {[tcl::mathfunc::max {*}$left_edges] + $margin}]
set top_low [expr {[tcl::mathfunc::min {*}$top_edges] - $margin}]
set top_high [expr {[tcl::mathfunc::max {*}$top_edges] + $margin}]

# Ring strips: left, right, bottom, top
proc keep_out_strips {x0 y0 x1 y1 px0 py0 px1 py1} {
  set strips {}
  foreach box [list [list $x0 $y0 $px0 $y1] [list $px1 $y0 $x1 $y1] [list $px0 $y0 $px1 $py0] [list $px0 $py1 $px1 $y1]] {
    lassign $box a b c d
    if {$c > $a && $d > $b} {
      lappend strips $box
    }
  }
  return $strips
}

set count 0
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  foreach strip [keep_out_strips $x0 $y0 $x1 $y1 $px0 $py0 $px1 $py1] {
    lassign $strip a b c d
    set pieces [list $strip]
    if {$name eq "M4" && $c == $px0} {
      set pieces [list [list $a $b $c [expr {min($d, $left_low)}]] [list $a [expr {max($b, $left_high)}] $c $d]]
    } elseif {$name eq "M5" && $b == $py1 && $a == $px0} {
      set pieces [list [list $a $b [expr {min($c, $top_low)}] $d] [list [expr {max($a, $top_high)}] $b $c $d]]
    }
    foreach piece $pieces {
      lassign $piece a b c d
      if {$c > $a && $d > $b} {
        odb::dbObstruction_create $block $layer $a $b $c $d
        incr count
      }
    }
  }
}
puts "keep-out blockage: $count routing blockages on M1 to M7 around [$pll getName]"
