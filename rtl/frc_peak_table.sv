// Row-above peak table: four peaks for each tile column in two single-port RAMs.
//
// Peak k of column c is word 2c + (k mod 2) of RAM k / 2, so a column takes two cycles with
// both RAMs side by side. A tile reads its above entry into registers when its inverse row pass
// begins and writes its own peaks once its list has settled. A tile owes its write from its last
// sample pair on, and a later tile's read waits for that write, so reads and valid bits always
// see every older tile's peaks.
module frc_peak_table
  import frc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_se,

  input  logic                   read_request,
  input  logic [TILE_INFO_W-1:0] read_info,
  input  logic                   tile_last,

  input  logic                   write_request,
  input  logic [6:0]             write_column,
  input  logic [3:0][15:0]       write_value,
  input  logic [3:0][9:0]        write_pos,

  output logic [3:0][9:0]        above_pos,
  output logic [3:0]             above_positive,
  output logic                   above_valid
);

  logic [MAX_COLUMNS-1:0] column_valid;
  logic                   read_pending;
  logic [6:0]             read_column;
  logic                   read_frame_start;
  logic                   write_owed;
  logic                   write_pending;
  logic                   write_issue;
  logic                   read_issue;

  logic                   second_beat;
  logic                   beat_write;
  logic [6:0]             beat_column;

  logic                   ram_ce;
  logic                   ram_we;
  logic [7:0]             ram_addr;
  logic [PEAK_W-1:0]      ram0_wdata;
  logic [PEAK_W-1:0]      ram1_wdata;
  logic [PEAK_W-1:0]      ram0_rdata;
  logic [PEAK_W-1:0]      ram1_rdata;
  logic                   capture;
  logic                   capture_beat;

  // requests
  assign write_issue = write_pending & ~second_beat;
  assign read_issue  = read_pending & ~write_pending & ~write_owed & ~second_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending  <= 1'b0;
      write_owed    <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_pending  <= read_request | (read_pending & ~read_issue);
      write_owed    <= tile_last | (write_owed & ~write_issue);
      write_pending <= write_request | (write_pending & ~write_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_column      <= read_info[TILE_INFO_COLUMN_LSB +: 7];
      read_frame_start <= read_info[TILE_INFO_FRAME_START];
    end
  end

  // access sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      second_beat <= 1'b0;
      ram_ce      <= 1'b0;
    end else begin
      second_beat <= write_issue | read_issue;
      ram_ce      <= second_beat | write_issue | read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (second_beat) begin
      ram_we   <= beat_write;
      ram_addr <= {beat_column, 1'b1};
    end else if (write_pending) begin
      beat_write  <= 1'b1;
      beat_column <= write_column;
      ram_we      <= 1'b1;
      ram_addr    <= {write_column, 1'b0};
    end else begin
      beat_write  <= 1'b0;
      beat_column <= read_column;
      ram_we      <= 1'b0;
      ram_addr    <= {read_column, 1'b0};
    end
  end

  // valid bits
  // The first tile of a frame clears them when its read is issued, which is after the write of
  // the frame's last tile, so no bit of the old frame survives the clear.
  always_ff @(posedge clk) begin
    if (rst || (read_issue && read_frame_start)) begin
      column_valid <= '0;
    end else if (write_issue) begin
      column_valid[write_column] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      above_valid <= column_valid[read_column] & ~read_frame_start;
    end
  end

  // memories
  assign ram0_wdata = ram_addr[0] ? {8'b0, write_value[1], write_pos[1]}
                                  : {8'b0, write_value[0], write_pos[0]};
  assign ram1_wdata = ram_addr[0] ? {8'b0, write_value[3], write_pos[3]}
                                  : {8'b0, write_value[2], write_pos[2]};

  frc_ram_256x34 u_peak_ram0 (
    .clk     (clk),
    .test_se (test_se),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram0_wdata),
    .rdata   (ram0_rdata)
  );

  frc_ram_256x34 u_peak_ram1 (
    .clk     (clk),
    .test_se (test_se),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram1_wdata),
    .rdata   (ram1_rdata)
  );

  // above registers
  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
    end else begin
      capture <= ram_ce & ~ram_we;
    end
  end

  always_ff @(posedge clk) begin
    capture_beat <= ram_addr[0];
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      above_pos[{1'b0, capture_beat}]      <= ram0_rdata[9:0];
      above_pos[{1'b1, capture_beat}]      <= ram1_rdata[9:0];
      above_positive[{1'b0, capture_beat}] <= ~ram0_rdata[25] & (|ram0_rdata[24:10]);
      above_positive[{1'b1, capture_beat}] <= ~ram1_rdata[25] & (|ram1_rdata[24:10]);
    end
  end

endmodule
