// Behavioural model of the frc_pll macro
module frc_pll (
  input  logic       ref_clk,
  output logic       clk_out,
  input  logic       enable,
  input  logic [5:0] mult,
  output logic       lock
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam int LOCK_CYCLES = 32;

  realtime first_edge;
  realtime half_period;
  int      ref_count;
  logic    running;

  initial begin
    clk_out     = 1'b0;
    lock        = 1'b0;
    running     = 1'b0;
    ref_count   = 0;
    first_edge  = 0.0;
    half_period = 0.0;
  end

  // reference measurement and lock
  always @(posedge ref_clk or negedge enable) begin
    if (enable !== 1'b1) begin
      ref_count = 0;
      running   = 1'b0;
      lock      = 1'b0;
    end else begin
      if (ref_count == 0) begin
        first_edge = $realtime;
      end
      if (ref_count == 1 && mult != 6'd0) begin
        half_period = ($realtime - first_edge) / (2.0 * mult);
        running     = 1'b1;
      end
      if (ref_count < LOCK_CYCLES) begin
        ref_count = ref_count + 1;
      end
      lock = (ref_count >= LOCK_CYCLES);
    end
  end

  // output clock, low whenever the loop is stopped
  always begin
    if (!running) begin
      clk_out = 1'b0;
      @(posedge running);
    end
    #(half_period);
    clk_out = running ? ~clk_out : 1'b0;
  end

endmodule
