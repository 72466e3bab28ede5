module apb_registers (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        apb_hold,
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        hit_event,
  input  logic        miss_event,
  output logic [31:0] record_base,
  output logic        base_write,
  output logic        base_valid,
  output logic        base_wait,
  output logic        invalidate,
  input  logic        intake_empty,
  input  logic        slots_idle
);

  localparam logic [2:0] RECORD_BASE = 3'd0;
  localparam logic [2:0] INVALIDATE = 3'd1;
  localparam logic [2:0] HIT_COUNT = 3'd2;
  localparam logic [2:0] MISS_COUNT = 3'd3;
  localparam logic [2:0] STATUS = 3'd4;

  // apb side
  logic        request;
  logic        releasing;
  logic        owned;
  logic        response;
  logic        response_error;
  logic [31:0] response_data;
  logic [2:0]  held_select;
  logic        held_write;
  logic [31:0] held_wdata;

  logic        acknowledge_seen;
  logic        core_in_reset;
  logic        access;
  logic [2:0]  select;
  logic        address_valid;
  logic        access_error;
  logic        launch;
  logic        reject;
  logic        complete;
  logic        abandon;
  logic        held_clk;

  // core side
  logic        acknowledge;
  logic        reset_notice;
  logic [4:0]  notice_count;
  logic        barrier;
  logic        drained;
  logic        answer_error;
  logic [31:0] answer_data;
  logic [31:0] hit_count;
  logic [31:0] miss_count;

  logic        request_seen;
  logic        serve;
  logic        perform;
  logic        answer;
  logic        base_request;
  logic        write_base;
  logic        write_hit;
  logic        write_miss;
  logic [31:0] read_value;
  logic        answer_clk;
  logic        base_clk;
  logic        hit_clk;
  logic        miss_clk;

  // crossings
  synchronizer u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_seen)
  );

  synchronizer u_acknowledge_sync (
    .clk(pclk),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  synchronizer u_core_reset_sync (
    .clk(pclk),
    .data_in(reset_notice),
    .data_out(core_in_reset)
  );

  // apb decode
  assign access = apb_psel & apb_penable & !response;
  assign select = apb_paddr[4:2];
  assign address_valid = (apb_paddr[11:5] == 7'd0) & (apb_paddr[1:0] == 2'd0) & (select <= STATUS);
  assign access_error = !address_valid | (apb_pwrite & (select == STATUS));

  // an owned request belongs to the access still waiting on the bus
  assign reject = access & !owned & (core_in_reset | access_error);
  assign launch = access & !owned & !core_in_reset & !access_error & !request & !releasing & !acknowledge_seen;
  assign complete = owned & request & acknowledge_seen;
  assign abandon = owned & request & !acknowledge_seen & core_in_reset;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
      releasing <= 1'b0;
      owned <= 1'b0;
      response <= 1'b0;
      response_error <= 1'b0;
      response_data <= 32'd0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
      if (request & acknowledge_seen) begin
        releasing <= 1'b1;
      end else if (!acknowledge_seen) begin
        releasing <= 1'b0;
      end
      if (launch) begin
        owned <= 1'b1;
      end else if (complete | abandon) begin
        owned <= 1'b0;
      end
      response <= reject | complete | abandon;
      response_error <= reject | abandon | (complete & answer_error);
      if (complete) begin
        response_data <= answer_data;
      end else begin
        response_data <= 32'd0;
      end
    end
  end

  assign apb_pready = response & !apb_hold;
  assign apb_pslverr = response_error;
  assign apb_prdata = response_data;

  // held words, stable while the request is up
  clock_gate u_held_gate (
    .clk(pclk),
    .enable(launch),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_select <= select;
    held_write <= apb_pwrite;
    held_wdata <= apb_pwdata;
  end

  // core handshake
  // the reset notice outlasts the core reset by 31 cycles, longer than the APB
  // side takes to see it, so a request launched before the APB side saw it is
  // answered with an error and no effect, however short the reset
  assign serve = request_seen & !acknowledge;
  assign perform = serve & !reset_notice;
  assign write_hit = perform & held_write & (held_select == HIT_COUNT);
  assign write_miss = perform & held_write & (held_select == MISS_COUNT);

  // a base write holds intake off, and is performed and answered once every
  // accepted ray has read its record. a request withdrawn by an apb reset
  // ends the wait with no effect, because the held words may change after it
  assign base_request = perform & held_write & (held_select == RECORD_BASE);
  assign write_base = base_request & barrier & drained;
  assign base_wait = base_request & !write_base;
  assign base_write = write_base;
  assign answer = serve & !base_wait;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      reset_notice <= 1'b1;
      notice_count <= 5'd31;
      barrier <= 1'b0;
      drained <= 1'b0;
      base_valid <= 1'b0;
      invalidate <= 1'b0;
    end else begin
      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
      if (notice_count != 5'd0) begin
        notice_count <= notice_count - 5'd1;
      end
      reset_notice <= notice_count != 5'd0;

      // ray_ready is low in every cycle with barrier high, so no ray can
      // enter between the sampled cycle and the base write
      barrier <= base_wait;
      drained <= barrier & intake_empty & slots_idle;

      if (write_base) begin
        base_valid <= 1'b1;
      end
      if (perform) begin
        invalidate <= held_write & (held_select == INVALIDATE) & held_wdata[0];
      end else begin
        invalidate <= 1'b0;
      end
    end
  end

  always_comb begin
    case (held_select)
      RECORD_BASE: read_value = record_base;
      HIT_COUNT: read_value = hit_count;
      MISS_COUNT: read_value = miss_count;
      STATUS: read_value = {31'd0, base_valid};
      default: read_value = 32'd0;
    endcase
  end

  // answer words, stable while the acknowledge is up
  clock_gate u_answer_gate (
    .clk(clk),
    .enable(answer),
    .test_enable(test_enable),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_error <= reset_notice;
    if (reset_notice) begin
      answer_data <= 32'd0;
    end else begin
      answer_data <= read_value;
    end
  end

  // registers
  clock_gate u_base_gate (
    .clk(clk),
    .enable(write_base | reset),
    .test_enable(test_enable),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (reset) begin
      record_base <= 32'd0;
    end else begin
      record_base <= held_wdata;
    end
  end

  clock_gate u_hit_gate (
    .clk(clk),
    .enable(write_hit | hit_event | reset),
    .test_enable(test_enable),
    .gated_clk(hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    if (reset) begin
      hit_count <= 32'd0;
    end else if (write_hit) begin
      hit_count <= held_wdata;
    end else begin
      hit_count <= hit_count + 32'd1;
    end
  end

  clock_gate u_miss_gate (
    .clk(clk),
    .enable(write_miss | miss_event | reset),
    .test_enable(test_enable),
    .gated_clk(miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    if (reset) begin
      miss_count <= 32'd0;
    end else if (write_miss) begin
      miss_count <= held_wdata;
    end else begin
      miss_count <= miss_count + 32'd1;
    end
  end

endmodule
