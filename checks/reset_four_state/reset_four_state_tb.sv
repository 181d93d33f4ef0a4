// Four-state power-up of matapedia_frc, then func to bypass and back: no control output may be
// unknown after the resets are released
`timescale 1ns/1ps
module reset_four_state_tb;

  localparam logic [15:0] PLL_CTRL_WRITE = 16'h3801;
  localparam logic [15:0] STATUS_READ    = 16'h3002;
  localparam int          DEFAULT_MULT   = 44;
  localparam int          OUTPUTS        = 7;
  localparam real         GRACE          = 40.0;
  localparam real         WATCH          = 2000.0;
  localparam real         LOCK_TIMEOUT   = 20000.0;
  localparam real         BYPASS_TIMEOUT = 2000.0;
  localparam int          PHASES         = 3;

  logic         fab_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         test_clk = 1'b0;
  logic         ref_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;

  // The bench's side of the fabric and ring ports follows the clock roots of the mode.
  wire          fabric_side_clk = test_mode ? test_clk : fab_clk;
  wire          ring_side_clk = test_mode ? test_clk : ring_clk;

  wire          lsi_tready;
  wire [63:0]   spo_tdata;
  wire          spo_tvalid;
  wire          spo_tlast;
  wire          cand_ready;
  wire [39:0]   vec_data;
  wire          vec_valid;
  wire [15:0]   ring_out_data;
  wire          ring_out_valid;
  wire [7:0]    test_so;

  matapedia_frc u_dut (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .lsi_tdata      (128'd0),
    .lsi_tvalid     (1'b0),
    .lsi_tready     (lsi_tready),
    .lsi_tlast      (1'b0),
    .lsi_tuser      (4'd0),
    .spo_tdata      (spo_tdata),
    .spo_tvalid     (spo_tvalid),
    .spo_tready     (1'b1),
    .spo_tlast      (spo_tlast),
    .cand_data      (28'd0),
    .cand_valid     (1'b0),
    .cand_ready     (cand_ready),
    .vec_data       (vec_data),
    .vec_valid      (vec_valid),
    .vec_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_rst_n     (core_rst_n),
    .ref_clk        (ref_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .test_se        (1'b0),
    .test_si        (8'd0),
    .test_so        (test_so)
  );

  // clocks, each in its own phase
  // fab_clk and ring_clk stop low in bypass, where only test_clk reaches the block.
  bit functional_clocks = 1'b1;

  initial begin
    #0.25;
    forever begin
      #0.5;
      fab_clk = functional_clocks ? ~fab_clk : 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #5.0;
      ring_clk = functional_clocks ? ~ring_clk : 1'b0;
    end
  end

  initial begin
    #1.7;
    forever #5.0 test_clk = ~test_clk;
  end

  initial begin
    #0.9;
    forever #18.52 ref_clk = ~ref_clk;
  end

  // control outputs
  function automatic logic [OUTPUTS-1:0] unknown();
    return {$isunknown(lsi_tready), $isunknown(spo_tvalid), $isunknown(spo_tlast), $isunknown(cand_ready),
            $isunknown(vec_valid), $isunknown(ring_out_valid), $isunknown(test_so)};
  endfunction

  localparam string NAMES [OUTPUTS] = '{"lsi_tready", "spo_tvalid", "spo_tlast", "cand_ready", "vec_valid",
                                        "ring_out_valid", "test_so"};

  // Each output is watched on the fabric and ring edges of the mode, from a grace time after
  // the last reset release until the resets are asserted again.
  localparam string PHASE_NAMES [PHASES] = '{"func", "bypass", "func again"};

  bit       watching = 1'b0;
  int       phase = 0;
  int       unknown_samples [PHASES][OUTPUTS];
  realtime  first_unknown [PHASES][OUTPUTS];
  int       samples [PHASES];

  task automatic sample();
    logic [OUTPUTS-1:0] now;
    if (!watching) begin
      return;
    end
    now = unknown();
    samples[phase]++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (now[OUTPUTS-1-i]) begin
        if (unknown_samples[phase][i] == 0) begin
          first_unknown[phase][i] = $realtime;
        end
        unknown_samples[phase][i]++;
      end
    end
  endtask

  always @(posedge fabric_side_clk) sample();
  always @(posedge ring_side_clk) sample();

  // ring words, driven between edges
  task automatic ring_word(logic valid, logic [15:0] data);
    @(negedge ring_side_clk);
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  task automatic ring_access(logic [15:0] header, logic [15:0] data);
    ring_word(1'b1, header);
    ring_word(1'b1, data);
    ring_word(1'b0, 16'h0000);
  endtask

  logic [15:0] last_header = '0;
  logic [15:0] status = '0;
  bit          status_seen = 1'b0;

  always @(posedge ring_side_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (last_header === {STATUS_READ[15:11], 1'b1, STATUS_READ[9:0]}) begin
        status <= ring_out_data;
        status_seen <= 1'b1;
        last_header <= '0;
      end else begin
        last_header <= ring_out_data;
      end
    end else begin
      last_header <= '0;
    end
  end

  task automatic read_status();
    status_seen = 1'b0;
    ring_access(STATUS_READ, 16'h0000);
    repeat (4) @(posedge ring_side_clk);
  endtask

  task automatic release_resets();
    @(negedge fabric_side_clk);
    fab_rst_n = 1'b1;
    #7.3;
    core_rst_n = 1'b1;
    @(negedge ring_side_clk);
    ring_rst_n = 1'b1;
  endtask

  // PLL multiplier of the run (+mult), 44 or 50 for the two speed grades
  int unsigned  mult;
  logic [15:0]  pll_on;

  initial begin
    if (!$value$plusargs("mult=%d", mult)) begin
      mult = DEFAULT_MULT;
    end
    pll_on = {2'b00, 6'(mult), 8'h01};
  end

  // PLL on through the ring, then wait for the core to run
  task automatic start_core(output bit running);
    realtime start;
    repeat (3) @(posedge ring_side_clk);
    ring_access(PLL_CTRL_WRITE, pll_on);
    start = $realtime;
    running = 1'b0;
    while (!running && $realtime - start < LOCK_TIMEOUT) begin
      read_status();
      running = status_seen && status[1:0] === 2'b11;
      if (!running) begin
        #200.0;
      end
    end
    if (running) begin
      $display("RESET %s: core running at %0.1f ns at mult %0d, STATUS %04h", PHASE_NAMES[phase], $realtime,
               mult, status);
    end else begin
      $display("RESET %s: core not running %0.1f ns after the PLL write (STATUS %04h, seen %0d)",
               PHASE_NAMES[phase], LOCK_TIMEOUT, status, status_seen);
    end
  endtask

  // test_mode changes only while every reset is asserted.
  task automatic change_mode(logic mode);
    watching = 1'b0;
    @(negedge ring_side_clk);
    fab_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #60.0;
    test_mode = mode;
    functional_clocks = !mode;
    #60.0;
    phase++;
    release_resets();
    #GRACE;
    watching = 1'b1;
  endtask

  initial begin
    int failed;
    bit running;
    bit bypass_released;
    realtime start;
    for (int p = 0; p < PHASES; p++) begin
      samples[p] = 0;
      for (int i = 0; i < OUTPUTS; i++) begin
        unknown_samples[p][i] = 0;
      end
    end

    // With +no_reset the resets are not asserted at power-up, so the design starts from unknown
    // state. The mode changes still assert them.
    if ($test$plusargs("no_reset")) begin
      fab_rst_n = 1'b1;
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      #60.0;
    end else begin
      #60.0;
      release_resets();
    end
    #GRACE;
    watching = 1'b1;
    start_core(running);
    failed = !running;
    #WATCH;

    // bypass: the core leaves reset on test_clk alone, and the PLL stays off
    change_mode(1'b1);
    repeat (3) @(posedge ring_side_clk);
    start = $realtime;
    bypass_released = 1'b0;
    while (!bypass_released && $realtime - start < BYPASS_TIMEOUT) begin
      read_status();
      bypass_released = status_seen && status[1:0] === 2'b10;
    end
    if (bypass_released) begin
      $display("RESET bypass: core out of reset at %0.1f ns, STATUS %04h", $realtime, status);
    end else begin
      $display("RESET bypass: STATUS %04h (seen %0d), expected 0002", status, status_seen);
      failed = 1;
    end
    #WATCH;

    change_mode(1'b0);
    start_core(running);
    failed = failed | !running;
    #WATCH;
    watching = 1'b0;

    for (int p = 0; p < PHASES; p++) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown_samples[p][i] > 0) begin
          failed = 1;
          $display("RESET %s: %s unknown on %0d of %0d samples, first at %0.1f ns", PHASE_NAMES[p], NAMES[i],
                   unknown_samples[p][i], samples[p], first_unknown[p][i]);
        end
      end
      $display("RESET %s: %0d samples of %0d outputs", PHASE_NAMES[p], samples[p], OUTPUTS);
    end
    if (failed) begin
      $error("RESET CHECK FAIL");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
