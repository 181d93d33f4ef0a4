// Read select stage, input word register and sample format of one transform path
module frc_transform_feed (
  input  logic             clk,
  input  logic             rst,
  input  logic             advance,
  input  logic [2:0]       phase,

  input  logic             valid,
  input  logic             load,
  input  logic [2:0]       source,
  input  logic [1:0]       lane,
  input  logic             conjugate,
  input  logic [4:0]       tag,
  input  logic [5:0][63:0] ram_word,

  output logic             in_valid,
  output logic [15:0]      in_re,
  output logic [15:0]      in_im,
  output logic [4:0]       in_tag
);

  localparam logic [2:0] PHASE_ROWS            = 3'd1;
  localparam logic [2:0] PHASE_COLUMNS         = 3'd2;
  localparam logic [2:0] PHASE_INVERSE_COLUMNS = 3'd3;

  localparam int RAMS     = 6;
  localparam int QUARTERS = 4;

  logic                          select_valid;
  logic                          select_load;
  logic [QUARTERS-1:0][RAMS-1:0] select;
  logic [1:0]                    select_lane;
  logic                          select_conjugate;
  logic [4:0]                    select_tag;

  logic [63:0]                   word;
  logic [1:0]                    word_lane;
  logic                          word_conjugate;

  logic [63:0]                   source_data;
  logic [9:0]                    luma;
  logic [31:0]                   half;
  logic [23:0]                   bin;

  // select stage, in step with the read data registers beside the RAMs
  // The one-hot select is copied for each quarter of the word, so that each copy drives only
  // the gates of its 16 bits and needs no buffer tree across the RAM row.
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int q = 0; q < QUARTERS; q++) begin
        for (int r = 0; r < RAMS; r++) begin
          select[q][r] <= load & (source == 3'(r));
        end
      end
      select_load      <= load;
      select_lane      <= lane;
      select_conjugate <= conjugate;
      select_tag       <= tag;
    end
  end

  // word register
  always_comb begin
    source_data = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      for (int r = 0; r < RAMS; r++) begin
        if (select[q][r]) begin
          source_data[16*q +: 16] = source_data[16*q +: 16] | ram_word[r][16*q +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (advance) begin
      in_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (select_load) begin
        word <= source_data;
      end
      word_lane      <= select_lane;
      word_conjugate <= select_conjugate;
      in_tag         <= select_tag;
    end
  end

  // sample select
  assign luma = word[10*word_lane +: 10];
  assign half = word_lane[0] ? word[63:32] : word[31:0];
  assign bin  = word_lane[0] ? word[47:24] : word[23:0];

  always_comb begin
    case (phase)
      PHASE_ROWS: begin
        in_re = {{7{~luma[9]}}, luma[8:0]};
        in_im = '0;
      end
      PHASE_COLUMNS: begin
        in_re = half[15:0];
        in_im = half[31:16];
      end
      PHASE_INVERSE_COLUMNS: begin
        in_re = {{4{bin[11]}}, bin[11:0]};
        in_im = {{4{bin[23]}}, bin[23:12]};
      end
      default: begin
        in_re = half[15:0];
        in_im = word_conjugate ? 16'd0 - half[31:16] : half[31:16];
      end
    endcase
  end

endmodule
