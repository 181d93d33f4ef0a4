// Peak unit testbench: replays model vectors and checks every handoff and its latency

module frc_peak_unit_tb;
  import frc_pkg::*;

  localparam int MAX_PAIRS    = 400000;
  localparam int MAX_HANDOFFS = 2000;
  localparam int RESET_CYCLES = 3;
  localparam int HANDOFF_LIMIT = 12;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   corr_valid = 1'b0;
  logic                   corr_first = 1'b0;
  logic                   corr_last = 1'b0;
  logic [9:0]             corr_pos0 = '0;
  logic [15:0]            corr_val0 = '0;
  logic [9:0]             corr_pos1 = '0;
  logic [15:0]            corr_val1 = '0;
  logic [TILE_INFO_W-1:0] corr_info = '0;
  logic [3:0]             cfg_peak_ratio = PEAK_RATIO_DEFAULT;
  logic [1:0]             cfg_agree_tol = AGREE_TOL_DEFAULT;
  logic [14:0]            cfg_peak_floor = '0;

  logic                   match_start;
  logic                   match_flagged;
  logic [TILE_INFO_W-1:0] match_info;
  logic [95:0]            match_peaks;
  logic [7:0]             match_peaks_ok;
  logic                   evt_flagged;

  logic [96:0]  stimulus [MAX_PAIRS];
  logic [118:0] expected [MAX_HANDOFFS];
  logic [31:0]  counts [2];

  int  pair_count;
  int  handoff_count;
  int  checked = 0;
  int  failed = 0;
  int  mismatched = 0;
  int  flagged_seen = 0;
  int  events_seen = 0;
  longint cycle = 0;
  longint last_cycles [$];
  int  latency_min = 1000;
  int  latency_max = 0;
  bit  driving_done = 1'b0;
  string vectors;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  frc_peak_unit dut (
    .clk            (clk),
    .rst            (rst),
    .test_se        (1'b0),
    .corr_valid     (corr_valid),
    .corr_first     (corr_first),
    .corr_last      (corr_last),
    .corr_pos0      (corr_pos0),
    .corr_val0      (corr_val0),
    .corr_pos1      (corr_pos1),
    .corr_val1      (corr_val1),
    .corr_info      (corr_info),
    .cfg_peak_ratio (cfg_peak_ratio),
    .cfg_agree_tol  (cfg_agree_tol),
    .cfg_peak_floor (cfg_peak_floor),
    .match_start    (match_start),
    .match_flagged  (match_flagged),
    .match_info     (match_info),
    .match_peaks    (match_peaks),
    .match_peaks_ok (match_peaks_ok),
    .evt_flagged    (evt_flagged)
  );

  // Inputs change on the falling edge, so the design and the checks below sample them alike.
  task automatic idle_cycle();
    @(negedge clk);
    corr_valid = 1'b0;
    corr_first = 1'($urandom);
    corr_last  = 1'($urandom);
    corr_pos0  = 10'($urandom);
    corr_val0  = 16'($urandom);
    corr_pos1  = 10'($urandom);
    corr_val1  = 16'($urandom);
    corr_info  = TILE_INFO_W'($urandom);
  endtask

  task automatic pair_cycle(input logic [96:0] word);
    @(negedge clk);
    if (word[52]) begin
      cfg_peak_ratio = word[79:76];
      cfg_agree_tol  = word[81:80];
      cfg_peak_floor = word[96:82];
    end
    corr_valid = 1'b1;
    corr_pos0  = word[9:0];
    corr_val0  = word[25:10];
    corr_pos1  = word[35:26];
    corr_val1  = word[51:36];
    corr_first = word[52];
    corr_last  = word[53];
    corr_info  = word[66:54];
  endtask

  // stimulus
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/peaks/vectors";
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/stim.hex"}, stimulus);
    $readmemh({vectors, "/expect.hex"}, expected);
    pair_count    = int'(counts[0]);
    handoff_count = int'(counts[1]);
    if (pair_count == 0 || pair_count > MAX_PAIRS || handoff_count > MAX_HANDOFFS) begin
      $fatal(1, "peaks: bad vector counts %0d %0d in %s", pair_count, handoff_count, vectors);
    end

    repeat (5) idle_cycle();
    rst = 1'b0;

    for (int i = 0; i < pair_count; i++) begin
      for (int g = 0; g < int'(stimulus[i][74:67]); g++) begin
        idle_cycle();
      end
      pair_cycle(stimulus[i]);
      if (stimulus[i][75]) begin
        idle_cycle();
        rst = 1'b1;
        repeat (RESET_CYCLES - 1) idle_cycle();
        idle_cycle();
        rst = 1'b0;
      end
    end
    repeat (40) idle_cycle();
    driving_done = 1'b1;
  end

  // handoff checks
  always @(posedge clk) begin
    if (rst) begin
      last_cycles.delete();
    end else begin
      if (corr_valid && corr_last) begin
        last_cycles.push_back(cycle);
      end
      if ($isunknown({match_start, match_flagged, match_peaks_ok, evt_flagged})) begin
        $error("peaks: unknown control output at cycle %0d", cycle);
        failed++;
      end
      if (evt_flagged !== (match_start & match_flagged)) begin
        $error("peaks: evt_flagged %b with match_start %b, match_flagged %b at cycle %0d",
               evt_flagged, match_start, match_flagged, cycle);
        failed++;
      end
      if (!match_start && (match_flagged || match_peaks_ok != '0)) begin
        $error("peaks: flag or ok bits without match_start at cycle %0d", cycle);
        failed++;
      end
      if (evt_flagged) begin
        events_seen++;
      end
      if (match_start) begin
        check_handoff();
      end
    end
  end

  task automatic check_handoff();
    logic [118:0] want;
    logic [95:0]  peak_mask;
    int latency;
    if (last_cycles.size() == 0) begin
      $error("peaks: match_start at cycle %0d with no tile in flight", cycle);
      failed++;
      return;
    end
    latency = int'(cycle - last_cycles.pop_front());
    latency_min = latency < latency_min ? latency : latency_min;
    latency_max = latency > latency_max ? latency : latency_max;
    if (latency > HANDOFF_LIMIT) begin
      $error("peaks: handoff %0d took %0d cycles", checked, latency);
      failed++;
    end
    if (checked >= handoff_count) begin
      $error("peaks: unexpected handoff %0d at cycle %0d", checked, cycle);
      failed++;
      return;
    end
    want = expected[checked];
    peak_mask = want[118] ? {96{1'b1}} : {48'b0, {48{1'b1}}};
    if (match_flagged !== want[104] || match_peaks_ok !== want[103:96] ||
        match_info !== want[117:105] ||
        (match_peaks & peak_mask) !== (want[95:0] & peak_mask)) begin
      $error("peaks: handoff %0d at cycle %0d: flagged %b ok %b info %h peaks %h",
             checked, cycle, match_flagged, match_peaks_ok, match_info, match_peaks & peak_mask);
      $error("peaks: expected flagged %b ok %b info %h peaks %h",
             want[104], want[103:96], want[117:105], want[95:0] & peak_mask);
      mismatched++;
      failed++;
    end
    if (match_flagged) begin
      flagged_seen++;
    end
    checked++;
  endtask

  // summary
  initial begin
    wait (driving_done);
    if (checked != handoff_count) begin
      $error("peaks: %0d handoffs seen, %0d expected", checked, handoff_count);
      failed++;
    end
    if (events_seen != flagged_seen) begin
      $error("peaks: %0d flag events for %0d flagged handoffs", events_seen, flagged_seen);
      failed++;
    end
    $display("peaks: %0d handoffs, %0d flagged, handoff cycles min %0d max %0d, %0d cycles",
             checked, flagged_seen, latency_min, latency_max, cycle);
    $display("peaks: %0d passed, %0d failed", checked - mismatched, failed);
    if (failed != 0) begin
      $fatal(1, "peaks: FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20_000_000);
    $fatal(1, "peaks: watchdog expired at cycle %0d", cycle);
  end

endmodule
