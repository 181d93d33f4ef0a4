// Forward column results: 12-bit spectrum to spo and cross-power write-back.
//
// We reduce the two column results of each cycle to 12 bits, push them to spo in beat order,
// read the previous-frame bins of the same beat from the cross-power RAMs and pass both to
// the normalizer, which writes the cross-power back in place. Column 16 comes alone, so its
// results are paired over two cycles. Reads fall on the RAM that matches the cycle's parity
// and write-backs an odd number of cycles later, so the two never meet on one RAM.
module frc_spectrum_out
  import frc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   advance,
  input  logic                   gate_advance,
  input  logic                   active,
  input  logic [TILE_INFO_W-1:0] tile_info,

  input  logic                   result_valid,
  input  logic [4:0]             result_index,
  input  logic [4:0]             result_tag,
  input  logic [15:0]            result0_re,
  input  logic [15:0]            result0_im,
  input  logic [15:0]            result1_re,
  input  logic [15:0]            result1_im,

  output logic [63:0]            spo_word,
  output logic                   spo_push,

  output logic [1:0]             read_enable,
  output logic [1:0]             read_gate,
  output logic [7:0]             read_address,
  input  logic [1:0][63:0]       read_data,

  output logic [1:0]             write_enable,
  output logic [1:0]             write_gate,
  output logic [7:0]             write_address,
  output logic [63:0]            write_data,
  output logic                   columns_done
);

  localparam int TAG_W = 10;

  logic [4:0]  position;
  logic [3:0]  round;
  logic [23:0] reduced0;
  logic [23:0] reduced1;
  logic [23:0] held;

  logic        stage1_valid;
  logic [1:0]  stage1_read;
  logic        stage1_last;
  logic [8:0]  stage1_beat;
  logic [23:0] stage1_a0;
  logic [23:0] stage1_a1;
  logic        stage1_ram;
  logic [7:0]  stage1_address;

  logic        stage2_valid;
  logic [1:0]  stage2_read;
  logic        stage2_last;
  logic [23:0] stage2_a0;
  logic [23:0] stage2_a1;
  logic        stage2_ram;
  logic [7:0]  stage2_address;

  logic             stage3_valid;
  logic [23:0]      stage3_a0;
  logic [23:0]      stage3_a1;
  logic [47:0]      stage3_b;
  logic [TAG_W-1:0] stage3_tag;

  logic             power_valid;
  logic [23:0]      power0;
  logic [23:0]      power1;
  logic [TAG_W-1:0] power_tag;

  logic             write_valid;
  logic [47:0]      write_power;
  logic             write_last;
  logic             write_ram;
  logic [7:0]       write_address_held;

  logic             sof;

  function automatic logic [11:0] reduce12(input logic [15:0] value);
    logic [16:0] rounded;
    logic [13:0] shifted;
    rounded = {value[15], value} + 17'd4;
    shifted = rounded[16:3];
    if (!shifted[13] && shifted[12:11] != 2'b00) begin
      return 12'h7FF;
    end else if (shifted[13] && shifted[12:11] != 2'b11) begin
      return 12'h800;
    end
    return shifted[11:0];
  endfunction

  assign position = {result_index[0], result_index[1], result_index[2], result_index[3],
                     result_index[4]};
  assign round    = result_tag[3:0];
  assign reduced0 = {reduce12(result0_im), reduce12(result0_re)};
  assign reduced1 = {reduce12(result1_im), reduce12(result1_re)};

  // stage 1: reduced bins of one spo beat
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_read  <= '0;
    end else if (advance) begin
      stage1_valid   <= active & result_valid & (round != 4'd8 | position[0]);
      stage1_read[0] <= active & result_valid & (round != 4'd8) & ~(position[0] ^ round[0]);
      stage1_read[1] <= active & result_valid & ((round != 4'd8) ? position[0] ^ round[0] :
                                                                    position[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && result_valid) begin
      stage1_last <= result_tag[4] & (position == 5'd31);
      if (round != 4'd8) begin
        stage1_beat    <= {1'b0, round[2:0], position};
        stage1_a0      <= reduced0;
        stage1_a1      <= reduced1;
        stage1_ram     <= position[0] ^ round[0];
        stage1_address <= {1'b0, round[2:0], position[4:1]};
      end else begin
        if (!position[0]) begin
          held <= reduced0;
        end
        stage1_beat    <= {5'b10000, position[4:1]};
        stage1_a0      <= held;
        stage1_a1      <= reduced0;
        stage1_ram     <= 1'b1;
        stage1_address <= {4'd8, position[4:1]};
      end
    end
  end

  // spo word
  assign sof = tile_info[TILE_INFO_FRAME_START] & (stage1_beat == 9'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      spo_push <= 1'b0;
    end else begin
      spo_push <= advance & stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage1_valid) begin
      spo_word[23:0]  <= stage1_a0;
      spo_word[24]    <= sof;
      spo_word[27:25] <= sof ? tile_info[TILE_INFO_FRAME_LSB +: 3] : 3'd0;
      spo_word[31:28] <= 4'd0;
      spo_word[55:32] <= stage1_a1;
      spo_word[62:56] <= 7'd0;
      spo_word[63]    <= stage1_beat == 9'(SPO_BEATS - 1);
    end
  end

  // stage 2: previous-frame read in flight, held through stalls
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_read  <= '0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
      stage2_read  <= stage1_read;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_last    <= stage1_last;
      stage2_a0      <= stage1_a0;
      stage2_a1      <= stage1_a1;
      stage2_ram     <= stage1_ram;
      stage2_address <= stage1_address;
    end
  end

  assign read_enable  = advance ? stage1_read : stage2_read;
  assign read_gate    = gate_advance ? stage1_read : stage2_read;
  assign read_address = advance ? stage1_address : stage2_address;

  // stage 3: normalizer input
  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage3_a0  <= stage2_a0;
      stage3_a1  <= stage2_a1;
      stage3_b   <= read_data[stage2_ram][47:0];
      stage3_tag <= {stage2_last, stage2_ram, stage2_address};
    end
  end

  frc_normalizer #(
    .TAG_W (TAG_W)
  ) u_normalizer (
    .clk       (clk),
    .rst       (rst),
    .en        (advance),
    .in_valid  (stage3_valid),
    .in_a0     (stage3_a0),
    .in_b0     (stage3_b[23:0]),
    .in_a1     (stage3_a1),
    .in_b1     (stage3_b[47:24]),
    .in_tag    (stage3_tag),
    .out_valid (power_valid),
    .out_p0    (power0),
    .out_p1    (power1),
    .out_tag   (power_tag)
  );

  // write-back
  // Every result is written from the write register, eleven enabled cycles after its read. That
  // count must stay odd, so an odd change of the normalizer's latency (eight) needs a stage here.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (advance) begin
      write_valid <= power_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      write_power        <= {power1, power0};
      write_last         <= power_tag[9];
      write_ram          <= power_tag[8];
      write_address_held <= power_tag[7:0];
    end
  end

  always_comb begin
    write_enable            = '0;
    write_enable[write_ram] = advance & write_valid;
    write_gate              = '0;
    write_gate[write_ram]   = gate_advance & write_valid;
    write_address           = write_address_held;
    write_data              = {16'd0, write_power};
  end

  assign columns_done = advance & write_valid & write_last;

endmodule
