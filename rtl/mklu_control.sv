// ============================================================================
// mklu_control.sv : mode, seed and table clear at idle points; counters
// ============================================================================

module mklu_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  // from the registers (cfg_clk, synchronous to this clock)
  input  logic        cfg_phase,
  input  logic        ctrl_mode,
  input  logic [63:0] ctrl_seed,
  input  logic        clear_toggle,
  input  logic        off_error_clear_toggle,

  // pipeline state
  input  logic        at_boundary,
  input  logic        unpack_empty,
  input  logic        unpack_empty_next,
  input  logic        sched_empty,
  input  logic        rob_empty,
  input  logic        table_busy,

  // events
  input  logic        off_error,
  input  logic [3:0]  inc_probe_entries,
  input  logic [3:0]  inc_probe_pairs,
  input  logic [3:0]  inc_probe_rows,
  input  logic [4:0]  inc_load_inserted,
  input  logic [4:0]  inc_load_duplicate,
  input  logic [4:0]  inc_load_rejected,

  // to the pipeline
  output logic        hold,
  output logic        load_mode,
  output logic [63:0] seed,
  output logic        table_clear,

  // to the registers, held across every cfg_clk edge
  output logic [4:0]  status,
  output logic [31:0] count_load_inserted,
  output logic [31:0] count_load_duplicate,
  output logic [31:0] count_load_rejected,
  output logic [31:0] count_probe_entries,
  output logic [31:0] count_probe_pairs,
  output logic [31:0] count_probe_rows
);

  // Partitions raise table_busy two edges after the clear pulse; the clear
  // is counted as running until then.
  localparam int CLEAR_LAG = 3;

  logic       clear_toggle_q;
  logic       off_error_clear_toggle_q;
  logic       clear_request_q;
  logic       clearing_q;
  logic [1:0] clear_lag_q;
  logic       change_pending;
  logic       change_pending_q;
  logic       pipe_empty;
  logic       idle_point;
  logic       start_clear;
  logic       rejected_q;
  logic       off_error_q;
  logic       clear_request_next;
  logic       clearing_next;
  logic       load_mode_next;
  logic       rejected_next;
  logic       off_error_next;
  logic       busy_next;

  logic       clear_command;
  logic       off_error_clear_command;

  // register toggles seen in this domain
  always_ff @(posedge clk) begin
    clear_toggle_q           <= clear_toggle;
    off_error_clear_toggle_q <= off_error_clear_toggle;
  end

  // A register reset returns both toggles to 0, which must not count as a
  // command. A change is ignored while that reset is asserted, and the reset
  // is held for several cycles after the edge at which the toggles fall.
  assign clear_command           = cfg_rst_n & (clear_toggle != clear_toggle_q);
  assign off_error_clear_command = cfg_rst_n & (off_error_clear_toggle != off_error_clear_toggle_q);

  // idle point
  assign pipe_empty     = unpack_empty & sched_empty & rob_empty;
  assign change_pending = (ctrl_mode != load_mode) | (ctrl_seed != seed);
  assign idle_point     = at_boundary & pipe_empty & ~clearing_q;
  assign start_clear    = idle_point & clear_request_q;
  assign hold           = clear_request_q | clearing_q | change_pending_q;

  // The comparison is registered to keep it off the path to the stream
  // readies. hold then rises one cycle after a register write, as if the
  // write had come a cycle later, and falls one cycle after the change is
  // taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_pending_q <= 1'b1;
    end else begin
      change_pending_q <= change_pending;
    end
  end

  // A core reset leaves the carry records unknown, so a clear is requested
  // from reset on.
  always_comb begin
    clear_request_next = clear_request_q;
    if (!rst_n || clear_command) begin
      clear_request_next = 1'b1;
    end else if (start_clear) begin
      clear_request_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    clear_request_q <= clear_request_next;
  end

  always_comb begin
    clearing_next = clearing_q;
    if (!rst_n) begin
      clearing_next = 1'b0;
    end else if (start_clear) begin
      clearing_next = 1'b1;
    end else if (clear_lag_q == 2'd0 && !table_busy) begin
      clearing_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    clearing_q <= clearing_next;
    if (!rst_n) begin
      clear_lag_q <= '0;
      table_clear <= 1'b0;
    end else begin
      table_clear <= start_clear;
      if (start_clear) begin
        clear_lag_q <= 2'(CLEAR_LAG);
      end else if (clear_lag_q != 2'd0) begin
        clear_lag_q <= clear_lag_q - 2'd1;
      end
    end
  end

  // mode and seed in effect
  //
  // A change is taken only once hold has been high for a cycle, so no key
  // beat is accepted at the edge of the change or the edge after it. A
  // clear command seen in the same cycle runs first.
  logic take_change;

  assign take_change    = idle_point & ~clear_request_q & ~clear_command & change_pending_q;
  assign load_mode_next = !rst_n ? 1'b0
                        : take_change ? ctrl_mode
                        : load_mode;

  always_ff @(posedge clk) begin
    load_mode <= load_mode_next;
    if (!rst_n) begin
      seed <= '0;
    end else if (take_change) begin
      seed <= ctrl_seed;
    end
  end

  // sticky status
  always_comb begin
    rejected_next = rejected_q;
    if (!rst_n || start_clear) begin
      rejected_next = 1'b0;
    end else if (inc_load_rejected != 5'd0) begin
      rejected_next = 1'b1;
    end
  end

  always_comb begin
    off_error_next = off_error_q;
    if (!rst_n) begin
      off_error_next = 1'b0;
    end else if (off_error) begin
      off_error_next = 1'b1;
    end else if (off_error_clear_command) begin
      off_error_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    rejected_q  <= rejected_next;
    off_error_q <= off_error_next;
  end

  // Of the pipeline only the unpack gives its state after the edge. A beat
  // accepted at the edge then shows as BUSY at once. The end of the work
  // shows four edges late, by which time the last increments have reached
  // the counters.
  logic [2:0] pipe_empty_q;

  always_ff @(posedge clk) begin
    pipe_empty_q <= {pipe_empty_q[1:0], pipe_empty};
  end

  assign busy_next = ~unpack_empty_next | ~pipe_empty | ~&pipe_empty_q | clearing_next | clear_request_next;

  // ==========================================================================
  // Values for the register block
  // ==========================================================================

  // The register block samples STATUS and the counters at cfg_clk edges,
  // which are also core_clk edges. A value that changed at such an edge
  // would be read new by a zero-delay simulation and old by the silicon, so
  // these change only at the core_clk edges between two cfg_clk edges. They
  // are found from a toggle that the register block flips at every cfg_clk
  // edge: when it moved at the last edge, the next edge is not a cfg_clk
  // edge. While the toggle stands still in a register reset, the edges are
  // counted on from the last time it ran.
  logic cfg_phase_q;
  logic phase_moved;
  logic phase_moved_q;
  logic phase_running;
  logic phase_known_q;
  logic quiet_guess_q;
  logic quiet_edge;
  logic update;

  assign phase_moved   = cfg_phase != cfg_phase_q;
  assign phase_running = phase_moved | phase_moved_q;
  assign quiet_edge    = phase_running ? phase_moved : quiet_guess_q;

  always_ff @(posedge clk) begin
    cfg_phase_q   <= cfg_phase;
    phase_moved_q <= phase_moved;
    quiet_guess_q <= ~quiet_edge;
  end

  // With both resets asserted the divider stops and restarts, and the count
  // of edges is lost until the toggle runs again.
  always_ff @(posedge clk) begin
    if (!rst_n && !cfg_rst_n) begin
      phase_known_q <= 1'b0;
    end else if (phase_running) begin
      phase_known_q <= 1'b1;
    end
  end

  // Without a known phase the values follow every edge while the registers
  // are in reset, since no read is accepted then, and wait for the toggle
  // in the two cycles after the register reset ends.
  assign update = phase_known_q ? quiet_edge : ~cfg_rst_n;

  // STATUS as it stands after the edge
  always_ff @(posedge clk) begin
    if (update) begin
      status <= {off_error_next, rejected_next, clearing_next, busy_next, load_mode_next};
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The increments come from across the die and are registered first,
  // together with the zeroing, which keeps its place among them. They then
  // gather in a short register and join the count at the next update, so
  // the adder of the count has no input from outside. A counter zeroed
  // between two updates is zeroed at the next one, before the increments
  // of the cycles after.
  localparam int COUNTERS  = 6;
  localparam int PENDING_W = 7;

  logic [4:0]           increment   [COUNTERS];
  logic [4:0]           increment_q [COUNTERS];
  logic [COUNTERS-1:0]  zero_now;
  logic [COUNTERS-1:0]  zero_q;
  logic [PENDING_W-1:0] pending_q   [COUNTERS];
  logic [COUNTERS-1:0]  zero_late_q;
  logic [31:0]          total_q     [COUNTERS];

  assign increment[0] = 5'(inc_probe_entries);
  assign increment[1] = 5'(inc_probe_pairs);
  assign increment[2] = 5'(inc_probe_rows);
  assign increment[3] = inc_load_inserted;
  assign increment[4] = inc_load_duplicate;
  assign increment[5] = inc_load_rejected;

  assign zero_now = {{3{~rst_n | start_clear}}, {3{~rst_n}}};

  always_ff @(posedge clk) begin
    increment_q <= increment;
    zero_q      <= zero_now;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (zero_q[c]) begin
        pending_q[c] <= '0;
      end else if (update) begin
        pending_q[c] <= PENDING_W'(increment_q[c]);
      end else begin
        pending_q[c] <= pending_q[c] + PENDING_W'(increment_q[c]);
      end

      if (update) begin
        zero_late_q[c] <= 1'b0;
        if (zero_q[c]) begin
          total_q[c] <= '0;
        end else if (zero_late_q[c]) begin
          total_q[c] <= 32'(pending_q[c]);
        end else begin
          total_q[c] <= total_q[c] + 32'(pending_q[c]);
        end
      end else if (zero_q[c]) begin
        zero_late_q[c] <= 1'b1;
      end
    end
  end

  assign count_probe_entries  = total_q[0];
  assign count_probe_pairs    = total_q[1];
  assign count_probe_rows     = total_q[2];
  assign count_load_inserted  = total_q[3];
  assign count_load_duplicate = total_q[4];
  assign count_load_rejected  = total_q[5];

endmodule
