# Every budgeted port on one corner's model alone, with ideal clocks

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc read_table {path width} {
  set rows {}
  set channel [open $path]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != $width} {
      close $channel
      error "$path: unparsed line '$line'"
    }
    lappend rows $line
  }
  close $channel
  if {$rows eq ""} {
    error "$path is empty"
  }
  return $rows
}

# Worst slack of the paths through a port, read at once
proc port_slack {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
  if {$paths eq ""} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

if {[catch {
  set work [setting TRY_WORK]
  set result [open [setting TRY_RESULT] w]

  read_liberty [setting TRY_MODEL]
  read_verilog $work/frc_try_model.v
  link_design frc_try_model
  set_cmd_units -time ps -capacitance fF

  # Clocks and budgets of the hand-off SDC
  # The timer looks the model's internal latency up at the clock port's input transition, and
  # the setup and hold arcs at the ideal clock's, so both get the same 20 ps edge.
  foreach row [read_table $work/clocks.txt 5] {
    lassign $row clock port period setup hold
    create_clock -name $clock -period $period [get_ports $port]
    set_clock_transition 20 [get_clocks $clock]
    set_input_transition 20 [get_ports $port]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold $hold [get_clocks $clock]
  }
  set budgets [read_table $work/budgets.txt 5]
  set data_edge [setting TRY_DATA_EDGE]
  foreach row $budgets {
    lassign $row port direction clock late early
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max $late [get_ports $port]
      set_input_delay -clock $clock -min $early [get_ports $port]
      set_input_transition $data_edge [get_ports $port]
    } else {
      set_output_delay -clock $clock -max $late [get_ports $port]
      set_output_delay -clock $clock -min $early [get_ports $port]
      set_load 4 [get_ports $port]
    }
  }

  # Margins
  set timed 0
  foreach row $budgets {
    lassign $row port direction
    set setup [port_slack $port $direction max]
    set hold [port_slack $port $direction min]
    if {$setup ne "none"} {
      incr timed
    }
    puts $result "port $port $direction $setup $hold"
  }
  puts $result "timed [setting TRY_CORNER] $timed of [llength $budgets]"
  puts $result end
  close $result
} message]} {
  puts "TRY model_ports_[setting TRY_CORNER] FAIL $message"
  exit 1
}
puts "TRY model_ports_[setting TRY_CORNER] PASS $timed of [llength $budgets] budgeted ports timed"
