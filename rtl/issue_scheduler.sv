module issue_scheduler #(
  parameter int DOT_UNITS = 1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [63:0]  ready,
  input  logic [63:0]  woken,
  input  logic [383:0] slot_line,
  input  logic [63:0]  head_mask,
  input  logic         lookup_ready,
  input  logic [5:0]   lookup_slot,
  input  logic [5:0]   lookup_line,
  output logic         issue_next,
  output logic         issue_valid,
  output logic [5:0]   issue_slot,
  output logic [5:0]   issue_line,
  input  logic         stash_write,
  input  logic [5:0]   stash_write_slot,
  input  logic         fill_write,
  input  logic [1:0]   fill_beat,
  input  logic [5:0]   fill_line,
  output logic         stash_ce,
  output logic         stash_we,
  output logic [5:0]   stash_addr,
  output logic [2:0]   record_ce,
  output logic         record_we,
  output logic [5:0]   record_addr,
  output logic         start,
  output logic [5:0]   start_slot
);

  localparam int INTERVAL = 6 / DOT_UNITS;

  logic [2:0]  spacing;
  logic [63:0] candidate;
  logic        any_ready;
  logic [5:0]  oldest_slot;
  logic [5:0]  oldest_line;
  logic        allowed;
  logic        issue_clk;
  logic        start_clk;

  // oldest slot that is ready or woken by this cycle's fill, and its line
  assign candidate = ready | woken;

  priority_select #(
    .WIDTH(6)
  ) u_select (
    .request(candidate),
    .upper(head_mask),
    .payload(slot_line),
    .found(any_ready),
    .index(oldest_slot),
    .selected(oldest_line)
  );

  // the choice is made a cycle ahead of the read so that the memory addresses
  // leave flops, and a ray that hits in this cycle's lookup is taken when no
  // other ray is ready, which keeps the hit latency
  assign allowed = !issue_valid & (spacing <= 3'd1);
  assign issue_next = allowed & (any_ready | lookup_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      spacing <= 3'd0;
    end else begin
      issue_valid <= issue_next;
      if (issue_valid) begin
        spacing <= 3'(INTERVAL - 1);
      end else if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end
    end
  end

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_next),
    .test_enable(test_enable),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (any_ready) begin
      issue_slot <= oldest_slot;
      issue_line <= oldest_line;
    end else begin
      issue_slot <= lookup_slot;
      issue_line <= lookup_line;
    end
  end

  // memory ports, where the issue read wins
  assign stash_ce = issue_valid | stash_write;
  assign stash_we = !issue_valid;
  assign stash_addr = issue_valid ? issue_slot : stash_write_slot;

  for (genvar beat = 0; beat < 3; beat++) begin : g_record
    assign record_ce[beat] = issue_valid | (fill_write & (fill_beat == 2'(beat)));
  end
  assign record_we = !issue_valid;
  assign record_addr = issue_valid ? issue_line : fill_line;

  // start comes with the read data
  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= issue_valid;
    end
  end

  clock_gate u_start_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(test_enable),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_slot <= issue_slot;
  end

endmodule
