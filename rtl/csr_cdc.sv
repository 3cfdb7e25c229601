// Configuration and counter crossings
module csr_cdc
  import falaise_pkg::*;
(
  input  logic                      hclk,
  input  logic                      host_reset,
  input  logic                      core_reset_hclk_n,
  input  logic                      config_write,
  input  logic [CONFIG_WIDTH-1:0]   config_registers,
  output logic                      config_pending_next,
  output logic [COUNTER_WIDTH-1:0]  windows_register,
  output logic [COUNTER_WIDTH-1:0]  records_register,
  output logic [COUNTER_WIDTH-1:0]  dropped_register,
  output logic [COUNTER_WIDTH-1:0]  clones_register,
  output logic [COUNTER_WIDTH-1:0]  sweep_limited_register,
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      host_reset_clk_n,
  input  logic                      config_allowed,
  output logic                      config_take,
  output logic [CONFIG_WIDTH-1:0]   working_config,
  input  logic [COUNTER_WIDTH-1:0]  windows_count,
  input  logic [COUNTER_WIDTH-1:0]  records_count,
  input  logic [COUNTER_WIDTH-1:0]  dropped_count,
  input  logic [COUNTER_WIDTH-1:0]  clones_count,
  input  logic [COUNTER_WIDTH-1:0]  sweep_limited_count
);

  logic host_clear;
  logic core_clear;
  logic config_dirty;
  logic config_dirty_next;
  logic config_request;
  logic config_request_next;
  logic config_request_synced;
  logic config_acknowledge;
  logic config_acknowledge_synced;
  logic config_launch;
  logic [CONFIG_WIDTH-1:0] config_held;
  logic snapshot_request;
  logic snapshot_request_synced;
  logic snapshot_acknowledge;
  logic snapshot_acknowledge_synced;
  logic snapshot_launch;
  logic snapshot_arrive;
  logic [5*COUNTER_WIDTH-1:0] snapshot_held;

  // Each domain clears its own half of both handshakes on either reset; the
  // minimum reset length lets both halves and their synchronizers settle.
  assign host_clear = host_reset | ~core_reset_hclk_n;
  assign core_clear = core_reset | ~host_reset_clk_n;

  // synchronize the toggles
  cell_sync #(
    .WIDTH(1)
  ) u_config_request_sync (
    .clk     (clk),
    .data_in (config_request),
    .data_out(config_request_synced)
  );

  cell_sync #(
    .WIDTH(1)
  ) u_config_acknowledge_sync (
    .clk     (hclk),
    .data_in (config_acknowledge),
    .data_out(config_acknowledge_synced)
  );

  cell_sync #(
    .WIDTH(1)
  ) u_snapshot_request_sync (
    .clk     (hclk),
    .data_in (snapshot_request),
    .data_out(snapshot_request_synced)
  );

  cell_sync #(
    .WIDTH(1)
  ) u_snapshot_acknowledge_sync (
    .clk     (clk),
    .data_in (snapshot_acknowledge),
    .data_out(snapshot_acknowledge_synced)
  );

  // send the configuration
  assign config_launch = ~host_clear & config_dirty & (config_request == config_acknowledge_synced);
  assign config_dirty_next = host_clear | config_write | (config_dirty & ~config_launch);
  assign config_request_next = ~host_clear & (config_request ^ config_launch);
  assign config_pending_next = config_dirty_next | (config_request_next != config_acknowledge_synced);

  always_ff @(posedge hclk) begin
    if (host_clear) begin
      config_dirty <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_dirty <= config_write | (config_dirty & ~config_launch);
      config_request <= config_request ^ config_launch;
    end
  end

  always_ff @(posedge hclk) begin
    if (config_launch) begin
      config_held <= config_registers;
    end
  end

  // take the configuration
  assign config_take = ~core_clear & config_allowed & (config_request_synced != config_acknowledge);

  always_ff @(posedge clk) begin
    if (core_clear) begin
      config_acknowledge <= 1'b0;
    end else if (config_take) begin
      config_acknowledge <= ~config_acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (config_take) begin
      working_config <= config_held;
    end
  end

  // take a counter snapshot
  assign snapshot_launch = ~core_clear & (snapshot_request == snapshot_acknowledge_synced);

  always_ff @(posedge clk) begin
    if (core_clear) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_launch) begin
      snapshot_request <= ~snapshot_request;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_launch) begin
      snapshot_held <= {sweep_limited_count, clones_count, dropped_count, records_count, windows_count};
    end
  end

  // store the snapshot
  assign snapshot_arrive = ~host_clear & (snapshot_request_synced != snapshot_acknowledge);

  always_ff @(posedge hclk) begin
    if (host_clear) begin
      snapshot_acknowledge <= 1'b0;
      windows_register <= '0;
      records_register <= '0;
      dropped_register <= '0;
      clones_register <= '0;
      sweep_limited_register <= '0;
    end else if (snapshot_arrive) begin
      snapshot_acknowledge <= ~snapshot_acknowledge;
      windows_register <= snapshot_held[0*COUNTER_WIDTH+:COUNTER_WIDTH];
      records_register <= snapshot_held[1*COUNTER_WIDTH+:COUNTER_WIDTH];
      dropped_register <= snapshot_held[2*COUNTER_WIDTH+:COUNTER_WIDTH];
      clones_register <= snapshot_held[3*COUNTER_WIDTH+:COUNTER_WIDTH];
      sweep_limited_register <= snapshot_held[4*COUNTER_WIDTH+:COUNTER_WIDTH];
    end
  end

endmodule
