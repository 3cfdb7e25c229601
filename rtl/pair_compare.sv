// Cross-row pair score
module pair_compare
  import falaise_pkg::*;
(
  input  logic                      compare_clk,
  input  logic [LOWER_WIDTH-1:0]    lower_operand,
  input  logic [OPERAND_WIDTH-1:0]  upper_operand,
  input  logic [SCORE_WIDTH-1:0]    score_cut,
  output logic [SCORE_WIDTH-1:0]    score,
  output logic                      candidate
);

  logic [POSITION_WIDTH-1:0] position_floor;
  logic [POSITION_WIDTH-1:0] position_ceiling;
  logic [POSITION_WIDTH-1:0] upper_position;
  logic [SLOPE_WIDTH-1:0] lower_slope;
  logic [SLOPE_WIDTH-1:0] upper_slope;
  logic [CURVE_WIDTH-1:0] lower_curve;
  logic [CURVE_WIDTH-1:0] upper_curve;
  logic [SLOPE_WIDTH:0] slope_difference;
  logic [CURVE_WIDTH:0] curve_difference;
  logic position_ok;
  logic slope_negative;
  logic curve_negative;
  logic slope_large;
  logic curve_large;
  logic [SCORE_WIDTH-1:0] slope_folded;
  logic [SCORE_WIDTH-1:0] curve_folded;
  logic [SCORE_WIDTH+1:0] distance_sum;
  logic [SCORE_WIDTH-1:0] saturated_score;

  assign position_floor = lower_operand[FLOOR_LSB+:POSITION_WIDTH];
  assign position_ceiling = lower_operand[CEILING_LSB+:POSITION_WIDTH];
  assign lower_slope = lower_operand[LOWER_SLOPE_LSB+:SLOPE_WIDTH];
  assign lower_curve = lower_operand[LOWER_CURVE_LSB+:CURVE_WIDTH];
  assign upper_position = upper_operand[POSITION_LSB+:POSITION_WIDTH];
  assign upper_slope = upper_operand[SLOPE_LSB+:SLOPE_WIDTH];
  assign upper_curve = upper_operand[CURVE_LSB+:CURVE_WIDTH];

  // take the signed differences
  assign slope_difference = {upper_slope[SLOPE_WIDTH-1], upper_slope}
                            - {lower_slope[SLOPE_WIDTH-1], lower_slope};
  assign curve_difference = {upper_curve[CURVE_WIDTH-1], upper_curve}
                            - {lower_curve[CURVE_WIDTH-1], lower_curve};

  // A difference outside -256 to 255 saturates the score on its own, so only
  // nine bits of it and a flag are kept. Each magnitude is kept as its ones'
  // complement when negative, and the sign is added back in the sum, which
  // saves a negation per difference.
  always_ff @(posedge compare_clk) begin
    position_ok <= lower_operand[LOWER_VALID_BIT]
                   & upper_operand[OPERAND_VALID_BIT]
                   & (upper_position >= position_floor)
                   & (upper_position <= position_ceiling);
    slope_folded <= slope_difference[SCORE_WIDTH-1:0] ^ {SCORE_WIDTH{slope_difference[SLOPE_WIDTH]}};
    curve_folded <= curve_difference[SCORE_WIDTH-1:0] ^ {SCORE_WIDTH{curve_difference[CURVE_WIDTH]}};
    slope_negative <= slope_difference[SLOPE_WIDTH];
    curve_negative <= curve_difference[CURVE_WIDTH];
    slope_large <= slope_difference[SLOPE_WIDTH:SCORE_WIDTH] != '0
                   && slope_difference[SLOPE_WIDTH:SCORE_WIDTH] != '1;
    curve_large <= curve_difference[CURVE_WIDTH:SCORE_WIDTH] != '0
                   && curve_difference[CURVE_WIDTH:SCORE_WIDTH] != '1;
  end

  // sum and saturate the score
  assign distance_sum = {2'b00, slope_folded} + {2'b00, curve_folded}
                        + (SCORE_WIDTH + 2)'(slope_negative)
                        + (SCORE_WIDTH + 2)'(curve_negative);
  assign saturated_score = (slope_large || curve_large || distance_sum[SCORE_WIDTH+1:SCORE_WIDTH] != '0)
                           ? '1 : distance_sum[SCORE_WIDTH-1:0];

  // register the score and the cut
  always_ff @(posedge compare_clk) begin
    score <= saturated_score;
    candidate <= position_ok & (saturated_score <= score_cut);
  end

endmodule
