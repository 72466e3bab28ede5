module reciprocal_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] d;
  logic        out_valid;
  logic [31:0] result;

  logic [63:0] expected_queue [$];
  int          checked = 0;
  int          mismatches = 0;
  int          flip = -1;

  always #1 clk = ~clk;

  reciprocal u_dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .in_valid(in_valid),
    .d(d),
    .out_valid(out_valid),
    .result(result)
  );

  // Nearest rounding of 2^k / M without ties: the significand R of the
  // result must satisfy (2R - 1) M < 2^48 < (2R + 1) M with M the input's.
  function automatic bit nearest(logic [31:0] operand, logic [31:0] value);
    longint unsigned mantissa;
    longint unsigned significand;
    int              exponent;
    mantissa = {40'd1, operand[22:0]};
    significand = {40'd1, value[22:0]};
    exponent = 253 - int'(operand[30:23]);
    if (exponent <= 0) begin
      return value == {operand[31], 31'd0};
    end
    if (value[31] != operand[31] || int'(value[30:23]) != exponent) begin
      return 1'b0;
    end
    return (2 * significand - 1) * mantissa < (64'd1 << 48) && (64'd1 << 48) < (2 * significand + 1) * mantissa;
  endfunction

  // checker; a word of all ones in the expected half marks a sweep input
  always @(negedge clk) begin
    if (!reset && out_valid) begin
      logic [63:0] entry;
      logic        good;
      if (expected_queue.size() == 0) begin
        $error("reciprocal: result %08h with nothing expected", result);
        mismatches++;
      end
      else begin
        entry = expected_queue.pop_front();
        // +flip=N spoils one comparison, to see the check fail
        if (entry[31:0] == 32'hffffffff) begin
          good = nearest(entry[63:32], result ^ 32'(checked == flip));
        end
        else begin
          good = result === (entry[31:0] ^ 32'(checked == flip));
        end
        checked++;
        if (!good) begin
          mismatches++;
          if (mismatches <= 20) begin
            $display("MISMATCH recip %08h got %08h expected %08h", entry[63:32], result, entry[31:0]);
          end
        end
      end
    end
  end

  task automatic feed(logic [31:0] operand, logic [31:0] expected);
    in_valid <= 1'b1;
    d <= operand;
    expected_queue.push_back({operand, expected});
    @(negedge clk);
  endtask

  initial begin
    string path;
    string line;
    int    file;
    int    declared;
    int    fed;
    int    sweep;
    logic [31:0] word [2];
    void'($value$plusargs("flip=%d", flip));
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    fed = 0;
    declared = -1;
    if ($value$plusargs("vectors=%s", path)) begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $fatal(1, "reciprocal: cannot open %s", path);
      end
      while (declared < 0) begin
        if ($fgets(line, file) == 0) begin
          $fatal(1, "reciprocal: no vector count in %s", path);
        end
        if (line.substr(0, 0) != "#") begin
          if ($sscanf(line, "%d", declared) != 1) begin
            $fatal(1, "reciprocal: no vector count in %s", path);
          end
        end
      end
      while ($fgets(line, file) > 0) begin
        if ($sscanf(line, "%h %h", word[0], word[1]) != 2) begin
          $fatal(1, "reciprocal: cannot read line %0d of %s: %s", fed + 3, path, line);
        end
        feed(word[0], word[1]);
        fed++;
      end
      $fclose(file);
    end
    else if ($value$plusargs("sweep=%d", sweep)) begin
      // every fraction at one biased exponent, both signs in turn
      path = $sformatf("sweep of exponent %0d", sweep);
      declared = 1 << 23;
      for (int fraction = 0; fraction < (1 << 23); fraction++) begin
        feed({fraction[0], 8'(sweep), 23'(fraction)}, fraction == 0 ? 32'h0 : 32'hffffffff);
        if (fraction == 0) begin
          // the power of two is exact, and 2^-127 flushes
          expected_queue[expected_queue.size() - 1][31:0] = sweep == 254 ? 32'd0 : {1'b0, 8'(254 - sweep), 23'd0};
        end
        fed++;
      end
    end
    else begin
      $fatal(1, "reciprocal: give +vectors=FILE or +sweep=EXPONENT");
    end
    in_valid <= 1'b0;
    repeat (20) @(negedge clk);
    if (fed != declared) begin
      $display("UNIT FAIL reciprocal: %0d vectors read, %0d declared", fed, declared);
      $fatal(1);
    end
    if (checked != fed || expected_queue.size() != 0) begin
      $display("UNIT FAIL reciprocal: %0d results for %0d vectors", checked, fed);
      $fatal(1);
    end
    if (mismatches != 0) begin
      $display("UNIT FAIL reciprocal: %0d of %0d results differ (%s)", mismatches, checked, path);
      $fatal(1);
    end
    $display("UNIT PASS reciprocal: %0d results match (%s)", checked, path);
    $finish;
  end

endmodule
