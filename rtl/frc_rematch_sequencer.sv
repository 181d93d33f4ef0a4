// Block and candidate sequencing of the rematch
//
// For each block of a tile we fetch the motion estimator's words from the candidate list,
// mark the candidates that lie inside the window and emit jobs: a load of the current block,
// then one job for each candidate in the window, the last one ending the block. A job passes
// two stages that turn its vector into a pixel position and RAM addresses, and the issuer
// splits it into four read ops of two rows each. A block without a candidate in the window,
// and every block of an unflagged tile, ends with a job that reads nothing. Ops are held
// while the write buffer owns the RAMs and while window_ready is low, which it is for a
// flagged tile whose window is still arriving.
module frc_rematch_sequencer
  import frc_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // tile from the handoff
  input  logic            tile_start,
  input  logic            tile_flagged,
  input  logic [95:0]     tile_peaks,
  input  logic [7:0]      tile_peaks_ok,

  // candidate list
  output logic            cand_read,
  output logic [5:0]      cand_addr,
  input  logic [19:0]     cand_rdata,

  // read ops to the luma RAMs
  input  logic            write_busy,
  input  logic            window_ready,
  output logic            op_issue,
  output logic            op_load,
  output logic            op_ref,
  output logic [5:0][6:0] op_addr,
  output logic [1:0]      op_pair,
  output logic            op_sad_last,
  output logic            op_block_end,
  output logic [19:0]     op_vector,
  output logic [2:0]      op_offset,
  output logic [1:0]      op_rotate,
  output logic            op_swap,

  // one record slot returned per pushed record
  input  logic            record_pushed
);

  localparam logic [1:0] JOB_LOAD = 2'd0;
  localparam logic [1:0] JOB_REF  = 2'd1;
  localparam logic [1:0] JOB_END  = 2'd2;
  localparam logic [1:0] RECORD_SLOTS = 2'd2;
  localparam logic [6:0] WINDOW_BASE = 7'd48;

  // peaks of the tile
  logic [95:0] peaks;
  logic [7:0]  peaks_ok;
  logic [7:0]  peak_in_window;

  // motion estimator fetch
  logic             fetch_busy;
  logic [3:0]       fetch_block;
  logic [1:0]       fetch_index;
  logic             fetch_last;
  logic             read_last;
  logic             capture;
  logic [1:0]       capture_index;
  logic             capture_last;
  logic             mask_load;
  logic [3:0][19:0] me_vector;
  logic [3:0]       me_in_window;
  logic             me_ready;

  // pick
  logic              pick_active;
  logic [3:0]        pick_block;
  logic              pick_loaded;
  logic [11:0]       pick_mask;
  logic [11:0]       pick_first;
  logic [11:0][19:0] candidate;
  logic [19:0]       pick_vector;
  logic              pick_last;
  logic [1:0]        outstanding;
  logic              slot_free;
  logic              emit;
  logic [1:0]        emit_kind;
  logic [19:0]       emit_vector;
  logic              emit_end;
  logic              block_start;
  logic              block_done;

  // job stages
  logic        p_valid;
  logic [1:0]  p_kind;
  logic [3:0]  p_block;
  logic [19:0] p_vector;
  logic        p_end;
  logic        p_free;

  logic        x_valid;
  logic [1:0]  x_kind;
  logic [19:0] x_vector;
  logic        x_end;
  logic [5:0]  x_column;
  logic [4:0]  x_pair_even;
  logic [4:0]  x_pair_odd;
  logic        x_swap;
  logic        x_free;
  logic [5:0]  block_x;
  logic [5:0]  block_y;
  logic [5:0]  row_top;
  logic [4:0]  pair_even;

  logic        g_valid;
  logic [1:0]  g_kind;
  logic [19:0] g_vector;
  logic        g_end;
  logic [6:0]  g_row_even;
  logic [6:0]  g_row_odd;
  logic [1:0]  g_slot;
  logic [2:0]  g_offset;
  logic [1:0]  g_rotate;
  logic        g_swap;
  logic        g_free;
  logic [2:0]  column_word;
  logic [6:0]  region_base;

  logic        j_valid;
  logic [1:0]  j_kind;
  logic [19:0] j_vector;
  logic        j_end;
  logic [6:0]  j_addr_even;
  logic [6:0]  j_addr_odd;
  logic [2:0]  j_offset;
  logic [1:0]  j_rotate;
  logic        j_swap;
  logic [1:0]  j_pair;
  logic        j_finish;
  logic        j_take;

  logic        op_valid;
  logic        op_hold;
  logic        op_free;

  function automatic logic in_window(input logic [9:0] value);
    return $signed(value) >= -10'sd8 && $signed(value) <= 10'sd8;
  endfunction

  // peaks latched at the handoff
  always_ff @(posedge clk) begin
    if (tile_start) begin
      peaks <= tile_peaks;
      peaks_ok <= tile_peaks_ok;
    end
    for (int i = 0; i < 8; i++) begin
      peak_in_window[i] <= peaks_ok[i] && in_window(10'($signed(peaks[12*i +: 6])))
                           && in_window(10'($signed(peaks[12*i+6 +: 6])));
    end
  end

  // motion estimator words of a block; an unflagged tile needs word 0 only
  assign fetch_last = !tile_flagged || fetch_index == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_busy <= 1'b0;
      fetch_block <= 4'd0;
      fetch_index <= 2'd0;
      cand_read <= 1'b0;
      capture <= 1'b0;
      mask_load <= 1'b0;
    end else begin
      if (tile_start) begin
        fetch_busy <= 1'b1;
        fetch_block <= 4'd0;
        fetch_index <= 2'd0;
      end else if (block_done && pick_block != 4'd15) begin
        fetch_busy <= 1'b1;
        fetch_block <= pick_block + 4'd1;
        fetch_index <= 2'd0;
      end else if (fetch_busy) begin
        fetch_index <= fetch_index + 2'd1;
        if (fetch_last) begin
          fetch_busy <= 1'b0;
        end
      end
      cand_read <= fetch_busy;
      capture <= cand_read;
      mask_load <= capture && capture_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_busy) begin
      cand_addr <= {fetch_block, fetch_index};
      read_last <= fetch_last;
    end
    capture_index <= cand_addr[1:0];
    capture_last <= read_last;
    if (capture) begin
      me_vector[capture_index] <= cand_rdata;
    end
  end

  // candidates of the block in scoring order: motion estimator, own peaks, peaks above
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      me_in_window[c] = in_window(me_vector[c][9:0]) && in_window(me_vector[c][19:10]);
      candidate[c] = me_vector[c];
    end
    for (int i = 0; i < 8; i++) begin
      candidate[4+i] = {10'($signed(peaks[12*i+6 +: 6])), 10'($signed(peaks[12*i +: 6]))};
    end
  end

  // lowest remaining candidate
  always_comb begin
    pick_first = pick_mask & (~pick_mask + 12'd1);
    pick_vector = 20'd0;
    for (int c = 0; c < 12; c++) begin
      if (pick_first[c]) begin
        pick_vector = pick_vector | candidate[c];
      end
    end
    pick_last = (pick_mask & ~pick_first) == 12'd0;
  end

  // job emission
  assign slot_free = outstanding != RECORD_SLOTS;

  always_comb begin
    emit = 1'b0;
    emit_kind = JOB_END;
    emit_vector = me_vector[0];
    emit_end = 1'b1;
    block_start = 1'b0;
    if (pick_active && p_free) begin
      if (!tile_flagged) begin
        if (me_ready && slot_free) begin
          emit = 1'b1;
          block_start = 1'b1;
        end
      end else if (!pick_loaded) begin
        if (slot_free) begin
          emit = 1'b1;
          emit_kind = JOB_LOAD;
          emit_end = 1'b0;
          block_start = 1'b1;
        end
      end else if (me_ready) begin
        emit = 1'b1;
        if (pick_mask != 12'd0) begin
          emit_kind = JOB_REF;
          emit_vector = pick_vector;
          emit_end = pick_last;
        end
      end
    end
  end

  assign block_done = emit && emit_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_active <= 1'b0;
      pick_block <= 4'd0;
      pick_loaded <= 1'b0;
      me_ready <= 1'b0;
      outstanding <= 2'd0;
    end else begin
      if (tile_start) begin
        pick_active <= 1'b1;
        pick_block <= 4'd0;
        pick_loaded <= 1'b0;
      end else if (block_done) begin
        pick_loaded <= 1'b0;
        if (pick_block == 4'd15) begin
          pick_active <= 1'b0;
        end else begin
          pick_block <= pick_block + 4'd1;
        end
      end else if (emit && emit_kind == JOB_LOAD) begin
        pick_loaded <= 1'b1;
      end

      if (mask_load) begin
        me_ready <= 1'b1;
      end else if (block_done) begin
        me_ready <= 1'b0;
      end

      outstanding <= outstanding + 2'(block_start) - 2'(record_pushed);
    end
  end

  always_ff @(posedge clk) begin
    if (mask_load) begin
      pick_mask <= {peak_in_window, me_in_window};
    end else if (emit && emit_kind == JOB_REF) begin
      pick_mask <= pick_mask & ~pick_first;
    end
  end

  // job stage P: picked vector
  assign p_free = !p_valid || x_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else if (p_free) begin
      p_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (p_free) begin
      p_kind <= emit_kind;
      p_block <= pick_block;
      p_vector <= emit_vector;
      p_end <= emit_end;
    end
  end

  // job stage X: pixel column and row pairs of the span's top row
  assign x_free = !x_valid || g_free;
  assign block_x = {1'b0, p_block[1:0], 3'd0};
  assign block_y = {1'b0, p_block[3:2], 3'd0};
  assign row_top = block_y + 6'd8 - p_vector[15:10];
  assign pair_even = 5'((block_y + 6'd9 - p_vector[15:10]) >> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
    end else if (x_free) begin
      x_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x_free) begin
      x_kind <= p_kind;
      x_vector <= p_vector;
      x_end <= p_end;
      if (p_kind == JOB_LOAD) begin
        x_column <= block_x;
        x_pair_even <= block_y[5:1];
        x_pair_odd <= block_y[5:1];
        x_swap <= 1'b0;
      end else begin
        x_column <= block_x + 6'd8 - p_vector[5:0];
        x_pair_even <= pair_even;
        x_pair_odd <= row_top[5:1];
        x_swap <= row_top[0];
      end
    end
  end

  // job stage G: word and offset of the span, first addresses of its row pairs
  assign g_free = !g_valid || j_take;
  assign column_word = 3'(x_column / 6'd6);
  assign region_base = (x_kind == JOB_LOAD) ? 7'd0 : WINDOW_BASE;

  always_ff @(posedge clk) begin
    if (rst) begin
      g_valid <= 1'b0;
    end else if (g_free) begin
      g_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (g_free) begin
      g_kind <= x_kind;
      g_vector <= x_vector;
      g_end <= x_end;
      g_offset <= 3'(x_column % 6'd6);
      g_rotate <= 2'(column_word % 3'd3);
      g_slot <= 2'(column_word / 3'd3);
      g_swap <= x_swap;
      g_row_even <= region_base + 7'(x_pair_even) + 7'({x_pair_even, 1'b0});
      g_row_odd <= region_base + 7'(x_pair_odd) + 7'({x_pair_odd, 1'b0});
    end
  end

  // issuer: four row-pair ops a job
  assign op_hold = write_busy || !window_ready;
  assign op_free = !op_valid || !op_hold;
  assign op_issue = op_valid && !op_hold;
  assign j_finish = j_valid && op_free && (j_kind == JOB_END || j_pair == 2'd3);
  assign j_take = g_valid && (!j_valid || j_finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      j_valid <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      if (j_take) begin
        j_valid <= 1'b1;
      end else if (j_finish) begin
        j_valid <= 1'b0;
      end
      if (op_free) begin
        op_valid <= j_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (j_take) begin
      j_kind <= g_kind;
      j_vector <= g_vector;
      j_end <= g_end;
      j_addr_even <= g_row_even + 7'(g_slot);
      j_addr_odd <= g_row_odd + 7'(g_slot);
      j_offset <= g_offset;
      j_rotate <= g_rotate;
      j_swap <= g_swap;
      j_pair <= 2'd0;
    end else if (j_valid && op_free) begin
      j_addr_even <= j_addr_even + 7'd3;
      j_addr_odd <= j_addr_odd + 7'd3;
      j_pair <= j_pair + 2'd1;
    end
  end

  // RAM q of a row parity holds the span's word in the next slot when q < rotate
  always_ff @(posedge clk) begin
    if (op_free && j_valid) begin
      for (int q = 0; q < 3; q++) begin
        op_addr[q] <= j_addr_even + 7'(q < j_rotate);
        op_addr[3+q] <= j_addr_odd + 7'(q < j_rotate);
      end
      op_load <= j_kind == JOB_LOAD;
      op_ref <= j_kind == JOB_REF;
      op_pair <= j_pair;
      op_sad_last <= j_kind == JOB_REF && j_pair == 2'd3;
      op_block_end <= j_end && (j_kind == JOB_END || j_pair == 2'd3);
      op_vector <= j_vector;
      op_offset <= j_offset;
      op_rotate <= j_rotate;
      op_swap <= j_swap;
    end
  end

endmodule
