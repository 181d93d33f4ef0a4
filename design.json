{
  "top": "matapedia_frc",
  "files": [
    "rtl/frc_pkg.sv",
    "rtl/frc_and_cell.sv",
    "rtl/frc_blend.sv",
    "rtl/frc_cand_fifo.sv",
    "rtl/frc_cand_writer.sv",
    "rtl/frc_clock_gate.sv",
    "rtl/frc_clock_mux.sv",
    "rtl/frc_clock_reset.sv",
    "rtl/frc_complex_multiplier.sv",
    "rtl/frc_fft_path.sv",
    "rtl/frc_fft_stage.sv",
    "rtl/frc_fft_twiddle.sv",
    "rtl/frc_fft_twiddle_w8.sv",
    "rtl/frc_fifo_2clk.sv",
    "rtl/frc_input.sv",
    "rtl/frc_input_buffer.sv",
    "rtl/frc_lsi_fifo.sv",
    "rtl/frc_luma_writer.sv",
    "rtl/frc_normalizer.sv",
    "rtl/frc_normalizer_lane.sv",
    "rtl/frc_peak_list.sv",
    "rtl/frc_peak_table.sv",
    "rtl/frc_peak_tests.sv",
    "rtl/frc_peak_unit.sv",
    "rtl/frc_pll.sv",
    "rtl/frc_ram_256x34.sv",
    "rtl/frc_ram_256x64.sv",
    "rtl/frc_ram_64x28.sv",
    "rtl/frc_regfile_32x46.sv",
    "rtl/frc_regfile_64x64.sv",
    "rtl/frc_registers.sv",
    "rtl/frc_rematch.sv",
    "rtl/frc_rematch_sequencer.sv",
    "rtl/frc_reset_sync.sv",
    "rtl/frc_ring_node.sv",
    "rtl/frc_sad_pipe.sv",
    "rtl/frc_spectrum_out.sv",
    "rtl/frc_spo_fifo.sv",
    "rtl/frc_sync_bit.sv",
    "rtl/frc_transform.sv",
    "rtl/frc_transform_control.sv",
    "rtl/frc_transform_feed.sv",
    "rtl/frc_vec_fifo.sv",
    "rtl/matapedia_frc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ref_clk",
      "period_ns": 37.04,
      "target_ns": 37.04
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "matapedia_frc_tb",
    "files": [
      "tb/frc_bench_hold_check.sv",
      "tb/frc_bench_source.sv",
      "tb/frc_bench_sink.sv",
      "tb/frc_bench_ring.sv",
      "tb/matapedia_frc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=periodic",
      "+test=stalls +seed=3",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_ring",
      "+test=pll_relock",
      "+test=malformed",
      "+test=frames",
      "+test=ring",
      "+test=bypass",
      "+test=slow_core"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "frc_pll"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
