// One radix-2 delay-feedback butterfly stage of the 32-point transform.
//
// Within each block of 2*SPAN samples the first half waits in a delay line of SPAN entries.
// The second half meets it in the butterfly: the sums leave at once and the differences take
// the place of the first half in the delay line, to leave while the next block's first half
// comes in. The line shifts in every enabled cycle, valid or not, so the differences of the
// last block drain when the input runs empty.
module frc_fft_stage #(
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
  input  logic              in_scale,
  input  logic              in_inverse,

  output logic              out_valid,
  output logic [15:0]       out_re,
  output logic [15:0]       out_im,
  output logic [SIDE_W-1:0] out_side
);

  localparam int SPAN    = 16 >> STAGE;
  localparam int COUNT_W = 5 - STAGE;

  logic [COUNT_W-1:0] count;
  logic               second_half;
  logic               rotate;

  logic [31:0]        delay_data [SPAN];
  logic [SPAN-1:0]    delay_difference;
  logic [SIDE_W-1:0]  frame_side;

  logic [15:0]        head_re;
  logic [15:0]        head_im;
  logic [16:0]        sum_re;
  logic [16:0]        sum_im;
  logic [16:0]        difference_re;
  logic [16:0]        difference_im;
  logic [16:0]        negated_re;
  logic [16:0]        negated_im;
  logic [15:0]        u_re;
  logic [15:0]        u_im;
  logic [15:0]        v_re;
  logic [15:0]        v_im;
  logic [15:0]        minus_v_re;
  logic [15:0]        minus_v_im;
  logic [15:0]        push_re;
  logic [15:0]        push_im;

  // block position
  assign second_half = in_valid & count[COUNT_W-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (en && in_valid) begin
      count <= count + 1'b1;
    end
  end

  // butterfly
  assign head_re = delay_data[SPAN-1][15:0];
  assign head_im = delay_data[SPAN-1][31:16];

  assign sum_re        = {head_re[15], head_re} + {in_re[15], in_re};
  assign sum_im        = {head_im[15], head_im} + {in_im[15], in_im};
  assign difference_re = {head_re[15], head_re} - {in_re[15], in_re};
  assign difference_im = {head_im[15], head_im} - {in_im[15], in_im};

  // The negated difference is formed as q - p, plus 1 where it is halved, which equals minus
  // the floored half of p - q. A negation after the shift would need another carry chain.
  assign negated_re = {in_re[15], in_re} - {head_re[15], head_re} + {16'd0, in_scale};
  assign negated_im = {in_im[15], in_im} - {head_im[15], head_im} + {16'd0, in_scale};

  assign u_re       = in_scale ? sum_re[16:1] : sum_re[15:0];
  assign u_im       = in_scale ? sum_im[16:1] : sum_im[15:0];
  assign v_re       = in_scale ? difference_re[16:1] : difference_re[15:0];
  assign v_im       = in_scale ? difference_im[16:1] : difference_im[15:0];
  assign minus_v_re = in_scale ? negated_re[16:1] : negated_re[15:0];
  assign minus_v_im = in_scale ? negated_im[16:1] : negated_im[15:0];

  // quarter-turn twiddles of stages 2 and 3
  // The difference with n = SPAN/2 is multiplied by -j (forward) or +j (inverse) before it
  // enters the delay line, which needs no multiplier and leaves only the odd eighth turns to
  // the multiplier behind stage 2.
  if (STAGE == 2 || STAGE == 3) begin : g_rotate
    assign rotate = count[COUNT_W-2:0] == (COUNT_W - 1)'(SPAN / 2);
  end else begin : g_no_rotate
    assign rotate = 1'b0;
  end

  always_comb begin
    if (!rotate) begin
      push_re = v_re;
      push_im = v_im;
    end else if (in_inverse) begin
      push_re = minus_v_im;
      push_im = v_re;
    end else begin
      push_re = v_im;
      push_im = minus_v_re;
    end
  end

  // delay line and output
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_difference <= '0;
      out_valid        <= 1'b0;
    end else if (en) begin
      for (int i = SPAN - 1; i > 0; i--) begin
        delay_difference[i] <= delay_difference[i-1];
      end
      delay_difference[0] <= second_half;
      out_valid           <= second_half | delay_difference[SPAN-1];
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int i = SPAN - 1; i > 0; i--) begin
        delay_data[i] <= delay_data[i-1];
      end
      delay_data[0] <= second_half ? {push_im, push_re} : {in_im, in_re};

      out_re   <= second_half ? u_re : head_re;
      out_im   <= second_half ? u_im : head_im;
      out_side <= second_half ? in_side : frame_side;

      if (second_half) begin
        frame_side <= in_side;
      end
    end
  end

endmodule
