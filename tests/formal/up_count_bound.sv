// Upward count bound of row 5
module up_count_bound
  import falaise_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_sync_n,
  input  logic                             host_reset_clk_n,
  input  logic                             beat_accept,
  input  logic                             input_valid,
  input  logic                             input_last,
  input  logic                             record_kept,
  input  logic                             record_dropped,
  input  logic                             config_take,
  input  logic [SWEEP_WIDTH-1:0]           max_sweeps,
  input  logic                             last_accept,
  input  logic                             clone_accept,
  input  logic                             scan_en,
  input  logic                             key_load,
  input  logic [INDEX_WIDTH-1:0]           pick_index,
  input  logic [SLOTS-1:0][SLOT_WIDTH-1:0] above_slot_in,
  input  logic [SLOTS-1:0]                 above_valid_in,
  input  logic [SLOTS-1:0][SLOT_WIDTH-1:0] below_slot_in,
  input  logic [SLOTS-1:0]                 below_valid_in
);

  localparam logic [2:0] PHASE_COMPARE = 3'd2;
  localparam logic [2:0] PHASE_SWEEP = 3'd3;
  localparam logic [2:0] PHASE_OUTPUT = 3'd4;

  logic core_reset;
  logic ready_rise;
  logic ready_hold;
  logic window_clear;
  logic config_allowed;
  logic [PAIRS-1:0] pair_select;
  logic compare_enable;
  logic link_write;
  logic count_clear;
  logic sweep_enable;
  logic sweep_first;
  logic any_changed;
  logic output_phase;
  logic walk_load;
  logic [COUNTER_WIDTH-1:0] windows_count;
  logic [COUNTER_WIDTH-1:0] records_count;
  logic [COUNTER_WIDTH-1:0] dropped_count;
  logic [COUNTER_WIDTH-1:0] clones_count;
  logic [COUNTER_WIDTH-1:0] sweep_limited_count;
  logic [LINK_FIELDS_WIDTH-1:0] key_fields;
  logic [INDEX_COUNT-1:0] longer;
  logic [CHAIN_WIDTH-1:0] count;
  logic [SLOTS-1:0] growing;
  logic [2:0] phase;
  logic [SWEEP_WIDTH-1:0] sweep_number;

  // Every other input of the two units is left free, which allows more than the block does.
  window_ctrl u_ctrl (
    .*,
    .watch_phase       (phase),
    .watch_sweep_number(sweep_number)
  );

  link_array u_link (
    .*,
    .watch_count  (count),
    .watch_growing(growing)
  );

  // note a core reset, then a clear of the counts after it
  logic reset_seen = 1'b0;
  logic tracked = 1'b0;
  logic past_valid = 1'b0;
  logic past_allowed;
  logic [SWEEP_WIDTH-1:0] past_max_sweeps;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_allowed <= config_allowed;
    past_max_sweeps <= max_sweeps;
    if (core_reset)
      reset_seen <= 1'b1;
    if (reset_seen && count_clear)
      tracked <= 1'b1;
  end

  // The working MAX_SWEEPS is clamped to 1 to 8 when written, and it changes only at a take,
  // which needs config_allowed in the cycle before.
  always_comb begin
    assume (max_sweeps >= 1 && max_sweeps <= 8);
    if (past_valid && !past_allowed)
      assume (max_sweeps == past_max_sweeps);
  end

  // bound the count, with the invariants that make it inductive
  always_comb begin
    if (tracked)
      assert (count[2] == 1'b0);
`ifndef TARGET_ONLY
    if (reset_seen && phase == PHASE_SWEEP)
      assert (sweep_number >= 1 && sweep_number <= max_sweeps);
    if (tracked) begin
      assert (count <= 2);
      if (growing != '0)
        assert (count <= 1);
      if (count == 2)
        assert (growing == '0);
      if (phase == PHASE_SWEEP && sweep_number == 1)
        assert (count == 0 && growing == '0);
      if (phase == PHASE_COMPARE && !pair_select[0])
        assert (count == 0 && growing == '0);
    end
`endif
  end

  // reach the largest count, also at the end of eight sweeps
  always_comb begin
    cover (tracked && count == 2);
    cover (tracked && count == 2 && phase == PHASE_OUTPUT && sweep_number == 8);
  end

endmodule
