module dot_product_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] a0;
  logic [31:0] a1;
  logic [31:0] a2;
  logic [31:0] b0;
  logic [31:0] b1;
  logic [31:0] b2;
  logic [31:0] c;
  logic        out_valid;
  logic [31:0] result;

  logic [255:0] expected_queue [$];
  int           checked = 0;
  int           mismatches = 0;
  int           flip = -1;

  always #1 clk = ~clk;

  logic [7:0]  valid;

  valid_pipe #(
    .DEPTH(7)
  ) u_valid (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .valid(valid)
  );

  assign out_valid = valid[7];

  dot_product u_dut (
    .clk(clk),
    .test_enable(1'b0),
    .valid(valid[6:0]),
    .a0(a0),
    .a1(a1),
    .a2(a2),
    .b0(b0),
    .b1(b1),
    .b2(b2),
    .c(c),
    .result(result)
  );

  // checker, on the falling edge to stay clear of the registers
  always @(negedge clk) begin
    if (!reset && out_valid) begin
      logic [255:0] entry;
      if (expected_queue.size() == 0) begin
        $error("dot_product: result %08h with nothing expected", result);
        mismatches++;
      end
      else begin
        entry = expected_queue.pop_front();
        // +flip=N spoils one expected value, to see the check fail
        entry[0] = entry[0] ^ (checked == flip);
        checked++;
        if (result !== entry[31:0]) begin
          mismatches++;
          if (mismatches <= 20) begin
            $display("MISMATCH dot %08h %08h %08h %08h %08h %08h %08h got %08h expected %08h",
                     entry[255:224], entry[223:192], entry[191:160], entry[159:128],
                     entry[127:96], entry[95:64], entry[63:32], result, entry[31:0]);
          end
        end
      end
    end
  end

  // stimulus
  initial begin
    string path;
    string line;
    int    file;
    int    declared;
    int    fed;
    int    fields;
    int    gap;
    logic [31:0] word [8];
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "dot_product: no +vectors=FILE");
    end
    void'($value$plusargs("flip=%d", flip));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "dot_product: cannot open %s", path);
    end
    declared = -1;
    while (declared < 0) begin
      if ($fgets(line, file) == 0) begin
        $fatal(1, "dot_product: no vector count in %s", path);
      end
      if (line.substr(0, 0) != "#") begin
        if ($sscanf(line, "%d", declared) != 1) begin
          $fatal(1, "dot_product: no vector count in %s", path);
        end
      end
    end
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    fed = 0;
    gap = 0;
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h", word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7]);
      if (fields != 8) begin
        $fatal(1, "dot_product: cannot read line %0d of %s: %s", fed + 3, path, line);
      end
      // every seventh vector follows a one-cycle gap
      gap = (gap + 1) % 7;
      if (gap == 0) begin
        in_valid <= 1'b0;
        @(negedge clk);
      end
      in_valid <= 1'b1;
      a0 <= word[0];
      a1 <= word[1];
      a2 <= word[2];
      b0 <= word[3];
      b1 <= word[4];
      b2 <= word[5];
      c <= word[6];
      expected_queue.push_back({word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7]});
      fed++;
      @(negedge clk);
    end
    in_valid <= 1'b0;
    $fclose(file);
    repeat (20) @(negedge clk);
    if (fed != declared) begin
      $display("UNIT FAIL dot_product: %0d vectors read, %0d declared", fed, declared);
      $fatal(1);
    end
    if (checked != fed || expected_queue.size() != 0) begin
      $display("UNIT FAIL dot_product: %0d results for %0d vectors", checked, fed);
      $fatal(1);
    end
    if (mismatches != 0) begin
      $display("UNIT FAIL dot_product: %0d of %0d results differ (%s)", mismatches, checked, path);
      $fatal(1);
    end
    $display("UNIT PASS dot_product: %0d results match (%s)", checked, path);
    $finish;
  end

endmodule
