module plane_unit_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [7:0]  plane;
  logic [7:0]  scale;
  logic [31:0] inverse;
  logic [31:0] offset;
  logic        low;
  logic        out_valid;
  logic [31:0] distance;
  logic        exit;
  logic        outside;

  logic [127:0] expected_queue [$];
  int           checked = 0;
  int           mismatches = 0;
  int           flip = -1;

  always #1 clk = ~clk;

  logic [5:0]  valid;

  valid_pipe #(
    .DEPTH(5)
  ) u_valid (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .valid(valid)
  );

  assign out_valid = valid[5];

  plane_unit u_dut (
    .clk(clk),
    .test_enable(1'b0),
    .valid(valid[4:0]),
    .plane(plane),
    .scale(scale),
    .inverse(inverse),
    .offset(offset),
    .origin(32'd0),
    .low(low),
    .distance(distance),
    .exit(exit),
    .outside(outside)
  );

  // The vectors give a NaN distance as such. The unit already applies the
  // slab rule, which makes it minus infinity at an entry and plus infinity
  // at an exit.
  always @(negedge clk) begin
    if (!reset && out_valid) begin
      logic [127:0] entry;
      logic [31:0]  expected;
      if (expected_queue.size() == 0) begin
        $error("plane_unit: result with nothing expected");
        mismatches++;
      end
      else begin
        entry = expected_queue.pop_front();
        checked++;
        expected = entry[31:0];
        if (expected[30:0] > 31'h7f800000) begin
          expected = entry[32] ? 32'h7f800000 : 32'hff800000;
        end
        // +flip=N spoils one expected value, to see the check fail
        expected[0] = expected[0] ^ (checked == flip + 1);
        if (distance !== expected || exit !== entry[32] || outside !== 1'b0) begin
          mismatches++;
          if (mismatches <= 20) begin
            $display("MISMATCH plane %02h %02h %08h %08h exit %0d got %08h exit %0d outside %0d expected %08h",
                     entry[127:120], entry[119:112], entry[111:80], entry[79:48], entry[32], distance, exit, outside, expected);
          end
        end
      end
    end
  end

  initial begin
    string path;
    string line;
    int    file;
    int    declared;
    int    fed;
    logic [31:0] word [6];
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "plane_unit: no +vectors=FILE");
    end
    void'($value$plusargs("flip=%d", flip));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "plane_unit: cannot open %s", path);
    end
    declared = -1;
    while (declared < 0) begin
      if ($fgets(line, file) == 0) begin
        $fatal(1, "plane_unit: no vector count in %s", path);
      end
      if (line.substr(0, 0) != "#") begin
        if ($sscanf(line, "%d", declared) != 1) begin
          $fatal(1, "plane_unit: no vector count in %s", path);
        end
      end
    end
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    fed = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%h %h %h %h %h %h", word[0], word[1], word[2], word[3], word[4], word[5]) != 6) begin
        $fatal(1, "plane_unit: cannot read line %0d of %s: %s", fed + 3, path, line);
      end
      // the low plane is the entry for a positive inverse
      in_valid <= 1'b1;
      plane <= word[0][7:0];
      scale <= word[1][7:0];
      inverse <= word[2];
      offset <= word[3];
      low <= word[4][0] == word[2][31];
      expected_queue.push_back({word[0][7:0], word[1][7:0], word[2], word[3], 31'd0, word[4][0], word[5]});
      fed++;
      @(negedge clk);
    end
    in_valid <= 1'b0;
    $fclose(file);
    repeat (10) @(negedge clk);
    if (fed != declared) begin
      $display("UNIT FAIL plane_unit: %0d vectors read, %0d declared", fed, declared);
      $fatal(1);
    end
    if (checked != fed || expected_queue.size() != 0) begin
      $display("UNIT FAIL plane_unit: %0d results for %0d vectors", checked, fed);
      $fatal(1);
    end
    if (mismatches != 0) begin
      $display("UNIT FAIL plane_unit: %0d of %0d results differ (%s)", mismatches, checked, path);
      $fatal(1);
    end
    $display("UNIT PASS plane_unit: %0d results match (%s)", checked, path);
    $finish;
  end

endmodule
