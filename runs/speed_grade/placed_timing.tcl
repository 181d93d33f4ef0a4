# Setup timing of a placed DEF at SS on estimated wires and ideal clocks, as the flow times a placement

source [file join [file dirname [info script]] common.tcl]

if {[catch {
  set def [need [setting PLACED_DEF]]
  set out [file normalize [setting SPEED_OUT]]
  set flow_home [setting FLOW_HOME /opt/orfs/flow]
  set platform $flow_home/platforms/asap7
  file mkdir $out

  # Views
  read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour {R L SL} {
    read_lef [need $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
  set memories {fakeram_256x64 fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46}
  foreach memory $memories {
    read_lef [need $platform/lef/$memory.lef]
  }
  read_lef [need macros/frc_pll.lef]
  suppress_message STA 1212
  foreach flavour {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty [need $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${stamp}.lib.gz]
    }
    read_liberty [need $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
  }
  foreach memory $memories {
    read_liberty [need $platform/lib/NLDM/$memory.lib]
  }
  read_liberty [need macros/frc_pll_ss.lib]
  read_def $def

  # Constraints and wire estimates
  source constraints/func.sdc
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  set ::env(PLATFORM_DIR) $platform
  source flow/set_rc.tcl
  estimate_parasitics -placement
  set_cmd_units -time ps -capacitance fF
  puts "session: placed, core period [get_property [get_clocks core_clk] period] ps"

  set summary [open $out/summary.txt w]
  puts $summary [format "worst max %s" [ps [sta::worst_slack_cmd max]]]
  puts $summary [format "total max %s" [ps [sta::total_negative_slack_cmd max]]]
  set failing [write_endpoints $out/endpoints.tsv]
  puts $summary "failing [llength $failing]"
  close $summary
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full -fields {fanout} -digits 1 > $out/worst_paths.rpt
} message]} {
  puts "error: $message"
  puts $::errorInfo
  exit 1
}
puts "placed timing written to [setting SPEED_OUT]"
exit 0
