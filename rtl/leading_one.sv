module leading_one #(
  parameter int WIDTH = 32,
  parameter int BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] value,
  output logic [BITS-1:0]  position,
  output logic             zero
);

  localparam int SPAN = 1 << BITS;

  logic            found [BITS+1][SPAN];
  logic [BITS-1:0] place [BITS+1][SPAN];

  always_comb begin
    for (int k = 0; k < SPAN; k++) begin
      found[0][k] = k < WIDTH ? value[k] : 1'b0;
      place[0][k] = '0;
    end
    for (int level = 0; level < BITS; level++) begin
      for (int k = 0; k < SPAN; k++) begin
        found[level+1][k] = 1'b0;
        place[level+1][k] = '0;
      end
      for (int k = 0; k < (SPAN >> (level + 1)); k++) begin
        found[level+1][k] = found[level][2*k+1] || found[level][2*k];
        place[level+1][k] = found[level][2*k+1] ? place[level][2*k+1] : place[level][2*k];
        place[level+1][k][level] = found[level][2*k+1];
      end
    end
    position = place[BITS][0];
    zero = !found[BITS][0];
  end

endmodule
