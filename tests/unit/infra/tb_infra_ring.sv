// Ring node and registers against a cycle model of the ring protocol and register map
module tb_infra_ring;

  timeunit 1ps;
  timeprecision 1fs;

  import frc_pkg::*;

  localparam logic [3:0] NODE = 4'h3;

  int   seed;
  int   errors = 0;
  int   checked_words = 0;
  int   responses = 0;
  int   error_responses = 0;
  int   malformed_here = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $realtime, message);
    errors++;
  endtask

  // clocks and resets
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_rst;

  // core_clk stops low while core_clock_on is low, as behind the PLL clock gate
  bit core_clock_on = 1'b1;

  always #(5000.0) ring_clk = ~ring_clk;
  always #(420.875) core_clk = core_clock_on ? ~core_clk : 1'b0;

  frc_reset_sync #(
    .STAGES (2)
  ) u_ring_reset_sync (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst    (ring_rst)
  );

  // design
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
  logic        test_mode = 1'b0;
  logic        pll_lock = 1'b0;
  logic        core_rst = 1'b1;
  logic        evt_tile_done = 1'b0;
  logic        evt_flagged = 1'b0;
  logic        evt_restart = 1'b0;
  logic        pll_enable;
  logic [5:0]  pll_mult;
  logic [3:0]  cfg_peak_ratio;
  logic [1:0]  cfg_agree_tol;
  logic [3:0]  cfg_blend_shift;
  logic [14:0] cfg_peak_floor;

  frc_ring_node #(
    .RING_NODE (NODE)
  ) u_node (
    .clk            (ring_clk),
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
    .clk             (ring_clk),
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
    .evt_tile_done   (evt_tile_done),
    .evt_flagged     (evt_flagged),
    .evt_restart     (evt_restart),
    .pll_enable      (pll_enable),
    .pll_mult        (pll_mult),
    .cfg_peak_ratio  (cfg_peak_ratio),
    .cfg_agree_tol   (cfg_agree_tol),
    .cfg_blend_shift (cfg_blend_shift),
    .cfg_peak_floor  (cfg_peak_floor)
  );

  // register model
  logic        m_enable;
  logic        m_enable_armed = 1'b0;
  logic [5:0]  m_mult;
  logic [3:0]  m_peak_ratio;
  logic [1:0]  m_agree_tol;
  logic [3:0]  m_blend_shift;
  logic [14:0] m_peak_floor;
  logic [15:0] m_ring_errors;
  logic [15:0] m_events [3];
  logic [1:0]  m_status;

  task automatic model_reset();
    m_enable = 1'b0;
    m_mult = 6'd44;
    m_peak_ratio = 4'd10;
    m_agree_tol = 2'd1;
    m_blend_shift = 4'd8;
    m_peak_floor = '0;
    m_ring_errors = '0;
    for (int e = 0; e < 3; e++) begin
      m_events[e] = '0;
    end
  endtask

  function automatic logic [15:0] model_value(input logic [7:0] address);
    case (address)
      8'h00: return 16'hF2C7;
      8'h01: return {2'b00, m_mult, 7'b0, m_enable};
      8'h02: return {14'b0, m_status};
      8'h03: return {12'b0, m_peak_ratio};
      8'h04: return {14'b0, m_agree_tol};
      8'h05: return {12'b0, m_blend_shift};
      8'h06: return {1'b0, m_peak_floor};
      8'h08: return m_events[0];
      8'h09: return m_events[1];
      8'h0A: return m_events[2];
      8'h0B: return m_ring_errors;
      default: return 16'h0000;
    endcase
  endfunction

  // one access; returns the error flag and leaves the model as after the access
  function automatic logic model_access(input logic write, input logic [7:0] address, input logic [15:0] data);
    logic known;
    logic writable;
    logic error;
    known    = (address <= 8'h06) || (address >= 8'h08 && address <= 8'h0B);
    writable = (address == 8'h01) || (address >= 8'h03 && address <= 8'h06);
    error    = !known || (write && !writable) || (write && address == 8'h01 && m_enable && data[13:8] != m_mult);
    if (write && !error) begin
      case (address)
        8'h01: begin
          m_enable = data[0];
          m_mult = data[13:8];
        end
        8'h03: m_peak_ratio = data[3:0];
        8'h04: m_agree_tol = data[1:0];
        8'h05: m_blend_shift = data[3:0];
        8'h06: m_peak_floor = data[14:0];
        default: ;
      endcase
    end
    if (error) begin
      m_ring_errors++;
    end
    return error;
  endfunction

  // cycle model of the node: the output for the word taken at one edge is decided at the
  // next edge, when it is known whether a data word follows a header
  logic        p_valid = 1'b0;
  logic        p_header = 1'b0;
  logic [15:0] p_word = '0;
  logic        p_answer = 1'b0;
  logic [7:0]  p_answer_address;
  logic        e_check = 1'b0;
  logic        e_valid = 1'b0;
  logic [15:0] e_data = '0;

  always @(posedge ring_clk) begin
    logic        in_valid;
    logic [15:0] in_data;
    logic        error;

    // compare what the design shows now with what was decided at the last edge
    if (e_check) begin
      if (ring_out_valid !== e_valid || (e_valid && ring_out_data !== e_data)) begin
        fail($sformatf("ring_out %b/%h, expected %b/%h", ring_out_valid, ring_out_data, e_valid, e_data));
      end
      checked_words++;
    end

    // the enable pin rises one ring cycle after the bit
    m_enable_armed = m_enable;

    in_valid = ring_in_valid;
    in_data = ring_in_data;
    if (ring_rst !== 1'b0) begin
      model_reset();
      e_valid = 1'b0;
      e_check = (ring_rst === 1'b1);
      p_valid = 1'b0;
      p_header = 1'b0;
      p_answer = 1'b0;
    end else begin
      e_check = 1'b1;
      if (p_valid && p_header && !p_word[10] && p_word[15:12] == NODE) begin
        if (in_valid) begin
          error = model_access(p_word[11], p_word[7:0], in_data);
          e_valid = 1'b1;
          e_data = p_word;
          e_data[10] = 1'b1;
          e_data[9] = error;
          p_answer = 1'b1;
          p_answer_address = p_word[7:0];
          responses++;
          error_responses += error;
        end else begin
          e_valid = 1'b0;
          m_ring_errors++;
          malformed_here++;
        end
      end else if (p_answer) begin
        e_valid = 1'b1;
        e_data = model_value(p_answer_address);
        p_answer = 1'b0;
      end else begin
        e_valid = p_valid;
        e_data = p_word;
      end
      p_header = in_valid && !(p_valid && p_header);
      p_valid = in_valid;
      p_word = in_data;
    end
  end

  // static outputs follow the model
  always @(negedge ring_clk) begin
    if (!ring_rst) begin
      if (pll_enable !== (m_enable & m_enable_armed & ~test_mode) || pll_mult !== m_mult) begin
        fail($sformatf("PLL pins %b/%0d, expected %b/%0d", pll_enable, pll_mult, m_enable & m_enable_armed & ~test_mode,
                       m_mult));
      end
      if (cfg_peak_ratio !== m_peak_ratio || cfg_agree_tol !== m_agree_tol || cfg_blend_shift !== m_blend_shift ||
          cfg_peak_floor !== m_peak_floor) begin
        fail("configuration outputs differ from the registers");
      end
    end
  end

  // stimulus
  // Inputs change on falling edges. One of the simulators runs a non-blocking assignment in an
  // initial block as a blocking one, which would race the design's own edge.
  task automatic send(input logic valid, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
    @(posedge ring_clk);
  endtask

  function automatic logic [15:0] header(input logic [3:0] node, input logic write, input logic [7:0] address);
    return {node, write, 1'b0, 1'b0, 1'b0, address};
  endfunction

  task automatic request(input logic write, input logic [7:0] address, input logic [15:0] data);
    send(1'b1, header(NODE, write, address));
    send(1'b1, data);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) send(1'b0, 16'($urandom));
  endtask

  function automatic logic [7:0] random_address();
    case ($urandom % 9)
      0: return 8'h01;
      1: return 8'h03;
      2: return 8'h04;
      3: return 8'h05;
      4: return 8'($urandom % 14);
      5: return 8'h0B;
      6: return 8'($urandom);
      7: return 8'h06;
      default: return 8'($urandom % 6);
    endcase
  endfunction

  task automatic random_traffic(input int words);
    int sent = 0;
    while (sent < words) begin
      int pairs;
      pairs = 1 + $urandom % 3;
      for (int i = 0; i < pairs; i++) begin
        logic [3:0]  node;
        logic [15:0] head;
        node = ($urandom % 3 == 0) ? 4'($urandom) : NODE;
        head = header(node, 1'($urandom), random_address());
        head[10] = ($urandom % 6 == 0);
        head[9] = ($urandom % 8 == 0);
        head[8] = ($urandom % 10 == 0);
        send(1'b1, head);
        if ($urandom % 12 == 0 && i == pairs - 1) begin
          sent += 1;
        end else begin
          logic [15:0] data;
          data = 16'($urandom);
          if (head[7:0] == 8'h01 && $urandom % 2 == 0) begin
            data[13:8] = m_mult;
          end
          send(1'b1, data);
          sent += 2;
        end
      end
      idle($urandom % 3 == 0 ? 0 : 1 + $urandom % 3);
    end
  endtask

  // core events, at least four core cycles apart
  task automatic events(input int tiles, input int flags, input int restarts);
    int left [3];
    left[0] = tiles;
    left[1] = flags;
    left[2] = restarts;
    while (left[0] + left[1] + left[2] > 0) begin
      @(negedge core_clk);
      for (int e = 0; e < 3; e++) begin
        if (left[e] > 0 && $urandom % 2 == 0) begin
          case (e)
            0: evt_tile_done = 1'b1;
            1: evt_flagged = 1'b1;
            default: evt_restart = 1'b1;
          endcase
          left[e]--;
          m_events[e]++;
        end
      end
      @(negedge core_clk);
      evt_tile_done = 1'b0;
      evt_flagged = 1'b0;
      evt_restart = 1'b0;
      repeat (2 + $urandom % 30) @(posedge core_clk);
    end
    repeat (40) @(posedge core_clk);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] value);
    if (model_value(address) !== value) begin
      fail($sformatf("model holds %h at %h, expected %h", model_value(address), address, value));
    end
    request(1'b0, address, 16'h0);
    idle(3);
  endtask

  // one event of each kind, taken at the core edge on which the task returns
  task automatic event_of_each();
    @(negedge core_clk);
    evt_tile_done = 1'b1;
    evt_flagged = 1'b1;
    evt_restart = 1'b1;
    for (int e = 0; e < 3; e++) begin
      m_events[e]++;
    end
    @(posedge core_clk);
    fork
      begin
        @(negedge core_clk);
        evt_tile_done = 1'b0;
        evt_flagged = 1'b0;
        evt_restart = 1'b0;
      end
    join_none
  endtask

  // the three counters read through the ring, with a line naming the case if one differs
  task automatic check_counts(input string case_name);
    int errors_before;
    errors_before = errors;
    idle(2);
    expect_read(8'h08, m_events[0]);
    expect_read(8'h09, m_events[1]);
    expect_read(8'h0A, m_events[2]);
    idle(2);
    if (errors > errors_before) begin
      fail($sformatf("counters lost an event %s", case_name));
    end
  endtask

  // Each case starts from a ring reset, so that a lost event shows only in its own case.
  task automatic counts_from_zero();
    ring_rst_n = 1'b0;
    idle(3);
    ring_rst_n = 1'b1;
    @(negedge ring_rst);
    idle(8);
  endtask

  // The core reset follows the core_rst_n pin at once and ends 8 core edges after it.
  task automatic core_reset_pulse(input realtime pin_low);
    core_rst = 1'b1;
    #(pin_low);
    repeat (8) @(posedge core_clk);
    core_rst = 1'b0;
  endtask

  // A PLL stop holds the core at once and stops its clock, and relock releases the core 8 core
  // edges after the clock runs again.
  task automatic pll_stop();
    core_rst = 1'b1;
    core_clock_on = 1'b0;
  endtask

  task automatic pll_relock();
    core_clock_on = 1'b1;
    repeat (8) @(posedge core_clk);
    core_rst = 1'b0;
  endtask

  initial begin
    $timeformat(-12, 1, " ps", 0);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_reset();
    m_status = 2'b00;

    // defaults, read while the status inputs are static
    repeat (3) @(posedge ring_clk);
    #(1234.0);
    ring_rst_n = 1'b1;
    @(negedge ring_rst);
    request(1'b0, 8'h00, 16'h0);
    idle(2);
    expect_read(8'h01, 16'h2C00);
    expect_read(8'h03, 16'd10);
    expect_read(8'h04, 16'd1);
    expect_read(8'h05, 16'd8);
    expect_read(8'h06, 16'h0000);
    expect_read(8'h02, 16'h0000);
    for (int a = 8; a < 12; a++) begin
      expect_read(8'(a), 16'h0000);
    end

    // status inputs
    pll_lock = 1'b1;
    core_rst = 1'b0;
    m_status = 2'b11;
    idle(4);
    expect_read(8'h02, 16'h0003);

    // masking, read-only and unknown addresses
    request(1'b1, 8'h03, 16'hFFFF);
    request(1'b1, 8'h04, 16'hFFFE);
    request(1'b1, 8'h05, 16'h1234);
    request(1'b1, 8'h06, 16'hFFFF);
    request(1'b1, 8'h00, 16'h5555);
    request(1'b1, 8'h08, 16'h5555);
    request(1'b0, 8'h0D, 16'h0000);
    request(1'b1, 8'h80, 16'hFFFF);
    idle(3);
    expect_read(8'h06, 16'h7FFF);

    // PLL control: mult changes are refused while enabled
    request(1'b1, 8'h01, 16'h2C01);
    request(1'b1, 8'h01, 16'h2001);
    request(1'b1, 8'h01, 16'h2000);
    request(1'b1, 8'h01, 16'h2C00);
    request(1'b1, 8'h01, 16'h2000);
    request(1'b1, 8'h01, 16'hE001);
    idle(2);
    test_mode = 1'b1;
    idle(2);
    test_mode = 1'b0;
    request(1'b1, 8'h01, 16'h2C00);
    idle(3);

    // malformed requests and foreign packets
    send(1'b1, header(NODE, 1'b0, 8'h00));
    idle(1);
    send(1'b1, header(4'h5, 1'b1, 8'h01));
    idle(2);
    send(1'b1, header(4'h5, 1'b1, 8'h01));
    send(1'b1, 16'hBEEF);
    send(1'b1, {4'h3, 1'b0, 1'b1, 1'b0, 1'b0, 8'h01});
    send(1'b1, 16'hCAFE);
    send(1'b1, header(NODE, 1'b0, 8'h0B));
    send(1'b1, 16'h0000);
    send(1'b1, header(NODE, 1'b1, 8'h03));
    idle(3);
    expect_read(8'h0B, m_ring_errors);

    // random traffic
    random_traffic(4000);
    idle(4);

    // counters, with a ring reset between two rounds
    events(37, 11, 5);

    // a short core reset clears the core-side counts but not the totals
    #(2100.0);
    core_rst = 1'b1;
    #(6700.0);
    core_rst = 1'b0;
    idle(6);
    events(5, 6, 7);
    m_status = 2'b11;
    expect_read(8'h02, 16'h0003);
    expect_read(8'h08, m_events[0]);
    expect_read(8'h09, m_events[1]);
    expect_read(8'h0A, m_events[2]);
    ring_rst_n = 1'b0;
    idle(3);
    ring_rst_n = 1'b1;
    @(negedge ring_rst);
    request(1'b0, 8'h08, 16'h0);
    idle(2);
    events(9, 21, 3);
    expect_read(8'h08, m_events[0]);
    expect_read(8'h09, m_events[1]);
    expect_read(8'h0A, m_events[2]);

    // An event k core cycles before a core reset of 20 ns is counted, for k from 0 to 40 (34 ns,
    // longer than a count takes to cross).
    for (int k = 0; k <= 40; k++) begin
      counts_from_zero();
      event_of_each();
      repeat (k) @(posedge core_clk);
      #(100.0);
      core_reset_pulse(20000.0);
      check_counts($sformatf("%0d core cycles before a core reset", k));
    end

    // The same before a PLL stop, read while the core clock is stopped and again after relock.
    for (int k = 0; k <= 40; k += 2) begin
      counts_from_zero();
      event_of_each();
      repeat (k) @(posedge core_clk);
      #(100.0);
      pll_stop();
      idle(4);
      check_counts($sformatf("%0d core cycles before a PLL stop, read with the clock stopped", k));
      pll_relock();
      check_counts($sformatf("%0d core cycles before a PLL stop, read after relock", k));
    end

    // Events just after a ring reset, with the core clock running as in bypass. The counts
    // restart from 0 and take every event from the third core edge after the release on.
    for (int k = 2; k <= 40; k += 2) begin
      ring_rst_n = 1'b0;
      idle(3);
      ring_rst_n = 1'b1;
      @(negedge ring_rst);
      repeat (k) @(posedge core_clk);
      event_of_each();
      idle(6);
      check_counts($sformatf("taken on the core edge %0d after a ring reset", k + 1));
    end

    // more traffic across a ring reset
    random_traffic(500);
    ring_rst_n = 1'b0;
    random_traffic(40);
    ring_rst_n = 1'b1;
    random_traffic(2000);
    idle(4);

    if (responses < 1000 || error_responses < 100 || malformed_here < 10) begin
      fail($sformatf("too few cases: %0d responses, %0d errors, %0d malformed", responses, error_responses, malformed_here));
    end
    $display("ring: %0d words checked, %0d responses, %0d error responses, %0d malformed requests",
             checked_words, responses, error_responses, malformed_here);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(500000000.0);
    $error("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
