// vec port: the 40-bit crossing from the core and the fabric-side sender
//
// The fabric side offers the head record from a flop. When a stop is requested it completes
// the record it offers and takes no further records, so vec_valid is never withdrawn by a
// core reset. A fabric reset request withdraws it from a flop before the logic behind it is
// reset.
module frc_vec_fifo (
  // scan shift
  input  logic        test_se,

  // fabric side
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        fab_reset_request,
  input  logic        fab_request,
  output logic [39:0] vec_data,
  output logic        vec_valid,
  input  logic        vec_ready,

  // core side
  input  logic        core_clk,
  input  logic        core_request,
  output logic        core_halt,
  input  logic [39:0] vec_word,
  input  logic        vec_push,
  output logic        vec_full
);

  logic        fab_stop;
  logic        core_run;
  logic [5:0]  write_free;
  logic [39:0] head_word;
  logic        head_valid;

  frc_fifo_2clk #(
    .WIDTH      (40),
    .ADDR_W     (5),
    .FAB_WRITES (1'b0)
  ) u_fifo (
    .test_se        (test_se),
    .fab_clk        (fab_clk),
    .fab_rst        (fab_rst),
    .fab_drop       (fab_reset_request),
    .fab_request    (fab_request),
    .fab_drained    (~head_valid),
    .fab_stop       (fab_stop),
    .fab_run        (),
    .fab_clear      (),
    .core_clk       (core_clk),
    .core_request   (core_request),
    .core_run       (core_run),
    .core_clear     (),
    .write_push     (vec_push),
    .write_data     (vec_word),
    .write_free     (write_free),
    .read_pop       (vec_ready),
    .read_drain     (fab_stop),
    .read_fill      (1'b0),
    .read_fill_data ('0),
    .read_data      (head_word),
    .read_valid     (head_valid)
  );

  assign vec_valid = head_valid;
  assign vec_data  = head_word;

  // core-side full, one cycle early so that it can come from a flop
  logic [5:0] free_after_push;

  assign free_after_push = write_free - 6'(vec_push & core_run);

  always_ff @(posedge core_clk) begin
    vec_full <= ~core_run | (free_after_push == 6'd0);
  end

  assign core_halt = ~core_run;

endmodule
