// Cross-power normalizer, two bins a cycle
module frc_normalizer #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             en,

  input  logic             in_valid,
  input  logic [23:0]      in_a0,
  input  logic [23:0]      in_b0,
  input  logic [23:0]      in_a1,
  input  logic [23:0]      in_b1,
  input  logic [TAG_W-1:0] in_tag,

  output logic             out_valid,
  output logic [23:0]      out_p0,
  output logic [23:0]      out_p1,
  output logic [TAG_W-1:0] out_tag
);

  // enabled cycles from a pair in to its result, the register stages of a lane
  localparam int LATENCY = 8;

  logic [LATENCY-1:0] valid_pipe;
  logic [TAG_W-1:0]   tag_pipe [LATENCY];

  // lanes
  frc_normalizer_lane u_lane0 (
    .clk   (clk),
    .en    (en),
    .in_a  (in_a0),
    .in_b  (in_b0),
    .out_p (out_p0)
  );

  frc_normalizer_lane u_lane1 (
    .clk   (clk),
    .en    (en),
    .in_a  (in_a1),
    .in_b  (in_b1),
    .out_p (out_p1)
  );

  // valid and tag pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else if (en) begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      tag_pipe[0] <= in_tag;
      for (int i = 1; i < LATENCY; i++) begin
        tag_pipe[i] <= tag_pipe[i-1];
      end
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag   = tag_pipe[LATENCY-1];

endmodule
