// PLL model, clock and reset block and PLL control through the ring: enable, lock, relock,
// refused changes, resets, bypass and the PLL pins at every reset and mode change
module tb_infra_clocks;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime REF_HALF  = 18520.0;
  localparam realtime FAB_HALF  = 500.0;
  localparam realtime RING_HALF = 5000.0;
  localparam realtime TEST_HALF = 5000.0;

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $realtime, message);
    errors++;
  endtask

  // clocks and pins
  logic ref_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // test_clk stops low when test_clock_on falls
  bit test_clock_on = 1'b1;

  always #(REF_HALF) ref_clk = ~ref_clk;
  always #(FAB_HALF) fab_clk = ~fab_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;
  initial begin
    #(1300.0);
    forever #(TEST_HALF) test_clk = test_clock_on ? ~test_clk : 1'b0;
  end

  // design
  logic        pll_clk;
  logic        pll_lock;
  logic        pll_enable;
  logic [5:0]  pll_mult;
  logic        core_clk;
  logic        fab_clk_root;
  logic        ring_clk_root;
  logic        core_rst;
  logic        pipe_rst;
  logic        fifo_core_request;
  logic        fab_rst;
  logic        fab_reset_request;
  logic        fifo_fab_request;
  logic        ring_rst;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_data;
  logic        access_error;
  logic [7:0]  read_address;
  logic [15:0] read_data;
  logic        error_event;

  frc_pll u_pll (
    .ref_clk (ref_clk),
    .clk_out (pll_clk),
    .enable  (pll_enable),
    .mult    (pll_mult),
    .lock    (pll_lock)
  );

  frc_clock_reset u_clock_reset (
    .pll_clk           (pll_clk),
    .pll_lock          (pll_lock),
    .pll_enable        (pll_enable),
    .fab_clk           (fab_clk),
    .ring_clk          (ring_clk),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .test_se           (test_se),
    .core_clk          (core_clk),
    .fab_clk_root      (fab_clk_root),
    .ring_clk_root     (ring_clk_root),
    .core_rst_n        (core_rst_n),
    .fab_rst_n         (fab_rst_n),
    .ring_rst_n        (ring_rst_n),
    .restart_req       (1'b0),
    .fifo_core_halt    (4'b0000),
    .core_rst          (core_rst),
    .pipe_rst          (pipe_rst),
    .fifo_core_request (fifo_core_request),
    .fab_rst           (fab_rst),
    .fab_reset_request (fab_reset_request),
    .fifo_fab_request  (fifo_fab_request),
    .ring_rst          (ring_rst)
  );

  frc_ring_node u_node (
    .clk            (ring_clk_root),
    .rst            (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_error   (access_error),
    .read_address   (read_address),
    .read_data      (read_data),
    .error_event    (error_event)
  );

  frc_registers u_registers (
    .clk             (ring_clk_root),
    .rst             (ring_rst),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_error    (access_error),
    .read_address    (read_address),
    .read_data       (read_data),
    .error_event     (error_event),
    .pll_lock        (pll_lock),
    .core_rst        (core_rst),
    .core_clk        (core_clk),
    .evt_tile_done   (1'b0),
    .evt_flagged     (1'b0),
    .evt_restart     (1'b0),
    .pll_enable      (pll_enable),
    .pll_mult        (pll_mult),
    .cfg_peak_ratio  (),
    .cfg_agree_tol   (),
    .cfg_blend_shift (),
    .cfg_peak_floor  ()
  );

  // core clock edges and the reset release
  int      core_edges = 0;
  int      edges_in_reset = 0;
  int      releases = 0;
  realtime last_core_edge = 0.0;
  realtime core_period = 0.0;
  realtime gate_open_time = 0.0;
  logic    core_rst_seen = 1'b1;

  always @(posedge core_clk) begin
    core_period = $realtime - last_core_edge;
    last_core_edge = $realtime;
    core_edges++;
    if (core_rst) begin
      edges_in_reset++;
    end
  end

  always @(negedge core_rst) begin
    releases++;
  end

  // the core clock never runs from the PLL before lock is seen
  always @(posedge core_clk) begin
    if (!test_mode && !pll_lock) begin
      fail("core clock edge without lock");
    end
  end

  // the PLL pin is low whenever test_mode is high
  always @(posedge test_mode or posedge pll_enable) begin
    #(1.0);
    if (test_mode && pll_enable) begin
      fail("PLL enabled in a test mode");
    end
  end

  // The PLL takes mult only while its enable pin is low. A change of mult in the same instant
  // as a change of the pin counts as one while enabled, because the order of the two is then
  // left to the wiring.
  int      mult_changes = 0;
  realtime enable_change = -1.0;
  realtime mult_change = -1.0;
  bit      pins_watched = 1'b0;

  always @(pll_enable) begin
    if (pins_watched && mult_change == $realtime) begin
      fail($sformatf("PLL enable pin went to %b in the instant mult changed to %0d", pll_enable, pll_mult));
    end
    enable_change = $realtime;
  end

  always @(pll_mult) begin
    if (pins_watched) begin
      mult_changes++;
      if (pll_enable !== 1'b0) begin
        fail($sformatf("PLL mult changed to %0d with the enable pin at %b", pll_mult, pll_enable));
      end else if (enable_change == $realtime) begin
        fail($sformatf("PLL mult changed to %0d in the instant the enable pin fell", pll_mult));
      end
    end
    mult_change = $realtime;
  end

  // Power-up values: PLL_CTRL comes up with enable set and mult 63 and keeps them until a clock
  // edge under the ring reset. They are written once at time 0, because one of the simulators
  // takes a released force back to the register's last clocked value.
  initial begin
    u_registers.enable_bit = 1'b1;
    u_registers.mult_field = 6'd63;
    #(1.0);
    pins_watched = 1'b1;
  end

  // the fabric side sees a core hold within three fabric edges
  task automatic check_fab_request();
    repeat (3) @(posedge fab_clk_root);
    #(1.0);
    if (!fifo_fab_request) begin
      fail("fabric side did not see the core hold within three edges");
    end
  endtask

  // ring access, driven and sampled on falling edges of the ring root clock
  task automatic ring_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                             output logic error, output logic [15:0] value);
    @(negedge ring_clk_root);
    ring_in_valid = 1'b1;
    ring_in_data = {4'h3, write, 3'b000, address};
    @(negedge ring_clk_root);
    ring_in_data = data;
    @(negedge ring_clk_root);
    ring_in_valid = 1'b0;
    if (!ring_out_valid || !ring_out_data[10]) begin
      fail($sformatf("no response to the access of %h", address));
    end
    error = ring_out_data[9];
    @(negedge ring_clk_root);
    value = ring_out_data;
  endtask

  task automatic expect_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                               input logic expect_error, input logic [15:0] expect_value);
    logic        error;
    logic [15:0] value;
    ring_access(write, address, data, error, value);
    if (error !== expect_error || value !== expect_value) begin
      fail($sformatf("access %b %h %h gave %b/%h, expected %b/%h", write, address, data,
                     error, value, expect_error, expect_value));
    end
  endtask

  // lock from enable, gate opening and the 8-edge reset release
  task automatic check_lock(input int mult);
    realtime enable_time;
    realtime expected;
    int      start_edges;
    enable_time = $realtime;
    start_edges = core_edges;
    edges_in_reset = 0;
    wait (pll_lock === 1'b1);
    if ($realtime - enable_time < 31 * 2 * REF_HALF || $realtime - enable_time > 34 * 2 * REF_HALF) begin
      fail($sformatf("lock after %0t", $realtime - enable_time));
    end
    if (core_edges != start_edges) begin
      fail("core clock ran before lock");
    end
    wait (core_rst === 1'b0);
    if (edges_in_reset != 8) begin
      fail($sformatf("core reset held for %0d core edges, expected 8", edges_in_reset));
    end
    repeat (20) @(posedge core_clk);
    expected = 2.0 * REF_HALF / mult;
    if (core_period < expected - 1.0 || core_period > expected + 1.0) begin
      fail($sformatf("core period %0t, expected %0t", core_period, expected));
    end
    $display("mult %0d: lock after %0t, core period %0t", mult, $realtime - enable_time, core_period);
  endtask

  initial begin
    int      edges_before;
    realtime stop_time;

    $timeformat(-12, 1, " ps", 0);

    // power-up: the PLL stays off until software enables it
    #(20000.0);
    fab_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    if (pll_enable !== 1'b0 || pll_lock !== 1'b0 || core_rst !== 1'b1 || !fifo_fab_request) begin
      fail("PLL running or core free after reset");
    end
    expect_access(1'b0, 8'h01, 16'h0, 1'b0, 16'h2C00);
    expect_access(1'b0, 8'h02, 16'h0, 1'b0, 16'h0000);

    // enable and lock at 44
    expect_access(1'b1, 8'h01, 16'h2C01, 1'b0, 16'h2C01);
    check_lock(44);
    repeat (4) @(posedge ring_clk);
    expect_access(1'b0, 8'h02, 16'h0, 1'b0, 16'h0003);
    @(posedge fab_clk_root);
    repeat (4) @(posedge fab_clk_root);
    if (fifo_fab_request) begin
      fail("fabric side still sees a core hold after lock");
    end

    // a mult change is refused while enabled, and the clock keeps running
    expect_access(1'b1, 8'h01, 16'h2801, 1'b1, 16'h2C01);
    expect_access(1'b1, 8'h01, 16'h2800, 1'b1, 16'h2C01);
    edges_before = core_edges;
    repeat (10) @(posedge ring_clk);
    if (core_edges - edges_before < 100 || core_rst) begin
      fail("core clock disturbed by a refused write");
    end

    // a core_rst_n pulse holds the core for 8 edges after its release
    #(3333.0);
    core_rst_n = 1'b0;
    #(1.0);
    if (!core_rst) begin
      fail("core reset not asserted at once");
    end
    #(150.0);
    core_rst_n = 1'b1;
    edges_in_reset = 0;
    wait (core_rst === 1'b0);
    if (edges_in_reset != 8) begin
      fail($sformatf("core reset held for %0d edges after a pulse", edges_in_reset));
    end

    // disable: lock falls, the clock stops low and the core is held at once
    expect_access(1'b1, 8'h01, 16'h2C00, 1'b0, 16'h2C00);
    #(1.0);
    if (pll_lock || !core_rst) begin
      fail("lock or core reset did not follow the disable");
    end
    fork
      check_fab_request();
    join_none
    stop_time = $realtime;
    edges_before = core_edges;
    #(50000.0);
    if (pll_clk !== 1'b0 || core_edges - edges_before > 1) begin
      fail("PLL clock still running after the disable");
    end
    expect_access(1'b0, 8'h02, 16'h0, 1'b0, 16'h0000);

    // relock at 40 after changing mult while disabled
    expect_access(1'b1, 8'h01, 16'h2800, 1'b0, 16'h2800);
    expect_access(1'b1, 8'h01, 16'h2801, 1'b0, 16'h2801);
    check_lock(40);

    // a ring reset stops the PLL and holds the core
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    if (pll_enable || pll_lock || !core_rst) begin
      fail("ring reset left the PLL running");
    end
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    expect_access(1'b0, 8'h01, 16'h0, 1'b0, 16'h2C00);

    // bypass: every root on test_clk, the core held by core_rst_n alone
    expect_access(1'b1, 8'h01, 16'h2C01, 1'b0, 16'h2C01);
    wait (core_rst === 1'b0);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(20000.0);
    test_mode = 1'b1;
    #(20000.0);
    if (pll_enable !== 1'b0) begin
      fail("PLL enable pin high in bypass");
    end
    ring_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    edges_in_reset = 0;
    wait (core_rst === 1'b0);
    if (edges_in_reset != 8 || core_period < 9999.0 || core_period > 10001.0) begin
      fail($sformatf("bypass release after %0d edges, period %0t", edges_in_reset, core_period));
    end
    @(posedge test_clk);
    #(1.0);
    if (core_clk !== 1'b1 || fab_clk_root !== 1'b1 || ring_clk_root !== 1'b1) begin
      fail("a clock root does not follow test_clk in bypass");
    end
    expect_access(1'b1, 8'h01, 16'h2C01, 1'b0, 16'h2C01);
    if (pll_enable !== 1'b0) begin
      fail("PLL enable pin follows the register in bypass");
    end
    expect_access(1'b0, 8'h02, 16'h0, 1'b0, 16'h0002);

    // shift mode keeps the roots on test_clk
    test_se = 1'b1;
    repeat (5) @(posedge test_clk);
    #(1.0);
    if (core_clk !== 1'b1) begin
      fail("core root does not follow test_clk in shift");
    end

    // PLL_CTRL left at enable 1 and mult 63, as the last scan shift can leave it. A write in
    // bypass sets it, and test_clk stops before the resets are asserted, so no edge clears it.
    test_se = 1'b0;
    expect_access(1'b1, 8'h01, 16'h2C00, 1'b0, 16'h2C00);
    expect_access(1'b1, 8'h01, 16'h3F01, 1'b0, 16'h3F01);
    repeat (2) @(posedge test_clk);
    test_clock_on = 1'b0;
    wait (test_clk === 1'b0);
    #(20000.0);

    // back to func with the three resets asserted and test_clk low
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(20000.0);
    test_mode = 1'b0;
    #(1.0);
    if (pll_enable !== 1'b0) begin
      fail("PLL enable pin high on leaving the test mode");
    end
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    expect_access(1'b0, 8'h01, 16'h0, 1'b0, 16'h2C00);

    // the 1350 MHz grade enabled from the reset value in one write
    expect_access(1'b1, 8'h01, 16'h3201, 1'b0, 16'h3201);
    check_lock(50);

    // a ring reset alone while running at mult 50
    repeat (4) @(posedge ring_clk);
    #(3333.0);
    ring_rst_n = 1'b0;
    #(1.0);
    if (pll_enable !== 1'b0) begin
      fail("PLL enable pin still high after the ring reset was asserted");
    end
    repeat (3) @(posedge ring_clk);
    if (pll_mult !== 6'd44 || pll_lock || !core_rst) begin
      fail("ring reset left the PLL running or mult at its old value");
    end
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    expect_access(1'b0, 8'h01, 16'h0, 1'b0, 16'h2C00);

    if (mult_changes < 7) begin
      fail($sformatf("only %0d changes of mult seen at the PLL pins", mult_changes));
    end
    $display("clocks: %0d changes of mult at the PLL pins", mult_changes);
    $display("clocks: %0d core reset releases", releases);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(200000000.0);
    $error("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
