// Ring-side registers: PLL control, status, configuration and event counters
//
// Core events reach the ring clock as two-bit Gray counts, each bit through a synchronizer, and
// the ring side adds the difference to the last count it saw. Only a ring reset clears the Gray
// counts, and the ring side takes its last count as 0 until that clearing has crossed, so a core
// reset or a PLL stop loses no event. The PLL enable pin falls at once with the enable bit or
// the ring reset and rises one ring cycle after the bit, so mult never changes while it is high,
// and an AND with not test_mode keeps scan shift from starting or reconfiguring the PLL.
module frc_registers
  import frc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_rst_n,
  input  logic        test_mode,

  // access from the ring node
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [15:0] access_data,
  output logic        access_error,
  input  logic [7:0]  read_address,
  output logic [15:0] read_data,
  input  logic        error_event,

  // status
  input  logic        pll_lock,
  input  logic        core_rst,

  // core events
  input  logic        core_clk,
  input  logic        evt_tile_done,
  input  logic        evt_flagged,
  input  logic        evt_restart,

  // static outputs
  output logic        pll_enable,
  output logic [5:0]  pll_mult,
  output logic [3:0]  cfg_peak_ratio,
  output logic [1:0]  cfg_agree_tol,
  output logic [3:0]  cfg_blend_shift,
  output logic [14:0] cfg_peak_floor
);

  // register map
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_PLL_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_PEAK_RATIO    = 8'h03;
  localparam logic [7:0] ADDR_AGREE_TOL     = 8'h04;
  localparam logic [7:0] ADDR_BLEND_SHIFT   = 8'h05;
  localparam logic [7:0] ADDR_PEAK_FLOOR    = 8'h06;
  localparam logic [7:0] ADDR_TILE_COUNT    = 8'h08;
  localparam logic [7:0] ADDR_FLAG_COUNT    = 8'h09;
  localparam logic [7:0] ADDR_RESTART_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_RING_ERRORS   = 8'h0B;

  logic        enable_bit;
  logic [5:0]  mult_field;
  logic [3:0]  peak_ratio;
  logic [1:0]  agree_tol;
  logic [3:0]  blend_shift;
  logic [14:0] peak_floor;
  logic [15:0] ring_errors;
  logic [15:0] event_count [3];
  logic [1:0]  status;

  // access check
  logic known;
  logic read_only;
  logic mult_refused;

  always_comb begin
    known     = 1'b1;
    read_only = 1'b0;
    case (access_address)
      ADDR_ID, ADDR_STATUS, ADDR_TILE_COUNT, ADDR_FLAG_COUNT, ADDR_RESTART_COUNT, ADDR_RING_ERRORS: begin
        read_only = 1'b1;
      end
      ADDR_PLL_CTRL, ADDR_PEAK_RATIO, ADDR_AGREE_TOL, ADDR_BLEND_SHIFT, ADDR_PEAK_FLOOR: begin
        read_only = 1'b0;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  assign mult_refused = (access_address == ADDR_PLL_CTRL) & enable_bit & (access_data[13:8] != mult_field);
  assign access_error = ~known | (access_write & (read_only | mult_refused));

  // writable registers
  logic write_ok;

  assign write_ok = access_valid & access_write & ~access_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_bit  <= 1'b0;
      peak_ratio  <= PEAK_RATIO_DEFAULT;
      agree_tol   <= AGREE_TOL_DEFAULT;
      blend_shift <= BLEND_SHIFT_DEFAULT;
      peak_floor  <= '0;
    end else if (write_ok) begin
      case (access_address)
        ADDR_PLL_CTRL: begin
          enable_bit <= access_data[0];
        end
        ADDR_PEAK_RATIO: begin
          peak_ratio <= access_data[3:0];
        end
        ADDR_AGREE_TOL: begin
          agree_tol <= access_data[1:0];
        end
        ADDR_BLEND_SHIFT: begin
          blend_shift <= access_data[3:0];
        end
        ADDR_PEAK_FLOOR: begin
          peak_floor <= access_data[14:0];
        end
        default: begin
        end
      endcase
    end
  end

  // The ring reset asserts at any time, so mult takes its reset value one ring cycle later,
  // when the enable pin has surely fallen.
  logic mult_reset;

  always_ff @(posedge clk) begin
    mult_reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (mult_reset) begin
      mult_field <= PLL_MULT_DEFAULT;
    end else if (write_ok && !rst && access_address == ADDR_PLL_CTRL) begin
      mult_field <= access_data[13:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_errors <= '0;
    end else if (error_event) begin
      ring_errors <= ring_errors + 16'd1;
    end
  end

  // status and the ring's view of core resets, however short
  logic lock_seen;
  logic core_rst_caught;
  logic core_rst_seen;

  frc_sync_bit u_lock_seen (
    .clk (clk),
    .d   (pll_lock),
    .q   (lock_seen)
  );

  frc_reset_sync #(
    .STAGES (2)
  ) u_core_rst_catch (
    .clk    (clk),
    .arst_n (~core_rst),
    .rst    (core_rst_caught)
  );

  frc_sync_bit u_core_rst_seen (
    .clk (clk),
    .d   (core_rst_caught),
    .q   (core_rst_seen)
  );

  assign status = {~core_rst_seen, lock_seen};

  // event counts: core-side Gray counters, ring-side totals
  // Only the ring reset clears the Gray counts, through a synchronizer on the core clock that
  // releases on the second core edge after the ring reset, however late that edge comes. The
  // reset pin sets it, not rst, since rst is a register that a simulation from drawn start
  // values can hold at 1 with no edge to set the synchronizer. Until
  // the clearing has crossed, the ring side holds its last count at 0 and adds nothing, so the
  // first step after the hold brings in every event since the clearing. The hold is one stage
  // longer than the Gray path.
  logic [2:0] event_pulse;
  logic       count_clear;
  logic       count_hold;

  assign event_pulse = {evt_restart, evt_flagged, evt_tile_done};

  frc_reset_sync #(
    .STAGES (2)
  ) u_count_clear (
    .clk    (core_clk),
    .arst_n (ring_rst_n),
    .rst    (count_clear)
  );

  frc_reset_sync #(
    .STAGES (3)
  ) u_count_hold (
    .clk    (clk),
    .arst_n (~count_clear),
    .rst    (count_hold)
  );

  for (genvar e = 0; e < 3; e++) begin : g_event
    logic [1:0] gray;
    logic [1:0] gray_seen;
    logic [1:0] count_seen;
    logic [1:0] count_last;
    logic [1:0] step;

    always_ff @(posedge core_clk) begin
      if (count_clear) begin
        gray <= 2'b00;
      end else if (event_pulse[e]) begin
        gray <= {gray[0], ~gray[1]};
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bit
      frc_sync_bit u_sync (
        .clk (clk),
        .d   (gray[b]),
        .q   (gray_seen[b])
      );
    end

    assign count_seen = {gray_seen[1], gray_seen[1] ^ gray_seen[0]};
    assign step       = count_seen - count_last;

    always_ff @(posedge clk) begin
      if (count_hold) begin
        count_last <= 2'd0;
      end else begin
        count_last <= count_seen;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        event_count[e] <= '0;
      end else if (!count_hold && step != 2'd0) begin
        event_count[e] <= event_count[e] + 16'(step);
      end
    end
  end

  // read data
  always_comb begin
    case (read_address)
      ADDR_ID:            read_data = CHIP_ID;
      ADDR_PLL_CTRL:      read_data = {2'b00, mult_field, 7'b0, enable_bit};
      ADDR_STATUS:        read_data = {14'b0, status};
      ADDR_PEAK_RATIO:    read_data = {12'b0, peak_ratio};
      ADDR_AGREE_TOL:     read_data = {14'b0, agree_tol};
      ADDR_BLEND_SHIFT:   read_data = {12'b0, blend_shift};
      ADDR_PEAK_FLOOR:    read_data = {1'b0, peak_floor};
      ADDR_TILE_COUNT:    read_data = event_count[0];
      ADDR_FLAG_COUNT:    read_data = event_count[1];
      ADDR_RESTART_COUNT: read_data = event_count[2];
      ADDR_RING_ERRORS:   read_data = ring_errors;
      default:            read_data = 16'h0000;
    endcase
  end

  // PLL enable pin
  // The hold asserts with the ring reset and releases two ring edges after it, once enable_bit
  // has been cleared on a clean edge. The armed copy delays the pin's rise by one ring cycle,
  // because a write that sets enable may change mult on the same edge.
  logic pll_hold;
  logic enable_armed;
  logic enable_ready;

  frc_reset_sync #(
    .STAGES (2)
  ) u_pll_hold (
    .clk    (clk),
    .arst_n (~rst),
    .rst    (pll_hold)
  );

  always_ff @(posedge clk) begin
    enable_armed <= enable_bit;
  end

  assign enable_ready = enable_bit & enable_armed & ~pll_hold;

  frc_and_cell u_pll_enable_and (
    .a (enable_ready),
    .b (~test_mode),
    .y (pll_enable)
  );

  // outputs
  assign pll_mult        = mult_field;
  assign cfg_peak_ratio  = peak_ratio;
  assign cfg_agree_tol   = agree_tol;
  assign cfg_blend_shift = blend_shift;
  assign cfg_peak_floor  = peak_floor;

endmodule
