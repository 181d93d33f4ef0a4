# Slew of the test_mode distribution as the routed repair judges it, on a routed database

set project [file normalize [file join [file dirname [info script]] ..]]
source [file join $project flow clock_net.tcl]
source [file join $project flow route_eco.tcl]

foreach name {TEST_MODE_DB TEST_MODE_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "test mode slew: $name names no file"
  }
}
if {![info exists ::env(TEST_MODE_CASE)] || $::env(TEST_MODE_CASE) ni {held freed}} {
  error "test mode slew: TEST_MODE_CASE must be held or freed"
}
if {![info exists ::env(TEST_MODE_PAIR)] || $::env(TEST_MODE_PAIR) ni {buffers gates}} {
  error "test mode slew: TEST_MODE_PAIR must be buffers or gates"
}
set case $::env(TEST_MODE_CASE)
set pair_kind $::env(TEST_MODE_PAIR)

# Session as the route stage has it
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TEST_MODE_DB)
source $::env(LAYER_PARASITICS_FILE)
erase_non_stage_variables route
source [file join $project flow test_modes.tcl]
read_spef $::env(TEST_MODE_SPEF)
set all_args [list -output_drc $::env(REPORTS_DIR)/test_mode_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# The repair is read from the route stage's hook, less the flow steps that the hook sources,
# so that it runs with the flow's own options.
set channel [open [file join $project tools route_repair.tcl]]
set hook [read $channel]
close $channel
set repair_commands {}
set command ""
foreach line [split $hook \n] {
  append command $line \n
  if {[info complete $command]} {
    set words [string trim $command]
    if {$words ne "" && ![string match #* $words] && [lindex $words 0] ni {source set}} {
      lappend repair_commands $words
    }
    set command ""
  }
}
if {[llength $repair_commands] != 1} {
  error "test mode slew: the route stage's hook holds [llength $repair_commands] repair commands, not 1"
}
set repair [lindex $repair_commands 0]

set block [ord::get_db_block]

# Scan enable inverter of the chain stitch
proc enable_sinks {net inverted} {
  set found {}
  foreach iterm [clock_net::loads $net] {
    set inst [$iterm getInst]
    if {[clock_net::is_repeater $inst]} {
      set output [clock_net::output_net $inst]
      if {$output ne "NULL"} {
        lappend found {*}[enable_sinks $output [expr {$inverted ^ [clock_net::is_inverter $inst]}]]
      }
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}

# The inverter depends on neither the case nor the pair, so one session reports it.
if {$case eq "held" && $pair_kind eq "buffers"} {
  set inverter [$block findInst scan_enable_inverter]
  set inverted_net [$block findNet scan_enable_inverted]
  if {$inverter eq "NULL" || $inverted_net eq "NULL"} {
    error "test mode slew: no scan_enable_inverter or scan_enable_inverted in the database"
  }
  set source [clock_net::driver $inverted_net]
  if {$source eq "NULL" || [$source getInst] ne $inverter} {
    error "test mode slew: scan_enable_inverted is not driven by scan_enable_inverter"
  }
  set all_sinks [enable_sinks [[$block findBTerm test_se] getNet] 0]
  set behind [enable_sinks $inverted_net 1]
  set loads [clock_net::loads $inverted_net]
  set repeaters [lmap iterm $loads {expr {[clock_net::is_repeater [$iterm getInst]] ? 1 : [continue]}}]
  puts "RESULT scan enable: scan_enable_inverter is [[$inverter getMaster] getName], its net\
    scan_enable_inverted has [llength $loads] loads ([llength $repeaters] of them buffers or inverters),\
    [llength $behind] sinks behind them of which [llength [lsearch -all -index 1 $behind 1]] see test_se\
    inverted, against [llength [lsearch -all -index 1 $all_sinks 1]] inverted of [llength $all_sinks]\
    sinks of test_se"
}

# Distribution of test_mode
# Its nets run from the port through buffers; inverters are loads, as the clock tree step
# builds it.
set port_net [[$block findBTerm test_mode] getNet]
set distribution [list $port_net]
set front [list $port_net]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [clock_net::loads $net] {
      set inst [$iterm getInst]
      if {[clock_net::is_repeater $inst] && ![clock_net::is_inverter $inst]} {
        set output [clock_net::output_net $inst]
        if {$output ne "NULL"} {
          lappend next $output
          lappend distribution $output
        }
      }
    }
  }
  set front $next
}
puts "test mode slew: [llength $distribution] nets from the port, [expr {[llength $distribution] - 1}] buffers"

# Pin, limit, slew and verdict of each slew check on a net
proc slew_rows {net} {
  sta::redirect_string_begin
  report_check_types -max_slew -net [get_nets [$net getName]] -max_count 1000 -digits 1
  set report [sta::redirect_string_end]
  set rows {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit slew slack verdict]} {
      lappend rows [list $pin $limit $slew $verdict]
    } elseif {[regexp {^\[(INFO|WARNING) } $line]} {
      puts $line
    } elseif {$line ne "" && $line ne "max slew" && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] \
                && ![regexp {^-+$} $line]} {
      error "test mode slew: unread line in the slew report of [$net getName]: $line"
    }
  }
  if {![llength $rows]} {
    error "test mode slew: no slew check on [$net getName]"
  }
  return $rows
}

# Case analysis as the flow has it holds test_mode in every mode. The freed case lifts it in
# the func mode, as the clock tree step does to time the distribution.
if {$case eq "freed"} {
  set_mode func
  unset_case_analysis [get_ports test_mode]
}
set label "$pair_kind $case"

# Distribution as routed, on the parasitics read
set rows [concat {*}[lmap net $distribution {slew_rows $net}]]
set worst [lindex [lsort -real -decreasing -index 2 $rows] 0]
puts [format "RESULT %s timer: distribution as routed, worst slew %.1f ps at %s, limit %.1f ps, %d of %d pins over" \
  $label [lindex $worst 2] [lindex $worst 0] [lindex $worst 1] [llength [lsearch -all -index 3 $rows VIOLATED]] \
  [llength $rows]]

# Buffers on the way from the port to the core clock mux's select
set mux [$block findInst u_clock_reset.u_core_clock_mux.u_cell]
if {$mux eq "NULL"} {
  error "test mode slew: no core clock mux"
}
set select_net "NULL"
foreach iterm [$mux getITerms] {
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] in $distribution} {
    set select_net [$iterm getNet]
  }
}
if {$select_net eq "NULL"} {
  error "test mode slew: the core clock mux reads no net of the distribution"
}
set path {}
set net $select_net
while {$net ne $port_net} {
  set source [clock_net::driver $net]
  if {$source eq "NULL"} {
    error "test mode slew: [$net getName] of the distribution has no driver"
  }
  set path [linsert $path 0 [$source getInst]]
  set net [[[$source getInst] findITerm A] getNet]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "test mode slew: [$net getName] is not routed"
  }
  expr {double([$wire getLength]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Two buffers in a row become the kit's weakest inverter, so that every load still sees
# test_mode as it is; the weakest buffer stays under the limit on the distribution's short
# steps. The first of the two must drive the second alone. The pair is either one whose nets
# reach buffers only, or one whose second net reaches gates, which on this path are the reset
# gates and the clock mux selects. Of the kind asked for, the pair with the most wire is taken,
# and the port's own buffer is left as it is.
proc reaches_gates {inst} {
  foreach iterm [clock_net::loads [clock_net::output_net $inst]] {
    set load [$iterm getInst]
    if {![clock_net::is_repeater $load] || [clock_net::is_inverter $load]} {
      return 1
    }
  }
  return 0
}

set weakened {}
set most 0.0
foreach upper [lrange $path 1 end-1] lower [lrange $path 2 end] {
  set upper_loads [clock_net::loads [clock_net::output_net $upper]]
  if {[llength $upper_loads] != 1 || [[lindex $upper_loads 0] getInst] ne $lower
      || [reaches_gates $lower] != ($pair_kind eq "gates")} {
    continue
  }
  set length [expr {[wire_length [clock_net::output_net $upper]] + [wire_length [clock_net::output_net $lower]]}]
  if {$length > $most} {
    set most $length
    set weakened [list $upper $lower]
  }
}
if {![llength $weakened]} {
  error "test mode slew: no pair of buffers of the kind $pair_kind on the way to the core clock mux"
}

# The distribution is kept from every repair, which is lifted on the two cells and their nets
# so that a repair that judges the slew can act on it. The weak cells' pins lie elsewhere than
# the buffers', so the nets around them are routed again and the design extracted afresh.
set cell_names {}
route_eco::begin
foreach inst $weakened {
  set old [[$inst getMaster] getName]
  set weak INVxp33_ASAP7_75t_[lindex [split $old _] end]
  if {[[ord::get_db] findMaster $weak] eq "NULL"} {
    error "test mode slew: no cell $weak"
  }
  $inst setDoNotTouch 0
  [clock_net::output_net $inst] setDoNotTouch 0
  replace_cell [$inst getName] $weak
  route_eco::touch [[$inst findITerm A] getNet]
  route_eco::touch [clock_net::output_net $inst]
  lappend cell_names [$inst getName]
  puts [format "test mode slew: %s %s to %s, driving %.1f um to %s" [$inst getName] $old $weak \
    [wire_length [clock_net::output_net $inst]] \
    [join [lmap iterm [clock_net::loads [clock_net::output_net $inst]] {[$iterm getInst] getName}] {, }]]
}
route_eco::finish
route_eco::extract

# Slew checks of the two cells' nets
proc slew_checks {label} {
  foreach name $::cell_names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      puts "RESULT $label timer: $name was removed by the repair"
      continue
    }
    set net [clock_net::output_net $inst]
    set rows [slew_rows $net]
    set worst [lindex [lsort -real -decreasing -index 2 $rows] 0]
    puts [format "RESULT %s timer: %s from %s (%s) worst slew %.1f ps at %s, limit %.1f ps, %d of %d pins over" \
      $label [$net getName] $name [[$inst getMaster] getName] [lindex $worst 2] [lindex $worst 0] \
      [lindex $worst 1] [llength [lsearch -all -index 3 $rows VIOLATED]] [llength $rows]]
  }
  puts "RESULT $label timer: [sta::max_slew_violation_count] pins over their slew limit and\
    [sta::max_capacitance_violation_count] over their capacitance limit in the design"
}

# Cell and loads of each of the two, to see what the repair changed
proc net_cells {} {
  set found {}
  foreach name $::cell_names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      dict set found $name {}
      continue
    }
    dict set found $name [list [[$inst getMaster] getName] \
      [lsort [lmap iterm [clock_net::loads [clock_net::output_net $inst]] {[$iterm getInst] getName}]]]
  }
  return $found
}

slew_checks $label

set before [net_cells]
set start [clock seconds]
uplevel #0 $repair
set seconds [expr {[clock seconds] - $start}]
set after [net_cells]
foreach name $cell_names {
  if {[dict get $after $name] eq ""} {
    puts "RESULT $label repair: $name removed"
    continue
  }
  lassign [dict get $before $name] old_master old_loads
  lassign [dict get $after $name] new_master new_loads
  set change [expr {$old_master eq $new_master ? "kept as $new_master" : "$old_master to $new_master"}]
  set loads [expr {$old_loads eq $new_loads ? "same loads" : "now drives [join $new_loads {, }]"}]
  puts "RESULT $label repair: $name $change, $loads"
}
puts "test mode slew: the repair took $seconds s"

route_eco::extract
slew_checks "$label after repair"
