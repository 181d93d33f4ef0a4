// Scan shift through every chain of the stitched netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime TEST_PERIOD = 10.0;

  // Chain lengths and the register probes come from the chain list, the memory clock pins from
  // the netlist's macros.
  `include "scan_chains.svh"
  `include "memory_clocks.svh"

  // The first pass shifts hashed bits. Each further pass leaves one bit of its position in
  // every register, so the passes together tell each register's place in its chain.
  localparam int SHIFT_CYCLES = LONGEST + 64;
  localparam int PASSES = 1 + $clog2(LONGEST);
  localparam int REPORT_LIMIT = 10;

  // ports
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [127:0] lsi_tdata = '0;
  logic         lsi_tvalid = 1'b0;
  logic         lsi_tready;
  logic         lsi_tlast = 1'b0;
  logic [3:0]   lsi_tuser = '0;
  logic [63:0]  spo_tdata;
  logic         spo_tvalid;
  logic         spo_tready = 1'b0;
  logic         spo_tlast;
  logic [27:0]  cand_data = '0;
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [39:0]  vec_data;
  logic         vec_valid;
  logic         vec_ready = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         core_rst_n = 1'b0;
  logic         ref_clk = 1'b0;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b1;
  logic         test_se = 1'b1;
  logic [7:0]   test_si;
  logic [7:0]   test_so;

  matapedia_frc dut (.*);

  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  function automatic logic hashed_bit(int pass, int chain, int cycle);
    logic [31:0] mix;
    mix = (32'(cycle) * 32'h9E3779B1) ^ (32'(chain + 1) * 32'h85EBCA77)
        ^ (32'(pass) * 32'hC2B2AE35);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    return mix[3];
  endfunction

  // Value of the register `position` places down the chain once a pass is over
  function automatic logic resting_value(int pass, int chain, int position);
    if (pass == 0) begin
      return hashed_bit(pass, chain, SHIFT_CYCLES - 1 - position) ^ logic'((position + 1) % 2);
    end
    return logic'((position >> (pass - 1)) & 1);
  endfunction

  // Bit that a chain takes in at a shift cycle. Every scan register hands on its QN, so a bit
  // is inverted once for each register it passes.
  function automatic logic stream_bit(int pass, int chain, int cycle);
    int position;
    position = SHIFT_CYCLES - 1 - cycle;
    if (pass > 0 && position < CHAIN_LENGTH[chain]) begin
      return resting_value(pass, chain, position) ^ logic'((position + 1) % 2);
    end
    return hashed_bit(pass, chain, cycle);
  endfunction

  int errors;
  int compared;
  int enable_samples;
  int enable_high;
  int memory_clock_edges [MEMORY_CLOCK_COUNT];
  int memory_clock_high [MEMORY_CLOCK_COUNT];
  logic shifting = 1'b0;

  // Reports the first few errors of each kind
  typedef enum int {PLL_ENABLE, MEMORY_CLOCK, CHAIN_OUTPUT, REGISTER_STATE} error_kind_t;
  int kind_errors [error_kind_t];

  task automatic report(error_kind_t kind, string message);
    errors++;
    kind_errors[kind]++;
    if (kind_errors[kind] <= REPORT_LIMIT) begin
      $display("SCAN ERROR %s", message);
    end
  endtask

  // PLL enable during the shift
  always @(posedge dut.u_pll.enable) begin
    if (shifting) begin
      report(PLL_ENABLE, $sformatf("u_pll/enable rose at %0.1f ns", $realtime));
    end
  end

  always @(test_clk) begin
    if (shifting) begin
      enable_samples++;
      if (dut.u_pll.enable !== 1'b0) begin
        enable_high++;
        report(PLL_ENABLE,
               $sformatf("u_pll/enable is %b at %0.1f ns", dut.u_pll.enable, $realtime));
      end
      for (int index = 0; index < MEMORY_CLOCK_COUNT; index++) begin
        if (memory_clock[index] !== 1'b0) begin
          memory_clock_high[index]++;
          report(MEMORY_CLOCK, $sformatf("%s is %b at %0.1f ns", MEMORY_CLOCK_NAME[index],
                                         memory_clock[index], $realtime));
        end
      end
    end
  end

  // Memory clock pins during the shift
  for (genvar index = 0; index < MEMORY_CLOCK_COUNT; index++) begin : g_memory_clock
    always @(memory_clock[index]) begin
      if (shifting) begin
        memory_clock_edges[index]++;
        report(MEMORY_CLOCK, $sformatf("%s went to %b at %0.1f ns", MEMORY_CLOCK_NAME[index],
                                       memory_clock[index], $realtime));
      end
    end
  end

  task automatic report_memory_clocks();
    int edges;
    int high;
    edges = 0;
    high = 0;
    for (int index = 0; index < MEMORY_CLOCK_COUNT; index++) begin
      edges += memory_clock_edges[index];
      high += memory_clock_high[index];
      if (memory_clock_edges[index] > 0 || memory_clock_high[index] > 0) begin
        $display("SCAN memory clock %s: %0d edges, %0d samples not low", MEMORY_CLOCK_NAME[index],
                 memory_clock_edges[index], memory_clock_high[index]);
      end
    end
    $display("SCAN %0d memory clock pins watched on %0d test_clk edges: %0d edges, %0d samples not low",
             MEMORY_CLOCK_COUNT, enable_samples, edges, high);
  endtask

  // test_so after shift edge `cycle`: the bit taken in length - 1 edges earlier
  task automatic check_outputs(int pass, int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      logic expected;
      length = CHAIN_LENGTH[chain];
      if (cycle >= length - 1) begin
        expected = stream_bit(pass, chain, cycle - length + 1) ^ logic'(length % 2);
        compared++;
        if (test_so[chain] !== expected) begin
          report(CHAIN_OUTPUT,
                 $sformatf("chain %0d: test_so is %b after shift edge %0d of pass %0d, expected %b",
                           chain, test_so[chain], cycle, pass, expected));
        end
      end
    end
  endtask

  // Every register against its place in the chain list
  task automatic check_registers(int pass);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int index = 0; index < CHAIN_LENGTH[chain]; index++) begin
        logic expected;
        expected = resting_value(pass, chain, index);
        compared++;
        if (chain_state[chain][index] !== expected) begin
          report(REGISTER_STATE,
                 $sformatf("chain %0d: register %0d holds %b after pass %0d, expected %b",
                           chain, index, chain_state[chain][index], pass, expected));
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    compared = 0;
    enable_samples = 0;
    enable_high = 0;
    for (int index = 0; index < MEMORY_CLOCK_COUNT; index++) begin
      memory_clock_edges[index] = 0;
      memory_clock_high[index] = 0;
    end
    test_si = '0;
    #1;
    $display("SCAN shifting %0d chains, longest %0d, %0d passes of %0d cycles, resets released in pass 1",
             CHAIN_COUNT, LONGEST, PASSES, SHIFT_CYCLES);
    shifting = 1'b1;
    for (int pass = 0; pass < PASSES; pass++) begin
      // Held resets keep many memory enables low, so one pass shifts with them released. Only one,
      // because the logic behind the released resets slows the simulation.
      {core_rst_n, fab_rst_n, ring_rst_n} = {3{logic'(pass == 1)}};
      for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
        if (cycle > 0) begin
          check_outputs(pass, cycle - 1);
        end
        if (cycle < SHIFT_CYCLES) begin
          for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            test_si[chain] = stream_bit(pass, chain, cycle);
          end
          @(negedge test_clk);
        end
      end
      check_registers(pass);
    end

    $display("SCAN u_pll/enable sampled on %0d test_clk edges during the shift, %0d times not low",
             enable_samples, enable_high);
    report_memory_clocks();
    if (errors == 0 && compared > 0 && enable_samples > 0 && MEMORY_CLOCK_COUNT > 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits compared", CHAIN_COUNT, compared);
      $finish;
    end else begin
      $fatal(1, "SCAN SHIFT FAIL: %0d errors, %0d bits compared", errors, compared);
    end
  end

endmodule
