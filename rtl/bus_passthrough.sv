module bus_passthrough (
  input  logic         clk,
  input  logic [287:0] bus_in,
  output logic [287:0] bus_out
);

  logic [287:0] south_stage;
  logic [287:0] north_stage;

  always_ff @(posedge clk) begin
    south_stage <= bus_in;
    north_stage <= south_stage;
  end

  assign bus_out = north_stage;

endmodule
