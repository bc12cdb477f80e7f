// ============================================================================
// mklu_reorder_column.sv : reorder buffer entries of one lane
// ============================================================================

module mklu_reorder_column
  import mklu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // allocation, from the partition's input register
  input  logic                             alloc_valid,
  input  logic [BEAT_W-1:0]                alloc_beat,
  input  logic                             alloc_present,

  // row end count of the entry
  input  logic                             row_valid,
  input  logic [ROB_INDEX_W-1:0]           row_position,
  input  logic [ROW_COUNT_W-1:0]           row_count,

  // response ports, straight from the partition pins
  input  logic [1:0]                       resp_valid,
  input  logic [2*BEAT_W-1:0]              resp_beat,
  input  logic [1:0]                       resp_hit,
  input  logic [2*SLOT_W-1:0]              resp_slot,
  input  logic [1:0]                       resp_cancel,
  input  logic [2*SEQ_W-1:0]               resp_cancel_seq,

  // entry done for its beat, as of the state after this edge
  output logic [ROB_BEATS-1:0]             complete_next,

  // cancel drain
  output logic [ROB_BEATS-1:0]             pending,
  input  logic [ROB_BEATS-1:0]             drain_clear,
  input  logic [ROB_BEATS-1:0]             drain_hot,
  output logic [ROB_INDEX_W-1:0]           drain_distance,
  output logic [LANE_W-1:0]                drain_target_lane,
  output logic [SLOT_W-1:0]                drain_slot,
  output logic [BEAT_W-ROB_INDEX_W-1:0]    drain_upper,

  // cancel aimed at this lane
  input  logic                             apply_valid,
  input  logic [BEAT_W-1:0]                apply_beat,
  input  logic [SLOT_W-1:0]                apply_slot,

  // select read, straight from the partition pin
  input  logic [ROB_INDEX_W-1:0]           read_position,
  output logic [ROB_READS-1:0]             read_winner,
  output logic [ROB_READS*ROW_COUNT_W-1:0] read_count,

  // slot read beside the value read
  input  logic [ROB_INDEX_W-1:0]           slot_position,
  output logic [SLOT_W-1:0]                slot_read
);

  localparam int UPPER_W = BEAT_W - ROB_INDEX_W;

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [ROB_BEATS-1:0]    present;
  logic [ROB_BEATS-1:0]    responded;
  logic [ROB_BEATS-1:0]    hit;
  logic [ROB_BEATS-1:0]    cancelled;
  logic [UPPER_W-1:0]      upper           [ROB_BEATS];
  logic [SLOT_W-1:0]       slot            [ROB_BEATS];
  logic [ROW_COUNT_W-1:0]  end_count       [ROB_BEATS];
  logic [ROB_INDEX_W-1:0]  target_distance [ROB_BEATS];
  logic [LANE_W-1:0]       target_lane     [ROB_BEATS];

  logic [ROB_BEATS-1:0]    alloc_hot;
  logic [ROB_BEATS-1:0]    row_hot;

  always_comb begin
    for (int b = 0; b < ROB_BEATS; b++) begin
      alloc_hot[b] = alloc_valid && alloc_beat[ROB_INDEX_W-1:0] == ROB_INDEX_W'(b);
      row_hot[b]   = row_valid && row_position == ROB_INDEX_W'(b);
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  // The responded and hit bits are set at the pin edge, since the select
  // read sees the entry as of the same edge as the completion flag. Slot
  // and cancel follow one edge later from the arrival registers.
  logic [ROB_INDEX_W-1:0]  port_position [2];
  logic [ROB_BEATS-1:0]    responding;
  logic [ROB_BEATS-1:0]    hit_arriving;
  logic [ROB_BEATS-1:0]    cancel_arriving;

  always_comb begin
    responding      = '0;
    hit_arriving    = '0;
    cancel_arriving = '0;
    for (int n = 0; n < 2; n++) begin
      port_position[n] = resp_beat[n*BEAT_W +: ROB_INDEX_W];
      for (int b = 0; b < ROB_BEATS; b++) begin
        if (resp_valid[n] && port_position[n] == ROB_INDEX_W'(b)) begin
          responding[b]      = 1'b1;
          hit_arriving[b]    = hit_arriving[b] || resp_hit[n];
          cancel_arriving[b] = cancel_arriving[b] || resp_cancel[n];
        end
      end
    end
  end

  logic [1:0]              arrive_valid;
  logic [BEAT_W-1:0]       arrive_beat   [2];
  logic [1:0]              arrive_hit;
  logic [SLOT_W-1:0]       arrive_slot   [2];
  logic [1:0]              arrive_cancel;
  logic [SEQ_W-1:0]        arrive_target [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
    end else begin
      arrive_valid <= resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_hit    <= resp_hit;
    arrive_cancel <= resp_cancel;
    for (int n = 0; n < 2; n++) begin
      arrive_beat[n]   <= resp_beat[n*BEAT_W +: BEAT_W];
      arrive_slot[n]   <= resp_slot[n*SLOT_W +: SLOT_W];
      arrive_target[n] <= resp_cancel_seq[n*SEQ_W +: SEQ_W];
    end
  end

  // A cancel is kept only when its target lies at most 31 beats back. The
  // same-beat lane order is checked at the top, which knows the lanes.
  logic [BEAT_W-1:0]       arrive_distance [2];
  logic [1:0]              arrive_keep;
  logic [ROB_BEATS-1:0]    write_entry;
  logic [ROB_BEATS-1:0]    write_upper;
  logic [ROB_BEATS-1:0]    cancel_landing;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      arrive_distance[n] = arrive_beat[n] - arrive_target[n][SEQ_W-1:LANE_W];
      arrive_keep[n]     = arrive_hit[n]
                        && arrive_cancel[n]
                        && arrive_distance[n][BEAT_W-1:ROB_INDEX_W] == '0;
    end
    for (int b = 0; b < ROB_BEATS; b++) begin
      write_upper[b]    = arrive_valid[1] && arrive_beat[1][ROB_INDEX_W-1:0] == ROB_INDEX_W'(b);
      write_entry[b]    = write_upper[b]
                       || (arrive_valid[0] && arrive_beat[0][ROB_INDEX_W-1:0] == ROB_INDEX_W'(b));
      cancel_landing[b] = write_entry[b] && arrive_keep[int'(write_upper[b])];
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [ROB_BEATS-1:0]    cancel_hit;

  always_ff @(posedge clk) begin
    for (int b = 0; b < ROB_BEATS; b++) begin
      if (alloc_hot[b]) begin
        present[b]   <= alloc_present;
        responded[b] <= 1'b0;
        cancelled[b] <= 1'b0;
        upper[b]     <= alloc_beat[BEAT_W-1:ROB_INDEX_W];
      end else begin
        if (responding[b]) begin
          responded[b] <= 1'b1;
          hit[b]       <= hit_arriving[b];
        end
        if (cancel_hit[b]) begin
          cancelled[b] <= 1'b1;
        end
      end
      if (write_entry[b]) begin
        slot[b]            <= arrive_slot[int'(write_upper[b])];
        target_distance[b] <= arrive_distance[int'(write_upper[b])][ROB_INDEX_W-1:0];
        target_lane[b]     <= arrive_target[int'(write_upper[b])][LANE_W-1:0];
      end
      if (row_hot[b]) begin
        end_count[b] <= row_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~drain_clear & ~alloc_hot) | cancel_landing;
    end
  end

  // A cancel counts here until it is picked. The partition covers it from
  // there until it lands.
  always_comb begin
    for (int b = 0; b < ROB_BEATS; b++) begin
      if (alloc_hot[b]) begin
        complete_next[b] = !alloc_present;
      end else begin
        complete_next[b] = (!present[b] || responded[b] || responding[b])
                        && !pending[b]
                        && !cancel_landing[b]
                        && !cancel_arriving[b];
      end
    end
  end

  // ==========================================================================
  // Cancel from the apply channel
  // ==========================================================================

  // The target must hold exactly the beat index of the cancel, have
  // responded and have hit the canceller's slot.
  logic [ROB_INDEX_W-1:0]  apply_position;
  logic                    apply_match;

  always_comb begin
    apply_position = apply_beat[ROB_INDEX_W-1:0];
    apply_match    = apply_valid
                  && responded[apply_position]
                  && hit[apply_position]
                  && upper[apply_position] == apply_beat[BEAT_W-1:ROB_INDEX_W]
                  && slot[apply_position] == apply_slot;
    cancel_hit     = '0;
    cancel_hit[apply_position] = apply_match;
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  always_comb begin
    drain_distance    = '0;
    drain_target_lane = '0;
    drain_slot        = '0;
    drain_upper       = '0;
    for (int b = 0; b < ROB_BEATS; b++) begin
      if (drain_hot[b]) begin
        drain_distance    = drain_distance | target_distance[b];
        drain_target_lane = drain_target_lane | target_lane[b];
        drain_slot        = drain_slot | slot[b];
        drain_upper       = drain_upper | upper[b];
      end
    end
  end

  // The beat at the take position and the one after it are read each
  // cycle, since the resolver may take one more before this read reaches
  // it.
  logic [ROB_BEATS-1:0]    read_hot;
  logic [ROB_BEATS-1:0]    winner;
  logic [ROB_READS-1:0]    read_winner_next;
  logic [ROW_COUNT_W-1:0]  read_count_next [ROB_READS];

  always_comb begin
    for (int b = 0; b < ROB_BEATS; b++) begin
      read_hot[b] = read_position == ROB_INDEX_W'(b);
    end
    winner = responded & hit & ~cancelled;
    for (int k = 0; k < ROB_READS; k++) begin
      logic [ROB_BEATS-1:0] hot;
      hot                 = (read_hot << k) | (read_hot >> (ROB_BEATS - k));
      read_winner_next[k] = (hot & winner) != '0;
      read_count_next[k]  = '0;
      for (int b = 0; b < ROB_BEATS; b++) begin
        if (hot[b] && present[b]) begin
          read_count_next[k] = read_count_next[k] | end_count[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_winner <= read_winner_next;
    for (int k = 0; k < ROB_READS; k++) begin
      read_count[k*ROW_COUNT_W +: ROW_COUNT_W] <= read_count_next[k];
    end
    slot_read <= slot[slot_position];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [1:0]              port_waiting;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      port_waiting[n] = present[port_position[n]]
                     && !responded[port_position[n]]
                     && upper[port_position[n]] == resp_beat[n*BEAT_W+ROB_INDEX_W +: UPPER_W];
    end
  end

  // The checks wait for a first reset, since a gate-level partition or a
  // random start state gives unrelated power-up values before it. Only the
  // checks read this register, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  response_to_waiting_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (resp_valid & ~port_waiting) == '0);

  distinct_port_entries: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    resp_valid != 2'b11 || port_position[0] != port_position[1]);

  drain_of_pending: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (drain_clear & ~pending) == '0);

endmodule
