module cache_check #(
  parameter int DOT_UNITS = 1,
  parameter int WATCHED = 10
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        lookup_valid,
  input  logic [5:0]  lookup_slot,
  input  logic [15:0] lookup_instance,
  input  logic [63:0] head_mask,
  input  logic        invalidate,
  input  logic        base_write,
  input  logic        l1_req_ready,
  input  logic        l1_rsp_valid,
  input  logic [5:0]  l1_rsp_id,
  input  logic [1:0]  l1_rsp_beat
);

  localparam int INTERVAL = 6 / DOT_UNITS;

  localparam logic [1:0] INVALID = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] VALID = 2'd2;
  localparam logic [1:0] STALE = 2'd3;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT_FILL = 2'd1;
  localparam logic [1:0] WAIT_LOCK = 2'd2;
  localparam logic [1:0] READY = 2'd3;

  logic         retry_active;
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

  instance_cache u_cache (
    .clk(clk),
    .reset(reset),
    .hold(hold),
    .test_enable(1'b0),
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
    .record_base(32'd0),
    .base_write(base_write),
    .slots_idle(),
    .hit_event(),
    .miss_event(),
    .l1_req_valid(),
    .l1_req_ready(l1_req_ready),
    .l1_req_addr(),
    .l1_req_id(),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(),
    .l1_rsp_id(l1_rsp_id),
    .l1_rsp_beat(l1_rsp_beat),
    .l1_rsp_data(256'd0),
    .fill_write(fill_write),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_data()
  );

  issue_scheduler #(
    .DOT_UNITS(DOT_UNITS)
  ) u_issue (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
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
    .stash_write(1'b0),
    .stash_write_slot(6'd0),
    .fill_write(fill_write),
    .fill_beat(fill_beat),
    .fill_line(fill_line),
    .stash_ce(),
    .stash_we(),
    .stash_addr(),
    .record_ce(),
    .record_we(),
    .record_addr(),
    .start(),
    .start_slot()
  );

  // tables of the cache
  logic [1:0] slot_state [64];
  logic [5:0] slot_index [64];
  logic [1:0] line_state [64];
  logic [2:0] line_mask [64];
  logic [6:0] line_readers [64];

  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    assign slot_state[slot] = u_cache.g_slot[slot].state;
    assign slot_index[slot] = u_cache.g_slot[slot].index;
  end

  for (genvar line = 0; line < 64; line++) begin : g_line
    assign line_state[line] = u_cache.g_line[line].state;
    assign line_mask[line] = u_cache.g_line[line].mask;
    assign line_readers[line] = u_cache.g_line[line].readers;
  end

  logic [63:0] attached_slots [64];
  logic [63:0] waiting_slots [64];
  logic [63:0] ready_slots [64];

  always_comb begin
    for (int line = 0; line < 64; line++) begin
      for (int slot = 0; slot < 64; slot++) begin
        waiting_slots[line][slot] = (slot_index[slot] == 6'(line)) & (slot_state[slot] == WAIT_FILL);
        ready_slots[line][slot] = (slot_index[slot] == 6'(line)) & (slot_state[slot] == READY);
        attached_slots[line][slot] = waiting_slots[line][slot] | ready_slots[line][slot];
      end
    end
  end

  // The intake never looks up beside a retry, and it looks up a slot only
  // after the slot's last ray has issued.
  logic        started = 1'b0;
  logic [63:0] occupied;
  logic [2:0]  since_issue;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (reset) begin
      occupied <= '0;
      since_issue <= 3'd7;
    end else begin
      occupied <= (occupied & ~({63'd0, issue_valid} << issue_slot)) | ({63'd0, lookup_valid} << lookup_slot);
      since_issue <= issue_valid ? 3'd1 : (since_issue == 3'd7 ? 3'd7 : since_issue + 3'd1);
    end
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
    assume (!lookup_valid || !retry_active);
    assume (!lookup_valid || !occupied[lookup_slot]);
  end

  // the watched slot's flag under the unchanged rule
  logic shadow;
  logic watched_looked_up;
  logic watched_waits;
  logic [63:0] flag;

  assign watched_looked_up = u_cache.active & (u_cache.active_slot == 6'(WATCHED));
  assign watched_waits = slot_state[WATCHED] == WAIT_LOCK;

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow <= 1'b0;
    end else if (watched_looked_up) begin
      shadow <= (u_cache.slot_result == WAIT_LOCK) & issue_valid & u_cache.issue_single & (issue_line == u_cache.active_line);
    end else if (!watched_waits) begin
      shadow <= 1'b0;
    end else if (u_cache.on_lookup_line[WATCHED] & u_cache.lookup_locks) begin
      shadow <= 1'b0;
    end else if (u_cache.on_issue_line[WATCHED] & u_cache.issue_unlocks) begin
      shadow <= 1'b1;
    end
  end

  always_comb begin
    flag = u_cache.eligible;
    flag[WATCHED] = shadow;
  end

  // invariants of the unit, of every slot and of every line
  logic        unit_holds;
  logic [63:0] occupancy_holds;
  logic [63:0] flags_hold;
  logic [63:0] lines_hold;

  always_comb begin
    unit_holds = (since_issue != 3'd0) & (!issue_valid | (since_issue >= 3'(INTERVAL)))
               & (since_issue >= 3'(INTERVAL) ? u_issue.spacing == 3'd0 : u_issue.spacing == 3'(INTERVAL) - since_issue)
               & (!issue_valid | ((slot_state[issue_slot] == READY) & (slot_index[issue_slot] == issue_line)))
               & (!u_cache.retry_valid | ((slot_state[u_cache.retry_slot] == WAIT_LOCK) & (slot_index[u_cache.retry_slot] == u_cache.retry_line)))
               & (!u_cache.eligible[WATCHED] | shadow)
               & (!(shadow & !u_cache.eligible[WATCHED]) | (u_cache.retry_valid & (u_cache.retry_line == slot_index[WATCHED])))
               & (u_cache.candidate[WATCHED] == (watched_waits & !u_cache.on_lookup_line[WATCHED]
                                                 & (shadow | (u_cache.on_issue_line[WATCHED] & issue_valid & u_cache.issue_single))));
    for (int slot = 0; slot < 64; slot++) begin
      occupancy_holds[slot] = occupied[slot] == (slot_state[slot] != IDLE);
      flags_hold[slot] = !flag[slot] | ((slot_state[slot] == WAIT_LOCK) & (slot_index[slot] == issue_line) & (line_readers[issue_line] == 7'd0)
                                        & ((line_state[issue_line] == VALID) | (line_state[issue_line] == INVALID))
                                        & (((since_issue == 3'd1) & (!u_cache.retry_valid | (u_cache.retry_line == issue_line)))
                                           | ((since_issue == 3'd2) & u_cache.retry_valid & (u_cache.retry_line == issue_line))));
    end
    for (int line = 0; line < 64; line++) begin
      lines_hold[line] = ((line_state[line] != VALID) | (line_mask[line] == 3'b111))
                       & ((line_state[line] != PENDING) | (line_mask[line] != 3'b111))
                       & ((line_state[line] != INVALID) | (line_readers[line] == 7'd0))
                       & ((waiting_slots[line] == '0) | (((line_state[line] == PENDING) | (line_state[line] == STALE)) & (line_mask[line] != 3'b111)))
                       & ((ready_slots[line] == '0) | (((line_state[line] == VALID) | (line_state[line] == STALE)) & (line_mask[line] == 3'b111)));
    end
  end

  // Readers of one line against its slots. The count is kept by prefixes,
  // one register for the slots below each number, so that every step of the
  // induction adds at most one to a link of the chain.
  logic        counted_holds;
  logic [6:0]  prefix [65];
  logic        lock_here;
  logic        issue_here;

  assign lock_here = u_cache.lookup_locks & (u_cache.active_line == 6'(`LINE));
  assign issue_here = issue_valid & (issue_line == 6'(`LINE));
  assign prefix[0] = 7'd0;

  for (genvar slot = 1; slot <= 64; slot++) begin : g_prefix
    logic [6:0] count;

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= 7'd0;
      end else begin
        count <= count + 7'(lock_here & (7'(u_cache.active_slot) < 7'(slot))) - 7'(issue_here & (7'(issue_slot) < 7'(slot)));
      end
    end

    assign prefix[slot] = count;
  end

  always_comb begin
    counted_holds = line_readers[`LINE] == prefix[64];
    for (int slot = 0; slot < 64; slot++) begin
      counted_holds &= prefix[slot + 1] == prefix[slot] + 7'(attached_slots[`LINE][slot]);
      counted_holds &= prefix[slot] <= 7'(slot);
    end
    counted_holds &= (attached_slots[`LINE] == '0) | (line_readers[`LINE] != 7'd0);
  end

  // Every invariant is assumed for the cycle before, and each run proves its
  // own share in the current cycle, so that the runs together make one
  // induction over all of them.
  logic everything_holds;
  logic held_before = 1'b1;

  assign everything_holds = unit_holds & (&occupancy_holds) & (&flags_hold) & (&lines_hold) & counted_holds;

  always_ff @(posedge clk) begin
    held_before <= !started | everything_holds;
  end

  always_comb begin
    assume (held_before);
    if (started) begin
      case (`CLAIM)
        0: assert (unit_holds);
        1: assert (&occupancy_holds);
        2: assert (&flags_hold);
        3: assert (lines_hold[`LINE] & counted_holds);
        default: assert (1'b0);
      endcase
    end
  end

`ifdef COVER
  always_comb begin
    cover (started & shadow & !u_cache.eligible[WATCHED]);
  end
`endif

endmodule
