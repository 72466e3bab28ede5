module ray_datapath_tb;

  parameter int DOT_UNITS = 1;

  localparam int INTERVAL = 6 / DOT_UNITS;
  localparam int RAYS = 4096;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         start = 1'b0;
  logic [5:0]   start_slot;
  logic [255:0] stash_ray;
  logic [27:0]  stash_tag;
  logic [767:0] record;
  logic         done;
  logic [5:0]   done_slot;
  logic [255:0] result;
  logic [27:0]  flags;

  always #1 clk = ~clk;

  ray_datapath #(
    .DOT_UNITS(DOT_UNITS)
  ) u_dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .start(start),
    .start_slot(start_slot),
    .stash_ray(stash_ray),
    .stash_tag(stash_tag),
    .record(record),
    .done(done),
    .done_slot(done_slot),
    .result(result),
    .flags(flags)
  );

  // expected results by slot, with the cycle of their start
  logic [767:0] records [logic [15:0]];
  logic [287:0] expected_by_slot [64];
  longint       started_at [64];
  bit           pending [64];
  string        label_by_slot [64];
  longint       cycle = 0;
  int           checked = 0;
  int           mismatches = 0;
  int           latency = -1;
  int           dropped = 0;
  int           flip = -1;

  always @(posedge clk) begin
    cycle++;
  end

  // checker
  always @(negedge clk) begin
    if (!reset && done) begin
      logic [287:0] expected;
      int           delay;
      if (!pending[done_slot]) begin
        $display("MISMATCH done for slot %0d with no ray in flight", done_slot);
        mismatches++;
      end
      else begin
        pending[done_slot] = 1'b0;
        expected = expected_by_slot[done_slot];
        // +flip=N spoils one expected result, to see the check fail
        expected[0] = expected[0] ^ (checked == flip);
        delay = int'(cycle - started_at[done_slot]);
        if (latency < 0) begin
          latency = delay;
        end
        checked++;
        if (delay != latency || result !== expected[255:0] || flags[23:0] !== expected[279:256] || flags[27:24] !== 4'd0) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("MISMATCH %s slot %0d after %0d cycles", label_by_slot[done_slot], done_slot, delay);
            $display("  got      tag %03h hit %1h order %02h result %064h", flags[23:12], flags[3:0], flags[11:4], result);
            $display("  expected tag %03h hit %1h order %02h result %064h", expected[279:268], expected[259:256], expected[267:260], expected[255:0]);
          end
        end
      end
    end
  end

  function automatic int open_counted(string path, output int declared);
    int    file;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "ray_datapath: cannot open %s", path);
    end
    declared = -1;
    while (declared < 0) begin
      if ($fgets(line, file) == 0) begin
        $fatal(1, "ray_datapath: no item count in %s", path);
      end
      if (line.substr(0, 0) != "#") begin
        if ($sscanf(line, "%d", declared) != 1) begin
          $fatal(1, "ray_datapath: no item count in %s", path);
        end
      end
    end
    return file;
  endfunction

  initial begin
    string        folder;
    string        line;
    string        expected_line;
    int           file;
    int           rays_file;
    int           expected_file;
    int           declared;
    int           ray_count;
    int           expected_count;
    int           fed;
    int           seed;
    int           reset_at;
    int           slot;
    logic [15:0]  instance_number;
    logic [767:0] bits;
    logic [11:0]  tag;
    logic [31:0]  word [8];
    logic [11:0]  expected_tag;
    logic [31:0]  value [8];
    logic [3:0]   expected_hit;
    logic [7:0]   expected_order;

    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "ray_datapath: no +cases=FOLDER");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("flip=%d", flip));
    // a datapath reset at this ray index, none if negative
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end

    file = open_counted({folder, "/records_a.txt"}, declared);
    for (int item = 0; item < declared; item++) begin
      if ($fgets(line, file) == 0 || $sscanf(line, "%h %h", instance_number, bits) != 2) begin
        $fatal(1, "ray_datapath: cannot read record %0d of %s", item, folder);
      end
      records[instance_number] = bits;
    end
    $fclose(file);

    rays_file = open_counted({folder, "/rays.txt"}, ray_count);
    expected_file = open_counted({folder, "/expected_a.txt"}, expected_count);
    if (ray_count != expected_count) begin
      $fatal(1, "ray_datapath: %0d rays and %0d results in %s", ray_count, expected_count, folder);
    end

    repeat (4) @(negedge clk);
    reset <= 1'b0;
    fed = 0;
    slot = 0;
    while (fed < ray_count) begin
      if ($fgets(line, rays_file) == 0 || $fgets(expected_line, expected_file) == 0) begin
        $fatal(1, "ray_datapath: %s ends after %0d of %0d rays", folder, fed, ray_count);
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h", instance_number, tag, word[0], word[1], word[2],
                  word[3], word[4], word[5], word[6], word[7]) != 10) begin
        $fatal(1, "ray_datapath: cannot read ray %0d of %s", fed, folder);
      end
      if ($sscanf(expected_line, "%h %h %h %h %h %h %h %h %h %h %h", expected_tag, value[0], value[1], value[2],
                  value[3], value[4], value[5], value[6], value[7], expected_hit, expected_order) != 11) begin
        $fatal(1, "ray_datapath: cannot read result %0d of %s", fed, folder);
      end
      if (!records.exists(instance_number)) begin
        $fatal(1, "ray_datapath: ray %0d of %s names instance %04h, which has no record", fed, folder, instance_number);
      end
      if (pending[slot]) begin
        $fatal(1, "ray_datapath: slot %0d reused while in flight", slot);
      end

      if (fed == reset_at) begin
        // rays in flight are lost with the reset
        reset <= 1'b1;
        @(negedge clk);
        reset <= 1'b0;
        for (int index = 0; index < 64; index++) begin
          if (pending[index]) begin
            dropped++;
          end
          pending[index] = 1'b0;
        end
      end

      start <= 1'b1;
      start_slot <= 6'(slot);
      stash_ray <= {word[7], word[6], word[5], word[4], word[3], word[2], word[1], word[0]};
      stash_tag <= {instance_number, tag};
      record <= records[instance_number];
      expected_by_slot[slot] = {4'd0, expected_tag, expected_order, expected_hit,
                                value[7], value[6], value[5], value[4], value[3], value[2], value[1], value[0]};
      started_at[slot] = cycle;
      pending[slot] = 1'b1;
      label_by_slot[slot] = $sformatf("ray %0d (tag %03h) of %s", fed, tag, folder);
      fed++;
      slot = (slot + 1) % 64;
      @(negedge clk);
      start <= 1'b0;
      start_slot <= 'x;
      stash_ray <= 'x;
      stash_tag <= 'x;
      record <= 'x;
      // full rate most of the time, and now and then a gap
      repeat (INTERVAL - 1) @(negedge clk);
      if ($urandom(seed + fed) % 5 == 0) begin
        repeat ($urandom(seed - fed) % 4) @(negedge clk);
      end
    end
    $fclose(rays_file);
    $fclose(expected_file);
    repeat (60) @(negedge clk);

    for (int index = 0; index < 64; index++) begin
      if (pending[index]) begin
        $display("MISMATCH %s never finished", label_by_slot[index]);
        mismatches++;
      end
    end
    if (checked + dropped != ray_count) begin
      $display("UNIT FAIL ray_datapath: %0d results and %0d dropped for %0d rays", checked, dropped, ray_count);
      $fatal(1);
    end
    if (mismatches != 0) begin
      $display("UNIT FAIL ray_datapath DOT_UNITS=%0d: %0d of %0d results differ (%s)", DOT_UNITS, mismatches, checked, folder);
      $fatal(1);
    end
    if (latency != u_dut.LATENCY) begin
      $display("UNIT FAIL ray_datapath: results after %0d cycles, LATENCY is %0d", latency, u_dut.LATENCY);
      $fatal(1);
    end
    $display("UNIT PASS ray_datapath DOT_UNITS=%0d: %0d results match, %0d lost to a reset, latency %0d (%s)",
             DOT_UNITS, checked, dropped, latency, folder);
    $finish;
  end

endmodule
