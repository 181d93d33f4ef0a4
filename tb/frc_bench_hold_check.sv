// Valid held until ready, with the data stable
`timescale 1ns/1ps
module frc_bench_hold_check #(
  parameter string NAME  = "port",
  parameter int    WIDTH = 8
) (
  input logic             clk,
  input logic             enable,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] data
);

  property valid_held;
    @(posedge clk) disable iff (!enable)
      valid && !ready |=> valid && $stable(data);
  endproperty

  // A reset that may withdraw valid turns the check off, so enable falls with its assertion.
  assert property (valid_held)
    else $error("%s: valid withdrawn or data changed before ready at %0.3f ns", NAME, $realtime);

  property valid_known;
    @(posedge clk) disable iff (!enable)
      !$isunknown(valid) && !$isunknown(ready);
  endproperty

  assert property (valid_known)
    else $error("%s: valid or ready unknown at %0.3f ns", NAME, $realtime);

endmodule
