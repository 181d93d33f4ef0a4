# Power of every instance on the workload's activity at TT, with the extracted parasitics

source [file join [file dirname [info script]] session.tcl]

set out_dir [census::setting CENSUS_OUT]
set saif [census::input_file CENSUS_SAIF]
set block [census::read_layout]
census::read_modes {func} {tt}
set scene [get_scenes func_tt]

# Activity from the gate-level run of the workload
read_saif -scope [census::setting CENSUS_SAIF_SCOPE] $saif
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
set annotated 0
set unannotated ""
foreach {line source count} [regexp -all -line -inline {^\s*(\S+)\s+(\d+)\s*$} $annotation] {
  if {$source eq "unannotated"} {
    set unannotated $count
  } else {
    incr annotated $count
  }
}
if {$unannotated eq ""} {
  error "activity annotation: no count of unannotated pins in the report"
}
if {$annotated == 0} {
  error "no pin took its activity from $saif"
}
puts [format "activity: %d pins annotated, %d not" $annotated $unannotated]

# Design totals by the timer's own groups
with_output_to_variable summary {report_power -scene func_tt -digits 6}
puts $summary
set rows {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $summary -> internal switching leakage total]} {
    error "power report: no line for $group"
  }
  lappend rows [list $group $internal $switching $leakage $total]
}
census::write_csv $out_dir/power_groups.csv {group internal_w switching_w leakage_w total_w} $rows

# Every instance with a Liberty cell
set macro_cells [concat $census::memories frc_pll]
set rows {}
foreach inst [get_cells *] {
  set cell [get_property $inst liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set clock_network 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock_network 1
    }
  }
  lappend rows [list [get_full_name $inst] [get_name $cell] [expr {[get_name $cell] in $macro_cells}] \
    [regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_name $cell]] $clock_network $internal $switching $leakage $total]
}
census::write_csv $out_dir/power_instances.csv \
  {instance cell macro sequential clock_network internal_w switching_w leakage_w total_w} $rows
