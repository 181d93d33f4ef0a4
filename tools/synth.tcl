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

# Clock gates on register banks
# A gate of ICGx3 in SLVT drives up to 16 register clock pins within the clock slew limit with no
# tree behind it, and its short enable setup keeps its cost to the enable path near 100 ps.
# Below 8 bits a gate's own clock pin and latch cost about what it saves.

# Banks loaded by an input port in the same cycle, whose port budget would lose the gate's delay
set port_loaded {
  u_cand_fifo.cand_ready
  u_cand_fifo.u_fifo.core_request_flag
  u_cand_fifo.word_data
  u_lsi_fifo.beat_word
  u_lsi_fifo.first_beat
  u_lsi_fifo.grants_used
  u_lsi_fifo.lsi_tready
  u_lsi_fifo.u_fifo.core_request_flag
  u_registers.agree_tol
  u_registers.blend_shift
  u_registers.enable_bit
  u_registers.g_event[*].*
  u_registers.mult_field
  u_registers.peak_*
  u_registers.ring_errors
  u_ring_node.read_address
  u_spo_fifo.beat_index
  u_spo_fifo.u_fifo.core_request_flag
  u_spo_fifo.u_fifo.head_*
  u_spo_fifo.u_fifo.read_*
  u_spo_fifo.u_fifo.skid_*
  u_vec_fifo.u_fifo.core_request_flag
  u_vec_fifo.u_fifo.head_*
  u_vec_fifo.u_fifo.read_*
  u_vec_fifo.u_fifo.skid_*
}

# Banks with less than 100 ps of setup slack at the slow corner in release 1.2, and the busy banks
# of the same stages
set short_slack {
  u_peaks.u_list.list_key
  u_transform.g_path[*].u_path.g_stage[*].u_stage.delay_*
  u_transform.g_path[*].u_path.g_stage[*].u_stage.out_*
  u_transform.g_path[*].u_path.g_twiddle[*].*
  u_transform.g_path[*].u_path.u_twiddle_w8.*
  u_transform.u_spectrum_out.u_normalizer.*
}

# Banks loaded in half the cycles or more, where a gate saves too few clock edges to pay for itself
set busy {
  u_cand_fifo.u_fifo.flush_state
  u_cand_fifo.u_fifo.head_*
  u_input.beat_data
  u_input.beat_first
  u_input.beat_info
  u_input.cand_first
  u_input.cand_valid
  u_input.luma_data
  u_input.luma_first
  u_input.luma_half
  u_input.luma_valid
  u_input.luma_window
  u_input.u_lsi_buffer.accept
  u_lsi_fifo.u_fifo.flush_state
  u_lsi_fifo.u_fifo.head_*
  u_lsi_fifo.u_fifo.read_bin
  u_lsi_fifo.u_fifo.skid_valid
  u_peaks.u_table.beat_*
  u_peaks.u_table.read_pending
  u_peaks.u_table.write_pending
  u_rematch.u_blend.head_valid
  u_rematch.u_cand_writer.cand_ready
  u_rematch.u_sequencer.g_*
  u_rematch.u_sequencer.op_valid
  u_rematch.u_sequencer.p_*
  u_rematch.u_sequencer.x_*
  u_spo_fifo.u_fifo.flush_state
  u_transform.g_path[*].u_feed.*
  u_transform.g_path[*].u_path.g_stage[*].u_stage.count
  u_transform.g_path[*].u_path.input_*
  u_transform.g_path[*].u_path.output_*
  u_transform.result_*
  u_transform.u_control.issuing
  u_transform.u_control.pairs_out
  u_transform.u_control.phase
  u_transform.u_control.sample
  u_transform.u_control.stage1_*
  u_transform.u_control.stage2_*
  u_transform.u_spectrum_out.stage1_*
  u_transform.u_spectrum_out.stage2_*
  u_transform.u_spectrum_out.stage3_*
  u_transform.u_spectrum_out.write_*
  u_vec_fifo.u_fifo.flush_state
  u_vec_fifo.vec_full
}

set_clock_gating -cells ICGx3_ASAP7_75t_SL -min_bits 8 -max_bits 16 \
  -except [concat $port_loaded $short_slack $busy]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Any change of the text draws the cells anew, which moved the area by 0.4% for a change of a
# few registers, with timing no better. Sixteen draws are built and the best by the estimate
# is kept, so a small change of the RTL no longer moves the netlist by the draw alone.
synthesize -effort $::env(SYNTH_EFFORT) -tries 16 -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
