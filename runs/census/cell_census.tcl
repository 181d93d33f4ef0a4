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
  lappend rows [list [$inst getName] $cell [join $clocks " "] $gate]
}
census::write_csv $out_dir/registers.csv {instance cell clocks clock_gate} $rows
puts "clock gates: [llength $gates], registers behind them: [dict size $behind]"
