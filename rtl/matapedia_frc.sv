// Matapedia-FRC: tile transform, peak search and rematch between the fabric ports.
// The top only connects units; every flop sits in a unit.
module matapedia_frc
  import frc_pkg::*;
#(
  parameter int TRANSFORM_PATHS = 2
) (
  // luma and previous-frame spectrum in
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [127:0] lsi_tdata,
  input  logic         lsi_tvalid,
  output logic         lsi_tready,
  input  logic         lsi_tlast,
  input  logic [3:0]   lsi_tuser,

  // spectrum out
  output logic [63:0]  spo_tdata,
  output logic         spo_tvalid,
  input  logic         spo_tready,
  output logic         spo_tlast,

  // motion-estimator candidates
  input  logic [27:0]  cand_data,
  input  logic         cand_valid,
  output logic         cand_ready,

  // vectors to the interpolator
  output logic [39:0]  vec_data,
  output logic         vec_valid,
  input  logic         vec_ready,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // core reset and PLL reference
  input  logic         core_rst_n,
  input  logic         ref_clk,

  // test
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         test_se,
  input  logic [7:0]   test_si,
  output logic [7:0]   test_so
);

  // clocks and resets
  logic       pll_clk;
  logic       pll_lock;
  logic       pll_enable;
  logic [5:0] pll_mult;
  logic       core_clk;
  logic       fab_clk_root;
  logic       ring_clk_root;
  logic       core_rst;
  logic       pipe_rst;
  logic       fab_rst;
  logic       ring_rst;
  logic       restart_req;
  logic [3:0] fifo_core_halt;
  logic       fifo_core_request;
  logic       fifo_fab_request;
  logic       fab_reset_request;

  // fifo core sides
  logic [127:0] lsi_word;
  logic         lsi_word_valid;
  logic         lsi_word_pop;
  logic         lsi_admit;
  logic [63:0]  spo_word;
  logic         spo_push;
  logic         spo_almost_full;
  logic [27:0]  cand_word;
  logic         cand_word_valid;
  logic         cand_word_pop;
  logic [39:0]  vec_word;
  logic         vec_push;
  logic         vec_full;

  // configuration and events
  logic [3:0] cfg_peak_ratio;
  logic [1:0] cfg_agree_tol;
  logic [3:0] cfg_blend_shift;
  logic [14:0] cfg_peak_floor;
  logic       evt_tile_done;
  logic       evt_flagged;
  logic       evt_restart;

  // input unit to engine and rematch
  logic         engine_admit;
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_first;
  logic [TILE_INFO_W-1:0] beat_info;
  logic [95:0]  beat_data;
  logic         luma_valid;
  logic         luma_ready;
  logic [79:0]  luma_data;
  logic         luma_window;
  logic         luma_first;
  logic         luma_half;
  logic [1:0]   luma_half_free;
  logic         match_cand_valid;
  logic         match_cand_ready;
  logic [19:0]  match_cand_data;
  logic         match_cand_first;

  // engine to peak unit
  logic                   corr_valid;
  logic                   corr_first;
  logic                   corr_last;
  logic [9:0]             corr_pos0;
  logic [15:0]            corr_val0;
  logic [9:0]             corr_pos1;
  logic [15:0]            corr_val1;
  logic [TILE_INFO_W-1:0] corr_info;

  // handoff
  logic                   match_start;
  logic                   match_flagged;
  logic [TILE_INFO_W-1:0] match_info;
  logic [95:0]            match_peaks;
  logic [7:0]             match_peaks_ok;
  logic                   match_ready;

  // scan outputs until chains are stitched
  assign test_so = 8'd0;

  // PLL
  frc_pll u_pll (
    .ref_clk (ref_clk),
    .clk_out (pll_clk),
    .enable  (pll_enable),
    .mult    (pll_mult),
    .lock    (pll_lock)
  );

  frc_clock_reset u_clock_reset (
    .pll_clk           (pll_clk),
    .pll_lock          (pll_lock),
    .pll_enable        (pll_enable),
    .fab_clk           (fab_clk),
    .ring_clk          (ring_clk),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .test_se           (test_se),
    .core_clk          (core_clk),
    .fab_clk_root      (fab_clk_root),
    .ring_clk_root     (ring_clk_root),
    .core_rst_n        (core_rst_n),
    .fab_rst_n         (fab_rst_n),
    .ring_rst_n        (ring_rst_n),
    .restart_req       (restart_req),
    .fifo_core_halt    (fifo_core_halt),
    .core_rst          (core_rst),
    .pipe_rst          (pipe_rst),
    .fifo_core_request (fifo_core_request),
    .fab_rst           (fab_rst),
    .fab_reset_request (fab_reset_request),
    .fifo_fab_request  (fifo_fab_request),
    .ring_rst          (ring_rst)
  );

  // register ring
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_data;
  logic        access_error;
  logic [7:0]  read_address;
  logic [15:0] read_data;
  logic        error_event;

  frc_ring_node #(
    .RING_NODE (RING_NODE_DEFAULT)
  ) u_ring_node (
    .clk            (ring_clk_root),
    .rst            (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_error   (access_error),
    .read_address   (read_address),
    .read_data      (read_data),
    .error_event    (error_event)
  );

  frc_registers u_registers (
    .clk             (ring_clk_root),
    .rst             (ring_rst),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_error    (access_error),
    .read_address    (read_address),
    .read_data       (read_data),
    .error_event     (error_event),
    .pll_lock        (pll_lock),
    .core_rst        (core_rst),
    .core_clk        (core_clk),
    .evt_tile_done   (evt_tile_done),
    .evt_flagged     (evt_flagged),
    .evt_restart     (evt_restart),
    .pll_enable      (pll_enable),
    .pll_mult        (pll_mult),
    .cfg_peak_ratio  (cfg_peak_ratio),
    .cfg_agree_tol   (cfg_agree_tol),
    .cfg_blend_shift (cfg_blend_shift),
    .cfg_peak_floor  (cfg_peak_floor)
  );

  // port fifos
  frc_lsi_fifo u_lsi_fifo (
    .test_se        (test_se),
    .fab_clk        (fab_clk_root),
    .fab_rst        (fab_rst),
    .fab_request    (fifo_fab_request),
    .lsi_tdata      (lsi_tdata),
    .lsi_tvalid     (lsi_tvalid),
    .lsi_tlast      (lsi_tlast),
    .lsi_tuser      (lsi_tuser),
    .lsi_tready     (lsi_tready),
    .core_clk       (core_clk),
    .core_request   (fifo_core_request),
    .core_halt      (fifo_core_halt[0]),
    .lsi_word       (lsi_word),
    .lsi_word_valid (lsi_word_valid),
    .lsi_word_pop   (lsi_word_pop),
    .lsi_admit      (lsi_admit)
  );

  frc_spo_fifo u_spo_fifo (
    .test_se         (test_se),
    .fab_reset_request (fab_reset_request),
    .fab_clk         (fab_clk_root),
    .fab_rst         (fab_rst),
    .fab_request     (fifo_fab_request),
    .spo_tdata       (spo_tdata),
    .spo_tvalid      (spo_tvalid),
    .spo_tready      (spo_tready),
    .spo_tlast       (spo_tlast),
    .core_clk        (core_clk),
    .core_request    (fifo_core_request),
    .core_halt       (fifo_core_halt[1]),
    .spo_word        (spo_word),
    .spo_push        (spo_push),
    .spo_almost_full (spo_almost_full)
  );

  frc_cand_fifo u_cand_fifo (
    .test_se         (test_se),
    .fab_clk         (fab_clk_root),
    .fab_rst         (fab_rst),
    .fab_request     (fifo_fab_request),
    .cand_data       (cand_data),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .core_clk        (core_clk),
    .core_request    (fifo_core_request),
    .core_halt       (fifo_core_halt[2]),
    .cand_word       (cand_word),
    .cand_word_valid (cand_word_valid),
    .cand_word_pop   (cand_word_pop)
  );

  frc_vec_fifo u_vec_fifo (
    .test_se      (test_se),
    .fab_reset_request (fab_reset_request),
    .fab_clk      (fab_clk_root),
    .fab_rst      (fab_rst),
    .fab_request  (fifo_fab_request),
    .vec_data     (vec_data),
    .vec_valid    (vec_valid),
    .vec_ready    (vec_ready),
    .core_clk     (core_clk),
    .core_request (fifo_core_request),
    .core_halt    (fifo_core_halt[3]),
    .vec_word     (vec_word),
    .vec_push     (vec_push),
    .vec_full     (vec_full)
  );

  // core pipeline
  frc_input u_input (
    .clk              (core_clk),
    .rst              (pipe_rst),
    .lsi_word         (lsi_word),
    .lsi_word_valid   (lsi_word_valid),
    .lsi_word_pop     (lsi_word_pop),
    .lsi_admit        (lsi_admit),
    .cand_word        (cand_word),
    .cand_word_valid  (cand_word_valid),
    .cand_word_pop    (cand_word_pop),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_first       (beat_first),
    .beat_info        (beat_info),
    .beat_data        (beat_data),
    .engine_admit     (engine_admit),
    .luma_valid       (luma_valid),
    .luma_ready       (luma_ready),
    .luma_data        (luma_data),
    .luma_window      (luma_window),
    .luma_first       (luma_first),
    .luma_half        (luma_half),
    .luma_half_free   (luma_half_free),
    .cand_valid       (match_cand_valid),
    .cand_ready       (match_cand_ready),
    .cand_data        (match_cand_data),
    .cand_first       (match_cand_first),
    .restart_req      (restart_req),
    .evt_restart      (evt_restart)
  );

  frc_transform #(
    .TRANSFORM_PATHS (TRANSFORM_PATHS)
  ) u_transform (
    .clk             (core_clk),
    .rst             (pipe_rst),
    .test_se         (test_se),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_first      (beat_first),
    .beat_info       (beat_info),
    .beat_data       (beat_data),
    .engine_admit    (engine_admit),
    .spo_word        (spo_word),
    .spo_push        (spo_push),
    .spo_almost_full (spo_almost_full),
    .corr_valid      (corr_valid),
    .corr_first      (corr_first),
    .corr_last       (corr_last),
    .corr_pos0       (corr_pos0),
    .corr_val0       (corr_val0),
    .corr_pos1       (corr_pos1),
    .corr_val1       (corr_val1),
    .corr_info       (corr_info),
    .match_ready     (match_ready)
  );

  frc_peak_unit u_peaks (
    .clk            (core_clk),
    .rst            (pipe_rst),
    .test_se        (test_se),
    .corr_valid     (corr_valid),
    .corr_first     (corr_first),
    .corr_last      (corr_last),
    .corr_pos0      (corr_pos0),
    .corr_val0      (corr_val0),
    .corr_pos1      (corr_pos1),
    .corr_val1      (corr_val1),
    .corr_info      (corr_info),
    .cfg_peak_ratio (cfg_peak_ratio),
    .cfg_agree_tol  (cfg_agree_tol),
    .cfg_peak_floor (cfg_peak_floor),
    .match_start    (match_start),
    .match_flagged  (match_flagged),
    .match_info     (match_info),
    .match_peaks    (match_peaks),
    .match_peaks_ok (match_peaks_ok),
    .evt_flagged    (evt_flagged)
  );

  frc_rematch u_rematch (
    .clk             (core_clk),
    .rst             (pipe_rst),
    .test_se         (test_se),
    .luma_valid      (luma_valid),
    .luma_ready      (luma_ready),
    .luma_data       (luma_data),
    .luma_window     (luma_window),
    .luma_first      (luma_first),
    .luma_half       (luma_half),
    .luma_half_free  (luma_half_free),
    .cand_valid      (match_cand_valid),
    .cand_ready      (match_cand_ready),
    .cand_data       (match_cand_data),
    .cand_first      (match_cand_first),
    .match_start     (match_start),
    .match_flagged   (match_flagged),
    .match_info      (match_info),
    .match_peaks     (match_peaks),
    .match_peaks_ok  (match_peaks_ok),
    .match_ready     (match_ready),
    .cfg_blend_shift (cfg_blend_shift),
    .vec_word        (vec_word),
    .vec_push        (vec_push),
    .vec_full        (vec_full),
    .evt_tile_done   (evt_tile_done)
  );

endmodule
