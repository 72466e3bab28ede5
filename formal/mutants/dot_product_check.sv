module dot_product_check (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [31:0] a0,
  input  logic [31:0] a1,
  input  logic [31:0] a2,
  input  logic [31:0] b0,
  input  logic [31:0] b1,
  input  logic [31:0] b2,
  input  logic [31:0] c
);

  logic [6:0]  valid;
  logic [31:0] result;
  logic [8:0]  mutant_lead;
  logic        mutant_zero;
  logic        started = 1'b0;

  valid_pipe #(
    .DEPTH(6)
  ) u_valid (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .valid(valid)
  );

  dot_product u_dot (
    .clk(clk),
    .test_enable(1'b0),
    .valid(valid),
    .a0(a0),
    .a1(a1),
    .a2(a2),
    .b0(b0),
    .b1(b1),
    .b2(b2),
    .c(c),
    .result(result)
  );

  // the changed search, on the same magnitude
  leading_one_mutant #(
    .WIDTH(275)
  ) u_mutant (
    .value(u_dot.magnitude),
    .position(mutant_lead),
    .zero(mutant_zero)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Stage 6 takes the lead and the zero flag only at edges with valid[5]
  // high, so equal values at those edges keep the two designs equal.
  always_comb begin
    if (!started) begin
      assume (reset);
    end
    if (started & valid[5]) begin
      assert (u_dot.sum_zero | (u_dot.magnitude[274:`LOWEST_LEAD] != '0));
      assert (mutant_lead == u_dot.lead);
      assert (mutant_zero == u_dot.sum_zero);
    end
  end

endmodule
