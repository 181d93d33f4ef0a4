// Unit testbench of the transform path: replays a cycle list and compares every output
module frc_fft_path_tb;

  localparam int TAG_W = 8;

  logic             clk;
  logic             rst;
  logic             en;
  logic             in_valid;
  logic [15:0]      in_re;
  logic [15:0]      in_im;
  logic [TAG_W-1:0] in_tag;
  logic             inverse;
  logic [4:0]       scale;
  logic             out_valid;
  logic [4:0]       out_index;
  logic [15:0]      out_re;
  logic [15:0]      out_im;
  logic [TAG_W-1:0] out_tag;

  logic [63:0]      stimulus [$];
  logic [71:0]      expected [$];

  frc_fft_path #(
    .TAG_W (TAG_W)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .en        (en),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .in_tag    (in_tag),
    .inverse   (inverse),
    .scale     (scale),
    .out_valid (out_valid),
    .out_index (out_index),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_tag   (out_tag)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // vector files
  task automatic read_words(input string path, input int width, output int count);
    int          file;
    logic [79:0] word;
    file  = $fopen(path, "r");
    count = 0;
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h\n", word) == 1) begin
      if (width == 64) begin
        stimulus.push_back(word[63:0]);
      end else begin
        expected.push_back(word[71:0]);
      end
      count++;
    end
    $fclose(file);
  endtask

  initial begin
    string       folder;
    int          stimulus_count;
    int          expected_count;
    int          taken;
    int          errors;
    int          en_index;
    logic [63:0] word;
    logic [71:0] want;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "missing +vectors=FOLDER");
    end
    read_words({folder, "/fft_stimulus.hex"}, 64, stimulus_count);
    read_words({folder, "/fft_expected.hex"}, 72, expected_count);
    if (stimulus_count == 0 || expected_count == 0) begin
      $fatal(1, "empty vector files in %s", folder);
    end
    if (dut.LATENCY != 45) begin
      $fatal(1, "vectors assume a latency of 45, the path states %0d", dut.LATENCY);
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
      rst      = word[63];
      en       = word[62];
      in_valid = word[61];
      inverse  = word[60];
      scale    = word[59:55];
      in_tag   = word[32 +: TAG_W];
      in_im    = word[31:16];
      in_re    = word[15:0];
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
          if (want[71:48] !== 24'(en_index) || want[44:40] !== out_index ||
              want[39:32] !== out_tag || want[31:16] !== out_im || want[15:0] !== out_re) begin
            $display("expected enable %0d index %0d tag %02x (%0d, %0d)", want[71:48], want[44:40],
                     want[39:32], $signed(want[15:0]), $signed(want[31:16]));
            $error("output %0d at enable %0d: index %0d tag %02x (%0d, %0d)", taken, en_index,
                   out_index, out_tag, $signed(out_re), $signed(out_im));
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
    $display("PASS: transform path, %0d cycles, %0d outputs compared", stimulus_count, taken);
    $finish;
  end

endmodule
