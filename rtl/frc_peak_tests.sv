// Lattice test and peak agreement for a settled peak list, in three register stages.
//
// The first stage holds the tile's peaks and the above entry until the next tile settles. The
// table writes from it and the handoff takes its vectors and tile information from it, so only
// the test results go through the later stages. Displacements are 5-bit coordinates added
// modulo 32, which gives the wrap to -16..15 for free.
module frc_peak_tests
  import frc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   start,
  input  logic [TILE_INFO_W-1:0] list_info,
  input  logic [3:0][15:0]       peak_value,
  input  logic [3:0][9:0]        peak_pos,
  input  logic [3:0][9:0]        above_pos,
  input  logic [3:0]             above_positive,
  input  logic                   above_valid,
  input  logic [3:0]             cfg_peak_ratio,
  input  logic [1:0]             cfg_agree_tol,
  input  logic [14:0]            cfg_peak_floor,

  output logic                   held_valid,
  output logic [TILE_INFO_W-1:0] held_info,
  output logic [3:0][15:0]       held_value,
  output logic [3:0][9:0]        held_pos,

  output logic                   result_valid,
  output logic                   result_flagged,
  output logic [7:0]             result_ok,
  output logic [TILE_INFO_W-1:0] result_info,
  output logic [95:0]            result_peaks
);

  logic [3:0]      peak_ratio;
  logic [1:0]      agree_tol;
  logic [14:0]     peak_floor;

  logic            above_present;
  logic [3:0][9:0] held_above_pos;
  logic [7:0]      held_positive;

  logic [7:0][9:0] candidate_pos;
  logic [4:0]      lattice_x;
  logic [4:0]      lattice_y;
  logic [7:0]      agree;

  logic            stage2_valid;
  logic [7:0]      stage2_agree;
  logic            stage2_lattice;
  logic            stage2_positive;
  logic [20:0]     stage2_product;
  logic [20:0]     second_scaled;
  logic            above_floor;

  // Offset w lies within tol of 0 modulo 32 when (w + tol) mod 32 <= 2 tol.
  function automatic logic near(input logic [4:0] offset, input logic [1:0] tolerance);
    logic [4:0] shifted;
    shifted = offset + {3'b0, tolerance};
    return shifted <= {2'b0, tolerance, 1'b0};
  endfunction

  // Peak k agrees with lattice point n of the dominant peak when p[k] - p[0] - n L is near 0.
  // With L = p[1] - p[0] the three offsets are p[k] - p[0], p[k] - p[1] and p[k] + p[1] - 2 p[0].
  function automatic logic on_lattice(input logic [9:0] point, input logic [9:0] first,
                                      input logic [9:0] second, input logic [1:0] tolerance);
    logic [4:0] twice_x;
    logic [4:0] twice_y;
    twice_x = {first[3:0], 1'b0};
    twice_y = {first[8:5], 1'b0};
    return (near(point[4:0] - first[4:0], tolerance) & near(point[9:5] - first[9:5], tolerance)) |
           (near(point[4:0] - second[4:0], tolerance) & near(point[9:5] - second[9:5], tolerance)) |
           (near(point[4:0] + second[4:0] - twice_x, tolerance) &
            near(point[9:5] + second[9:5] - twice_y, tolerance));
  endfunction

  // core-side copies of the static configuration
  // The ring registers are copied on core_clk, so that the crossing bound of one core period ends
  // here and the products below time core to core. The copies reload every cycle and take no
  // reset, so the tests see a write one core cycle after the ring register takes it.
  always_ff @(posedge clk) begin
    peak_ratio <= cfg_peak_ratio;
    agree_tol  <= cfg_agree_tol;
    peak_floor <= cfg_peak_floor;
  end

  // stage 1: hold
  assign above_present = above_valid & ~list_info[TILE_INFO_FIRST_ROW];

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held_info      <= list_info;
      held_value     <= peak_value;
      held_pos       <= peak_pos;
      held_above_pos <= above_pos;
      for (int k = 0; k < 4; k++) begin
        held_positive[k]     <= ~peak_value[k][15] & (|peak_value[k][14:0]);
        held_positive[k + 4] <= above_positive[k] & above_present;
      end
    end
  end

  // stage 2: agreement, lattice and peak ratio
  assign lattice_x = held_pos[1][4:0] - held_pos[0][4:0];
  assign lattice_y = held_pos[1][9:5] - held_pos[0][9:5];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate_pos[k]     = held_pos[k];
      candidate_pos[k + 4] = held_above_pos[k];
    end
    for (int k = 0; k < 8; k++) begin
      agree[k] = held_positive[k] &
                 on_lattice(candidate_pos[k], held_pos[0], held_pos[1], agree_tol);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_agree    <= agree;
    stage2_lattice  <= ~(near(lattice_x, 2'd1) & near(lattice_y, 2'd1));
    stage2_positive <= held_positive[0];
    stage2_product  <= $signed({1'b0, peak_ratio}) * $signed(held_value[0]);
  end

  // stage 3: flag
  // Flag and ok bits are forced low outside the result cycle, so they never carry an unknown
  // value after a reset.
  assign second_scaled = {held_value[1][15], held_value[1], 4'b0};

  // The first peak is held until the next tile settles, so it is still valid here. Only a
  // positive peak can flag, so the floor is compared on its low 15 bits.
  assign above_floor = held_value[0][14:0] >= peak_floor;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid   <= 1'b0;
      result_flagged <= 1'b0;
      result_ok      <= '0;
    end else begin
      result_valid   <= stage2_valid;
      result_flagged <= stage2_valid & stage2_positive & stage2_lattice & above_floor &
                        ($signed(second_scaled) >= $signed(stage2_product));
      result_ok      <= {8{stage2_valid}} & stage2_agree;
    end
  end

  // handoff vectors
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      result_peaks[12*k +: 12]       = {held_pos[k][9], held_pos[k][9:5],
                                        held_pos[k][4], held_pos[k][4:0]};
      result_peaks[12*(k + 4) +: 12] = {held_above_pos[k][9], held_above_pos[k][9:5],
                                        held_above_pos[k][4], held_above_pos[k][4:0]};
    end
  end

  assign result_info = held_info;

endmodule
