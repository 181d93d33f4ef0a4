// Unit testbench of the normalizer: replays a cycle list and compares every output
module frc_normalizer_tb;

  localparam int TAG_W = 8;

  logic             clk;
  logic             rst;
  logic             en;
  logic             in_valid;
  logic [23:0]      in_a0;
  logic [23:0]      in_b0;
  logic [23:0]      in_a1;
  logic [23:0]      in_b1;
  logic [TAG_W-1:0] in_tag;
  logic             out_valid;
  logic [23:0]      out_p0;
  logic [23:0]      out_p1;
  logic [TAG_W-1:0] out_tag;

  logic [111:0]     stimulus [$];
  logic [79:0]      expected [$];

  frc_normalizer #(
    .TAG_W (TAG_W)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .en        (en),
    .in_valid  (in_valid),
    .in_a0     (in_a0),
    .in_b0     (in_b0),
    .in_a1     (in_a1),
    .in_b1     (in_b1),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_p0    (out_p0),
    .out_p1    (out_p1),
    .out_tag   (out_tag)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // vector files
  task automatic read_words(input string path, input int width, output int count);
    int           file;
    logic [127:0] word;
    file  = $fopen(path, "r");
    count = 0;
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h\n", word) == 1) begin
      if (width == 112) begin
        stimulus.push_back(word[111:0]);
      end else begin
        expected.push_back(word[79:0]);
      end
      count++;
    end
    $fclose(file);
  endtask

  initial begin
    string        folder;
    int           stimulus_count;
    int           expected_count;
    int           taken;
    int           errors;
    int           en_index;
    logic [111:0] word;
    logic [79:0]  want;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "missing +vectors=FOLDER");
    end
    read_words({folder, "/normalizer_stimulus.hex"}, 112, stimulus_count);
    read_words({folder, "/normalizer_expected.hex"}, 80, expected_count);
    if (stimulus_count == 0 || expected_count == 0) begin
      $fatal(1, "empty vector files in %s", folder);
    end
    if (dut.LATENCY != 8) begin
      $fatal(1, "vectors assume a latency of 8, the normalizer states %0d", dut.LATENCY);
    end

    taken    = 0;
    errors   = 0;
    en_index = 0;
    rst      = 1'b1;
    en       = 1'b0;
    in_valid = 1'b0;
    repeat (3) @(negedge clk);

    foreach (stimulus[i]) begin
      @(negedge clk);
      word     = stimulus[i];
      rst      = word[111];
      en       = word[110];
      in_valid = word[109];
      in_tag   = word[96 +: TAG_W];
      in_b1    = word[95:72];
      in_a1    = word[71:48];
      in_b0    = word[47:24];
      in_a0    = word[23:0];
      #1;

      if (!rst && $isunknown(out_valid)) begin
        $error("cycle %0d: out_valid unknown", i);
        errors++;
      end

      // an output counts in an enabled cycle outside reset
      if (!rst && en && out_valid) begin
        if (taken >= expected_count) begin
          $error("cycle %0d: unexpected output %0d", i, taken);
          errors++;
        end else begin
          want = expected[taken];
          if (want[79:56] !== 24'(en_index) || want[55:48] !== out_tag ||
              want[47:24] !== out_p1 || want[23:0] !== out_p0) begin
            $display("expected enable %0d tag %02x p0 %06x p1 %06x", want[79:56], want[55:48],
                     want[23:0], want[47:24]);
            $error("output %0d at enable %0d: tag %02x p0 %06x p1 %06x", taken, en_index, out_tag,
                   out_p0, out_p1);
            errors++;
          end
        end
        taken++;
      end
      if (!rst && en) begin
        en_index++;
      end
      if (errors > 20) begin
        $fatal(1, "too many mismatches");
      end
    end

    if (taken != expected_count) begin
      $error("%0d outputs, expected %0d", taken, expected_count);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS: normalizer, %0d cycles, %0d outputs compared", stimulus_count, taken);
    $finish;
  end

endmodule
