// Transform engine: forward spectrum, cross-power and correlation surface of each tile.
//
// The transform paths work in pairs. A pair takes two rows or two columns in lockstep, so
// each corner-turn word holds the two results that the pair makes or needs in the same
// cycle, and every single-port RAM sees at most one access a cycle. Corner buffer A (RAMs 0
// and 1) carries the forward rows to the forward columns. Corner buffer B (RAMs 2 and 3)
// first stages the tile's luma for the forward rows and later carries the inverse columns to
// the inverse rows. The cross-power RAMs take the previous-frame spectrum as it arrives and
// are overwritten in place by the normalizer. The paths take each RAM's read data through a
// register beside the RAM and select from those registers one cycle later.
//
// Corner buffer A, word W(m, k) = {row 2m+1, row 2m} of forward row bin k (k = 0..16):
//   RAM k[0] ^ m[0], address 16 * (k >> 1) + m
// Corner buffer B, luma staging, tile beat b (row y = b >> 2, beat u = b & 3 of the row):
//   samples 0..3 to RAM y[0], samples 4..7 to RAM not y[0], address b, 10 bits a sample
// Corner buffer B, word V(y, j) = {column 2j+1, column 2j} of inverse column output row y,
//   and V(y, 8) = column 16 alone: RAM y[0] ^ j[0] ^ j[3], address 16 * j + (y >> 1)
// Cross-power, spo beat t (t < 256): RAM t[0] ^ t[5], address t >> 1;
//   beats 256..271 (column 16): RAM 1, address 128 + (t - 256)
// Corner entries are {im[15:0], re[15:0]} in lanes of 32 bits, cross-power bins
// {im[11:0], re[11:0]} in lanes of 24 bits.
module frc_transform
  import frc_pkg::*;
#(
  parameter int TRANSFORM_PATHS = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_se,

  input  logic                   beat_valid,
  output logic                   beat_ready,
  input  logic                   beat_first,
  input  logic [TILE_INFO_W-1:0] beat_info,
  input  logic [95:0]            beat_data,
  output logic                   engine_admit,

  output logic [63:0]            spo_word,
  output logic                   spo_push,
  input  logic                   spo_almost_full,

  output logic                   corr_valid,
  output logic                   corr_first,
  output logic                   corr_last,
  output logic [9:0]             corr_pos0,
  output logic [15:0]            corr_val0,
  output logic [9:0]             corr_pos1,
  output logic [15:0]            corr_val1,
  output logic [TILE_INFO_W-1:0] corr_info,
  input  logic                   match_ready
);

  // A pair is the unit of the memory maps; an odd path would have no partner.
  localparam int PAIRS = TRANSFORM_PATHS / 2;
  localparam int PATHS = 2 * PAIRS;
  localparam int RAMS  = 6;

  localparam logic [2:0] PHASE_ROWS            = 3'd1;
  localparam logic [2:0] PHASE_COLUMNS         = 3'd2;
  localparam logic [2:0] PHASE_INVERSE_COLUMNS = 3'd3;
  localparam logic [2:0] PHASE_INVERSE_ROWS    = 3'd4;

  logic                   advance;
  logic                   gate_advance;
  logic [2:0]             phase;
  logic [TILE_INFO_W-1:0] tile_info;
  logic [9:0]             pairs_out;

  logic                   load_spectrum;
  logic                   load_second;
  logic                   load_luma;
  logic [7:0]             load_index;
  logic [2:0]             second_index;
  logic [47:0]            second_word;

  logic                   rows_done;
  logic                   columns_done;
  logic                   inverse_columns_done;
  logic                   surface_pair;

  logic [RAMS-1:0]        read_enable;
  logic [RAMS-1:0]        read_gate;
  logic [RAMS-1:0][7:0]   read_address;

  logic [PATHS-1:0]       feed_valid;
  logic [PATHS-1:0]       feed_load;
  logic [PATHS-1:0][2:0]  feed_source;
  logic [PATHS-1:0][1:0]  feed_lane;
  logic [PATHS-1:0]       feed_conjugate;
  logic [PATHS-1:0][4:0]  feed_tag;

  logic [PATHS-1:0]       in_valid;
  logic [PATHS-1:0][15:0] in_re;
  logic [PATHS-1:0][15:0] in_im;
  logic [PATHS-1:0][4:0]  in_tag;
  logic                   inverse;
  logic [4:0]             scale;

  logic [PATHS-1:0]       out_valid;
  logic [PATHS-1:0][4:0]  out_index;
  logic [PATHS-1:0][15:0] out_re;
  logic [PATHS-1:0][15:0] out_im;
  logic [PATHS-1:0][4:0]  out_tag;

  logic [PAIRS-1:0]       result_write;
  logic [PAIRS-1:0][1:0]  result_ram;
  logic [PAIRS-1:0][7:0]  result_address;
  logic [PAIRS-1:0][63:0] result_data;

  logic [1:0]             spectrum_read;
  logic [1:0]             spectrum_read_gate;
  logic [7:0]             spectrum_read_address;
  logic [1:0]             spectrum_write;
  logic [1:0]             spectrum_write_gate;
  logic [7:0]             spectrum_write_address;
  logic [63:0]            spectrum_write_data;

  logic [RAMS-1:0]        ram_write;
  logic [RAMS-1:0]        ram_read;
  logic [RAMS-1:0][7:0]   ram_write_address;
  logic [RAMS-1:0][63:0]  ram_write_data;
  logic [RAMS-1:0]        ram_enable;
  logic [RAMS-1:0]        ram_gate;
  logic [RAMS-1:0][7:0]   ram_address;
  logic [RAMS-1:0][63:0]  ram_data;
  logic [RAMS-1:0]        ram_read_last;
  logic [RAMS-1:0][63:0]  ram_word;

  logic [47:0]            even_word;
  logic [47:0]            odd_word;

  // control
  frc_transform_control #(
    .PAIRS (PAIRS)
  ) u_control (
    .clk                  (clk),
    .rst                  (rst),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_first           (beat_first),
    .beat_info            (beat_info),
    .load_spectrum        (load_spectrum),
    .load_second          (load_second),
    .load_luma            (load_luma),
    .load_index           (load_index),
    .second_index         (second_index),
    .spo_almost_full      (spo_almost_full),
    .match_ready          (match_ready),
    .rows_done            (rows_done),
    .columns_done         (columns_done),
    .inverse_columns_done (inverse_columns_done),
    .surface_pair         (surface_pair),
    .advance              (advance),
    .gate_advance         (gate_advance),
    .phase                (phase),
    .tile_info            (tile_info),
    .pairs_out            (pairs_out),
    .engine_admit         (engine_admit),
    .read_enable          (read_enable),
    .read_gate            (read_gate),
    .read_address         (read_address),
    .feed_valid           (feed_valid),
    .feed_load            (feed_load),
    .feed_source          (feed_source),
    .feed_lane            (feed_lane),
    .feed_conjugate       (feed_conjugate),
    .feed_tag             (feed_tag)
  );

  // pass settings
  always_comb begin
    case (phase)
      PHASE_COLUMNS: begin
        inverse = 1'b0;
        scale   = 5'b11111;
      end
      PHASE_INVERSE_COLUMNS: begin
        inverse = 1'b1;
        scale   = 5'b00001;
      end
      PHASE_INVERSE_ROWS: begin
        inverse = 1'b1;
        scale   = 5'b11111;
      end
      default: begin
        inverse = 1'b0;
        scale   = 5'b00000;
      end
    endcase
  end

  // transform paths
  for (genvar i = 0; i < PATHS; i++) begin : g_path
    frc_transform_feed u_feed (
      .clk       (clk),
      .rst       (rst),
      .advance   (advance),
      .phase     (phase),
      .valid     (feed_valid[i]),
      .load      (feed_load[i]),
      .source    (feed_source[i]),
      .lane      (feed_lane[i]),
      .conjugate (feed_conjugate[i]),
      .tag       (feed_tag[i]),
      .ram_word  (ram_word),
      .in_valid  (in_valid[i]),
      .in_re     (in_re[i]),
      .in_im     (in_im[i]),
      .in_tag    (in_tag[i])
    );

    frc_fft_path #(
      .TAG_W (5)
    ) u_path (
      .clk       (clk),
      .rst       (rst),
      .en        (advance),
      .in_valid  (in_valid[i]),
      .in_re     (in_re[i]),
      .in_im     (in_im[i]),
      .in_tag    (in_tag[i]),
      .inverse   (inverse),
      .scale     (scale),
      .out_valid (out_valid[i]),
      .out_index (out_index[i]),
      .out_re    (out_re[i]),
      .out_im    (out_im[i]),
      .out_tag   (out_tag[i])
    );
  end

  // forward row and inverse column results to the corner buffers
  for (genvar g = 0; g < PAIRS; g++) begin : g_result
    logic [4:0] index;
    logic [3:0] frame;
    logic       kept;

    assign index = out_index[2*g];
    assign frame = out_tag[2*g][3:0];
    assign kept  = (phase == PHASE_ROWS) ? index <= 5'd16 : phase == PHASE_INVERSE_COLUMNS;

    always_ff @(posedge clk) begin
      if (rst) begin
        result_write[g] <= 1'b0;
      end else if (advance) begin
        result_write[g] <= out_valid[2*g] & kept;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        if (phase == PHASE_ROWS) begin
          result_ram[g]     <= {1'b0, index[0] ^ frame[0]};
          result_address[g] <= {index[4:1], frame};
        end else begin
          result_ram[g]     <= {1'b1, index[0] ^ frame[0] ^ frame[3]};
          result_address[g] <= {frame, index[4:1]};
        end
        result_data[g][31:0]  <= {out_im[2*g], out_re[2*g]};
        result_data[g][63:32] <= (frame[3] && phase == PHASE_INVERSE_COLUMNS) ? 32'd0 :
                                 {out_im[2*g+1], out_re[2*g+1]};
      end
    end
  end

  assign rows_done = advance & (phase == PHASE_ROWS) & out_valid[PATHS-2] &
                     out_tag[PATHS-2][4] & (out_index[PATHS-2] == 5'd31);
  assign inverse_columns_done = advance & (phase == PHASE_INVERSE_COLUMNS) & out_valid[0] &
                                out_tag[0][4] & (out_index[0] == 5'd31);

  // spectrum out and cross-power write-back
  frc_spectrum_out u_spectrum_out (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .gate_advance  (gate_advance),
    .active        (phase == PHASE_COLUMNS),
    .tile_info     (tile_info),
    .result_valid  (out_valid[0]),
    .result_index  (out_index[0]),
    .result_tag    (out_tag[0]),
    .result0_re    (out_re[0]),
    .result0_im    (out_im[0]),
    .result1_re    (out_re[1]),
    .result1_im    (out_im[1]),
    .spo_word      (spo_word),
    .spo_push      (spo_push),
    .read_enable   (spectrum_read),
    .read_gate     (spectrum_read_gate),
    .read_address  (spectrum_read_address),
    .read_data     (ram_data[5:4]),
    .write_enable  (spectrum_write),
    .write_gate    (spectrum_write_gate),
    .write_address (spectrum_write_address),
    .write_data    (spectrum_write_data),
    .columns_done  (columns_done)
  );

  // loaded spectrum beat: spo beats 2j and 2j+1
  assign even_word = beat_data[47:0];
  assign odd_word  = beat_data[95:48];

  always_ff @(posedge clk) begin
    if (load_spectrum) begin
      second_word <= odd_word;
    end
  end

  // write requests per RAM
  always_comb begin
    ram_write         = '0;
    ram_write_address = '0;
    ram_write_data    = '0;

    for (int g = 0; g < PAIRS; g++) begin
      if (advance && result_write[g]) begin
        ram_write[{1'b0, result_ram[g]}]         = 1'b1;
        ram_write_address[{1'b0, result_ram[g]}] = result_address[g];
        ram_write_data[{1'b0, result_ram[g]}]    = result_data[g];
      end
    end

    // luma staging
    if (load_luma) begin
      ram_write[2 + 32'(load_index[2])]         = 1'b1;
      ram_write[3 - 32'(load_index[2])]         = 1'b1;
      ram_write_address[2 + 32'(load_index[2])] = {1'b0, load_index[6:0]};
      ram_write_address[3 - 32'(load_index[2])] = {1'b0, load_index[6:0]};
      ram_write_data[2 + 32'(load_index[2])]    = {24'd0, beat_data[39:0]};
      ram_write_data[3 - 32'(load_index[2])]    = {24'd0, beat_data[79:40]};
    end

    // previous-frame spectrum
    if (load_spectrum && !load_index[7]) begin
      ram_write[4]         = 1'b1;
      ram_write[5]         = 1'b1;
      ram_write_address[4] = load_index;
      ram_write_address[5] = load_index;
      ram_write_data[4]    = {16'd0, load_index[4] ? odd_word : even_word};
      ram_write_data[5]    = {16'd0, load_index[4] ? even_word : odd_word};
    end else if (load_spectrum) begin
      ram_write[5]         = 1'b1;
      ram_write_address[5] = {4'd8, load_index[2:0], 1'b0};
      ram_write_data[5]    = {16'd0, even_word};
    end else if (load_second) begin
      ram_write[5]         = 1'b1;
      ram_write_address[5] = {4'd8, second_index[2:0], 1'b1};
      ram_write_data[5]    = {16'd0, second_word};
    end

    // cross-power write-back
    for (int r = 0; r < 2; r++) begin
      if (spectrum_write[r]) begin
        ram_write[4+r]         = 1'b1;
        ram_write_address[4+r] = spectrum_write_address;
        ram_write_data[4+r]    = spectrum_write_data;
      end
    end
  end

  // RAM pins
  always_comb begin
    for (int r = 0; r < RAMS; r++) begin
      ram_read[r] = read_enable[r];
      if (r >= 4) begin
        ram_read[r] = read_enable[r] | spectrum_read[r-4];
      end
      ram_enable[r] = ram_write[r] | ram_read[r];
      if (ram_write[r]) begin
        ram_address[r] = ram_write_address[r];
      end else if (r >= 4 && spectrum_read[r-4]) begin
        ram_address[r] = spectrum_read_address;
      end else begin
        ram_address[r] = read_address[r];
      end
    end
  end

  // memory clock requests
  // These repeat the RAM enables with the copy gate_advance in place of advance, so that a
  // gate's enable does not wait for the buffer tree of advance. Both copies hold the same value,
  // so each request equals its RAM's enable.
  always_comb begin
    ram_gate = read_gate;
    for (int g = 0; g < PAIRS; g++) begin
      if (gate_advance && result_write[g]) begin
        ram_gate[{1'b0, result_ram[g]}] = 1'b1;
      end
    end
    if (load_luma) begin
      ram_gate[3:2] = 2'b11;
    end
    if (load_spectrum && !load_index[7]) begin
      ram_gate[5:4] = 2'b11;
    end else if (load_spectrum || load_second) begin
      ram_gate[5] = 1'b1;
    end
    ram_gate[5:4] = ram_gate[5:4] | spectrum_read_gate | spectrum_write_gate;
  end

  a_ram_gate: assert property (@(posedge clk) disable iff (rst) ram_gate == ram_enable);

  for (genvar r = 0; r < 4; r++) begin : g_corner
    frc_ram_256x64 u_corner_ram (
      .clk           (clk),
      .test_se       (test_se),
      .clock_request (ram_gate[r]),
      .ce            (ram_enable[r]),
      .we            (ram_write[r]),
      .addr          (ram_address[r]),
      .wdata         (ram_write_data[r]),
      .rdata         (ram_data[r])
    );
  end

  for (genvar r = 0; r < 2; r++) begin : g_cross
    frc_ram_256x64 u_cross_ram (
      .clk           (clk),
      .test_se       (test_se),
      .clock_request (ram_gate[4+r]),
      .ce            (ram_enable[4+r]),
      .we            (ram_write[4+r]),
      .addr          (ram_address[4+r]),
      .wdata         (ram_write_data[4+r]),
      .rdata         (ram_data[4+r])
    );
  end

  // read data registers of the paths
  // A read held through a stall repeats on the RAM, so the data is taken on the first advance
  // after any path read. Cross-power words fill only the low 48 bits.
  always_ff @(posedge clk) begin
    ram_read_last <= read_enable;
  end

  for (genvar r = 0; r < RAMS; r++) begin : g_word
    localparam int WIDTH = (r < 4) ? 64 : 48;

    logic [WIDTH-1:0] word;

    always_ff @(posedge clk) begin
      if (advance && ram_read_last[r]) begin
        word <= ram_data[r][WIDTH-1:0];
      end
    end

    assign ram_word[r] = 64'(word);
  end

  // correlation surface, two samples a cycle
  assign surface_pair = (phase == PHASE_INVERSE_ROWS) & out_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= advance & surface_pair;
    end
  end

  always_ff @(posedge clk) begin
    corr_first <= pairs_out == 10'd0;
    corr_last  <= pairs_out == 10'd511;
    corr_pos0  <= {out_tag[0][3:0], 1'b0, out_index[0]};
    corr_val0  <= out_re[0];
    corr_pos1  <= {out_tag[1][3:0], 1'b1, out_index[1]};
    corr_val1  <= out_re[1];
    corr_info  <= tile_info;
  end

  // one access a cycle on every single-port RAM
  for (genvar r = 0; r < RAMS; r++) begin : g_check
    assert property (@(posedge clk) disable iff (rst) !(ram_write[r] && ram_read[r]));
  end

  assert property (@(posedge clk) disable iff (rst) !(read_enable[4] && spectrum_read[0]));
  assert property (@(posedge clk) disable iff (rst) !(read_enable[5] && spectrum_read[1]));

endmodule
