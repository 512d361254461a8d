// Lowest set bit, as a tree

module corr_first_set #(
  parameter int WIDTH = 96,
  parameter int BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  output logic             found,
  output logic [BITS-1:0]  index
);

  localparam int SIZE = 1 << BITS;

  // Merge pairs level by level; the lower half wins
  for (genvar level = 0; level <= BITS; level++) begin : g_level
    localparam int NODES = SIZE >> level;

    logic [NODES-1:0]           valid;
    logic [NODES-1:0][BITS-1:0] position;

    if (level == 0) begin : g_leaf
      for (genvar node = 0; node < NODES; node++) begin : g_node
        if (node < WIDTH) begin : g_used
          assign valid[node] = request[node];
        end else begin : g_pad
          assign valid[node] = 1'b0;
        end
        assign position[node] = BITS'(node);
      end
    end else begin : g_merge
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign valid[node] = g_level[level - 1].valid[2 * node]
                             || g_level[level - 1].valid[2 * node + 1];
        assign position[node] = g_level[level - 1].valid[2 * node]
                                ? g_level[level - 1].position[2 * node]
                                : g_level[level - 1].position[2 * node + 1];
      end
    end
  end

  assign found = g_level[BITS].valid[0];
  assign index = g_level[BITS].position[0];

endmodule
