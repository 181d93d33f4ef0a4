// Register ring master with a word-by-word check of everything the block puts on the ring
`timescale 1ns/1ps
module frc_bench_ring #(
  parameter logic [3:0] NODE = 4'h3
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  localparam logic [15:0] ID_VALUE = 16'hF2C7;
  localparam int REPORTS = 12;

  // register addresses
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

  // words waiting to go out, {valid, data}, each with a tag for the response
  logic [16:0] queue [$];
  int          queue_tags [$];
  int          in_tag;
  int          next_tag;

  // expected registers
  logic [15:0] pll_ctrl;
  logic [15:0] peak_ratio;
  logic [15:0] agree_tol;
  logic [15:0] blend_shift;
  logic [15:0] peak_floor;
  int          ring_errors;

  // the last three input slots, age 0 = this edge
  logic        slot_valid [3];
  logic [15:0] slot_data [3];
  int          slot_tag [3];
  bit          slot_header [3];

  // response under way: its data word goes out one slot after the header
  bit          answer_pending;
  logic [15:0] answer_data;
  logic [15:0] answer_mask;
  int          answer_tag;
  logic [15:0] answer_header_seen;
  bit          answer_seen;

  // last completed response
  int          done_tag;
  logic [15:0] done_header;
  logic [15:0] done_data;

  // cycle-exact sequence from the reference model, tags from REPLAY_TAG up
  localparam int REPLAY_TAG = 1 << 20;
  logic [19:0] replay_in [1024];
  logic [19:0] replay_out [1024];
  int          replay_length;
  int          replay_checked;

  int          errors;
  int          words_checked;
  int          responses;
  int          removed;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    in_tag = -1;
    next_tag = 0;
    errors = 0;
    words_checked = 0;
    responses = 0;
    removed = 0;
    done_tag = -1;
    done_header = '0;
    done_data = '0;
    replay_length = 0;
    replay_checked = 0;
    clear_state();
  end

  task automatic clear_state();
    pll_ctrl = 16'h2C00;
    peak_ratio = 16'd10;
    agree_tol = 16'd1;
    blend_shift = 16'd8;
    peak_floor = 16'd0;
    ring_errors = 0;
    for (int i = 0; i < 3; i++) begin
      slot_valid[i] = 1'b0;
      slot_data[i] = '0;
      slot_tag[i] = -1;
      slot_header[i] = 1'b0;
    end
    answer_pending = 1'b0;
    answer_data = '0;
    answer_mask = '0;
    answer_tag = -1;
    answer_header_seen = '0;
    answer_seen = 1'b0;
  endtask

  function automatic logic [15:0] header(bit write, logic [7:0] addr, logic [3:0] node = NODE,
                                         bit response = 1'b0, bit error = 1'b0);
    return {node, write, response, error, 1'b0, addr};
  endfunction

  // transmit

  task automatic push(bit valid, logic [15:0] data, int tag = -1);
    queue.push_back({valid, data});
    queue_tags.push_back(tag);
  endtask

  task automatic idle(int cycles = 1);
    for (int i = 0; i < cycles; i++) begin
      push(1'b0, 16'h0000);
    end
  endtask

  always @(negedge clk) begin
    if (queue.size() > 0 && rst_n) begin
      {in_valid, in_data} = queue.pop_front();
      in_tag = queue_tags.pop_front();
    end else begin
      in_valid = 1'b0;
      in_tag = -1;
    end
  end

  task automatic wait_idle();
    while (queue.size() > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  // One request to this node and its response. The packet is followed by an idle slot.
  task automatic access(bit write, logic [7:0] addr, logic [15:0] wdata, output logic [15:0] rdata,
                        output bit error);
    int tag;
    int waited;
    tag = next_tag;
    next_tag++;
    push(1'b1, header(write, addr), tag);
    push(1'b1, wdata, tag);
    idle(1);
    waited = 0;
    while (done_tag != tag && waited < 64 + 2 * queue.size()) begin
      @(posedge clk);
      waited++;
    end
    if (done_tag != tag) begin
      errors++;
      $display("BENCH ERROR ring: no response to %s of register %02h at %0.3f ns",
               write ? "write" : "read", addr, $realtime);
      rdata = 'x;
      error = 1'b1;
    end else begin
      rdata = done_data;
      error = done_header[9];
    end
  endtask

  task automatic read(logic [7:0] addr, output logic [15:0] rdata);
    bit error;
    access(1'b0, addr, 16'h0000, rdata, error);
    if (error) begin
      errors++;
      $display("BENCH ERROR ring: read of register %02h answered with error at %0.3f ns", addr, $realtime);
    end
  endtask

  task automatic write(logic [7:0] addr, logic [15:0] wdata);
    logic [15:0] rdata;
    bit error;
    access(1'b1, addr, wdata, rdata, error);
    if (error) begin
      errors++;
      $display("BENCH ERROR ring: write of %04h to register %02h answered with error at %0.3f ns",
               wdata, addr, $realtime);
    end
  endtask

  // Drives the model's ring_in cycle by cycle and compares ring_out with its expected words.
  task automatic replay(string in_path, string out_path);
    for (int i = 0; i < 1024; i++) begin
      replay_in[i] = 20'hF_FFFF;
      replay_out[i] = 20'hF_FFFF;
    end
    $readmemh(in_path, replay_in);
    $readmemh(out_path, replay_out);
    replay_length = 0;
    while (replay_length < 1024 && replay_in[replay_length] != 20'hF_FFFF) begin
      replay_length++;
    end
    if (replay_length == 0) begin
      errors++;
      $display("BENCH ERROR ring: no cycles in %s", in_path);
    end
    for (int k = 0; k < replay_length; k++) begin
      push(replay_in[k][16], replay_in[k][15:0], REPLAY_TAG + k);
    end
    wait_idle();
    if (replay_checked != replay_length) begin
      errors++;
      $display("BENCH ERROR ring: %0d of %0d model cycles compared", replay_checked, replay_length);
    end
  endtask

  // expected register access: response header error bit, data and the bits of it that are known
  task automatic register_access(logic [15:0] request, logic [15:0] wdata, output bit error,
                                 output logic [15:0] value, output logic [15:0] known);
    logic [7:0]  addr;
    bit          write;
    logic [15:0] masked;
    addr = request[7:0];
    write = request[11];
    error = 1'b0;
    value = '0;
    known = 16'hFFFF;
    case (addr)
      ADDR_ID: begin
        error = write;
        value = ID_VALUE;
      end
      ADDR_PLL_CTRL: begin
        if (write) begin
          masked = wdata & 16'h3F01;
          if (pll_ctrl[0] && masked[13:8] != pll_ctrl[13:8]) begin
            error = 1'b1;
          end else begin
            pll_ctrl = masked;
          end
        end
        value = pll_ctrl;
      end
      ADDR_STATUS: begin
        error = write;
        known = 16'hFFFC;
      end
      ADDR_PEAK_RATIO: begin
        if (write) begin
          peak_ratio = wdata & 16'h000F;
        end
        value = peak_ratio;
      end
      ADDR_AGREE_TOL: begin
        if (write) begin
          agree_tol = wdata & 16'h0003;
        end
        value = agree_tol;
      end
      ADDR_BLEND_SHIFT: begin
        if (write) begin
          blend_shift = wdata & 16'h000F;
        end
        value = blend_shift;
      end
      ADDR_PEAK_FLOOR: begin
        if (write) begin
          peak_floor = wdata & 16'h7FFF;
        end
        value = peak_floor;
      end
      ADDR_TILE_COUNT, ADDR_FLAG_COUNT, ADDR_RESTART_COUNT: begin
        error = write;
        known = 16'h0000;
      end
      // A refused write of RING_ERRORS answers with the count that includes its own error.
      ADDR_RING_ERRORS: begin
        error = write;
        value = 16'(ring_errors + (write ? 1 : 0));
      end
      default: begin
        error = 1'b1;
      end
    endcase
    if (error) begin
      ring_errors++;
    end
  endtask

  task automatic report(string what, logic want_valid, logic [15:0] want, logic [15:0] known);
    errors++;
    if (errors <= REPORTS) begin
      $display("BENCH ERROR ring: %s at %0.3f ns: expected valid %b data %04h (mask %04h), seen valid %b data %04h",
               what, $realtime, want_valid, want, known, out_valid, out_data);
    end
  endtask

  // monitor
  always @(posedge clk) begin
    logic        want_valid;
    logic [15:0] want;
    logic [15:0] known;
    bit          to_node;
    bit          error;
    logic [15:0] value;
    logic [15:0] value_known;

    if (!rst_n) begin
      clear_state();
    end else begin
      for (int i = 2; i > 0; i--) begin
        slot_valid[i] = slot_valid[i-1];
        slot_data[i] = slot_data[i-1];
        slot_tag[i] = slot_tag[i-1];
        slot_header[i] = slot_header[i-1];
      end
      slot_valid[0] = in_valid;
      slot_data[0] = in_data;
      slot_tag[0] = in_tag;
      slot_header[0] = in_valid && !(slot_valid[1] && slot_header[1]);

      // what the block must show now for the word that came in two edges ago
      want_valid = slot_valid[2];
      want = slot_data[2];
      known = 16'hFFFF;
      if (slot_valid[2] && slot_header[2]) begin
        to_node = slot_data[2][15:12] == NODE && !slot_data[2][10];
        if (to_node && !slot_valid[1]) begin
          want_valid = 1'b0;
          ring_errors++;
          removed++;
        end else if (to_node) begin
          register_access(slot_data[2], slot_data[1], error, value, value_known);
          want = (slot_data[2] & ~16'h0600) | 16'h0400 | (error ? 16'h0200 : 16'h0000);
          answer_pending = 1'b1;
          answer_data = value;
          answer_mask = value_known;
          answer_tag = slot_tag[2];
        end
      end else if (slot_valid[2] && answer_pending) begin
        want = answer_data;
        known = answer_mask;
      end

      if (out_valid !== want_valid || (want_valid && ((out_data ^ want) & known) !== 16'h0000)) begin
        report("ring word", want_valid, want, known);
      end
      words_checked += want_valid ? 1 : 0;

      if (slot_tag[0] >= REPLAY_TAG) begin
        logic [19:0] model;
        model = replay_out[slot_tag[0] - REPLAY_TAG];
        replay_checked++;
        if (out_valid !== model[16] || (model[16] && out_data !== model[15:0])) begin
          errors++;
          if (errors <= REPORTS) begin
            $display("BENCH ERROR ring: model cycle %0d at %0.3f ns: expected valid %b data %04h, seen valid %b data %04h",
                     slot_tag[0] - REPLAY_TAG, $realtime, model[16], model[15:0], out_valid, out_data);
          end
        end
      end

      // a response counts only when the block put both words on the ring
      if (slot_valid[2] && slot_header[2] && answer_pending && answer_tag == slot_tag[2]) begin
        answer_header_seen = out_data;
        answer_seen = out_valid === 1'b1;
      end else if (slot_valid[2] && !slot_header[2] && answer_pending) begin
        answer_pending = 1'b0;
        if (answer_seen && out_valid === 1'b1) begin
          done_header = answer_header_seen;
          done_data = out_data;
          done_tag = answer_tag;
          responses++;
        end
      end
    end
  end

endmodule
