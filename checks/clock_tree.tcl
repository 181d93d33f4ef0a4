# Clock skew and insertion delay per clock on the built trees, SRAM clock pins included

source [file join [file dirname [info script]] common.tcl]

set skew_limit [check::setting CORE_SKEW_LIMIT_PS 40]
set memory_expected [check::setting MEMORY_CLOCK_PINS 26]

check::run clock_tree ${skew_limit}ps {
  set corners {ss tt ff}
  set clocks {core_clk fab_clk ring_clk}
  set block [check::read_layout [check::setting CHECK_DEF]]
  check::read_corners $corners
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  puts "parasitics: [check::parasitics $corners]"

  # A tree must exist: no net may still drive a large share of a clock's registers.
  foreach clock $clocks {
    set loads [dict create]
    set registers [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach pin $registers {
      dict incr loads [get_full_name [get_nets -of_objects $pin]]
    }
    set widest [tcl::mathfunc::max {*}[dict values $loads]]
    puts "$clock: [llength $registers] register clock pins on [dict size $loads] leaf nets, at most $widest on one"
    if {[llength $registers] > 64 && $widest > [llength $registers] / 4} {
      error "no clock tree for $clock in this database"
    }
  }

  # Nominal latency of the clock's rising edge at a pin at one corner: the middle of the
  # early and late arrivals, which the constraints' derates pull apart
  proc latency {pin clock corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[string first "($clock ^)" $line] < 0} {
        continue
      }
      foreach {all early late} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $line] {
        return [expr {($early + $late) / 2.0}]
      }
    }
    return ""
  }

  # Sinks of each clock: register clock pins, and the clock pins of the memories, directly on
  # the tree or behind a clock gate. A memory pin that no clock reaches would drop out of the
  # skew figures unseen, so every one of them must be found.
  set memory_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_pll"} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend memory_pins $pin
      }
    }
  }
  puts "memory clock pins: [llength $memory_pins], $memory_expected expected"
  if {[llength $memory_pins] < $memory_expected} {
    error "[llength $memory_pins] memory clock pins carry a clock, $memory_expected expected"
  }
  set memory_timed 0

  set core_skew 0.0
  foreach clock $clocks {
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend registers $pin
      }
    }
    set memories {}
    foreach pin $memory_pins {
      if {[latency $pin $clock tt] ne ""} {
        lappend memories $pin
      }
    }
    incr memory_timed [llength $memories]
    foreach corner $corners {
      set values {}
      set earliest ""
      set latest ""
      foreach pin $registers {
        set value [latency $pin $clock $corner]
        if {$value eq ""} {
          error "no arrival of $clock at [get_full_name $pin] ($corner)"
        }
        lappend values $value
        if {$earliest eq "" || $value < [lindex $earliest 0]} {
          set earliest [list $value [get_full_name $pin]]
        }
        if {$latest eq "" || $value > [lindex $latest 0]} {
          set latest [list $value [get_full_name $pin]]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set memory_values {}
      set memory_worst ""
      foreach pin $memories {
        set value [latency $pin $clock $corner]
        lappend memory_values $value
        if {$memory_worst eq "" || abs($value - $mean) > abs($memory_worst - $mean)} {
          set memory_worst $value
          set memory_name [get_full_name $pin]
        }
      }
      set all [concat $values $memory_values]
      set low [tcl::mathfunc::min {*}$all]
      set high [tcl::mathfunc::max {*}$all]
      set skew [expr {$high - $low}]
      set register_skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      puts [format "%-8s %s  insertion mean %6.1f min %6.1f max %6.1f ps, skew %5.1f ps over %d registers and %d memory pins (registers alone %.1f ps)" \
        $clock $corner $mean $low $high $skew [llength $values] [llength $memory_values] $register_skew]
      puts [format "%-8s %s  earliest register %s %.1f ps, latest %s %.1f ps" $clock $corner \
        [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0]]
      if {$memory_worst ne ""} {
        puts [format "%-8s %s  memory pin farthest from the mean: %s %+.1f ps" $clock $corner $memory_name \
          [expr {$memory_worst - $mean}]]
      }
      if {$clock eq "core_clk"} {
        set core_skew [expr {max($core_skew, $skew)}]
      }
    }
  }

  if {$memory_timed < [llength $memory_pins]} {
    error "$memory_timed of [llength $memory_pins] memory clock pins have an arrival of [join $clocks {, }]"
  }

  # OpenSTA's skew between launch and capture on timed paths, clock uncertainty included
  puts "OpenSTA clock skew on timed paths, ss:"
  report_clock_skew -setup -scenes ss -digits 1

  check::result [expr {$core_skew <= $skew_limit}] [format "%.1fps" $core_skew]
}
