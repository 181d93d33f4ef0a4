# Flat timing of the block at one corner from the netlist, a SPEF and the hand-off SDC

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty file $path"
  }
  return $path
}

# Worst path through a port, read at once
proc port_path {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
  if {$paths eq ""} {
    return {}
  }
  return [lindex $paths 0]
}

# Buffers of the hold repair on an input's path, with their delay, and the pin-to-register delay
proc hold_buffers {path} {
  set count 0
  set delay 0.0
  set previous_instance ""
  set previous_arrival 0.0
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set instance [file dirname $pin]
    if {[regexp {^hold[0-9]+$} $instance] && $instance eq $previous_instance} {
      incr count
      set delay [expr {$delay + $arrival - $previous_arrival}]
    }
    set previous_instance $instance
    set previous_arrival $arrival
  }
  set endpoint [get_full_name [get_property [lindex $points end] pin]]
  return [list $count [format %.1f $delay] [format %.1f [expr {$previous_arrival - $first}]] $endpoint]
}

if {[catch {
  set corner [setting TRY_CORNER]
  set work [setting TRY_WORK]
  set views [setting TRY_VIEWS]
  set result [open [setting TRY_RESULT] w]

  # Libraries of the corner
  # The memories have a typical view only, and the PLL's views come from the repository.
  set library [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
  set pll [string tolower $corner]
  foreach flavour {RVT LVT SLVT} {
    read_liberty [need_file $library/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz]
    read_liberty [need_file $library/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz]
    read_liberty [need_file $library/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz]
    read_liberty [need_file $library/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
    read_liberty [need_file $library/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz]
  }
  foreach memory {fakeram_256x64 fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty [need_file $library/$memory.lib]
  }
  read_liberty [need_file [setting TRY_REPOSITORY]/macros/frc_pll_$pll.lib]

  # Netlist, constraints and parasitics
  read_verilog [need_file $views/matapedia_frc.v]
  link_design matapedia_frc
  set_cmd_units -time ps -capacitance fF
  read_sdc [need_file $views/matapedia_frc.sdc]
  read_spef [need_file [setting TRY_SPEF]]

  # Whole block
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq ""} {
      error "no $delay path in the block"
    }
    puts $result [format "worst %s %.1f %s %s" $delay {*}$worst]
  }

  # Clock pins of the budget clocks, earliest and latest
  set channel [open [need_file $work/clocks.txt]]
  set clock_rows [split [string trim [read $channel]] \n]
  close $channel
  foreach row $clock_rows {
    set clock [lindex $row 0]
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend sinks [list $arrival [get_full_name $pin]]
      }
    }
    if {$sinks eq ""} {
      error "no clock pin of $clock"
    }
    set sinks [lsort -real -index 0 $sinks]
    foreach sink [concat [lrange $sinks 0 2] [lrange $sinks end end]] {
      puts $result [format "sink %s %d %.1f %s" $clock [llength $sinks] {*}$sink]
    }
  }

  # Budgeted ports
  set channel [open [need_file $work/budgets.txt]]
  set budgets [split [string trim [read $channel]] \n]
  close $channel
  set timed 0
  foreach row $budgets {
    if {[llength $row] != 5} {
      error "budgets.txt: unparsed line '$row'"
    }
    lassign $row port direction
    set slacks {}
    foreach delay {max min} {
      set path [port_path $port $direction $delay]
      if {$path eq ""} {
        lappend slacks none
      } else {
        lappend slacks [format %.1f [get_property $path slack]]
        if {$delay eq "max" && [string match {lsi_tdata*} $port]} {
          puts $result "lsi $port [hold_buffers $path]"
        }
      }
    }
    if {[lindex $slacks 0] ne "none"} {
      incr timed
    }
    puts $result "port $port $direction $slacks"
  }
  puts $result "timed $corner $timed of [llength $budgets]"
  puts $result end
  close $result
} message]} {
  puts "TRY flat_[setting TRY_CORNER] FAIL $message"
  exit 1
}
puts "TRY flat_$corner PASS $timed of [llength $budgets] budgeted ports timed"
