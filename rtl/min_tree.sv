// Lowest-score selection
module min_tree
  import falaise_pkg::*;
(
  input  logic                               compare_clk,
  input  logic [SLOTS-1:0][SCORE_WIDTH-1:0]  score,
  input  logic [SLOTS-1:0]                   candidate,
  output logic [SLOT_WIDTH-1:0]              best_slot,
  output logic                               best_valid
);

  // An absent candidate sorts after every score, and the left (lower) slot
  // wins a tie. The tree is a heap: node n has children 2n and 2n + 1.
  localparam int KEY_WIDTH = SCORE_WIDTH + 1;
  localparam int SPLIT = (SLOT_WIDTH + 1) / 2;
  localparam int MIDDLE = SLOT_SPAN >> SPLIT;
  localparam int UPPER_WIDTH = SLOT_WIDTH - SPLIT;

  logic [KEY_WIDTH-1:0] node_key [2*SLOT_SPAN];
  logic [SLOT_WIDTH-1:0] node_slot [2*SLOT_SPAN];
  logic [KEY_WIDTH-1:0] middle_key [MIDDLE];
  logic [SPLIT-1:0] middle_path [MIDDLE];

  // form the leaf keys
  for (genvar slot = 0; slot < SLOT_SPAN; slot++) begin : g_leaf
    if (slot < SLOTS) begin : g_used
      // Mask the score of an absent candidate, so that an empty slot's
      // unwritten fields never reach a comparison.
      assign node_key[SLOT_SPAN+slot] = {~candidate[slot], score[slot] | {SCORE_WIDTH{~candidate[slot]}}};
    end else begin : g_unused
      assign node_key[SLOT_SPAN+slot] = '1;
    end
    assign node_slot[SLOT_SPAN+slot] = SLOT_WIDTH'(slot);
  end

  // reduce to the middle level
  for (genvar node = MIDDLE; node < SLOT_SPAN; node++) begin : g_first
    logic left_wins;
    assign left_wins = node_key[2*node] <= node_key[2*node+1];
    assign node_key[node] = left_wins ? node_key[2*node] : node_key[2*node+1];
    assign node_slot[node] = left_wins ? node_slot[2*node] : node_slot[2*node+1];
  end

  // register the middle level
  for (genvar middle = 0; middle < MIDDLE; middle++) begin : g_middle
    always_ff @(posedge compare_clk) begin
      middle_key[middle] <= node_key[MIDDLE+middle];
      middle_path[middle] <= node_slot[MIDDLE+middle][SPLIT-1:0];
    end
  end

  // reduce to the root
  for (genvar node = 1; node < MIDDLE; node++) begin : g_second
    logic [KEY_WIDTH-1:0] left_key;
    logic [KEY_WIDTH-1:0] right_key;
    logic [SLOT_WIDTH-1:0] left_slot;
    logic [SLOT_WIDTH-1:0] right_slot;
    logic left_wins;

    if (2 * node >= MIDDLE) begin : g_from_register
      assign left_key = middle_key[2*node-MIDDLE];
      assign right_key = middle_key[2*node+1-MIDDLE];
      assign left_slot = {UPPER_WIDTH'(2 * node - MIDDLE), middle_path[2*node-MIDDLE]};
      assign right_slot = {UPPER_WIDTH'(2 * node + 1 - MIDDLE), middle_path[2*node+1-MIDDLE]};
    end else begin : g_from_node
      assign left_key = node_key[2*node];
      assign right_key = node_key[2*node+1];
      assign left_slot = node_slot[2*node];
      assign right_slot = node_slot[2*node+1];
    end

    assign left_wins = left_key <= right_key;
    assign node_key[node] = left_wins ? left_key : right_key;
    assign node_slot[node] = left_wins ? left_slot : right_slot;
  end

  // register the winner, slot 0 when none
  always_ff @(posedge compare_clk) begin
    best_valid <= ~node_key[1][KEY_WIDTH-1];
    best_slot <= node_key[1][KEY_WIDTH-1] ? '0 : node_slot[1];
  end

endmodule
