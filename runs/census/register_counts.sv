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
