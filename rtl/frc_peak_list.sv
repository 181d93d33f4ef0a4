// Four largest correlation samples of a tile, two samples a cycle.
//
// Each sample becomes a 26-bit key {value with its sign bit inverted, inverted position}, so
// one unsigned compare orders by value and then by the smaller position. A register stage
// sorts the incoming pair, and the loop then compares both keys against the four list entries
// in parallel and picks each new entry with one mux. Key 0 marks an empty entry and never
// displaces anything; a real sample with key 0 decodes to the same peak, so it needs no
// separate flag. The peaks go out from a copy of the list that takes the same next state on
// the last pair, so the list registers drive only the loop.
module frc_peak_list
  import frc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [9:0]             in_pos0,
  input  logic [15:0]            in_value0,
  input  logic [9:0]             in_pos1,
  input  logic [15:0]            in_value1,
  input  logic [TILE_INFO_W-1:0] in_info,

  output logic                   list_done,
  output logic [TILE_INFO_W-1:0] list_info,
  output logic [3:0][15:0]       peak_value,
  output logic [3:0][9:0]        peak_pos
);

  localparam int KEY_W = 26;

  logic [KEY_W-1:0]      key0;
  logic [KEY_W-1:0]      key1;
  logic [KEY_W-1:0]      high_key;
  logic [KEY_W-1:0]      low_key;
  logic                  pair_first;
  logic                  pair_last;
  logic [TILE_INFO_W-1:0] pair_info;

  logic [3:0][KEY_W-1:0] list_key;
  logic [3:0][KEY_W-1:0] list_next;
  logic [3:0][KEY_W-1:0] peak_key;
  logic [3:0][KEY_W-1:0] merged;
  logic [3:0]            high_wins;
  logic [2:0]            low_wins;

  // pair sort
  assign key0 = in_valid ? {~in_value0[15], in_value0[14:0], ~in_pos0} : '0;
  assign key1 = in_valid ? {~in_value1[15], in_value1[14:0], ~in_pos1} : '0;

  always_ff @(posedge clk) begin
    if (key0 > key1) begin
      high_key <= key0;
      low_key  <= key1;
    end else begin
      high_key <= key1;
      low_key  <= key0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_first <= 1'b0;
      pair_last  <= 1'b0;
    end else begin
      pair_first <= in_valid & in_first;
      pair_last  <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      pair_info <= in_info;
    end
  end

  // compare against the list
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      high_wins[j] = high_key > list_key[j];
    end
    for (int j = 0; j < 3; j++) begin
      low_wins[j] = low_key > list_key[j];
    end
  end

  // new entries
  // Entry i keeps its value, takes the high key, moves down by one, takes the low key or
  // moves down by two. Both win vectors are thermometer codes and high wins wherever low does.
  always_comb begin
    merged[0] = high_wins[0] ? high_key : list_key[0];

    if (!high_wins[1]) begin
      merged[1] = list_key[1];
    end else if (!high_wins[0]) begin
      merged[1] = high_key;
    end else if (!low_wins[0]) begin
      merged[1] = list_key[0];
    end else begin
      merged[1] = low_key;
    end

    if (!high_wins[2]) begin
      merged[2] = list_key[2];
    end else if (!high_wins[1]) begin
      merged[2] = high_key;
    end else if (!low_wins[1]) begin
      merged[2] = list_key[1];
    end else if (!low_wins[0]) begin
      merged[2] = low_key;
    end else begin
      merged[2] = list_key[0];
    end

    if (!high_wins[3]) begin
      merged[3] = list_key[3];
    end else if (!high_wins[2]) begin
      merged[3] = high_key;
    end else if (!low_wins[2]) begin
      merged[3] = list_key[2];
    end else if (!low_wins[1]) begin
      merged[3] = low_key;
    end else begin
      merged[3] = list_key[1];
    end
  end

  // list registers
  assign list_next = pair_first ? {{KEY_W{1'b0}}, {KEY_W{1'b0}}, low_key, high_key} : merged;

  always_ff @(posedge clk) begin
    list_key <= list_next;
  end

  // copy for the peak tests
  // The copy sits beside the loop and takes the list's final value on the same edge as the list,
  // so the tests reach it with a whole cycle and add no load to the loop. It loads only on the
  // last pair, because the tests read it only while list_done is high.
  always_ff @(posedge clk) begin
    if (pair_last) begin
      peak_key <= list_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_first) begin
      list_info <= pair_info;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_done <= 1'b0;
    end else begin
      list_done <= pair_last;
    end
  end

  // decoded peaks
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      peak_value[k] = {~peak_key[k][KEY_W-1], peak_key[k][KEY_W-2:10]};
      peak_pos[k]   = ~peak_key[k][9:0];
    end
  end

  // copy read only while it equals the list
  a_copy_equal: assert property (@(posedge clk) disable iff (rst)
    list_done |-> peak_key == list_key);

endmodule
