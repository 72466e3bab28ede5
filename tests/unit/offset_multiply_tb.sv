module offset_multiply_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] origin;
  logic [31:0] inverse;
  logic        out_valid;
  logic [31:0] offset_down;
  logic [31:0] offset_up;

  logic [127:0] expected_queue [$];
  int           checked = 0;
  int           mismatches = 0;
  int           flip = -1;

  always #1 clk = ~clk;

  offset_multiply u_dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .in_valid(in_valid),
    .origin(origin),
    .inverse(inverse),
    .out_valid(out_valid),
    .offset_down(offset_down),
    .offset_up(offset_up),
    .origin_out(),
    .inverse_out()
  );

  always @(negedge clk) begin
    if (!reset && out_valid) begin
      logic [127:0] entry;
      if (expected_queue.size() == 0) begin
        $error("offset_multiply: result with nothing expected");
        mismatches++;
      end
      else begin
        entry = expected_queue.pop_front();
        // +flip=N spoils one expected value, to see the check fail
        entry[0] = entry[0] ^ (checked == flip);
        checked++;
        if (offset_down !== entry[63:32] || offset_up !== entry[31:0]) begin
          mismatches++;
          if (mismatches <= 20) begin
            $display("MISMATCH offset %08h %08h got %08h %08h expected %08h %08h",
                     entry[127:96], entry[95:64], offset_down, offset_up, entry[63:32], entry[31:0]);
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
    logic [31:0] word [4];
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "offset_multiply: no +vectors=FILE");
    end
    void'($value$plusargs("flip=%d", flip));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "offset_multiply: cannot open %s", path);
    end
    declared = -1;
    while (declared < 0) begin
      if ($fgets(line, file) == 0) begin
        $fatal(1, "offset_multiply: no vector count in %s", path);
      end
      if (line.substr(0, 0) != "#") begin
        if ($sscanf(line, "%d", declared) != 1) begin
          $fatal(1, "offset_multiply: no vector count in %s", path);
        end
      end
    end
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    fed = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%h %h %h %h", word[0], word[1], word[2], word[3]) != 4) begin
        $fatal(1, "offset_multiply: cannot read line %0d of %s: %s", fed + 3, path, line);
      end
      in_valid <= 1'b1;
      origin <= word[0];
      inverse <= word[1];
      expected_queue.push_back({word[0], word[1], word[2], word[3]});
      fed++;
      @(negedge clk);
    end
    in_valid <= 1'b0;
    $fclose(file);
    repeat (10) @(negedge clk);
    if (fed != declared) begin
      $display("UNIT FAIL offset_multiply: %0d vectors read, %0d declared", fed, declared);
      $fatal(1);
    end
    if (checked != fed || expected_queue.size() != 0) begin
      $display("UNIT FAIL offset_multiply: %0d results for %0d vectors", checked, fed);
      $fatal(1);
    end
    if (mismatches != 0) begin
      $display("UNIT FAIL offset_multiply: %0d of %0d results differ (%s)", mismatches, checked, path);
      $fatal(1);
    end
    $display("UNIT PASS offset_multiply: %0d results match (%s)", checked, path);
    $finish;
  end

endmodule
