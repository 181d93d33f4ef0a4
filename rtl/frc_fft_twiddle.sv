// Twiddle multiplier behind stage 0 or 1 of the 32-point transform.
//
// A position counter follows the samples of each block of 2*SPAN. As a sample enters, its
// coefficient comes from a table and is registered beside it, together with the sums that
// the three-product multiplier needs. The butterfly sums in the first half of a block get the
// coefficient 1.0, which the rounding returns unchanged.
module frc_fft_twiddle #(
  parameter int STAGE  = 0,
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

  localparam int COUNT_W = 5 - STAGE;
  localparam logic signed [15:0] ONE = 16'sd16384;

  logic        [COUNT_W-1:0] position;
  logic        [3:0]         angle;
  logic signed [15:0]        table_cosine;
  logic signed [15:0]        table_sine;
  logic signed [15:0]        cosine;
  logic signed [15:0]        sine;
  logic signed [15:0]        imaginary_part;

  logic signed [15:0]        operand_re;
  logic signed [15:0]        operand_im;
  logic signed [16:0]        operand_sum;
  logic signed [15:0]        coefficient_re;
  logic signed [15:0]        coefficient_difference;
  logic signed [15:0]        coefficient_sum;

  logic                      operand_valid;
  logic                      product_valid;
  logic        [SIDE_W-1:0]  operand_side;
  logic        [SIDE_W-1:0]  product_side;

  // block position
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
    end else if (en && in_valid) begin
      position <= position + 1'b1;
    end
  end

  // cos and sin of angle * pi / 16, Q14
  assign angle = 4'(position[COUNT_W-2:0]) << STAGE;

  always_comb begin
    case (angle)
      4'd0:    {table_cosine, table_sine} = {16'sd16384, 16'sd0};
      4'd1:    {table_cosine, table_sine} = {16'sd16069, 16'sd3196};
      4'd2:    {table_cosine, table_sine} = {16'sd15137, 16'sd6270};
      4'd3:    {table_cosine, table_sine} = {16'sd13623, 16'sd9102};
      4'd4:    {table_cosine, table_sine} = {16'sd11585, 16'sd11585};
      4'd5:    {table_cosine, table_sine} = {16'sd9102, 16'sd13623};
      4'd6:    {table_cosine, table_sine} = {16'sd6270, 16'sd15137};
      4'd7:    {table_cosine, table_sine} = {16'sd3196, 16'sd16069};
      4'd8:    {table_cosine, table_sine} = {16'sd0, 16'sd16384};
      4'd9:    {table_cosine, table_sine} = {-16'sd3196, 16'sd16069};
      4'd10:   {table_cosine, table_sine} = {-16'sd6270, 16'sd15137};
      4'd11:   {table_cosine, table_sine} = {-16'sd9102, 16'sd13623};
      4'd12:   {table_cosine, table_sine} = {-16'sd11585, 16'sd11585};
      4'd13:   {table_cosine, table_sine} = {-16'sd13623, 16'sd9102};
      4'd14:   {table_cosine, table_sine} = {-16'sd15137, 16'sd6270};
      default: {table_cosine, table_sine} = {-16'sd16069, 16'sd3196};
    endcase
  end

  assign cosine = position[COUNT_W-1] ? table_cosine : ONE;
  assign sine   = position[COUNT_W-1] ? table_sine : 16'sd0;

  // The inverse transform conjugates the coefficient.
  assign imaginary_part = in_inverse ? sine : -sine;

  // operands and coefficient
  always_ff @(posedge clk) begin
    if (en) begin
      operand_re             <= in_re;
      operand_im             <= in_im;
      operand_sum            <= 17'(signed'(in_re)) + 17'(signed'(in_im));
      coefficient_re         <= cosine;
      coefficient_difference <= imaginary_part - cosine;
      coefficient_sum        <= imaginary_part + cosine;
    end
  end

  // multiplier
  frc_complex_multiplier u_multiplier (
    .clk          (clk),
    .en           (en),
    .a_re         (operand_re),
    .a_im         (operand_im),
    .a_sum        (operand_sum),
    .w_re         (coefficient_re),
    .w_difference (coefficient_difference),
    .w_sum        (coefficient_sum),
    .out_re       (out_re),
    .out_im       (out_im)
  );

  // valid and side pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else if (en) begin
      operand_valid <= in_valid;
      product_valid <= operand_valid;
      out_valid     <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      operand_side <= in_side;
      product_side <= operand_side;
      out_side     <= product_side;
    end
  end

endmodule
