module priority_select #(
  parameter int WIDTH = 6,
  parameter bit CIRCULAR = 1'b1
) (
  input  logic [63:0]         request,
  input  logic [63:0]         upper,
  input  logic [64*WIDTH-1:0] payload,
  output logic                found,
  output logic [5:0]          index,
  output logic [WIDTH-1:0]    selected
);

  localparam int LEAVES = CIRCULAR ? 128 : 64;
  localparam int LEVELS = CIRCULAR ? 7 : 6;

  // in the circular form leaves 0 to 63 hold the requests that upper marks
  // and leaves 64 to 127 all of them, and the lower leaf wins at every node
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;

    logic [NODES-1:0] valid;
    logic [5:0]       position [NODES];
    logic [WIDTH-1:0] chosen [NODES];

    if (level == 0) begin : g_leaves
      for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
        if (leaf < 64 && CIRCULAR) begin : g_upper
          assign valid[leaf] = request[leaf] & upper[leaf];
        end else begin : g_all
          assign valid[leaf] = request[leaf % 64];
        end
        assign position[leaf] = 6'(leaf % 64);
        assign chosen[leaf] = payload[(leaf % 64) * WIDTH +: WIDTH];
      end
    end else begin : g_nodes
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic low;
        assign low = g_level[level - 1].valid[2 * node];
        assign valid[node] = low | g_level[level - 1].valid[2 * node + 1];
        assign position[node] = low ? g_level[level - 1].position[2 * node] : g_level[level - 1].position[2 * node + 1];
        assign chosen[node] = low ? g_level[level - 1].chosen[2 * node] : g_level[level - 1].chosen[2 * node + 1];
      end
    end
  end

  assign found = g_level[LEVELS].valid[0];
  assign index = g_level[LEVELS].position[0];
  assign selected = g_level[LEVELS].chosen[0];

endmodule
