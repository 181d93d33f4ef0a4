# Cells by threshold flavour and drive, setup slack at SS in the functional mode, registers
# behind the clock gates

source [file join [file dirname [info script]] session.tcl]

set out_dir [census::setting CENSUS_OUT]
set block [census::read_layout]
census::read_modes {func} {ss}
set dbu [$block getDbUnitsPerMicron]

# Every standard cell with its worst setup slack
# A cell's slack is the worst over its output pins, so it is the slack of the worst path
# through it. Taps, fill, decap and edge cells carry no logic and are counted apart.
set rows {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr physical
    continue
  }
  if {![regexp {^(.*?)x(\d*p?\d+f?)_ASAP7_75t_(R|L|SL)$} $cell -> base drive flavour]} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $cell -> base flavour]} {
      error "cell $cell of [$inst getName] has no threshold suffix"
    }
    set drive -
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  set slack ""
  set clock_network 0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock_network 1
    }
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && abs($pin_slack) < 1e6 && ($slack eq "" || $pin_slack < $slack)} {
      set slack $pin_slack
    }
  }
  lappend rows [list $name $cell $flavour $base $drive [format %.5f $area] $clock_network \
    [expr {$slack eq "" ? "" : [format %.2f $slack]}]]
}
puts "physical cells left out: $physical"
census::write_csv $out_dir/cells.csv {instance cell flavour base drive area_um2 clock_network setup_slack_ss_ps} $rows

# Registers behind each clock gate, through the tree's buffers, inverters and root muxes
proc clock_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

set rows {}
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set behind [dict create]
foreach gate $gates {
  set queue [list [[$gate findITerm GCLK] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set load_cell [[$load getMaster] getName]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $load_cell] || [[$load getMaster] isBlock]} {
        if {[[$iterm getMTerm] getName] in {CLK clk wclk rclk}} {
          dict set behind [$load getName] [$gate getName]
        }
        continue
      }
      foreach output [$load getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    continue
  }
  set clock_pin [get_pins -quiet [$inst getName]/CLK]
  set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
  set gate [expr {[dict exists $behind [$inst getName]] ? [dict get $behind [$inst getName]] : "-"}]
  set d_slack ""
  set d_pin [get_pins -quiet [$inst getName]/D]
  if {$d_pin ne ""} {
    set d_slack [get_property $d_pin slack_max]
    if {$d_slack eq "" || abs($d_slack) >= 1e6} {
      set d_slack ""
    } else {
      set d_slack [format %.2f $d_slack]
    }
  }
  lappend rows [list [$inst getName] $cell [join $clocks " "] $gate $d_slack]
}
census::write_csv $out_dir/registers.csv {instance cell clocks clock_gate d_slack_ss_ps} $rows
puts "clock gates: [llength $gates], registers behind them: [dict size $behind]"

# Memory enables: the worst setup path at SS from its launching register
# The levels count the cells between the register and the pin, buffers and inverters apart, and
# the data time runs from the launching register's clock pin to the memory pin.
proc late_clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp -line {^\(\S+ \^\) r -?[0-9.]+:(-?[0-9.]+)} $text -> late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

# Every path end is read before report_arrival runs, which drops the timer's path ends.
set paths {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $census::memories} {
    continue
  }
  foreach pin_name {ce_in we_in wen_in ren_in} {
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {$pin eq ""} {
      continue
    }
    set path_end [lindex [find_timing_paths -path_delay max -scenes [get_scenes func_ss] -to $pin \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
      error "no setup path to [$inst getName]/$pin_name"
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set start_cell [file dirname $start]
    set points [get_property $path_end points]
    set cells 0
    set buffers 0
    set seen {}
    foreach point $points {
      set cell [file dirname [get_full_name [get_property $point pin]]]
      if {$cell in [list . $start_cell [$inst getName]] || $cell in $seen} {
        continue
      }
      lappend seen $cell
      if {[regexp {^(BUF|INV|HB|CKINV)} [get_name [get_property [get_cells $cell] liberty_cell]]]} {
        incr buffers
      } else {
        incr cells
      }
    }
    lappend paths [list [$inst getName] $master $pin_name $start $start_cell [get_property $path_end slack] $cells \
      $buffers [get_property [lindex $points end] arrival] [expr {[$path_end target_clk_delay] * 1e12}]]
  }
}

set rows {}
foreach path $paths {
  lassign $path macro master pin_name start start_cell slack cells buffers arrival macro_clock
  if {$start_cell eq "."} {
    set launch 0.0
  } else {
    set launch [late_clock_arrival [get_pins $start_cell/CLK] func_ss]
  }
  lappend rows [list $macro $master $pin_name $start [format %.2f $slack] $cells $buffers \
    [format %.2f [expr {$arrival - $launch}]] [format %.2f $macro_clock] [format %.2f $launch]]
}
census::write_csv $out_dir/memory_enables.csv \
  {macro cell pin startpoint slack_ss_ps logic_levels buffers data_ps macro_clock_ps launch_clock_ps} $rows
