// Tile and pass control of the transform engine.
//
// We take one tile at a time through the forward row, forward column, inverse column and
// inverse row passes. A pass issues its 32-sample frames round by round and ends when its last
// result has been written. Meanwhile the loader takes the next tile's spectrum and luma beats,
// so the next tile starts as soon as the inverse row pass of this one ends. One advance flop
// freezes every pass, for spo back-pressure and for the hold before the peak handoff.
module frc_transform_control
  import frc_pkg::*;
#(
  parameter int PAIRS = 1
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         beat_valid,
  output logic                         beat_ready,
  input  logic                         beat_first,
  input  logic [TILE_INFO_W-1:0]       beat_info,

  output logic                         load_spectrum,
  output logic                         load_second,
  output logic                         load_luma,
  output logic [7:0]                   load_index,
  output logic [2:0]                   second_index,

  input  logic                         spo_almost_full,
  input  logic                         match_ready,
  input  logic                         rows_done,
  input  logic                         columns_done,
  input  logic                         inverse_columns_done,
  input  logic                         surface_pair,

  output logic                         advance,
  output logic                         gate_advance,
  output logic [2:0]                   phase,
  output logic [TILE_INFO_W-1:0]       tile_info,
  output logic [9:0]                   pairs_out,
  output logic                         engine_admit,

  output logic [5:0]                   read_enable,
  output logic [5:0]                   read_gate,
  output logic [5:0][7:0]              read_address,

  output logic [2*PAIRS-1:0]           feed_valid,
  output logic [2*PAIRS-1:0]           feed_load,
  output logic [2*PAIRS-1:0][2:0]      feed_source,
  output logic [2*PAIRS-1:0][1:0]      feed_lane,
  output logic [2*PAIRS-1:0]           feed_conjugate,
  output logic [2*PAIRS-1:0][4:0]      feed_tag
);

  localparam int PATHS = 2 * PAIRS;

  localparam logic [2:0] PHASE_IDLE            = 3'd0;
  localparam logic [2:0] PHASE_ROWS            = 3'd1;
  localparam logic [2:0] PHASE_COLUMNS         = 3'd2;
  localparam logic [2:0] PHASE_INVERSE_COLUMNS = 3'd3;
  localparam logic [2:0] PHASE_INVERSE_ROWS    = 3'd4;

  localparam logic [3:0] ROWS_LAST            = 4'(16 / PAIRS - 1);
  localparam logic [3:0] COLUMNS_LAST         = 4'd8;
  localparam logic [3:0] INVERSE_COLUMNS_LAST = 4'(8 / PAIRS);
  localparam logic [3:0] INVERSE_ROWS_LAST    = 4'd15;

  // the admission window opens this many pairs before the end of the inverse row pass
  localparam logic [9:0] ADMIT_PAIRS = 10'd342;
  localparam logic [9:0] HOLD_PAIRS  = 10'd504;

  localparam int RAMS = 6;

  localparam logic [1:0] EXPECT_FIRST    = 2'd0;
  localparam logic [1:0] EXPECT_SPECTRUM = 2'd1;
  localparam logic [1:0] EXPECT_LUMA     = 2'd2;

  // loader state
  logic [1:0]             expect_beat;
  logic [1:0]             expect_next;
  logic                   load_active;
  logic                   load_taken;
  logic [7:0]             spectrum_count;
  logic [7:0]             luma_count;
  logic [TILE_INFO_W-1:0] load_info;
  logic                   second_pending;

  logic                   load_active_next;
  logic                   load_taken_next;
  logic [7:0]             spectrum_count_next;
  logic [7:0]             luma_count_next;
  logic                   beat_fire;
  logic                   take_tile;

  // pass state
  logic [2:0]             phase_next;
  logic                   phase_change;
  logic                   issuing;
  logic                   issue_done;
  logic [3:0]             round;
  logic [4:0]             sample;
  logic [3:0]             last_round;
  logic                   continue_ready;
  logic                   start_ready;
  logic                   issue_done_next;
  logic                   emit_pair;
  logic [9:0]             pairs_out_next;
  logic                   hold_next;
  logic                   stall_next;
  logic                   advance_next;

  // second pair lags by one cycle in the forward row pass
  logic                   lag_issuing;
  logic [3:0]             lag_round;
  logic [4:0]             lag_sample;

  // address stage 1 (next values, registers) and stage 2 (held)
  logic [PATHS-1:0]         path_valid;
  logic [PATHS-1:0]         path_load;
  logic [PATHS-1:0][2:0]    path_source;
  logic [PATHS-1:0][7:0]    path_address;
  logic [PATHS-1:0][1:0]    path_lane;
  logic [PATHS-1:0]         path_conjugate;
  logic [PATHS-1:0][4:0]    path_tag;

  logic [RAMS-1:0]          ram_read;
  logic [RAMS-1:0][7:0]     ram_address;

  logic [PATHS-1:0]         stage1_valid;
  logic [PATHS-1:0]         stage1_load;
  logic [PATHS-1:0][2:0]    stage1_source;
  logic [PATHS-1:0][1:0]    stage1_lane;
  logic [PATHS-1:0]         stage1_conjugate;
  logic [PATHS-1:0][4:0]    stage1_tag;
  logic [RAMS-1:0]          stage1_read;
  logic [RAMS-1:0][7:0]     stage1_address;

  logic [PATHS-1:0]         stage2_valid;
  logic [PATHS-1:0]         stage2_load;
  logic [PATHS-1:0][2:0]    stage2_source;
  logic [PATHS-1:0][1:0]    stage2_lane;
  logic [PATHS-1:0]         stage2_conjugate;
  logic [PATHS-1:0][4:0]    stage2_tag;
  logic [RAMS-1:0]          stage2_read;
  logic [RAMS-1:0][7:0]     stage2_address;

  logic [1:0]               stage1_staging_next;
  logic [1:0]               stage2_staging_next;
  logic                     staging_read_next;

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic logic rows_staged(input logic [7:0] count, input logic [3:0] rows_round);
    return count >= 8'(8 * PAIRS * (int'(rows_round) + 1));
  endfunction

  // loader
  assign beat_fire = beat_valid & beat_ready;
  assign take_tile = (phase == PHASE_IDLE) & load_active & ~load_taken;

  always_comb begin
    load_active_next    = load_active;
    load_taken_next     = load_taken | take_tile;
    spectrum_count_next = spectrum_count;
    luma_count_next     = luma_count;
    if (beat_fire) begin
      if (beat_first) begin
        load_active_next    = 1'b1;
        load_taken_next     = 1'b0;
        spectrum_count_next = 8'd1;
        luma_count_next     = 8'd0;
      end else if (expect_beat == EXPECT_SPECTRUM) begin
        spectrum_count_next = spectrum_count + 8'd1;
      end else begin
        luma_count_next = luma_count + 8'd1;
      end
    end
  end

  always_comb begin
    expect_next = expect_beat;
    if (beat_fire) begin
      if (beat_first) begin
        expect_next = EXPECT_SPECTRUM;
      end else if (expect_beat == EXPECT_SPECTRUM && spectrum_count == 8'(SPECTRUM_BEATS - 1)) begin
        expect_next = EXPECT_LUMA;
      end else if (expect_beat == EXPECT_LUMA && luma_count == 8'(TILE_BEATS - 1)) begin
        expect_next = EXPECT_FIRST;
      end
    end
  end

  assign load_spectrum = beat_fire & (beat_first | (expect_beat == EXPECT_SPECTRUM));
  assign load_luma     = beat_fire & ~beat_first & (expect_beat == EXPECT_LUMA);
  assign load_index    = beat_first ? 8'd0 : (load_luma ? luma_count : spectrum_count);
  assign load_second   = second_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_beat    <= EXPECT_FIRST;
      load_active    <= 1'b0;
      load_taken     <= 1'b0;
      spectrum_count <= '0;
      luma_count     <= '0;
      second_pending <= 1'b0;
    end else begin
      expect_beat    <= expect_next;
      load_active    <= load_active_next;
      load_taken     <= load_taken_next;
      spectrum_count <= spectrum_count_next;
      luma_count     <= luma_count_next;
      second_pending <= load_spectrum & load_index[7];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire && beat_first) begin
      load_info <= beat_info;
    end
    if (load_spectrum) begin
      second_index <= load_index[2:0];
    end
  end

  // phase sequence
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (take_tile) begin
          phase_next = PHASE_ROWS;
        end
      end
      PHASE_ROWS: begin
        if (rows_done) begin
          phase_next = PHASE_COLUMNS;
        end
      end
      PHASE_COLUMNS: begin
        if (columns_done) begin
          phase_next = PHASE_INVERSE_COLUMNS;
        end
      end
      PHASE_INVERSE_COLUMNS: begin
        if (inverse_columns_done) begin
          phase_next = PHASE_INVERSE_ROWS;
        end
      end
      PHASE_INVERSE_ROWS: begin
        if (emit_pair && pairs_out == 10'd511) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  assign phase_change = phase_next != phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_tile) begin
      tile_info <= load_info;
    end
  end

  // frame issue
  always_comb begin
    case (phase)
      PHASE_ROWS:            last_round = ROWS_LAST;
      PHASE_COLUMNS:         last_round = COLUMNS_LAST;
      PHASE_INVERSE_COLUMNS: last_round = INVERSE_COLUMNS_LAST;
      default:               last_round = INVERSE_ROWS_LAST;
    endcase
  end

  // The forward column pass leaves one idle cycle between rounds, so that the cross-power
  // RAM sees reads and write-backs on alternate RAMs in every cycle.
  assign continue_ready = (phase == PHASE_ROWS) ? rows_staged(luma_count, round + 4'd1) :
                          (phase != PHASE_COLUMNS);
  assign start_ready    = (phase == PHASE_ROWS) ? rows_staged(luma_count, round) :
                          (phase != PHASE_IDLE);

  always_ff @(posedge clk) begin
    if (rst || phase_change) begin
      issuing    <= 1'b0;
      issue_done <= 1'b0;
      round      <= '0;
      sample     <= '0;
    end else if (advance) begin
      if (issuing) begin
        sample <= sample + 5'd1;
        if (sample == 5'd31) begin
          if (round == last_round) begin
            issuing    <= 1'b0;
            issue_done <= 1'b1;
          end else begin
            round   <= round + 4'd1;
            issuing <= continue_ready;
          end
        end
      end else if (!issue_done && start_ready) begin
        issuing <= 1'b1;
      end
    end
  end

  assign issue_done_next = ~phase_change & (issue_done |
                           (advance & issuing & (sample == 5'd31) & (round == last_round)));

  if (PAIRS > 1) begin : g_lag
    always_ff @(posedge clk) begin
      if (rst || phase_change) begin
        lag_issuing <= 1'b0;
      end else if (advance) begin
        lag_issuing <= issuing;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        lag_round  <= round;
        lag_sample <= sample;
      end
    end
  end else begin : g_no_lag
    assign lag_issuing = 1'b0;
    assign lag_round   = '0;
    assign lag_sample  = '0;
  end

  // read address per path
  always_comb begin
    for (int i = 0; i < PATHS; i++) begin
      logic        lane_bit;
      logic        path_issuing;
      logic [3:0]  path_round;
      logic [4:0]  path_sample;
      logic [4:0]  row;
      logic [3:0]  row_pair;
      logic [4:0]  position;
      logic [4:0]  column;
      logic [3:0]  column_pair;

      lane_bit = 1'(i % 2);
      if (PAIRS > 1 && i >= 2 && phase == PHASE_ROWS) begin
        path_issuing = lag_issuing;
        path_round   = lag_round;
        path_sample  = lag_sample;
      end else begin
        path_issuing = issuing;
        path_round   = round;
        path_sample  = sample;
      end

      row_pair          = '0;
      row               = '0;
      column            = '0;
      column_pair       = '0;
      path_valid[i]     = 1'b0;
      path_load[i]      = 1'b0;
      path_source[i]    = '0;
      path_address[i]   = '0;
      path_lane[i]      = '0;
      path_conjugate[i] = 1'b0;
      path_tag[i]       = '0;
      position          = bitrev5(path_sample);

      case (phase)
        // rows from the luma staging in corner buffer B, four samples a word
        PHASE_ROWS: begin
          row_pair        = 4'(PAIRS * path_round + i / 2);
          row             = {row_pair, lane_bit};
          path_valid[i]   = path_issuing;
          path_load[i]    = path_sample[1:0] == 2'd0;
          path_source[i]  = {2'b01, path_sample[2] ^ lane_bit};
          path_address[i] = {1'b0, row, path_sample[4:3]};
          path_lane[i]    = path_sample[1:0];
          path_tag[i]     = {path_round == ROWS_LAST, row_pair};
        end

        // columns from corner buffer A, one word holds the bin of two rows
        PHASE_COLUMNS: begin
          path_lane[i]   = {1'b0, path_sample[0]};
          path_load[i]   = ~path_sample[0];
          path_tag[i]    = {path_round == COLUMNS_LAST, path_round};
          if (i < 2 && path_round != COLUMNS_LAST) begin
            path_valid[i]   = path_issuing;
            path_source[i]  = {2'b00, path_sample[1] ^ lane_bit};
            path_address[i] = {path_round, path_sample[4:1]};
          end else if (i == 0) begin
            path_valid[i]   = path_issuing;
            path_source[i]  = {2'b00, path_sample[1]};
            path_address[i] = {4'd8, path_sample[4:1]};
          end
        end

        // columns of the cross-power in spo beat order, column 16 in a round of its own
        PHASE_INVERSE_COLUMNS: begin
          column_pair  = 4'(PAIRS * path_round + i / 2);
          path_load[i] = 1'b1;
          if (path_round != INVERSE_COLUMNS_LAST) begin
            path_valid[i]   = path_issuing;
            path_source[i]  = {2'b10, position[0] ^ column_pair[0]};
            path_address[i] = {1'b0, column_pair[2:0], position[4:1]};
            path_lane[i]    = {1'b0, lane_bit};
            path_tag[i]     = {1'b0, column_pair};
          end else if (i == 0) begin
            path_valid[i]   = path_issuing;
            path_source[i]  = 3'd5;
            path_address[i] = {4'd8, position[4:1]};
            path_lane[i]    = {1'b0, position[0]};
            path_tag[i]     = {1'b1, 4'd8};
          end
        end

        // rows of the inverse column results, bins 17 to 31 rebuilt as conjugates
        PHASE_INVERSE_ROWS: begin
          if (i < 2) begin
            column            = (path_sample <= 5'd16) ? path_sample : 5'd0 - path_sample;
            column_pair       = column[4:1];
            path_valid[i]     = path_issuing;
            path_load[i]      = (path_sample <= 5'd16) ? ~path_sample[0] : path_sample[0];
            path_source[i]    = {2'b01, lane_bit ^ column_pair[0] ^ column_pair[3]};
            path_address[i]   = {column_pair, path_round};
            path_lane[i]      = {1'b0, column[0]};
            path_conjugate[i] = path_sample >= 5'd17;
            path_tag[i]       = {path_round == INVERSE_ROWS_LAST, path_round};
          end
        end

        default: begin
        end
      endcase
    end
  end

  // read request per RAM; paths that share a RAM in one cycle share the word
  always_comb begin
    for (int r = 0; r < RAMS; r++) begin
      ram_read[r]    = 1'b0;
      ram_address[r] = '0;
      for (int i = PATHS - 1; i >= 0; i--) begin
        if (path_valid[i] && path_load[i] && path_source[i] == 3'(r)) begin
          ram_read[r]    = 1'b1;
          ram_address[r] = path_address[i];
        end
      end
    end
  end

  // address stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= '0;
      stage1_read  <= '0;
      stage2_valid <= '0;
      stage2_read  <= '0;
    end else if (advance) begin
      stage1_valid <= path_valid;
      stage1_read  <= ram_read;
      stage2_valid <= stage1_valid;
      stage2_read  <= stage1_read;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_load      <= path_load;
      stage1_source    <= path_source;
      stage1_lane      <= path_lane;
      stage1_conjugate <= path_conjugate;
      stage1_tag       <= path_tag;
      stage1_address   <= ram_address;

      stage2_load      <= stage1_load;
      stage2_source    <= stage1_source;
      stage2_lane      <= stage1_lane;
      stage2_conjugate <= stage1_conjugate;
      stage2_tag       <= stage1_tag;
      stage2_address   <= stage1_address;
    end
  end

  // A RAM samples the stage-1 address when the engine advances and the held stage-2 address
  // otherwise, so its read data stays valid through a stall without a capture register.
  always_comb begin
    for (int r = 0; r < RAMS; r++) begin
      read_enable[r]  = advance ? stage1_read[r] : stage2_read[r];
      read_gate[r]    = gate_advance ? stage1_read[r] : stage2_read[r];
      read_address[r] = advance ? stage1_address[r] : stage2_address[r];
    end
  end

  assign feed_valid     = stage2_valid;
  assign feed_load      = stage2_load & stage2_valid;
  assign feed_source    = stage2_source;
  assign feed_lane      = stage2_lane;
  assign feed_conjugate = stage2_conjugate;
  assign feed_tag       = stage2_tag;

  // inverse row results and the handoff hold
  assign emit_pair      = advance & surface_pair;
  assign pairs_out_next = (phase_next == PHASE_INVERSE_ROWS) ? pairs_out + 10'(emit_pair) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pairs_out <= '0;
    end else begin
      pairs_out <= pairs_out_next;
    end
  end

  // The last eight pairs wait for match_ready, so the rematch unit can take the handoff
  // within its 12 cycles even when it was busy with the previous tile.
  assign hold_next    = (phase_next == PHASE_INVERSE_ROWS) & ~match_ready &
                        (emit_pair ? pairs_out == HOLD_PAIRS - 10'd1 : pairs_out == HOLD_PAIRS);
  assign stall_next   = (phase_next == PHASE_COLUMNS) & spo_almost_full;
  assign advance_next = ~hold_next & ~stall_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b1;
    end else begin
      advance <= advance_next;
    end
  end

  // copy of advance for the memory clock gates
  // Each gate stands ahead of its branch of the clock tree, so its enable is due about 100 ps
  // before a register's. The copy drives only the gate enables, where advance itself reaches
  // them through the buffer tree of its thousands of loads.
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_advance <= 1'b1;
    end else begin
      gate_advance <= advance_next;
    end
  end

  a_gate_advance: assert property (@(posedge clk) disable iff (rst) gate_advance == advance);

  // admission
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_admit <= 1'b0;
    end else begin
      engine_admit <= ~(load_active_next & ~load_taken_next) &
                      ((phase_next == PHASE_IDLE) |
                       ((phase_next == PHASE_INVERSE_ROWS) & (pairs_out >= ADMIT_PAIRS)));
    end
  end

  // beat acceptance for the next cycle
  assign stage1_staging_next = advance ? ram_read[3:2] : stage1_read[3:2];
  assign stage2_staging_next = advance ? stage1_read[3:2] : stage2_read[3:2];
  assign staging_read_next   = advance_next ? |stage1_staging_next : |stage2_staging_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_ready <= 1'b0;
    end else begin
      if (expect_next == EXPECT_FIRST) begin
        beat_ready <= ((phase_next == PHASE_IDLE) | (phase_next == PHASE_INVERSE_ROWS)) &
                      (~load_active_next | load_taken_next);
      end else if (expect_next == EXPECT_SPECTRUM) begin
        beat_ready <= (load_taken_next | (phase_next == PHASE_IDLE) |
                       (phase_next == PHASE_INVERSE_ROWS)) &
                      ~(load_spectrum & load_index[7]);
      end else if (load_taken_next) begin
        beat_ready <= (phase_next == PHASE_ROWS) & ~staging_read_next;
      end else begin
        beat_ready <= (phase_next == PHASE_IDLE) |
                      ((phase_next == PHASE_INVERSE_ROWS) & issue_done_next & ~staging_read_next);
      end
    end
  end

endmodule
