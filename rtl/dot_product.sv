module dot_product (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [6:0]  valid,
  input  logic [31:0] a0,
  input  logic [31:0] a1,
  input  logic [31:0] a2,
  input  logic [31:0] b0,
  input  logic [31:0] b1,
  input  logic [31:0] b2,
  input  logic [31:0] c,
  output logic [31:0] result
);

  // Each term is a 48-bit integer times 2^(weight - 300), with c shifted up
  // by 24 bits. Gaps between the sorted weights above GAP are cut to GAP
  // before the exact sum. The terms under a cut can then change only the
  // sticky bit of any nonzero sum of the terms above it, so the rounded
  // result keeps its bits, and the exponent takes back the cuts above the
  // cluster that holds the lead. The worst case is two or more terms that
  // cancel to their lowest bit with two terms below, which needs GAP >= 74;
  // 75 leaves a bit to spare.
  localparam int GAP = 75;
  localparam int TOP = 3 * GAP;
  localparam int WIDTH = TOP + 51;
  localparam int BIAS = 300 + TOP - 127;

  // special results: nan, infinite, sign of the infinity, sign of a zero sum
  localparam int NAN = 3;
  localparam int INFINITE = 2;
  localparam int INFINITE_SIGN = 1;
  localparam int ZERO_SIGN = 0;

  logic [2:0][31:0] operand_a;
  logic [2:0][31:0] operand_b;

  assign operand_a[0] = a0;
  assign operand_a[1] = a1;
  assign operand_a[2] = a2;
  assign operand_b[0] = b0;
  assign operand_b[1] = b1;
  assign operand_b[2] = b2;

  // unpack
  logic [2:0][23:0] unpack_mantissa_a;
  logic [2:0][23:0] unpack_mantissa_b;
  logic [23:0] unpack_mantissa_c;
  logic [3:0][9:0]  unpack_weight;
  logic [3:0]  unpack_negative;
  logic [3:0]  unpack_special;

  always_comb begin
    logic a_zero;
    logic b_zero;
    logic a_infinite;
    logic b_infinite;
    logic c_zero;
    logic c_infinite;
    logic term_zero;
    logic any_nan;
    logic infinite_positive;
    logic infinite_negative;
    any_nan = 1'b0;
    infinite_positive = 1'b0;
    infinite_negative = 1'b0;
    for (int i = 0; i < 3; i++) begin
      a_zero = operand_a[i][30:23] == 8'd0;
      b_zero = operand_b[i][30:23] == 8'd0;
      a_infinite = operand_a[i][30:23] == 8'hff;
      b_infinite = operand_b[i][30:23] == 8'hff;
      term_zero = a_zero | b_zero;
      unpack_negative[i] = operand_a[i][31] ^ operand_b[i][31];
      any_nan = any_nan | (a_infinite & (operand_a[i][22:0] != 23'd0)) | (b_infinite & (operand_b[i][22:0] != 23'd0)) | (a_infinite & b_zero) | (a_zero & b_infinite);
      infinite_negative = infinite_negative | ((a_infinite | b_infinite) & unpack_negative[i]);
      infinite_positive = infinite_positive | ((a_infinite | b_infinite) & !unpack_negative[i]);
      unpack_mantissa_a[i] = {!a_zero, operand_a[i][22:0] & {23{!a_zero}}};
      unpack_mantissa_b[i] = {!b_zero, operand_b[i][22:0] & {23{!b_zero}}};
      unpack_weight[i] = ({2'b00, operand_a[i][30:23]} + {2'b00, operand_b[i][30:23]}) & {10{!term_zero}};
    end
    c_zero = c[30:23] == 8'd0;
    c_infinite = c[30:23] == 8'hff;
    unpack_negative[3] = c[31];
    any_nan = any_nan | (c_infinite & (c[22:0] != 23'd0));
    infinite_negative = infinite_negative | (c_infinite & c[31]);
    infinite_positive = infinite_positive | (c_infinite & !c[31]);
    unpack_mantissa_c = {!c_zero, c[22:0] & {23{!c_zero}}};
    unpack_weight[3] = ({2'b00, c[30:23]} + 10'd126) & {10{!c_zero}};
    unpack_special[NAN] = any_nan | (infinite_positive & infinite_negative);
    unpack_special[INFINITE] = infinite_positive | infinite_negative;
    unpack_special[INFINITE_SIGN] = infinite_negative;
    // a zero sum of terms that are all negative can only be of zeros
    unpack_special[ZERO_SIGN] = &unpack_negative;
  end

  // stage 1 registers
  logic        stage1_clk;
  logic [2:0][23:0] stage1_mantissa_a;
  logic [2:0][23:0] stage1_mantissa_b;
  logic [23:0] stage1_mantissa_c;
  logic [3:0][9:0]  stage1_weight;
  logic [3:0]  stage1_negative;
  logic [3:0]  stage1_special;

  clock_gate u_gate1 (
    .clk(clk),
    .enable(valid[0]),
    .test_enable(test_enable),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_mantissa_a <= unpack_mantissa_a;
    stage1_mantissa_b <= unpack_mantissa_b;
    stage1_mantissa_c <= unpack_mantissa_c;
    stage1_weight <= unpack_weight;
    stage1_negative <= unpack_negative;
    stage1_special <= unpack_special;
  end

  // half products
  logic [2:0][35:0] product_high;
  logic [2:0][35:0] product_low;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      product_high[i] = stage1_mantissa_a[i] * stage1_mantissa_b[i][23:12];
      product_low[i] = stage1_mantissa_a[i] * stage1_mantissa_b[i][11:0];
    end
  end

  // rank of each weight, ties by index
  logic [3:0][1:0] rank;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          rank[i] = rank[i] + 2'(stage1_weight[j] >= stage1_weight[i]);
        end
        if (j > i) begin
          rank[i] = rank[i] + 2'(stage1_weight[j] > stage1_weight[i]);
        end
      end
    end
  end

  // sorted weights and clamped gaps
  logic [3:0][9:0] sorted;
  logic [3:1][6:0] clamped_gap;
  logic [3:1] compressed;

  always_comb begin
    logic [9:0] gap;
    for (int k = 0; k < 4; k++) begin
      sorted[k] = 10'd0;
      for (int i = 0; i < 4; i++) begin
        sorted[k] = sorted[k] | (stage1_weight[i] & {10{rank[i] == k[1:0]}});
      end
    end
    for (int k = 1; k < 4; k++) begin
      gap = sorted[k - 1] - sorted[k];
      compressed[k] = gap > 10'(GAP);
      clamped_gap[k] = (gap[6:0] & {7{!compressed[k]}}) | (7'(GAP) & {7{compressed[k]}});
    end
  end

  // stage 2 registers
  logic        stage2_clk;
  logic [2:0][35:0] stage2_high;
  logic [2:0][35:0] stage2_low;
  logic [23:0] stage2_mantissa_c;
  logic [3:0][1:0]  stage2_rank;
  logic [3:0][9:0]  stage2_sorted;
  logic [3:1][6:0]  stage2_clamped_gap;
  logic [3:2]  stage2_compressed;
  logic [3:0]  stage2_negative;
  logic [3:0]  stage2_special;

  clock_gate u_gate2 (
    .clk(clk),
    .enable(valid[1]),
    .test_enable(test_enable),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_high <= product_high;
    stage2_low <= product_low;
    stage2_mantissa_c <= stage1_mantissa_c;
    stage2_rank <= rank;
    stage2_sorted <= sorted;
    stage2_clamped_gap <= clamped_gap;
    stage2_compressed <= compressed[3:2];
    stage2_negative <= stage1_negative;
    stage2_special <= stage1_special;
  end

  // products and placement
  logic [3:0][47:0]  term;
  logic [3:0][7:0]   prefix;
  logic [3:0][7:0]   term_offset;
  logic [3:2][8:0]   cluster_edge;
  logic [11:0]  top_base;
  logic [3:2][11:0]  cluster_base;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      term[i] = {stage2_high[i], 12'd0} + {12'd0, stage2_low[i]};
    end
    term[3] = {stage2_mantissa_c, 24'd0};
    prefix[0] = 8'd0;
    for (int k = 1; k < 4; k++) begin
      prefix[k] = prefix[k - 1] + {1'b0, stage2_clamped_gap[k]};
    end
    for (int i = 0; i < 4; i++) begin
      term_offset[i] = 8'd0;
      for (int k = 0; k < 4; k++) begin
        term_offset[i] = term_offset[i] | (prefix[k] & {8{stage2_rank[i] == k[1:0]}});
      end
    end
    // A lead under the edge of a compressed gap lies in the cluster below
    // it. That needs the terms above to cancel, so a lone top term never
    // leaves one there and the first gap has no edge.
    for (int k = 2; k < 4; k++) begin
      cluster_edge[k] = 9'(TOP - 1) - {1'b0, prefix[k - 1]};
    end
    top_base = {2'b00, stage2_sorted[0]} - 12'(BIAS);
    for (int k = 2; k < 4; k++) begin
      cluster_base[k] = {2'b00, stage2_sorted[k]} + {4'd0, prefix[k]} - 12'(BIAS);
    end
  end

  // stage 3 registers
  logic        stage3_clk;
  logic [3:0][47:0] stage3_term;
  logic [3:0][7:0]  stage3_offset;
  logic [3:2][8:0]  stage3_edge;
  logic [11:0] stage3_top_base;
  logic [3:2][11:0] stage3_base;
  logic [3:2]  stage3_compressed;
  logic [3:0]  stage3_negative;
  logic [3:0]  stage3_special;

  clock_gate u_gate3 (
    .clk(clk),
    .enable(valid[2]),
    .test_enable(test_enable),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_term <= term;
    stage3_offset <= term_offset;
    stage3_edge <= cluster_edge;
    stage3_top_base <= top_base;
    stage3_base <= cluster_base;
    stage3_compressed <= stage2_compressed;
    stage3_negative <= stage2_negative;
    stage3_special <= stage2_special;
  end

  // Align and invert the negative terms, then compress to two rows. The
  // ones that complete the two's complements enter at bit 0 of the carry
  // rows and in the final sum.
  logic [3:0][WIDTH-1:0] aligned;
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;

  always_comb begin
    logic [WIDTH-1:0] first_sum;
    logic [WIDTH-1:0] first_carry;
    for (int i = 0; i < 4; i++) begin
      aligned[i] = ({3'b000, stage3_term[i], TOP'(0)} >> stage3_offset[i]) ^ {WIDTH{stage3_negative[i]}};
    end
    first_sum = aligned[0] ^ aligned[1] ^ aligned[2];
    first_carry = {(aligned[0][WIDTH-2:0] & aligned[1][WIDTH-2:0]) | (aligned[0][WIDTH-2:0] & aligned[2][WIDTH-2:0]) | (aligned[1][WIDTH-2:0] & aligned[2][WIDTH-2:0]), stage3_negative[0]};
    partial_sum = first_sum ^ first_carry ^ aligned[3];
    partial_carry = {(first_sum[WIDTH-2:0] & first_carry[WIDTH-2:0]) | (first_sum[WIDTH-2:0] & aligned[3][WIDTH-2:0]) | (first_carry[WIDTH-2:0] & aligned[3][WIDTH-2:0]), stage3_negative[1]};
  end

  // stage 4 registers
  logic             stage4_clk;
  logic [WIDTH-1:0] stage4_sum;
  logic [WIDTH-1:0] stage4_carry;
  logic [1:0]       stage4_carry_in;
  logic [3:2][8:0]       stage4_edge;
  logic [11:0]      stage4_top_base;
  logic [3:2][11:0]      stage4_base;
  logic [3:2]       stage4_compressed;
  logic [3:0]       stage4_special;

  clock_gate u_gate4 (
    .clk(clk),
    .enable(valid[3]),
    .test_enable(test_enable),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_sum <= partial_sum;
    stage4_carry <= partial_carry;
    stage4_carry_in <= {1'b0, stage3_negative[2]} + {1'b0, stage3_negative[3]};
    stage4_edge <= stage3_edge;
    stage4_top_base <= stage3_top_base;
    stage4_base <= stage3_base;
    stage4_compressed <= stage3_compressed;
    stage4_special <= stage3_special;
  end

  // exact sum
  logic [WIDTH-1:0] total;

  assign total = stage4_sum + stage4_carry + WIDTH'(stage4_carry_in);

  // stage 5 registers
  logic             stage5_clk;
  logic [WIDTH-1:0] stage5_total;
  logic [3:2][8:0]       stage5_edge;
  logic [11:0]      stage5_top_base;
  logic [3:2][11:0]      stage5_base;
  logic [3:2]       stage5_compressed;
  logic [3:0]       stage5_special;

  clock_gate u_gate5 (
    .clk(clk),
    .enable(valid[4]),
    .test_enable(test_enable),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_total <= total;
    stage5_edge <= stage4_edge;
    stage5_top_base <= stage4_top_base;
    stage5_base <= stage4_base;
    stage5_compressed <= stage4_compressed;
    stage5_special <= stage4_special;
  end

  // magnitude and lead
  logic [WIDTH-2:0] magnitude;
  logic [8:0]       lead;
  logic             sum_zero;

  assign magnitude = (stage5_total[WIDTH-2:0] ^ {(WIDTH-1){stage5_total[WIDTH-1]}}) + (WIDTH-1)'(stage5_total[WIDTH-1]);

  leading_one #(
    .WIDTH(WIDTH - 1)
  ) u_lead (
    .value(magnitude),
    .position(lead),
    .zero(sum_zero)
  );

  // stage 6 registers
  logic             stage6_clk;
  logic [WIDTH-2:0] stage6_magnitude;
  logic [8:0]       stage6_lead;
  logic             stage6_zero;
  logic             stage6_negative;
  logic [3:2][8:0]       stage6_edge;
  logic [11:0]      stage6_top_base;
  logic [3:2][11:0]      stage6_base;
  logic [3:2]       stage6_compressed;
  logic [3:0]       stage6_special;

  clock_gate u_gate6 (
    .clk(clk),
    .enable(valid[5]),
    .test_enable(test_enable),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_magnitude <= magnitude;
    stage6_lead <= lead;
    stage6_zero <= sum_zero;
    stage6_negative <= stage5_total[WIDTH-1];
    stage6_edge <= stage5_edge;
    stage6_top_base <= stage5_top_base;
    stage6_base <= stage5_base;
    stage6_compressed <= stage5_compressed;
    stage6_special <= stage5_special;
  end

  // normalize, round and pack
  logic [WIDTH-2:0] normalized;
  logic [WIDTH-2:0] below_guard;
  logic [31:0]      packed_result;

  always_comb begin
    logic        sticky;
    logic        round_up;
    logic [24:0] rounded;
    logic [3:2]  below_edge;
    logic [11:0] base;
    logic [11:0] exponent;
    logic        underflow;
    logic        overflow;
    normalized = stage6_magnitude << (9'(WIDTH - 2) - stage6_lead);
    for (int k = 0; k < WIDTH - 1; k++) begin
      below_guard[k] = 9'(k + 25) <= stage6_lead;
    end
    sticky = |(stage6_magnitude & below_guard);
    round_up = normalized[WIDTH-26] & (sticky | normalized[WIDTH-25]);
    rounded = {1'b0, normalized[WIDTH-2:WIDTH-25]} + {24'd0, round_up};
    for (int k = 2; k < 4; k++) begin
      below_edge[k] = stage6_compressed[k] & (stage6_lead < stage6_edge[k]);
    end
    // the two edges exclude each other, since each needs the terms above it
    // to cancel across a gap of at most GAP
    base = (stage6_base[3] & {12{below_edge[3]}})
         | (stage6_base[2] & {12{below_edge[2]}})
         | (stage6_top_base & {12{!below_edge[2] & !below_edge[3]}});
    exponent = base + {3'b000, stage6_lead} + {11'd0, rounded[24]};
    underflow = exponent[11] | (exponent == 12'd0);
    overflow = !exponent[11] & (exponent >= 12'd255);
    packed_result = stage6_special[NAN] ? 32'h7fc00000
                  : stage6_special[INFINITE] ? {stage6_special[INFINITE_SIGN], 31'h7f800000}
                  : stage6_zero ? {stage6_special[ZERO_SIGN], 31'd0}
                  : underflow ? {stage6_negative, 31'd0}
                  : overflow ? {stage6_negative, 31'h7f800000}
                  : {stage6_negative, exponent[7:0], rounded[22:0]};
  end

  // stage 7 registers
  logic stage7_clk;

  clock_gate u_gate7 (
    .clk(clk),
    .enable(valid[6]),
    .test_enable(test_enable),
    .gated_clk(stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    result <= packed_result;
  end

endmodule
