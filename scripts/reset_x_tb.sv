`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real PCLK_PERIOD = 5.0;
  localparam real SAMPLE = 0.05;
  localparam int  RESULT_WAIT = 400;
  localparam int  REPORT_LIMIT = 10;

  localparam logic [11:0] RECORD_BASE = 12'h000;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [31:0] ONE = 32'h3f800000;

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
  logic         scan_en = 0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  solleret_itu dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #1.337;
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // checks start when each reset is asserted
  bit core_watched = 0;
  bit apb_watched = 0;
  bit error_watched = 0;
  int samples = 0;
  int unknowns = 0;
  bit result_seen = 0;
  realtime result_time;
  logic [11:0] result_tag;
  bit request_seen = 0;
  bit read_seen = 0;

  task automatic unknown(string name);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $error("%s is unknown at %0.3f ns", name, $realtime);
    end
  endtask

  always #(SAMPLE) begin
    samples++;
    if (core_watched) begin
      if ($isunknown(ray_ready)) unknown("ray_ready");
      if ($isunknown(res_valid)) unknown("res_valid");
      if ($isunknown(l1_req_valid)) unknown("l1_req_valid");
      if ($isunknown(l1_rsp_ready)) unknown("l1_rsp_ready");
      if (res_valid === 1'b1 && $isunknown({res_origin, res_inv_direction, res_tmin, res_tmax, res_hit, res_order, res_tag})) begin
        unknown("a result field while res_valid is high");
      end
      if (l1_req_valid === 1'b1 && $isunknown({l1_req_addr, l1_req_id})) begin
        unknown("a request field while l1_req_valid is high");
      end
    end
    if (apb_watched && $isunknown(apb_pready)) unknown("apb_pready");
    if (error_watched && $isunknown(apb_pslverr)) unknown("apb_pslverr");
  end

  // apb_pslverr is low from the first pclk edge with presetn low
  always @(posedge pclk) begin
    if (apb_watched) begin
      #0.01 error_watched = 1;
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1.0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (!write) begin
      read_seen = 1;
      if ($isunknown(apb_prdata)) unknown("apb_prdata in a completing read");
    end
    #1.0;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // the L1 takes one request and returns its three beats
  initial begin
    logic [5:0] id;
    wait (core_watched);
    forever begin
      @(posedge clk);
      if (l1_req_valid !== 1'b1) begin
        continue;
      end
      id = l1_req_id;
      request_seen = 1;
      #(0.2 * CLK_PERIOD);
      l1_req_ready = 1;
      @(posedge clk);
      #(0.2 * CLK_PERIOD);
      l1_req_ready = 0;
      for (int beat = 0; beat < 3; beat++) begin
        l1_rsp_valid = 1;
        l1_rsp_id = id;
        l1_rsp_beat = 2'(beat);
        case (beat)
          0: l1_rsp_data = {32'd0, 32'd0, ONE, 32'd0, 32'd0, 32'd0, 32'd0, ONE};
          1: l1_rsp_data = {128'd0, 32'd0, ONE, 32'd0, 32'd0};
          default: l1_rsp_data = {36'd0, 4'hf, 24'd0, {4{48'h60_20_60_20_60_20}}};
        endcase
        do begin
          @(posedge clk);
        end while (l1_rsp_ready !== 1'b1);
        #(0.2 * CLK_PERIOD);
        l1_rsp_valid = 0;
      end
    end
  end

  initial begin
    logic [31:0] read_data;
    logic        error;
    int          tries;

    // from the unknown start, into both resets and out again
    repeat (3) @(posedge clk);
    #(0.3 * CLK_PERIOD);
    rst_n = 0;
    #0.01 core_watched = 1;
    @(posedge pclk);
    #1.2;
    presetn = 0;
    #0.01 apb_watched = 1;
    repeat (2) @(posedge pclk);
    #1.0;
    presetn = 1;
    repeat (3) @(posedge clk);
    #(0.4 * CLK_PERIOD);
    rst_n = 1;
    res_ready = 1;

    // record base, repeated while the core still reports its reset
    tries = 0;
    do begin
      apb_access(1, RECORD_BASE, 32'h0012_3400, read_data, error);
      tries++;
    end while (error === 1'b1 && tries < 20);

    // one ray, a miss and then its result
    wait (ray_ready === 1'b1);
    @(posedge clk);
    #(0.2 * CLK_PERIOD);
    ray_valid = 1;
    ray_origin = {32'h3f000000, 32'h3f000000, 32'hc0000000};
    ray_direction = {32'h3e800000, 32'h3e800000, ONE};
    ray_tmin = 32'd0;
    ray_tmax = 32'h7f7fffff;
    ray_tag = 12'h5a3;
    ray_instance = 16'h0045;
    do begin
      @(posedge clk);
    end while (ray_ready !== 1'b1);
    #(0.2 * CLK_PERIOD);
    ray_valid = 0;
    for (int cycle = 0; cycle < RESULT_WAIT && !result_seen; cycle++) begin
      @(posedge clk);
      result_seen = res_valid === 1'b1;
      result_time = $realtime;
      result_tag = res_tag;
    end

    apb_access(0, STATUS, 32'd0, read_data, error);
    repeat (10) @(posedge clk);

    if (!request_seen || !result_seen) begin
      $error("RESET X FAIL: the run did not reach a %s", !request_seen ? "line request" : "result");
    end else if (unknowns) begin
      $error("RESET X FAIL: %0d unknown samples of control outputs and qualified fields", unknowns);
    end else begin
      $display("RESET X PASS: %0d samples from the start of each reset, result (tag %h) at %0.1f ns", samples, result_tag,
               result_time);
    end
    $finish;
  end

  initial begin
    #20000;
    $error("RESET X FAIL: watchdog");
    $finish;
  end

endmodule
