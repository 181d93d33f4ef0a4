// Switching activity of the block over the whole run, bound into matapedia_frc
module census_saif_dump;

  string file;

  initial begin
    if (!$value$plusargs("saif=%s", file)) begin
      $fatal(1, "census: no +saif= file given");
    end
    $dumpfile(file);
    $dumpvars(0, matapedia_frc_tb.dut);
  end

endmodule

bind matapedia_frc census_saif_dump u_census_saif_dump ();
