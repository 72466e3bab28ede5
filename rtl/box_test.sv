module box_test #(
  parameter int DOT_UNITS = 1,
  parameter int PAYLOAD = 1
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_enable,
  input  logic                      plane_valid,
  input  logic                      first,
  input  logic                      last,
  input  logic [32*4*DOT_UNITS-1:0] distance,
  input  logic [4*DOT_UNITS-1:0]    exit,
  input  logic [4*DOT_UNITS-1:0]    outside,
  input  logic [31:0]               t_min,
  input  logic [31:0]               t_max,
  input  logic [3:0]                child_valid,
  input  logic [PAYLOAD-1:0]        payload,
  output logic                      out_valid,
  output logic [3:0]                hit,
  output logic [7:0]                order,
  output logic [PAYLOAD-1:0]        payload_out
);

  // Distances are compared as unsigned keys: the sign bit set for positive
  // values, all bits inverted for negative ones, and every zero at the key
  // of +0, which makes -0 equal to +0 and reads subnormals as zero.
  function automatic logic [31:0] order_key(logic [31:0] value);
    logic zero;
    zero = value[30:23] == 8'd0;
    return ({1'b1, 31'd0} & {32{zero}})
         | ({1'b1, value[30:0]} & {32{!zero & !value[31]}})
         | ({1'b0, ~value[30:0]} & {32{!zero & value[31]}});
  endfunction

  localparam logic [31:0] LOWEST = 32'h007fffff;
  localparam logic [31:0] HIGHEST = 32'hff800000;

  // limits, with a NaN t_min at minus infinity and a NaN t_max at plus infinity
  logic [31:0] near_start;
  logic [31:0] far_start;

  always_comb begin
    logic min_nan;
    logic max_nan;
    min_nan = (t_min[30:23] == 8'hff) & (t_min[22:0] != 23'd0);
    max_nan = (t_max[30:23] == 8'hff) & (t_max[22:0] != 23'd0);
    near_start = (order_key(t_min) & {32{!min_nan}}) | (LOWEST & {32{min_nan}});
    far_start = (order_key(t_max) & {32{!max_nan}}) | (HIGHEST & {32{max_nan}});
  end

  // the units of child c are c (one dot unit) or 2c and 2c + 1 (two)
  logic [3:0][31:0] next_near;
  logic [3:0][31:0] next_far;
  logic [3:0] next_empty;
  logic [3:0][31:0] near;
  logic [3:0][31:0] far;
  logic [3:0] empty;

  always_comb begin
    logic [31:0] key;
    logic        raise;
    logic        lower;
    int          unit;
    for (int child = 0; child < 4; child++) begin
      next_near[child] = (near[child] & {32{!first}}) | (near_start & {32{first}});
      next_far[child] = (far[child] & {32{!first}}) | (far_start & {32{first}});
      next_empty[child] = empty[child] & !first;
      for (int part = 0; part < DOT_UNITS; part++) begin
        unit = DOT_UNITS * child + part;
        key = order_key(distance[32*unit +: 32]);
        raise = !exit[unit] & (key > next_near[child]);
        lower = exit[unit] & (key < next_far[child]);
        next_near[child] = (key & {32{raise}}) | (next_near[child] & {32{!raise}});
        next_far[child] = (key & {32{lower}}) | (next_far[child] & {32{!lower}});
        next_empty[child] = next_empty[child] | outside[unit];
      end
    end
  end

  // running limits
  logic limits_clk;
  logic limits_valid;

  clock_gate u_gate_limits (
    .clk(clk),
    .enable(plane_valid),
    .test_enable(test_enable),
    .gated_clk(limits_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      limits_valid <= 1'b0;
    end
    else begin
      limits_valid <= plane_valid & last;
    end
  end

  always_ff @(posedge limits_clk) begin
    near <= next_near;
    far <= next_far;
    empty <= next_empty;
  end

  logic [3:0] valid_mask;
  logic       mask_clk;

  clock_gate u_gate_mask (
    .clk(clk),
    .enable(plane_valid & last),
    .test_enable(test_enable),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    valid_mask <= child_valid;
  end

  // hits, and the place of each child: hits by t_near, ties and misses by index
  logic [3:0] child_hit;
  logic [7:0] child_order;

  always_comb begin
    logic [3:0][1:0] place;
    logic       ahead;
    for (int child = 0; child < 4; child++) begin
      child_hit[child] = valid_mask[child] & !empty[child] & (near[child] <= far[child]);
    end
    for (int child = 0; child < 4; child++) begin
      place[child] = 2'd0;
      for (int other = 0; other < 4; other++) begin
        if (other < child) begin
          ahead = (child_hit[other] & !child_hit[child]) | ((child_hit[other] == child_hit[child]) & (!child_hit[child] | (near[other] <= near[child])));
          place[child] = place[child] + 2'(ahead);
        end
        if (other > child) begin
          ahead = (child_hit[other] & !child_hit[child]) | (child_hit[other] & child_hit[child] & (near[other] < near[child]));
          place[child] = place[child] + 2'(ahead);
        end
      end
    end
    child_order = 8'd0;
    for (int child = 0; child < 4; child++) begin
      for (int slot = 0; slot < 4; slot++) begin
        child_order[2*slot +: 2] = child_order[2*slot +: 2] | (2'(child) & {2{place[child] == 2'(slot)}});
      end
    end
  end

  // result, with the fields that pass the test unchanged
  logic result_clk;

  clock_gate u_gate_result (
    .clk(clk),
    .enable(limits_valid),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= limits_valid;
    end
  end

  always_ff @(posedge result_clk) begin
    hit <= child_hit;
    order <= child_order;
    payload_out <= payload;
  end

endmodule
