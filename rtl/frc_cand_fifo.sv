// cand port: fabric capture and the 28-bit crossing to the core
module frc_cand_fifo (
  // scan shift
  input  logic        test_se,

  // fabric side
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        fab_request,
  input  logic [27:0] cand_data,
  input  logic        cand_valid,
  output logic        cand_ready,

  // core side
  input  logic        core_clk,
  input  logic        core_request,
  output logic        core_halt,
  output logic [27:0] cand_word,
  output logic        cand_word_valid,
  input  logic        cand_word_pop
);

  logic        fab_stop;
  logic        fab_run;
  logic        fab_clear;
  logic        fab_drained;
  logic        core_run;
  logic [5:0]  write_free;
  logic [27:0] head_word;
  logic        head_valid;

  // port capture
  logic        accept;
  logic        word_valid;
  logic [27:0] word_data;

  assign accept = cand_valid & cand_ready;

  always_ff @(posedge fab_clk) begin
    if (fab_rst || fab_clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (accept) begin
      word_data <= cand_data;
    end
  end

  // Ready needs room for the word in the port register, the one being accepted and one more.
  // Both outcomes are prepared from flops so that cand_valid only selects between them.
  logic ready_base;
  logic ready_if_idle;
  logic ready_if_accept;
  logic ready_next;

  assign ready_base      = fab_run & ~fab_stop;
  assign ready_if_idle   = ready_base & (write_free > 6'(word_valid));
  assign ready_if_accept = ready_base & (write_free > 6'(word_valid) + 6'd1);
  assign ready_next      = accept ? ready_if_accept : ready_if_idle;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= ready_next;
    end
  end

  assign fab_drained = ~cand_ready & ~word_valid;

  // crossing
  frc_fifo_2clk #(
    .WIDTH      (28),
    .ADDR_W     (5),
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
    .core_clear     (),
    .write_push     (word_valid),
    .write_data     (word_data),
    .write_free     (write_free),
    .read_pop       (cand_word_pop & core_run),
    .read_drain     (1'b0),
    .read_fill      (1'b0),
    .read_fill_data ('0),
    .read_data      (head_word),
    .read_valid     (head_valid)
  );

  assign core_halt       = ~core_run;
  assign cand_word       = head_word;
  assign cand_word_valid = head_valid & core_run;

endmodule
