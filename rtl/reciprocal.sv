module reciprocal (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [31:0] d,
  output logic        out_valid,
  output logic [31:0] result
);

  // Radix-2 SRT division of 1/2 by d = M 2^-24 with a carry-save residual
  // (sign at bit 26, weight 1 at bit 24). The first digit is always 1, and
  // 24 more give floor(2^48 / M) with its guard bit: STEPS - 1 in the first
  // stage, STEPS in each further one and the last in the rounding stage.
  localparam int STAGES = 8;
  localparam int STEPS = 3;

  // residual fields, from the top: sum, carry, quotient, quotient_minus
  localparam int RESIDUAL = 2 * 27 + 2 * 25;

  // special results
  localparam int NAN = 3;
  localparam int INFINITE = 2;
  localparam int ZERO = 1;
  localparam int EXACT = 0;

  function automatic logic [RESIDUAL-1:0] srt_step(input logic [RESIDUAL-1:0] value, input logic [26:0] divisor);
    logic [26:0] sum;
    logic [26:0] carry;
    logic [24:0] quotient;
    logic [24:0] quotient_minus;
    logic [3:0]  estimate;
    logic        plus;
    logic        minus;
    logic        nought;
    logic [26:0] addend;
    logic [26:0] next_sum;
    logic [26:0] next_carry;
    logic [24:0] next_quotient;
    logic [24:0] next_quotient_minus;
    {sum, carry, quotient, quotient_minus} = value;
    sum = {sum[25:0], 1'b0};
    carry = {carry[25:0], 1'b0};
    estimate = sum[26:23] + carry[26:23];
    plus = !estimate[3];
    nought = estimate == 4'b1111;
    minus = estimate[3] & !nought;
    addend = (~divisor & {27{plus}}) | (divisor & {27{minus}});
    next_sum = sum ^ carry ^ addend;
    next_carry = {(sum[25:0] & carry[25:0]) | (sum[25:0] & addend[25:0]) | (carry[25:0] & addend[25:0]), plus};
    next_quotient = {(quotient[23:0] & {24{!minus}}) | (quotient_minus[23:0] & {24{minus}}), plus | minus};
    next_quotient_minus = {(quotient[23:0] & {24{plus}}) | (quotient_minus[23:0] & {24{!plus}}), nought};
    srt_step = {next_sum, next_carry, next_quotient, next_quotient_minus};
  endfunction

  // unpack and first steps
  logic [RESIDUAL-1:0] first;
  logic [26:0]         divisor;
  logic [8:0]          exponent;
  logic [3:0]          special;

  always_comb begin
    logic zero;
    logic all_ones;
    zero = d[30:23] == 8'd0;
    all_ones = d[30:23] == 8'hff;
    divisor = {4'b0001, d[22:0]};
    special[NAN] = all_ones & (d[22:0] != 23'd0);
    special[INFINITE] = zero;
    special[ZERO] = all_ones;
    special[EXACT] = d[22:0] == 23'd0;
    exponent = 9'd253 + {8'd0, special[EXACT]} - {1'b0, d[30:23]};
    first = {~divisor, 27'h1000001, 25'd1, 25'd0};
    for (int step = 0; step < STEPS - 1; step++) begin
      first = srt_step(first, divisor);
    end
  end

  // Stage registers. They are packed so that no memory is inferred, because
  // each stage is written under its own gated clock.
  logic [STAGES:1]               stage_valid;
  logic [STAGES:1]               stage_clk;
  logic [STAGES:1][RESIDUAL-1:0] stage_residual;
  logic [STAGES:1][22:0]         stage_fraction;
  logic [STAGES:1]               stage_sign;
  logic [STAGES:1][8:0]          stage_exponent;
  logic [STAGES:1][3:0]          stage_special;

  clock_gate u_gate1 (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(stage_clk[1])
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[1] <= 1'b0;
    end
    else begin
      stage_valid[1] <= in_valid;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    stage_residual[1] <= first;
    stage_fraction[1] <= d[22:0];
    stage_sign[1] <= d[31];
    stage_exponent[1] <= exponent;
    stage_special[1] <= special;
  end

  // steps
  for (genvar stage = 2; stage <= STAGES; stage++) begin : gen_stage
    logic [RESIDUAL-1:0] stepped;

    always_comb begin
      stepped = stage_residual[stage - 1];
      for (int step = 0; step < STEPS; step++) begin
        stepped = srt_step(stepped, {4'b0001, stage_fraction[stage - 1]});
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage - 1]),
      .test_enable(test_enable),
      .gated_clk(stage_clk[stage])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid[stage] <= 1'b0;
      end
      else begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end

    always_ff @(posedge stage_clk[stage]) begin
      stage_residual[stage] <= stepped;
      stage_fraction[stage] <= stage_fraction[stage - 1];
      stage_sign[stage] <= stage_sign[stage - 1];
      stage_exponent[stage] <= stage_exponent[stage - 1];
      stage_special[stage] <= stage_special[stage - 1];
    end
  end

  // last step, remainder sign and rounding
  logic [31:0] packed_result;

  always_comb begin
    logic [26:0] last_sum;
    logic [26:0] last_carry;
    logic [24:0] last_quotient;
    logic [24:0] last_quotient_minus;
    logic [26:0] remainder;
    logic [24:0] quotient;
    logic [23:0] rounded;
    logic        flush;
    {last_sum, last_carry, last_quotient, last_quotient_minus} = srt_step(stage_residual[STAGES], {4'b0001, stage_fraction[STAGES]});
    remainder = last_sum + last_carry;
    quotient = (last_quotient & {25{!remainder[26]}}) | (last_quotient_minus & {25{remainder[26]}});
    // 2^48 / M is never a whole number here, so the sticky bit is always set
    // and the guard bit alone decides; the sum cannot carry out of 24 bits
    rounded = quotient[24:1] + {23'd0, quotient[0]};
    flush = stage_exponent[STAGES][8] | (stage_exponent[STAGES] == 9'd0);
    packed_result = stage_special[STAGES][NAN] ? 32'h7fc00000
                  : stage_special[STAGES][INFINITE] ? {stage_sign[STAGES], 31'h7f800000}
                  : (stage_special[STAGES][ZERO] | flush) ? {stage_sign[STAGES], 31'd0}
                  : stage_special[STAGES][EXACT] ? {stage_sign[STAGES], stage_exponent[STAGES][7:0], 23'd0}
                  : {stage_sign[STAGES], stage_exponent[STAGES][7:0], rounded[22:0]};
  end

  logic output_clk;

  clock_gate u_gate_output (
    .clk(clk),
    .enable(stage_valid[STAGES]),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= stage_valid[STAGES];
    end
  end

  always_ff @(posedge output_clk) begin
    result <= packed_result;
  end

endmodule
