// Two-flop synchronizer
module cell_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_second;

  always_ff @(posedge clk) begin
    sync_first <= data_in;
    sync_second <= sync_first;
  end

  assign data_out = sync_second;

endmodule
