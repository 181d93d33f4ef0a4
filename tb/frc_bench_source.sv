// Valid/ready stream source fed from a case file
`timescale 1ns/1ps
module frc_bench_source #(
  parameter string NAME      = "lsi",
  parameter int    WIDTH     = 133,
  parameter int    DEPTH     = 16384,
  parameter int    START_BIT = 130,
  parameter int    SALT      = 1
) (
  input  logic             clk,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] item
);

  // One hex digit more than the item, so that a marker bit shows the end of the file.
  localparam int STORE = ((WIDTH + 3) / 4) * 4 + 4;

  logic [STORE-1:0] words [DEPTH];
  bit               slow [DEPTH];
  realtime          taken_at [DEPTH];

  int      count;
  int      index;
  int      stop_at;
  int      taken;
  bit      took;
  bit      jump_pending;

  // pacing
  int      valid_percent;
  int      gap_per_mille;
  int      gap_min;
  int      gap_max;
  int      gap_left;
  logic [31:0] random_state;

  // reset windows and realignment
  bit      blocked;
  bit      watch;
  int      watched;
  int      errors;
  realtime last_taken;

  initial begin
    valid = 1'b0;
    item = '0;
    count = 0;
    index = 0;
    stop_at = 0;
    taken = 0;
    took = 1'b0;
    jump_pending = 1'b0;
    valid_percent = 100;
    gap_per_mille = 0;
    gap_min = 0;
    gap_max = 0;
    gap_left = 0;
    random_state = 32'h9E37_79B9 ^ SALT;
    blocked = 1'b0;
    watch = 1'b0;
    watched = -1;
    errors = 0;
    last_taken = 0.0;
  end

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(int value);
    random_state = 32'h9E37_79B9 ^ (value * 32'h0101_0101) ^ SALT;
    if (random_state == 0) begin
      random_state = 1;
    end
  endtask

  task automatic load(string path);
    for (int i = 0; i < DEPTH; i++) begin
      words[i] = {1'b1, {(STORE - 1){1'b0}}};
      slow[i] = 1'b0;
      taken_at[i] = 0.0;
    end
    $readmemh(path, words);
    count = 0;
    while (count < DEPTH && !words[count][STORE-1]) begin
      count++;
    end
    if (count == 0) begin
      $display("BENCH ERROR %s: no items in %s", NAME, path);
      errors++;
    end
  endtask

  function automatic logic [WIDTH-1:0] word(int i);
    return words[i][WIDTH-1:0];
  endfunction

  function automatic bit is_start(int i);
    return words[i][START_BIT];
  endfunction

  // The item offered now is dropped and the stream goes on from another index.
  // Only legal while the receiver is in reset.
  task automatic jump(int new_index);
    index = new_index;
    jump_pending = 1'b1;
  endtask

  // handshake
  always @(posedge clk) begin
    took = 1'b0;
    if (valid && ready) begin
      if (blocked) begin
        errors++;
        $display("BENCH ERROR %s: item %0d taken at %0.3f ns while the block is in reset", NAME, index, $realtime);
      end
      if (watch && is_start(index)) begin
        watch = 1'b0;
        watched = index;
      end
      taken_at[index] = $realtime;
      last_taken = $realtime;
      index++;
      taken++;
      took = 1'b1;
    end
  end

  // offer
  always @(negedge clk) begin
    if (!valid || took || jump_pending) begin
      jump_pending = 1'b0;
      valid = 1'b0;
      if (index < count && index < stop_at) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (slow[index] && gap_per_mille > 0 && (draw() % 1000) < gap_per_mille) begin
          gap_left = gap_min + (draw() % (gap_max - gap_min + 1));
        end else if ((draw() % 100) < valid_percent) begin
          valid = 1'b1;
          item = word(index);
        end
      end
    end
  end

endmodule
