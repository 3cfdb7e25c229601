// Lowest set line
module lowest_index_encoder #(
  parameter int WIDTH = 64,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      lines,
  output logic [INDEX_BITS-1:0] index,
  output logic                  found
);

  // A heap of pairs: node n has children 2n and 2n + 1, the leaves sit at
  // WIDTH + line, and the left child wins.
  logic node_found [2*WIDTH];
  logic [INDEX_BITS-1:0] node_index [2*WIDTH];

  for (genvar line = 0; line < WIDTH; line++) begin : g_leaf
    assign node_found[WIDTH+line] = lines[line];
    assign node_index[WIDTH+line] = INDEX_BITS'(line);
  end

  for (genvar node = 1; node < WIDTH; node++) begin : g_node
    assign node_found[node] = node_found[2*node] | node_found[2*node+1];
    assign node_index[node] = node_found[2*node] ? node_index[2*node] : node_index[2*node+1];
  end

  assign node_found[0] = 1'b0;
  assign node_index[0] = '0;
  assign found = node_found[1];
  assign index = node_found[1] ? node_index[1] : '0;

endmodule
