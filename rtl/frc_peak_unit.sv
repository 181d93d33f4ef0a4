// Peak search, lattice test and row-above table, with the handoff to the rematch unit.
//
// We keep the tile's four largest correlation samples as they stream in, and read the entry of
// the tile above while the surface is still arriving. After the last sample pair the list
// settles in 2 cycles, the tests take 3 and the handoff crosses the inside corner in 3 more
// register stages, so match_start follows the last pair by 8 cycles.
module frc_peak_unit
  import frc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_se,

  input  logic                   corr_valid,
  input  logic                   corr_first,
  input  logic                   corr_last,
  input  logic [9:0]             corr_pos0,
  input  logic [15:0]            corr_val0,
  input  logic [9:0]             corr_pos1,
  input  logic [15:0]            corr_val1,
  input  logic [TILE_INFO_W-1:0] corr_info,

  input  logic [3:0]             cfg_peak_ratio,
  input  logic [1:0]             cfg_agree_tol,
  input  logic [14:0]            cfg_peak_floor,

  output logic                   match_start,
  output logic                   match_flagged,
  output logic [TILE_INFO_W-1:0] match_info,
  output logic [95:0]            match_peaks,
  output logic [7:0]             match_peaks_ok,
  output logic                   evt_flagged
);

  localparam int TRANSPORT_STAGES = 3;

  logic                   list_done;
  logic [TILE_INFO_W-1:0] list_info;
  logic [3:0][15:0]       peak_value;
  logic [3:0][9:0]        peak_pos;

  logic [3:0][9:0]        above_pos;
  logic [3:0]             above_positive;
  logic                   above_valid;

  logic                   held_valid;
  logic [TILE_INFO_W-1:0] held_info;
  logic [3:0][15:0]       held_value;
  logic [3:0][9:0]        held_pos;

  logic                   result_valid;
  logic                   result_flagged;
  logic [7:0]             result_ok;
  logic [TILE_INFO_W-1:0] result_info;
  logic [95:0]            result_peaks;

  logic [TRANSPORT_STAGES-1:0]                  transport_valid;
  logic [TRANSPORT_STAGES-1:0]                  transport_flagged;
  logic [TRANSPORT_STAGES-1:0][7:0]             transport_ok;
  logic [TRANSPORT_STAGES-1:0][TILE_INFO_W-1:0] transport_info;
  logic [TRANSPORT_STAGES-1:0][95:0]            transport_peaks;

  // peak list
  frc_peak_list u_list (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (corr_valid),
    .in_first   (corr_first),
    .in_last    (corr_last),
    .in_pos0    (corr_pos0),
    .in_value0  (corr_val0),
    .in_pos1    (corr_pos1),
    .in_value1  (corr_val1),
    .in_info    (corr_info),
    .list_done  (list_done),
    .list_info  (list_info),
    .peak_value (peak_value),
    .peak_pos   (peak_pos)
  );

  // row-above table
  frc_peak_table u_table (
    .clk            (clk),
    .rst            (rst),
    .test_se        (test_se),
    .read_request   (corr_valid & corr_first),
    .read_info      (corr_info),
    .tile_last      (corr_valid & corr_last),
    .write_request  (held_valid),
    .write_column   (held_info[TILE_INFO_COLUMN_LSB +: 7]),
    .write_value    (held_value),
    .write_pos      (held_pos),
    .above_pos      (above_pos),
    .above_positive (above_positive),
    .above_valid    (above_valid)
  );

  // lattice and agreement
  frc_peak_tests u_tests (
    .clk            (clk),
    .rst            (rst),
    .start          (list_done),
    .list_info      (list_info),
    .peak_value     (peak_value),
    .peak_pos       (peak_pos),
    .above_pos      (above_pos),
    .above_positive (above_positive),
    .above_valid    (above_valid),
    .cfg_peak_ratio (cfg_peak_ratio),
    .cfg_agree_tol  (cfg_agree_tol),
    .cfg_peak_floor (cfg_peak_floor),
    .held_valid     (held_valid),
    .held_info      (held_info),
    .held_value     (held_value),
    .held_pos       (held_pos),
    .result_valid   (result_valid),
    .result_flagged (result_flagged),
    .result_ok      (result_ok),
    .result_info    (result_info),
    .result_peaks   (result_peaks)
  );

  // transport across the inside corner
  always_ff @(posedge clk) begin
    if (rst) begin
      transport_valid   <= '0;
      transport_flagged <= '0;
      transport_ok      <= '0;
    end else begin
      transport_valid   <= {transport_valid[TRANSPORT_STAGES-2:0], result_valid};
      transport_flagged <= {transport_flagged[TRANSPORT_STAGES-2:0], result_flagged};
      transport_ok      <= {transport_ok[TRANSPORT_STAGES-2:0], result_ok};
    end
  end

  always_ff @(posedge clk) begin
    transport_info  <= {transport_info[TRANSPORT_STAGES-2:0], result_info};
    transport_peaks <= {transport_peaks[TRANSPORT_STAGES-2:0], result_peaks};
  end

  assign match_start    = transport_valid[TRANSPORT_STAGES-1];
  assign match_flagged  = transport_flagged[TRANSPORT_STAGES-1];
  assign match_peaks_ok = transport_ok[TRANSPORT_STAGES-1];
  assign match_info     = transport_info[TRANSPORT_STAGES-1];
  assign match_peaks    = transport_peaks[TRANSPORT_STAGES-1];
  assign evt_flagged    = transport_flagged[TRANSPORT_STAGES-1];

  // handoff budget
  // Twelve cycles after a last pair, unless a pipeline reset came in between, match_start must
  // have been high in one of those cycles. The window is spelled out in steps of at most six
  // cycles because some simulators take neither ranged delays nor long $past chains.
  handoff_within_12_cycles : assert property (@(posedge clk)
    $past($past(corr_valid && corr_last, 6), 6) &&
    !(rst || $past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4) ||
      $past(rst, 5) || $past(rst, 6) || $past($past(rst, 6), 1) || $past($past(rst, 6), 2) ||
      $past($past(rst, 6), 3) || $past($past(rst, 6), 4) || $past($past(rst, 6), 5) ||
      $past($past(rst, 6), 6))
    |->
    match_start || $past(match_start, 1) || $past(match_start, 2) || $past(match_start, 3) ||
    $past(match_start, 4) || $past(match_start, 5) || $past(match_start, 6) ||
    $past($past(match_start, 6), 1) || $past($past(match_start, 6), 2) ||
    $past($past(match_start, 6), 3) || $past($past(match_start, 6), 4) ||
    $past($past(match_start, 6), 5));

endmodule
