// Segment intake
module seg_ingest
  import falaise_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         reset_sync_n,
  input  logic [RECORD_WIDTH-1:0]      s_axis_tdata,
  input  logic                         s_axis_tvalid,
  input  logic                         s_axis_tlast,
  output logic                         s_axis_tready,
  input  logic                         ready_rise,
  input  logic                         ready_hold,
  input  logic                         window_clear,
  output logic                         beat_accept,
  output logic                         input_valid,
  output logic                         input_last,
  output logic                         record_kept,
  output logic                         record_dropped,
  output logic [INDEX_COUNT-1:0]       write_enable,
  output logic [STORE_WIDTH-1:0]       write_fields,
  output logic [2*CLUSTER_WIDTH-1:0]   write_clusters,
  output logic [INDEX_COUNT-1:0]       record_valid
);

  logic [RECORD_USED-1:0] input_record;
  logic [SLOT_COUNT_WIDTH-1:0] slot_count [ROWS];
  logic [ROW_WIDTH-1:0] input_row;
  logic [SLOT_COUNT_WIDTH-1:0] row_count;
  logic row_has_room;
  logic ready_next;

  assign beat_accept = s_axis_tvalid & s_axis_tready;

  // keep ready up to the last beat, then wait for the controller
  always_comb begin
    if (s_axis_tready) begin
      ready_next = (ready_hold | s_axis_tvalid) & ~(s_axis_tvalid & s_axis_tlast);
    end else begin
      ready_next = ready_rise;
    end
  end

  // The synchronizer output lowers ready one cycle ahead of the core reset, so
  // the beat taken at that edge lands in logic that is not yet in reset.
  always_ff @(posedge clk) begin
    if (core_reset | ~reset_sync_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // register the beat
  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_valid <= beat_accept;
      input_last <= beat_accept & s_axis_tlast;
    end
  end

  // The record is used only in the cycle after it is taken, so it is loaded
  // on every edge and needs no enable.
  always_ff @(posedge clk) begin
    input_record <= s_axis_tdata[RECORD_USED-1:0];
  end

  // decode the record
  assign input_row = input_record[ROW_LSB+:ROW_WIDTH];
  assign row_count = slot_count[input_row];
  assign row_has_room = row_count < SLOT_COUNT_WIDTH'(SLOTS);
  assign record_kept = input_valid & row_has_room;
  assign record_dropped = input_valid & ~row_has_room;
  assign write_fields = input_record[STORE_WIDTH-1:0];
  assign write_clusters = {input_record[CLUSTER_B_LSB+:CLUSTER_WIDTH],
                           input_record[CLUSTER_A_LSB+:CLUSTER_WIDTH]};

  for (genvar row = 0; row < ROWS; row++) begin : g_row

    // count the slots of the row
    always_ff @(posedge clk) begin
      if (core_reset | window_clear) begin
        slot_count[row] <= '0;
      end else if (record_kept && input_row == ROW_WIDTH'(row)) begin
        slot_count[row] <= slot_count[row] + 1'b1;
      end
    end

    // decode valid slots and write enables
    for (genvar slot = 0; slot < SLOT_SPAN; slot++) begin : g_slot
      if (slot < SLOTS) begin : g_used
        assign record_valid[row*SLOT_SPAN+slot] = slot_count[row] > SLOT_COUNT_WIDTH'(slot);
        assign write_enable[row*SLOT_SPAN+slot] = input_valid
                                                 && input_row == ROW_WIDTH'(row)
                                                 && slot_count[row] == SLOT_COUNT_WIDTH'(slot);
      end else begin : g_unused
        assign record_valid[row*SLOT_SPAN+slot] = 1'b0;
        assign write_enable[row*SLOT_SPAN+slot] = 1'b0;
      end
    end

  end

endmodule
