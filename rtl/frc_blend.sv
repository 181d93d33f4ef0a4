// Best candidate of a block and its vec record
//
// We keep the smallest SAD of the block, the earlier candidate winning a tie, and at the end of
// the block form its record: the best vector with its SAD and fallback weight, the motion
// estimator's candidate 0 with the maximum cost when nothing was scored, or candidate 0 with
// cost and weight zero for an unflagged tile. Records wait in a two-entry queue, whose head
// register drives vec_word; the sequencer never has more than two blocks without a pushed record.
module frc_blend
  import frc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        sad_done,
  input  logic [15:0] sad_value,
  input  logic        block_end,
  input  logic [19:0] vector,

  input  logic        tile_flagged,
  input  logic        tile_frame_start,
  input  logic [3:0]  cfg_blend_shift,

  output logic [39:0] vec_word,
  output logic        vec_push,
  input  logic        vec_full,

  output logic        tile_done,
  output logic        evt_tile_done
);

  // stage B: running minimum
  logic        best_valid;
  logic [15:0] best_cost;
  logic [19:0] best_vector;
  logic        better;
  logic [15:0] choice_cost;
  logic [19:0] choice_vector;

  // stage Q: record
  logic        record_valid;
  logic        record_scored;
  logic [15:0] record_cost;
  logic [19:0] record_vector;
  logic [3:0]  record_count;
  logic [3:0]  blend_shift;
  logic [15:0] shifted_cost;
  logic [2:0]  weight;
  logic [15:0] cost;
  logic [40:0] entry;

  // queue
  logic        head_valid;
  logic [40:0] head;
  logic        tail_valid;
  logic [40:0] tail;
  logic        pop;

  assign better = sad_done && (!best_valid || sad_value < best_cost);
  assign choice_cost = better ? sad_value : best_cost;
  assign choice_vector = better ? vector : best_vector;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      record_valid <= block_end;
      if (block_end) begin
        best_valid <= 1'b0;
      end else if (sad_done) begin
        best_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    best_cost <= choice_cost;
    best_vector <= choice_vector;
    record_scored <= best_valid || sad_done;
    record_cost <= choice_cost;
    record_vector <= (best_valid || sad_done) ? choice_vector : vector;
  end

  // stage Q: cost and weight
  // BLEND_SHIFT is copied from its ring register on core_clk, so that the crossing bound of one
  // core period ends at the copy and not at the queue head. The copy reloads every cycle and
  // takes no reset.
  always_ff @(posedge clk) begin
    blend_shift <= cfg_blend_shift;
  end

  assign shifted_cost = record_cost >> blend_shift;

  always_comb begin
    if (!tile_flagged) begin
      cost = 16'd0;
      weight = 3'd0;
    end else if (!record_scored) begin
      cost = COST_NONE;
      weight = 3'd7;
    end else begin
      cost = record_cost;
      weight = (shifted_cost[15:3] != 13'd0) ? 3'd7 : shifted_cost[2:0];
    end
    entry = {record_count == 4'd15, tile_frame_start && record_count == 4'd0, weight, cost,
             record_vector};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_count <= 4'd0;
    end else if (record_valid) begin
      record_count <= record_count + 4'd1;
    end
  end

  // two-entry queue with the head in front
  assign pop = head_valid && !vec_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= tail_valid || record_valid;
        tail_valid <= tail_valid && record_valid;
      end else if (record_valid) begin
        head_valid <= 1'b1;
        tail_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (tail_valid) begin
        head <= tail;
        tail <= entry;
      end else begin
        head <= entry;
      end
    end else if (record_valid) begin
      if (head_valid) begin
        tail <= entry;
      end else begin
        head <= entry;
      end
    end
  end

  assign vec_word = head[39:0];
  assign vec_push = pop;
  assign tile_done = pop && head[40];

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_tile_done <= 1'b0;
    end else begin
      evt_tile_done <= tile_done;
    end
  end

  // the record slot count of the sequencer keeps the queue from overflowing
  a_queue_room: assert property (@(posedge clk) disable iff (rst)
    record_valid && tail_valid |-> pop);

endmodule
