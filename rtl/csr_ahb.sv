// AHB-Lite register slave
module csr_ahb
  import falaise_pkg::*;
(
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      test_mode,
  output logic                      host_reset,
  input  logic                      hsel,
  input  logic [11:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic                      hreadyout,
  output logic [31:0]               hrdata,
  output logic                      hresp,
  output logic [CONFIG_WIDTH-1:0]   config_registers,
  output logic                      config_write,
  input  logic                      config_pending_next,
  input  logic [COUNTER_WIDTH-1:0]  windows_register,
  input  logic [COUNTER_WIDTH-1:0]  records_register,
  input  logic [COUNTER_WIDTH-1:0]  dropped_register,
  input  logic [COUNTER_WIDTH-1:0]  clones_register,
  input  logic [COUNTER_WIDTH-1:0]  sweep_limited_register
);

  logic [WORD_WIDTH-1:0] address_word;
  logic transfer;
  logic mapped;
  logic size_ok;
  logic transfer_error;
  logic transfer_read;
  logic transfer_write;
  logic write_pending;
  logic [WORD_WIDTH-1:0] write_word;
  logic [SWEEP_WIDTH-1:0] max_sweeps;
  logic [POSITION_WIDTH-1:0] position_cut;
  logic [SCORE_WIDTH-1:0] score_cut;
  logic [CLUSTER_WIDTH-1:0] cluster_mask;
  logic [SWEEP_WIDTH-1:0] max_sweeps_next;
  logic [POSITION_WIDTH-1:0] position_cut_next;
  logic [SCORE_WIDTH-1:0] score_cut_next;
  logic [CLUSTER_WIDTH-1:0] cluster_mask_next;
  logic [SWEEP_WIDTH-1:0] max_sweeps_written;
  logic [31:0] read_value;

  // use hresetn directly, as AHB-Lite releases it on hclk
  assign host_reset = ~(hresetn | test_mode);

  // decode the address phase
  assign address_word = haddr[11:2];
  assign transfer = hsel & hready & htrans[1];
  assign size_ok = ~hwrite | (hsize == 3'b010);

  always_comb begin
    case (address_word)
      WORD_INFO, WORD_CTRL, WORD_POSITION_CUT, WORD_SCORE_CUT, WORD_CLUSTER_MASK,
      WORD_STATUS, WORD_WINDOWS, WORD_RECORDS, WORD_DROPPED, WORD_CLONES,
      WORD_SWEEP_LIMITED: begin
        mapped = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign transfer_error = transfer & ~(mapped & size_ok);
  assign transfer_read = transfer & mapped & ~hwrite;
  assign transfer_write = transfer & mapped & hwrite & size_ok;

  // hold the write for its data phase
  always_ff @(posedge hclk) begin
    if (host_reset) begin
      write_pending <= 1'b0;
      write_word <= '0;
    end else begin
      write_pending <= transfer_write;
      write_word <= address_word;
    end
  end

  // clamp MAX_SWEEPS to 1 to 8
  always_comb begin
    if (hwdata[SWEEP_WIDTH-1:0] == '0) begin
      max_sweeps_written = SWEEP_WIDTH'(1);
    end else if (hwdata[SWEEP_WIDTH-1:0] > SWEEP_WIDTH'(8)) begin
      max_sweeps_written = SWEEP_WIDTH'(8);
    end else begin
      max_sweeps_written = hwdata[SWEEP_WIDTH-1:0];
    end
  end

  // apply the write
  always_comb begin
    max_sweeps_next = max_sweeps;
    position_cut_next = position_cut;
    score_cut_next = score_cut;
    cluster_mask_next = cluster_mask;
    if (write_pending) begin
      case (write_word)
        WORD_CTRL: begin
          max_sweeps_next = max_sweeps_written;
        end
        WORD_POSITION_CUT: begin
          position_cut_next = hwdata[POSITION_WIDTH-1:0];
        end
        WORD_SCORE_CUT: begin
          score_cut_next = hwdata[SCORE_WIDTH-1:0];
        end
        WORD_CLUSTER_MASK: begin
          cluster_mask_next = hwdata[CLUSTER_WIDTH-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign config_write = write_pending
                        && (write_word == WORD_CTRL || write_word == WORD_POSITION_CUT
                            || write_word == WORD_SCORE_CUT || write_word == WORD_CLUSTER_MASK);

  // update the configuration
  always_ff @(posedge hclk) begin
    if (host_reset) begin
      max_sweeps <= MAX_SWEEPS_RESET;
      position_cut <= POSITION_CUT_RESET;
      score_cut <= SCORE_CUT_RESET;
      cluster_mask <= CLUSTER_MASK_RESET;
    end else begin
      max_sweeps <= max_sweeps_next;
      position_cut <= position_cut_next;
      score_cut <= score_cut_next;
      cluster_mask <= cluster_mask_next;
    end
  end

  assign config_registers = {cluster_mask, score_cut, position_cut, max_sweeps};

  // Reads of the configuration return the value after a write in the same
  // edge; counters return the snapshot held before this edge.
  always_comb begin
    case (address_word)
      WORD_INFO: begin
        read_value = INFO_VALUE;
      end
      WORD_CTRL: begin
        read_value = 32'(max_sweeps_next);
      end
      WORD_POSITION_CUT: begin
        read_value = 32'(position_cut_next);
      end
      WORD_SCORE_CUT: begin
        read_value = 32'(score_cut_next);
      end
      WORD_CLUSTER_MASK: begin
        read_value = 32'(cluster_mask_next);
      end
      WORD_STATUS: begin
        read_value = 32'(config_pending_next);
      end
      WORD_WINDOWS: begin
        read_value = windows_register;
      end
      WORD_RECORDS: begin
        read_value = records_register;
      end
      WORD_DROPPED: begin
        read_value = dropped_register;
      end
      WORD_CLONES: begin
        read_value = clones_register;
      end
      WORD_SWEEP_LIMITED: begin
        read_value = sweep_limited_register;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // register the response
  always_ff @(posedge hclk) begin
    if (host_reset) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      hrdata <= transfer_read ? read_value : '0;
      if (transfer_error) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (!hreadyout) begin
        hreadyout <= 1'b1;
        hresp <= 1'b1;
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

endmodule
