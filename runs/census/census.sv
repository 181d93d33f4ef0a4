// Cycle counts of the memories and the clock gate on the top-level bench, bound into the RTL

// Enabled and write cycles of a single-port memory
module census_ram (
  input logic clk,
  input logic ce,
  input logic we
);

  longint cycles = 0;
  longint enabled = 0;
  longint writes = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (ce === 1'b1) begin
      enabled <= enabled + 1;
      if (we === 1'b1) begin
        writes <= writes + 1;
      end
    end
  end

  final $display("CENSUS ram %m cycles=%0d enabled=%0d writes=%0d", cycles, enabled, writes);

endmodule

// Write and read cycles of a two-clock register file, each on its own clock
module census_regfile (
  input logic wclk,
  input logic we,
  input logic rclk,
  input logic re
);

  longint write_cycles = 0;
  longint writes = 0;
  longint read_cycles = 0;
  longint reads = 0;

  always @(posedge wclk) begin
    write_cycles <= write_cycles + 1;
    if (we === 1'b1) begin
      writes <= writes + 1;
    end
  end

  always @(posedge rclk) begin
    read_cycles <= read_cycles + 1;
    if (re === 1'b1) begin
      reads <= reads + 1;
    end
  end

  final $display("CENSUS regfile %m write_cycles=%0d writes=%0d read_cycles=%0d reads=%0d",
                 write_cycles, writes, read_cycles, reads);

endmodule

// Peak table: both RAMs are read together and land in the above registers the next cycle
module census_peak_use (
  input logic clk,
  input logic capture
);

  longint used = 0;

  always @(posedge clk) begin
    if (capture === 1'b1) begin
      used <= used + 1;
    end
  end

  final begin
    $display("CENSUS use %m up=1 ram=u_peak_ram0 used=%0d", used);
    $display("CENSUS use %m up=1 ram=u_peak_ram1 used=%0d", used);
  end

endmodule

// Candidate lists: the sequencer takes the read word into me_vector the next cycle
module census_cand_use (
  input logic clk,
  input logic capture,
  input logic tile_list
);

  longint used [2] = '{0, 0};

  always @(posedge clk) begin
    if (capture === 1'b1 && !$isunknown(tile_list)) begin
      used[tile_list] <= used[tile_list] + 1;
    end
  end

  final begin
    $display("CENSUS use %m up=1 ram=u_cand_ram0 used=%0d", used[0]);
    $display("CENSUS use %m up=1 ram=u_cand_ram1 used=%0d", used[1]);
  end

endmodule

// Luma RAMs: an op's three words a row parity are registered the next cycle, and the S stage
// keeps only the 80 bits at 10 * offset of the rotated 180-bit span, so a word counts as used
// when that window covers any of its bits.
module census_luma_use (
  input logic       clk,
  input logic       r_valid,
  input logic       r_load,
  input logic       r_ref,
  input logic [1:0] r_rotate,
  input logic [2:0] r_offset
);

  longint used [6] = '{0, 0, 0, 0, 0, 0};

  function automatic int span_position(input int word, input logic [1:0] rotate);
    case (rotate)
      2'd1:    return (word + 2) % 3;
      2'd2:    return (word + 1) % 3;
      default: return word;
    endcase
  endfunction

  always @(posedge clk) begin
    if (r_valid === 1'b1 && (r_load === 1'b1 || r_ref === 1'b1) && !$isunknown({r_rotate, r_offset})) begin
      for (int m = 0; m < 6; m++) begin
        automatic int low = 60 * span_position(m % 3, r_rotate);
        automatic int first = 10 * int'(r_offset);
        if (low < first + 80 && low + 60 > first) begin
          used[m] <= used[m] + 1;
        end
      end
    end
  end

  final begin
    for (int m = 0; m < 6; m++) begin
      $display("CENSUS use %m up=2 ram=u_luma_ram%0d used=%0d", m, used[m]);
    end
  end

endmodule

// Transform RAMs: a path read is taken into its word register on the first advance after it,
// and a cross-power read for the spectrum output into stage3_b on the advance after it.
module census_transform_use (
  input logic       clk,
  input logic       advance,
  input logic [5:0] ram_read_last,
  input logic [1:0] spectrum_read
);

  longint used [6] = '{0, 0, 0, 0, 0, 0};
  logic [1:0] spectrum_last = '0;

  always @(posedge clk) begin
    spectrum_last <= spectrum_read;
    if (advance === 1'b1) begin
      for (int r = 0; r < 6; r++) begin
        if (ram_read_last[r] === 1'b1 || (r >= 4 && spectrum_last[r-4] === 1'b1)) begin
          used[r] <= used[r] + 1;
        end
      end
    end
  end

  final begin
    for (int r = 0; r < 4; r++) begin
      $display("CENSUS use %m up=1 ram=g_corner[%0d].u_corner_ram used=%0d", r, used[r]);
    end
    for (int r = 0; r < 2; r++) begin
      $display("CENSUS use %m up=1 ram=g_cross[%0d].u_cross_ram used=%0d", r, used[4+r]);
    end
  end

endmodule

// Two-clock FIFO: the word fetched last cycle goes to the head or the skid register unless
// the FIFO drains
module census_fifo_use (
  input logic read_clk,
  input logic inflight,
  input logic read_drain,
  input logic skid_valid,
  input logic wide
);

  longint used = 0;

  always @(posedge read_clk) begin
    if (inflight === 1'b1 && read_drain !== 1'b1 && skid_valid !== 1'b1) begin
      used <= used + 1;
    end
  end

  final $display("CENSUS use %m up=1 ram=%s used=%0d", wide ? "g_regfile_64.g_slice[*].u_regfile" : "g_regfile_32.u_regfile", used);

endmodule

// Clock gate: enable as sampled at each rising edge of the free clock, and edges passed
module census_clock_gate (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint edges = 0;
  longint enabled = 0;
  longint test_enabled = 0;
  longint passed = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (enable === 1'b1) begin
      enabled <= enabled + 1;
    end
    if (test_enable === 1'b1) begin
      test_enabled <= test_enabled + 1;
    end
  end

  always @(posedge gated_clk) begin
    passed <= passed + 1;
  end

  final $display("CENSUS gate %m edges=%0d enabled=%0d test_enabled=%0d passed=%0d",
                 edges, enabled, test_enabled, passed);

endmodule

bind frc_ram_256x64 census_ram u_census (.clk(clk), .ce(ce), .we(we));
bind frc_ram_256x34 census_ram u_census (.clk(clk), .ce(ce), .we(we));
bind frc_ram_64x28 census_ram u_census (.clk(clk), .ce(ce), .we(we));
bind frc_regfile_64x64 census_regfile u_census (.wclk(wclk), .we(we), .rclk(rclk), .re(re));
bind frc_regfile_32x46 census_regfile u_census (.wclk(wclk), .we(we), .rclk(rclk), .re(re));
bind frc_peak_table census_peak_use u_census (.clk(clk), .capture(capture));
bind frc_rematch census_cand_use u_census (.clk(clk), .capture(u_sequencer.capture), .tile_list(tile_list));
bind frc_sad_pipe census_luma_use u_census (.clk(clk), .r_valid(r_valid), .r_load(r_load), .r_ref(r_ref),
  .r_rotate(r_rotate), .r_offset(r_offset));
bind frc_transform census_transform_use u_census (.clk(clk), .advance(advance),
  .ram_read_last(ram_read_last), .spectrum_read(spectrum_read));
bind frc_fifo_2clk census_fifo_use u_census (.read_clk(read_clk), .inflight(inflight), .read_drain(read_drain),
  .skid_valid(skid_valid), .wide(ADDR_W == 6));
bind frc_clock_gate census_clock_gate u_census (.clk(clk), .enable(enable), .test_enable(test_enable),
  .gated_clk(gated_clk));
