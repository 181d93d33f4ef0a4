// Complex product with a Q14 coefficient in three real multiplications, rounded and wrapped
//
// With a = a_re + j a_im and w = c + j d, the parts are
//   re = c (a_re + a_im) - a_im (c + d)
//   im = c (a_re + a_im) + a_re (d - c)
// The caller registers a_re + a_im, d - c and c + d beside the plain parts, so every product
// starts from flops. Products and sums are exact, so the result equals the four-product form.
module frc_complex_multiplier (
  input  logic               clk,
  input  logic               en,

  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [16:0] a_sum,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_difference,
  input  logic signed [15:0] w_sum,

  output logic        [15:0] out_re,
  output logic        [15:0] out_im
);

  // Only bits 29:14 of each rounded sum are kept, so every product and sum is carried
  // modulo 2^30.
  logic signed [29:0] product_shared;
  logic signed [29:0] product_re;
  logic signed [29:0] product_im;
  logic        [29:0] sum_re;
  logic        [29:0] sum_im;

  // products
  always_ff @(posedge clk) begin
    if (en) begin
      product_shared <= w_re * a_sum;
      product_re     <= a_im * w_sum;
      product_im     <= a_re * w_difference;
    end
  end

  // sums and rounding
  assign sum_re = product_shared - product_re + 30'sd8192;
  assign sum_im = product_shared + product_im + 30'sd8192;

  always_ff @(posedge clk) begin
    if (en) begin
      out_re <= sum_re[29:14];
      out_im <= sum_im[29:14];
    end
  end

endmodule
