// Clock roots, reset synchronizers and the core hold
//
// The PLL clock reaches the core through a clock gate that opens once lock has been
// synchronized on the PLL's own clock; the core reset is then released 8 edges later.
// The fabric side learns of every reset through plain two-stage synchronizers, so the port
// readies that depend on fifo_fab_request fall from fabric flops, and the fabric logic itself
// is reset only after that. pipe_rst holds the core pipeline until every FIFO has
// finished its flush.
module frc_clock_reset (
  // clocks
  input  logic       pll_clk,
  input  logic       pll_lock,
  input  logic       pll_enable,
  input  logic       fab_clk,
  input  logic       ring_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       test_se,
  output logic       core_clk,
  output logic       fab_clk_root,
  output logic       ring_clk_root,

  // reset pins
  input  logic       core_rst_n,
  input  logic       fab_rst_n,
  input  logic       ring_rst_n,

  // core domain
  input  logic       restart_req,
  input  logic [3:0] fifo_core_halt,
  output logic       core_rst,
  output logic       pipe_rst,
  output logic       fifo_core_request,

  // fabric domain
  output logic       fab_rst,
  output logic       fab_reset_request,
  output logic       fifo_fab_request,

  // ring domain
  output logic       ring_rst
);

  // PLL clock gate and the hold after it opens
  logic lock_wait;
  logic lock_hold;
  logic gate_open;
  logic pll_gated_clk;

  frc_reset_sync #(
    .STAGES (2)
  ) u_lock_sync (
    .clk    (pll_clk),
    .arst_n (pll_lock),
    .rst    (lock_wait)
  );

  // The PLL runs before it locks, so this chain is set by clocked edges as well as by the
  // clear. That makes the core reset after power-up independent of the core chain's start.
  frc_reset_sync #(
    .STAGES (10)
  ) u_lock_hold (
    .clk    (pll_clk),
    .arst_n (pll_lock),
    .rst    (lock_hold)
  );

  assign gate_open = ~lock_wait & pll_lock;

  frc_clock_gate u_pll_gate (
    .clk         (pll_clk),
    .enable      (gate_open),
    .test_enable (test_se),
    .gated_clk   (pll_gated_clk)
  );

  // clock roots
  frc_clock_mux u_core_clock_mux (
    .clk0    (pll_gated_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  frc_clock_mux u_fab_clock_mux (
    .clk0    (fab_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (fab_clk_root)
  );

  frc_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (ring_clk_root)
  );

  // core hold and reset
  logic core_hold_n;
  logic core_chain_rst;

  assign core_hold_n = core_rst_n & (test_mode | (pll_enable & pll_lock));

  frc_reset_sync #(
    .STAGES (8)
  ) u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (core_hold_n),
    .rst    (core_chain_rst)
  );

  // The raw hold term asserts the reset at once, also while the core clock is stopped.
  assign core_rst = ~core_hold_n | core_chain_rst | (~test_mode & lock_hold);

  assign fifo_core_request = core_rst | restart_req;

  always_ff @(posedge core_clk) begin
    pipe_rst <= core_rst | restart_req | (|fifo_core_halt);
  end

  // fabric view of the resets
  logic fab_reset_caught;
  logic core_reset_caught;
  logic core_reset_seen;
  logic lock_seen;
  logic enable_seen;
  logic core_hold_seen;
  logic fab_reset_delay;

  // Reset pulses shorter than a fabric cycle are caught first, so that the fabric side stops
  // its ports within three edges however short the pulse.
  frc_reset_sync #(
    .STAGES (2)
  ) u_fab_reset_catch (
    .clk    (fab_clk_root),
    .arst_n (fab_rst_n),
    .rst    (fab_reset_caught)
  );

  frc_sync_bit u_fab_reset_seen (
    .clk (fab_clk_root),
    .d   (fab_reset_caught),
    .q   (fab_reset_request)
  );

  // The catch follows core_rst rather than the pin, so the fabric side sees the core held until
  // the core reset has been clocked in. Before the core clock first runs, the core-side FIFO
  // flags still hold power-up values, which the fabric side would take for a finished flush.
  frc_reset_sync #(
    .STAGES (2)
  ) u_core_reset_catch (
    .clk    (fab_clk_root),
    .arst_n (~core_rst),
    .rst    (core_reset_caught)
  );

  frc_sync_bit u_core_reset_seen (
    .clk (fab_clk_root),
    .d   (core_reset_caught),
    .q   (core_reset_seen)
  );

  frc_sync_bit u_lock_seen (
    .clk (fab_clk_root),
    .d   (pll_lock),
    .q   (lock_seen)
  );

  frc_sync_bit u_enable_seen (
    .clk (fab_clk_root),
    .d   (pll_enable),
    .q   (enable_seen)
  );

  assign core_hold_seen    = core_reset_seen | (~test_mode & ~(lock_seen & enable_seen));
  assign fifo_fab_request  = fab_reset_request | core_hold_seen;

  always_ff @(posedge fab_clk_root) begin
    fab_reset_delay <= fab_reset_request;
    fab_rst         <= fab_reset_delay;
  end

  // ring reset
  frc_reset_sync #(
    .STAGES (2)
  ) u_ring_reset_sync (
    .clk    (ring_clk_root),
    .arst_n (ring_rst_n),
    .rst    (ring_rst)
  );

endmodule
