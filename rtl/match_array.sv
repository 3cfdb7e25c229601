// Cluster match array
module match_array
  import falaise_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic [INDEX_COUNT-1:0]       write_enable,
  input  logic [2*CLUSTER_WIDTH-1:0]   write_clusters,
  input  logic [CLUSTER_WIDTH-1:0]     cluster_mask,
  input  logic [INDEX_COUNT-1:0]       record_valid,
  input  logic [INDEX_COUNT-1:0]       longer,
  input  logic                         key_load,
  input  logic                         match_load,
  input  logic [INDEX_WIDTH-1:0]       pick_index,
  output logic [INDEX_COUNT-1:0]       match_vector
);

  logic [INDEX_COUNT-1:0][2*CLUSTER_WIDTH-1:0] entry_clusters;
  logic [2*CLUSTER_WIDTH-1:0] key_clusters;
  logic [CLUSTER_WIDTH-1:0] key_a_one;
  logic [CLUSTER_WIDTH-1:0] key_a_zero;
  logic [CLUSTER_WIDTH-1:0] key_b_one;
  logic [CLUSTER_WIDTH-1:0] key_b_zero;

  // store the cluster IDs at intake
  for (genvar index = 0; index < INDEX_COUNT; index++) begin : g_entry
    if ((index % SLOT_SPAN) < SLOTS) begin : g_used
      logic entry_clk;
      logic [CLUSTER_WIDTH-1:0] cluster_a;
      logic [CLUSTER_WIDTH-1:0] cluster_b;

      cell_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_enable[index]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        cluster_a <= write_clusters[CLUSTER_WIDTH-1:0];
        cluster_b <= write_clusters[2*CLUSTER_WIDTH-1:CLUSTER_WIDTH];
      end

      assign entry_clusters[index] = {cluster_b, cluster_a};
    end else begin : g_unused
      assign entry_clusters[index] = '0;
    end
  end

  // select the key
  always_comb begin
    key_clusters = '0;
    for (int index = 0; index < INDEX_COUNT; index++) begin
      if ((index % SLOT_SPAN) < SLOTS && pick_index == INDEX_WIDTH'(index)) begin
        key_clusters |= entry_clusters[index];
      end
    end
  end

  // Keep the key as the cared-for ones and zeros, so that each entry bit
  // needs a single AND-OR to find a mismatch.
  always_ff @(posedge clk) begin
    if (key_load) begin
      key_a_one <= key_clusters[CLUSTER_WIDTH-1:0] & ~cluster_mask;
      key_a_zero <= ~key_clusters[CLUSTER_WIDTH-1:0] & ~cluster_mask;
      key_b_one <= key_clusters[2*CLUSTER_WIDTH-1:CLUSTER_WIDTH] & ~cluster_mask;
      key_b_zero <= ~key_clusters[2*CLUSTER_WIDTH-1:CLUSTER_WIDTH] & ~cluster_mask;
    end
  end

  // match every entry
  for (genvar index = 0; index < INDEX_COUNT; index++) begin : g_line
    if ((index % SLOT_SPAN) < SLOTS) begin : g_used
      logic [CLUSTER_WIDTH-1:0] entry_a;
      logic [CLUSTER_WIDTH-1:0] entry_b;
      logic hit;

      assign entry_a = entry_clusters[index][CLUSTER_WIDTH-1:0];
      assign entry_b = entry_clusters[index][2*CLUSTER_WIDTH-1:CLUSTER_WIDTH];
      assign hit = ((entry_a & key_a_zero) == '0 && (~entry_a & key_a_one) == '0)
                   || ((entry_a & key_b_zero) == '0 && (~entry_a & key_b_one) == '0)
                   || ((entry_b & key_a_zero) == '0 && (~entry_b & key_a_one) == '0)
                   || ((entry_b & key_b_zero) == '0 && (~entry_b & key_b_one) == '0);

      always_ff @(posedge clk) begin
        if (match_load) begin
          match_vector[index] <= hit & longer[index] & record_valid[index];
        end
      end
    end else begin : g_unused
      assign match_vector[index] = 1'b0;
    end
  end

endmodule
