// SAD datapath of the rematch
//
// Each op brings three words from each row parity's RAMs. We register them, pick the two
// unaligned 8-pixel rows, and either shift them into the current block or take 16 absolute
// differences against its front row pair. Two adder stages sum the differences and the last
// stage accumulates the four row pairs of a candidate into its SAD.
module frc_sad_pipe (
  input  logic             clk,
  input  logic             rst,

  // op leaving the issuer this cycle
  input  logic             op_issue,
  input  logic             op_load,
  input  logic             op_ref,
  input  logic [1:0]       op_pair,
  input  logic             op_sad_last,
  input  logic             op_block_end,
  input  logic [19:0]      op_vector,
  input  logic [2:0]       op_offset,
  input  logic [1:0]       op_rotate,
  input  logic             op_swap,

  input  logic [5:0][59:0] ram_word,

  // candidate SAD and block end
  output logic             sad_done,
  output logic [15:0]      sad_value,
  output logic             block_end,
  output logic [19:0]      vector
);

  // stage R: RAM access
  logic        r_valid;
  logic        r_load;
  logic        r_ref;
  logic [1:0]  r_pair;
  logic        r_sad_last;
  logic        r_block_end;
  logic [19:0] r_vector;
  logic [2:0]  r_offset;
  logic [1:0]  r_rotate;
  logic        r_swap;

  // stage D: registered RAM words
  logic             d_valid;
  logic             d_load;
  logic             d_ref;
  logic [1:0]       d_pair;
  logic             d_sad_last;
  logic             d_block_end;
  logic [19:0]      d_vector;
  logic [2:0]       d_offset;
  logic [1:0]       d_rotate;
  logic             d_swap;
  logic [5:0][59:0] d_word;

  // stage S: two reference rows
  logic        s_valid;
  logic        s_load;
  logic        s_ref;
  logic [1:0]  s_pair;
  logic        s_sad_last;
  logic        s_block_end;
  logic [19:0] s_vector;
  logic [79:0] s_top;
  logic [79:0] s_bottom;
  logic [1:0][179:0] span;
  logic [1:0][79:0]  parity_row;

  // current block, rotated by one row pair per op so that the op's pair is always in front
  logic [3:0][159:0] current_pair;

  // stage A: absolute differences
  logic              a_ref;
  logic              a_first;
  logic              a_sad_last;
  logic              a_block_end;
  logic [19:0]       a_vector;
  logic [15:0][9:0]  a_diff;

  // stages T1 and T2: adder tree
  logic              t1_ref;
  logic              t1_first;
  logic              t1_sad_last;
  logic              t1_block_end;
  logic [19:0]       t1_vector;
  logic [3:0][11:0]  t1_sum;

  logic              t2_ref;
  logic              t2_first;
  logic              t2_sad_last;
  logic              t2_block_end;
  logic [19:0]       t2_vector;
  logic [13:0]       t2_sum;

  function automatic logic [9:0] absolute_difference(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      d_valid <= 1'b0;
      s_valid <= 1'b0;
      a_ref <= 1'b0;
      a_block_end <= 1'b0;
      t1_ref <= 1'b0;
      t1_block_end <= 1'b0;
      t2_ref <= 1'b0;
      t2_block_end <= 1'b0;
      sad_done <= 1'b0;
      block_end <= 1'b0;
    end else begin
      r_valid <= op_issue;
      d_valid <= r_valid;
      s_valid <= d_valid;
      a_ref <= s_valid && s_ref;
      a_block_end <= s_valid && s_block_end;
      t1_ref <= a_ref;
      t1_block_end <= a_block_end;
      t2_ref <= t1_ref;
      t2_block_end <= t1_block_end;
      sad_done <= t2_ref && t2_sad_last;
      block_end <= t2_block_end;
    end
  end

  // op tags
  always_ff @(posedge clk) begin
    r_load <= op_load;
    r_ref <= op_ref;
    r_pair <= op_pair;
    r_sad_last <= op_sad_last;
    r_block_end <= op_block_end;
    r_vector <= op_vector;
    r_offset <= op_offset;
    r_rotate <= op_rotate;
    r_swap <= op_swap;

    d_load <= r_load;
    d_ref <= r_ref;
    d_pair <= r_pair;
    d_sad_last <= r_sad_last;
    d_block_end <= r_block_end;
    d_vector <= r_vector;
    d_offset <= r_offset;
    d_rotate <= r_rotate;
    d_swap <= r_swap;

    s_load <= d_load;
    s_ref <= d_ref;
    s_pair <= d_pair;
    s_sad_last <= d_sad_last;
    s_block_end <= d_block_end;
    s_vector <= d_vector;

    a_first <= s_pair == 2'd0;
    a_sad_last <= s_sad_last;
    a_vector <= s_vector;

    t1_first <= a_first;
    t1_sad_last <= a_sad_last;
    t1_vector <= a_vector;

    t2_first <= t1_first;
    t2_sad_last <= t1_sad_last;
    t2_vector <= t1_vector;

    vector <= t2_vector;
  end

  // stage D: RAM words are valid only in the cycle after the read
  always_ff @(posedge clk) begin
    d_word <= ram_word;
  end

  // stage S: rotate the three words into span order, then shift by the offset
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      case (d_rotate)
        2'd1:    span[p] = {d_word[3*p], d_word[3*p+2], d_word[3*p+1]};
        2'd2:    span[p] = {d_word[3*p+1], d_word[3*p], d_word[3*p+2]};
        default: span[p] = {d_word[3*p+2], d_word[3*p+1], d_word[3*p]};
      endcase
      parity_row[p] = span[p][10*d_offset +: 80];
    end
  end

  always_ff @(posedge clk) begin
    s_top <= d_swap ? parity_row[1] : parity_row[0];
    s_bottom <= d_swap ? parity_row[0] : parity_row[1];
  end

  // a load shifts its pair in at the back; four ops of a candidate bring the block round
  always_ff @(posedge clk) begin
    if (s_valid && (s_load || s_ref)) begin
      current_pair[0] <= current_pair[1];
      current_pair[1] <= current_pair[2];
      current_pair[2] <= current_pair[3];
      current_pair[3] <= s_load ? {s_bottom, s_top} : current_pair[0];
    end
  end

  // stage A
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      a_diff[i] <= absolute_difference(current_pair[0][10*i +: 10], s_top[10*i +: 10]);
      a_diff[8+i] <= absolute_difference(current_pair[0][80+10*i +: 10], s_bottom[10*i +: 10]);
    end
  end

  // stages T1 and T2
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      t1_sum[i] <= 12'(a_diff[4*i]) + 12'(a_diff[4*i+1]) + 12'(a_diff[4*i+2]) + 12'(a_diff[4*i+3]);
    end
    t2_sum <= 14'(t1_sum[0]) + 14'(t1_sum[1]) + 14'(t1_sum[2]) + 14'(t1_sum[3]);
  end

  // stage C: candidate SAD over four row pairs
  always_ff @(posedge clk) begin
    if (t2_ref) begin
      sad_value <= (t2_first ? 16'd0 : sad_value) + 16'(t2_sum);
    end
  end

endmodule
