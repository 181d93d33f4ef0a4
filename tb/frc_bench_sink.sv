// Valid/ready stream receiver checked against an expected file
`timescale 1ns/1ps
module frc_bench_sink #(
  parameter string NAME      = "spo",
  parameter int    WIDTH     = 65,
  parameter int    DEPTH     = 8192,
  parameter int    FRAMES    = 8,
  parameter int    START_BIT = 24,
  parameter int    PACKET    = 272,
  parameter bit    PADDED    = 1'b1,
  parameter logic [WIDTH-1:0] SPARE = '0,
  parameter int    SALT      = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             valid,
  output logic             ready,
  input  logic [WIDTH-1:0] item
);

  localparam int STORE = ((WIDTH + 3) / 4) * 4 + 4;
  localparam int REPORTS = 12;

  logic [STORE-1:0] words [DEPTH];
  realtime          taken_at [DEPTH];
  int               frame_first [FRAMES];
  bit               allowed [FRAMES];

  int      count;
  int      limit;
  int      frames;
  int      index;
  int      position;
  int      open_cuts;
  bit      padding;
  bit      must_jump;
  int      extra_allowed;
  bit      in_extra;
  int      extras;
  int      cuts;
  int      jumps;
  int      received;
  int      padded;
  int      starts;
  int      errors;
  bit      blocked;
  realtime last_taken;
  realtime continue_until;
  realtime offer_since;
  bit      offer_pending;

  // pacing
  int      ready_percent;
  int      gap_per_mille;
  int      gap_min;
  int      gap_max;
  int      gap_left;
  bit      hold;
  logic [31:0] random_state;

  initial begin
    ready = 1'b0;
    count = 0;
    limit = 0;
    frames = 0;
    index = 0;
    position = 0;
    open_cuts = 0;
    padding = 1'b0;
    must_jump = 1'b0;
    extra_allowed = 0;
    in_extra = 1'b0;
    extras = 0;
    cuts = 0;
    jumps = 0;
    received = 0;
    padded = 0;
    starts = 0;
    errors = 0;
    blocked = 1'b0;
    last_taken = 0.0;
    continue_until = 0.0;
    offer_since = 0.0;
    offer_pending = 1'b0;
    ready_percent = 100;
    gap_per_mille = 0;
    gap_min = 0;
    gap_max = 0;
    gap_left = 0;
    hold = 1'b0;
    random_state = 32'h7F4A_7C15 ^ SALT;
    for (int f = 0; f < FRAMES; f++) begin
      frame_first[f] = 0;
      allowed[f] = 1'b0;
    end
  end

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(int value);
    random_state = 32'h7F4A_7C15 ^ (value * 32'h0101_0101) ^ SALT;
    if (random_state == 0) begin
      random_state = 1;
    end
  endtask

  task automatic load(string path);
    for (int i = 0; i < DEPTH; i++) begin
      words[i] = {1'b1, {(STORE - 1){1'b0}}};
      taken_at[i] = 0.0;
    end
    $readmemh(path, words);
    count = 0;
    while (count < DEPTH && !words[count][STORE-1]) begin
      count++;
    end
    limit = count;
    if (count == 0) begin
      $display("BENCH ERROR %s: no items in %s", NAME, path);
      errors++;
    end
  endtask

  task automatic set_frame(int frame, int first);
    frame_first[frame] = first;
    if (frame + 1 > frames) begin
      frames = frame + 1;
    end
  endtask

  function automatic logic [WIDTH-1:0] expected(int i);
    return words[i][WIDTH-1:0];
  endfunction

  function automatic bit any_allowed();
    for (int f = 0; f < FRAMES; f++) begin
      if (allowed[f]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit settled();
    return open_cuts == 0 && !any_allowed() && !padding && !must_jump && !in_extra;
  endfunction

  function automatic bit complete();
    return settled() && index >= limit;
  endfunction

  // zero bins, tlast on the packet's last beat
  function automatic logic [WIDTH-1:0] pad_item(int at);
    logic [WIDTH-1:0] pad;
    pad = '0;
    pad[WIDTH-1] = (at == PACKET - 1);
    return pad;
  endfunction

  task automatic report(string what, int at, logic [WIDTH-1:0] want, logic [WIDTH-1:0] seen);
    errors++;
    if (errors <= REPORTS) begin
      $display("BENCH ERROR %s: %s at item %0d (packet beat %0d), %0.3f ns: expected %h seen %h",
               NAME, what, at, position, $realtime, want, seen);
    end
  endtask

  // A reset of the core side is under way. Items offered up to grace from now may still be the
  // expected ones; later a cut packet is padded, and the stream restarts at the frame that
  // the block resumes with (allow).
  task automatic cut(realtime grace);
    open_cuts++;
    cuts++;
    continue_until = $realtime + grace;
  endtask

  // A fabric reset: the next item must be the first of the frame the block resumes with.
  task automatic restart();
    open_cuts++;
    cuts++;
    must_jump = 1'b1;
    padding = 1'b0;
    position = 0;
  endtask

  task automatic allow(int frame);
    if (open_cuts > 0) begin
      open_cuts--;
    end
    if (frame >= 0 && frame < frames) begin
      allowed[frame] = 1'b1;
    end
  endtask

  // frame whose first item this is, among the allowed ones, or -1
  function automatic int allowed_start(logic [WIDTH-1:0] seen);
    for (int f = 0; f < frames; f++) begin
      if (allowed[f] && seen === expected(frame_first[f])) begin
        return f;
      end
    end
    return -1;
  endfunction

  task automatic settle_through(int frame);
    for (int f = 0; f <= frame; f++) begin
      allowed[f] = 1'b0;
    end
  endtask

  task automatic take(int at);
    taken_at[at] = $realtime;
    index = at + 1;
    position = (position + 1) % PACKET;
    for (int f = 0; f < frames; f++) begin
      if (allowed[f] && frame_first[f] == at) begin
        settle_through(f);
      end
    end
  endtask

  task automatic accept(logic [WIDTH-1:0] seen);
    int frame;
    received++;
    last_taken = $realtime;
    if (seen[START_BIT]) begin
      starts++;
    end

    // plain checking
    if (settled()) begin
      if (index >= limit) begin
        report("item after the last expected one", index, '0, seen);
      end else begin
        if (seen !== expected(index)) begin
          report("mismatch", index, expected(index), seen);
        end
        take(index);
      end

    // the packet of a dropped tile that the case has no words for: spare bits zero, tlast in place
    end else if (in_extra) begin
      if (seen[WIDTH-1] !== (position == PACKET - 1) || (seen & SPARE) !== '0) begin
        report("packet of a dropped tile malformed", index, '0, seen);
      end
      position = (position + 1) % PACKET;
      if (position == 0) begin
        in_extra = 1'b0;
        must_jump = 1'b1;
      end

    // zero beats finishing a cut packet
    end else if (padding) begin
      if (seen !== pad_item(position)) begin
        report("padding beat not zero", index, pad_item(position), seen);
      end
      padded++;
      position = (position + 1) % PACKET;
      if (position == 0) begin
        padding = 1'b0;
        must_jump = 1'b1;
      end

    // the first item of the frame the block resumes with
    end else if ((position == 0 || !PADDED) && allowed_start(seen) >= 0) begin
      frame = allowed_start(seen);
      must_jump = 1'b0;
      jumps++;
      position = 0;
      settle_through(frame);
      take(frame_first[frame]);

    end else if (position == 0 && extra_allowed > 0 && !seen[START_BIT]
                 && !(index < limit && seen === expected(index))) begin
      extra_allowed--;
      extras++;
      in_extra = 1'b1;
      if (seen[WIDTH-1] !== 1'b0 || (seen & SPARE) !== '0) begin
        report("packet of a dropped tile malformed", index, '0, seen);
      end
      position = 1;

    end else if (must_jump) begin
      report("first item after a reset is not the start of the frame the block resumes with",
             index, '0, seen);

    // the stream goes on before the reset takes effect
    end else if (index < limit && seen === expected(index)) begin
      if (offer_since > continue_until) begin
        report("item offered after the reset took effect", index, expected(index), seen);
      end
      take(index);

    end else if (PADDED && position != 0 && seen === pad_item(position)) begin
      padding = 1'b1;
      padded++;
      position = (position + 1) % PACKET;
      if (position == 0) begin
        padding = 1'b0;
        must_jump = 1'b1;
      end

    end else begin
      report("mismatch after a reset", index, index < limit ? expected(index) : '0, seen);
      index++;
      position = (position + 1) % PACKET;
    end
  endtask

  // handshake, with the time each offer began
  always @(posedge clk) begin
    if (!enable) begin
      offer_pending = 1'b0;
    end else begin
      sample();
    end
  end

  task automatic sample();
    if (valid && !offer_pending) begin
      offer_since = $realtime;
    end
    if (valid && ready) begin
      if (blocked) begin
        report("item taken while the fabric side is in reset", index, '0, item);
      end
      accept(item);
    end
    offer_pending = valid && !ready;
  endtask

  // ready pacing
  always @(negedge clk) begin
    if (hold || !enable) begin
      ready = 1'b0;
    end else if (gap_left > 0) begin
      gap_left--;
      ready = 1'b0;
    end else if (gap_per_mille > 0 && (draw() % 1000) < gap_per_mille) begin
      gap_left = gap_min + (draw() % (gap_max - gap_min + 1));
      ready = 1'b0;
    end else begin
      ready = (draw() % 100) < ready_percent;
    end
  end

endmodule
