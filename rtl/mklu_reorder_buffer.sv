// ============================================================================
// mklu_reorder_buffer.sv : lookup results held in beat order
// ============================================================================

module mklu_reorder_buffer
  import mklu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // allocation from the unpack
  input  logic                             alloc_valid,
  input  logic [BEAT_W-1:0]                alloc_beat,
  input  logic [LANES-1:0]                 alloc_present,
  input  logic                             alloc_tlast,
  input  logic                             alloc_first,
  input  logic                             alloc_load,
  output logic                             rob_room,
  output logic                             rob_empty,

  // row ends from offset decode
  input  logic                             row_valid,
  input  logic [BEAT_W-1:0]                row_beat,
  input  logic [LANES*ROW_COUNT_W-1:0]     row_end_count,
  input  logic [ROW_COUNT_W-1:0]           row_lead_count,

  // response ports, port p of lane column l at index 2*l+p
  input  logic [2*LANES-1:0]               resp_valid,
  input  logic [2*LANES*BEAT_W-1:0]        resp_beat,
  input  logic [2*LANES-1:0]               resp_hit,
  input  logic [2*LANES*SLOT_W-1:0]        resp_slot,
  input  logic [2*LANES-1:0]               resp_cancel,
  input  logic [2*LANES*SEQ_W-1:0]         resp_cancel_seq,
  input  logic [2*LANES*2-1:0]             resp_load,

  // load outcomes per cycle
  output logic [4:0]                       load_inserted,
  output logic [4:0]                       load_duplicate,
  output logic [4:0]                       load_rejected,

  // beat summary for the resolver
  output logic [ROB_BEATS-1:0]             beat_ready,
  output logic [ROB_BEATS-1:0]             beat_partial,
  output logic [ROB_BEATS-1:0]             beat_empty_last,
  output logic [ROB_INDEX_W-1:0]           head_position,
  output logic                             rob_full,
  input  logic                             free_head,

  // select read at the take position, also given one-hot
  input  logic [ROB_INDEX_W-1:0]           take_position,
  input  logic [ROB_BEATS-1:0]             take_hot,
  output logic [BEAT_W-1:0]                select_beat,
  output logic [LANES-1:0]                 select_present,
  output logic [LANES-1:0]                 select_winner,
  output logic [LANES*ROW_COUNT_W-1:0]     select_end_count,
  output logic [LANES:0]                   select_ends,
  output logic [ROW_COUNT_W-1:0]           select_lead_count,
  output logic                             select_tlast,
  output logic                             select_first,
  output logic                             select_load,

  // pack read, one-hot
  input  logic [ROB_BEATS-1:0]             pack_hot,
  output logic [LANES*SLOT_W-1:0]          pack_slot,
  output logic [LANES-1:0]                 pack_cancelled
);

  localparam int PORTS = 2 * LANES;

  function automatic logic [4:0] sum_parts(input logic [2:0] parts [PORTS/4]);
    return ((5'(parts[0]) + 5'(parts[1])) + (5'(parts[2]) + 5'(parts[3]))) + (5'(parts[4]) + 5'(parts[5]));
  endfunction

  // lowest set bit, by a prefix of ORs
  function automatic logic [ROB_BEATS-1:0] lowest_beat(input logic [ROB_BEATS-1:0] bits);
    logic [ROB_BEATS-1:0] below;
    below = bits << 1;
    for (int step = 1; step < ROB_BEATS; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [LANES-1:0] lowest_lane(input logic [LANES-1:0] bits);
    logic [LANES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < LANES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // bit b of the result is bit b + distance of the ring
  function automatic logic [ROB_BEATS-1:0] later(input logic [ROB_BEATS-1:0] ring, input int distance);
    return (ring >> distance) | (ring << (ROB_BEATS - distance));
  endfunction

  // ==========================================================================
  // Storage
  // ==========================================================================

  // per beat
  logic [ROB_BEATS-1:0]    allocated;
  logic [ROB_BEATS-1:0]    beat_decoded;
  logic [ROB_BEATS-1:0]    beat_tlast;
  logic [ROB_BEATS-1:0]    beat_first;
  logic [ROB_BEATS-1:0]    beat_load;
  logic [ROB_BEATS-1:0]    beat_closes;
  logic [ROB_BEATS-1:0]    beat_open;
  logic [ROB_BEATS-1:0]    beat_empty;
  logic [1:0]              beat_upper      [ROB_BEATS];
  logic [ROW_COUNT_W-1:0]  beat_lead       [ROB_BEATS];
  logic [LANES:0]          beat_ends       [ROB_BEATS];

  // per entry
  logic [LANES-1:0]        present         [ROB_BEATS];
  logic [LANES-1:0]        responded       [ROB_BEATS];
  logic [LANES-1:0]        hit             [ROB_BEATS];
  logic [LANES-1:0]        cancelled       [ROB_BEATS];
  logic [LANES-1:0]        pending         [ROB_BEATS];
  logic [SLOT_W-1:0]       slot            [ROB_BEATS][LANES];
  logic [ROW_COUNT_W-1:0]  end_count       [ROB_BEATS][LANES];
  logic [ROB_INDEX_W-1:0]  target_distance [ROB_BEATS][LANES];
  logic [LANE_W-1:0]       target_lane     [ROB_BEATS][LANES];

  // pointers
  logic [BEAT_W-1:0]       head_beat;
  logic [ROB_BEATS-1:0]    head_mask;
  logic [ROB_BEATS-1:0]    head_hot;
  logic [ROB_INDEX_W-1:0]  tail_position;
  logic [ROB_INDEX_W:0]    free_count;
  logic [ROB_INDEX_W:0]    free_count_next;

  assign free_count_next = free_count - (ROB_INDEX_W+1)'(alloc_valid) + (ROB_INDEX_W+1)'(free_head);

  // Allocations and row ends are registered on arrival, since nothing
  // reads them for a dozen cycles and their writes fan out over a beat.
  logic                    alloc_taken;
  logic [BEAT_W-1:0]       alloc_taken_beat;
  logic [LANES-1:0]        alloc_taken_present;
  logic                    alloc_taken_tlast;
  logic                    alloc_taken_first;
  logic                    alloc_taken_load;
  logic                    row_taken;
  logic [BEAT_W-1:0]       row_taken_beat;
  logic [LANES*ROW_COUNT_W-1:0] row_taken_count;
  logic [ROW_COUNT_W-1:0]  row_taken_lead;
  logic [LANES-1:0]        row_taken_present;
  logic                    row_taken_tlast;
  logic                    alloc_taken_empty;
  logic [ROB_BEATS-1:0]    alloc_hot;
  logic [ROB_BEATS-1:0]    row_hot;
  logic [ROB_INDEX_W-1:0]  alloc_position;
  logic [ROB_INDEX_W-1:0]  row_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_taken <= 1'b0;
      row_taken   <= 1'b0;
    end else begin
      alloc_taken <= alloc_valid;
      row_taken   <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_taken_beat    <= alloc_beat;
    alloc_taken_present <= alloc_present;
    alloc_taken_tlast   <= alloc_tlast;
    alloc_taken_first   <= alloc_first;
    alloc_taken_load    <= alloc_load;
    alloc_taken_empty   <= alloc_present == '0;
    row_taken_beat      <= row_beat;
    for (int b = 0; b < ROB_BEATS; b++) begin
      alloc_hot[b] <= alloc_valid && alloc_beat[ROB_INDEX_W-1:0] == ROB_INDEX_W'(b);
      row_hot[b]   <= row_valid && row_beat[ROB_INDEX_W-1:0] == ROB_INDEX_W'(b);
    end
    row_taken_count     <= row_end_count;
    row_taken_lead      <= row_lead_count;
    row_taken_present   <= present[row_beat[ROB_INDEX_W-1:0]];
    row_taken_tlast     <= beat_tlast[row_beat[ROB_INDEX_W-1:0]];
  end

  assign alloc_position = alloc_taken_beat[ROB_INDEX_W-1:0];
  assign row_position   = row_taken_beat[ROB_INDEX_W-1:0];

  // ==========================================================================
  // Response ports
  // ==========================================================================

  logic [BEAT_W-1:0]       port_beat        [PORTS];
  logic [ROB_INDEX_W-1:0]  port_position    [PORTS];
  logic [BEAT_W-1:0]       port_target_beat [PORTS];
  logic [LANE_W-1:0]       port_target_lane [PORTS];
  logic [BEAT_W-1:0]       port_distance    [PORTS];
  logic [PORTS-1:0]        port_cancel;
  logic [LANES-1:0]        responding       [ROB_BEATS];
  logic [ROB_BEATS-1:0]    cancel_arriving;

  // A cancel is kept here only when its target is an older entry at most 31
  // beats back. That the target is still in the buffer, has responded and
  // hit the same slot is checked by the drain.
  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      port_beat[n]        = resp_beat[n*BEAT_W +: BEAT_W];
      port_position[n]    = port_beat[n][ROB_INDEX_W-1:0];
      port_target_beat[n] = resp_cancel_seq[n*SEQ_W+LANE_W +: BEAT_W];
      port_target_lane[n] = resp_cancel_seq[n*SEQ_W +: LANE_W];
      port_distance[n]    = port_beat[n] - port_target_beat[n];
      port_cancel[n]      = resp_valid[n]
                          && resp_hit[n]
                          && resp_cancel[n]
                          && port_target_lane[n] < LANE_W'(LANES)
                          && port_distance[n][BEAT_W-1:ROB_INDEX_W] == '0
                          && (port_distance[n] != '0 || port_target_lane[n] < LANE_W'(n / 2));
    end
    for (int b = 0; b < ROB_BEATS; b++) begin
      cancel_arriving[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        responding[b][l] = (resp_valid[2*l] && port_position[2*l] == ROB_INDEX_W'(b))
                        || (resp_valid[2*l+1] && port_position[2*l+1] == ROB_INDEX_W'(b));
        cancel_arriving[b] = cancel_arriving[b]
                          || (resp_valid[2*l] && resp_cancel[2*l] && port_position[2*l] == ROB_INDEX_W'(b))
                          || (resp_valid[2*l+1] && resp_cancel[2*l+1] && port_position[2*l+1] == ROB_INDEX_W'(b));
      end
    end
  end

  // Only the responded bits are written at the response edge. The rest of
  // the response is written one edge later from the arrival registers, in
  // time for the resolver, which reads a beat two edges after it completes.
  logic [PORTS-1:0]        arrive_valid;
  logic [3:0]              arrive_group     [PORTS];
  logic [7:0]              arrive_member    [PORTS];
  logic [PORTS-1:0]        arrive_hit;
  logic [SLOT_W-1:0]       arrive_slot      [PORTS];
  logic [PORTS-1:0]        arrive_cancel;
  logic [ROB_INDEX_W-1:0]  arrive_distance  [PORTS];
  logic [LANE_W-1:0]       arrive_lane      [PORTS];
  logic [2*PORTS-1:0]      arrive_load;
  logic [ROB_BEATS-1:0]    cancel_landing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid   <= '0;
      cancel_landing <= '0;
    end else begin
      arrive_valid   <= resp_valid;
      cancel_landing <= cancel_arriving;
    end
  end

  always_ff @(posedge clk) begin
    arrive_hit    <= resp_hit;
    arrive_cancel <= port_cancel;
    arrive_load   <= resp_load;
    for (int n = 0; n < PORTS; n++) begin
      for (int g = 0; g < 4; g++) begin
        arrive_group[n][g] <= resp_valid[n] && port_position[n][4:3] == 2'(g);
      end
      for (int m = 0; m < 8; m++) begin
        arrive_member[n][m] <= port_position[n][2:0] == 3'(m);
      end
      arrive_slot[n]     <= resp_slot[n*SLOT_W +: SLOT_W];
      arrive_distance[n] <= port_distance[n][ROB_INDEX_W-1:0];
      arrive_lane[n]     <= port_target_lane[n];
    end
  end

  // entry writes from the arrival registers
  logic [LANES-1:0]        write_entry  [ROB_BEATS];
  logic [LANES-1:0]        write_upper  [ROB_BEATS];

  always_comb begin
    for (int b = 0; b < ROB_BEATS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        write_upper[b][l] = arrive_group[2*l+1][b/8] && arrive_member[2*l+1][b%8];
        write_entry[b][l] = write_upper[b][l] || (arrive_group[2*l][b/8] && arrive_member[2*l][b%8]);
      end
    end
  end

  // ==========================================================================
  // Cancel drain
  // ==========================================================================

  // Pending cancels are checked one per cycle in a pipeline: pick, read the
  // canceller, find the target, fetch and compare it, mark it. Reading the target for
  // all 24 ports in the arrival cycle would take 24 read ports of 384
  // entries. The beat of a canceller counts as incomplete until its cancel
  // is through, so no target is resolved before it is marked.
  logic [ROB_BEATS-1:0]    pending_seen;
  logic [ROB_BEATS-1:0]    pending_upper;
  logic [ROB_BEATS-1:0]    upper_pending;
  logic [ROB_BEATS-1:0]    oldest_hot;
  logic [ROB_BEATS-1:0]    oldest_held;
  logic [LANES-1:0]        drain_pick;
  logic [LANES-1:0]        drain_rest;
  logic [LANES-1:0]        drain_next;

  logic                    drain_loading;
  logic                    drain_active;
  logic [ROB_BEATS-1:0]    drain_hot;
  logic [ROB_INDEX_W-1:0]  drain_position;
  logic [LANES-1:0]        drain_lanes;
  logic [LANES-1:0]        drain_lowest;
  logic [LANES-1:0]        drain_loaded;

  logic                    pick_valid;
  logic [ROB_BEATS-1:0]    pick_hot;
  logic [LANES-1:0]        pick_lane_hot;
  logic [ROB_INDEX_W-1:0]  pick_position;

  logic                    read_valid;
  logic [ROB_BEATS-1:0]    read_hot;
  logic [ROB_INDEX_W-1:0]  read_canceller;
  logic [ROB_INDEX_W-1:0]  read_distance;
  logic [LANE_W-1:0]       read_target_lane;
  logic [SLOT_W-1:0]       read_slot;

  logic                    target_valid;
  logic [ROB_BEATS-1:0]    target_canceller_hot;
  logic [ROB_INDEX_W-1:0]  target_canceller;
  logic [ROB_INDEX_W-1:0]  target_distance_held;
  logic [ROB_BEATS-1:0]    target_hot;
  logic [LANES-1:0]        target_lane_hot;
  logic [SLOT_W-1:0]       target_slot;
  logic [ROB_INDEX_W-1:0]  target_position;
  logic                    cancel_match;

  logic                    fetch_valid;
  logic [ROB_BEATS-1:0]    fetch_canceller_hot;
  logic [ROB_INDEX_W-1:0]  fetch_canceller;
  logic [ROB_INDEX_W-1:0]  fetch_distance;
  logic [ROB_BEATS-1:0]    fetch_hot;
  logic [LANES-1:0]        fetch_lane_hot;
  logic [SLOT_W-1:0]       fetch_slot;
  logic                    fetch_responded;
  logic                    fetch_hit;
  logic [SLOT_W-1:0]       fetch_stored_slot;

  logic                    apply_valid;
  logic [ROB_BEATS-1:0]    apply_hot;
  logic [LANES-1:0]        apply_lane_hot;

  // oldest pending beat: the first at or after the head, else the first
  always_comb begin
    upper_pending = pending_upper;
    if (upper_pending != '0) begin
      oldest_hot = lowest_beat(upper_pending);
    end else begin
      oldest_hot = lowest_beat(pending_seen);
    end
    drain_lowest   = drain_pick;
    drain_rest     = drain_lanes & ~drain_pick;
    drain_loaded   = '0;
    drain_position = '0;
    for (int b = 0; b < ROB_BEATS; b++) begin
      drain_loaded   = drain_loaded | (drain_hot[b] ? pending[b] : '0);
      drain_position = drain_position | (drain_hot[b] ? ROB_INDEX_W'(b) : '0);
    end
    drain_next = drain_loading ? drain_loaded : drain_rest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_loading <= 1'b0;
      drain_active  <= 1'b0;
      oldest_held   <= '0;
      pick_valid    <= 1'b0;
      read_valid    <= 1'b0;
      target_valid  <= 1'b0;
      fetch_valid   <= 1'b0;
      apply_valid   <= 1'b0;
    end else begin
      oldest_held   <= oldest_hot;
      drain_loading <= !drain_loading && !drain_active && oldest_held != '0;
      if (drain_loading) begin
        drain_active <= 1'b1;
      end else if (drain_active) begin
        drain_active <= drain_rest != '0;
      end
      pick_valid   <= drain_active && drain_lanes != '0;
      read_valid   <= pick_valid;
      target_valid <= read_valid;
      fetch_valid  <= target_valid;
      apply_valid  <= fetch_valid && cancel_match;
    end
  end

  always_ff @(posedge clk) begin
    if (!drain_loading && !drain_active) begin
      drain_hot <= oldest_held;
    end
    drain_lanes <= drain_next;
    drain_pick  <= lowest_lane(drain_next);
  end

  // pick
  always_ff @(posedge clk) begin
    pick_hot      <= drain_hot;
    pick_lane_hot <= drain_lowest;
    pick_position <= drain_position;
  end

  // read the canceller
  logic [ROB_INDEX_W-1:0]  canceller_distance;
  logic [LANE_W-1:0]       canceller_lane;
  logic [SLOT_W-1:0]       canceller_slot;

  always_comb begin
    canceller_distance = '0;
    canceller_lane     = '0;
    canceller_slot     = '0;
    for (int b = 0; b < ROB_BEATS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (pick_hot[b] && pick_lane_hot[l]) begin
          canceller_distance = canceller_distance | target_distance[b][l];
          canceller_lane     = canceller_lane | target_lane[b][l];
          canceller_slot     = canceller_slot | slot[b][l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_hot         <= pick_hot;
    read_canceller   <= pick_position;
    read_distance    <= canceller_distance;
    read_target_lane <= canceller_lane;
    read_slot        <= canceller_slot;
  end

  // find the target
  always_comb begin
    target_position = read_canceller - read_distance;
  end

  always_ff @(posedge clk) begin
    target_canceller_hot <= read_hot;
    target_canceller     <= read_canceller;
    target_distance_held <= read_distance;
    target_slot          <= read_slot;
    for (int b = 0; b < ROB_BEATS; b++) begin
      target_hot[b] <= target_position == ROB_INDEX_W'(b);
    end
    for (int l = 0; l < LANES; l++) begin
      target_lane_hot[l] <= read_target_lane == LANE_W'(l);
    end
  end

  // fetch the target
  logic                    target_responded;
  logic                    target_hit;
  logic [SLOT_W-1:0]       target_stored_slot;

  always_comb begin
    target_responded   = 1'b0;
    target_hit         = 1'b0;
    target_stored_slot = '0;
    for (int b = 0; b < ROB_BEATS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (target_hot[b] && target_lane_hot[l]) begin
          target_responded   = target_responded | responded[b][l];
          target_hit         = target_hit | hit[b][l];
          target_stored_slot = target_stored_slot | slot[b][l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_canceller_hot <= target_canceller_hot;
    fetch_canceller     <= target_canceller;
    fetch_distance      <= target_distance_held;
    fetch_hot           <= target_hot;
    fetch_lane_hot      <= target_lane_hot;
    fetch_slot          <= target_slot;
    fetch_responded     <= target_responded;
    fetch_hit           <= target_hit;
    fetch_stored_slot   <= target_stored_slot;
  end

  // Compare. The head may have passed the target since arrival, so the
  // window is checked against the head of this cycle.
  logic [ROB_INDEX_W-1:0]  fetch_span;

  always_comb begin
    fetch_span   = fetch_canceller - head_position;
    cancel_match = fetch_responded
                && fetch_hit
                && fetch_stored_slot == fetch_slot
                && fetch_distance <= fetch_span;
  end

  always_ff @(posedge clk) begin
    apply_hot      <= fetch_hot;
    apply_lane_hot <= fetch_lane_hot;
  end

  // ==========================================================================
  // Beat and entry state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated     <= '0;
      head_position <= '0;
      head_beat     <= '0;
      head_mask     <= '1;
      head_hot      <= ROB_BEATS'(1);
      tail_position <= '0;
      free_count    <= (ROB_INDEX_W+1)'(ROB_BEATS);
    end else begin
      for (int b = 0; b < ROB_BEATS; b++) begin
        if (alloc_hot[b]) begin
          allocated[b] <= 1'b1;
        end else if (free_head && head_position == ROB_INDEX_W'(b)) begin
          allocated[b] <= 1'b0;
        end
      end
      if (free_head) begin
        head_position <= head_position + 1'b1;
        head_beat     <= head_beat + 1'b1;
        head_hot      <= {head_hot[ROB_BEATS-2:0], head_hot[ROB_BEATS-1]};
        if (head_position == ROB_INDEX_W'(ROB_BEATS - 1)) begin
          head_mask <= '1;
        end else begin
          head_mask <= {head_mask[ROB_BEATS-2:0], 1'b0};
        end
      end
      if (alloc_taken) begin
        tail_position <= tail_position + 1'b1;
      end
      free_count <= free_count_next;
    end
  end

  // row facts of the beat that takes its row ends
  logic [LANES-1:0]        row_present;
  logic [LANES-1:0]        row_ends;
  logic [LANES-1:0]        row_ends_from;
  logic                    row_tlast;
  logic                    row_closes;
  logic                    row_open;
  logic                    row_empty;

  always_comb begin
    row_present = row_taken_present;
    row_tlast   = row_taken_tlast;
    for (int l = 0; l < LANES; l++) begin
      row_ends[l] = row_present[l] && row_taken_count[l*ROW_COUNT_W +: ROW_COUNT_W] != '0;
    end
    for (int l = 0; l < LANES; l++) begin
      row_ends_from[l] = (row_ends >> l) != '0;
    end
    row_closes = row_tlast || row_taken_lead != '0 || row_ends != '0;
    row_open   = !row_tlast && (row_present & ~row_ends_from) != '0;
    row_empty  = row_tlast && row_present == '0 && row_taken_lead == '0;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < ROB_BEATS; b++) begin
      if (alloc_hot[b]) begin
        beat_upper[b]   <= alloc_taken_beat[BEAT_W-1:ROB_INDEX_W];
        beat_tlast[b]   <= alloc_taken_tlast;
        beat_first[b]   <= alloc_taken_first;
        beat_load[b]    <= alloc_taken_load;
        beat_decoded[b] <= alloc_taken_load;
        beat_closes[b]  <= 1'b1;
        beat_open[b]    <= 1'b0;
        beat_empty[b]   <= 1'b0;
        beat_ends[b]    <= '0;
        present[b]      <= alloc_taken_present;
        responded[b]    <= '0;
        cancelled[b]    <= '0;
      end
      // Offset decode reports every beat, load beats too, with zero counts;
      // a load beat is complete at allocation and keeps its flags.
      if (row_hot[b] && !beat_load[b]) begin
        beat_decoded[b] <= 1'b1;
        beat_lead[b]    <= row_taken_lead;
        beat_ends[b]    <= {row_ends, row_taken_lead != '0};
        beat_closes[b]  <= row_closes;
        beat_open[b]    <= row_open;
        beat_empty[b]   <= row_empty;
      end
      for (int l = 0; l < LANES; l++) begin
        if (row_hot[b] && !beat_load[b]) begin
          end_count[b][l] <= row_present[l] ? row_taken_count[l*ROW_COUNT_W +: ROW_COUNT_W] : '0;
        end
        if (responding[b][l]) begin
          responded[b][l] <= 1'b1;
        end
        if (write_entry[b][l]) begin
          hit[b][l]  <= arrive_hit[2*l + int'(write_upper[b][l])];
          slot[b][l] <= arrive_slot[2*l + int'(write_upper[b][l])];
        end
        if (apply_valid && apply_hot[b] && apply_lane_hot[l] && allocated[b]) begin
          cancelled[b][l] <= 1'b1;
        end
      end
    end
  end

  // Per beat flags from the next state of its entries, so that the summary
  // starts from registers.
  logic [LANES-1:0]        pending_next    [ROB_BEATS];
  logic [ROB_BEATS-1:0]    all_responded;
  logic [ROB_BEATS-1:0]    any_pending;

  always_comb begin
    for (int b = 0; b < ROB_BEATS; b++) begin
      if (alloc_hot[b]) begin
        pending_next[b] = '0;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          if (write_entry[b][l]) begin
            pending_next[b][l] = arrive_cancel[2*l + int'(write_upper[b][l])];
          end else if (drain_active && drain_hot[b] && drain_pick[l]) begin
            pending_next[b][l] = 1'b0;
          end else begin
            pending_next[b][l] = pending[b][l];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < ROB_BEATS; b++) begin
      if (alloc_hot[b]) begin
        all_responded[b] <= alloc_taken_empty;
      end else begin
        all_responded[b] <= (responded[b] | responding[b] | ~present[b]) == '1;
      end
      any_pending[b] <= pending_next[b] != '0;
    end
  end

  // pending cancels
  always_ff @(posedge clk) begin
    for (int b = 0; b < ROB_BEATS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        pending[b][l] <= pending_next[b][l];
        if (write_entry[b][l]) begin
          target_distance[b][l] <= arrive_distance[2*l + int'(write_upper[b][l])];
          target_lane[b][l]     <= arrive_lane[2*l + int'(write_upper[b][l])];
        end
      end
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  // beats with a cancel between pick and mark, one edge ahead
  logic [ROB_BEATS-1:0]    checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= '0;
    end else begin
      checking <= ({ROB_BEATS{drain_active && drain_lanes != '0}} & drain_hot)
                | ({ROB_BEATS{pick_valid}} & pick_hot)
                | ({ROB_BEATS{read_valid}} & read_hot)
                | ({ROB_BEATS{target_valid}} & target_canceller_hot)
                | ({ROB_BEATS{fetch_valid && cancel_match}} & fetch_canceller_hot);
    end
  end

  // A beat can be resolved when it is complete and its last row is closed
  // within it, or every beat up to the one that closes that row is complete.
  // It can be emitted in part when every younger beat is complete and none
  // closes the row. Both are scans around the ring, cut at the head, in the
  // form of a carry lookahead. The summary lags the entry state by one edge.
  logic [ROB_BEATS-1:0]    complete_now;
  logic [ROB_BEATS-1:0]    is_head;
  logic [ROB_BEATS-1:0]    close_generate  [6];
  logic [ROB_BEATS-1:0]    close_propagate [6];
  logic [ROB_BEATS-1:0]    head_generate   [6];
  logic [ROB_BEATS-1:0]    head_propagate  [6];
  logic [ROB_BEATS-1:0]    closed_after;
  logic [ROB_BEATS-1:0]    open_to_head;

  always_comb begin
    is_head = head_hot;
    for (int b = 0; b < ROB_BEATS; b++) begin
      complete_now[b] = allocated[b]
                     && beat_decoded[b]
                     && all_responded[b]
                     && !any_pending[b]
                     && !checking[b]
                     && !cancel_landing[b];
    end

    // step 0: one beat
    close_generate[0]  = complete_now & beat_closes & ~is_head;
    close_propagate[0] = complete_now & ~beat_closes & ~is_head;
    head_generate[0]   = is_head;
    head_propagate[0]  = complete_now & ~beat_closes & ~is_head;

    // steps 1 to 5: spans of 2 to 32 beats, bit b looking at b and beyond
    for (int step = 0; step < 5; step++) begin
      close_generate[step+1]  = close_generate[step]
                              | (close_propagate[step] & later(close_generate[step], 1 << step));
      close_propagate[step+1] = close_propagate[step] & later(close_propagate[step], 1 << step);
      head_generate[step+1]   = head_generate[step]
                              | (head_propagate[step] & later(head_generate[step], 1 << step));
      head_propagate[step+1]  = head_propagate[step] & later(head_propagate[step], 1 << step);
    end

    closed_after = later(close_generate[5], 1);
    open_to_head = later(head_generate[5], 1);
  end

  logic [ROB_BEATS-1:0]    ready_state;
  logic [ROB_BEATS-1:0]    partial_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_state   <= '0;
      partial_state <= '0;
      pending_seen  <= '0;
      pending_upper <= '0;
    end else begin
      ready_state   <= complete_now & (~beat_open | closed_after);
      partial_state <= complete_now & beat_open & ~closed_after & open_to_head;
      pending_seen  <= allocated & any_pending;
      pending_upper <= allocated & any_pending & head_mask;
    end
  end

  // a beat freed since the summary was taken is masked
  assign beat_ready      = ready_state & allocated;
  assign beat_partial    = partial_state & allocated;
  assign beat_empty_last = beat_empty & beat_decoded & allocated;

  // ==========================================================================
  // Read ports
  // ==========================================================================

  always_comb begin
    logic [1:0]             upper;
    logic [LANES-1:0]       lanes_present;
    logic [LANES-1:0]       lanes_hit;
    logic [LANES-1:0]       lanes_cancelled;
    logic [ROW_COUNT_W-1:0] lead;
    logic [LANES:0]         ends;
    logic                   tlast;
    logic                   first;
    logic                   load;
    upper            = '0;
    lanes_present    = '0;
    lanes_hit        = '0;
    lanes_cancelled  = '0;
    lead             = '0;
    ends             = '0;
    tlast            = 1'b0;
    first            = 1'b0;
    load             = 1'b0;
    select_end_count = '0;
    for (int b = 0; b < ROB_BEATS; b++) begin
      if (take_hot[b]) begin
        upper           = upper | beat_upper[b];
        lanes_present   = lanes_present | present[b];
        lanes_hit       = lanes_hit | hit[b];
        lanes_cancelled = lanes_cancelled | cancelled[b];
        lead            = lead | beat_lead[b];
        ends            = ends | beat_ends[b];
        tlast           = tlast | beat_tlast[b];
        first           = first | beat_first[b];
        load            = load | beat_load[b];
        for (int l = 0; l < LANES; l++) begin
          select_end_count[l*ROW_COUNT_W +: ROW_COUNT_W] = select_end_count[l*ROW_COUNT_W +: ROW_COUNT_W]
                                                         | end_count[b][l];
        end
      end
    end
    select_beat       = {upper, take_position};
    select_present    = lanes_present;
    select_winner     = lanes_present & lanes_hit & ~lanes_cancelled & {LANES{!load}};
    select_lead_count = load ? '0 : lead;
    select_ends       = ends;
    select_tlast      = tlast;
    select_first      = first;
    select_load       = load;
    if (load) begin
      select_end_count = '0;
    end
    pack_slot      = '0;
    pack_cancelled = '0;
    for (int b = 0; b < ROB_BEATS; b++) begin
      if (pack_hot[b]) begin
        for (int l = 0; l < LANES; l++) begin
          pack_slot[l*SLOT_W +: SLOT_W] = pack_slot[l*SLOT_W +: SLOT_W] | slot[b][l];
        end
        pack_cancelled = pack_cancelled | cancelled[b];
      end
    end
  end

  // ==========================================================================
  // Room and load counts
  // ==========================================================================

  // The unpack decides a release one cycle before the allocation lands, so
  // an allocation already on its way takes the last free beat.
  logic                    room_one;
  logic                    room_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_one  <= 1'b1;
      room_two  <= 1'b1;
      rob_empty <= 1'b1;
      rob_full  <= 1'b0;
    end else begin
      room_one  <= free_count_next != '0;
      room_two  <= free_count_next > (ROB_INDEX_W+1)'(1);
      rob_empty <= free_count_next == (ROB_INDEX_W+1)'(ROB_BEATS);
      rob_full  <= free_count_next == '0;
    end
  end

  assign rob_room = alloc_valid ? room_two : room_one;

  logic [PORTS-1:0]        arrive_inserted;
  logic [PORTS-1:0]        arrive_duplicate;
  logic [PORTS-1:0]        arrive_rejected;

  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      arrive_inserted[n]  = arrive_valid[n] && arrive_load[2*n +: 2] == LOAD_INSERTED;
      arrive_duplicate[n] = arrive_valid[n] && arrive_load[2*n +: 2] == LOAD_DUPLICATE;
      arrive_rejected[n]  = arrive_valid[n] && arrive_load[2*n +: 2] == LOAD_REJECTED;
    end
  end

  // counted in two steps, six groups of four ports first
  logic [2:0]              inserted_part  [PORTS/4];
  logic [2:0]              duplicate_part [PORTS/4];
  logic [2:0]              rejected_part  [PORTS/4];

  always_ff @(posedge clk) begin
    for (int g = 0; g < PORTS / 4; g++) begin
      inserted_part[g]  <= 3'(arrive_inserted[4*g]) + 3'(arrive_inserted[4*g+1])
                         + 3'(arrive_inserted[4*g+2]) + 3'(arrive_inserted[4*g+3]);
      duplicate_part[g] <= 3'(arrive_duplicate[4*g]) + 3'(arrive_duplicate[4*g+1])
                         + 3'(arrive_duplicate[4*g+2]) + 3'(arrive_duplicate[4*g+3]);
      rejected_part[g]  <= 3'(arrive_rejected[4*g]) + 3'(arrive_rejected[4*g+1])
                         + 3'(arrive_rejected[4*g+2]) + 3'(arrive_rejected[4*g+3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_inserted  <= '0;
      load_duplicate <= '0;
      load_rejected  <= '0;
    end else begin
      load_inserted  <= sum_parts(inserted_part);
      load_duplicate <= sum_parts(duplicate_part);
      load_rejected  <= sum_parts(rejected_part);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [ROB_INDEX_W-1:0]  taken_span;
  logic [ROB_INDEX_W-1:0]  target_age;
  logic [ROB_INDEX_W-1:0]  apply_position;
  logic                    row_target_ready;
  logic [PORTS-1:0]        port_target_ready;

  always_comb begin
    apply_position = '0;
    for (int b = 0; b < ROB_BEATS; b++) begin
      apply_position = apply_position | (apply_hot[b] ? ROB_INDEX_W'(b) : '0);
    end
    taken_span      = take_position - head_position;
    target_age       = apply_position - head_position;
    row_target_ready = allocated[row_position]
                    && !beat_decoded[row_position]
                    && beat_upper[row_position] == row_taken_beat[BEAT_W-1:ROB_INDEX_W]
                    && !beat_load[row_position];
    for (int n = 0; n < PORTS; n++) begin
      port_target_ready[n] = allocated[port_position[n]]
                          && beat_upper[port_position[n]] == port_beat[n][BEAT_W-1:ROB_INDEX_W]
                          && present[port_position[n]][n/2]
                          && !responded[port_position[n]][n/2];
    end
  end

  allocation_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    !alloc_taken || (alloc_position == tail_position && !allocated[alloc_position]));

  row_ends_once: assert property (@(posedge clk) disable iff (!rst_n)
    !row_taken || beat_load[row_position] || row_target_ready);

  row_after_allocation: assert property (@(posedge clk) disable iff (!rst_n)
    !row_valid || allocated[row_beat[ROB_INDEX_W-1:0]]);

  free_of_allocated: assert property (@(posedge clk) disable iff (!rst_n)
    !free_head || allocated[head_position]);

  no_cancel_after_select: assert property (@(posedge clk) disable iff (!rst_n)
    !apply_valid || !allocated[apply_position] || target_age >= taken_span);

  single_response_to_allocated: assert property (@(posedge clk) disable iff (!rst_n)
    (resp_valid & ~port_target_ready) == '0);

  for (genvar l = 0; l < LANES; l++) begin : g_column_check
    distinct_port_entries: assert property (@(posedge clk) disable iff (!rst_n)
      !(resp_valid[2*l] && resp_valid[2*l+1]) || port_position[2*l] != port_position[2*l+1]);
  end

endmodule
