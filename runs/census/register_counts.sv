// Enable and load counts of one register that holds through a mux, bound into matapedia_frc
// enable is the bank's enable and change the register's own condition for taking new data.
// Every count is taken at the register's clock edge. stray counts state changes after an edge
// where change was off, which the analysis of the mux rules out, so any is an error.
module census_register #(
  parameter int ID = 0
) (
  input logic clock,
  input logic enable,
  input logic change,
  input logic state
);

  longint cycles = 0;
  longint enabled = 0;
  longint changes = 0;
  longint outside = 0;
  longint stray = 0;
  logic last_change = 1'b1;
  logic last_state = 1'b0;

  always @(posedge clock) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      enabled <= enabled + 1;
    end
    if (change === 1'b1) begin
      changes <= changes + 1;
      if (enable !== 1'b1) begin
        outside <= outside + 1;
      end
    end
    if (cycles > 0 && last_change === 1'b0 && state !== last_state) begin
      stray <= stray + 1;
    end
    last_change <= change;
    last_state <= state;
  end

  final $display("CENSUS register %0d cycles=%0d enabled=%0d changes=%0d outside=%0d stray=%0d",
                 ID, cycles, enabled, changes, outside, stray);

endmodule

// Rising edges at one clock gate cell and those it passes, bound into matapedia_frc
// The enables are sampled at the rising edge of the gate's own clock, as the cell's latch holds
// them. A passed edge while that clock is low is a pulse of the simulation and an error. Edges
// before the first input beat are also counted apart, since until then an enable can depend on
// registers without a reset, which start from whatever value the simulator gives them.
module census_gate_cell #(
  parameter int ID = 0
) (
  input logic clock,
  input logic enable,
  input logic test_enable,
  input logic gated_clock,
  input logic start
);

  longint edges = 0;
  longint enabled = 0;
  longint test_enabled = 0;
  longint passed = 0;
  longint pulses = 0;
  longint startup_edges = 0;
  longint startup_passed = 0;
  logic started = 1'b0;

  always @(posedge start) begin
    started <= 1'b1;
  end

  always @(posedge clock) begin
    edges <= edges + 1;
    if (started !== 1'b1) begin
      startup_edges <= startup_edges + 1;
    end
    if (enable === 1'b1) begin
      enabled <= enabled + 1;
    end
    if (test_enable === 1'b1) begin
      test_enabled <= test_enabled + 1;
    end
  end

  always @(posedge gated_clock) begin
    passed <= passed + 1;
    if (clock !== 1'b1) begin
      pulses <= pulses + 1;
    end
    if (started !== 1'b1) begin
      startup_passed <= startup_passed + 1;
    end
  end

  final $display("CENSUS clock_gate %0d edges=%0d enabled=%0d test_enabled=%0d passed=%0d pulses=%0d startup_edges=%0d startup_passed=%0d",
                 ID, edges, enabled, test_enabled, passed, pulses, startup_edges, startup_passed);

endmodule
