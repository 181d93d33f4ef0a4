// Pipelined 32-point transform path, one complex sample a cycle.
//
// We use five radix-2 decimation-in-frequency stages with delay feedback (delay lines of 16,
// 8, 4, 2 and 1 samples). General twiddle multipliers follow stages 0 and 1 and a constant
// multiplier for the odd eighth turns follows stage 2, while stages 2 and 3 apply their
// quarter turns themselves. Outputs leave in position order, which is bit-reversed bin order,
// each with its bin index. The tag, direction and scale mask are taken with a frame's first
// sample and travel with the frame.
module frc_fft_path #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             en,

  input  logic             in_valid,
  input  logic [15:0]      in_re,
  input  logic [15:0]      in_im,
  input  logic [TAG_W-1:0] in_tag,
  input  logic             inverse,
  input  logic [4:0]       scale,

  output logic             out_valid,
  output logic [4:0]       out_index,
  output logic [15:0]      out_re,
  output logic [15:0]      out_im,
  output logic [TAG_W-1:0] out_tag
);

  // enabled cycles from a frame's first sample in to its first output
  localparam int LATENCY = 45;

  // side word: {tag, inverse, scale mask}
  localparam int SIDE_W      = TAG_W + 6;
  localparam int INVERSE_BIT = 5;

  logic [4:0]        input_count;
  logic              input_valid;
  logic [15:0]       input_re;
  logic [15:0]       input_im;
  logic [SIDE_W-1:0] input_side;

  logic [4:0]        stage_in_valid;
  logic [15:0]       stage_in_re   [5];
  logic [15:0]       stage_in_im   [5];
  logic [SIDE_W-1:0] stage_in_side [5];

  logic [4:0]        stage_out_valid;
  logic [15:0]       stage_out_re   [5];
  logic [15:0]       stage_out_im   [5];
  logic [SIDE_W-1:0] stage_out_side [5];

  logic [4:0]        output_count;
  logic [SIDE_W-1:0] final_side;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      input_count <= '0;
      input_valid <= 1'b0;
    end else if (en) begin
      if (in_valid) begin
        input_count <= input_count + 1'b1;
      end
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      input_re <= in_re;
      input_im <= in_im;
      if (in_valid && input_count == 5'd0) begin
        input_side <= {in_tag, inverse, scale};
      end
    end
  end

  assign stage_in_valid[0] = input_valid;
  assign stage_in_re[0]    = input_re;
  assign stage_in_im[0]    = input_im;
  assign stage_in_side[0]  = input_side;

  // butterfly stages
  for (genvar s = 0; s < 5; s++) begin : g_stage
    frc_fft_stage #(
      .STAGE  (s),
      .SIDE_W (SIDE_W)
    ) u_stage (
      .clk        (clk),
      .rst        (rst),
      .en         (en),
      .in_valid   (stage_in_valid[s]),
      .in_re      (stage_in_re[s]),
      .in_im      (stage_in_im[s]),
      .in_side    (stage_in_side[s]),
      .in_scale   (stage_in_side[s][s]),
      .in_inverse (stage_in_side[s][INVERSE_BIT]),
      .out_valid  (stage_out_valid[s]),
      .out_re     (stage_out_re[s]),
      .out_im     (stage_out_im[s]),
      .out_side   (stage_out_side[s])
    );
  end

  // twiddle multipliers
  for (genvar s = 0; s < 2; s++) begin : g_twiddle
    frc_fft_twiddle #(
      .STAGE  (s),
      .SIDE_W (SIDE_W)
    ) u_twiddle (
      .clk        (clk),
      .rst        (rst),
      .en         (en),
      .in_valid   (stage_out_valid[s]),
      .in_re      (stage_out_re[s]),
      .in_im      (stage_out_im[s]),
      .in_side    (stage_out_side[s]),
      .in_inverse (stage_out_side[s][INVERSE_BIT]),
      .out_valid  (stage_in_valid[s+1]),
      .out_re     (stage_in_re[s+1]),
      .out_im     (stage_in_im[s+1]),
      .out_side   (stage_in_side[s+1])
    );
  end

  frc_fft_twiddle_w8 #(
    .SIDE_W (SIDE_W)
  ) u_twiddle_w8 (
    .clk        (clk),
    .rst        (rst),
    .en         (en),
    .in_valid   (stage_out_valid[2]),
    .in_re      (stage_out_re[2]),
    .in_im      (stage_out_im[2]),
    .in_side    (stage_out_side[2]),
    .in_inverse (stage_out_side[2][INVERSE_BIT]),
    .out_valid  (stage_in_valid[3]),
    .out_re     (stage_in_re[3]),
    .out_im     (stage_in_im[3]),
    .out_side   (stage_in_side[3])
  );

  // stage 3 needs no multiplier
  assign stage_in_valid[4] = stage_out_valid[3];
  assign stage_in_re[4]    = stage_out_re[3];
  assign stage_in_im[4]    = stage_out_im[3];
  assign stage_in_side[4]  = stage_out_side[3];

  // output and bin index
  always_ff @(posedge clk) begin
    if (rst) begin
      output_count <= '0;
    end else if (en && stage_out_valid[4]) begin
      output_count <= output_count + 1'b1;
    end
  end

  assign final_side = stage_out_side[4];
  assign out_valid  = stage_out_valid[4];
  assign out_re     = stage_out_re[4];
  assign out_im     = stage_out_im[4];
  assign out_tag    = final_side[SIDE_W-1:6];
  assign out_index  = {output_count[0], output_count[1], output_count[2], output_count[3],
                       output_count[4]};

endmodule
