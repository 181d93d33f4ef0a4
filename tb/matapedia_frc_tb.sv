// Top-level testbench of matapedia_frc
`timescale 1ns/1ps
module matapedia_frc_tb;

  localparam int LSI_DEPTH  = 16384;
  localparam int CAND_DEPTH = 2048;
  localparam int SPO_DEPTH  = 8192;
  localparam int VEC_DEPTH  = 512;
  localparam int FRAMES     = 8;
  localparam int TILE_BEATS = 552;
  localparam int SPO_BEATS  = 272;
  localparam int RECORDS    = 16;

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_PLL_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_PEAK_RATIO    = 8'h03;
  localparam logic [7:0] ADDR_AGREE_TOL     = 8'h04;
  localparam logic [7:0] ADDR_BLEND_SHIFT   = 8'h05;
  localparam logic [7:0] ADDR_PEAK_FLOOR    = 8'h06;
  localparam logic [7:0] ADDR_TILE_COUNT    = 8'h08;
  localparam logic [7:0] ADDR_FLAG_COUNT    = 8'h09;
  localparam logic [7:0] ADDR_RESTART_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_RING_ERRORS   = 8'h0B;

  localparam logic [7:0] UNKNOWN_ADDRESSES [5] = '{8'h0D, 8'h07, 8'h0C, 8'h80, 8'hFF};
  localparam logic [7:0] KNOWN_ADDRESSES [11] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0A,
                                                  8'h0B};

  localparam logic [15:0] PLL_SLOW = 16'h0801;

  // The run limits below were set for the core at mult 44 (1188 MHz).
  localparam int DEFAULT_MULT = 44;

  // After a raw reset request the fabric side still completes what it has begun: three edges
  // to see the request and a few more to stop the output pointers.
  localparam real RESET_GRACE = 16.0;

  // clocks
  realtime fab_period;
  realtime ring_period;
  realtime test_period;
  realtime ref_period;
  bit      clocks_on;
  bit      functional_clocks;

  logic fab_clk;
  logic ring_clk;
  logic test_clk;
  logic ref_clk;

  // resets and test pins
  // The resets start high and power-up pulls them low, since a simulator sets the reset
  // synchronizers only on that falling edge, not on a level held from time zero.
  logic       fab_rst_n = 1'b1;
  logic       ring_rst_n = 1'b1;
  logic       core_rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       test_se = 1'b0;
  logic [7:0] test_si = 8'h00;
  wire  [7:0] test_so;

  // ports
  wire [132:0] lsi_item;
  wire         lsi_tvalid;
  wire         lsi_tready;
  wire [63:0]  spo_tdata;
  wire         spo_tvalid;
  wire         spo_tready;
  wire         spo_tlast;
  wire [27:0]  cand_data;
  wire         cand_valid;
  wire         cand_ready;
  wire [39:0]  vec_data;
  wire         vec_valid;
  wire         vec_ready;
  wire [15:0]  ring_in_data;
  wire         ring_in_valid;
  wire [15:0]  ring_out_data;
  wire         ring_out_valid;

  // the bench's side of the ports runs on test_clk in the test modes
  wire fabric_clk = test_mode ? test_clk : fab_clk;
  wire ring_side_clk = test_mode ? test_clk : ring_clk;

  // PLL multiplier of the run (+mult), and the core clock it gives
  int          mult;
  logic [15:0] pll_off;
  logic [15:0] pll_on;
  realtime     core_period;

  // run state
  string   test_name;
  string   case_name;
  string   cases_folder;
  int      seed;
  int      errors;
  bit      finished;
  bit      traffic;
  realtime time_limit;
  realtime quiet_limit;
  int      resumed_frames [$];
  int      first_transfers_open;

  // case information
  logic [31:0] info [256];
  int      info_frames;
  int      frame_number [FRAMES];
  int      frame_lsi [FRAMES];
  int      frame_cand [FRAMES];
  int      frame_tiles [FRAMES];
  int      frame_records [FRAMES];
  int      restart_count;
  int      restart_lsi [FRAMES];
  int      restart_records [FRAMES];
  int      restart_spo [FRAMES];
  logic [31:0] floor_words [2 * FRAMES];

  matapedia_frc dut (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (core_rst_n),
    .ref_clk        (ref_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .test_se        (test_se),
    .test_si        (test_si),
    .test_so        (test_so),
    .lsi_tdata      (lsi_item[127:0]),
    .lsi_tvalid     (lsi_tvalid),
    .lsi_tready     (lsi_tready),
    .lsi_tlast      (lsi_item[132]),
    .lsi_tuser      (lsi_item[131:128]),
    .spo_tdata      (spo_tdata),
    .spo_tvalid     (spo_tvalid),
    .spo_tready     (spo_tready),
    .spo_tlast      (spo_tlast),
    .cand_data      (cand_data),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .vec_data       (vec_data),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // fabric and ring partners

  frc_bench_source #(.NAME("lsi"), .WIDTH(133), .DEPTH(LSI_DEPTH), .START_BIT(130), .SALT(11)) u_lsi (
    .clk   (fabric_clk),
    .ready (lsi_tready),
    .valid (lsi_tvalid),
    .item  (lsi_item)
  );

  frc_bench_source #(.NAME("cand"), .WIDTH(28), .DEPTH(CAND_DEPTH), .START_BIT(27), .SALT(23)) u_cand (
    .clk   (fabric_clk),
    .ready (cand_ready),
    .valid (cand_valid),
    .item  (cand_data)
  );

  // fabric side out of reset
  logic [1:0] fabric_up;
  logic       fabric_started;

  always @(posedge fabric_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fabric_up <= 2'b00;
    end else begin
      fabric_up <= {fabric_up[0], 1'b1};
    end
  end

  // The outputs start from any state, so the sinks judge nothing until the first reset has acted.
  initial fabric_started = 1'b0;

  always @(posedge fabric_clk) begin
    if (fabric_up[1]) begin
      fabric_started <= 1'b1;
    end
  end

  frc_bench_sink #(.NAME("spo"), .WIDTH(65), .DEPTH(SPO_DEPTH), .FRAMES(FRAMES), .START_BIT(24),
                   .PACKET(SPO_BEATS), .PADDED(1'b1), .SPARE(65'h0_FF00_0000_FF00_0000), .SALT(37)) u_spo (
    .clk    (fabric_clk),
    .enable (fabric_started),
    .valid  (spo_tvalid),
    .ready  (spo_tready),
    .item   ({spo_tlast, spo_tdata})
  );

  frc_bench_sink #(.NAME("vec"), .WIDTH(40), .DEPTH(VEC_DEPTH), .FRAMES(FRAMES), .START_BIT(39),
                   .PACKET(RECORDS), .PADDED(1'b0), .SALT(53)) u_vec (
    .clk    (fabric_clk),
    .enable (fabric_started),
    .valid  (vec_valid),
    .ready  (vec_ready),
    .item   (vec_data)
  );

  frc_bench_ring u_ring (
    .clk       (ring_side_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // protocol checks on every stream port
  frc_bench_hold_check #(.NAME("spo"), .WIDTH(65)) u_spo_hold (
    .clk    (fabric_clk),
    .enable (fabric_up[1]),
    .valid  (spo_tvalid),
    .ready  (spo_tready),
    .data   ({spo_tlast, spo_tdata})
  );

  frc_bench_hold_check #(.NAME("vec"), .WIDTH(40)) u_vec_hold (
    .clk    (fabric_clk),
    .enable (fabric_up[1]),
    .valid  (vec_valid),
    .ready  (vec_ready),
    .data   (vec_data)
  );

  frc_bench_hold_check #(.NAME("lsi"), .WIDTH(133)) u_lsi_hold (
    .clk    (fabric_clk),
    .enable (fabric_up[1]),
    .valid  (lsi_tvalid),
    .ready  (lsi_tready),
    .data   (lsi_item)
  );

  frc_bench_hold_check #(.NAME("cand"), .WIDTH(28)) u_cand_hold (
    .clk    (fabric_clk),
    .enable (fabric_up[1]),
    .valid  (cand_valid),
    .ready  (cand_ready),
    .data   (cand_data)
  );

  // spo bit 63 is spare and always zero
  always @(posedge fabric_clk) begin
    if (fabric_up[1] && spo_tvalid && spo_tdata[63] !== 1'b0) begin
      fail_soft($sformatf("spo_tdata[63] set at %0.3f ns", $realtime));
    end
  end

  // clock generation
  initial begin
    fab_clk = 1'b0;
    ring_clk = 1'b0;
    test_clk = 1'b0;
    ref_clk = 1'b0;
    fab_period = 1.0;
    ring_period = 10.0;
    test_period = 10.0;
    ref_period = 37.04;
    clocks_on = 1'b0;
    functional_clocks = 1'b1;
  end

  initial begin
    wait (clocks_on);
    #0.25;
    while (functional_clocks) begin
      #(fab_period / 2.0) fab_clk = ~fab_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #3.1;
    while (functional_clocks) begin
      #(ring_period / 2.0) ring_clk = ~ring_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #1.7;
    forever begin
      #(test_period / 2.0) test_clk = ~test_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #0.9;
    forever begin
      #(ref_period / 2.0) ref_clk = ~ref_clk;
    end
  end

  // reporting

  task automatic fail_soft(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR %s", message);
    end
  endtask

  function automatic int total_errors();
    return errors + u_lsi.errors + u_cand.errors + u_spo.errors + u_vec.errors + u_ring.errors;
  endfunction

  event stop_forever;

  task automatic finish_run();
    int total;
    if (finished) begin
      @(stop_forever);
    end
    finished = 1'b1;
    if (first_transfers_open > 0) begin
      fail_soft($sformatf("%0d ports never took a transfer after their reset", first_transfers_open));
    end
    total = total_errors();
    $display("BENCH SUMMARY test=%s case=%s lsi=%0d/%0d cand=%0d/%0d spo=%0d/%0d (padded %0d) vec=%0d/%0d cuts=%0d resumed=%0d ring_words=%0d errors=%0d time=%0.1f ns",
             test_name, case_name, u_lsi.taken, u_lsi.count, u_cand.taken, u_cand.count,
             u_spo.received, u_spo.limit, u_spo.padded, u_vec.received, u_vec.limit,
             u_spo.cuts, u_spo.jumps, u_ring.words_checked, total, $realtime);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
    // nothing may print after the verdict, so the calling process stops here
    @(stop_forever);
  endtask

  task automatic fail_now(string message);
    fail_soft(message);
    finish_run();
  endtask

  // Run limits are given for the core at the default multiplier and follow the core period.
  // The quiet limit and the wait for the core to start guard waits on the fabric, the ring and
  // the reference clock, so they stay as they are.
  function automatic realtime core_limit(realtime at_default);
    return at_default * (real'(DEFAULT_MULT) / mult);
  endfunction

  // watchdog: a limit on the whole run and on time without any transfer
  initial begin
    realtime last;
    wait (clocks_on);
    forever begin
      #500.0;
      last = u_lsi.last_taken;
      if (u_cand.last_taken > last) begin
        last = u_cand.last_taken;
      end
      if (u_spo.last_taken > last) begin
        last = u_spo.last_taken;
      end
      if (u_vec.last_taken > last) begin
        last = u_vec.last_taken;
      end
      if ($realtime > time_limit) begin
        fail_now($sformatf("watchdog: run limit of %0.0f ns reached", time_limit));
      end
      if (traffic && $realtime - last > quiet_limit) begin
        fail_now($sformatf("watchdog: no transfer on any port since %0.1f ns (spo %0d/%0d, vec %0d/%0d)",
                           last, u_spo.index, u_spo.limit, u_vec.index, u_vec.limit));
      end
    end
  end

  // case files

  task automatic load_case(string name);
    string base;
    int at;
    int spo_first;
    int vec_first;
    case_name = name;
    base = {cases_folder, "/", name};
    u_lsi.load({base, ".lsi.hex"});
    u_cand.load({base, ".cand.hex"});
    u_spo.load({base, ".spo.hex"});
    u_vec.load({base, ".vec.hex"});
    for (int i = 0; i < 256; i++) begin
      info[i] = 32'hFFFF_FFFF;
    end
    $readmemh({base, ".info.hex"}, info);

    if (info[0] != u_lsi.count || info[1] != u_cand.count || info[2] != u_spo.count || info[3] != u_vec.count) begin
      fail_soft($sformatf("case %s: file lengths %0d %0d %0d %0d differ from its information %0d %0d %0d %0d",
                          name, u_lsi.count, u_cand.count, u_spo.count, u_vec.count,
                          info[0], info[1], info[2], info[3]));
    end

    // processed frames, then restarts
    info_frames = info[15];
    if (info_frames > FRAMES) begin
      fail_now($sformatf("case %s: %0d frames, the bench takes %0d", name, info_frames, FRAMES));
    end
    at = 16;
    for (int f = 0; f < info_frames; f++) begin
      frame_number[f] = info[at];
      frame_lsi[f] = info[at + 1];
      frame_cand[f] = info[at + 2];
      frame_tiles[f] = info[at + 3];
      frame_records[f] = info[at + 4];
      at += 5;
    end
    restart_count = info[at];
    at++;
    for (int r = 0; r < restart_count && r < FRAMES; r++) begin
      restart_lsi[r] = info[at];
      restart_records[r] = info[at + 1];
      restart_spo[r] = info[at + 2];
      at += 4;
    end

    spo_first = 0;
    vec_first = 0;
    for (int f = 0; f < info_frames; f++) begin
      u_spo.set_frame(f, spo_first);
      u_vec.set_frame(f, vec_first);
      spo_first += frame_tiles[f] * SPO_BEATS;
      vec_first += frame_records[f];
    end

    // long gaps may fall before spectrum beats and anywhere in cand
    for (int i = 0; i < u_lsi.count; i++) begin
      u_lsi.slow[i] = u_lsi.words[i][129:128] == 2'd0;
    end
    for (int i = 0; i < u_cand.count; i++) begin
      u_cand.slow[i] = 1'b1;
    end
  endtask

  // PEAK_FLOOR of each frame: the word written before it and the frame's flagged tiles
  task automatic load_floors();
    for (int i = 0; i < 2 * FRAMES; i++) begin
      floor_words[i] = 32'hFFFF_FFFF;
    end
    $readmemh({cases_folder, "/", case_name, ".floor.hex"}, floor_words);
    for (int f = 0; f < info_frames; f++) begin
      if (floor_words[2 * f] > 32'hFFFF || floor_words[2 * f + 1] > 32'(frame_tiles[f])) begin
        fail_now($sformatf("case %s: floor file has no entry for frame %0d", case_name, f));
      end
    end
  endtask

  // ring helpers

  task automatic expect_read(logic [7:0] addr, logic [15:0] want, string what);
    logic [15:0] value;
    u_ring.read(addr, value);
    if (value !== want) begin
      fail_soft($sformatf("%s: register %02h reads %04h, expected %04h", what, addr, value, want));
    end
  endtask

  task automatic expect_write(logic [7:0] addr, logic [15:0] data, bit want_error, logic [15:0] want_value,
                              string what);
    logic [15:0] value;
    bit error;
    u_ring.access(1'b1, addr, data, value, error);
    if (error !== want_error || value !== want_value) begin
      fail_soft($sformatf("%s: write of %04h to %02h answered error %b data %04h, expected error %b data %04h",
                          what, data, addr, error, value, want_error, want_value));
    end
  endtask

  task automatic wait_running();
    logic [15:0] status;
    realtime start;
    start = $realtime;
    status = '0;
    while (status[1:0] !== 2'b11 && $realtime - start < 20000.0) begin
      u_ring.read(ADDR_STATUS, status);
      if (status[1:0] !== 2'b11) begin
        #200.0;
      end
    end
    if (status[1:0] !== 2'b11) begin
      fail_now($sformatf("STATUS %04h: core not running 20 us after the PLL was enabled", status));
    end
    $display("BENCH core running at %0.1f ns", $realtime);
  endtask

  task automatic enable_pll();
    expect_write(ADDR_PLL_CTRL, pll_on, 1'b0, pll_on, "PLL enable");
    if (!test_mode) begin
      wait_running();
    end
  endtask

  // power-up: every reset asserted, then released, then the PLL enabled through the ring
  task automatic power_up(bit bypass, bit enable = 1'b1);
    test_mode = bypass;
    test_se = 1'b0;
    test_si = 8'h00;
    fab_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    functional_clocks = !bypass;
    clocks_on = 1'b1;
    #60.0;
    @(negedge fabric_clk);
    fab_rst_n = 1'b1;
    #7.3;
    core_rst_n = 1'b1;
    @(negedge ring_side_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_side_clk);
    if (enable) begin
      enable_pll();
    end
  endtask

  task automatic start_traffic(int lsi_stop = -1, int cand_stop = -1);
    u_lsi.stop_at = lsi_stop < 0 ? u_lsi.count : lsi_stop;
    u_cand.stop_at = cand_stop < 0 ? u_cand.count : cand_stop;
    traffic = 1'b1;
  endtask

  task automatic wait_outputs();
    while (!(u_spo.complete() && u_vec.complete())) begin
      @(posedge fabric_clk);
    end
    traffic = 1'b0;
  endtask

  // counters after the traffic, where the case gives them exactly
  task automatic check_counters(int tiles, int flags, int restarts);
    #1000.0;
    expect_read(ADDR_TILE_COUNT, tiles[15:0], "TILE_COUNT");
    expect_read(ADDR_FLAG_COUNT, flags[15:0], "FLAG_COUNT");
    expect_read(ADDR_RESTART_COUNT, restarts[15:0], "RESTART_COUNT");
    expect_read(ADDR_RING_ERRORS, u_ring.ring_errors[15:0], "RING_ERRORS");
  endtask

  // reset windows

  // A raw reset request drops lsi_tready and cand_ready within three fabric edges; from then on
  // no transfer may complete, and the first frame start taken afterwards tells where the block resumes.
  task automatic block_inputs();
    repeat (3) @(posedge fabric_clk);
    @(negedge fabric_clk);
    u_lsi.blocked = 1'b1;
    u_cand.blocked = 1'b1;
    u_lsi.watched = -1;
    u_cand.watched = -1;
    u_lsi.watch = 1'b1;
    u_cand.watch = 1'b1;
  endtask

  task automatic unblock_inputs();
    u_lsi.blocked = 1'b0;
    u_cand.blocked = 1'b0;
  endtask

  // The run holds a frame start on offer at a closed port. It must be taken in the first cycle
  // that ready is high again, and since the block then resumes with that frame, a beat lost or
  // taken twice there costs a whole frame of records.
  task automatic expect_first_transfer(bit candidates, string reset_name, int item);
    string   port;
    realtime opened;
    realtime taken;
    port = candidates ? "cand" : "lsi";
    first_transfers_open++;
    if ((candidates ? cand_ready : lsi_tready) !== 1'b0) begin
      fail_soft($sformatf("%s ready not low during the %s reset at %0.3f ns", port, reset_name, $realtime));
    end
    do begin
      @(posedge fabric_clk);
    end while ((candidates ? cand_ready : lsi_tready) !== 1'b1);
    opened = $realtime;
    if ((candidates ? cand_valid : lsi_tvalid) !== 1'b1) begin
      fail_soft($sformatf("%s: nothing on offer when ready rose after the %s reset at %0.3f ns", port, reset_name,
                          opened));
    end
    @(negedge fabric_clk);
    taken = candidates ? u_cand.taken_at[item] : u_lsi.taken_at[item];
    if (taken != opened) begin
      fail_soft($sformatf("%s: item %0d was not taken in the first cycle after the %s reset (%0.3f ns)", port, item,
                          reset_name, opened));
    end else begin
      $display("BENCH %s: item %0d taken in the first cycle after the %s reset, at %0.1f ns", port, item,
               reset_name, opened);
    end
    first_transfers_open--;
  endtask

  function automatic int resume_frame(int lsi_index, int cand_index);
    for (int f = 0; f < info_frames; f++) begin
      if (frame_lsi[f] >= lsi_index && frame_cand[f] >= cand_index) begin
        return f;
      end
    end
    return -1;
  endfunction

  // Both streams discard until a frame start and then until their frame numbers agree.
  task automatic resolve_resume();
    int frame;
    while (u_lsi.watched < 0 || u_cand.watched < 0) begin
      @(posedge fabric_clk);
    end
    frame = resume_frame(u_lsi.watched, u_cand.watched);
    $display("BENCH frame starts taken after the reset: lsi beat %0d, cand word %0d; block resumes with frame %0d (number %0d) at %0.1f ns",
             u_lsi.watched, u_cand.watched, frame, frame >= 0 ? frame_number[frame] : -1, $realtime);
    if (frame < 0) begin
      fail_soft("no whole frame left after the reset");
    end
    resumed_frames.push_back(frame);
    u_spo.allow(frame);
    u_vec.allow(frame);
  endtask

  function automatic int tiles_from(int frame);
    int tiles;
    tiles = 0;
    for (int f = frame; f < info_frames; f++) begin
      tiles += frame_tiles[f];
    end
    return tiles;
  endfunction

  // wait for the sources to pass an item
  task automatic wait_lsi(int beat);
    while (u_lsi.index <= beat) begin
      @(posedge fabric_clk);
    end
  endtask

  task automatic wait_cand(int word);
    while (u_cand.index <= word) begin
      @(posedge fabric_clk);
    end
  endtask

  // Hold spo_tready low until the block offers a beat, so that a reset finds it waiting.
  task automatic catch_spo_waiting();
    u_spo.hold = 1'b1;
    while (!spo_tvalid) begin
      @(posedge fabric_clk);
    end
    u_vec.hold = 1'b1;
    repeat (8) @(posedge fabric_clk);
  endtask

  task automatic release_outputs();
    u_spo.hold = 1'b0;
    u_vec.hold = 1'b0;
  endtask

  // runs

  task automatic run_plain(bit figures, bit counters);
    power_up(1'b0);
    start_traffic();
    wait_outputs();
    if (figures) begin
      report_figures();
    end
    if (counters) begin
      check_counters(info[6], info[7], info[8]);
    end
  endtask

  // tile_cycles from the spacing of tiles in steady state, latency_cycles from each tile's
  // first lsi beat to its last vec record
  task automatic report_figures();
    int      tiles;
    int      tile;
    realtime first_in [64];
    realtime last_out [64];
    realtime worst;
    realtime spacing_out;
    realtime spacing_in;
    int      latency_cycles;
    int      tile_cycles;
    tile = 0;
    for (int f = 0; f < info_frames; f++) begin
      for (int t = 0; t < frame_tiles[f] && tile < 64; t++) begin
        first_in[tile] = u_lsi.taken_at[frame_lsi[f] + TILE_BEATS * t];
        last_out[tile] = u_vec.taken_at[tile * RECORDS + RECORDS - 1];
        tile++;
      end
    end
    tiles = tile;
    worst = 0.0;
    for (int t = 0; t < tiles; t++) begin
      if (last_out[t] - first_in[t] > worst) begin
        worst = last_out[t] - first_in[t];
      end
    end
    // the first two tiles fill the pipeline
    spacing_out = (last_out[tiles - 1] - last_out[2]) / (tiles - 3);
    spacing_in = (first_in[tiles - 1] - first_in[2]) / (tiles - 3);
    latency_cycles = int'($ceil(worst / core_period));
    tile_cycles = int'($ceil((spacing_out > spacing_in ? spacing_out : spacing_in) / core_period));
    $display("BENCH tiles %0d: tile spacing in %0.1f ns, out %0.1f ns; worst latency %0.1f ns; core period %0.4f ns",
             tiles, spacing_in, spacing_out, worst, core_period);
    $display("BENCH handoffs %0d, each held to 12 core cycles by the design's own assertion", tiles);
    $display("FIGURE tile_cycles %0d", tile_cycles);
    $display("FIGURE latency_cycles %0d", latency_cycles);
    if (tile_cycles > 2048) begin
      fail_soft($sformatf("tile_cycles %0d above 2048", tile_cycles));
    end
    if (latency_cycles > 3400) begin
      fail_soft($sformatf("latency_cycles %0d above 3400", latency_cycles));
    end
  endtask

  task automatic run_stalls();
    u_lsi.valid_percent = 70;
    u_lsi.gap_per_mille = 15;
    u_lsi.gap_min = 20;
    u_lsi.gap_max = 400;
    u_cand.valid_percent = 45;
    u_cand.gap_per_mille = 4;
    u_cand.gap_min = 200;
    u_cand.gap_max = 3000;
    u_spo.ready_percent = 60;
    u_spo.gap_per_mille = 1;
    u_spo.gap_min = 300;
    u_spo.gap_max = 2500;
    u_vec.ready_percent = 50;
    u_vec.gap_per_mille = 2;
    u_vec.gap_min = 100;
    u_vec.gap_max = 1200;
    fork
      late_candidates();
    join_none
    run_plain(1'b0, 1'b1);
  endtask

  // The candidates of the last tile of frame 0 come 2,500 cycles after its last lsi beat, and
  // later vec_ready stays low for 8,000 cycles, so that rematch holds tiles while the engine
  // goes on. That is long enough to fill the vec FIFO, and blend then queues a second record
  // behind the one it cannot push.
  task automatic late_candidates();
    int tile_words;
    int tile_end;
    tile_words = frame_cand[0] + (frame_tiles[0] - 1) * 64;
    tile_end = frame_lsi[0] + frame_tiles[0] * TILE_BEATS - 1;
    wait (traffic);
    u_cand.stop_at = tile_words;
    wait_lsi(tile_end);
    repeat (2500) @(posedge fabric_clk);
    u_cand.stop_at = u_cand.count;
    wait_lsi(frame_lsi[1] + TILE_BEATS);
    u_vec.hold = 1'b1;
    repeat (8000) @(posedge fabric_clk);
    u_vec.hold = 1'b0;
  endtask

  // The case is sent twice, the second time with frame numbers moved on by its frame count,
  // so that one run has room for two resets. A frame's output depends on its own beats only.
  task automatic repeat_case();
    int shift;
    int lsi_count;
    int cand_count;
    int spo_count;
    int vec_count;
    logic [139:0] beat;
    logic [31:0] word;
    logic [71:0] spo_word;
    shift = info_frames;
    lsi_count = u_lsi.count;
    cand_count = u_cand.count;
    spo_count = u_spo.count;
    vec_count = u_vec.count;
    if (2 * info_frames > FRAMES || 2 * lsi_count > LSI_DEPTH || 2 * spo_count > SPO_DEPTH) begin
      fail_now("case too long to send twice");
    end
    for (int i = 0; i < lsi_count; i++) begin
      beat = u_lsi.words[i];
      if (beat[130]) begin
        beat[27:25] = beat[27:25] + 3'(shift);
      end
      u_lsi.words[lsi_count + i] = beat;
      u_lsi.slow[lsi_count + i] = u_lsi.slow[i];
    end
    for (int i = 0; i < cand_count; i++) begin
      word = u_cand.words[i];
      word[26:24] = word[26:24] + 3'(shift);
      u_cand.words[cand_count + i] = word;
      u_cand.slow[cand_count + i] = u_cand.slow[i];
    end
    for (int i = 0; i < spo_count; i++) begin
      spo_word = u_spo.words[i];
      if (spo_word[24]) begin
        spo_word[27:25] = spo_word[27:25] + 3'(shift);
      end
      u_spo.words[spo_count + i] = spo_word;
    end
    for (int i = 0; i < vec_count; i++) begin
      u_vec.words[vec_count + i] = u_vec.words[i];
    end
    u_lsi.count = 2 * lsi_count;
    u_cand.count = 2 * cand_count;
    u_spo.count = 2 * spo_count;
    u_spo.limit = 2 * spo_count;
    u_vec.count = 2 * vec_count;
    u_vec.limit = 2 * vec_count;
    for (int f = 0; f < shift; f++) begin
      frame_number[shift + f] = (frame_number[f] + shift) % 8;
      frame_lsi[shift + f] = frame_lsi[f] + lsi_count;
      frame_cand[shift + f] = frame_cand[f] + cand_count;
      frame_tiles[shift + f] = frame_tiles[f];
      frame_records[shift + f] = frame_records[f];
      u_spo.set_frame(shift + f, u_spo.frame_first[f] + spo_count);
      u_vec.set_frame(shift + f, u_vec.frame_first[f] + vec_count);
    end
    info_frames = 2 * shift;
  endtask

  // Three core resets. The first falls in mid-frame while lsi beats are being taken and a record
  // waits on vec, which stays closed until 3,000 cycles after the reset has ended. The record on
  // offer must still be there and go through, and the block must resume as usual. The second
  // falls at a frame boundary: the last tile of frame 2 is in the engine with its spo packet half
  // sent and waiting, cand has already given the start of frame 3 and lsi has not. After the
  // reset lsi shows frame 3 and cand frame 4, so the block must skip to frame 4. The third comes
  // once both streams have given all of frame 4, with its last tiles still in the core. Frame 5's
  // first beat and word wait on offer through the reset and must be taken as the ports open.
  task automatic run_reset_core();
    power_up(1'b0);
    u_vec.hold = 1'b1;
    start_traffic(frame_lsi[3], -1);

    wait_lsi(frame_lsi[0] + TILE_BEATS + 300);
    while (!vec_valid) begin
      @(posedge fabric_clk);
    end
    while (!(lsi_tvalid && lsi_tready)) begin
      @(posedge fabric_clk);
    end
    if (u_lsi.index >= frame_lsi[1]) begin
      fail_soft("the first core reset comes after the last lsi beat of frame 0");
    end
    #0.37;
    core_rst_n = 1'b0;
    u_spo.cut(RESET_GRACE);
    u_vec.cut(RESET_GRACE);
    block_inputs();
    repeat (200) @(posedge fabric_clk);
    #(fab_period / 2.0 - 0.1);
    core_rst_n = 1'b1;
    unblock_inputs();
    fork
      begin
        repeat (3000) @(posedge fabric_clk);
        if (!vec_valid) begin
          fail_soft("the record on offer at the first core reset was withdrawn");
        end
        u_vec.hold = 1'b0;
      end
    join_none
    resolve_resume();

    wait_cand(frame_cand[3]);
    while (u_spo.index < u_spo.frame_first[3] - 150) begin
      @(posedge fabric_clk);
    end
    if (u_spo.index < u_spo.frame_first[3] - 20) begin
      catch_spo_waiting();
    end else begin
      $display("BENCH note: the last spo packet of frame 2 ended before cand gave frame 3, reset without spo waiting");
    end
    #0.37;
    core_rst_n = 1'b0;
    u_spo.cut(RESET_GRACE);
    u_vec.cut(RESET_GRACE);
    block_inputs();
    u_lsi.stop_at = u_lsi.count;
    repeat (120) @(posedge fabric_clk);
    release_outputs();
    repeat (200) @(posedge fabric_clk);
    #(fab_period / 2.0 - 0.1);
    core_rst_n = 1'b1;
    unblock_inputs();
    resolve_resume();

    u_lsi.stop_at = frame_lsi[5];
    u_cand.stop_at = frame_cand[5];
    wait_lsi(frame_lsi[5] - 1);
    wait_cand(frame_cand[5] - 1);
    #0.37;
    core_rst_n = 1'b0;
    u_spo.cut(RESET_GRACE);
    u_vec.cut(RESET_GRACE);
    block_inputs();
    u_lsi.stop_at = u_lsi.count;
    u_cand.stop_at = u_cand.count;
    fork
      expect_first_transfer(1'b0, "core", frame_lsi[5]);
      expect_first_transfer(1'b1, "core", frame_cand[5]);
    join_none
    repeat (200) @(posedge fabric_clk);
    #(fab_period / 2.0 - 0.1);
    core_rst_n = 1'b1;
    unblock_inputs();
    resolve_resume();

    if (resumed_frames[0] != 1 || resumed_frames[1] != 4 || resumed_frames[2] != 5) begin
      fail_soft($sformatf("expected the block to resume with frames 1, 4 and 5, the streams show %0d, %0d and %0d",
                          resumed_frames[0], resumed_frames[1], resumed_frames[2]));
    end
    wait_outputs();
    check_restarts_only();
  endtask

  task automatic check_restarts_only();
    #1000.0;
    expect_read(ADDR_RESTART_COUNT, 16'd0, "RESTART_COUNT");
    expect_read(ADDR_RING_ERRORS, u_ring.ring_errors[15:0], "RING_ERRORS");
  endtask

  // Fabric reset in mid-frame: the bench's own fabric side restarts at the next frame, whose
  // first beat and word are on offer when the reset ends.
  task automatic run_reset_fab();
    power_up(1'b0);
    start_traffic();
    wait_lsi(frame_lsi[0] + 2 * TILE_BEATS + 200);
    #0.41;
    fab_rst_n = 1'b0;
    u_spo.restart();
    u_vec.restart();
    u_spo.allow(1);
    u_vec.allow(1);
    resumed_frames.push_back(1);
    repeat (3) @(posedge fabric_clk);
    @(negedge fabric_clk);
    u_lsi.blocked = 1'b1;
    u_cand.blocked = 1'b1;
    u_spo.blocked = 1'b1;
    u_vec.blocked = 1'b1;
    repeat (250) @(posedge fabric_clk);
    u_lsi.jump(frame_lsi[1]);
    u_cand.jump(frame_cand[1]);
    fork
      expect_first_transfer(1'b0, "fabric", frame_lsi[1]);
      expect_first_transfer(1'b1, "fabric", frame_cand[1]);
    join_none
    #(fab_period / 2.0 - 0.1);
    fab_rst_n = 1'b1;
    u_lsi.blocked = 1'b0;
    u_cand.blocked = 1'b0;
    u_spo.blocked = 1'b0;
    u_vec.blocked = 1'b0;
    wait_outputs();
    check_restarts_only();
  endtask

  // Ring reset in mid-frame, between the header and the data word of a STATUS read's response:
  // the registers and the PLL enable go back to their defaults, and the rest of that response is
  // not judged. The ring takes words again from the third ring cycle after the release, and the
  // first request in that cycle enables the PLL again.
  task automatic run_reset_ring();
    logic [15:0] value;
    int responses;
    power_up(1'b0);
    start_traffic();
    wait_lsi(frame_lsi[0] + TILE_BEATS + 300);
    u_ring.wait_idle();
    u_ring.push(1'b1, u_ring.header(1'b0, ADDR_STATUS));
    u_ring.push(1'b1, 16'h0000);
    u_ring.idle(1);
    while (u_ring.queue.size() > 0) begin
      @(posedge ring_side_clk);
    end
    #0.53;
    if (!u_ring.answer_pending) begin
      fail_soft("the ring reset did not fall inside the STATUS read");
    end
    ring_rst_n = 1'b0;
    u_spo.cut(ring_period + RESET_GRACE);
    u_vec.cut(ring_period + RESET_GRACE);
    @(posedge ring_side_clk);
    block_inputs();
    repeat (30) @(posedge ring_side_clk);
    responses = u_ring.responses;
    u_ring.idle(2);
    u_ring.push(1'b1, u_ring.header(1'b1, ADDR_PLL_CTRL));
    u_ring.push(1'b1, pll_on);
    u_ring.idle(1);
    #(ring_period / 2.0 - 0.1);
    ring_rst_n = 1'b1;
    unblock_inputs();
    u_ring.wait_idle();
    if (u_ring.responses == responses) begin
      // Enabled again so that the recovery of the traffic is still checked.
      fail_soft("PLL enable in the first ring cycle after the reset ends got no response");
      expect_write(ADDR_PLL_CTRL, pll_on, 1'b0, pll_on, "PLL enable");
    end else if (u_ring.done_header[9] !== 1'b0 || u_ring.done_data !== pll_on) begin
      fail_soft($sformatf("PLL enable in the first cycle after the reset ends answered %04h %04h",
                          u_ring.done_header, u_ring.done_data));
    end
    wait_running();
    resolve_resume();
    wait_outputs();
    #1000.0;
    expect_read(ADDR_TILE_COUNT, 16'(tiles_from(resumed_frames[0])), "TILE_COUNT after the ring reset");
    expect_read(ADDR_RESTART_COUNT, 16'd0, "RESTART_COUNT");
    expect_read(ADDR_RING_ERRORS, u_ring.ring_errors[15:0], "RING_ERRORS");
    u_ring.read(ADDR_FLAG_COUNT, value);
    if (int'(value) > info[7]) begin
      fail_soft($sformatf("FLAG_COUNT %0d above the case's %0d flagged tiles", value, info[7]));
    end
  endtask

  // PLL disabled and enabled again through the ring in mid-frame, with spo waiting
  task automatic run_pll_relock();
    power_up(1'b0);
    start_traffic();
    wait_lsi(frame_lsi[1] + TILE_BEATS + 250);
    catch_spo_waiting();
    u_spo.cut(5.0 * ring_period + RESET_GRACE);
    u_vec.cut(5.0 * ring_period + RESET_GRACE);
    expect_write(ADDR_PLL_CTRL, pll_off, 1'b0, pll_off, "PLL disable");
    block_inputs();
    repeat (300) @(posedge fabric_clk);
    release_outputs();
    #2000.0;
    expect_read(ADDR_STATUS, 16'h0000, "STATUS with the PLL disabled");
    expect_write(ADDR_PLL_CTRL, pll_on, 1'b0, pll_on, "PLL enable");
    unblock_inputs();
    wait_running();
    resolve_resume();
    wait_outputs();
    check_restarts_only();
  endtask

  // Short tile, missing tlast and a wrong kind, each followed by recovery at the next frame.
  // lsi waits before each malformed tile until every record before it has left, because the
  // restart drops every tile in flight. The malformed tile's own spo packet may appear, padded.
  task automatic run_malformed();
    power_up(1'b0);
    for (int r = 0; r < restart_count; r++) begin
      start_traffic(restart_lsi[r], -1);
      while (u_vec.index < restart_records[r] || u_spo.index < restart_spo[r]) begin
        @(posedge fabric_clk);
      end
      u_spo.cut(0.0);
      u_vec.cut(0.0);
      u_spo.extra_allowed = 1;
      u_lsi.watched = -1;
      u_cand.watched = -1;
      u_lsi.watch = 1'b1;
      u_cand.watch = 1'b1;
      start_traffic(r + 1 < restart_count ? restart_lsi[r + 1] : -1, -1);
      resolve_resume();
      expect_read(ADDR_RESTART_COUNT, 16'(r + 1), $sformatf("RESTART_COUNT after restart %0d", r + 1));
    end
    start_traffic();
    wait_outputs();
    #1000.0;
    expect_read(ADDR_RESTART_COUNT, 16'(restart_count), "RESTART_COUNT");
    expect_read(ADDR_TILE_COUNT, info[6][15:0], "TILE_COUNT");
    expect_read(ADDR_FLAG_COUNT, info[7][15:0], "FLAG_COUNT");
    expect_read(ADDR_RING_ERRORS, u_ring.ring_errors[15:0], "RING_ERRORS");
    $display("BENCH restarts %0d, spo packets of dropped tiles %0d", restart_count, u_spo.extras);
  endtask

  // vec_ready is held low from the fifth record of tile 1 for 6,000 cycles. The vec FIFO fills
  // with records that all differ, and the rematch unit stops in the middle of a flagged tile
  // while the engine goes on and asks to admit the tile after next. Then one record is taken
  // every 150 cycles, twenty times, each time from a full FIFO with two records waiting behind
  // it.
  task automatic run_periodic();
    fork
      begin
        wait (traffic);
        while (u_vec.index < RECORDS + 4) begin
          @(posedge fabric_clk);
        end
        u_vec.hold = 1'b1;
        repeat (6000) @(posedge fabric_clk);
        repeat (20) begin
          repeat (149) @(posedge fabric_clk);
          while (!vec_valid) begin
            @(posedge fabric_clk);
          end
          u_vec.hold = 1'b0;
          @(posedge fabric_clk);
          u_vec.hold = 1'b1;
        end
        u_vec.hold = 1'b0;
      end
    join_none
    run_plain(1'b0, 1'b1);
  endtask

  // Frame starts and numbers: compared word for word, and counted here. spo_tready takes one beat
  // in every two to six cycles, a different spacing for each packet, so the engine stalls on spo
  // all through the forward column pass and stops at every point of it, the last beats of
  // column 16 included.
  task automatic run_frames();
    fork
      begin
        wait (traffic);
        while (!u_spo.complete()) begin
          u_spo.hold = 1'b1;
          repeat (1 + (u_spo.index / SPO_BEATS) % 5) @(posedge fabric_clk);
          u_spo.hold = 1'b0;
          @(posedge fabric_clk);
        end
      end
    join_none
    run_plain(1'b0, 1'b1);
    if (u_spo.starts != info_frames || u_vec.starts != info_frames) begin
      fail_soft($sformatf("frame starts seen: spo %0d, vec %0d, expected %0d", u_spo.starts, u_vec.starts,
                          info_frames));
    end
    for (int f = 0; f < info_frames; f++) begin
      logic [64:0] first;
      first = u_spo.expected(u_spo.frame_first[f]);
      if (first[24] !== 1'b1 || first[27:25] !== frame_number[f][2:0]) begin
        fail_soft($sformatf("case: frame %0d spo start word %h lacks frame number %0d", f, first, frame_number[f]));
      end
    end
  endtask

  // register ring: every register, writes, refusals, malformed and foreign packets
  task automatic run_ring();
    logic [15:0] value;
    bit error;
    int removed_before;
    power_up(1'b0, 1'b0);

    // the reference model's own sequence, compared cycle by cycle; it leaves the defaults
    u_ring.replay({cases_folder, "/ring.in.hex"}, {cases_folder, "/ring.out.hex"});
    enable_pll();

    // values after power-up
    expect_read(ADDR_ID, 16'hF2C7, "ID");
    expect_read(ADDR_PLL_CTRL, pll_on, "PLL_CTRL");
    expect_read(ADDR_STATUS, 16'h0003, "STATUS");
    expect_read(ADDR_PEAK_RATIO, 16'd10, "PEAK_RATIO");
    expect_read(ADDR_AGREE_TOL, 16'd1, "AGREE_TOL");
    expect_read(ADDR_BLEND_SHIFT, 16'd8, "BLEND_SHIFT");
    expect_read(ADDR_PEAK_FLOOR, 16'd0, "PEAK_FLOOR");
    expect_read(ADDR_TILE_COUNT, 16'd0, "TILE_COUNT");
    expect_read(ADDR_FLAG_COUNT, 16'd0, "FLAG_COUNT");
    expect_read(ADDR_RESTART_COUNT, 16'd0, "RESTART_COUNT");
    expect_read(ADDR_RING_ERRORS, u_ring.ring_errors[15:0], "RING_ERRORS");

    // writes with unused bits masked
    expect_write(ADDR_PEAK_RATIO, 16'hFFF3, 1'b0, 16'h0003, "PEAK_RATIO");
    expect_write(ADDR_AGREE_TOL, 16'hFFFE, 1'b0, 16'h0002, "AGREE_TOL");
    expect_write(ADDR_BLEND_SHIFT, 16'h5A5C, 1'b0, 16'h000C, "BLEND_SHIFT");
    expect_write(ADDR_PEAK_FLOOR, 16'hFFFF, 1'b0, 16'h7FFF, "PEAK_FLOOR");
    expect_read(ADDR_PEAK_RATIO, 16'h0003, "PEAK_RATIO");
    expect_read(ADDR_AGREE_TOL, 16'h0002, "AGREE_TOL");
    expect_read(ADDR_BLEND_SHIFT, 16'h000C, "BLEND_SHIFT");
    expect_read(ADDR_PEAK_FLOOR, 16'h7FFF, "PEAK_FLOOR");
    expect_write(ADDR_PEAK_FLOOR, 16'hA5A5, 1'b0, 16'h25A5, "PEAK_FLOOR");
    expect_read(ADDR_PEAK_FLOOR, 16'h25A5, "PEAK_FLOOR");
    expect_write(ADDR_PEAK_RATIO, 16'd10, 1'b0, 16'd10, "PEAK_RATIO");
    expect_write(ADDR_AGREE_TOL, 16'd1, 1'b0, 16'd1, "AGREE_TOL");
    expect_write(ADDR_BLEND_SHIFT, 16'd8, 1'b0, 16'd8, "BLEND_SHIFT");
    expect_write(ADDR_PEAK_FLOOR, 16'd0, 1'b0, 16'd0, "PEAK_FLOOR");

    // read-only registers and unknown addresses answer with error and keep their value
    expect_write(ADDR_ID, 16'h1234, 1'b1, 16'hF2C7, "ID");
    u_ring.access(1'b1, ADDR_STATUS, 16'hFFFF, value, error);
    if (!error || value !== 16'h0003) begin
      fail_soft($sformatf("STATUS write answered error %b data %04h", error, value));
    end
    u_ring.access(1'b1, ADDR_TILE_COUNT, 16'h00FF, value, error);
    if (!error || value !== 16'h0000) begin
      fail_soft($sformatf("TILE_COUNT write answered error %b data %04h", error, value));
    end
    u_ring.access(1'b1, ADDR_RING_ERRORS, 16'h0000, value, error);
    if (!error || value !== u_ring.ring_errors[15:0]) begin
      fail_soft($sformatf("RING_ERRORS write answered error %b data %04h, not the count with its own error",
                          error, value));
    end
    for (int i = 0; i < 5; i++) begin
      u_ring.access(1'b0, UNKNOWN_ADDRESSES[i], 16'h0000, value, error);
      if (!error) begin
        fail_soft($sformatf("read of unknown register %02h answered without error", UNKNOWN_ADDRESSES[i]));
      end
      u_ring.access(1'b1, UNKNOWN_ADDRESSES[i], 16'hA5A5, value, error);
      if (!error) begin
        fail_soft($sformatf("write to unknown register %02h answered without error", UNKNOWN_ADDRESSES[i]));
      end
    end
    expect_read(ADDR_RING_ERRORS, u_ring.ring_errors[15:0], "RING_ERRORS");

    // mult is refused while the PLL is enabled, taken while it is not
    // The other multipliers are the run's own plus and minus one, modulo 64.
    expect_write(ADDR_PLL_CTRL, {2'b00, 6'(mult + 1), 8'h01}, 1'b1, pll_on, "mult change while enabled");
    expect_write(ADDR_PLL_CTRL, {2'b00, 6'(mult - 1), 8'h00}, 1'b1, pll_on, "mult change with disable");
    expect_write(ADDR_PLL_CTRL, 16'hC0FF | pll_on, 1'b0, pll_on, "same mult, unused bits set");
    expect_read(ADDR_STATUS, 16'h0003, "STATUS");
    expect_write(ADDR_PLL_CTRL, pll_off, 1'b0, pll_off, "PLL disable");
    #1000.0;
    expect_read(ADDR_STATUS, 16'h0000, "STATUS with the PLL disabled");
    expect_write(ADDR_PLL_CTRL, {2'b00, 6'(mult + 1), 8'h00}, 1'b0, {2'b00, 6'(mult + 1), 8'h00},
                 "mult change while disabled");
    expect_write(ADDR_PLL_CTRL, 16'hFFFE, 1'b0, 16'h3F00, "unused bits masked");
    expect_write(ADDR_PLL_CTRL, pll_off, 1'b0, pll_off, "mult restored");
    enable_pll();
    expect_read(ADDR_RING_ERRORS, u_ring.ring_errors[15:0], "RING_ERRORS");

    // packet framing: a lone header to this node is removed and counted, others pass
    removed_before = u_ring.removed;
    u_ring.push(1'b1, u_ring.header(1'b0, ADDR_ID));
    u_ring.idle(2);
    u_ring.push(1'b1, u_ring.header(1'b0, ADDR_ID));
    u_ring.push(1'b1, 16'h0000);
    u_ring.push(1'b1, u_ring.header(1'b0, ADDR_PLL_CTRL));
    u_ring.idle(2);
    u_ring.push(1'b1, u_ring.header(1'b0, ADDR_PEAK_RATIO));
    u_ring.push(1'b1, 16'h0000);
    u_ring.push(1'b1, u_ring.header(1'b1, ADDR_BLEND_SHIFT));
    u_ring.push(1'b1, 16'h0008);
    u_ring.idle(2);
    u_ring.push(1'b1, u_ring.header(1'b0, ADDR_ID, 4'h5));
    u_ring.push(1'b1, 16'hBEEF);
    u_ring.push(1'b1, u_ring.header(1'b1, ADDR_PLL_CTRL, 4'h2));
    u_ring.push(1'b1, 16'h0000);
    u_ring.idle(1);
    u_ring.push(1'b1, u_ring.header(1'b0, ADDR_ID, 4'h3, 1'b1));
    u_ring.push(1'b1, 16'h1234);
    u_ring.idle(1);
    u_ring.push(1'b1, u_ring.header(1'b1, ADDR_PLL_CTRL, 4'h3, 1'b1, 1'b1));
    u_ring.push(1'b1, 16'h0000);
    u_ring.idle(1);
    u_ring.push(1'b1, u_ring.header(1'b0, ADDR_STATUS, 4'h7));
    u_ring.idle(3);
    u_ring.push(1'b1, 16'h5555);
    u_ring.push(1'b1, 16'hAAAA);
    u_ring.push(1'b1, 16'h3001);
    u_ring.idle(2);
    u_ring.wait_idle();
    expect_read(ADDR_RING_ERRORS, u_ring.ring_errors[15:0], "RING_ERRORS after malformed packets");
    if (u_ring.removed - removed_before != 3) begin
      fail_soft($sformatf("the bench sent 3 lone headers to this node, its model removed %0d",
                          u_ring.removed - removed_before));
    end

    // traffic in frames under their own floors, with reads of every register while tiles are in flight
    floor_frames(1'b1);
    check_counters(info[6], info[7], info[8]);
  endtask

  // Each frame runs under its own PEAK_FLOOR, written only while no tile is in flight: lsi and
  // cand stop at the next frame's first item, and the write waits until every spo beat and
  // record of the frame has left. TILE_COUNT and FLAG_COUNT are read after each frame.
  task automatic floor_frames(bit reads);
    logic [15:0] value;
    logic [15:0] written;
    int spo_end;
    int vec_end;
    int tiles;
    int flags;
    tiles = 0;
    flags = 0;
    for (int f = 0; f < info_frames; f++) begin
      written = floor_words[2 * f][15:0];
      expect_write(ADDR_PEAK_FLOOR, written, 1'b0, written & 16'h7FFF,
                   $sformatf("PEAK_FLOOR before frame %0d", f));
      expect_read(ADDR_PEAK_FLOOR, written & 16'h7FFF, "PEAK_FLOOR");
      if (f + 1 < info_frames) begin
        start_traffic(frame_lsi[f + 1], frame_cand[f + 1]);
        spo_end = u_spo.frame_first[f + 1];
        vec_end = u_vec.frame_first[f + 1];
      end else begin
        start_traffic();
        spo_end = u_spo.limit;
        vec_end = u_vec.limit;
      end
      while (u_spo.index < spo_end || u_vec.index < vec_end) begin
        if (reads) begin
          for (int a = 0; a < 11 && (u_spo.index < spo_end || u_vec.index < vec_end); a++) begin
            u_ring.read(KNOWN_ADDRESSES[a], value);
          end
          #300.0;
        end else begin
          @(posedge fabric_clk);
        end
      end
      traffic = 1'b0;
      tiles += frame_tiles[f];
      flags += int'(floor_words[2 * f + 1]);
      #1000.0;
      expect_read(ADDR_TILE_COUNT, tiles[15:0], $sformatf("TILE_COUNT after frame %0d", f));
      expect_read(ADDR_FLAG_COUNT, flags[15:0], $sformatf("FLAG_COUNT after frame %0d", f));
      $display("BENCH frame %0d under PEAK_FLOOR %04h: %0d of %0d tiles flagged", f, written & 16'h7FFF,
               floor_words[2 * f + 1], frame_tiles[f]);
    end
  endtask

  // PEAK_FLOOR from its reset value through a floor between the frame's first peaks, then one
  // equal to a flagged tile's first peak and one just above it.
  task automatic run_peak_floor();
    power_up(1'b0);
    expect_read(ADDR_PEAK_FLOOR, 16'h0000, "PEAK_FLOOR after power-up");
    floor_frames(1'b0);
    check_counters(info[6], info[7], info[8]);
  endtask

  // All domains on test_clk, the PLL bypassed; the first tiles of the workload. A core reset
  // comes while the first record of the last tile waits on vec: that record is still taken and
  // the records behind it are dropped.
  task automatic run_bypass();
    int tiles;
    tiles = 4;
    power_up(1'b1);
    u_spo.limit = tiles * SPO_BEATS;
    u_vec.limit = tiles * RECORDS;
    start_traffic(frame_lsi[0] + tiles * TILE_BEATS, frame_cand[0] + (tiles + 1) * 64);

    while (u_vec.index < (tiles - 1) * RECORDS) begin
      @(posedge fabric_clk);
    end
    u_vec.hold = 1'b1;
    @(negedge fabric_clk);
    while (!vec_valid) begin
      @(posedge fabric_clk);
    end

    // PLL_CTRL.enable was set at power-up, but the PLL's enable pin stays low in the test modes
    expect_read(ADDR_STATUS, 16'h0002, "STATUS in bypass");

    @(negedge fabric_clk);
    core_rst_n = 1'b0;
    u_vec.limit = u_vec.index + 1;
    repeat (40) @(posedge fabric_clk);
    release_outputs();
    wait_outputs();
    core_rst_n = 1'b1;
    #2000.0;
  endtask

  // The PLL at mult 8: the core runs at a fifth of the fabric rate, so the lsi FIFO stays full
  // and every flush waits on the core side. The case is sent twice. The first tile goes alone, so
  // that the engine idles between writing its peaks and taking the next tile. The short fabric
  // reset after the first pass comes with the vec FIFO pointers away from zero: a fabric side
  // that ran again before the core side had cleared would send stale records, and nothing may
  // leave the block after it. Pairs of fabric resets follow, the second of each pair at a
  // growing distance, so that in some pair it meets a FIFO that has cleared but still waits for
  // the core side to drop its acknowledge. The second pass must then come through whole.
  task automatic run_slow_core();
    power_up(1'b0, 1'b0);
    expect_write(ADDR_PLL_CTRL, PLL_SLOW, 1'b0, PLL_SLOW, "PLL enable at mult 8");
    wait_running();

    // first pass
    start_traffic(frame_lsi[0] + TILE_BEATS, frame_cand[1]);
    while (u_vec.index < RECORDS) begin
      @(posedge fabric_clk);
    end
    start_traffic(frame_lsi[1], frame_cand[1]);
    while (u_spo.index < u_spo.frame_first[1] || u_vec.index < u_vec.frame_first[1]) begin
      @(posedge fabric_clk);
    end
    traffic = 1'b0;
    check_counters(info[6], info[7], info[8]);

    fabric_reset_pulse();
    #3000.0;

    // reset pairs
    for (int gap = 4; gap <= 40; gap += 2) begin
      fabric_reset_pulse();
      repeat (gap) @(negedge fabric_clk);
      fabric_reset_pulse();
      repeat (150) @(negedge fabric_clk);
    end

    // second pass
    start_traffic();
    wait_outputs();
    check_counters(2 * info[6], 2 * info[7], 2 * info[8]);
  endtask

  task automatic fabric_reset_pulse();
    @(negedge fabric_clk);
    fab_rst_n = 1'b0;
    repeat (2) @(negedge fabric_clk);
    fab_rst_n = 1'b1;
  endtask

  // main
  initial begin
    // the partners initialise themselves at time 0 first
    #1.0;
    errors = 0;
    first_transfers_open = 0;
    finished = 1'b0;
    traffic = 1'b0;
    seed = 1;
    test_mode = 1'b0;
    test_se = 1'b0;
    test_si = 8'h00;
    fab_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    time_limit = 400000.0;
    quiet_limit = 40000.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = "tests/cases";
    end
    begin
      real period;
      if ($value$plusargs("period_ns=%f", period)) begin
        fab_period = period;
      end
    end

    // PLL multiplier
    // PLL_CTRL comes out of reset with the enable clear, so one write sets the new mult and the
    // enable together, as the integration notes (section PLL configuration) describe.
    if (!$value$plusargs("mult=%d", mult)) begin
      mult = DEFAULT_MULT;
    end
    if (mult < 1 || mult > 63) begin
      fail_now($sformatf("mult %0d outside the PLL's 6-bit range", mult));
    end
    pll_off = {2'b00, 6'(mult), 8'h00};
    pll_on = pll_off | 16'h0001;
    core_period = ref_period / mult;

    u_lsi.seed(seed);
    u_cand.seed(seed);
    u_spo.seed(seed);
    u_vec.seed(seed);
    $display("BENCH test %s seed %0d fab_clk %0.3f ns mult %0d core_clk %0.4f ns", test_name, seed, fab_period,
             mult, core_period);

    case (test_name)
      "workload": begin
        load_case("workload");
        time_limit = core_limit(60000.0);
        run_plain(1'b1, 1'b1);
      end
      "periodic": begin
        load_case("periodic");
        time_limit = core_limit(80000.0);
        run_periodic();
      end
      "stalls": begin
        load_case("stalls");
        time_limit = core_limit(150000.0);
        run_stalls();
      end
      "reset_core": begin
        load_case("resets");
        repeat_case();
        time_limit = core_limit(120000.0);
        run_reset_core();
      end
      "reset_fab": begin
        load_case("resets");
        time_limit = core_limit(80000.0);
        run_reset_fab();
      end
      "reset_ring": begin
        load_case("resets");
        time_limit = core_limit(80000.0);
        run_reset_ring();
      end
      "pll_relock": begin
        load_case("resets");
        time_limit = core_limit(80000.0);
        run_pll_relock();
      end
      "malformed": begin
        load_case("malformed");
        time_limit = core_limit(80000.0);
        run_malformed();
      end
      "frames": begin
        load_case("frames");
        time_limit = core_limit(80000.0);
        run_frames();
      end
      "ring": begin
        load_case("peak_floor");
        load_floors();
        time_limit = core_limit(200000.0);
        run_ring();
      end
      "peak_floor": begin
        load_case("peak_floor");
        load_floors();
        time_limit = core_limit(150000.0);
        run_peak_floor();
      end
      "bypass": begin
        load_case("workload");
        // the core runs on test_clk
        time_limit = 600000.0;
        quiet_limit = 200000.0;
        run_bypass();
      end
      "slow_core": begin
        load_case("above");
        repeat_case();
        // mult 8 whatever the run's multiplier
        time_limit = 300000.0;
        run_slow_core();
      end
      default: begin
        fail_now($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
