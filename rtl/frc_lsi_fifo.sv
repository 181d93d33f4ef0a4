// lsi port: fabric capture, tile grants and the 128-bit crossing to the core
//
// Beats are captured in a port register and written one cycle later into two 64x64 register
// files that form one 128-bit word, with tlast and tuser packed into spare lane bits. The core
// grants tiles with lsi_admit; the fabric side counts grants through a Gray counter and holds
// lsi_tready low on a tile's first beat until it holds one. lsi_tready is a flop that falls
// within three fabric edges of any stop request, before the logic behind the port is reset.
module frc_lsi_fifo
  import frc_pkg::*;
(
  // scan shift
  input  logic         test_se,

  // fabric side
  input  logic         fab_clk,
  input  logic         fab_rst,
  input  logic         fab_request,
  input  logic [127:0] lsi_tdata,
  input  logic         lsi_tvalid,
  input  logic         lsi_tlast,
  input  logic [3:0]   lsi_tuser,
  output logic         lsi_tready,

  // core side
  input  logic         core_clk,
  input  logic         core_request,
  output logic         core_halt,
  output logic [127:0] lsi_word,
  output logic         lsi_word_valid,
  input  logic         lsi_word_pop,
  input  logic         lsi_admit
);

  logic         fab_stop;
  logic         fab_run;
  logic         fab_clear;
  logic         fab_drained;
  logic         core_run;
  logic         core_clear;
  logic [6:0]   write_free;
  logic [127:0] head_word;
  logic         head_valid;

  // port capture
  logic         accept;
  logic         beat_valid;
  logic [127:0] beat_word;
  logic [127:0] packed_word;

  assign accept = lsi_tvalid & lsi_tready;

  always_comb begin
    packed_word = lsi_tdata;
    packed_word[127] = 1'b0;
    packed_word[LSI_TLAST_BIT] = lsi_tlast;
    packed_word[LSI_TUSER_LSB +: 4] = lsi_tuser;
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst || fab_clear) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (accept) begin
      beat_word <= packed_word;
    end
  end

  // tile grants from the core
  logic [2:0] admit_bin;
  logic [2:0] admit_gray;
  logic [2:0] admit_gray_seen;
  logic [2:0] admit_seen;
  logic [2:0] grants_used;
  logic [2:0] grants_used_next;
  logic       first_beat;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      admit_bin  <= '0;
      admit_gray <= '0;
    end else if (lsi_admit) begin
      admit_bin  <= admit_bin + 3'd1;
      admit_gray <= (admit_bin + 3'd1) ^ ((admit_bin + 3'd1) >> 1);
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_admit_sync
    frc_sync_bit u_sync (
      .clk (fab_clk),
      .d   (admit_gray[i]),
      .q   (admit_gray_seen[i])
    );
  end

  assign admit_seen[2] = admit_gray_seen[2];
  assign admit_seen[1] = admit_gray_seen[2] ^ admit_gray_seen[1];
  assign admit_seen[0] = admit_gray_seen[2] ^ admit_gray_seen[1] ^ admit_gray_seen[0];

  assign grants_used_next = grants_used + 3'(accept & first_beat);

  always_ff @(posedge fab_clk) begin
    if (fab_clear) begin
      grants_used <= '0;
    end else begin
      grants_used <= grants_used_next;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst || fab_clear) begin
      first_beat <= 1'b1;
    end else begin
      first_beat <= accept ? lsi_tlast : first_beat;
    end
  end

  // Ready needs room for the beat in the port register, the one being accepted and one more,
  // and a grant if the next beat starts a tile. Both outcomes are prepared from flops so that
  // lsi_tvalid and lsi_tlast only select between them.
  logic ready_base;
  logic ready_if_idle;
  logic ready_if_accept;
  logic ready_next;

  assign ready_base      = fab_run & ~fab_stop;
  assign ready_if_idle   = ready_base
                         & (write_free > 7'(beat_valid))
                         & (~first_beat | (admit_seen != grants_used));
  assign ready_if_accept = ready_base
                         & (write_free > 7'(beat_valid) + 7'd1)
                         & (~lsi_tlast | (admit_seen != grants_used + 3'(first_beat)));
  assign ready_next      = accept ? ready_if_accept : ready_if_idle;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      lsi_tready <= 1'b0;
    end else begin
      lsi_tready <= ready_next;
    end
  end

  assign fab_drained = ~lsi_tready & ~beat_valid;

  // crossing
  frc_fifo_2clk #(
    .WIDTH      (128),
    .ADDR_W     (6),
    .FAB_WRITES (1'b1)
  ) u_fifo (
    .test_se        (test_se),
    .fab_clk        (fab_clk),
    .fab_rst        (fab_rst),
    .fab_drop       (1'b0),
    .fab_request    (fab_request),
    .fab_drained    (fab_drained),
    .fab_stop       (fab_stop),
    .fab_run        (fab_run),
    .fab_clear      (fab_clear),
    .core_clk       (core_clk),
    .core_request   (core_request),
    .core_run       (core_run),
    .core_clear     (core_clear),
    .write_push     (beat_valid),
    .write_data     (beat_word),
    .write_free     (write_free),
    .read_pop       (lsi_word_pop & core_run),
    .read_drain     (1'b0),
    .read_fill      (1'b0),
    .read_fill_data ('0),
    .read_data      (head_word),
    .read_valid     (head_valid)
  );

  assign core_halt      = ~core_run;
  assign lsi_word       = head_word;
  assign lsi_word_valid = head_valid & core_run;

endmodule
