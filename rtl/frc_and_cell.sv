// Two-input AND on a library cell that synthesis keeps
module frc_and_cell (
  input  logic a,
  input  logic b,
  output logic y
);

  AND2x2_ASAP7_75t_R u_cell (
    .A (a),
    .B (b),
    .Y (y)
  );

endmodule
