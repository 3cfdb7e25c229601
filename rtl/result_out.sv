// Result stream
module result_out
  import falaise_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          output_phase,
  input  logic                          walk_load,
  input  logic [INDEX_COUNT-1:0]        record_valid,
  output logic                          advance,
  output logic [INDEX_WIDTH-1:0]        pick_index,
  input  logic [LINK_FIELDS_WIDTH-1:0]  key_fields,
  input  logic [INDEX_WIDTH-1:0]        source_index,
  input  logic                          source_found,
  output logic [RESULT_WIDTH-1:0]       m_axis_tdata,
  output logic                          m_axis_tvalid,
  output logic                          m_axis_tlast,
  input  logic                          m_axis_tready,
  output logic                          last_accept,
  output logic                          clone_accept
);

  logic [INDEX_COUNT-1:0] remaining;
  logic [INDEX_COUNT-1:0] remaining_after;
  logic [INDEX_WIDTH-1:0] walk_index;
  logic walk_found;
  logic pick_free;
  logic pick_valid;
  logic pick_last;
  logic key_valid;
  logic key_last;
  logic [INDEX_WIDTH-1:0] key_index;
  logic match_valid;
  logic match_last;
  logic [INDEX_WIDTH-1:0] match_index;
  logic [LINK_FIELDS_WIDTH-1:0] match_fields;
  logic [RESULT_USED-1:0] result_word;
  logic [RESULT_USED-1:0] result_data;
  logic [INDEX_WIDTH-1:0] source_shown;
  logic push;
  logic output_free;
  logic skid_valid;
  logic skid_last;
  logic [RESULT_USED-1:0] skid_data;

  // walk the kept records in index order
  lowest_index_encoder #(
    .WIDTH(INDEX_COUNT)
  ) u_walk_encoder (
    .lines(remaining),
    .index(walk_index),
    .found(walk_found)
  );

  assign remaining_after = remaining & (remaining - 1'b1);
  assign pick_free = ~pick_valid | (advance & output_phase);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      remaining <= '0;
    end else if (walk_load) begin
      remaining <= record_valid;
    end else if (pick_free) begin
      remaining <= remaining_after;
    end
  end

  // pick the next record
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick_valid <= 1'b0;
    end else if (pick_free) begin
      pick_valid <= walk_found;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_free) begin
      pick_index <= walk_index;
      pick_last <= remaining_after == '0;
    end
  end

  // advance the key and match stages
  always_ff @(posedge clk) begin
    if (core_reset) begin
      key_valid <= 1'b0;
      match_valid <= 1'b0;
    end else if (advance) begin
      key_valid <= pick_valid & output_phase;
      match_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      key_index <= pick_index;
      key_last <= pick_last;
      match_index <= key_index;
      match_last <= key_last;
      match_fields <= key_fields;
    end
  end

  // pack the result word
  assign source_shown = source_found ? source_index : '0;
  assign result_word = {source_shown[SLOT_WIDTH-1:0],
                        source_shown[INDEX_WIDTH-1:SLOT_WIDTH],
                        source_found,
                        match_fields,
                        match_index[SLOT_WIDTH-1:0],
                        match_index[INDEX_WIDTH-1:SLOT_WIDTH]};

  // The stages ahead stall on the registered skid state, and the skid entry
  // takes the one result pushed while the output was blocked.
  assign advance = ~skid_valid;
  assign push = match_valid & advance;
  assign output_free = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      m_axis_tvalid <= 1'b0;
      result_data <= '0;
      m_axis_tlast <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        result_data <= skid_data;
        m_axis_tlast <= skid_last;
      end else if (push) begin
        m_axis_tvalid <= 1'b1;
        result_data <= result_word;
        m_axis_tlast <= match_last;
      end else begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  // fill and drain the skid entry
  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~output_free;
    end else begin
      skid_valid <= push & ~output_free;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      skid_data <= result_word;
      skid_last <= match_last;
    end
  end

  // tie the reserved bits low
  assign m_axis_tdata = {(RESULT_WIDTH - RESULT_USED)'(0), result_data};

  // report accepted results
  assign last_accept = m_axis_tvalid & m_axis_tready & m_axis_tlast;
  assign clone_accept = m_axis_tvalid & m_axis_tready & result_data[RESULT_CLONE_BIT];

endmodule
