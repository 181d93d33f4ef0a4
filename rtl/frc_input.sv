// Input unit: tile beats and candidates from the FIFOs to the engine and the rematch unit.
//
// After a reset both streams are dropped up to a start of frame, and the one whose frame
// number is behind drops again until the numbers match. We then check the beat sequence of
// every tile, give each tile its information, and route the spectrum to the engine, the tile
// luma to the engine and the rematch unit, and the window to the rematch unit. A tile is
// granted to the fabric side only when the engine, the luma half it will use and the
// previous tile's beats are all done with.
module frc_input
  import frc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic [127:0]           lsi_word,
  input  logic                   lsi_word_valid,
  output logic                   lsi_word_pop,
  output logic                   lsi_admit,

  input  logic [27:0]            cand_word,
  input  logic                   cand_word_valid,
  output logic                   cand_word_pop,

  output logic                   beat_valid,
  input  logic                   beat_ready,
  output logic                   beat_first,
  output logic [TILE_INFO_W-1:0] beat_info,
  output logic [95:0]            beat_data,
  input  logic                   engine_admit,

  output logic                   luma_valid,
  input  logic                   luma_ready,
  output logic [79:0]            luma_data,
  output logic                   luma_window,
  output logic                   luma_first,
  output logic                   luma_half,

  output logic                   cand_valid,
  input  logic                   cand_ready,
  output logic [19:0]            cand_data,
  output logic                   cand_first,
  input  logic [1:0]             luma_half_free,

  output logic                   restart_req,
  output logic                   evt_restart
);

  localparam logic [1:0] MODE_SEEK = 2'd0;
  localparam logic [1:0] MODE_WAIT = 2'd1;
  localparam logic [1:0] MODE_RUN  = 2'd2;
  localparam logic [1:0] MODE_HALT = 2'd3;

  localparam logic [9:0] LUMA_FIRST   = 10'(SPECTRUM_BEATS);
  localparam logic [9:0] WINDOW_FIRST = 10'(SPECTRUM_BEATS + TILE_BEATS);
  localparam logic [9:0] LAST_BEAT    = 10'(TILE_ALL_BEATS - 1);

  logic [1:0]             lsi_mode;
  logic [1:0]             cand_mode;
  logic                   halt;

  logic [127:0]           head;
  logic                   head_valid;
  logic                   head_take;
  logic [1:0]             head_kind;
  logic                   head_sof;
  logic                   head_sor;
  logic                   head_last;
  logic [2:0]             head_frame;

  logic [27:0]            cand_head;
  logic                   cand_head_valid;
  logic                   cand_head_take;

  logic                   both_waiting;
  logic [2:0]             frame_difference;
  logic                   frames_match;
  logic                   cand_behind;

  logic                   align_ready;
  logic                   align_match;
  logic                   align_cand_behind;

  logic [9:0]             beat_index;
  logic [9:0]             index_next;
  logic [1:0]             kind_expected;
  logic                   last_expected;
  logic                   to_engine;
  logic                   to_rematch;
  logic                   to_window;
  logic                   tile_start;
  logic                   luma_start;
  logic                   malformed;
  logic                   engine_free;
  logic                   rematch_free;
  logic                   route;

  logic [6:0]             column;
  logic                   first_row;
  logic [2:0]             frame_number;
  logic                   next_half;
  logic                   tile_half;
  logic [TILE_INFO_W-1:0] start_info;

  logic                   grant_open;
  logic                   grant;
  logic [5:0]             cand_index;
  logic                   cand_pass;

  logic [79:0]            samples;
  logic [95:0]            spectrum_lanes;

  // input buffers
  frc_input_buffer #(
    .WIDTH (128)
  ) u_lsi_buffer (
    .clk        (clk),
    .rst        (rst),
    .hold       (halt),
    .word       (lsi_word),
    .word_valid (lsi_word_valid),
    .word_pop   (lsi_word_pop),
    .head       (head),
    .head_valid (head_valid),
    .head_take  (head_take)
  );

  frc_input_buffer #(
    .WIDTH (28)
  ) u_cand_buffer (
    .clk        (clk),
    .rst        (rst),
    .hold       (halt),
    .word       (cand_word),
    .word_valid (cand_word_valid),
    .word_pop   (cand_word_pop),
    .head       (cand_head),
    .head_valid (cand_head_valid),
    .head_take  (cand_head_take)
  );

  assign halt       = lsi_mode == MODE_HALT;
  assign head_kind  = head[LSI_TUSER_LSB +: 2];
  assign head_sof   = head[LSI_TUSER_LSB + 2];
  assign head_sor   = head[LSI_TUSER_LSB + 3];
  assign head_last  = head[LSI_TLAST_BIT];
  assign head_frame = head[LSI_FRAME_LSB +: 3];

  // stream alignment; the frame numbers are compared one cycle before the streams act on them
  assign frame_difference = head_frame - cand_head[CAND_FRAME_LSB +: 3];
  assign both_waiting     = (lsi_mode == MODE_WAIT) & (cand_mode == MODE_WAIT) & align_ready;
  assign frames_match     = align_match;
  assign cand_behind      = align_cand_behind;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_ready <= 1'b0;
    end else begin
      align_ready <= (lsi_mode == MODE_WAIT) & (cand_mode == MODE_WAIT) & ~both_waiting;
    end
  end

  always_ff @(posedge clk) begin
    align_match       <= frame_difference == 3'd0;
    align_cand_behind <= (frame_difference >= 3'd1) & (frame_difference <= 3'd3);
  end

  // tile sequence: what the beat at each position must be, kept in flops
  assign index_next = (beat_index == LAST_BEAT) ? 10'd0 : beat_index + 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      kind_expected <= KIND_SPECTRUM;
      last_expected <= 1'b0;
      to_engine     <= 1'b1;
      to_rematch    <= 1'b0;
      to_window     <= 1'b0;
      tile_start    <= 1'b1;
      luma_start    <= 1'b0;
    end else if (route) begin
      if (index_next < LUMA_FIRST) begin
        kind_expected <= KIND_SPECTRUM;
      end else if (index_next < WINDOW_FIRST) begin
        kind_expected <= KIND_TILE;
      end else begin
        kind_expected <= KIND_WINDOW;
      end
      last_expected <= index_next == LAST_BEAT;
      to_engine     <= index_next < WINDOW_FIRST;
      to_rematch    <= index_next >= LUMA_FIRST;
      to_window     <= index_next >= WINDOW_FIRST;
      tile_start    <= index_next == 10'd0;
      luma_start    <= index_next == LUMA_FIRST;
    end
  end

  assign malformed  = (head_kind != kind_expected) | (head_last != last_expected);
  assign route      = (lsi_mode == MODE_RUN) & head_valid & ~malformed &
                      (~to_engine | engine_free) & (~to_rematch | rematch_free);

  always_comb begin
    head_take = 1'b0;
    case (lsi_mode)
      MODE_SEEK: head_take = head_valid & ~head_sof;
      MODE_WAIT: head_take = both_waiting & ~frames_match & ~cand_behind;
      MODE_RUN:  head_take = route;
      default:   head_take = 1'b0;
    endcase
  end

  always_comb begin
    cand_head_take = 1'b0;
    case (cand_mode)
      MODE_SEEK: cand_head_take = cand_head_valid & ~cand_head[CAND_SOF_BIT];
      MODE_WAIT: cand_head_take = both_waiting & cand_behind;
      MODE_RUN:  cand_head_take = cand_pass;
      default:   cand_head_take = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lsi_mode  <= MODE_SEEK;
      cand_mode <= MODE_SEEK;
    end else begin
      case (lsi_mode)
        MODE_SEEK: begin
          if (head_valid && head_sof) begin
            lsi_mode <= MODE_WAIT;
          end
        end
        MODE_WAIT: begin
          if (both_waiting && frames_match) begin
            lsi_mode <= MODE_RUN;
          end else if (both_waiting && !cand_behind) begin
            lsi_mode <= MODE_SEEK;
          end
        end
        MODE_RUN: begin
          if (head_valid && malformed) begin
            lsi_mode <= MODE_HALT;
          end
        end
        default: begin
        end
      endcase

      case (cand_mode)
        MODE_SEEK: begin
          if (cand_head_valid && cand_head[CAND_SOF_BIT]) begin
            cand_mode <= MODE_WAIT;
          end
        end
        MODE_WAIT: begin
          if (both_waiting && frames_match) begin
            cand_mode <= MODE_RUN;
          end else if (both_waiting && cand_behind) begin
            cand_mode <= MODE_SEEK;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // restart on a malformed tile
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_req <= 1'b0;
      evt_restart <= 1'b0;
    end else begin
      restart_req <= (lsi_mode == MODE_RUN) & head_valid & malformed;
      evt_restart <= (lsi_mode == MODE_RUN) & head_valid & malformed;
    end
  end

  // tile information
  always_comb begin
    start_info                              = '0;
    start_info[TILE_INFO_COLUMN_LSB +: 7]   = (head_sof | head_sor) ? 7'd0 : column;
    start_info[TILE_INFO_FIRST_ROW]         = head_sof | (first_row & ~head_sor);
    start_info[TILE_INFO_FRAME_START]       = head_sof;
    start_info[TILE_INFO_HALF]              = next_half;
    start_info[TILE_INFO_FRAME_LSB +: 3]    = head_sof ? head_frame : frame_number;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index   <= '0;
      column       <= '0;
      first_row    <= 1'b1;
      frame_number <= '0;
      next_half    <= 1'b0;
    end else if (route) begin
      beat_index <= index_next;
      if (tile_start) begin
        column       <= start_info[TILE_INFO_COLUMN_LSB +: 7] + 7'd1;
        first_row    <= start_info[TILE_INFO_FIRST_ROW];
        frame_number <= start_info[TILE_INFO_FRAME_LSB +: 3];
        next_half    <= ~next_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (route && tile_start) begin
      tile_half <= next_half;
    end
  end

  // beat payloads
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      samples[10*i +: 10] = head[16*i +: 10];
    end
    for (int i = 0; i < 4; i++) begin
      spectrum_lanes[24*i +: 24] = head[32*i +: 24];
    end
  end

  // engine port
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (route && to_engine) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  // The data registers follow the head while their slot is free, so only the valid bits wait
  // for the routing decision.
  assign engine_free = ~beat_valid | beat_ready;
  assign rematch_free = ~luma_valid | luma_ready;

  always_ff @(posedge clk) begin
    if (engine_free) begin
      beat_first <= tile_start;
      beat_data  <= (kind_expected == KIND_SPECTRUM) ? spectrum_lanes : {16'd0, samples};
      if (tile_start) begin
        beat_info <= start_info;
      end
    end
  end

  // rematch luma port
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_valid <= 1'b0;
    end else if (route && to_rematch) begin
      luma_valid <= 1'b1;
    end else if (luma_ready) begin
      luma_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rematch_free) begin
      luma_data   <= samples;
      luma_window <= to_window;
      luma_first  <= luma_start;
      luma_half   <= tile_half;
    end
  end

  // candidates
  assign cand_pass = (cand_mode == MODE_RUN) & ~halt & cand_head_valid & (~cand_valid | cand_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      cand_index <= '0;
    end else if (cand_pass) begin
      cand_valid <= 1'b1;
      cand_index <= cand_index + 6'd1;
    end else if (cand_ready) begin
      cand_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_pass) begin
      cand_data  <= cand_head[19:0];
      cand_first <= cand_index == 6'd0;
    end
  end

  // tile grants: one at a time, and while aligned only when the tile can go on at once
  always_comb begin
    case (lsi_mode)
      MODE_SEEK: grant = ~grant_open;
      MODE_WAIT: grant = ~grant_open;
      MODE_RUN:  grant = ~grant_open & engine_admit & luma_half_free[next_half];
      default:   grant = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_open <= 1'b0;
      lsi_admit  <= 1'b0;
    end else begin
      grant_open <= (grant_open & ~(head_take & head_last)) | grant;
      lsi_admit  <= grant;
    end
  end

endmodule
