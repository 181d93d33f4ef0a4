# Routed timing of a sign-off run's layout at one corner of the functional mode, as sign-off loads it

source [file join [file dirname [info script]] common.tcl]

if {[catch {
  set run [file normalize [setting SPEED_RUN]]
  set corner [setting SPEED_CORNER]
  set out [file normalize [setting SPEED_OUT]]
  set swap [setting SPEED_SWAP 0]
  set swap_from [setting SPEED_SWAP_FROM none]
  set cut [setting SPEED_CUT none]
  set flow_home [setting FLOW_HOME /opt/orfs/flow]
  file mkdir $out

  # Views
  set nldm $flow_home/platforms/asap7/lib/NLDM
  set copies $run/liberty[file normalize $nldm]
  suppress_message STA 1212
  foreach flavour {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty [need $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib.gz]
    }
    # Sign-off times the clock gates from its own copies of the sequential libraries.
    read_liberty [need $copies/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
  }
  foreach memory {fakeram_256x64 fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty [need $nldm/$memory.lib]
  }
  read_liberty [need macros/frc_pll_[string tolower $corner].lib]
  read_db [need $run/layout/final.odb]

  # Parasitics, before the constraints ask for clock arrivals and again after them
  set spef [need $run/parasitics/$corner.spef]
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # Functional constraints
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [expr {$corner eq "SS" ? "slow" : "fast"}]
  source constraints/func.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  # What-if of an extra pipeline stage: paths into the named registers no longer count.
  if {$cut ne "none"} {
    set cut_pins [get_pins $cut]
    if {![llength $cut_pins]} {
      error "SPEED_CUT names no pin"
    }
    set_false_path -setup -to $cut_pins
    puts "session: [llength $cut_pins] register inputs taken out of setup timing"
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set_cmd_units -time ps -capacitance fF
  puts "session: $corner, core period [get_property [get_clocks core_clk] period] ps"

  # Worst slack and total
  set summary [open $out/summary.txt w]
  foreach side {max min} {
    puts $summary [format "worst %s %s" $side [ps [sta::worst_slack_cmd $side]]]
    puts $summary [format "total %s %s" $side [ps [sta::total_negative_slack_cmd $side]]]
  }

  # Every endpoint's worst setup path
  set failing [write_endpoints $out/endpoints.tsv]
  puts $summary "failing [llength $failing]"

  # Every failing path, worst first
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack \
    -format full -fields {fanout} -digits 1 > $out/failing.rpt

  # Peak list loop: every path into the list registers, by start register group
  set loop [open $out/peak_loop.tsv w]
  puts $loop "slack_ps\tendpoint\tstartpoint"
  set list_ends [get_pins -quiet {u_peaks.u_list.list_key*/D}]
  if {![llength $list_ends]} {
    error "no list_key register of the peak list"
  }
  foreach end [find_timing_paths -path_delay max -to $list_ends -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    puts $loop [join [list [ps [$end slack]] [name [$end pin]] [name [get_property $end startpoint]]] \t]
  }
  close $loop
  report_checks -path_delay max -from [get_pins {u_peaks.u_list.list_key*/CLK}] -to $list_ends \
    -format full -fields {slew cap fanout} -digits 1 > $out/peak_loop.rpt

  # Crossing bounds of one core period
  set crossings [open $out/crossings.tsv w]
  puts $crossings "from\tto\tslack_ps\tendpoint\tstartpoint\tpaths"
  foreach {from to} {core_clk fab_clk fab_clk core_clk ring_clk core_clk core_clk ring_clk} {
    set ends [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "no path from $from to $to"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    puts $crossings [join [list $from $to [ps [$worst slack]] [name [$worst pin]] \
      [name [get_property $worst startpoint]] [llength $ends]] \t]
  }
  close $crossings

  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full -digits 1 > $out/hold.rpt

  # Flavour census of the block
  # Taps, fill and decap cells are left out and tie cells count, as in the SLVT share check.
  set census [dict create RVT 0 LVT 0 SLVT 0]
  set counted {}
  foreach instance [sta::network_leaf_instances] {
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set tag [flavour [$master getName]]
    if {$tag eq ""} {
      error "cell [$master getName] of [name $instance] has no threshold suffix"
    }
    dict incr census $tag
    lappend counted $instance
  }
  set cells [tcl::mathop::+ {*}[dict values $census]]
  dict for {tag count} $census {
    puts $summary [format "cells %s %d %.2f%%" $tag $count [expr {100.0 * $count / $cells}]]
  }

  # Cells on failing paths
  # A cell is on a failing path when the worst setup path through one of its data pins fails.
  # Clock pins are skipped, so the launch register counts through its output.
  set on_failing {}
  foreach instance $counted {
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[sta::is_clock $pin]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < 0} {
        lappend on_failing $instance
        break
      }
    }
    $iterator finish
  }
  set swapped [dict create RVT 0 LVT 0 SLVT 0]
  foreach instance $on_failing {
    dict incr swapped [flavour [[$instance liberty_cell] name]]
  }
  set to_slvt [expr {[dict get $swapped RVT] + [dict get $swapped LVT]}]
  puts $summary [format "on failing paths %d cells: RVT %d, LVT %d, SLVT %d" [llength $on_failing] \
    [dict get $swapped RVT] [dict get $swapped LVT] [dict get $swapped SLVT]]
  puts $summary [format "SLVT share %.2f%% now, %.2f%% with every cell on a failing path in SLVT (%d of %d cells)" \
    [expr {100.0 * [dict get $census SLVT] / $cells}] [expr {100.0 * ([dict get $census SLVT] + $to_slvt) / $cells}] \
    [expr {[dict get $census SLVT] + $to_slvt}] $cells]

  set list [open $out/swap_cells.txt w]
  foreach instance $on_failing {
    puts $list [name $instance]
  }
  close $list

  # The swap itself, timed again
  # Flavours share a footprint, so each cell keeps its place and its nets their parasitics.
  # SPEED_SWAP_FROM swaps the cells that another corner's session listed, for its hold.
  if {$swap_from ne "none"} {
    set on_failing {}
    set file [open [need $swap_from]]
    foreach line [split [string trim [read $file]] \n] {
      set instance [sta::find_instance $line]
      if {$instance in {NULL {}}} {
        error "no instance $line"
      }
      lappend on_failing $instance
    }
    close $file
    set swap 1
  }
  if {$swap} {
    set changed 0
    foreach instance $on_failing {
      set cell [[$instance liberty_cell] name]
      if {[flavour $cell] eq "SLVT"} {
        continue
      }
      regsub {_(R|L)$} $cell {_SL} fast
      set twin [get_lib_cells -quiet */$fast]
      if {![llength $twin]} {
        error "no SLVT twin of $cell"
      }
      replace_cell $instance [lindex $twin 0]
      incr changed
    }
    set after [write_endpoints $out/endpoints_swapped.tsv]
    puts $summary [format "after the swap of %d cells: worst max %s, total max %s, failing %d, worst min %s, total min %s" \
      $changed [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] [llength $after] \
      [ps [sta::worst_slack_cmd min]] [ps [sta::total_negative_slack_cmd min]]]
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full -digits 1 > $out/hold_swapped.rpt
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack \
      -format full -fields {fanout} -digits 1 > $out/failing_swapped.rpt
  }
  close $summary
} message]} {
  puts "error: $message"
  puts $::errorInfo
  exit 1
}
puts "routed timing written to [setting SPEED_OUT]"
exit 0
