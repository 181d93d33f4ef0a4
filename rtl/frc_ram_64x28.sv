// Single-port 64x28 memory on the fakeram7_64x28 macro
module frc_ram_64x28 (
  input  logic        clk,
  input  logic        test_se,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic clock_enable;
  logic gated_clk;

  // Shift holds the clock off, with the enable forced low and the test pin tied low, so scan
  // never clocks the memory and its contents are kept.
  assign clock_enable = ce & ~test_se;

  frc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x28 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
