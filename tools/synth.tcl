# Synthesis of matapedia_frc with gatesyn at the slow corner
# Run as: gatesyn tools/synth.tcl, with the variables that tools/tools.mk exports.

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Slow-corner libraries, cells of all three threshold flavours first and macros last, since the
# first library sets the units. Only late paths take the leaky flavours. DFFHQx4 has no scan
# twin, and the platform bars the smallest cells and the scan cells.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# Technology, cells and macro abstracts for the wire estimate
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeregfile_32x46} {
  lappend lefs $platform/lef/$macro.lef
}
lappend lefs macros/frc_pll.lef
read_lef {*}$lefs

# Sources
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_RTL_FILES)

# Registers keep their names and count, so that sign-off's checks against the RTL pair them.
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
