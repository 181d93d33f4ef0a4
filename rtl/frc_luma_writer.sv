// Luma beat packing and write buffer of the six luma RAMs
//
// We collect each row of eight-sample beats in a row buffer of its parity. When the odd row of
// a pair has delivered the samples of a slot (three 60-bit words per row), the slot is written
// to all six RAMs in one cycle, even row to RAMs 0..2 and odd row to RAMs 3..5, so a tile with
// its window costs the reader 104 cycles. Within a half, the row pair h of the tile lies at
// addresses 3h..3h+2 and that of the window at 48+3h..48+3h+2. A half counts as written from
// the write of its last window slot (local address 119) until the next tile's first beat for
// that half.
module frc_luma_writer
  import frc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             luma_valid,
  output logic             luma_ready,
  input  logic [79:0]      luma_data,
  input  logic             luma_window,
  input  logic             luma_first,
  input  logic             luma_half,

  output logic             write_busy,
  output logic [7:0]       write_addr,
  output logic [5:0][59:0] write_word,
  output logic [1:0]       half_written
);

  localparam logic [6:0] WINDOW_BASE = 7'd48;
  localparam logic [6:0] WINDOW_LAST = 7'd119;

  logic       accept;
  logic [2:0] beat_position;
  logic [5:0] beat_row;
  logic [2:0] position;
  logic [5:0] row;
  logic       row_end;
  logic       slot_ready;
  logic [1:0] slot;
  logic [6:0] row_base;

  logic [479:0] even_row;
  logic [479:0] odd_row;
  logic [1:0]   write_slot;
  logic [719:0] even_words;
  logic [719:0] odd_words;
  logic [1:0]   half_written_next;

  assign accept = luma_valid && luma_ready;

  // beat position in the tile
  assign position = luma_first ? 3'd0 : beat_position;
  assign row = luma_first ? 6'd0 : beat_row;
  assign row_end = luma_window ? (position == 3'd5) : (position == 3'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_ready <= 1'b0;
      beat_position <= 3'd0;
      beat_row <= 6'd0;
    end else begin
      luma_ready <= 1'b1;
      if (accept) begin
        if (row_end) begin
          beat_position <= 3'd0;
          if (!luma_window && row == 6'd31) begin
            beat_row <= 6'd0;
          end else begin
            beat_row <= row + 6'd1;
          end
        end else begin
          beat_position <= position + 3'd1;
          beat_row <= row;
        end
      end
    end
  end

  // row buffers
  always_ff @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      if (accept && position == 3'(p)) begin
        if (row[0]) begin
          odd_row[80*p +: 80] <= luma_data;
        end else begin
          even_row[80*p +: 80] <= luma_data;
        end
      end
    end
  end

  // slot complete on an odd row
  always_comb begin
    slot_ready = 1'b0;
    slot = 2'd0;
    if (position == 3'd2) begin
      slot_ready = 1'b1;
      slot = 2'd0;
    end else if (position == (luma_window ? 3'd4 : 3'd3)) begin
      slot_ready = 1'b1;
      slot = 2'd1;
    end else if (luma_window && position == 3'd5) begin
      slot_ready = 1'b1;
      slot = 2'd2;
    end
  end

  assign row_base = (luma_window ? WINDOW_BASE : 7'd0) + 7'(row[5:1]) + 7'({row[5:1], 1'b0});

  always_ff @(posedge clk) begin
    if (rst) begin
      write_busy <= 1'b0;
    end else begin
      write_busy <= accept && row[0] && slot_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_slot <= slot;
      write_addr <= {luma_half, row_base + 7'(slot)};
    end
  end

  // halves with their window in
  always_comb begin
    half_written_next = half_written;
    if (write_busy && write_addr[6:0] == WINDOW_LAST) begin
      half_written_next[write_addr[7]] = 1'b1;
    end
    if (accept && luma_first) begin
      half_written_next[luma_half] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_written <= 2'b00;
    end else begin
      half_written <= half_written_next;
    end
  end

  // six words of the slot; word 8 of a window row does not exist and is written as zero
  assign even_words = {240'd0, even_row};
  assign odd_words = {240'd0, odd_row};

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      write_word[q] = even_words[60*(3*write_slot + q) +: 60];
      write_word[3+q] = odd_words[60*(3*write_slot + q) +: 60];
    end
  end

endmodule
