// Register ring node
//
// Every word on the ring is passed on two ring cycles later through an input and an output
// register. Valid runs are split into header and data pairs. A complete request to this node
// is answered in place: its header leaves with the response bit and the error flag, and its
// data word is replaced by the register's value after the access. A request header with no
// data word behind it is dropped and counted as a ring error.
module frc_ring_node #(
  parameter logic [3:0] RING_NODE = frc_pkg::RING_NODE_DEFAULT
) (
  input  logic        clk,
  input  logic        rst,

  // ring
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // register access
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_data,
  input  logic        access_error,
  output logic [7:0]  read_address,
  input  logic [15:0] read_data,
  output logic        error_event
);

  // header fields
  localparam int ERROR_BIT    = 9;
  localparam int RESPONSE_BIT = 10;
  localparam int WRITE_BIT    = 11;
  localparam int NODE_LSB     = 12;

  // input register and pair parsing
  logic [15:0] word;
  logic        word_valid;
  logic        word_is_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid     <= 1'b0;
      word_is_header <= 1'b0;
    end else begin
      word_valid     <= ring_in_valid;
      word_is_header <= ring_in_valid & ~(word_valid & word_is_header);
    end
  end

  always_ff @(posedge clk) begin
    word <= ring_in_data;
  end

  // request decode; the data word is still on the input when the header is decided
  logic request_here;
  logic complete;

  assign request_here = word_valid
                      & word_is_header
                      & ~word[RESPONSE_BIT]
                      & (word[NODE_LSB +: 4] == RING_NODE);
  assign complete     = ring_in_valid;

  assign access_valid   = request_here & complete;
  assign access_write   = word[WRITE_BIT];
  assign access_address = word[7:0];
  assign access_data    = ring_in_data;
  assign error_event    = request_here & (~complete | access_error);

  // output register
  logic        answer_data;
  logic [15:0] response_header;

  always_comb begin
    response_header = word;
    response_header[RESPONSE_BIT] = 1'b1;
    response_header[ERROR_BIT] = access_error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      answer_data    <= 1'b0;
    end else begin
      ring_out_valid <= word_valid & ~(request_here & ~complete);
      answer_data    <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_address <= word[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      ring_out_data <= response_header;
    end else if (answer_data) begin
      ring_out_data <= read_data;
    end else begin
      ring_out_data <= word;
    end
  end

endmodule
