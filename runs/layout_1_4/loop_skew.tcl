# Clock arrivals at the peak list's loop registers on a sign-off run's routed layout, one corner
# Usage: LOOP_RUN=SIGNOFF_OUT LOOP_CORNER=SS|FF CORE_PERIOD=PS openroad -no_init -exit runs/layout_1_4/loop_skew.tcl

source [file join [file dirname [info script]] .. speed_grade common.tcl]

if {[catch {
  set run [file normalize [setting LOOP_RUN]]
  set corner [setting LOOP_CORNER]
  set flow_home [setting FLOW_HOME /opt/orfs/flow]

  # Views, as sign-off loads them
  set nldm $flow_home/platforms/asap7/lib/NLDM
  set copies $run/liberty[file normalize $nldm]
  suppress_message STA 1212
  foreach flavour {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty [need $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib.gz]
    }
    read_liberty [need $copies/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
  }
  foreach memory {fakeram_256x64 fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty [need $nldm/$memory.lib]
  }
  read_liberty [need macros/frc_pll_[string tolower $corner].lib]
  read_db [need $run/layout/final.odb]
  set spef [need $run/parasitics/$corner.spef]
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]

  # Functional constraints with propagated clocks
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
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set_cmd_units -time ps -capacitance fF

  # Loop registers: the list and the pair that feeds it, not the gated copy
  set pins {}
  foreach pattern {u_peaks.u_list.list_key* u_peaks.u_list.high_key* u_peaks.u_list.low_key*} {
    foreach pin [get_pins -quiet $pattern/CLK] {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no loop register of the peak list"
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "loop %s: %d registers, clock arrival %.1f to %.1f ps, spread %.1f ps" \
    $corner [llength $pins] $low $high [expr {$high - $low}]]

  # Worst loop path and what the clock costs it
  set path [lindex [find_timing_paths -path_delay max -from [get_pins u_peaks.u_list.list_key*/CLK] \
    -to [get_pins u_peaks.u_list.list_key*/D]] 0]
  puts [format "loop %s: worst list to list path %.1f ps, from %s to %s" $corner \
    [expr {[$path slack] * 1e12}] [name [get_property $path startpoint]] [name [$path pin]]]
  report_checks -path_delay max -from [get_pins u_peaks.u_list.list_key*/CLK] \
    -to [get_pins u_peaks.u_list.list_key*/D] -format full -digits 1
} message]} {
  puts "error: $message"
  puts $::errorInfo
  exit 1
}
exit 0
