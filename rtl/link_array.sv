// Mutual links and chain counts
module link_array
  import falaise_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                link_write,
  input  logic [SLOTS-1:0][SLOT_WIDTH-1:0]    above_slot_in,
  input  logic [SLOTS-1:0]                    above_valid_in,
  input  logic [SLOTS-1:0][SLOT_WIDTH-1:0]    below_slot_in,
  input  logic [SLOTS-1:0]                    below_valid_in,
  input  logic                                count_clear,
  input  logic                                sweep_enable,
  input  logic                                sweep_first,
  output logic                                any_changed,
  input  logic                                key_load,
  input  logic [INDEX_WIDTH-1:0]              pick_index,
  output logic [LINK_FIELDS_WIDTH-1:0]        key_fields,
  output logic [INDEX_COUNT-1:0]              longer
);

  // Everything is kept per row pair p: the best link up of row p, the best
  // link down of row p + 1 and the mutual links between them, indexed
  // [p][lower slot][upper slot].
  logic [PAIRS-1:0][SLOTS-1:0][SLOT_WIDTH-1:0] above_slot;
  logic [PAIRS-1:0][SLOTS-1:0] above_valid;
  logic [PAIRS-1:0][SLOTS-1:0][SLOT_WIDTH-1:0] below_slot;
  logic [PAIRS-1:0][SLOTS-1:0] below_valid;
  logic [PAIRS-1:0][SLOTS-1:0][SLOTS-1:0] mutual;
  logic [SLOTS-1:0][SLOTS-1:0] mutual_in;
  logic [PAIRS-1:0][SLOTS-1:0] above_mutual;
  logic [PAIRS-1:0][SLOTS-1:0] below_mutual;

  // chain counts, up of row p and down of row p + 1, and whether each count
  // rose in the last sweep
  logic [PAIRS-1:0][SLOTS-1:0][CHAIN_WIDTH-1:0] up_count;
  logic [PAIRS-1:0][SLOTS-1:0][CHAIN_WIDTH-1:0] down_count;
  logic [PAIRS-1:0][SLOTS-1:0] up_growing;
  logic [PAIRS-1:0][SLOTS-1:0] down_growing;
  logic [PAIRS-1:0][SLOTS-1:0] up_rise;
  logic [PAIRS-1:0][SLOTS-1:0] down_rise;

  logic [ROWS-1:0][SLOTS-1:0][LINK_FIELDS_WIDTH-1:0] record_fields;
  logic [ROWS-1:0][SLOTS-1:0][LENGTH_WIDTH-1:0] record_length;
  logic [LINK_FIELDS_WIDTH-1:0] key_fields_next;
  logic [LENGTH_WIDTH-1:0] key_length;
  logic link_clk;
  logic count_clk;

  // gate the link and count clocks
  cell_clock_gate u_link_gate (
    .clk        (clk),
    .enable     (link_write),
    .test_enable(scan_en),
    .gated_clk  (link_clk)
  );

  cell_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (count_clear | sweep_enable),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  // test the tree outputs for mutual links
  always_comb begin
    for (int lower = 0; lower < SLOTS; lower++) begin
      for (int upper = 0; upper < SLOTS; upper++) begin
        mutual_in[lower][upper] = above_valid_in[lower]
                                  && above_slot_in[lower] == SLOT_WIDTH'(upper)
                                  && below_valid_in[upper]
                                  && below_slot_in[upper] == SLOT_WIDTH'(lower);
      end
    end
  end

  // The row pairs arrive in order, one per enabled clock, and the links shift
  // down by one pair each time. After the seventh write pair p sits at p,
  // which needs no load enable.
  always_ff @(posedge link_clk) begin
    for (int pair = 0; pair < PAIRS - 1; pair++) begin
      above_slot[pair] <= above_slot[pair+1];
      above_valid[pair] <= above_valid[pair+1];
      below_slot[pair] <= below_slot[pair+1];
      below_valid[pair] <= below_valid[pair+1];
      mutual[pair] <= mutual[pair+1];
    end
    above_slot[PAIRS-1] <= above_slot_in;
    above_valid[PAIRS-1] <= above_valid_in;
    below_slot[PAIRS-1] <= below_slot_in;
    below_valid[PAIRS-1] <= below_valid_in;
    mutual[PAIRS-1] <= mutual_in;
  end

  // A count after k sweeps is the length of its chain of mutual links,
  // capped at k. It therefore rises in sweep k exactly when it rose in sweep
  // k - 1 at its partner, or, in the first sweep, when the link is mutual.
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic up_reach;
        logic down_reach;
        up_reach = 1'b0;
        down_reach = 1'b0;
        above_mutual[pair][slot] = |mutual[pair][slot];
        below_mutual[pair][slot] = 1'b0;
        for (int other = 0; other < SLOTS; other++) begin
          below_mutual[pair][slot] |= mutual[pair][other][slot];
          if (pair + 1 < PAIRS && mutual[pair][slot][other]) begin
            up_reach |= up_growing[(pair+1)%PAIRS][other];
          end
          if (pair > 0 && mutual[pair][other][slot]) begin
            down_reach |= down_growing[(pair+PAIRS-1)%PAIRS][other];
          end
        end
        up_rise[pair][slot] = above_mutual[pair][slot] & (sweep_first | up_reach);
        down_rise[pair][slot] = below_mutual[pair][slot] & (sweep_first | down_reach);
      end
    end
  end

  // update the counts
  always_ff @(posedge count_clk) begin
    if (count_clear) begin
      up_count <= '0;
      down_count <= '0;
      up_growing <= '0;
      down_growing <= '0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          up_count[pair][slot] <= up_count[pair][slot] + CHAIN_WIDTH'(up_rise[pair][slot]);
          down_count[pair][slot] <= down_count[pair][slot] + CHAIN_WIDTH'(down_rise[pair][slot]);
        end
      end
      up_growing <= up_rise;
      down_growing <= down_rise;
    end
  end

  // flag a sweep that raised a count
  assign any_changed = |{up_growing, down_growing};

  // gather the result fields
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [SLOT_WIDTH-1:0] field_above_slot;
        logic field_above_valid;
        logic field_above_mutual;
        logic [SLOT_WIDTH-1:0] field_below_slot;
        logic field_below_valid;
        logic field_below_mutual;
        logic [CHAIN_WIDTH-1:0] field_up;
        logic [CHAIN_WIDTH-1:0] field_down;
        field_above_slot = '0;
        field_above_valid = 1'b0;
        field_above_mutual = 1'b0;
        field_up = '0;
        field_below_slot = '0;
        field_below_valid = 1'b0;
        field_below_mutual = 1'b0;
        field_down = '0;
        if (row < PAIRS) begin
          field_above_slot = above_slot[row%PAIRS][slot];
          field_above_valid = above_valid[row%PAIRS][slot];
          field_above_mutual = above_mutual[row%PAIRS][slot];
          field_up = up_count[row%PAIRS][slot];
        end
        if (row > 0) begin
          field_below_slot = below_slot[(row+PAIRS-1)%PAIRS][slot];
          field_below_valid = below_valid[(row+PAIRS-1)%PAIRS][slot];
          field_below_mutual = below_mutual[(row+PAIRS-1)%PAIRS][slot];
          field_down = down_count[(row+PAIRS-1)%PAIRS][slot];
        end
        record_length[row][slot] = LENGTH_WIDTH'(field_up) + LENGTH_WIDTH'(field_down) + 1'b1;
        record_fields[row][slot] = {record_length[row][slot],
                                    field_below_mutual, field_below_valid, field_below_slot,
                                    field_above_mutual, field_above_valid, field_above_slot};
      end
    end
  end

  // select the fields of the record in turn
  always_comb begin
    key_fields_next = '0;
    for (int row = 0; row < ROWS; row++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pick_index == INDEX_WIDTH'(row * SLOT_SPAN + slot)) begin
          key_fields_next |= record_fields[row][slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (key_load) begin
      key_fields <= key_fields_next;
    end
  end

  assign key_length = key_fields[LINK_FIELDS_WIDTH-1-:LENGTH_WIDTH];

  // mark longer chains than the key
  always_comb begin
    longer = '0;
    for (int row = 0; row < ROWS; row++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        longer[row*SLOT_SPAN+slot] = record_length[row][slot] > key_length;
      end
    end
  end

endmodule
