// Two-clock 64x64 register file on the fakeregfile_64x64 macro
module frc_regfile_64x64 (
  input  logic        test_se,

  input  logic        wclk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // whole-word writes
  localparam logic [63:0] MASK_ALL = '1;

  // read and write clock gates
  // Shift holds both clocks off, with the enables forced low and the test pins tied low, so scan
  // never clocks the memory and its contents are kept.
  logic write_clock_enable;
  logic read_clock_enable;
  logic gated_wclk;
  logic gated_rclk;

  assign write_clock_enable = we & ~test_se;
  assign read_clock_enable  = re & ~test_se;

  frc_clock_gate u_write_clock_gate (
    .clk         (wclk),
    .enable      (write_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_wclk)
  );

  frc_clock_gate u_read_clock_gate (
    .clk         (rclk),
    .enable      (read_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_rclk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (gated_wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (MASK_ALL),
    .rclk      (gated_rclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
