module plane_unit (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [4:0]  valid,
  input  logic [7:0]  plane,
  input  logic [7:0]  scale,
  input  logic [31:0] inverse,
  input  logic [31:0] offset,
  input  logic [31:0] origin,
  input  logic        low,
  output logic [31:0] distance,
  output logic        exit,
  output logic        outside
);

  // slab cases that replace the distance
  localparam int WHOLE_LINE = 3;
  localparam int COMPARED = 2;
  localparam int OFFSET_NAN = 1;
  localparam int OFFSET_INFINITE = 0;

  // unpack, weights and the order of the two terms
  logic [2:0]  plane_lead;
  logic [7:0]  plane_normal;
  logic [9:0]  product_weight;
  logic [9:0]  offset_weight;
  logic        product_first;
  logic [5:0]  shift;
  logic [3:0]  slab_case;
  logic        plane_exit;
  logic        origin_outside;

  leading_one #(
    .WIDTH(8)
  ) u_plane_lead (
    .value(plane),
    .position(plane_lead),
    .zero()
  );

  always_comb begin
    logic       inverse_zero;
    logic       inverse_ones;
    logic       offset_ones;
    logic       offset_zero;
    logic       product_zero;
    logic [9:0] gap_product;
    logic [9:0] gap_offset;
    logic [9:0] gap;
    logic       origin_zero;
    logic       origin_ones;
    logic [9:0] plane_top;
    logic [9:0] origin_top;
    logic       plane_below;
    logic       origin_below;
    logic       plane_le_origin;
    logic       origin_le_plane;
    inverse_zero = inverse[30:23] == 8'd0;
    inverse_ones = inverse[30:23] == 8'hff;
    offset_ones = offset[30:23] == 8'hff;
    offset_zero = offset[30:23] == 8'd0;
    product_zero = plane == 8'd0;
    plane_normal = plane << (3'd7 - plane_lead);
    // weights of the lowest bits of the product, whose lead is at bit 30 or
    // 31, and of the offset significand placed in bits 31:8
    product_weight = {{2{scale[7]}}, scale} + {2'b00, inverse[30:23]} - 10'd157 + {7'd0, plane_lead};
    offset_weight = {2'b00, offset[30:23]} - 10'd158;
    product_first = offset_zero | (!product_zero & ($signed(product_weight) >= $signed(offset_weight)));
    gap_product = product_weight - offset_weight;
    gap_offset = offset_weight - product_weight;
    gap = (gap_product & {10{product_first}}) | (gap_offset & {10{!product_first}});
    shift = (gap[5:0] & {6{gap <= 10'd35}}) | (6'd35 & {6{gap > 10'd35}});
    plane_exit = !(low ^ inverse[31]);
    slab_case[WHOLE_LINE] = inverse_zero | (inverse_ones & (inverse[22:0] != 23'd0));
    slab_case[COMPARED] = inverse_ones & (inverse[22:0] == 23'd0);
    slab_case[OFFSET_NAN] = offset_ones & (offset[22:0] != 23'd0);
    slab_case[OFFSET_INFINITE] = offset_ones & (offset[22:0] == 23'd0);
    // exact comparison of the origin with q 2^s for an infinite inverse
    origin_zero = origin[30:23] == 8'd0;
    origin_ones = origin[30:23] == 8'hff;
    plane_top = {{2{scale[7]}}, scale} + {7'd0, plane_lead};
    origin_top = {2'b00, origin[30:23]} - 10'd127;
    plane_below = ($signed(plane_top) < $signed(origin_top)) | ((plane_top == origin_top) & ({plane_normal, 16'd0} <= {1'b1, origin[22:0]}));
    origin_below = ($signed(origin_top) < $signed(plane_top)) | ((plane_top == origin_top) & ({1'b1, origin[22:0]} <= {plane_normal, 16'd0}));
    plane_le_origin = (plane == 8'd0) ? (origin_zero | !origin[31]) : (!origin_zero & !origin[31] & plane_below);
    origin_le_plane = origin_zero | origin[31] | ((plane != 8'd0) & origin_below);
    origin_outside = origin_ones | (low ? !plane_le_origin : !origin_le_plane);
  end

  // stage 1 registers
  logic        stage1_clk;
  logic [7:0]  stage1_plane;
  logic [23:0] stage1_inverse_mantissa;
  logic [23:0] stage1_offset_mantissa;
  logic        stage1_product_zero;
  logic        stage1_offset_zero;
  logic        stage1_product_first;
  logic [5:0]  stage1_shift;
  logic [9:0]  stage1_larger_weight;
  logic        stage1_product_negative;
  logic        stage1_offset_negative;
  logic [3:0]  stage1_case;
  logic        stage1_exit;
  logic        stage1_outside;

  clock_gate u_gate1 (
    .clk(clk),
    .enable(valid[0]),
    .test_enable(test_enable),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_plane <= plane_normal;
    stage1_inverse_mantissa <= {1'b1, inverse[22:0]};
    stage1_offset_mantissa <= {1'b1, offset[22:0]};
    stage1_product_zero <= plane == 8'd0;
    stage1_offset_zero <= offset[30:23] == 8'd0;
    stage1_product_first <= product_first;
    stage1_shift <= shift;
    stage1_larger_weight <= (product_weight & {10{product_first}}) | (offset_weight & {10{!product_first}});
    stage1_product_negative <= inverse[31];
    stage1_offset_negative <= offset[31];
    stage1_case <= slab_case;
    stage1_exit <= plane_exit;
    stage1_outside <= origin_outside;
  end

  // plane times inverse
  logic [31:0] product;

  assign product = stage1_plane * stage1_inverse_mantissa;

  // stage 2 registers
  logic        stage2_clk;
  logic [31:0] stage2_product;
  logic [23:0] stage2_offset_mantissa;
  logic        stage2_product_zero;
  logic        stage2_offset_zero;
  logic        stage2_product_first;
  logic [5:0]  stage2_shift;
  logic [9:0]  stage2_larger_weight;
  logic        stage2_product_negative;
  logic        stage2_offset_negative;
  logic [3:0]  stage2_case;
  logic        stage2_exit;
  logic        stage2_outside;

  clock_gate u_gate2 (
    .clk(clk),
    .enable(valid[1]),
    .test_enable(test_enable),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_product <= product;
    stage2_offset_mantissa <= stage1_offset_mantissa;
    stage2_product_zero <= stage1_product_zero;
    stage2_offset_zero <= stage1_offset_zero;
    stage2_product_first <= stage1_product_first;
    stage2_shift <= stage1_shift;
    stage2_larger_weight <= stage1_larger_weight;
    stage2_product_negative <= stage1_product_negative;
    stage2_offset_negative <= stage1_offset_negative;
    stage2_case <= stage1_case;
    stage2_exit <= stage1_exit;
    stage2_outside <= stage1_outside;
  end

  // align and add
  logic [35:0] sum;
  logic [35:0] difference;
  logic [35:0] reverse;
  logic        sticky;
  logic        larger_negative;
  logic        smaller_negative;
  logic        subtract;

  always_comb begin
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [66:0] spread;
    larger = (stage2_product & {32{stage2_product_first}}) | ({stage2_offset_mantissa, 8'd0} & {32{!stage2_product_first}});
    smaller = (stage2_product & {32{!stage2_product_first & !stage2_product_zero}}) | ({stage2_offset_mantissa, 8'd0} & {32{stage2_product_first & !stage2_offset_zero}});
    larger_negative = (stage2_product_negative & stage2_product_first) | (stage2_offset_negative & !stage2_product_first);
    smaller_negative = (stage2_offset_negative & stage2_product_first) | (stage2_product_negative & !stage2_product_first);
    spread = {smaller, 3'b000, 32'd0} >> stage2_shift;
    sticky = spread[31:0] != 32'd0;
    subtract = larger_negative ^ smaller_negative;
    sum = {1'b0, larger, 3'b000} + {1'b0, spread[66:32]};
    // the larger term less the smaller one rounded down, or the reverse when
    // the weights are close and the smaller term is the greater
    difference = {1'b0, larger, 3'b000} + {1'b1, ~spread[66:32]} + {35'd0, !sticky};
    reverse = {1'b0, spread[66:32]} + {1'b1, ~larger, 3'b111} + 36'd1;
  end

  // stage 3 registers
  logic        stage3_clk;
  logic [35:0] stage3_magnitude;
  logic        stage3_sticky;
  logic        stage3_negative;
  logic [9:0]  stage3_weight;
  logic [3:0]  stage3_case;
  logic        stage3_exit;
  logic        stage3_outside;
  logic        stage3_offset_negative;

  clock_gate u_gate3 (
    .clk(clk),
    .enable(valid[2]),
    .test_enable(test_enable),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_magnitude <= (sum & {36{!subtract}}) | (reverse & {36{subtract & difference[35]}}) | (difference & {36{subtract & !difference[35]}});
    stage3_sticky <= sticky;
    stage3_negative <= (smaller_negative & subtract & difference[35]) | (larger_negative & !(subtract & difference[35]));
    stage3_weight <= stage2_larger_weight;
    stage3_case <= stage2_case;
    stage3_exit <= stage2_exit;
    stage3_outside <= stage2_outside;
    stage3_offset_negative <= stage2_offset_negative;
  end

  // normalize
  logic [5:0]  lead;
  logic        magnitude_zero;
  logic [35:0] normalized;

  leading_one #(
    .WIDTH(36)
  ) u_lead (
    .value(stage3_magnitude),
    .position(lead),
    .zero(magnitude_zero)
  );

  assign normalized = stage3_magnitude << (6'd35 - lead);

  // stage 4 registers
  logic        stage4_clk;
  logic [23:0] stage4_mantissa;
  logic        stage4_inexact;
  logic        stage4_zero;
  logic [11:0] stage4_exponent;
  logic        stage4_negative;
  logic [3:0]  stage4_case;
  logic        stage4_exit;
  logic        stage4_outside;
  logic        stage4_offset_negative;

  clock_gate u_gate4 (
    .clk(clk),
    .enable(valid[3]),
    .test_enable(test_enable),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_mantissa <= normalized[35:12];
    stage4_inexact <= (normalized[11:0] != 12'd0) | stage3_sticky;
    stage4_zero <= magnitude_zero;
    // the window's lowest bit weighs 2^(weight - 3)
    stage4_exponent <= {{2{stage3_weight[9]}}, stage3_weight} + {6'd0, lead} + 12'd124;
    stage4_negative <= stage3_negative;
    stage4_case <= stage3_case;
    stage4_exit <= stage3_exit;
    stage4_outside <= stage3_outside;
    stage4_offset_negative <= stage3_offset_negative;
  end

  // directed rounding, flush and one-ulp step
  logic [31:0] stepped;

  always_comb begin
    logic        away;
    logic [34:0] truncated;
    logic [34:0] below;
    logic [34:0] above;
    logic [34:0] two_above;
    logic [34:0] rounded;
    logic        underflow;
    logic        overflow;
    logic [30:0] away_magnitude;
    logic [30:0] toward_magnitude;
    logic [30:0] magnitude;
    logic        sign;
    // The magnitude rounds away from zero for a negative entry and a positive
    // exit, and the step then moves it one more ulp away. Otherwise it is cut
    // and the step takes one ulp off.
    away = stage4_negative ^ stage4_exit;
    truncated = {stage4_exponent, stage4_mantissa[22:0]};
    below = truncated - 35'd1;
    above = truncated + 35'd1;
    two_above = truncated + 35'd2;
    rounded = (above & {35{stage4_inexact & away}}) | (truncated & {35{!(stage4_inexact & away)}});
    underflow = rounded[34] | (rounded[34:23] == 12'd0);
    overflow = !rounded[34] & (rounded[33:23] >= 11'd255);
    // an exact zero steps to 2^-126 with the sign of the direction, and a
    // flushed result rounded toward zero steps across zero
    sign = (!stage4_exit & stage4_zero) | (!stage4_zero & away & stage4_negative) | (!stage4_zero & !away & (stage4_negative ^ underflow));
    away_magnitude = (31'h00800000 & {31{underflow}})
                   | (31'h7f800000 & {31{!underflow & overflow}})
                   | (two_above[30:0] & {31{!underflow & !overflow & stage4_inexact}})
                   | (above[30:0] & {31{!underflow & !overflow & !stage4_inexact}});
    toward_magnitude = (31'h00800000 & {31{underflow}})
                     | (31'h7f7ffffe & {31{!underflow & overflow}})
                     | (below[30:0] & {31{!underflow & !overflow & (truncated[30:0] != 31'h00800000)}});
    magnitude = (away_magnitude & {31{away}}) | (toward_magnitude & {31{!away}});
    magnitude = (magnitude & {31{!stage4_zero}}) | (31'h00800000 & {31{stage4_zero}});
    stepped = {sign, magnitude};
  end

  // special slabs
  logic [31:0] final_distance;

  always_comb begin
    logic [31:0] neutral;
    neutral = stage4_exit ? 32'h7f800000 : 32'hff800000;
    final_distance = stage4_case[WHOLE_LINE] | stage4_case[COMPARED] | stage4_case[OFFSET_NAN] ? neutral
                   : stage4_case[OFFSET_INFINITE] ? {stage4_offset_negative, 31'h7f800000}
                   : stepped;
  end

  // stage 5 registers
  logic stage5_clk;

  clock_gate u_gate5 (
    .clk(clk),
    .enable(valid[4]),
    .test_enable(test_enable),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    distance <= final_distance;
    exit <= stage4_exit;
    outside <= stage4_case[COMPARED] & stage4_outside;
  end

endmodule
