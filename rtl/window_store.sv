// Window store
module window_store
  import falaise_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    scan_en,
  input  logic [INDEX_COUNT-1:0]                  write_enable,
  input  logic [STORE_WIDTH-1:0]                  write_fields,
  output logic [INDEX_COUNT-1:0][STORE_WIDTH-1:0] stored_fields
);

  for (genvar index = 0; index < INDEX_COUNT; index++) begin : g_record
    if ((index % SLOT_SPAN) < SLOTS) begin : g_used
      logic record_clk;
      logic [STORE_WIDTH-1:0] record_fields;

      cell_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_enable[index]),
        .test_enable(scan_en),
        .gated_clk  (record_clk)
      );

      always_ff @(posedge record_clk) begin
        record_fields <= write_fields;
      end

      assign stored_fields[index] = record_fields;
    end else begin : g_unused
      assign stored_fields[index] = '0;
    end
  end

endmodule
