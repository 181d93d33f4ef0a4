# Hold cells in the layout, counted by the repair's names as the power and area census does

source [file join [file dirname [info script]] common.tcl]

set hold_limit [check::setting HOLD_CELL_LIMIT 2200]

check::run hold_cells $hold_limit {
  set block [check::read_layout [check::setting CHECK_DEF]]

  # The repairs name every cell they add for hold hold<N>.
  set count 0
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
      dict incr masters [[$inst getMaster] getName]
    }
  }
  dict for {master cells} $masters {
    puts [format "%-22s %5d" $master $cells]
  }
  puts "hold cells: $count of [llength [$block getInsts]] instances"
  check::result [expr {$count <= $hold_limit}] $count
}
