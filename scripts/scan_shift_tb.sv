`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int PATTERN = 256;
  localparam real HALF_PERIOD = 5.0;

  logic         clk = 0;
  logic         rst_n = 1;
  logic         pclk = 0;
  logic         presetn = 1;
  logic         ray_valid = 0;
  logic         ray_ready;
  logic [95:0]  ray_origin = '0;
  logic [95:0]  ray_direction = '0;
  logic [31:0]  ray_tmin = '0;
  logic [31:0]  ray_tmax = '0;
  logic [11:0]  ray_tag = '0;
  logic [15:0]  ray_instance = '0;
  logic         res_valid;
  logic         res_ready = 0;
  logic [95:0]  res_origin;
  logic [95:0]  res_inv_direction;
  logic [31:0]  res_tmin;
  logic [31:0]  res_tmax;
  logic [3:0]   res_hit;
  logic [7:0]   res_order;
  logic [11:0]  res_tag;
  logic         l1_req_valid;
  logic         l1_req_ready = 0;
  logic [39:0]  l1_req_addr;
  logic [5:0]   l1_req_id;
  logic         l1_rsp_valid = 0;
  logic         l1_rsp_ready;
  logic [5:0]   l1_rsp_id = '0;
  logic [1:0]   l1_rsp_beat = '0;
  logic [255:0] l1_rsp_data = '0;
  logic [287:0] bus_in = '0;
  logic [287:0] bus_out;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  solleret_itu dut (.*);

  // both clocks at the shift period
  always #(HALF_PERIOD) clk = !clk;
  always #(HALF_PERIOD) pclk = !pclk;

  int          length [CHAINS];
  int          longest;
  logic [31:0] state [CHAINS];
  logic        applied [CHAINS][$];
  int          compared [CHAINS];
  int          wrong [CHAINS];
  int          unknown [CHAINS];
  int          failed;

  // xorshift, one sequence per chain
  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
    end

    // A bit set before rising edge c leaves the chain after edge c + length - 1,
    // inverted once for each flop, since the scan flops have only an inverting output.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain].push_back(next_bit(chain));
        scan_in[chain] = applied[chain][cycle];
      end
      @(posedge clk);
      #(HALF_PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   first;
        logic expected;
        first = cycle - length[chain] + 1;
        if (first < 0 || first >= PATTERN) begin
          continue;
        end
        expected = applied[chain][first] ^ length[chain][0];
        compared[chain]++;
        if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== expected) begin
          wrong[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %4d flops  %4d bits compared  %4d wrong  %4d unknown", chain, length[chain],
               compared[chain], wrong[chain], unknown[chain]);
      if (compared[chain] != PATTERN || wrong[chain] != 0 || unknown[chain] != 0) begin
        failed++;
      end
    end
    if (failed) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains broken", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, PATTERN);
    end
    $finish;
  end

endmodule
