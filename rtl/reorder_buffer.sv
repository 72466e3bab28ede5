module reorder_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         hold,
  input  logic         test_enable,
  input  logic         done,
  input  logic [5:0]   done_slot,
  input  logic [255:0] result,
  input  logic [27:0]  flags,
  output logic         reorder_ce,
  output logic         reorder_we,
  output logic [5:0]   reorder_addr,
  input  logic [255:0] result_rdata,
  input  logic [27:0]  flags_rdata,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_origin,
  output logic [95:0]  res_inv_direction,
  output logic [31:0]  res_tmin,
  output logic [31:0]  res_tmax,
  output logic [3:0]   res_hit,
  output logic [7:0]   res_order,
  output logic [11:0]  res_tag,
  output logic [6:0]   head,
  output logic [63:0]  head_mask
);

  logic [63:0]  finished;
  logic [5:0]   load_slot;
  logic         read_valid;
  logic         out_valid;
  logic [255:0] out_result;
  logic [23:0]  out_flags;

  logic         leave;
  logic         out_open;
  logic         bypass;
  logic         read;
  logic         out_load;
  logic         out_clk;

  assign res_valid = out_valid & !hold;
  assign leave = res_valid & res_ready;
  assign out_open = !out_valid | leave;

  // load_slot is the next slot for the output register, head the slot that
  // leaves next and head_mask the slots from head upward
  assign bypass = done & (done_slot == load_slot) & out_open & !read_valid;
  assign read = finished[load_slot] & out_open & !read_valid & !done;
  assign out_load = bypass | read_valid;

  // a result write always wins the memories
  assign reorder_ce = done | read;
  assign reorder_we = done;
  assign reorder_addr = done ? done_slot : load_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      finished <= 64'd0;
      load_slot <= 6'd0;
      read_valid <= 1'b0;
      out_valid <= 1'b0;
      head <= 7'd0;
      head_mask <= '1;
    end else begin
      for (int slot = 0; slot < 64; slot++) begin
        if (done && !bypass && done_slot == 6'(slot)) begin
          finished[slot] <= 1'b1;
        end else if (read && load_slot == 6'(slot)) begin
          finished[slot] <= 1'b0;
        end
      end
      if (bypass | read) begin
        load_slot <= load_slot + 6'd1;
      end
      read_valid <= read;
      out_valid <= out_load | (out_valid & !leave);
      if (leave) begin
        head <= head + 7'd1;
      end
      if (leave & (head[5:0] == 6'd63)) begin
        head_mask <= '1;
      end else if (leave) begin
        head_mask <= head_mask & ~(64'd1 << head[5:0]);
      end
    end
  end

  // output register, loaded from the box test or from the memories
  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (bypass) begin
      out_result <= result;
      out_flags <= flags[23:0];
    end else begin
      out_result <= result_rdata;
      out_flags <= flags_rdata[23:0];
    end
  end

  assign res_origin = out_result[95:0];
  assign res_inv_direction = out_result[191:96];
  assign res_tmin = out_result[223:192];
  assign res_tmax = out_result[255:224];
  assign res_hit = out_flags[3:0];
  assign res_order = out_flags[11:4];
  assign res_tag = out_flags[23:12];

endmodule
