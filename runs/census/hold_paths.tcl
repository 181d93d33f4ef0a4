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

# Clock arrival at a pin in one scene, midway between early and late as the port budgets take it
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set found {}
  foreach {line clock early late} [regexp -all -line -inline {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend found $clock $early $late
  }
  return $found
}

# Registers reached through logic cells from a net, forward to data pins or back to outputs
proc logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP|TIE)} [$master getName]]}]
}

proc registers_from {net direction} {
  set found [dict create]
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set io [[$iterm getMTerm] getIoType]
      if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "back" && $io ne "OUTPUT")} {
        continue
      }
      set inst [$iterm getInst]
      if {![logic_cell $inst]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        set other_io [[$other getMTerm] getIoType]
        if {($direction eq "forward" && $other_io eq "OUTPUT") || ($direction eq "back" && $other_io eq "INPUT")} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# Test clock arrival at every register in the test modes, with the registers on data ports
if {$mode in {bypass shift}} {
  set data_inputs {lsi_tdata* lsi_tvalid lsi_tlast lsi_tuser* spo_tready cand_data* cand_valid vec_ready
    ring_in_data* ring_in_valid}
  set data_outputs {lsi_tready spo_tdata* spo_tvalid spo_tlast cand_ready vec_data* vec_valid ring_out_data*
    ring_out_valid}
  set port_side [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $data_inputs {
      if {[string match $pattern $name]} {
        foreach register [registers_from [$bterm getNet] forward] {
          dict set port_side [string map {\\ {}} $register] input 1
        }
      }
    }
    foreach pattern $data_outputs {
      if {[string match $pattern $name]} {
        foreach register [registers_from [$bterm getNet] back] {
          dict set port_side [string map {\\ {}} $register] output 1
        }
      }
    }
  }
  if {![dict size $port_side]} {
    error "no register on a data port"
  }

  set rows {}
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    set macro [expr {[get_name [get_property $cell liberty_cell]] in [concat $census::memories frc_pll]}]
    set clock_output 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set clock_output 1
      }
    }
    set side [expr {[dict exists $port_side $name] ? [join [lsort [dict keys [dict get $port_side $name]]] " "] : "-"}]
    foreach corner {ff ss} {
      foreach {clock early late} [clock_arrival $pin ${mode}_$corner] {
        if {$clock eq "test_clk"} {
          lappend rows [list $name ${mode}_$corner [format %.3f $early] [format %.3f $late] $macro $clock_output $side]
        }
      }
    }
  }
  census::write_csv $out_dir/test_clock_$mode.csv \
    {instance scene early_ps late_ps macro clock_output port_side} $rows

  # The mean and the register the port budgets count from
  set reference [lindex [at_mean_arrival test_clk] end]
  set rows {}
  foreach corner {ff ss} {
    set scene ${mode}_$corner
    lassign [clock_arrival $reference $scene] clock early late
    lappend rows [list $scene [format %.3f [mean_clock_arrival test_clk $scene]] [get_full_name $reference] \
      [format %.3f $early] [format %.3f $late]]
  }
  census::write_csv $out_dir/test_clock_reference_$mode.csv \
    {scene mean_ps reference_pin reference_early_ps reference_late_ps} $rows
}

# SRAM clock pins against the registers that launch into their inputs, functional mode
if {$mode eq "func"} {
  set rows {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $census::memories} {
      continue
    }
    set name [$inst getName]
    set launching [dict create]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || $pin_name in {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      # Register file pins starting with r belong to the read clock, all others to the write clock.
      if {[string match fakeram* $master]} {
        set clock_pin clk
      } elseif {[string match r* $pin_name]} {
        set clock_pin rclk
      } else {
        set clock_pin wclk
      }
      foreach register [registers_from [$iterm getNet] back] {
        dict set launching $clock_pin $register 1
      }
    }
    dict for {clock_pin registers} $launching {
      set pin [get_pins $name/$clock_pin]
      foreach corner {ff ss} {
        set scene func_$corner
        lassign [clock_arrival $pin $scene] clock early late
        if {$clock eq ""} {
          error "no clock arrival at $name/$clock_pin in $scene"
        }
        set times {}
        foreach register [dict keys $registers] {
          foreach {register_clock register_early register_late} [clock_arrival [get_pins $register/CLK] $scene] {
            if {$register_clock eq $clock} {
              lappend times [expr {($register_early + $register_late) / 2.0}]
            }
          }
        }
        if {![llength $times]} {
          error "$name/$clock_pin: no launching register on $clock"
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend rows [list $name $master $clock_pin $clock $scene [format %.3f $early] [format %.3f $late] \
          [llength $times] [format %.3f $mean] [format %.3f [tcl::mathfunc::min {*}$times]] \
          [format %.3f [tcl::mathfunc::max {*}$times]]]
      }
    }
  }
  census::write_csv $out_dir/sram_clocks.csv \
    {macro cell clock_pin clock scene early_ps late_ps launching_registers launch_mean_ps launch_min_ps launch_max_ps} $rows
}
