# Time left to resolve at each synchronizer's first stage, on a sign-off run's routed layout
# Usage: SYNC_RUN=SIGNOFF_OUT SYNC_CORNER=SS CORE_PERIOD=PS openroad -no_init -exit runs/layout_1_4/sync_resolution.tcl
#
# The figure is the setup slack from the first stage to the second, with sign-off's derates and
# uncertainty: the time that a metastable first stage has to settle beyond the timed path.

source [file join [file dirname [info script]] .. speed_grade common.tcl]

if {[catch {
  set run [file normalize [setting SYNC_RUN]]
  set corner [setting SYNC_CORNER]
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

  # First stages: the bit synchronizers and the first two flops of each reset chain
  set firsts [get_cells -quiet -hierarchical {*first_stage*}]
  foreach cell [get_cells -quiet -hierarchical {*chain[0]*}] {
    lappend firsts $cell
  }
  if {![llength $firsts]} {
    error "no synchronizer first stage"
  }
  puts "clock\tslack_ps\tfirst_stage"
  set counted 0
  foreach cell $firsts {
    set clock_pin [get_pins [string map {[ \\[ ] \\]} [get_full_name $cell]]/CLK]
    if {[catch {lindex [find_timing_paths -path_delay max -from $clock_pin] 0} path] || $path eq ""} {
      puts "not timed\t-\t[get_full_name $cell]"
      continue
    }
    set clock [get_property [get_property $path endpoint_clock] full_name]
    puts [format "%s\t%.1f\t%s" $clock [expr {[$path slack] * 1e12}] [get_full_name $cell]]
    incr counted
  }
  puts "synchronizers timed: $counted of [llength $firsts]"
} message]} {
  puts "error: $message"
  puts $::errorInfo
  exit 1
}
exit 0
