// Single-port 256x64 memory on the fakeram_256x64 macro
module frc_ram_256x64 (
  input  logic        clk,
  input  logic        test_se,
  input  logic        clock_request,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic clock_enable;
  logic gated_clk;

  // The clock opens on clock_request, which the user holds high in every cycle with ce and may
  // form apart from ce for the gate's earlier timing. The user checks that rule under its own
  // reset, because before the first reset edge both can hold start values. Shift holds the
  // clock off, with the enable forced low and the test pin tied low, so scan never clocks the
  // memory and its contents are kept.
  assign clock_enable = clock_request & ~test_se;

  frc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
