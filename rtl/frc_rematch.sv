// Rematch unit: luma buffer, candidate lists, SAD rematch and blend
//
// The luma of two tiles sits in the six luma RAMs, one tile in each address half, and the
// candidate words of two tiles in the two list RAMs. A tile takes the handoff when the unit is
// idle and its list is complete; its blocks are then scored, or passed through when the tile
// is not flagged, and its half and list are released when its 16th record is pushed. The
// window may still be arriving at the handoff, so the luma reads of a flagged tile wait until
// its half has been written.
module frc_rematch
  import frc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_se,

  // luma beats from the input unit
  input  logic                   luma_valid,
  output logic                   luma_ready,
  input  logic [79:0]            luma_data,
  input  logic                   luma_window,
  input  logic                   luma_first,
  input  logic                   luma_half,
  output logic [1:0]             luma_half_free,

  // candidate words from the input unit
  input  logic                   cand_valid,
  output logic                   cand_ready,
  input  logic [19:0]            cand_data,
  input  logic                   cand_first,

  // handoff from the peak unit
  input  logic                   match_start,
  input  logic                   match_flagged,
  input  logic [TILE_INFO_W-1:0] match_info,
  input  logic [95:0]            match_peaks,
  input  logic [7:0]             match_peaks_ok,
  output logic                   match_ready,

  input  logic [3:0]             cfg_blend_shift,

  // records to the vec FIFO
  output logic [39:0]            vec_word,
  output logic                   vec_push,
  input  logic                   vec_full,

  output logic                   evt_tile_done
);

  // tile in the rematch
  logic       active;
  logic       active_next;
  logic       tile_half;
  logic       tile_list;
  logic       tile_flagged;
  logic       tile_frame_start;
  logic       next_list;
  logic       next_list_after;
  logic       tile_done;
  logic [1:0] half_busy;
  logic [1:0] half_busy_next;
  logic       window_ready;

  // luma writes
  logic             write_busy;
  logic [7:0]       write_addr;
  logic [5:0][59:0] write_word;
  logic [1:0]       half_written;

  // candidate lists
  logic [1:0]  list_full;
  logic        cand_write;
  logic        cand_write_list;
  logic [5:0]  cand_write_index;
  logic [19:0] cand_write_data;
  logic        cand_read;
  logic [5:0]  cand_addr;
  logic [1:0]  cand_ce;
  logic [1:0]  cand_we;
  logic [1:0][5:0]  cand_ram_addr;
  logic [1:0][27:0] cand_rdata;

  // read ops
  logic            op_issue;
  logic            op_load;
  logic            op_ref;
  logic [5:0][6:0] op_addr;
  logic [1:0]      op_pair;
  logic            op_sad_last;
  logic            op_block_end;
  logic [19:0]     op_vector;
  logic [2:0]      op_offset;
  logic [1:0]      op_rotate;
  logic            op_swap;

  logic             luma_read;
  logic [2:0]       span_last;
  logic [5:0]       luma_ce;
  logic [5:0][7:0]  luma_addr;
  logic [5:0][63:0] luma_rdata;
  logic [5:0][59:0] luma_word;

  // scores
  logic        sad_done;
  logic [15:0] sad_value;
  logic        block_end;
  logic [19:0] score_vector;

  // tile control
  assign active_next = match_start || (active && !tile_done);
  assign next_list_after = tile_done ? !next_list : next_list;

  always_comb begin
    half_busy_next = half_busy;
    if (tile_done) begin
      half_busy_next[tile_half] = 1'b0;
    end
    if (luma_valid && luma_ready && luma_first) begin
      half_busy_next[luma_half] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      next_list <= 1'b0;
      half_busy <= 2'b00;
      luma_half_free <= 2'b00;
      match_ready <= 1'b0;
    end else begin
      active <= active_next;
      next_list <= next_list_after;
      half_busy <= half_busy_next;
      luma_half_free <= ~half_busy_next;
      match_ready <= !active_next && list_full[next_list_after];
    end
  end

  always_ff @(posedge clk) begin
    if (match_start) begin
      tile_half <= match_info[TILE_INFO_HALF];
      tile_list <= next_list;
      tile_flagged <= match_flagged;
      tile_frame_start <= match_info[TILE_INFO_FRAME_START];
    end
  end

  // The flag is dropped for the cycle after a handoff, while tile_half and tile_flagged still
  // describe the previous tile, so it can only be late and never early.
  always_ff @(posedge clk) begin
    if (rst || match_start) begin
      window_ready <= 1'b0;
    end else begin
      window_ready <= !tile_flagged || half_written[tile_half];
    end
  end

  // luma write buffer
  frc_luma_writer u_luma_writer (
    .clk          (clk),
    .rst          (rst),
    .luma_valid   (luma_valid),
    .luma_ready   (luma_ready),
    .luma_data    (luma_data),
    .luma_window  (luma_window),
    .luma_first   (luma_first),
    .luma_half    (luma_half),
    .write_busy   (write_busy),
    .write_addr   (write_addr),
    .write_word   (write_word),
    .half_written (half_written)
  );

  // candidate lists
  frc_cand_writer u_cand_writer (
    .clk          (clk),
    .rst          (rst),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_data    (cand_data),
    .cand_first   (cand_first),
    .list_release (tile_done),
    .release_list (tile_list),
    .list_full    (list_full),
    .write        (cand_write),
    .write_list   (cand_write_list),
    .write_index  (cand_write_index),
    .write_data   (cand_write_data)
  );

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      cand_we[l] = cand_write && cand_write_list == 1'(l);
      cand_ce[l] = cand_we[l] || (cand_read && tile_list == 1'(l));
      cand_ram_addr[l] = cand_we[l] ? cand_write_index : cand_addr;
    end
  end

  frc_ram_64x28 u_cand_ram0 (
    .clk     (clk),
    .test_se (test_se),
    .ce      (cand_ce[0]),
    .we      (cand_we[0]),
    .addr    (cand_ram_addr[0]),
    .wdata   ({8'd0, cand_write_data}),
    .rdata   (cand_rdata[0])
  );

  frc_ram_64x28 u_cand_ram1 (
    .clk     (clk),
    .test_se (test_se),
    .ce      (cand_ce[1]),
    .we      (cand_we[1]),
    .addr    (cand_ram_addr[1]),
    .wdata   ({8'd0, cand_write_data}),
    .rdata   (cand_rdata[1])
  );

  // block and candidate sequencing
  frc_rematch_sequencer u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .tile_start    (match_start),
    .tile_flagged  (tile_flagged),
    .tile_peaks    (match_peaks),
    .tile_peaks_ok (match_peaks_ok),
    .cand_read     (cand_read),
    .cand_addr     (cand_addr),
    .cand_rdata    (cand_rdata[tile_list][19:0]),
    .write_busy    (write_busy),
    .window_ready  (window_ready),
    .op_issue      (op_issue),
    .op_load       (op_load),
    .op_ref        (op_ref),
    .op_addr       (op_addr),
    .op_pair       (op_pair),
    .op_sad_last   (op_sad_last),
    .op_block_end  (op_block_end),
    .op_vector     (op_vector),
    .op_offset     (op_offset),
    .op_rotate     (op_rotate),
    .op_swap       (op_swap),
    .record_pushed (vec_push)
  );

  // luma RAMs: a write of the buffer takes all six in one cycle and holds the reader
  // The SAD pipe keeps only the 80 bits at 10 * op_offset of each row's three-word span, and
  // op_offset is at most 5, so the span's last word (RAM 2, 0 or 1 of the row for op_rotate 0,
  // 1 or 2) is used only at offset 5. Its RAM is read only then.
  assign luma_read = op_issue && (op_load || op_ref);

  always_comb begin
    case (op_rotate)
      2'd1:    span_last = 3'b001;
      2'd2:    span_last = 3'b010;
      default: span_last = 3'b100;
    endcase
  end

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      luma_ce[m] = write_busy || (luma_read && (!span_last[m % 3] || op_offset >= 3'd5));
      luma_addr[m] = write_busy ? write_addr : {tile_half, op_addr[m]};
      luma_word[m] = luma_rdata[m][59:0];
    end
  end

  frc_ram_256x64 u_luma_ram0 (
    .clk           (clk),
    .test_se       (test_se),
    .clock_request (luma_ce[0]),
    .ce            (luma_ce[0]),
    .we            (write_busy),
    .addr          (luma_addr[0]),
    .wdata         ({4'd0, write_word[0]}),
    .rdata         (luma_rdata[0])
  );

  frc_ram_256x64 u_luma_ram1 (
    .clk           (clk),
    .test_se       (test_se),
    .clock_request (luma_ce[1]),
    .ce            (luma_ce[1]),
    .we            (write_busy),
    .addr          (luma_addr[1]),
    .wdata         ({4'd0, write_word[1]}),
    .rdata         (luma_rdata[1])
  );

  frc_ram_256x64 u_luma_ram2 (
    .clk           (clk),
    .test_se       (test_se),
    .clock_request (luma_ce[2]),
    .ce            (luma_ce[2]),
    .we            (write_busy),
    .addr          (luma_addr[2]),
    .wdata         ({4'd0, write_word[2]}),
    .rdata         (luma_rdata[2])
  );

  frc_ram_256x64 u_luma_ram3 (
    .clk           (clk),
    .test_se       (test_se),
    .clock_request (luma_ce[3]),
    .ce            (luma_ce[3]),
    .we            (write_busy),
    .addr          (luma_addr[3]),
    .wdata         ({4'd0, write_word[3]}),
    .rdata         (luma_rdata[3])
  );

  frc_ram_256x64 u_luma_ram4 (
    .clk           (clk),
    .test_se       (test_se),
    .clock_request (luma_ce[4]),
    .ce            (luma_ce[4]),
    .we            (write_busy),
    .addr          (luma_addr[4]),
    .wdata         ({4'd0, write_word[4]}),
    .rdata         (luma_rdata[4])
  );

  frc_ram_256x64 u_luma_ram5 (
    .clk           (clk),
    .test_se       (test_se),
    .clock_request (luma_ce[5]),
    .ce            (luma_ce[5]),
    .we            (write_busy),
    .addr          (luma_addr[5]),
    .wdata         ({4'd0, write_word[5]}),
    .rdata         (luma_rdata[5])
  );

  // SAD datapath
  frc_sad_pipe u_sad_pipe (
    .clk          (clk),
    .rst          (rst),
    .op_issue     (op_issue),
    .op_load      (op_load),
    .op_ref       (op_ref),
    .op_pair      (op_pair),
    .op_sad_last  (op_sad_last),
    .op_block_end (op_block_end),
    .op_vector    (op_vector),
    .op_offset    (op_offset),
    .op_rotate    (op_rotate),
    .op_swap      (op_swap),
    .ram_word     (luma_word),
    .sad_done     (sad_done),
    .sad_value    (sad_value),
    .block_end    (block_end),
    .vector       (score_vector)
  );

  // best candidate and records
  frc_blend u_blend (
    .clk              (clk),
    .rst              (rst),
    .sad_done         (sad_done),
    .sad_value        (sad_value),
    .block_end        (block_end),
    .vector           (score_vector),
    .tile_flagged     (tile_flagged),
    .tile_frame_start (tile_frame_start),
    .cfg_blend_shift  (cfg_blend_shift),
    .vec_word         (vec_word),
    .vec_push         (vec_push),
    .vec_full         (vec_full),
    .tile_done        (tile_done),
    .evt_tile_done    (evt_tile_done)
  );

  // a new tile's luma goes only into a released half, and a handoff only to an idle unit
  a_luma_half_free: assert property (@(posedge clk) disable iff (rst)
    luma_valid && luma_ready && luma_first |-> luma_half_free[luma_half]);

  a_luma_window_written: assert property (@(posedge clk) disable iff (rst)
    luma_read |-> half_written[tile_half]);

  a_match_ready: assert property (@(posedge clk) disable iff (rst)
    match_start |-> match_ready);

  a_cand_port: assert property (@(posedge clk) disable iff (rst)
    !(cand_write && cand_read && cand_write_list == tile_list));

endmodule
