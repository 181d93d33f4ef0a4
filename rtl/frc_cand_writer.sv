// Candidate list filling: tile n's 64 words go to list n mod 2 once that list is free
module frc_cand_writer (
  input  logic        clk,
  input  logic        rst,

  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [19:0] cand_data,
  input  logic        cand_first,

  input  logic        list_release,
  input  logic        release_list,
  output logic [1:0]  list_full,

  output logic        write,
  output logic        write_list,
  output logic [5:0]  write_index,
  output logic [19:0] write_data
);

  logic       accept;
  logic       fill_list;
  logic [5:0] fill_index;
  logic [5:0] index;
  logic       fill_list_next;
  logic [1:0] list_full_next;

  assign accept = cand_valid && cand_ready;
  assign index = cand_first ? 6'd0 : fill_index;
  assign fill_list_next = (accept && index == 6'd63) ? !fill_list : fill_list;

  // a list is full from its last write until its tile has left the rematch
  always_comb begin
    list_full_next = list_full;
    if (write && write_index == 6'd63) begin
      list_full_next[write_list] = 1'b1;
    end
    if (list_release) begin
      list_full_next[release_list] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_list <= 1'b0;
      fill_index <= 6'd0;
      list_full <= 2'b00;
      cand_ready <= 1'b0;
      write <= 1'b0;
    end else begin
      fill_list <= fill_list_next;
      if (accept) begin
        fill_index <= index + 6'd1;
      end
      list_full <= list_full_next;
      cand_ready <= !list_full_next[fill_list_next];
      write <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_list <= fill_list;
      write_index <= index;
      write_data <= cand_data;
    end
  end

endmodule
