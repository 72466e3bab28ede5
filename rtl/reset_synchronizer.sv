module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic hold
);

  logic [2:0] stage;

  // the only flops with an asynchronous clear
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 3'b000;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  assign reset = !stage[2];
  assign hold = !(stage[1] & stage[2]);

endmodule
