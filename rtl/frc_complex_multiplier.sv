// Complex product with a Q14 coefficient in three real multiplications, rounded and wrapped
//
// With a = a_re + j a_im and w = c + j d, the parts are
//   re = c (a_re + a_im) - a_im (c + d)
//   im = c (a_re + a_im) + a_re (d - c)
// The caller registers a_re + a_im, d - c and c + d beside the plain parts, so every product
// starts from flops. The second factor of each product is split into a signed upper part and an
// unsigned lower byte, and the six half products are registered. The second cycle adds them,
// shifted, into both parts and rounds, so the multiply keeps its two cycles. Products and sums
// are exact, so the result equals the four-product form.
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
  logic signed [24:0] shared_upper;
  logic signed [24:0] shared_lower;
  logic signed [23:0] re_upper;
  logic signed [24:0] re_lower;
  logic signed [23:0] im_upper;
  logic signed [24:0] im_lower;

  logic        [29:0] sum_re;
  logic        [29:0] sum_im;

  // half products
  always_ff @(posedge clk) begin
    if (en) begin
      shared_upper <= w_re * signed'(a_sum[16:8]);
      shared_lower <= w_re * signed'({1'b0, a_sum[7:0]});
      re_upper     <= a_im * signed'(w_sum[15:8]);
      re_lower     <= a_im * signed'({1'b0, w_sum[7:0]});
      im_upper     <= a_re * signed'(w_difference[15:8]);
      im_lower     <= a_re * signed'({1'b0, w_difference[7:0]});
    end
  end

  // sums and rounding
  assign sum_re = ((30'(shared_upper) - 30'(re_upper)) <<< 8) + 30'(shared_lower) - 30'(re_lower)
                + 30'sd8192;
  assign sum_im = ((30'(shared_upper) + 30'(im_upper)) <<< 8) + 30'(shared_lower) + 30'(im_lower)
                + 30'sd8192;

  always_ff @(posedge clk) begin
    if (en) begin
      out_re <= sum_re[29:14];
      out_im <= sum_im[29:14];
    end
  end

endmodule
