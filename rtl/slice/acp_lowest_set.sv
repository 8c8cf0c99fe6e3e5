module acp_lowest_set #(
  parameter int WIDTH = 64,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // binary tree kept as a heap: node k has children 2k+1 (lower half) and 2k+2
  logic [2*WIDTH-2:0]                 node_found;
  logic [2*WIDTH-2:0][INDEX_BITS-1:0] node_index;

  // leaves
  for (genvar i = 0; i < WIDTH; i++) begin : g_leaf
    assign node_found[WIDTH-1+i] = request[i];
    assign node_index[WIDTH-1+i] = '0;
  end

  // inner nodes, lower half wins
  for (genvar d = 0; d < INDEX_BITS; d++) begin : g_depth
    for (genvar n = 0; n < (1 << d); n++) begin : g_node
      localparam int NODE = (1 << d) - 1 + n;
      localparam logic [INDEX_BITS-1:0] UPPER = INDEX_BITS'(1) << (INDEX_BITS - 1 - d);

      assign node_found[NODE] = node_found[2*NODE+1] | node_found[2*NODE+2];
      assign node_index[NODE] = node_found[2*NODE+1] ? node_index[2*NODE+1] : (node_index[2*NODE+2] | UPPER);
    end
  end

  assign found = node_found[0];
  assign index = node_index[0];

endmodule
