// Integrator's top of the try: the block as a macro, one flop on each side of two ports
module frc_try_top (fab_clk, vec_clk, fab_rst_n, test_mode, test_se, lsi_in, vec_out);
  input fab_clk;
  input vec_clk;
  input fab_rst_n;
  input test_mode;
  input test_se;
  input lsi_in;
  output vec_out;

  wire lsi_data;
  wire vec_data;
  wire [127:1] lsi_open;
  wire [39:1] vec_open;

  DFFHQNx1_ASAP7_75t_R u_lsi_flop (.CLK(fab_clk), .D(lsi_in), .QN(lsi_data));
  DFFHQNx1_ASAP7_75t_R u_vec_flop (.CLK(vec_clk), .D(vec_data), .QN(vec_out));

  matapedia_frc u_frc (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .test_mode(test_mode),
    .test_se(test_se),
    .lsi_tdata({lsi_open, lsi_data}),
    .vec_data({vec_open, vec_data})
  );
endmodule
