# L-shaped outline sized from the netlist

# The outline is a 3:2 box less its upper-right 40% of width and 45% of height. The core sits
# a margin of 20 sites and 4 rows inside the die, and every corner lies on the site and row grid.
namespace eval outline {
  variable aspect [expr {2.0 / 3.0}]
  variable notch_width_share 0.40
  variable notch_height_share 0.45
  variable site_width 0.054
  variable row_height 0.27
  variable margin 1.08
  variable tap_width 0.108
  variable tap_pitch 50.0
  variable cell_area 0.0
  variable macro_area 0.0

  proc snap {value grid} {
    expr {round($value / $grid) * $grid}
  }

  proc corners {width} {
    variable aspect
    variable notch_width_share
    variable notch_height_share
    variable site_width
    variable row_height
    set height [expr {$width * $aspect}]
    list [snap $width $site_width] [snap $height $row_height] \
      [snap [expr {$width * (1.0 - $notch_width_share)}] $site_width] \
      [snap [expr {$height * (1.0 - $notch_height_share)}] $row_height]
  }

  # Share of the L-shaped core taken by cells, macros and taps. Taps stand every 25 um in
  # alternate rows, with an endcap at each end of a row.
  proc fill {width} {
    variable margin
    variable row_height
    variable tap_width
    variable tap_pitch
    variable cell_area
    variable macro_area
    lassign [corners $width] die_x die_y notch_x notch_y
    set core_area [expr {($die_x - 2 * $margin) * ($notch_y - 2 * $margin) \
                         + ($notch_x - 2 * $margin) * ($die_y - $notch_y)}]
    set rows [expr {($die_y - 2 * $margin) / $row_height}]
    set tap_area [expr {$rows * ($die_x / $tap_pitch + 2) * $tap_width * $row_height}]
    expr {($cell_area + $macro_area + $tap_area) / $core_area}
  }
}

# Areas now in the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set outline::macro_area [expr {$outline::macro_area + $area}]
  } else {
    set outline::cell_area [expr {$outline::cell_area + $area}]
  }
}

# Smallest outline that keeps to the utilization
set utilization [expr {$::env(L_UTILIZATION) / 100.0}]
set low 20.0
set high 2000.0
while {$high - $low > $outline::site_width} {
  set width [expr {($low + $high) / 2}]
  if {[outline::fill $width] > $utilization} {
    set low $width
  } else {
    set high $width
  }
}

# Released outline
# A netlist that has grown by more than half a point of utilization needs a new outline and a
# new chip floorplan, so the hook stops there.
if {[info exists ::env(L_DIE_WIDTH)] && $::env(L_DIE_WIDTH) ne ""} {
  set high $::env(L_DIE_WIDTH)
  set start [outline::fill $high]
  if {$start > $utilization + 0.005} {
    error [format "outline: the netlist fills %.2f%% of the released outline, over %.1f%%" \
      [expr {100 * $start}] [expr {100 * $utilization + 0.5}]]
  }
}
lassign [outline::corners $high] die_x die_y notch_x notch_y
set margin $outline::margin

set ::env(DIE_AREA) [list 0 0 $die_x 0 $die_x $notch_y $notch_x $notch_y $notch_x $die_y 0 $die_y]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_x - $margin}] $margin \
  [expr {$die_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_y - $margin}] $margin [expr {$die_y - $margin}]]

puts [format "Outline: box %.3f x %.3f um, notch corner at (%.3f, %.3f), cells %.1f um2, macros %.1f um2, %.1f%% of the core" \
  $die_x $die_y $notch_x $notch_y $outline::cell_area $outline::macro_area [expr {100 * [outline::fill $high]}]]
