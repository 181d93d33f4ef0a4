# Hold paths through the hold repair's cells, one mode at FF and SS

source [file join [file dirname [info script]] session.tcl]

set mode [census::setting CENSUS_MODE]
set out_dir [census::setting CENSUS_OUT]
set block [census::read_layout]
census::read_modes [list $mode] {ff ss}

# Hold cells
# The repair names every cell it adds hold<N>, so the name finds them. Other buffers and
# delay cells off the clock trees are listed by the cell census for the cross-check.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
if {![llength $hold_cells]} {
  error "no hold cells (hold<N>) in the database"
}
puts "hold cells: [llength $hold_cells]"
set is_hold [dict create]
foreach name $hold_cells {
  dict set is_hold $name 1
}

# Worst path per endpoint through any cell still uncovered
# A cell on a side branch of an endpoint's cone is not on that endpoint's worst path, so each
# round asks again for the cells that no path has crossed yet.
proc path_row {path_end scene is_hold} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  set slack [get_property $path_end slack]

  # Chains of hold cells and the delay each adds, input of the first to output of the last
  set cells {}
  set added 0.0
  set chain_start ""
  set last_arrival ""
  set previous_cell ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    set cell [file dirname $name]
    if {[dict exists $is_hold $cell]} {
      if {[string match */A $name]} {
        if {$chain_start eq ""} {
          set chain_start $arrival
        }
      } else {
        lappend cells $cell
        set last_arrival $arrival
      }
      set previous_cell $cell
    } elseif {$chain_start ne "" && $previous_cell ne "" && $cell ne $previous_cell} {
      set added [expr {$added + $last_arrival - $chain_start}]
      set chain_start ""
      set previous_cell ""
    }
  }
  if {$chain_start ne ""} {
    set added [expr {$added + $last_arrival - $chain_start}]
  }
  list $scene $start $end $start_clock $end_clock [format %.2f $slack] [format %.2f $added] \
    [format %.2f [expr {$slack - $added}]] [llength $cells] [join $cells ";"]
}

set rows {}
foreach corner {ff ss} {
  set scene ${mode}_$corner
  set uncovered $hold_cells
  for {set round 1} {$round <= 6 && [llength $uncovered]} {incr round} {
    set through [get_pins [lmap name $uncovered {string cat $name /Y}]]
    set paths [find_timing_paths -path_delay min -scenes [get_scenes $scene] -through $through \
      -endpoint_path_count 1 -group_path_count 1000000 -slack_max 1e6]
    set crossed [dict create]
    foreach path_end $paths {
      set row [path_row $path_end $scene $is_hold]
      lappend rows $row
      foreach cell [split [lindex $row end] ";"] {
        dict set crossed $cell 1
      }
    }
    set left {}
    foreach name $uncovered {
      if {![dict exists $crossed $name]} {
        lappend left $name
      }
    }
    puts [format "%s round %d: %d paths, %d of %d cells still uncovered" $scene $round \
      [llength $paths] [llength $left] [llength $uncovered]]
    if {[llength $left] == [llength $uncovered]} {
      break
    }
    set uncovered $left
  }
  # A cell on no timed path in this mode (a false path, a case-analysis constant) is listed
  # with an empty path, so the report can tell it from a cell that was never looked at.
  foreach name $uncovered {
    lappend rows [list $scene - - - - - - - 0 $name]
  }
}
census::write_csv $out_dir/hold_paths_$mode.csv \
  {scene startpoint endpoint start_clock end_clock slack_ps hold_delay_ps slack_without_ps cells hold_cells} $rows

# lsi_tdata bits, pin to port register, every point with its place
set rows {}
set dbu [$block getDbUnitsPerMicron]
foreach corner {ff ss} {
  set scene ${mode}_$corner
  foreach port [get_ports {lsi_tdata[*]}] {
    set bit [get_full_name $port]
    set path_end [lindex [find_timing_paths -path_delay min -scenes [get_scenes $scene] -from $port \
      -endpoint_path_count 1 -group_path_count 1] 0]
    if {$path_end eq ""} {
      continue
    }
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set clock_delay [expr {[$path_end target_clk_delay] * 1e12}]
    set required [expr {[$path_end data_required_time] * 1e12}]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      set x ""
      set y ""
      set master "port"
      set inst [$block findInst [string map {\[ \\[ \] \\]} [file dirname $name]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [file dirname $name]]
      }
      if {[file dirname $name] ne "." && $inst ne "NULL"} {
        set x [format %.3f [expr {double([[$inst getBBox] xMin]) / $dbu}]]
        set y [format %.3f [expr {double([[$inst getBBox] yMin]) / $dbu}]]
        set master [[$inst getMaster] getName]
      } else {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
          set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
          set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
          set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
      }
      lappend rows [list $scene $bit $end [format %.2f $slack] [format %.2f $clock_delay] [format %.2f $required] \
        $name $master [format %.2f [get_property $point arrival]] $x $y]
    }
  }
}
census::write_csv $out_dir/lsi_paths_$mode.csv \
  {scene bit endpoint slack_ps clock_delay_ps required_ps pin cell arrival_ps x_um y_um} $rows
