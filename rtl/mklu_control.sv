// ============================================================================
// mklu_control.sv : mode, seed and table clear at idle points; counters
// ============================================================================

module mklu_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  // from the registers (cfg_clk, synchronous to this clock)
  input  logic        ctrl_mode,
  input  logic [63:0] ctrl_seed,
  input  logic        clear_toggle,
  input  logic        off_error_clear_toggle,

  // pipeline state
  input  logic        at_boundary,
  input  logic        unpack_empty,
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

  // to the registers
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request_q <= 1'b1;
    end else if (clear_command) begin
      clear_request_q <= 1'b1;
    end else if (start_clear) begin
      clear_request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q  <= 1'b0;
      clear_lag_q <= '0;
      table_clear <= 1'b0;
    end else begin
      table_clear <= start_clear;
      if (start_clear) begin
        clearing_q  <= 1'b1;
        clear_lag_q <= 2'(CLEAR_LAG);
      end else if (clear_lag_q != 2'd0) begin
        clear_lag_q <= clear_lag_q - 2'd1;
      end else if (!table_busy) begin
        clearing_q <= 1'b0;
      end
    end
  end

  // mode and seed in effect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_mode <= 1'b0;
      seed      <= '0;
    end else if (idle_point && !clear_request_q && change_pending) begin
      load_mode <= ctrl_mode;
      seed      <= ctrl_seed;
    end
  end

  // sticky status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejected_q <= 1'b0;
    end else if (start_clear) begin
      rejected_q <= 1'b0;
    end else if (inc_load_rejected != 5'd0) begin
      rejected_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off_error_q <= 1'b0;
    end else if (off_error) begin
      off_error_q <= 1'b1;
    end else if (off_error_clear_command) begin
      off_error_q <= 1'b0;
    end
  end

  assign status = {off_error_q, rejected_q, clearing_q, ~pipe_empty | clearing_q | clear_request_q, load_mode};

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_probe_entries <= '0;
      count_probe_pairs   <= '0;
      count_probe_rows    <= '0;
    end else begin
      count_probe_entries <= count_probe_entries + 32'(inc_probe_entries);
      count_probe_pairs   <= count_probe_pairs + 32'(inc_probe_pairs);
      count_probe_rows    <= count_probe_rows + 32'(inc_probe_rows);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_clear) begin
      count_load_inserted  <= '0;
      count_load_duplicate <= '0;
      count_load_rejected  <= '0;
    end else begin
      count_load_inserted  <= count_load_inserted + 32'(inc_load_inserted);
      count_load_duplicate <= count_load_duplicate + 32'(inc_load_duplicate);
      count_load_rejected  <= count_load_rejected + 32'(inc_load_rejected);
    end
  end

endmodule
