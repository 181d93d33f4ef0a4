// Unit testbench of the rematch unit
//
// We stand in for the input unit (luma beats, candidate words), the peak unit (handoff) and
// the vec FIFO, and check every candidate SAD and every record against the reference model's
// words in the case folder given by +cases=FOLDER.
`timescale 1ns / 1ps

module frc_rematch_tb;
  import frc_pkg::*;

  localparam int TILE_LUMA_BEATS = TILE_BEATS + WINDOW_BEATS;
  localparam int MAX_TILES = 16;
  localparam int MAX_SCORES = MAX_TILES * BLOCKS * 12;
  localparam int WATCHDOG_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic                   luma_valid = 1'b0;
  logic                   luma_ready;
  logic [79:0]            luma_data = '0;
  logic                   luma_window = 1'b0;
  logic                   luma_first = 1'b0;
  logic                   luma_half = 1'b0;
  logic [1:0]             luma_half_free;
  logic                   cand_valid = 1'b0;
  logic                   cand_ready;
  logic [19:0]            cand_data = '0;
  logic                   cand_first = 1'b0;
  logic                   match_start = 1'b0;
  logic                   match_flagged = 1'b0;
  logic [TILE_INFO_W-1:0] match_info = '0;
  logic [95:0]            match_peaks = '0;
  logic [7:0]             match_peaks_ok = '0;
  logic                   match_ready;
  logic [3:0]             cfg_blend_shift = 4'd0;
  logic [39:0]            vec_word;
  logic                   vec_push;
  logic                   vec_full = 1'b0;
  logic                   evt_tile_done;

  // case words
  logic [79:0]  luma_mem [MAX_TILES * TILE_LUMA_BEATS];
  logic [19:0]  cand_mem [MAX_TILES * CAND_PER_TILE];
  logic [127:0] info_mem [MAX_TILES];
  logic [39:0]  record_mem [MAX_TILES * BLOCKS];
  logic [47:0]  score_mem [MAX_SCORES];
  logic [31:0]  params [11];

  int tiles;
  int score_count;
  int luma_gap;
  int cand_gap;
  int vec_full_pct;
  int vec_hold;
  int window_gap;
  int window_last_hold;
  bit early_handoff;
  bit ignore_half_free;
  bit running = 1'b0;

  int cycle = 0;
  int errors = 0;
  int rows_done [MAX_TILES];
  int luma_done [MAX_TILES];
  int record_index = 0;
  int score_index = 0;
  int block_index = 0;
  int tiles_done = 0;
  int start_cycle [MAX_TILES];
  int rematch_cycles [MAX_TILES];
  int write_cycles [MAX_TILES];
  int window_cycles [MAX_TILES];
  int match_count = 0;

  frc_rematch dut (
    .clk             (clk),
    .rst             (rst),
    .test_se         (1'b0),
    .luma_valid      (luma_valid),
    .luma_ready      (luma_ready),
    .luma_data       (luma_data),
    .luma_window     (luma_window),
    .luma_first      (luma_first),
    .luma_half       (luma_half),
    .luma_half_free  (luma_half_free),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .cand_first      (cand_first),
    .match_start     (match_start),
    .match_flagged   (match_flagged),
    .match_info      (match_info),
    .match_peaks     (match_peaks),
    .match_peaks_ok  (match_peaks_ok),
    .match_ready     (match_ready),
    .cfg_blend_shift (cfg_blend_shift),
    .vec_word        (vec_word),
    .vec_push        (vec_push),
    .vec_full        (vec_full),
    .evt_tile_done   (evt_tile_done)
  );

  always #0.42 clk = !clk;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // case files and reset
  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "frc_rematch_tb: no +cases=FOLDER");
    end
    ignore_half_free = $test$plusargs("ignore_half_free");
    $readmemh({folder, "/params.hex"}, params);
    tiles = params[0];
    score_count = params[1];
    cfg_blend_shift = params[2][3:0];
    luma_gap = params[3];
    cand_gap = params[4];
    vec_full_pct = params[5];
    vec_hold = params[6];
    void'($urandom(params[7]));
    window_gap = params[8];
    window_last_hold = params[9];
    early_handoff = params[10][0];
    if (tiles < 1 || tiles > MAX_TILES || score_count > MAX_SCORES) begin
      $fatal(1, "frc_rematch_tb: bad params in %s", folder);
    end
    $readmemh({folder, "/luma.hex"}, luma_mem, 0, tiles * TILE_LUMA_BEATS - 1);
    $readmemh({folder, "/cand.hex"}, cand_mem, 0, tiles * CAND_PER_TILE - 1);
    $readmemh({folder, "/info.hex"}, info_mem, 0, tiles - 1);
    $readmemh({folder, "/record.hex"}, record_mem, 0, tiles * BLOCKS - 1);
    if (score_count > 0) begin
      $readmemh({folder, "/score.hex"}, score_mem, 0, score_count - 1);
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    running = 1'b1;
  end

  // Inputs change and outputs are sampled at the falling edge, half a cycle from the
  // unit's own edge, so the bench and the unit never race in either simulator.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $fatal(1, "frc_rematch_tb: watchdog at cycle %0d, %0d of %0d records", cycle, record_index,
             tiles * BLOCKS);
    end
  end

  // luma beats, each tile into its half once the rematch has released it
  // Window beats are offered window_gap cycles after the previous beat was taken, and the last
  // one window_last_hold cycles later still.
  initial begin
    wait (running);
    for (int n = 0; n < tiles; n++) begin
      for (int b = 0; b < TILE_LUMA_BEATS; b++) begin
        if (b >= TILE_BEATS) begin
          repeat (window_gap + (b == TILE_LUMA_BEATS - 1 ? window_last_hold : 0)) begin
            luma_valid = 1'b0;
            @(negedge clk);
          end
        end
        while (chance(luma_gap) || (b == 0 && !ignore_half_free && !luma_half_free[n % 2])) begin
          luma_valid = 1'b0;
          @(negedge clk);
        end
        luma_valid = 1'b1;
        luma_data = luma_mem[n * TILE_LUMA_BEATS + b];
        luma_first = b == 0;
        luma_window = b >= TILE_BEATS;
        luma_half = 1'((n % 2));
        while (!luma_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
        if (b == TILE_BEATS - 1) begin
          rows_done[n] = cycle;
        end
      end
      luma_done[n] = cycle;
    end
    luma_valid = 1'b0;
  end

  // candidate words, some tiles late
  initial begin
    wait (running);
    for (int n = 0; n < tiles; n++) begin
      cand_valid = 1'b0;
      repeat (int'(info_mem[n][121:106])) @(negedge clk);
      for (int w = 0; w < CAND_PER_TILE; w++) begin
        while (chance(cand_gap)) begin
          cand_valid = 1'b0;
          @(negedge clk);
        end
        cand_valid = 1'b1;
        cand_data = cand_mem[n * CAND_PER_TILE + w];
        cand_first = w == 0;
        while (!cand_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
      end
    end
    cand_valid = 1'b0;
  end

  // handoff: after the tile's luma, or with early_handoff after its own rows as the engine
  // allows, and within 12 cycles of match_ready as the engine holds it
  function automatic int luma_in(int n);
    return early_handoff ? rows_done[n] : luma_done[n];
  endfunction

  initial begin
    wait (running);
    for (int n = 0; n < tiles; n++) begin
      while (luma_in(n) == 0 || cycle < luma_in(n) + 4 || !match_ready) begin
        @(negedge clk);
      end
      repeat ($urandom_range(11)) begin
        @(negedge clk);
        if (!match_ready) begin
          errors++;
          $error("frc_rematch_tb: match_ready fell before the handoff of tile %0d", n);
        end
      end
      match_start = 1'b1;
      match_flagged = info_mem[n][104];
      match_peaks = info_mem[n][95:0];
      match_peaks_ok = info_mem[n][103:96];
      match_info = '0;
      match_info[TILE_INFO_HALF] = 1'((n % 2));
      match_info[TILE_INFO_FRAME_START] = info_mem[n][105];
      start_cycle[n] = cycle;
      match_count = n + 1;
      @(negedge clk);
      match_start = 1'b0;
      match_flagged = 1'bx;
      match_info = 'x;
      match_peaks = 'x;
      match_peaks_ok = 'x;
    end
  end

  // vec FIFO with back-pressure
  initial begin
    wait (running);
    forever begin
      @(negedge clk);
      if (chance(vec_full_pct)) begin
        vec_full = 1'b1;
        repeat ($urandom_range(vec_hold, 1)) @(negedge clk);
        vec_full = 1'b0;
      end
    end
  end

  // records, candidate SADs and tile ends
  always @(negedge clk) begin
    if (running && vec_push) begin
      if (vec_full) begin
        errors++;
        $error("frc_rematch_tb: push while vec_full at cycle %0d", cycle);
      end
      if (record_index >= tiles * BLOCKS) begin
        errors++;
        $error("frc_rematch_tb: extra record %h", vec_word);
      end else if (vec_word !== record_mem[record_index]) begin
        errors++;
        $error("frc_rematch_tb: record %0d (tile %0d block %0d) is %h, model %h", record_index,
               record_index / BLOCKS, record_index % BLOCKS, vec_word, record_mem[record_index]);
      end
      record_index++;
    end

    if (running && evt_tile_done) begin
      if (record_index != (tiles_done + 1) * BLOCKS) begin
        errors++;
        $error("frc_rematch_tb: tile done after %0d records", record_index);
      end
      rematch_cycles[tiles_done] = cycle - start_cycle[tiles_done];
      tiles_done++;
    end

    if (running && dut.u_sad_pipe.sad_done) begin
      if (score_index >= score_count) begin
        errors++;
        $error("frc_rematch_tb: extra SAD %0d", dut.u_sad_pipe.sad_value);
      end else if ({12'(block_index), dut.u_sad_pipe.vector, dut.u_sad_pipe.sad_value}
                   !== score_mem[score_index]) begin
        errors++;
        $error("frc_rematch_tb: SAD %0d is block %0d vector %h sad %0d, model block %0d vector %h sad %0d",
               score_index, block_index, dut.u_sad_pipe.vector, dut.u_sad_pipe.sad_value,
               score_mem[score_index][47:36], score_mem[score_index][35:16],
               score_mem[score_index][15:0]);
      end
      score_index++;
    end
    if (running && dut.u_sad_pipe.block_end) begin
      block_index++;
    end
    if (running && dut.write_busy && match_count > tiles_done) begin
      write_cycles[tiles_done]++;
    end
    if (running && dut.u_sequencer.op_valid && !dut.op_issue && !dut.write_busy) begin
      window_cycles[tiles_done]++;
    end
  end

  // end of run
  initial begin
    wait (running);
    while (tiles_done < tiles) begin
      @(negedge clk);
    end
    repeat (50) @(negedge clk);
    if (record_index != tiles * BLOCKS || score_index != score_count) begin
      errors++;
      $error("frc_rematch_tb: %0d of %0d records, %0d of %0d SADs", record_index, tiles * BLOCKS,
             score_index, score_count);
    end
    for (int n = 0; n < tiles; n++) begin
      $display("frc_rematch_tb: tile %0d %s, rematch %0d cycles, %0d write stalls, %0d window waits",
               n, info_mem[n][104] ? "flagged" : "unflagged", rematch_cycles[n], write_cycles[n],
               window_cycles[n]);
    end
    if (errors != 0) begin
      $fatal(1, "frc_rematch_tb: FAIL, %0d errors", errors);
    end
    $display("frc_rematch_tb: PASS, %0d tiles, %0d records, %0d SADs", tiles, record_index,
             score_index);
    $finish;
  end

endmodule
