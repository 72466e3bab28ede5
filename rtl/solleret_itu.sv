module solleret_itu #(
  parameter int DOT_UNITS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [95:0]  ray_origin,
  input  logic [95:0]  ray_direction,
  input  logic [31:0]  ray_tmin,
  input  logic [31:0]  ray_tmax,
  input  logic [11:0]  ray_tag,
  input  logic [15:0]  ray_instance,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_origin,
  output logic [95:0]  res_inv_direction,
  output logic [31:0]  res_tmin,
  output logic [31:0]  res_tmax,
  output logic [3:0]   res_hit,
  output logic [7:0]   res_order,
  output logic [11:0]  res_tag,
  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [39:0]  l1_req_addr,
  output logic [5:0]   l1_req_id,
  input  logic         l1_rsp_valid,
  output logic         l1_rsp_ready,
  input  logic [5:0]   l1_rsp_id,
  input  logic [1:0]   l1_rsp_beat,
  input  logic [255:0] l1_rsp_data,
  input  logic [287:0] bus_in,
  output logic [287:0] bus_out,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic         reset;
  logic         hold;
  logic         apb_reset;
  logic         apb_hold;

  logic [31:0]  record_base;
  logic         base_write;
  logic         base_valid;
  logic         base_wait;
  logic         invalidate;
  logic         intake_empty;
  logic         slots_idle;
  logic         hit_event;
  logic         miss_event;

  logic [6:0]   head;
  logic [63:0]  head_mask;
  logic         retry_active;
  logic         lookup_valid;
  logic [5:0]   lookup_slot;
  logic [15:0]  lookup_instance;
  logic         stash_write;
  logic [5:0]   stash_slot;
  logic [255:0] stash_ray_wdata;
  logic [27:0]  stash_tag_wdata;

  logic [63:0]  ready;
  logic [63:0]  woken;
  logic [383:0] slot_line;
  logic         bypass_ready;
  logic [5:0]   bypass_slot;
  logic [5:0]   bypass_line;
  logic         issue_next;
  logic         issue_valid;
  logic [5:0]   issue_slot;
  logic [5:0]   issue_line;

  logic         fill_write;
  logic [5:0]   fill_line;
  logic [1:0]   fill_beat;
  logic [255:0] fill_data;

  logic         stash_ce;
  logic         stash_we;
  logic [5:0]   stash_addr;
  logic [255:0] stash_ray_rdata;
  logic [27:0]  stash_tag_rdata;
  logic [2:0]   record_ce;
  logic         record_we;
  logic [5:0]   record_addr;
  logic [767:0] record_rdata;

  logic         start;
  logic [5:0]   start_slot;
  logic         done;
  logic [5:0]   done_slot;
  logic [255:0] result;
  logic [27:0]  flags;

  logic         reorder_ce;
  logic         reorder_we;
  logic [5:0]   reorder_addr;
  logic [255:0] result_rdata;
  logic [27:0]  flags_rdata;

  // scan chains are stitched after placement
  assign scan_out = 17'd0;

  // resets
  reset_synchronizer u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .reset(reset),
    .hold(hold)
  );

  reset_synchronizer u_apb_reset (
    .clk(pclk),
    .reset_n(presetn),
    .reset(apb_reset),
    .hold(apb_hold)
  );

  // registers
  apb_registers u_apb (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .apb_hold(apb_hold),
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .hit_event(hit_event),
    .miss_event(miss_event),
    .record_base(record_base),
    .base_write(base_write),
    .base_valid(base_valid),
    .base_wait(base_wait),
    .invalidate(invalidate),
    .intake_empty(intake_empty),
    .slots_idle(slots_idle)
  );

  // intake
  ray_intake u_intake (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .test_enable(scan_en),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_origin(ray_origin),
    .ray_direction(ray_direction),
    .ray_tmin(ray_tmin),
    .ray_tmax(ray_tmax),
    .ray_tag(ray_tag),
    .ray_instance(ray_instance),
    .base_valid(base_valid),
    .base_wait(base_wait),
    .empty(intake_empty),
    .head(head),
    .retry_active(retry_active),
    .issue_valid(issue_valid),
    .lookup_valid(lookup_valid),
    .lookup_slot(lookup_slot),
    .lookup_instance(lookup_instance),
    .stash_write(stash_write),
    .stash_slot(stash_slot),
    .stash_ray(stash_ray_wdata),
    .stash_tag(stash_tag_wdata)
  );

  // cache
  instance_cache u_cache (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .test_enable(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_slot(lookup_slot),
    .lookup_instance(lookup_instance),
    .retry_active(retry_active),
    .head_mask(head_mask),
    .issue_next(issue_next),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .issue_line(issue_line),
    .ready(ready),
    .woken(woken),
    .slot_line(slot_line),
    .bypass_ready(bypass_ready),
    .bypass_slot(bypass_slot),
    .bypass_line(bypass_line),
    .invalidate(invalidate),
    .record_base(record_base),
    .base_write(base_write),
    .slots_idle(slots_idle),
    .hit_event(hit_event),
    .miss_event(miss_event),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_addr(l1_req_addr),
    .l1_req_id(l1_req_id),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_id(l1_rsp_id),
    .l1_rsp_beat(l1_rsp_beat),
    .l1_rsp_data(l1_rsp_data),
    .fill_write(fill_write),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_data(fill_data)
  );

  // issue
  issue_scheduler #(
    .DOT_UNITS(DOT_UNITS)
  ) u_issue (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .ready(ready),
    .woken(woken),
    .slot_line(slot_line),
    .head_mask(head_mask),
    .lookup_ready(bypass_ready),
    .lookup_slot(bypass_slot),
    .lookup_line(bypass_line),
    .issue_next(issue_next),
    .issue_valid(issue_valid),
    .issue_slot(issue_slot),
    .issue_line(issue_line),
    .stash_write(stash_write),
    .stash_write_slot(stash_slot),
    .fill_write(fill_write),
    .fill_beat(fill_beat),
    .fill_line(fill_line),
    .stash_ce(stash_ce),
    .stash_we(stash_we),
    .stash_addr(stash_addr),
    .record_ce(record_ce),
    .record_we(record_we),
    .record_addr(record_addr),
    .start(start),
    .start_slot(start_slot)
  );

  // memories
  sram_64x256 u_stash_ray (
    .clk(clk),
    .ce(stash_ce),
    .we(stash_we),
    .addr(stash_addr),
    .wdata(stash_ray_wdata),
    .rdata(stash_ray_rdata)
  );

  sram_64x28 u_stash_tag (
    .clk(clk),
    .ce(stash_ce),
    .we(stash_we),
    .addr(stash_addr),
    .wdata(stash_tag_wdata),
    .rdata(stash_tag_rdata)
  );

  sram_64x256 u_record0 (
    .clk(clk),
    .ce(record_ce[0]),
    .we(record_we),
    .addr(record_addr),
    .wdata(fill_data),
    .rdata(record_rdata[255:0])
  );

  sram_64x256 u_record1 (
    .clk(clk),
    .ce(record_ce[1]),
    .we(record_we),
    .addr(record_addr),
    .wdata(fill_data),
    .rdata(record_rdata[511:256])
  );

  sram_64x256 u_record2 (
    .clk(clk),
    .ce(record_ce[2]),
    .we(record_we),
    .addr(record_addr),
    .wdata(fill_data),
    .rdata(record_rdata[767:512])
  );

  sram_64x256 u_reorder_result (
    .clk(clk),
    .ce(reorder_ce),
    .we(reorder_we),
    .addr(reorder_addr),
    .wdata(result),
    .rdata(result_rdata)
  );

  sram_64x28 u_reorder_flags (
    .clk(clk),
    .ce(reorder_ce),
    .we(reorder_we),
    .addr(reorder_addr),
    .wdata(flags),
    .rdata(flags_rdata)
  );

  // arithmetic
  ray_datapath #(
    .DOT_UNITS(DOT_UNITS)
  ) u_datapath (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .start(start),
    .start_slot(start_slot),
    .stash_ray(stash_ray_rdata),
    .stash_tag(stash_tag_rdata),
    .record(record_rdata),
    .done(done),
    .done_slot(done_slot),
    .result(result),
    .flags(flags)
  );

  // retirement
  reorder_buffer u_reorder (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .test_enable(scan_en),
    .done(done),
    .done_slot(done_slot),
    .result(result),
    .flags(flags),
    .reorder_ce(reorder_ce),
    .reorder_we(reorder_we),
    .reorder_addr(reorder_addr),
    .result_rdata(result_rdata),
    .flags_rdata(flags_rdata),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_origin(res_origin),
    .res_inv_direction(res_inv_direction),
    .res_tmin(res_tmin),
    .res_tmax(res_tmax),
    .res_hit(res_hit),
    .res_order(res_order),
    .res_tag(res_tag),
    .head(head),
    .head_mask(head_mask)
  );

  bus_passthrough u_bus (
    .clk(clk),
    .bus_in(bus_in),
    .bus_out(bus_out)
  );

endmodule
