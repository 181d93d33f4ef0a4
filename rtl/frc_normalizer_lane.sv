// Cross-power of one bin at unit magnitude, in eight register stages.
//
// We form P = A * conj(B), estimate its magnitude m as max + 3/8 min, and shift m left until
// its leading one reaches bit 24, so that the next eight bits select a reciprocal from a
// 256-entry table. Both parts of P are shifted by the same amount and multiplied by the
// reciprocal, and bits 35:24 of the rounded product are the result, which equals rounding the
// unshifted product by the exponent of m. A zero product stays zero, because its aligned parts
// are zero whatever the table gives.
module frc_normalizer_lane (
  input  logic        clk,
  input  logic        en,

  input  logic [23:0] in_a,
  input  logic [23:0] in_b,

  output logic [23:0] out_p
);

  // floor(2^18 / t) for t = 256 + index
  typedef logic [255:0][10:0] reciprocal_table_t;

  function automatic reciprocal_table_t reciprocal_table();
    reciprocal_table_t entries;
    for (int i = 0; i < 256; i++) begin
      entries[i] = 11'((1 << 18) / (256 + i));
    end
    return entries;
  endfunction

  localparam reciprocal_table_t RECIPROCAL = reciprocal_table();

  localparam logic signed [35:0] HALF = 36'sd8388608;

  logic signed [11:0] a_re;
  logic signed [11:0] a_im;
  logic signed [11:0] b_re;
  logic signed [11:0] b_im;

  logic signed [23:0] re_re;
  logic signed [23:0] im_im;
  logic signed [23:0] im_re;
  logic signed [23:0] re_im;

  logic signed [24:0] cross_re_3;
  logic signed [24:0] cross_im_3;

  logic               sign_re;
  logic               sign_im;
  logic        [23:0] ones_re;
  logic        [23:0] ones_im;
  logic               carry_quarter_re;
  logic               carry_quarter_im;
  logic               carry_eighth_re;
  logic               carry_eighth_im;
  logic signed [25:0] abs_difference;
  logic               re_larger;
  logic        [24:0] estimate_re;
  logic        [24:0] estimate_im;
  logic signed [24:0] cross_re_4;
  logic signed [24:0] cross_im_4;
  logic        [24:0] estimate_re_held;
  logic        [24:0] estimate_im_held;
  logic               re_larger_held;
  logic signed [24:0] cross_re_5;
  logic signed [24:0] cross_im_5;
  logic        [24:0] magnitude;

  logic        [4:0]  zeros;
  logic        [24:0] shifted_16;
  logic        [24:0] shifted_8;
  logic        [24:0] shifted_4;
  logic        [24:0] shifted_2;
  logic        [24:0] shifted_1;
  logic signed [24:0] cross_re_6;
  logic signed [24:0] cross_im_6;
  logic        [7:0]  fraction;
  logic        [4:0]  leading_zeros;

  logic signed [25:0] aligned_re;
  logic signed [25:0] aligned_im;
  logic        [10:0] reciprocal;

  logic signed [35:0] rounded_re;
  logic signed [35:0] rounded_im;

  // stage 1: input registers
  always_ff @(posedge clk) begin
    if (en) begin
      a_re <= in_a[11:0];
      a_im <= in_a[23:12];
      b_re <= in_b[11:0];
      b_im <= in_b[23:12];
    end
  end

  // stage 2: partial products
  always_ff @(posedge clk) begin
    if (en) begin
      re_re <= a_re * b_re;
      im_im <= a_im * b_im;
      im_re <= a_im * b_re;
      re_im <= a_re * b_im;
    end
  end

  // stage 3: cross product
  always_ff @(posedge clk) begin
    if (en) begin
      cross_re_3 <= 25'(re_re) + 25'(im_im);
      cross_im_3 <= 25'(im_re) - 25'(re_im);
    end
  end

  // stage 4: magnitude estimate
  // The absolute values are not formed. Each equals its one's complement (ones) plus the sign
  // bit, and the sign bit enters the compare and the sums as a carry. In the shifted terms it
  // carries only where the low bits of ones are all set.
  assign sign_re = cross_re_3[24];
  assign sign_im = cross_im_3[24];
  assign ones_re = cross_re_3[23:0] ^ {24{sign_re}};
  assign ones_im = cross_im_3[23:0] ^ {24{sign_im}};

  assign carry_quarter_re = sign_re & (ones_re[1:0] == 2'b11);
  assign carry_quarter_im = sign_im & (ones_im[1:0] == 2'b11);
  assign carry_eighth_re  = sign_re & (ones_re[2:0] == 3'b111);
  assign carry_eighth_im  = sign_im & (ones_im[2:0] == 3'b111);

  assign abs_difference = 26'(ones_re) + 26'(sign_re) - 26'(ones_im) - 26'(sign_im);
  assign re_larger      = !abs_difference[25];

  // Both orderings are summed while the compare runs, and the compare only selects.
  assign estimate_re = 25'(ones_re) + 25'(sign_re) + 25'(ones_im >> 2) + 25'(carry_quarter_im)
                     + 25'(ones_im >> 3) + 25'(carry_eighth_im);
  assign estimate_im = 25'(ones_im) + 25'(sign_im) + 25'(ones_re >> 2) + 25'(carry_quarter_re)
                     + 25'(ones_re >> 3) + 25'(carry_eighth_re);

  // The compare and both sums are registered, and the next stage only selects.
  always_ff @(posedge clk) begin
    if (en) begin
      cross_re_4       <= cross_re_3;
      cross_im_4       <= cross_im_3;
      estimate_re_held <= estimate_re;
      estimate_im_held <= estimate_im;
      re_larger_held   <= re_larger;
    end
  end

  // stage 5: magnitude
  always_ff @(posedge clk) begin
    if (en) begin
      cross_re_5 <= cross_re_4;
      cross_im_5 <= cross_im_4;
      magnitude  <= re_larger_held ? estimate_re_held : estimate_im_held;
    end
  end

  // stage 6: leading one
  assign zeros[4]   = magnitude[24:9] == 16'd0;
  assign shifted_16 = zeros[4] ? magnitude << 16 : magnitude;
  assign zeros[3]   = shifted_16[24:17] == 8'd0;
  assign shifted_8  = zeros[3] ? shifted_16 << 8 : shifted_16;
  assign zeros[2]   = shifted_8[24:21] == 4'd0;
  assign shifted_4  = zeros[2] ? shifted_8 << 4 : shifted_8;
  assign zeros[1]   = shifted_4[24:23] == 2'd0;
  assign shifted_2  = zeros[1] ? shifted_4 << 2 : shifted_4;
  assign zeros[0]   = !shifted_2[24];
  assign shifted_1  = zeros[0] ? shifted_2 << 1 : shifted_2;

  always_ff @(posedge clk) begin
    if (en) begin
      cross_re_6    <= cross_re_5;
      cross_im_6    <= cross_im_5;
      fraction      <= shifted_1[23:16];
      leading_zeros <= zeros;
    end
  end

  // stage 7: reciprocal and aligned cross product
  // The magnitude is never below either part of P, so an aligned part stays below 2^25.
  always_ff @(posedge clk) begin
    if (en) begin
      reciprocal <= RECIPROCAL[fraction];
      aligned_re <= 26'(cross_re_6) <<< leading_zeros;
      aligned_im <= 26'(cross_im_6) <<< leading_zeros;
    end
  end

  // stage 8: scaled and rounded result
  // The aligned part is below the magnitude and the reciprocal is at most 2^18 / t, so
  // every result lies within +-1028 and the 12-bit saturation never acts.
  assign rounded_re = aligned_re * signed'({1'b0, reciprocal}) + HALF;
  assign rounded_im = aligned_im * signed'({1'b0, reciprocal}) + HALF;

  always_ff @(posedge clk) begin
    if (en) begin
      out_p <= {rounded_im[35:24], rounded_re[35:24]};
    end
  end

endmodule
