// Row pair selection
module row_pair_net
  import falaise_pkg::*;
(
  input  logic                                    compare_clk,
  input  logic [PAIRS-1:0]                        pair_select,
  input  logic [INDEX_COUNT-1:0][STORE_WIDTH-1:0] stored_fields,
  input  logic [INDEX_COUNT-1:0]                  record_valid,
  input  logic [POSITION_WIDTH-1:0]               position_cut,
  output logic [SLOTS-1:0][LOWER_WIDTH-1:0]       lower_operand,
  output logic [SLOTS-1:0][OPERAND_WIDTH-1:0]     upper_operand
);

  logic [SLOTS-1:0][OPERAND_WIDTH-1:0] upper_selected;
  logic [SLOTS-1:0][OPERAND_WIDTH-1:0] lower_source;
  logic [SLOTS-1:0][LOWER_WIDTH-1:0] lower_next;

  // select row p + 1, one hot
  always_comb begin
    upper_selected = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pair_select[pair]) begin
          upper_selected[slot] |= {record_valid[(pair+1)*SLOT_SPAN+slot],
                                   stored_fields[(pair+1)*SLOT_SPAN+slot]};
        end
      end
    end
  end

  // Row p is row 0 for the first pair and the previous upper row after it, so
  // the lower side needs no row multiplexer.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_lower
    logic [POSITION_WIDTH-1:0] position;
    logic [POSITION_WIDTH:0] floor_sum;
    logic [POSITION_WIDTH:0] ceiling_sum;
    logic [POSITION_WIDTH-1:0] position_floor;
    logic [POSITION_WIDTH-1:0] position_ceiling;

    assign lower_source[slot] = pair_select[0] ? {record_valid[slot], stored_fields[slot]}
                                               : upper_operand[slot];
    assign position = lower_source[slot][POSITION_LSB+:POSITION_WIDTH];

    // clamp the position window to the field
    assign floor_sum = {1'b0, position} - {1'b0, position_cut};
    assign ceiling_sum = {1'b0, position} + {1'b0, position_cut};
    assign position_floor = floor_sum[POSITION_WIDTH] ? '0 : floor_sum[POSITION_WIDTH-1:0];
    assign position_ceiling = ceiling_sum[POSITION_WIDTH] ? '1 : ceiling_sum[POSITION_WIDTH-1:0];

    assign lower_next[slot] = {lower_source[slot][OPERAND_VALID_BIT],
                               lower_source[slot][CURVE_LSB+:CURVE_WIDTH],
                               lower_source[slot][SLOPE_LSB+:SLOPE_WIDTH],
                               position_ceiling,
                               position_floor};
  end

  // register the operands at the comparator array
  always_ff @(posedge compare_clk) begin
    lower_operand <= lower_next;
    upper_operand <= upper_selected;
  end

endmodule
