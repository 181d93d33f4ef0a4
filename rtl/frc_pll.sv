// PLL macro, black box in synthesis and layout
module frc_pll (input logic ref_clk, output logic clk_out, input logic enable, input logic [5:0] mult, output logic lock);
endmodule
