module offset_multiply (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [31:0] origin,
  input  logic [31:0] inverse,
  output logic        out_valid,
  output logic [31:0] offset_down,
  output logic [31:0] offset_up,
  output logic [31:0] origin_out,
  output logic [31:0] inverse_out
);

  // special results
  localparam int NAN = 2;
  localparam int INFINITE = 1;
  localparam int ZERO = 0;

  // unpack and partial products
  logic [31:0] product_part [3];
  logic [9:0]  exponent;
  logic [2:0]  special;

  always_comb begin
    logic        origin_zero;
    logic        inverse_zero;
    logic        origin_ones;
    logic        inverse_ones;
    logic [23:0] origin_mantissa;
    logic [23:0] inverse_mantissa;
    origin_zero = origin[30:23] == 8'd0;
    inverse_zero = inverse[30:23] == 8'd0;
    origin_ones = origin[30:23] == 8'hff;
    inverse_ones = inverse[30:23] == 8'hff;
    origin_mantissa = {!origin_zero, origin[22:0]};
    inverse_mantissa = {!inverse_zero, inverse[22:0]};
    for (int part = 0; part < 3; part++) begin
      product_part[part] = origin_mantissa * inverse_mantissa[8*part +: 8];
    end
    // biased exponent for a product whose lead is at bit 46
    exponent = {2'b00, origin[30:23]} + {2'b00, inverse[30:23]} - 10'd127;
    special[NAN] = (origin_ones & (origin[22:0] != 23'd0)) | (inverse_ones & (inverse[22:0] != 23'd0)) | (origin_ones & inverse_zero) | (origin_zero & inverse_ones);
    special[INFINITE] = origin_ones | inverse_ones;
    special[ZERO] = origin_zero | inverse_zero;
  end

  // stage 1 registers
  logic        stage1_valid;
  logic        stage1_clk;
  logic [31:0] stage1_part [3];
  logic [31:0] stage1_origin;
  logic [31:0] stage1_inverse;
  logic [9:0]  stage1_exponent;
  logic        stage1_negative;
  logic [2:0]  stage1_special;

  clock_gate u_gate1 (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end
    else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_part <= product_part;
    stage1_origin <= origin;
    stage1_inverse <= inverse;
    stage1_exponent <= exponent;
    stage1_negative <= !(origin[31] ^ inverse[31]);
    stage1_special <= special;
  end

  // product and truncation
  logic [32:0] truncated;
  logic        inexact;

  always_comb begin
    logic [47:0] product;
    logic        carry_out;
    product = {16'd0, stage1_part[0]} + {8'd0, stage1_part[1], 8'd0} + {stage1_part[2], 16'd0};
    carry_out = product[47];
    truncated = {stage1_exponent + {9'd0, carry_out}, (product[45:23] & {23{!carry_out}}) | (product[46:24] & {23{carry_out}})};
    inexact = (product[22:0] != 23'd0) | (carry_out & product[23]);
  end

  // stage 2 registers
  logic        stage2_valid;
  logic        stage2_clk;
  logic [32:0] stage2_truncated;
  logic        stage2_inexact;
  logic [31:0] stage2_origin;
  logic [31:0] stage2_inverse;
  logic        stage2_negative;
  logic [2:0]  stage2_special;

  clock_gate u_gate2 (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(test_enable),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_truncated <= truncated;
    stage2_inexact <= inexact;
    stage2_origin <= stage1_origin;
    stage2_inverse <= stage1_inverse;
    stage2_negative <= stage1_negative;
    stage2_special <= stage1_special;
  end

  // both roundings
  logic [31:0] down_result;
  logic [31:0] up_result;

  always_comb begin
    logic [32:0] away;
    logic [31:0] toward_packed;
    logic [31:0] away_packed;
    logic [31:0] special_packed;
    away = stage2_truncated + {32'd0, stage2_inexact};
    // A magnitude that rounds toward zero overflows to the largest finite
    // value. One that rounds away from zero flushes to 2^-126, so that a
    // tiny offset never moves a plane distance the unsafe way.
    toward_packed = stage2_truncated[32] | (stage2_truncated[32:23] == 10'd0) ? {stage2_negative, 31'd0}
                  : stage2_truncated[31:23] >= 9'd255 ? {stage2_negative, 31'h7f7fffff}
                  : {stage2_negative, stage2_truncated[30:0]};
    away_packed = away[32] | (away[32:23] == 10'd0) ? {stage2_negative, 31'h00800000}
                : away[31:23] >= 9'd255 ? {stage2_negative, 31'h7f800000}
                : {stage2_negative, away[30:0]};
    special_packed = stage2_special[NAN] ? 32'h7fc00000
                   : stage2_special[INFINITE] ? {stage2_negative, 31'h7f800000}
                   : {stage2_negative, 31'd0};
    down_result = (stage2_special != 3'd0) ? special_packed
                : stage2_negative ? away_packed
                : toward_packed;
    up_result = (stage2_special != 3'd0) ? special_packed
              : stage2_negative ? toward_packed
              : away_packed;
  end

  // stage 3 registers
  logic stage3_clk;

  clock_gate u_gate3 (
    .clk(clk),
    .enable(stage2_valid),
    .test_enable(test_enable),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    offset_down <= down_result;
    offset_up <= up_result;
    origin_out <= stage2_origin;
    inverse_out <= stage2_inverse;
  end

endmodule
