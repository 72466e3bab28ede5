module valid_pipe #(
  parameter int DEPTH = 1
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           in_valid,
  output logic [DEPTH:0] valid
);

  logic [DEPTH:1] delayed;

  always_ff @(posedge clk) begin
    if (reset) begin
      delayed <= '0;
    end
    else begin
      delayed <= {valid[DEPTH-1:0]};
    end
  end

  assign valid = {delayed, in_valid};

endmodule
