// Port FIFOs behind the clock and reset block, under random traffic and repeated resets
//
// The fabric and core sides are driven as the fabric and the core pipeline would drive them.
// Each port is checked against a scoreboard whose words carry the flush they belong to, so
// that words dropped by a flush are told apart from lost or repeated ones.
module tb_infra_fifos;

  timeunit 1ps;
  timeprecision 1fs;

  import frc_pkg::*;

  localparam realtime PLL_HALF  = 420.875;
  localparam realtime FAB_HALF  = 500.0;
  localparam realtime RING_HALF = 5000.0;

  // run settings
  string   reset_kind;
  string   power_kind;
  int      seed;
  int      errors;
  int      reset_events;

  // clocks
  logic pll_clk  = 1'b0;
  logic fab_clk  = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;
  logic pll_running = 1'b1;
  realtime pll_half = PLL_HALF;

  always begin
    #(pll_half);
    pll_clk = pll_running ? ~pll_clk : 1'b0;
  end

  initial begin
    #(137.0);
    forever begin
      #(FAB_HALF);
      fab_clk = ~fab_clk;
    end
  end

  always #(RING_HALF) ring_clk = ~ring_clk;
  always #(RING_HALF) test_clk = ~test_clk;

  // pins and core-side stimulus
  logic core_rst_n  = 1'b1;
  logic fab_rst_n   = 1'b1;
  logic ring_rst_n  = 1'b1;
  logic pll_lock    = 1'b1;
  logic pll_enable  = 1'b1;
  logic test_mode   = 1'b0;
  logic test_se     = 1'b0;
  logic restart_req = 1'b0;

  logic       core_clk;
  logic       fab_clk_root;
  logic       ring_clk_root;
  logic       core_rst;
  logic       pipe_rst;
  logic       fifo_core_request;
  logic       fab_rst;
  logic       fab_reset_request;
  logic       fifo_fab_request;
  logic       ring_rst;
  logic [3:0] fifo_core_halt;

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
    .restart_req       (restart_req),
    .fifo_core_halt    (fifo_core_halt),
    .core_rst          (core_rst),
    .pipe_rst          (pipe_rst),
    .fifo_core_request (fifo_core_request),
    .fab_rst           (fab_rst),
    .fab_reset_request (fab_reset_request),
    .fifo_fab_request  (fifo_fab_request),
    .ring_rst          (ring_rst)
  );

  // lsi
  logic [127:0] lsi_tdata = '0;
  logic         lsi_tvalid = 1'b0;
  logic         lsi_tlast = 1'b0;
  logic [3:0]   lsi_tuser = '0;
  logic         lsi_tready;
  logic [127:0] lsi_word;
  logic         lsi_word_valid;
  logic         lsi_word_pop;
  logic         lsi_admit = 1'b0;

  frc_lsi_fifo u_lsi (
    .test_se        (test_se),
    .fab_clk        (fab_clk_root),
    .fab_rst        (fab_rst),
    .fab_request    (fifo_fab_request),
    .lsi_tdata      (lsi_tdata),
    .lsi_tvalid     (lsi_tvalid),
    .lsi_tlast      (lsi_tlast),
    .lsi_tuser      (lsi_tuser),
    .lsi_tready     (lsi_tready),
    .core_clk       (core_clk),
    .core_request   (fifo_core_request),
    .core_halt      (fifo_core_halt[0]),
    .lsi_word       (lsi_word),
    .lsi_word_valid (lsi_word_valid),
    .lsi_word_pop   (lsi_word_pop),
    .lsi_admit      (lsi_admit)
  );

  // cand
  logic [27:0] cand_data = '0;
  logic        cand_valid = 1'b0;
  logic        cand_ready;
  logic [27:0] cand_word;
  logic        cand_word_valid;
  logic        cand_word_pop;

  frc_cand_fifo u_cand (
    .test_se         (test_se),
    .fab_clk         (fab_clk_root),
    .fab_rst         (fab_rst),
    .fab_request     (fifo_fab_request),
    .cand_data       (cand_data),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .core_clk        (core_clk),
    .core_request    (fifo_core_request),
    .core_halt       (fifo_core_halt[1]),
    .cand_word       (cand_word),
    .cand_word_valid (cand_word_valid),
    .cand_word_pop   (cand_word_pop)
  );

  // spo
  logic [63:0] spo_tdata;
  logic        spo_tvalid;
  logic        spo_tready = 1'b0;
  logic        spo_tlast;
  logic [63:0] spo_word = '0;
  logic        spo_push = 1'b0;
  logic        spo_almost_full;

  frc_spo_fifo u_spo (
    .test_se         (test_se),
    .fab_clk         (fab_clk_root),
    .fab_rst         (fab_rst),
    .fab_reset_request (fab_reset_request),
    .fab_request     (fifo_fab_request),
    .spo_tdata       (spo_tdata),
    .spo_tvalid      (spo_tvalid),
    .spo_tready      (spo_tready),
    .spo_tlast       (spo_tlast),
    .core_clk        (core_clk),
    .core_request    (fifo_core_request),
    .core_halt       (fifo_core_halt[2]),
    .spo_word        (spo_word),
    .spo_push        (spo_push),
    .spo_almost_full (spo_almost_full)
  );

  // vec
  logic [39:0] vec_data;
  logic        vec_valid;
  logic        vec_ready = 1'b0;
  logic [39:0] vec_word = '0;
  logic        vec_push;
  logic        vec_full;

  frc_vec_fifo u_vec (
    .test_se      (test_se),
    .fab_clk      (fab_clk_root),
    .fab_rst      (fab_rst),
    .fab_reset_request (fab_reset_request),
    .fab_request  (fifo_fab_request),
    .vec_data     (vec_data),
    .vec_valid    (vec_valid),
    .vec_ready    (vec_ready),
    .core_clk     (core_clk),
    .core_request (fifo_core_request),
    .core_halt    (fifo_core_halt[3]),
    .vec_word     (vec_word),
    .vec_push     (vec_push),
    .vec_full     (vec_full)
  );

  // flush epochs: the fabric side counts entries into HALT, the core side rising clears
  localparam int LSI  = 0;
  localparam int CAND = 1;
  localparam int SPO  = 2;
  localparam int VEC  = 3;

  logic [3:0] fab_halt_now;
  logic [3:0] fab_run_now;
  logic [3:0] fab_clear_now;
  logic [3:0] core_run_now;
  logic [3:0] core_clear_now;

  assign fab_halt_now   = {u_vec.u_fifo.flush_state == 3'b100, u_spo.u_fifo.flush_state == 3'b100,
                           u_cand.u_fifo.flush_state == 3'b100, u_lsi.u_fifo.flush_state == 3'b100};
  assign fab_run_now    = {u_vec.u_fifo.fab_run, u_spo.u_fifo.fab_run, u_cand.u_fifo.fab_run, u_lsi.u_fifo.fab_run};
  assign fab_clear_now  = {u_vec.u_fifo.fab_clear, u_spo.u_fifo.fab_clear, u_cand.u_fifo.fab_clear, u_lsi.u_fifo.fab_clear};
  assign core_run_now   = {u_vec.u_fifo.core_run, u_spo.u_fifo.core_run, u_cand.u_fifo.core_run, u_lsi.u_fifo.core_run};
  assign core_clear_now = {u_vec.u_fifo.core_clear, u_spo.u_fifo.core_clear, u_cand.u_fifo.core_clear, u_lsi.u_fifo.core_clear};

  int   fab_epoch [4];
  int   core_epoch [4];
  logic [3:0] fab_halt_last  = '0;
  logic [3:0] core_clear_last = '0;


  // raw reset events and the stop window of each port
  logic raw_held;
  int   edges_since_raw;
  int   edge_limit;
  bit   stop_active [4];
  bit   cleared_since_raw [4];
  int   first_after_release [4];
  int   released_transfers [4];

  assign raw_held = !core_rst_n || !fab_rst_n || !pll_lock || !pll_enable;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $realtime, message);
    errors++;
  endtask

  task automatic raw_event(input int limit);
    edges_since_raw = 0;
    edge_limit = limit;
    reset_events++;
    for (int p = 0; p < 4; p++) begin
      stop_active[p] = 1'b1;
      cleared_since_raw[p] = 1'b0;
    end
  endtask

  always @(negedge core_rst_n or negedge fab_rst_n or negedge pll_enable) begin
    if ($realtime > 0) begin
      raw_event(4);
    end
  end

  // a restart reaches the fabric side a core cycle later than a raw reset does
  always @(posedge restart_req) begin
    raw_event(4 + int'($ceil(pll_half / FAB_HALF)));
  end

  task automatic port_handshake(input int p, input string name);
    if (fab_rst || !fab_run_now[p]) begin
      fail($sformatf("%s: transfer while the fabric side is not running", name));
    end
    if (stop_active[p] && (edges_since_raw >= edge_limit || cleared_since_raw[p])) begin
      fail($sformatf("%s: transfer %0d fabric edges after a reset request", name, edges_since_raw));
    end
  endtask

  // lsi source: short tiles, valid held until taken
  typedef struct {
    logic [127:0] word;
    int           epoch;
  } lsi_entry_t;

  lsi_entry_t lsi_queue[$];
  int  lsi_beats_left = 0;
  int  lsi_taken = 0;
  int  lsi_popped = 0;
  int  lsi_firsts [int];
  int  lsi_admits [int];
  bit  lsi_first_beat = 1'b1;
  bit  sources_on = 1'b0;
  bit  judging = 1'b0;
  bit  hold_valid = 1'b0;

  function automatic logic [127:0] lsi_pack(input logic [127:0] data, input logic last, input logic [3:0] user);
    logic [127:0] word;
    word = data;
    word[127] = 1'b0;
    word[LSI_TLAST_BIT] = last;
    word[LSI_TUSER_LSB +: 4] = user;
    return word;
  endfunction

  task automatic lsi_next_beat();
    if (lsi_beats_left == 0) begin
      lsi_beats_left = 1 + ($urandom % 8);
    end
    lsi_tdata <= {$urandom, $urandom, $urandom, $urandom};
    lsi_tuser <= 4'($urandom);
    lsi_tlast <= (lsi_beats_left == 1);
    lsi_beats_left--;
  endtask

  // cand source
  typedef struct {
    logic [27:0] word;
    int          epoch;
  } cand_entry_t;

  cand_entry_t cand_queue[$];
  int cand_taken = 0;
  int cand_popped = 0;

  // spo sink and vec sink state
  typedef struct {
    logic [63:0] word;
    int          epoch;
  } spo_entry_t;

  typedef struct {
    logic [39:0] word;
    int          epoch;
  } vec_entry_t;

  spo_entry_t spo_queue[$];
  vec_entry_t vec_queue[$];
  int  spo_beat = 0;
  bit  spo_padding = 1'b0;
  int  spo_packets = 0;
  int  spo_padded_packets = 0;
  int  spo_received = 0;
  int  vec_received = 0;
  logic        spo_wait = 1'b0;
  logic [63:0] spo_held;
  logic        vec_wait = 1'b0;
  logic [39:0] vec_held;

  // fabric side
  always @(posedge fab_clk_root) begin
    edges_since_raw++;

    // first ready cycle after a release, with or without a beat waiting
    if (first_after_release[LSI] == 1 && lsi_tready && !lsi_tvalid) begin
      first_after_release[LSI] = 2;
    end
    if (first_after_release[CAND] == 1 && cand_ready && !cand_valid) begin
      first_after_release[CAND] = 2;
    end

    // lsi handshake and source
    if (lsi_tvalid && lsi_tready) begin
      port_handshake(LSI, "lsi");
      if (first_after_release[LSI] == 1) begin
        first_after_release[LSI] = 2;
        released_transfers[LSI]++;
      end
      if (lsi_first_beat) begin
        lsi_firsts[fab_epoch[LSI]] = lsi_firsts[fab_epoch[LSI]] + 1;
        if (lsi_firsts[fab_epoch[LSI]] > lsi_admits[fab_epoch[LSI]]) begin
          fail($sformatf("lsi: tile started without a grant (epoch %0d)", fab_epoch[LSI]));
        end
      end
      lsi_first_beat = lsi_tlast;
      lsi_queue.push_back('{lsi_pack(lsi_tdata, lsi_tlast, lsi_tuser), fab_epoch[LSI]});
      lsi_taken++;
      lsi_tvalid <= 1'b0;
      if (sources_on && (hold_valid || ($urandom % 4 != 0))) begin
        lsi_tvalid <= 1'b1;
        lsi_next_beat();
      end
    end else if (!lsi_tvalid && sources_on && (hold_valid || ($urandom % 4 != 0))) begin
      lsi_tvalid <= 1'b1;
      lsi_next_beat();
    end
    if (fab_clear_now[LSI]) begin
      lsi_first_beat = 1'b1;
    end

    // cand handshake and source
    if (cand_valid && cand_ready) begin
      port_handshake(CAND, "cand");
      if (first_after_release[CAND] == 1) begin
        first_after_release[CAND] = 2;
        released_transfers[CAND]++;
      end
      cand_queue.push_back('{cand_data, fab_epoch[CAND]});
      cand_taken++;
      cand_valid <= 1'b0;
      if (sources_on && (hold_valid || ($urandom % 3 != 0))) begin
        cand_valid <= 1'b1;
        cand_data <= 28'($urandom);
      end
    end else if (!cand_valid && sources_on && (hold_valid || ($urandom % 3 != 0))) begin
      cand_valid <= 1'b1;
      cand_data <= 28'($urandom);
    end

    // valid is never withdrawn except by a fabric reset
    if (judging && spo_wait && !fab_rst && !fab_reset_request && !(spo_tvalid && {spo_tlast, spo_tdata[62:0]} == spo_held)) begin
      fail($sformatf("spo: offered beat withdrawn or changed"));
    end
    if (judging && vec_wait && !fab_rst && !fab_reset_request && (!vec_valid || vec_data != vec_held)) begin
      fail($sformatf("vec: offered record withdrawn or changed"));
    end
    spo_wait = spo_tvalid && !spo_tready;
    spo_held = {spo_tlast, spo_tdata[62:0]};
    vec_wait = vec_valid && !vec_ready;
    vec_held = vec_data;

    // spo sink
    if (spo_tvalid && spo_tready) begin
      spo_received++;
      if (fab_rst) begin
        fail("spo: transfer while the fabric side is in reset");
      end
      if (spo_tdata[63]) begin
        fail($sformatf("spo: bit 63 set on the port"));
      end
      if (spo_tlast != (spo_beat == SPO_BEATS - 1)) begin
        fail($sformatf("spo: tlast %0b on beat %0d", spo_tlast, spo_beat));
      end
      if (spo_tdata == 64'd0) begin
        if (!spo_padding) begin
          spo_padded_packets++;
          if (!stop_active[SPO]) begin
            fail($sformatf("spo: padding beat %0d with no stop request", spo_beat));
          end
        end
        spo_padding = 1'b1;
      end else begin
        if (spo_padding) begin
          fail($sformatf("spo: data beat after padding began"));
        end
        while (spo_queue.size() > 0 && spo_queue[0].epoch < fab_epoch[SPO]) begin
          void'(spo_queue.pop_front());
        end
        if (spo_queue.size() == 0) begin
          fail($sformatf("spo: beat with nothing pushed"));
        end else begin
          if ({spo_tlast, spo_tdata[62:0]} != spo_queue[0].word || spo_queue[0].epoch != fab_epoch[SPO]) begin
            fail($sformatf("spo: beat %0d is %h, expected %h", spo_beat, spo_tdata, spo_queue[0].word));
          end
          if (spo_tdata[8:0] != 9'(spo_beat)) begin
            fail($sformatf("spo: beat %0d carries index %0d", spo_beat, spo_tdata[8:0]));
          end
          void'(spo_queue.pop_front());
        end
      end
      if (spo_tlast) begin
        spo_beat = 0;
        spo_padding = 1'b0;
        spo_packets++;
      end else begin
        spo_beat++;
      end
    end
    if (fab_reset_request || fab_rst) begin
      spo_beat = 0;
      spo_padding = 1'b0;
    end
    spo_tready <= judging && (hold_valid ? ($urandom % 4 == 0) : ($urandom % 5 != 0));

    // vec sink
    if (vec_valid && vec_ready) begin
      vec_received++;
      if (fab_rst) begin
        fail("vec: transfer while the fabric side is in reset");
      end
      while (vec_queue.size() > 0 && vec_queue[0].epoch < fab_epoch[VEC]) begin
        void'(vec_queue.pop_front());
      end
      if (vec_queue.size() == 0 || vec_data != vec_queue[0].word || vec_queue[0].epoch != fab_epoch[VEC]) begin
        fail($sformatf("vec: record %h does not match what was pushed", vec_data));
      end else begin
        void'(vec_queue.pop_front());
      end
    end
    vec_ready <= judging && (hold_valid ? ($urandom % 4 == 0) : ($urandom % 3 != 0));

    // nothing is offered while the logic behind a port is in reset, and no write finds its FIFO full
    if (judging && fab_rst && (spo_tvalid || vec_valid || lsi_tready || cand_ready)) begin
      fail("a port offers a transfer during the fabric reset");
    end
    if (judging && u_lsi.u_fifo.write_enable && u_lsi.u_fifo.write_free == 0) begin
      fail("lsi: write into a full FIFO");
    end
    if (judging && u_cand.u_fifo.write_enable && u_cand.u_fifo.write_free == 0) begin
      fail("cand: write into a full FIFO");
    end

    // end of each stop window: both sides running again after a flush
    for (int p = 0; p < 4; p++) begin
      if (fab_clear_now[p]) begin
        cleared_since_raw[p] = 1'b1;
      end
      if (stop_active[p] && cleared_since_raw[p] && !raw_held && fab_run_now[p] && core_run_now[p]) begin
        stop_active[p] = 1'b0;
        first_after_release[p] = 1;
      end
    end

    for (int p = 0; p < 4; p++) begin
      if (fab_halt_now[p] && !fab_halt_last[p]) begin
        fab_epoch[p] = fab_epoch[p] + 1;
      end
    end
    fab_halt_last = fab_halt_now;
  end

  // core side: input unit, engine and rematch stand-ins
  int   lsi_tiles_done = 0;
  int   lsi_admits_issued = 0;
  int   spo_packet_id = 1;
  int   spo_index = 0;
  int   vec_next = 1;
  int   spo_pushed = 0;
  int   vec_pushed = 0;
  int   first_push_checks = 0;
  logic pipe_rst_last = 1'b1;
  logic vec_offer = 1'b0;
  bit   core_clocked = 1'b0;

  // The blend stage pushes its record in the same cycle in which it sees vec_full low. While the
  // sinks are slow it offers a record every cycle, so that the FIFO fills.
  assign vec_push = vec_offer & ~vec_full;

  // the restart request comes from a core flop, as the input unit's does
  bit restart_wanted = 1'b0;

  always @(posedge core_clk) begin
    restart_req <= restart_wanted;
    restart_wanted = 1'b0;
  end

  always @(posedge core_clk) begin
    lsi_admit <= 1'b0;
    spo_push <= 1'b0;

    // pushes are kept only if the core side was running, and never find the FIFO full
    if (spo_push && core_run_now[SPO]) begin
      spo_queue.push_back('{spo_word, core_epoch[SPO]});
      spo_pushed++;
    end
    if (vec_push && core_run_now[VEC]) begin
      vec_queue.push_back('{vec_word, core_epoch[VEC]});
      vec_pushed++;
    end
    if (u_spo.u_fifo.write_enable && u_spo.u_fifo.write_free == 0) begin
      fail("spo: push into a full FIFO");
    end
    if (u_vec.u_fifo.write_enable && u_vec.u_fifo.write_free == 0) begin
      fail("vec: push into a full FIFO");
    end

    if (lsi_word_valid && lsi_word_pop) begin
      while (lsi_queue.size() > 0 && lsi_queue[0].epoch < core_epoch[LSI]) begin
        void'(lsi_queue.pop_front());
      end
      if (lsi_queue.size() == 0 || lsi_word != lsi_queue[0].word || lsi_queue[0].epoch != core_epoch[LSI]) begin
        fail($sformatf("lsi: word %h does not match what was taken", lsi_word));
      end else begin
        void'(lsi_queue.pop_front());
      end
      lsi_popped++;
      if (lsi_word[LSI_TLAST_BIT]) begin
        lsi_tiles_done++;
      end
    end

    if (cand_word_valid && cand_word_pop) begin
      while (cand_queue.size() > 0 && cand_queue[0].epoch < core_epoch[CAND]) begin
        void'(cand_queue.pop_front());
      end
      if (cand_queue.size() == 0 || cand_word != cand_queue[0].word || cand_queue[0].epoch != core_epoch[CAND]) begin
        fail($sformatf("cand: word %h does not match what was taken", cand_word));
      end else begin
        void'(cand_queue.pop_front());
      end
      cand_popped++;
    end

    // before the first core edge every core flop may hold its power-up value
    if (pipe_rst || !core_clocked) begin
      lsi_tiles_done = 0;
      lsi_admits_issued = 0;
      spo_index = 0;
      spo_packet_id++;
      vec_offer <= 1'b0;
    end else begin
      // the first cycle after a pipeline reset finds room in spo and vec
      if (pipe_rst_last) begin
        first_push_checks++;
        if (spo_almost_full || vec_full) begin
          fail($sformatf("spo or vec full in the first cycle after the pipeline reset"));
        end
      end

      if (lsi_admits_issued - lsi_tiles_done < 2 && ($urandom % 8 == 0)) begin
        lsi_admit <= 1'b1;
        lsi_admits_issued++;
        lsi_admits[core_epoch[LSI]] = lsi_admits[core_epoch[LSI]] + 1;
      end

      if (!spo_almost_full && ($urandom % 4 != 0 || pipe_rst_last)) begin
        spo_push <= 1'b1;
        spo_word <= {spo_index == SPO_BEATS - 1, 31'(spo_packet_id), 23'($urandom), 9'(spo_index)};
        spo_index = (spo_index == SPO_BEATS - 1) ? 0 : spo_index + 1;
        if (spo_index == 0) begin
          spo_packet_id++;
        end
      end

      if (vec_push) begin
        vec_offer <= 1'b0;
      end
      if ((!vec_offer || vec_push) && (hold_valid || $urandom % 6 == 0 || pipe_rst_last)) begin
        vec_offer <= 1'b1;
        vec_word <= 40'(vec_next);
        vec_next++;
      end
    end
    pipe_rst_last = pipe_rst || !core_clocked;
    core_clocked = 1'b1;

    // A clear answers the flush that the fabric side raised on its last entry into HALT, so the
    // core side takes the fabric's epoch. After power-up the two counts of flushes can differ.
    for (int p = 0; p < 4; p++) begin
      if (core_clear_now[p] && !core_clear_last[p]) begin
        core_epoch[p] = fab_epoch[p];
      end
    end
    core_clear_last = core_clear_now;
  end

  logic pop_lsi = 1'b0;
  logic pop_cand = 1'b0;

  assign lsi_word_pop  = lsi_word_valid && pop_lsi;
  assign cand_word_pop = cand_word_valid && pop_cand;

  always @(posedge core_clk) begin
    pop_lsi  <= ($urandom % 4 != 0);
    pop_cand <= ($urandom % 3 != 0);
  end

  // reset scenarios
  task automatic wait_fab(input int count);
    repeat (count) @(posedge fab_clk_root);
  endtask

  task automatic apply_reset();
    realtime offset;
    offset = realtime'($urandom % 1000) + 0.37;
    #(offset);
    case (reset_kind)
      "core": begin
        core_rst_n = 1'b0;
        #(realtime'((reset_events % 3 == 0) ? 150 + $urandom % 700 : 200 + $urandom % 20000));
        core_rst_n = 1'b1;
      end
      "fab": begin
        fab_rst_n = 1'b0;
        #(realtime'((reset_events % 3 == 0) ? 150 + $urandom % 700 : 200 + $urandom % 20000));
        fab_rst_n = 1'b1;
      end
      "restart": begin
        restart_wanted = 1'b1;
        wait (restart_req);
        wait (!restart_req);
      end
      "lock": begin
        pll_enable = 1'b0;
        pll_lock = 1'b0;
        #(realtime'(100 + $urandom % 3000));
        pll_running = 1'b0;
        #(realtime'(5000 + $urandom % 20000));
        pll_enable = 1'b1;
        #(realtime'(2000));
        pll_running = 1'b1;
        #(realtime'(3000 + $urandom % 5000));
        pll_lock = 1'b1;
      end
      default: begin
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("reset=%s", reset_kind)) begin
      reset_kind = "none";
    end
    if (!$value$plusargs("power=%s", power_kind)) begin
      power_kind = "prompt";
    end
    $timeformat(-12, 1, " ps", 0);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    reset_events = 0;
    for (int p = 0; p < 4; p++) begin
      fab_epoch[p] = 0;
      core_epoch[p] = 0;
      stop_active[p] = 1'b0;
      cleared_since_raw[p] = 1'b0;
      first_after_release[p] = 0;
      released_transfers[p] = 0;
    end

    // Power-up. The reset pins fall at time 0 instead of starting low, because the simulator
    // sets an asynchronous flop only on an edge. Every other flop may start at any value, so the
    // ports are driven and judged only once fab_rst has acted.
    fab_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;

    // A late start keeps the PLL off and its clock stopped until long after the resets, as when
    // software enables it late, and then runs the core at a fifth of its rate.
    if (power_kind == "late") begin
      pll_half = 5.0 * PLL_HALF;
      pll_enable = 1'b0;
      pll_lock = 1'b0;
      pll_running = 1'b0;
    end

    wait_fab(6);
    judging = 1'b1;
    sources_on = 1'b1;
    fab_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(2000.0);
    core_rst_n = 1'b1;
    if (power_kind == "late") begin
      #(1500000.0);
      pll_enable = 1'b1;
      #(2000.0);
      pll_running = 1'b1;
      #(200000.0);
      pll_lock = 1'b1;
    end
    #(2000000.0);

    // resets in mid-traffic, half of them with the sources holding valid
    for (int i = 0; i < 10; i++) begin
      hold_valid = (i % 2 == 1);
      #(realtime'(1000000 + $urandom % 3000000));
      apply_reset();
      #(realtime'(500000));
    end

    // drain
    hold_valid = 1'b0;
    sources_on = 1'b0;
    wait_fab(3000);

    while (lsi_queue.size() > 0 && lsi_queue[0].epoch < core_epoch[LSI]) void'(lsi_queue.pop_front());
    while (cand_queue.size() > 0 && cand_queue[0].epoch < core_epoch[CAND]) void'(cand_queue.pop_front());
    while (spo_queue.size() > 0 && spo_queue[0].epoch < fab_epoch[SPO]) void'(spo_queue.pop_front());
    while (vec_queue.size() > 0 && vec_queue[0].epoch < fab_epoch[VEC]) void'(vec_queue.pop_front());

    if (lsi_queue.size() != 0 || cand_queue.size() != 0) begin
      fail($sformatf("lsi or cand words left undelivered: %0d, %0d", lsi_queue.size(), cand_queue.size()));
    end
    if (lsi_popped < 1000 || cand_popped < 1000 || spo_received < 1000 || vec_received < 200) begin
      fail($sformatf("too little traffic: lsi %0d cand %0d spo %0d vec %0d", lsi_popped, cand_popped, spo_received, vec_received));
    end
    if (reset_kind != "none" && reset_events < 10) begin
      fail($sformatf("only %0d resets applied", reset_events));
    end
    if (reset_kind != "none" && reset_kind != "fab" && spo_padded_packets == 0) begin
      fail($sformatf("no spo packet was padded"));
    end
    for (int p = 0; p < 2; p++) begin
      if (reset_kind != "none" && released_transfers[p] < 3) begin
        fail($sformatf("port %0d: only %0d transfers in the first ready cycle after a reset", p, released_transfers[p]));
      end
    end

    $display("reset %s, power-up %s: resets %0d, lsi %0d/%0d, cand %0d/%0d, spo %0d beats %0d packets %0d padded, vec %0d/%0d, first-cycle transfers %0d/%0d, first-cycle pushes %0d",
             reset_kind, power_kind, reset_events, lsi_taken, lsi_popped, cand_taken, cand_popped,
             spo_received, spo_packets, spo_padded_packets, vec_pushed, vec_received,
             released_transfers[LSI], released_transfers[CAND], first_push_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2000000000.0);
    $error("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
