// Patch logic of the peak floor ECO on the 1.0 netlist
//
// The 1.0 netlist keeps all of its logic. Where release 1.1 changes a register's next state,
// this logic takes the old next state from the register's D net and returns the new one. Its
// other inputs are register outputs of the 1.0 netlist and the D nets of the ring node's input
// word, which carry the ring input. Inputs that end in _n are complements, taken straight from
// QN pins; the others are true values, which the 1.0 netlist mostly has behind an inverter.
module frc_eco_peak_floor (
  // ring node input word and request
  input  logic [15:0] word,
  input  logic        word_valid,
  input  logic        word_is_header,
  input  logic        ring_in_valid,
  input  logic [14:0] ring_in_data,
  input  logic        ring_rst_n,

  // response word
  input  logic        answer_data,
  input  logic [7:0]  read_address,
  input  logic [14:0] ring_out_data_next,
  output logic [14:0] ring_out_data_patched,

  // ring error count
  input  logic [15:0] ring_errors,
  input  logic [15:0] ring_errors_next,
  output logic [15:0] ring_errors_patched,

  // PEAK_FLOOR register
  input  logic [14:0] peak_floor_n,
  output logic [14:0] peak_floor_next,

  // flag of the peak tests
  input  logic [14:0] first_peak,
  input  logic        result_flagged_next,
  output logic        result_flagged_patched
);

  localparam logic [3:0] RING_NODE       = 4'h3;
  localparam logic [7:0] ADDR_PEAK_FLOOR = 8'h06;
  localparam int         ERROR_BIT       = 9;

  logic        access_valid;
  logic        floor_request;
  logic        floor_access;
  logic        floor_write;
  logic        floor_read;
  logic [14:0] peak_floor;

  // request decode, as in the ring node
  assign access_valid  = word_valid & word_is_header & ~word[10] & (word[15:12] == RING_NODE) &
                         ring_in_valid;
  assign floor_request = access_valid & (word[7:0] == ADDR_PEAK_FLOOR);
  assign floor_access  = floor_request & ring_rst_n;
  assign floor_write   = floor_access & word[11];
  assign floor_read    = answer_data & ~access_valid & (read_address == ADDR_PEAK_FLOOR);
  assign peak_floor    = ~peak_floor_n;

  // The 1.0 read data at 0x06 is zero, so the register's value is ORed in. A request to 0x06
  // is no longer answered with the error bit.
  always_comb begin
    ring_out_data_patched = ring_out_data_next | ({15{floor_read}} & peak_floor);
    ring_out_data_patched[ERROR_BIT] = ring_out_data_patched[ERROR_BIT] & ~floor_request;
  end

  // An access to 0x06 no longer counts as a ring error.
  assign ring_errors_patched = floor_access ? ring_errors : ring_errors_next;

  assign peak_floor_next = floor_write ? ring_in_data : ({15{ring_rst_n}} & peak_floor);

  assign result_flagged_patched = result_flagged_next & (first_peak >= peak_floor);

endmodule
