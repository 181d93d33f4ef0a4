// spo port: the 64-bit crossing from the core and the fabric-side sender
//
// The core pushes packed words (bit 63 carries tlast) and stalls on spo_almost_full. The
// fabric side offers the head word from a flop and counts the beats of the packet on the port.
// When a stop is requested it takes no further words from the FIFO: it completes the beat it
// offers, then finishes an open packet with zero beats up to beat 271 and tlast, and only
// then lets the flush go ahead. A fabric reset request drops the packet instead, withdrawing
// spo_tvalid from a flop before the logic behind it is reset.
module frc_spo_fifo
  import frc_pkg::*;
(
  // scan shift
  input  logic        test_se,

  // fabric side
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        fab_reset_request,
  input  logic        fab_request,
  output logic [63:0] spo_tdata,
  output logic        spo_tvalid,
  input  logic        spo_tready,
  output logic        spo_tlast,

  // core side
  input  logic        core_clk,
  input  logic        core_request,
  output logic        core_halt,
  input  logic [63:0] spo_word,
  input  logic        spo_push,
  output logic        spo_almost_full
);

  logic        fab_stop;
  logic        fab_clear;
  logic        fab_drained;
  logic        core_run;
  logic [6:0]  write_free;
  logic [63:0] head_word;
  logic        head_valid;

  // beat position in the packet on the port
  logic       handshake;
  logic       head_last;
  logic [8:0] beat_index;
  logic [8:0] fill_index;
  logic       fill;
  logic [63:0] fill_word;

  assign handshake = head_valid & spo_tready;
  assign head_last = head_word[SPO_TLAST_BIT];

  always_ff @(posedge fab_clk) begin
    if (fab_rst || fab_clear) begin
      beat_index <= '0;
    end else if (handshake) begin
      beat_index <= head_last ? 9'd0 : beat_index + 9'd1;
    end
  end

  // padding beats while stopping
  assign fill       = handshake ? ~head_last : (beat_index != 9'd0);
  assign fill_index = handshake ? beat_index + 9'd1 : beat_index;

  always_comb begin
    fill_word = '0;
    fill_word[SPO_TLAST_BIT] = (fill_index == 9'(SPO_BEATS - 1));
  end

  assign fab_drained = ~head_valid & (beat_index == 9'd0);

  // crossing
  frc_fifo_2clk #(
    .WIDTH      (64),
    .ADDR_W     (6),
    .FAB_WRITES (1'b0)
  ) u_fifo (
    .test_se        (test_se),
    .fab_clk        (fab_clk),
    .fab_rst        (fab_rst),
    .fab_drop       (fab_reset_request),
    .fab_request    (fab_request),
    .fab_drained    (fab_drained),
    .fab_stop       (fab_stop),
    .fab_run        (),
    .fab_clear      (fab_clear),
    .core_clk       (core_clk),
    .core_request   (core_request),
    .core_run       (core_run),
    .core_clear     (),
    .write_push     (spo_push),
    .write_data     (spo_word),
    .write_free     (write_free),
    .read_pop       (spo_tready),
    .read_drain     (fab_stop),
    .read_fill      (fill),
    .read_fill_data (fill_word),
    .read_data      (head_word),
    .read_valid     (head_valid)
  );

  assign spo_tvalid = head_valid;
  assign spo_tlast  = head_last;
  assign spo_tdata  = {1'b0, head_word[62:0]};

  // core-side stall, one cycle early so that it can come from a flop
  logic [6:0] free_after_push;

  assign free_after_push = write_free - 7'(spo_push & core_run);

  always_ff @(posedge core_clk) begin
    spo_almost_full <= ~core_run | (free_after_push < 7'd16);
  end

  assign core_halt = ~core_run;

endmodule
