// Testbench of the input unit and the transform engine against the reference model
//
// Plusargs: +vectors=DIR (one run folder), +seed=N, +stalls (random gaps on every port, long
// spo gaps, late candidates, slow rematch), +late_word=N +late_cycles=C (cand word N held C
// cycles at the fabric), +slow_tile=N +slow_cycles=C (rematch of handed-off tile N takes C
// cycles, as behind a full vec FIFO). The bench plays the fabric side of the lsi and cand
// FIFOs, the spo FIFO and the rematch unit's side of the luma, cand, half and match_ready
// ports, and checks spo words, luma beats and the correlation surface.
module frc_engine_tb;
  import frc_pkg::*;

  parameter int TRANSFORM_PATHS = 2;

  localparam int MAX_LSI    = 16384;
  localparam int MAX_CAND   = 2048;
  localparam int MAX_TILES  = 16;
  localparam int LATENCY    = 4;
  localparam int SPO_DEPTH  = 64;
  localparam int HANDOFF    = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.42 clk = ~clk;

  // design ports
  logic [127:0]           lsi_word;
  logic                   lsi_word_valid;
  logic                   lsi_word_pop;
  logic                   lsi_admit;
  logic [27:0]            cand_word;
  logic                   cand_word_valid;
  logic                   cand_word_pop;
  logic                   beat_valid;
  logic                   beat_ready;
  logic                   beat_first;
  logic [TILE_INFO_W-1:0] beat_info;
  logic [95:0]            beat_data;
  logic                   engine_admit;
  logic                   luma_valid;
  logic                   luma_ready;
  logic [79:0]            luma_data;
  logic                   luma_window;
  logic                   luma_first;
  logic                   luma_half;
  logic                   cand_valid;
  logic                   cand_ready;
  logic [19:0]            cand_data;
  logic                   cand_first;
  logic [1:0]             luma_half_free;
  logic                   restart_req;
  logic                   evt_restart;
  logic [63:0]            spo_word;
  logic                   spo_push;
  logic                   spo_almost_full;
  logic                   corr_valid;
  logic                   corr_first;
  logic                   corr_last;
  logic [9:0]             corr_pos0;
  logic [15:0]            corr_val0;
  logic [9:0]             corr_pos1;
  logic [15:0]            corr_val1;
  logic [TILE_INFO_W-1:0] corr_info;
  logic                   match_ready;

  frc_input u_input (
    .clk             (clk),
    .rst             (rst),
    .lsi_word        (lsi_word),
    .lsi_word_valid  (lsi_word_valid),
    .lsi_word_pop    (lsi_word_pop),
    .lsi_admit       (lsi_admit),
    .cand_word       (cand_word),
    .cand_word_valid (cand_word_valid),
    .cand_word_pop   (cand_word_pop),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_first      (beat_first),
    .beat_info       (beat_info),
    .beat_data       (beat_data),
    .engine_admit    (engine_admit),
    .luma_valid      (luma_valid),
    .luma_ready      (luma_ready),
    .luma_data       (luma_data),
    .luma_window     (luma_window),
    .luma_first      (luma_first),
    .luma_half       (luma_half),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .cand_first      (cand_first),
    .luma_half_free  (luma_half_free),
    .restart_req     (restart_req),
    .evt_restart     (evt_restart)
  );

  frc_transform #(
    .TRANSFORM_PATHS (TRANSFORM_PATHS)
  ) u_transform (
    .clk             (clk),
    .rst             (rst),
    .test_se         (1'b0),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_first      (beat_first),
    .beat_info       (beat_info),
    .beat_data       (beat_data),
    .engine_admit    (engine_admit),
    .spo_word        (spo_word),
    .spo_push        (spo_push),
    .spo_almost_full (spo_almost_full),
    .corr_valid      (corr_valid),
    .corr_first      (corr_first),
    .corr_last       (corr_last),
    .corr_pos0       (corr_pos0),
    .corr_val0       (corr_val0),
    .corr_pos1       (corr_pos1),
    .corr_val1       (corr_val1),
    .corr_info       (corr_info),
    .match_ready     (match_ready)
  );

  // vectors
  logic [127:0] lsi_mem     [MAX_LSI];
  logic [27:0]  cand_mem    [MAX_CAND];
  logic [63:0]  spo_mem     [MAX_TILES * SPO_BEATS];
  logic [15:0]  surface_mem [MAX_TILES * 1024];
  logic [16:0]  info_mem    [MAX_TILES];
  logic [80:0]  luma_mem    [MAX_TILES * 416];
  logic [31:0]  counts      [4];

  int    lsi_count;
  int    cand_count;
  int    tile_count;
  int    seed;
  bit    stalls;
  int    late_word;
  int    late_cycles;
  int    slow_tile;
  int    slow_cycles;
  string folder;
  int    errors;
  longint cycle;

  // fabric side of the lsi FIFO
  typedef struct {
    logic [127:0] word;
    longint       time_in;
  } lsi_entry_t;

  typedef struct {
    logic [27:0] word;
    longint      time_in;
  } cand_entry_t;

  lsi_entry_t  lsi_fifo[$];
  cand_entry_t cand_fifo[$];
  int          lsi_next;
  int          cand_next;
  bit          lsi_first_beat;
  bit          grant_held;

  // spo FIFO model
  int spo_entries;
  int spo_gap;

  // rematch model
  bit  half_busy [2];
  int  tile_half [MAX_TILES];
  int  list_words [$];
  int  lists_done;
  int  rematch_busy;
  int  rematch_tile_half;
  int  handoff_timer;
  int  handoff_half;
  int  tiles_handed;

  // checkers
  int spo_tile;
  int spo_beat;
  int luma_tile;
  int luma_beat;
  int corr_tile;
  int corr_pairs;
  int tiles_seen;
  int restarts_seen;
  longint last_done_cycle;
  longint tile_cycles [$];
  longint take_cycle;
  longint engine_cycles [$];

  function automatic int random_percent();
    return $urandom_range(0, 99);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ns: %s", $time, message);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stalls = $test$plusargs("stalls");
    if (!$value$plusargs("late_word=%d", late_word)) begin
      late_word = -1;
    end
    if (!$value$plusargs("late_cycles=%d", late_cycles)) begin
      late_cycles = 0;
    end
    if (!$value$plusargs("slow_tile=%d", slow_tile)) begin
      slow_tile = -1;
    end
    if (!$value$plusargs("slow_cycles=%d", slow_cycles)) begin
      slow_cycles = 0;
    end
    void'($urandom(seed));
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/lsi.hex"}, lsi_mem);
    $readmemh({folder, "/cand.hex"}, cand_mem);
    $readmemh({folder, "/spo.hex"}, spo_mem);
    $readmemh({folder, "/surface.hex"}, surface_mem);
    $readmemh({folder, "/info.hex"}, info_mem);
    $readmemh({folder, "/luma.hex"}, luma_mem);
    if ($isunknown(counts[2]) || counts[2] == 0) begin
      $fatal(1, "no vectors in %s", folder);
    end
    lsi_count  = int'(counts[0]);
    cand_count = int'(counts[1]);
    tile_count = int'(counts[2]);
    $display("run %s: %0d lsi words, %0d cand words, %0d tiles, paths %0d, stalls %0d",
             folder, lsi_count, cand_count, tile_count, TRANSFORM_PATHS, stalls);
  end

  // pipeline restart as the clock and reset block makes it
  int restart_timer;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle < 10) begin
      rst <= 1'b1;
    end else if (restart_req) begin
      restart_timer <= 3;
      restarts_seen <= restarts_seen + 1;
    end else if (restart_timer > 0) begin
      restart_timer <= restart_timer - 1;
      rst <= restart_timer > 1;
    end else begin
      rst <= 1'b0;
    end
  end

  initial begin
    cycle = 0;
    restart_timer = 0;
    restarts_seen = 0;
  end

  // lsi: the fabric writes one beat a fabric cycle at most and holds a tile's first beat
  // until it holds a grant
  always @(posedge clk) begin
    if (rst) begin
      lsi_fifo.delete();
      grant_held     <= 1'b0;
      lsi_first_beat <= 1'b1;
      lsi_word_valid <= 1'b0;
    end else begin
      bit granted;
      bit first;
      granted = grant_held;
      first = lsi_first_beat;
      if (lsi_word_pop) begin
        if (!lsi_word_valid) begin
          fail("lsi pop without a word");
        end
        void'(lsi_fifo.pop_front());
      end
      if (lsi_admit) begin
        if (granted) begin
          fail("second lsi grant while one is held");
        end
        granted = 1'b1;
      end
      if (lsi_next < lsi_count && lsi_fifo.size() < 64 && random_percent() < (stalls ? 60 : 84)
          && (!first || granted)) begin
        lsi_entry_t entry;
        entry.word    = lsi_mem[lsi_next];
        entry.time_in = cycle;
        lsi_fifo.push_back(entry);
        if (first) begin
          granted = 1'b0;
        end
        first = lsi_mem[lsi_next][LSI_TLAST_BIT];
        lsi_next = lsi_next + 1;
      end
      grant_held     <= granted;
      lsi_first_beat <= first;
      if (lsi_fifo.size() > 0 && cycle >= lsi_fifo[0].time_in + longint'(LATENCY)) begin
        lsi_word_valid <= 1'b1;
        lsi_word       <= lsi_fifo[0].word;
      end else begin
        lsi_word_valid <= 1'b0;
      end
    end
  end

  // cand FIFO, with long gaps when stalling to make the candidates late
  int cand_gap;

  always @(posedge clk) begin
    if (rst) begin
      cand_fifo.delete();
      cand_word_valid <= 1'b0;
      cand_gap = 0;
    end else begin
      if (cand_word_pop) begin
        if (!cand_word_valid) begin
          fail("cand pop without a word");
        end
        void'(cand_fifo.pop_front());
      end
      if (cand_next == late_word && late_cycles > 0) begin
        late_cycles = late_cycles - 1;
      end else if (cand_gap > 0) begin
        cand_gap = cand_gap - 1;
      end else if (cand_next < cand_count && cand_fifo.size() < 32) begin
        cand_entry_t entry;
        entry.word    = cand_mem[cand_next];
        entry.time_in = cycle;
        cand_fifo.push_back(entry);
        cand_next = cand_next + 1;
        if (stalls && random_percent() < 2) begin
          cand_gap = $urandom_range(200, 2500);
        end
      end
      if (cand_fifo.size() > 0 && cycle >= cand_fifo[0].time_in + longint'(LATENCY)) begin
        cand_word_valid <= 1'b1;
        cand_word       <= cand_fifo[0].word;
      end else begin
        cand_word_valid <= 1'b0;
      end
    end
  end

  // spo FIFO: drained at the fabric rate, with long gaps when stalling
  always @(posedge clk) begin
    if (rst) begin
      spo_gap = 0;
    end else begin
      if (spo_push) begin
        spo_entries = spo_entries + 1;
        if (spo_entries > SPO_DEPTH) begin
          fail("spo FIFO overflow");
        end
      end
      if (spo_gap > 0) begin
        spo_gap = spo_gap - 1;
      end else if (spo_entries > 0 && random_percent() < 84) begin
        spo_entries = spo_entries - 1;
        if (stalls && random_percent() < 1) begin
          spo_gap = $urandom_range(20, 400);
        end
      end
    end
    spo_almost_full <= SPO_DEPTH - spo_entries < 16;
  end

  initial begin
    spo_entries = 0;
    lsi_next = 0;
    cand_next = 0;
  end

  // rematch side: halves, candidate lists, match_ready and the handoff
  always @(posedge clk) begin
    if (rst) begin
      half_busy[0] = 1'b0;
      half_busy[1] = 1'b0;
      list_words.delete();
      lists_done = 0;
      rematch_busy = 0;
      handoff_timer = 0;
      tiles_handed = 0;
      luma_ready <= 1'b0;
      cand_ready <= 1'b0;
      match_ready <= 1'b0;
    end else begin
      // luma beats
      if (luma_valid && luma_ready && luma_first) begin
        if (half_busy[luma_half]) begin
          fail($sformatf("tile luma written into busy half %0d", luma_half));
        end
        half_busy[luma_half] = 1'b1;
      end

      // candidate words, two lists
      if (cand_valid && cand_ready) begin
        if (cand_first) begin
          list_words.push_back(0);
        end
        if (list_words.size() == 0) begin
          fail("candidate word before a first word");
        end else begin
          list_words[list_words.size() - 1] = list_words[list_words.size() - 1] + 1;
          if (list_words[list_words.size() - 1] == CAND_PER_TILE) begin
            lists_done = lists_done + 1;
          end
        end
      end

      // handoff a fixed time after the last correlation pair
      if (corr_valid && corr_last) begin
        handoff_timer = HANDOFF;
        handoff_half  = int'(corr_info[TILE_INFO_HALF]);
      end else if (handoff_timer > 1) begin
        handoff_timer = handoff_timer - 1;
      end else if (handoff_timer == 1) begin
        handoff_timer = 0;
        if (rematch_busy > 0) begin
          fail("handoff while the rematch unit is busy");
        end
        if (lists_done < 1) begin
          fail("handoff without a complete candidate list");
        end
        rematch_busy = stalls ? $urandom_range(800, 4000) : $urandom_range(850, 950);
        if (tiles_handed == slow_tile) begin
          rematch_busy = slow_cycles;
        end
        rematch_tile_half = handoff_half;
        tiles_handed = tiles_handed + 1;
      end else if (rematch_busy > 0) begin
        rematch_busy = rematch_busy - 1;
        if (rematch_busy == 0) begin
          half_busy[rematch_tile_half] = 1'b0;
          void'(list_words.pop_front());
          lists_done = lists_done - 1;
        end
      end

      luma_ready  <= !stalls || random_percent() < 70;
      cand_ready  <= (list_words.size() < 2 || list_words[list_words.size() - 1] < CAND_PER_TILE)
                     && (!stalls || random_percent() < 80);
      match_ready <= rematch_busy == 0 && handoff_timer == 0 && lists_done > 0;
    end
    luma_half_free <= {~half_busy[1], ~half_busy[0]};
  end

  // spo words; mismatches count when the packet ends, since a reset drops a partial packet
  int    spo_pending;
  string spo_message;

  always @(posedge clk) begin
    if (rst) begin
      if (spo_beat != 0 && spo_tile < tile_count && info_mem[spo_tile][16]) begin
        spo_tile = spo_tile + 1;
      end
      spo_beat = 0;
      spo_pending = 0;
    end else if (spo_push) begin
      if (spo_beat == 0 && spo_tile < tile_count && info_mem[spo_tile][16] &&
          spo_word != spo_mem[spo_tile * SPO_BEATS]) begin
        spo_tile = spo_tile + 1;
      end
      if (spo_tile >= tile_count) begin
        fail("spo word after the last tile");
      end else if (spo_word != spo_mem[spo_tile * SPO_BEATS + spo_beat]) begin
        if (spo_pending == 0) begin
          spo_message = $sformatf("spo tile %0d beat %0d: %h, expected %h", spo_tile, spo_beat,
                                  spo_word, spo_mem[spo_tile * SPO_BEATS + spo_beat]);
        end
        spo_pending = spo_pending + 1;
      end
      spo_beat = spo_beat + 1;
      if (spo_beat == SPO_BEATS) begin
        if (spo_pending > 0) begin
          fail($sformatf("%s (%0d words wrong)", spo_message, spo_pending));
        end
        spo_pending = 0;
        spo_beat = 0;
        spo_tile = spo_tile + 1;
      end
    end
  end

  // luma beats to the rematch unit; a malformed tile sends some before it is found out
  int    luma_pending;
  string luma_message;

  always @(posedge clk) begin
    if (rst) begin
      if (luma_beat != 0 && luma_tile < tile_count && info_mem[luma_tile][16]) begin
        luma_tile = luma_tile + 1;
      end
      luma_beat = 0;
      luma_pending = 0;
    end else if (luma_valid && luma_ready) begin
      logic [80:0] expected;
      if (luma_beat == 0 && luma_tile < tile_count && info_mem[luma_tile][16] &&
          luma_data != luma_mem[luma_tile * 416][79:0]) begin
        luma_tile = luma_tile + 1;
      end
      expected = luma_mem[luma_tile * 416 + luma_beat];
      if (luma_tile >= tile_count) begin
        fail("luma beat after the last tile");
      end else if ({luma_window, luma_data} != expected ||
                   luma_first != (luma_beat == 0) ||
                   luma_half != info_mem[luma_tile][TILE_INFO_HALF]) begin
        if (luma_pending == 0) begin
          luma_message = $sformatf("luma tile %0d beat %0d: %h %0d %0d, expected %h", luma_tile,
                                   luma_beat, luma_data, luma_window, luma_first, expected);
        end
        luma_pending = luma_pending + 1;
      end
      luma_beat = luma_beat + 1;
      if (luma_beat == 416) begin
        if (luma_pending > 0) begin
          fail($sformatf("%s (%0d beats wrong)", luma_message, luma_pending));
        end
        luma_pending = 0;
        luma_beat = 0;
        luma_tile = luma_tile + 1;
      end
    end
  end

  // correlation surface
  longint ready_cycle;

  always @(posedge clk) begin
    if (rst) begin
      corr_pairs = 0;
    end else if (corr_valid) begin
      if (corr_pairs == 0) begin
        while (corr_tile < tile_count && info_mem[corr_tile][16] &&
               corr_info != info_mem[corr_tile][TILE_INFO_W-1:0]) begin
          corr_tile = corr_tile + 1;
        end
      end
      if (corr_tile >= tile_count) begin
        fail("correlation pair after the last tile");
      end else begin
        if (corr_val0 != surface_mem[corr_tile * 1024 + int'(corr_pos0)] ||
            corr_val1 != surface_mem[corr_tile * 1024 + int'(corr_pos1)]) begin
          fail($sformatf("surface tile %0d pair %0d: %0d@%0d %0d@%0d, expected %0d %0d",
                         corr_tile, corr_pairs, $signed(corr_val0), corr_pos0,
                         $signed(corr_val1), corr_pos1,
                         $signed(surface_mem[corr_tile * 1024 + int'(corr_pos0)]),
                         $signed(surface_mem[corr_tile * 1024 + int'(corr_pos1)])));
        end
        if (corr_pos1 != corr_pos0 + 10'd32 || corr_pos0[5] != 1'b0 ||
            corr_pos0[9:6] != 4'(corr_pairs / 32)) begin
          fail($sformatf("surface positions %0d %0d at pair %0d", corr_pos0, corr_pos1,
                         corr_pairs));
        end
        if (corr_info != info_mem[corr_tile][TILE_INFO_W-1:0]) begin
          fail($sformatf("tile %0d information %h, expected %h", corr_tile, corr_info,
                         info_mem[corr_tile][TILE_INFO_W-1:0]));
        end
        if (corr_first != (corr_pairs == 0) || corr_last != (corr_pairs == 511)) begin
          fail($sformatf("first or last flag wrong at pair %0d", corr_pairs));
        end
        if (corr_pairs == 504 && cycle - ready_cycle > 3) begin
          fail("the last eight pairs left without match_ready");
        end
      end
      corr_pairs = corr_pairs + 1;
      if (corr_pairs == 512) begin
        corr_pairs = 0;
        corr_tile = corr_tile + 1;
        tiles_seen = tiles_seen + 1;
        if (last_done_cycle > 0) begin
          tile_cycles.push_back(cycle - last_done_cycle);
        end
        last_done_cycle = cycle;
      end
    end
    if (match_ready) begin
      ready_cycle = cycle;
    end
  end

  // cross-power RAMs: a read and a write-back never meet on one single-port RAM
  // The write-back lands an odd number of enabled cycles after its read, on the RAM that the
  // read of that cycle does not use. The count of reads on each RAM shows the check ran.
  longint cross_reads [2];
  longint cross_writes [2];

  for (genvar r = 0; r < 2; r++) begin : g_cross_check
    a_cross_single: assert property (@(posedge clk) disable iff (rst)
      !(u_transform.spectrum_read[r] && u_transform.spectrum_write[r]))
      else begin
        errors++;
        $error("cross-power RAM %0d: read and write-back in one cycle", r);
      end

    always @(posedge clk) begin
      if (!rst && u_transform.spectrum_read[r]) begin
        cross_reads[r] = cross_reads[r] + 1;
      end
      if (!rst && u_transform.spectrum_write[r]) begin
        cross_writes[r] = cross_writes[r] + 1;
      end
    end
  end

  // engine time per tile, from its first row sample to the end of the inverse row pass, and the
  // cycles spent in the handoff hold and waiting for a free luma half
  longint hold_cycles;
  longint half_wait_cycles;

  always @(posedge clk) begin
    if (!rst && u_transform.u_control.phase == 3'd4 && !u_transform.u_control.advance) begin
      hold_cycles = hold_cycles + 1;
    end
    if (!rst && u_input.lsi_mode == 2'd2 && !u_input.grant_open && engine_admit &&
        !luma_half_free[u_input.next_half]) begin
      half_wait_cycles = half_wait_cycles + 1;
    end
    if (!rst && corr_valid && corr_last) begin
      engine_cycles.push_back(cycle - take_cycle);
    end
    if (!rst && u_transform.u_control.take_tile) begin
      take_cycle = 0;
    end
    if (!rst && take_cycle == 0 && u_transform.u_control.issuing) begin
      take_cycle = cycle;
    end
  end

  initial begin
    spo_tile = 0;
    spo_beat = 0;
    spo_pending = 0;
    luma_pending = 0;
    luma_tile = 0;
    luma_beat = 0;
    corr_tile = 0;
    corr_pairs = 0;
    tiles_seen = 0;
    errors = 0;
    last_done_cycle = 0;
    hold_cycles = 0;
    half_wait_cycles = 0;
    cross_reads = '{0, 0};
    cross_writes = '{0, 0};
  end

  // end of run
  initial begin
    longint limit;
    longint worst;
    longint total;
    int expected_tiles;
    limit = 400000;
    @(posedge clk);
    expected_tiles = tile_count;
    for (int i = 0; i < tile_count; i++) begin
      if (info_mem[i][16]) begin
        expected_tiles = expected_tiles - 1;
      end
    end
    while (corr_tile < tile_count && cycle < limit) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    if (cycle >= limit) begin
      fail($sformatf("watchdog: %0d of %0d tiles after %0d cycles", tiles_seen, tile_count, cycle));
    end
    if (tiles_seen < expected_tiles) begin
      fail($sformatf("only %0d tiles, expected %0d", tiles_seen, expected_tiles));
    end
    if (spo_tile != tile_count) begin
      fail($sformatf("spo stopped at tile %0d beat %0d", spo_tile, spo_beat));
    end
    if (luma_tile != tile_count) begin
      fail($sformatf("luma stopped at tile %0d beat %0d", luma_tile, luma_beat));
    end
    if (int'(counts[3]) != restarts_seen) begin
      fail($sformatf("%0d restarts, expected %0d", restarts_seen, counts[3]));
    end
    worst = 0;
    total = 0;
    foreach (tile_cycles[i]) begin
      total += tile_cycles[i];
      if (tile_cycles[i] > worst) worst = tile_cycles[i];
    end
    if (tile_cycles.size() > 0) begin
      $display("tile interval: mean %0d, worst %0d cycles over %0d tiles",
               total / longint'(tile_cycles.size()), worst, tile_cycles.size());
    end
    worst = 0;
    foreach (engine_cycles[i]) begin
      if (engine_cycles[i] > worst) worst = engine_cycles[i];
    end
    $display("engine time per tile from the first row sample: worst %0d cycles", worst);
    $display("handoff hold %0d cycles, admission waiting for a luma half %0d cycles",
             hold_cycles, half_wait_cycles);
    $display("cross-power RAM reads %0d and %0d, write-backs %0d and %0d, none in one cycle on one RAM",
             cross_reads[0], cross_reads[1], cross_writes[0], cross_writes[1]);
    $display("%0d tiles checked, %0d spo words, %0d restarts, %0d errors", tiles_seen,
             spo_tile * SPO_BEATS, restarts_seen, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
