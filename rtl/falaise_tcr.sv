// Falaise-TCR top
module falaise_tcr
  import falaise_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [RECORD_WIDTH-1:0] s_axis_tdata,
  input  logic                    s_axis_tvalid,
  input  logic                    s_axis_tlast,
  output logic                    s_axis_tready,
  output logic [RESULT_WIDTH-1:0] m_axis_tdata,
  output logic                    m_axis_tvalid,
  output logic                    m_axis_tlast,
  input  logic                    m_axis_tready,
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic                    hreadyout,
  output logic [31:0]             hrdata,
  output logic                    hresp,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  // resets
  logic reset_sync_n;
  logic core_reset_hclk_n;
  logic host_reset_clk_n;
  logic core_reset;
  logic host_reset;

  // intake
  logic ready_rise;
  logic ready_hold;
  logic window_clear;
  logic beat_accept;
  logic input_valid;
  logic input_last;
  logic record_kept;
  logic record_dropped;
  logic [INDEX_COUNT-1:0] write_enable;
  logic [STORE_WIDTH-1:0] write_fields;
  logic [2*CLUSTER_WIDTH-1:0] write_clusters;
  logic [INDEX_COUNT-1:0] record_valid;
  logic [INDEX_COUNT-1:0][STORE_WIDTH-1:0] stored_fields;

  // compare pipeline
  logic compare_clk;
  logic compare_enable;
  logic [PAIRS-1:0] pair_select;
  logic [SLOTS-1:0][LOWER_WIDTH-1:0] lower_operand;
  logic [SLOTS-1:0][OPERAND_WIDTH-1:0] upper_operand;
  logic [SLOTS-1:0][SLOTS-1:0][SCORE_WIDTH-1:0] pair_score;
  logic [SLOTS-1:0][SLOTS-1:0] pair_candidate;
  logic [SLOTS-1:0][SLOTS-1:0][SCORE_WIDTH-1:0] below_score;
  logic [SLOTS-1:0][SLOTS-1:0] below_candidate;
  logic [SLOTS-1:0][SLOT_WIDTH-1:0] above_slot;
  logic [SLOTS-1:0] above_valid;
  logic [SLOTS-1:0][SLOT_WIDTH-1:0] below_slot;
  logic [SLOTS-1:0] below_valid;

  // links and sweeps
  logic link_write;
  logic count_clear;
  logic sweep_enable;
  logic sweep_first;
  logic any_changed;

  // output pipeline
  logic output_phase;
  logic walk_load;
  logic advance;
  logic [INDEX_WIDTH-1:0] pick_index;
  logic [LINK_FIELDS_WIDTH-1:0] key_fields;
  logic [INDEX_COUNT-1:0] longer;
  logic [INDEX_COUNT-1:0] match_vector;
  logic [INDEX_WIDTH-1:0] source_index;
  logic source_found;
  logic last_accept;
  logic clone_accept;

  // configuration and counters
  logic [CONFIG_WIDTH-1:0] config_registers;
  logic config_write;
  logic config_pending_next;
  logic config_allowed;
  logic config_take;
  logic [CONFIG_WIDTH-1:0] working_config;
  logic [SWEEP_WIDTH-1:0] max_sweeps;
  logic [POSITION_WIDTH-1:0] position_cut;
  logic [SCORE_WIDTH-1:0] score_cut;
  logic [CLUSTER_WIDTH-1:0] cluster_mask;
  logic [COUNTER_WIDTH-1:0] windows_count;
  logic [COUNTER_WIDTH-1:0] records_count;
  logic [COUNTER_WIDTH-1:0] dropped_count;
  logic [COUNTER_WIDTH-1:0] clones_count;
  logic [COUNTER_WIDTH-1:0] sweep_limited_count;
  logic [COUNTER_WIDTH-1:0] windows_register;
  logic [COUNTER_WIDTH-1:0] records_register;
  logic [COUNTER_WIDTH-1:0] dropped_register;
  logic [COUNTER_WIDTH-1:0] clones_register;
  logic [COUNTER_WIDTH-1:0] sweep_limited_register;

  assign {cluster_mask, score_cut, position_cut, max_sweeps} = working_config;

  // tie off the scan outputs, which the layout stitches
  assign scan_out = '0;

  // synchronize the resets
  cell_reset_sync u_rst_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_out_n(reset_sync_n)
  );

  cell_reset_sync u_rst_to_hclk (
    .clk        (hclk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_out_n(core_reset_hclk_n)
  );

  cell_reset_sync u_hrst_to_clk (
    .clk        (clk),
    .reset_in_n (hresetn),
    .test_mode  (test_mode),
    .reset_out_n(host_reset_clk_n)
  );

  // take in records
  seg_ingest u_ingest (
    .clk           (clk),
    .core_reset    (core_reset),
    .reset_sync_n  (reset_sync_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .ready_rise    (ready_rise),
    .ready_hold    (ready_hold),
    .window_clear  (window_clear),
    .beat_accept   (beat_accept),
    .input_valid   (input_valid),
    .input_last    (input_last),
    .record_kept   (record_kept),
    .record_dropped(record_dropped),
    .write_enable  (write_enable),
    .write_fields  (write_fields),
    .write_clusters(write_clusters),
    .record_valid  (record_valid)
  );

  window_store u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_fields (write_fields),
    .stored_fields(stored_fields)
  );

  // compare row pairs
  cell_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (compare_enable),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  row_pair_net u_pairs (
    .compare_clk  (compare_clk),
    .pair_select  (pair_select),
    .stored_fields(stored_fields),
    .record_valid (record_valid),
    .position_cut (position_cut),
    .lower_operand(lower_operand),
    .upper_operand(upper_operand)
  );

  for (genvar lower = 0; lower < SLOTS; lower++) begin : g_lower
    for (genvar upper = 0; upper < SLOTS; upper++) begin : g_upper
      pair_compare u_pair (
        .compare_clk  (compare_clk),
        .lower_operand(lower_operand[lower]),
        .upper_operand(upper_operand[upper]),
        .score_cut    (score_cut),
        .score        (pair_score[lower][upper]),
        .candidate    (pair_candidate[lower][upper])
      );

      assign below_score[upper][lower] = pair_score[lower][upper];
      assign below_candidate[upper][lower] = pair_candidate[lower][upper];
    end
  end

  for (genvar lower = 0; lower < SLOTS; lower++) begin : g_above
    min_tree u_min_above (
      .compare_clk(compare_clk),
      .score      (pair_score[lower]),
      .candidate  (pair_candidate[lower]),
      .best_slot  (above_slot[lower]),
      .best_valid (above_valid[lower])
    );
  end

  for (genvar upper = 0; upper < SLOTS; upper++) begin : g_below
    min_tree u_min_below (
      .compare_clk(compare_clk),
      .score      (below_score[upper]),
      .candidate  (below_candidate[upper]),
      .best_slot  (below_slot[upper]),
      .best_valid (below_valid[upper])
    );
  end

  // link and count chains
  link_array u_link (
    .clk            (clk),
    .scan_en        (scan_en),
    .link_write     (link_write),
    .above_slot_in  (above_slot),
    .above_valid_in (above_valid),
    .below_slot_in  (below_slot),
    .below_valid_in (below_valid),
    .count_clear    (count_clear),
    .sweep_enable   (sweep_enable),
    .sweep_first    (sweep_first),
    .any_changed    (any_changed),
    .key_load       (advance),
    .pick_index     (pick_index),
    .key_fields     (key_fields),
    .longer         (longer)
  );

  // search for clones
  match_array u_match (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_clusters(write_clusters),
    .cluster_mask  (cluster_mask),
    .record_valid  (record_valid),
    .longer        (longer),
    .key_load      (advance),
    .match_load    (advance),
    .pick_index    (pick_index),
    .match_vector  (match_vector)
  );

  lowest_index_encoder #(
    .WIDTH(INDEX_COUNT)
  ) u_encoder (
    .lines(match_vector),
    .index(source_index),
    .found(source_found)
  );

  result_out u_out (
    .clk          (clk),
    .core_reset   (core_reset),
    .output_phase (output_phase),
    .walk_load    (walk_load),
    .record_valid (record_valid),
    .advance      (advance),
    .pick_index   (pick_index),
    .key_fields   (key_fields),
    .source_index (source_index),
    .source_found (source_found),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .last_accept  (last_accept),
    .clone_accept (clone_accept)
  );

  // sequence the window
  window_ctrl u_ctrl (
    .clk                (clk),
    .reset_sync_n       (reset_sync_n),
    .host_reset_clk_n   (host_reset_clk_n),
    .core_reset         (core_reset),
    .beat_accept        (beat_accept),
    .input_valid        (input_valid),
    .input_last         (input_last),
    .record_kept        (record_kept),
    .record_dropped     (record_dropped),
    .ready_rise         (ready_rise),
    .ready_hold         (ready_hold),
    .window_clear       (window_clear),
    .config_allowed     (config_allowed),
    .config_take        (config_take),
    .max_sweeps         (max_sweeps),
    .pair_select        (pair_select),
    .compare_enable     (compare_enable),
    .link_write         (link_write),
    .count_clear        (count_clear),
    .sweep_enable       (sweep_enable),
    .sweep_first        (sweep_first),
    .any_changed        (any_changed),
    .output_phase       (output_phase),
    .walk_load          (walk_load),
    .last_accept        (last_accept),
    .clone_accept       (clone_accept),
    .windows_count      (windows_count),
    .records_count      (records_count),
    .dropped_count      (dropped_count),
    .clones_count       (clones_count),
    .sweep_limited_count(sweep_limited_count)
  );

  // serve the registers
  csr_ahb u_csr (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .test_mode          (test_mode),
    .host_reset         (host_reset),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .config_registers   (config_registers),
    .config_write       (config_write),
    .config_pending_next(config_pending_next),
    .windows_register   (windows_register),
    .records_register   (records_register),
    .dropped_register   (dropped_register),
    .clones_register    (clones_register),
    .sweep_limited_register(sweep_limited_register)
  );

  csr_cdc u_cdc (
    .hclk               (hclk),
    .host_reset         (host_reset),
    .core_reset_hclk_n  (core_reset_hclk_n),
    .config_write       (config_write),
    .config_registers   (config_registers),
    .config_pending_next(config_pending_next),
    .windows_register   (windows_register),
    .records_register   (records_register),
    .dropped_register   (dropped_register),
    .clones_register    (clones_register),
    .sweep_limited_register(sweep_limited_register),
    .clk                (clk),
    .core_reset         (core_reset),
    .host_reset_clk_n   (host_reset_clk_n),
    .config_allowed     (config_allowed),
    .config_take        (config_take),
    .working_config     (working_config),
    .windows_count      (windows_count),
    .records_count      (records_count),
    .dropped_count      (dropped_count),
    .clones_count       (clones_count),
    .sweep_limited_count(sweep_limited_count)
  );

endmodule
