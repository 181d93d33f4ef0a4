// Two-word buffer behind a FIFO read port, so that the pop comes from a flop
module frc_input_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,

  input  logic [WIDTH-1:0] word,
  input  logic             word_valid,
  output logic             word_pop,

  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  input  logic             head_take
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  accept;

  assign word_pop   = accept & word_valid;
  assign head       = entry[0];
  assign head_valid = count != 2'd0;
  assign count_next = count + 2'(word_pop) - 2'(head_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      count  <= '0;
      accept <= 1'b0;
    end else begin
      count  <= count_next;
      accept <= ~hold & (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      entry[0] <= entry[1];
    end
    if (word_pop) begin
      entry[count - 2'(head_take)] <= word;
    end
  end

endmodule
