// Window sequencer
module window_ctrl
  import falaise_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_sync_n,
  input  logic                      host_reset_clk_n,
  output logic                      core_reset,
  input  logic                      beat_accept,
  input  logic                      input_valid,
  input  logic                      input_last,
  input  logic                      record_kept,
  input  logic                      record_dropped,
  output logic                      ready_rise,
  output logic                      ready_hold,
  output logic                      window_clear,
  output logic                      config_allowed,
  input  logic                      config_take,
  input  logic [SWEEP_WIDTH-1:0]    max_sweeps,
  output logic [PAIRS-1:0]          pair_select,
  output logic                      compare_enable,
  output logic                      link_write,
  output logic                      count_clear,
  output logic                      sweep_enable,
  output logic                      sweep_first,
  input  logic                      any_changed,
  output logic                      output_phase,
  output logic                      walk_load,
  input  logic                      last_accept,
  input  logic                      clone_accept,
  output logic [COUNTER_WIDTH-1:0]  windows_count,
  output logic [COUNTER_WIDTH-1:0]  records_count,
  output logic [COUNTER_WIDTH-1:0]  dropped_count,
  output logic [COUNTER_WIDTH-1:0]  clones_count,
  output logic [COUNTER_WIDTH-1:0]  sweep_limited_count
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_INTAKE,
    PHASE_COMPARE,
    PHASE_SWEEP,
    PHASE_OUTPUT
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic has_config;
  logic config_ok;
  logic window_close;
  logic sweep_done;
  logic [SWEEP_WIDTH-1:0] sweep_number;
  logic [PAIRS-1:0] operand_pair;
  logic [PAIRS-1:0] compare_first_pair;
  logic [PAIRS-1:0] compare_second_pair;
  logic [PAIRS-1:0] tree_first_pair;
  logic [PAIRS-1:0] tree_second_pair;
  logic kept_event;
  logic dropped_event;
  logic clone_event;
  logic window_event;
  logic window_done;
  logic sweep_end;
  logic window_limited;

  // delay the core reset by one cycle
  always_ff @(posedge clk) begin
    core_reset <= ~reset_sync_n;
  end

  // track the configuration
  always_ff @(posedge clk) begin
    if (core_reset | ~host_reset_clk_n) begin
      has_config <= 1'b0;
    end else if (config_take) begin
      has_config <= 1'b1;
    end
  end

  assign config_ok = has_config & host_reset_clk_n;
  assign config_allowed = ((phase == PHASE_IDLE && !input_valid) || window_clear) && !beat_accept;

  // step through the phases
  assign window_close = input_valid & input_last;
  assign sweep_done = sweep_number == max_sweeps || (sweep_number != SWEEP_WIDTH'(1) && !any_changed);

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (window_close) begin
          phase_next = PHASE_COMPARE;
        end else if (input_valid) begin
          phase_next = PHASE_INTAKE;
        end
      end
      PHASE_INTAKE: begin
        if (window_close) begin
          phase_next = PHASE_COMPARE;
        end
      end
      PHASE_COMPARE: begin
        if (tree_second_pair[PAIRS-1]) begin
          phase_next = PHASE_SWEEP;
        end
      end
      PHASE_SWEEP: begin
        if (sweep_done) begin
          phase_next = PHASE_OUTPUT;
        end
      end
      PHASE_OUTPUT: begin
        if (window_done) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= PHASE_IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  // The last handshake is registered before it ends the window, so the
  // downstream ready reaches no flop beyond the output stage in one cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_done <= 1'b0;
    end else begin
      window_done <= last_accept;
    end
  end

  // request ready
  assign ready_rise = config_ok && ((phase == PHASE_IDLE && !input_valid)
                                    || (phase == PHASE_OUTPUT && window_done));
  assign ready_hold = phase != PHASE_IDLE || input_valid || config_ok;
  assign window_clear = phase == PHASE_OUTPUT && window_done;

  // track the row pairs in flight
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pair_select <= '0;
      operand_pair <= '0;
      compare_first_pair <= '0;
      compare_second_pair <= '0;
      tree_first_pair <= '0;
      tree_second_pair <= '0;
    end else begin
      if ((phase == PHASE_IDLE || phase == PHASE_INTAKE) && window_close) begin
        pair_select <= PAIRS'(1);
      end else begin
        pair_select <= pair_select << 1;
      end
      operand_pair <= pair_select;
      compare_first_pair <= operand_pair;
      compare_second_pair <= compare_first_pair;
      tree_first_pair <= compare_second_pair;
      tree_second_pair <= tree_first_pair;
    end
  end

  assign compare_enable = |{pair_select, operand_pair, compare_first_pair,
                            compare_second_pair, tree_first_pair};
  assign link_write = |tree_second_pair;
  assign count_clear = pair_select[0];
  assign walk_load = pair_select[0];

  // count sweeps
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_number <= '0;
    end else if (phase == PHASE_COMPARE) begin
      sweep_number <= SWEEP_WIDTH'(1);
    end else if (phase == PHASE_SWEEP) begin
      sweep_number <= sweep_number + 1'b1;
    end
  end

  assign sweep_enable = phase == PHASE_SWEEP;
  assign sweep_first = phase == PHASE_SWEEP && sweep_number == SWEEP_WIDTH'(1);
  assign output_phase = phase == PHASE_OUTPUT;

  // A window is limited when its last allowed sweep still raised a count:
  // the change flag after the sweep phase is that of its last sweep, and it
  // can be set only when the phase ended at MAX_SWEEPS.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_end <= 1'b0;
    end else begin
      sweep_end <= phase == PHASE_SWEEP && sweep_done;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_limited <= 1'b0;
    end else if (sweep_end) begin
      window_limited <= any_changed;
    end
  end

  // register counter events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      kept_event <= 1'b0;
      dropped_event <= 1'b0;
      clone_event <= 1'b0;
      window_event <= 1'b0;
    end else begin
      kept_event <= record_kept;
      dropped_event <= record_dropped;
      clone_event <= clone_accept;
      window_event <= last_accept;
    end
  end

  // count windows, records, drops, clones and limited windows
  always_ff @(posedge clk) begin
    if (core_reset) begin
      windows_count <= '0;
      records_count <= '0;
      dropped_count <= '0;
      clones_count <= '0;
      sweep_limited_count <= '0;
    end else begin
      windows_count <= windows_count + COUNTER_WIDTH'(window_event);
      records_count <= records_count + COUNTER_WIDTH'(kept_event);
      dropped_count <= dropped_count + COUNTER_WIDTH'(dropped_event);
      clones_count <= clones_count + COUNTER_WIDTH'(clone_event);
      sweep_limited_count <= sweep_limited_count + COUNTER_WIDTH'(window_event & window_limited);
    end
  end

endmodule
