// Twiddle multiplier behind stage 2 of the 32-point transform.
//
// Stage 2 has already rotated the differences with n = 2 by a quarter turn, so only odd n
// remain. For those each output part is the sum or the difference of the input parts times
// 11585 (cos 45 degrees, Q14), possibly negated. A negated operand y is registered inverted, and
// since K * ~y = -K * y - K, the constant K is added back in the same sum as the rounding.
module frc_fft_twiddle_w8 #(
  parameter int SIDE_W = 6
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              en,

  input  logic              in_valid,
  input  logic [15:0]       in_re,
  input  logic [15:0]       in_im,
  input  logic [SIDE_W-1:0] in_side,
  input  logic              in_inverse,

  output logic              out_valid,
  output logic [15:0]       out_re,
  output logic [15:0]       out_im,
  output logic [SIDE_W-1:0] out_side
);

  localparam logic signed [29:0] COS45 = 30'sd11585;

  logic        [2:0]        position;
  logic                     eighth_turn;
  logic signed [16:0]       sum;
  logic signed [16:0]       difference;
  logic signed [16:0]       pick_re;
  logic signed [16:0]       pick_im;
  logic                     negate_re;
  logic                     negate_im;

  logic                     operand_eighth_turn;
  logic signed [16:0]       operand_re;
  logic signed [16:0]       operand_im;
  logic                     operand_negate_re;
  logic                     operand_negate_im;

  logic signed [29:0]       scaled_re;
  logic signed [29:0]       scaled_im;

  logic                     operand_valid;
  logic        [SIDE_W-1:0] operand_side;

  // block position
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
    end else if (en && in_valid) begin
      position <= position + 1'b1;
    end
  end

  assign eighth_turn = position[2] & position[0];

  // operand choice
  assign sum        = 17'(signed'(in_re)) + 17'(signed'(in_im));
  assign difference = 17'(signed'(in_re)) - 17'(signed'(in_im));

  // forward n = 1 and 3, then inverse n = 1 and 3
  always_comb begin
    case ({in_inverse, position[1]})
      2'b00: begin
        {pick_re, negate_re} = {sum, 1'b0};
        {pick_im, negate_im} = {difference, 1'b1};
      end
      2'b01: begin
        {pick_re, negate_re} = {difference, 1'b1};
        {pick_im, negate_im} = {sum, 1'b1};
      end
      2'b10: begin
        {pick_re, negate_re} = {difference, 1'b0};
        {pick_im, negate_im} = {sum, 1'b0};
      end
      default: begin
        {pick_re, negate_re} = {sum, 1'b1};
        {pick_im, negate_im} = {difference, 1'b0};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (en) begin
      operand_eighth_turn <= eighth_turn;
      operand_re          <= eighth_turn ? pick_re ^ {17{negate_re}} : 17'(signed'(in_re));
      operand_im          <= eighth_turn ? pick_im ^ {17{negate_im}} : 17'(signed'(in_im));
      operand_negate_re   <= negate_re;
      operand_negate_im   <= negate_im;
    end
  end

  // constant products and rounding
  assign scaled_re = operand_re * COS45 + (operand_negate_re ? COS45 : 30'sd0) + 30'sd8192;
  assign scaled_im = operand_im * COS45 + (operand_negate_im ? COS45 : 30'sd0) + 30'sd8192;

  always_ff @(posedge clk) begin
    if (en) begin
      out_re <= operand_eighth_turn ? scaled_re[29:14] : operand_re[15:0];
      out_im <= operand_eighth_turn ? scaled_im[29:14] : operand_im[15:0];
    end
  end

  // valid and side pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else if (en) begin
      operand_valid <= in_valid;
      out_valid     <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      operand_side <= in_side;
      out_side     <= operand_side;
    end
  end

endmodule
