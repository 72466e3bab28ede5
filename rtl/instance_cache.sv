module instance_cache (
  input  logic         clk,
  input  logic         reset,
  input  logic         hold,
  input  logic         test_enable,
  input  logic         lookup_valid,
  input  logic [5:0]   lookup_slot,
  input  logic [15:0]  lookup_instance,
  output logic         retry_active,
  input  logic [63:0]  head_mask,
  input  logic         issue_next,
  input  logic         issue_valid,
  input  logic [5:0]   issue_slot,
  input  logic [5:0]   issue_line,
  output logic [63:0]  ready,
  output logic [63:0]  woken,
  output logic [383:0] slot_line,
  output logic         bypass_ready,
  output logic [5:0]   bypass_slot,
  output logic [5:0]   bypass_line,
  input  logic         invalidate,
  input  logic [31:0]  record_base,
  input  logic         base_write,
  output logic         slots_idle,
  output logic         hit_event,
  output logic         miss_event,
  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [39:0]  l1_req_addr,
  output logic [5:0]   l1_req_id,
  input  logic         l1_rsp_valid,
  output logic         l1_rsp_ready,
  input  logic [5:0]   l1_rsp_id,
  input  logic [1:0]   l1_rsp_beat,
  input  logic [255:0] l1_rsp_data,
  output logic         fill_write,
  output logic [5:0]   fill_line,
  output logic [1:0]   fill_beat,
  output logic [255:0] fill_data
);

  localparam logic [1:0] INVALID = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] VALID = 2'd2;
  localparam logic [1:0] STALE = 2'd3;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT_FILL = 2'd1;
  localparam logic [1:0] WAIT_LOCK = 2'd2;
  localparam logic [1:0] READY = 2'd3;

  // line table
  logic [1:0]  line_state [64];
  logic [9:0]  line_tag [64];
  logic [2:0]  line_mask [64];
  logic [63:0] line_occupied;
  logic [63:0] line_single;
  logic [63:0] need_request;

  // slot table
  logic [5:0]  slot_index [64];
  logic [9:0]  slot_tag [64];
  logic [63:0] eligible;
  logic [63:0] slot_busy;

  // retry chosen a cycle ahead
  logic        retry_valid;
  logic [5:0]  retry_slot;
  logic [5:0]  retry_line;
  logic [9:0]  retry_tag;

  // request and fill registers
  logic        request_valid;
  logic        response_ready;
  logic        beat_valid;
  logic [5:0]  beat_line;
  logic [1:0]  beat_number;
  logic [255:0] beat_data;

  // lookup
  logic        active;
  logic [5:0]  active_slot;
  logic [5:0]  active_line;
  logic [9:0]  active_tag;
  logic [1:0]  found_state;
  logic [9:0]  found_tag;
  logic        found_readers;
  logic        tag_match;
  logic        hit;
  logic        attach;
  logic        take;
  logic        completes_found;
  logic [1:0]  slot_result;
  logic        lookup_locks;

  // fill
  logic        beat_taken;
  logic        beat_open;
  logic        beat_new;
  logic        beat_writable;
  logic        beat_completes;
  logic [2:0]  beat_bit;

  // issue
  logic        issue_single;
  logic        issue_unlocks;

  logic        clear_lines;

  // retry choice
  logic [63:0] on_lookup_line;
  logic [63:0] on_issue_line;
  logic [63:0] on_beat_line;
  logic [63:0] candidate;
  logic        retry_found;
  logic [5:0]  retry_choice;

  // request choice
  logic        request_found;
  logic [5:0]  request_line;
  logic [9:0]  request_tag;
  logic        request_load;
  logic [15:0] request_instance;

  logic [639:0] line_tags;
  logic [63:0]  spare_payload;

  logic         retry_clk;
  logic         request_clk;
  logic         beat_clk;

  // lookup source, where the retry wins
  assign active = retry_valid | lookup_valid;
  assign active_slot = retry_valid ? retry_slot : lookup_slot;
  assign active_line = retry_valid ? retry_line : lookup_instance[5:0];
  assign active_tag = retry_valid ? retry_tag : lookup_instance[15:6];
  assign retry_active = retry_valid;

  // line as it stood at the start of the cycle
  assign found_state = line_state[active_line];
  assign found_tag = line_tag[active_line];
  assign found_readers = line_occupied[active_line];
  assign tag_match = found_tag == active_tag;

  assign hit = (found_state == VALID) & tag_match;
  assign attach = (found_state == PENDING) & tag_match;
  assign take = (found_state == INVALID) | ((found_state == VALID) & !tag_match & !found_readers);
  assign lookup_locks = active & (hit | attach | take);

  // a ray attached in the cycle of the last beat is ready at once
  assign completes_found = beat_completes & (beat_line == active_line);

  always_comb begin
    if (hit | (attach & completes_found)) begin
      slot_result = READY;
    end else if (attach | take) begin
      slot_result = WAIT_FILL;
    end else begin
      slot_result = WAIT_LOCK;
    end
  end

  assign bypass_ready = active & (slot_result == READY);
  assign bypass_slot = active_slot;
  assign bypass_line = active_line;

  // counters count intake lookups only
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_event <= 1'b0;
      miss_event <= 1'b0;
    end else begin
      hit_event <= lookup_valid & hit;
      miss_event <= lookup_valid & !hit;
    end
  end

  // fill register, which waits for the issue read
  assign l1_rsp_ready = response_ready & !hold;
  assign beat_taken = l1_rsp_valid & l1_rsp_ready;
  assign beat_bit = (beat_number == 2'd3) ? 3'b000 : (3'b001 << beat_number);
  assign beat_open = (line_state[beat_line] == PENDING) | (line_state[beat_line] == STALE);
  assign beat_new = ((line_mask[beat_line] & beat_bit) == 3'b000) & (beat_bit != 3'b000);
  assign beat_writable = beat_valid & !issue_valid & beat_open & beat_new;
  assign beat_completes = beat_writable & ((line_mask[beat_line] | beat_bit) == 3'b111);

  assign fill_write = beat_writable;
  assign fill_line = beat_line;
  assign fill_beat = beat_number;
  assign fill_data = beat_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      beat_valid <= beat_taken | (beat_valid & issue_valid);
      response_ready <= !(issue_next & (beat_taken | (beat_valid & issue_valid)));
    end
  end

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_taken),
    .test_enable(test_enable),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_line <= l1_rsp_id;
    beat_number <= l1_rsp_beat;
    beat_data <= l1_rsp_data;
  end

  // the last reader of a complete line leaves at issue
  assign issue_single = line_single[issue_line];
  assign issue_unlocks = issue_valid & issue_single & !(lookup_locks & (active_line == issue_line));

  // a base write falls in a cycle with no ray in intake or in a slot, so the
  // invalidate rule then turns every line invalid
  assign clear_lines = invalidate | base_write;

  // line table
  for (genvar line = 0; line < 64; line++) begin : g_line
    logic       taken_here;
    logic       attached_here;
    logic       issued_here;
    logic       filled_here;
    logic [1:0] state_updated;
    logic [1:0] state_next;
    logic [2:0] mask_next;
    logic [6:0] readers_next;
    logic [1:0] state;
    logic [9:0] tag;
    logic [2:0] mask;
    logic [6:0] readers;
    logic       tag_clk;

    assign line_state[line] = state;
    assign line_tag[line] = tag;
    assign line_mask[line] = mask;
    assign line_occupied[line] = readers != 7'd0;
    assign line_single[line] = readers == 7'd1;

    assign taken_here = active & take & (active_line == 6'(line));
    assign attached_here = lookup_locks & (active_line == 6'(line));
    assign issued_here = issue_valid & (issue_line == 6'(line));
    assign filled_here = beat_writable & (beat_line == 6'(line));

    always_comb begin
      if (attached_here & !issued_here) begin
        readers_next = readers + 7'd1;
      end else if (issued_here & !attached_here) begin
        readers_next = readers - 7'd1;
      end else begin
        readers_next = readers;
      end
    end

    // lookup, fill and issue first, then the invalidate, then a stale line
    // that has become unlocked is dropped
    always_comb begin
      if (taken_here) begin
        mask_next = 3'b000;
      end else if (filled_here) begin
        mask_next = mask | beat_bit;
      end else begin
        mask_next = mask;
      end

      if (taken_here) begin
        state_updated = PENDING;
      end else if (filled_here & (mask_next == 3'b111) & (state == PENDING)) begin
        state_updated = VALID;
      end else begin
        state_updated = state;
      end

      state_next = state_updated;
      if (clear_lines) begin
        if (state_updated == PENDING) begin
          state_next = STALE;
        end else if ((state_updated == VALID) & (readers_next != 7'd0)) begin
          state_next = STALE;
        end else if (state_updated == VALID) begin
          state_next = INVALID;
        end
      end
      if ((state_next == STALE) & (readers_next == 7'd0) & (mask_next == 3'b111)) begin
        state_next = INVALID;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        state <= INVALID;
        mask <= 3'b000;
        readers <= 7'd0;
        need_request[line] <= 1'b0;
      end else begin
        state <= state_next;
        mask <= mask_next;
        readers <= readers_next;
        if (taken_here) begin
          need_request[line] <= 1'b1;
        end else if (request_load & (request_line == 6'(line))) begin
          need_request[line] <= 1'b0;
        end
      end
    end

    clock_gate u_tag_gate (
      .clk(clk),
      .enable(taken_here),
      .test_enable(test_enable),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= active_tag;
    end

    assign line_tags[line * 10 +: 10] = tag;
  end

  // slot table
  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    logic [5:0] line_of_slot;
    logic       looked_up_here;
    logic       allocated_here;
    logic       waits;
    logic [1:0] state;
    logic [5:0] index;
    logic [9:0] tag;
    logic       slot_clk;

    assign slot_index[slot] = index;
    assign slot_tag[slot] = tag;
    assign line_of_slot = index;
    assign slot_line[slot * 6 +: 6] = index;
    assign looked_up_here = active & (active_slot == 6'(slot));
    assign allocated_here = lookup_valid & (lookup_slot == 6'(slot));
    assign waits = state == WAIT_LOCK;

    assign on_lookup_line[slot] = active & (line_of_slot == active_line);
    assign on_issue_line[slot] = line_of_slot == issue_line;
    assign on_beat_line[slot] = line_of_slot == beat_line;
    assign woken[slot] = (state == WAIT_FILL) & on_beat_line[slot] & beat_completes;
    assign ready[slot] = state == READY;
    assign slot_busy[slot] = state != IDLE;

    // eligible follows "in wait_lock and its line unlocked" from one cycle to
    // the next, changed only by the lookup and by the issue of a last reader
    always_ff @(posedge clk) begin
      if (reset) begin
        state <= IDLE;
        eligible[slot] <= 1'b0;
      end else begin
        if (looked_up_here) begin
          state <= slot_result;
        end else if (issue_valid & (issue_slot == 6'(slot))) begin
          state <= IDLE;
        end else if (woken[slot]) begin
          state <= READY;
        end

        if (looked_up_here) begin
          eligible[slot] <= (slot_result == WAIT_LOCK) & issue_valid & issue_single & (issue_line == active_line);
        end else if (!waits) begin
          eligible[slot] <= 1'b0;
        end else if (on_lookup_line[slot] & lookup_locks) begin
          eligible[slot] <= 1'b0;
        end else if (on_issue_line[slot] & issue_unlocks) begin
          eligible[slot] <= 1'b1;
        end
      end
    end

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(allocated_here),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      index <= lookup_instance[5:0];
      tag <= lookup_instance[15:6];
    end

    // the slots of the line in this cycle's lookup wait a cycle, so that the
    // retry chosen here always finds its line unlocked
    assign candidate[slot] = waits & !on_lookup_line[slot] & (eligible[slot] | (on_issue_line[slot] & issue_valid & issue_single));
  end

  // retry choice, nearest the head
  assign spare_payload = 64'd0;

  priority_select #(
    .WIDTH(1)
  ) u_retry_select (
    .request(candidate),
    .upper(head_mask),
    .payload(spare_payload),
    .found(retry_found),
    .index(retry_choice),
    .selected()
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= retry_found;
    end
  end

  // every slot free or issued, and no retry on its way to the lookup
  assign slots_idle = (slot_busy == 64'd0) & !retry_valid;

  clock_gate u_retry_gate (
    .clk(clk),
    .enable(retry_found),
    .test_enable(test_enable),
    .gated_clk(retry_clk)
  );

  always_ff @(posedge retry_clk) begin
    retry_slot <= retry_choice;
    retry_line <= slot_index[retry_choice];
    retry_tag <= slot_tag[retry_choice];
  end

  // line requests, lowest index first
  priority_select #(
    .WIDTH(10),
    .CIRCULAR(1'b0)
  ) u_request_select (
    .request(need_request),
    .upper(64'd0),
    .payload(line_tags),
    .found(request_found),
    .index(request_line),
    .selected(request_tag)
  );

  assign l1_req_valid = request_valid & !hold;

  assign request_load = request_found & (!request_valid | (l1_req_valid & l1_req_ready));
  assign request_instance = {request_tag, request_line};

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= 1'b1;
    end else if (l1_req_valid & l1_req_ready) begin
      request_valid <= 1'b0;
    end
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(request_load),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    l1_req_id <= request_line;
    l1_req_addr <= {record_base, 8'h00} + {18'd0, request_instance, 6'd0} + {19'd0, request_instance, 5'd0};
  end

endmodule
