// ============================================================================
// mklu_reorder_buffer.sv : beat state, completion summary and cancel routing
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

  // load outcomes from the response ports
  input  logic [2*LANES-1:0]               resp_valid,
  input  logic [2*LANES*2-1:0]             resp_load,
  output logic [4:0]                       load_inserted,
  output logic [4:0]                       load_duplicate,
  output logic [4:0]                       load_rejected,

  // completion from the partitions
  input  logic [PARTS*ROB_BEATS-1:0]       part_complete,

  // cancels from the partitions, which send in turn
  output logic [PARTS-1:0]                 cancel_turn,
  input  logic [PARTS-1:0]                 part_cancel_valid,
  input  logic [PARTS*BEAT_W-1:0]          part_cancel_beat,
  input  logic [PARTS*LANE_W-1:0]          part_cancel_lane,
  input  logic [PARTS*SLOT_W-1:0]          part_cancel_slot,
  input  logic [PARTS-1:0]                 part_cancel_same,
  input  logic [PARTS*LOCAL_LANE_W-1:0]    part_cancel_source,

  // apply channel to every partition, valid for the target partition only
  output logic [PARTS-1:0]                 apply_valid,
  output logic [LOCAL_LANE_W-1:0]          apply_lane,
  output logic [BEAT_W-1:0]                apply_beat,
  output logic [SLOT_W-1:0]                apply_slot,

  // beat summary for the resolver
  output logic [ROB_BEATS-1:0]             beat_ready,
  output logic [ROB_BEATS-1:0]             beat_ready_now,
  output logic [ROB_BEATS-1:0]             beat_partial,
  output logic [ROB_BEATS-1:0]             beat_empty_last,
  output logic [ROB_INDEX_W-1:0]           head_position,
  output logic                             rob_full,
  input  logic                             free_head,

  // select read of the beat state at the take position
  input  logic [ROB_INDEX_W-1:0]           take_position,
  input  logic [ROB_BEATS-1:0]             take_hot,
  output logic [BEAT_W-1:0]                select_beat,
  output logic [LANES-1:0]                 select_present,
  output logic [ROW_COUNT_W-1:0]           select_lead_count,
  output logic                             select_tlast,
  output logic                             select_first,
  output logic                             select_load
);

  localparam int PORTS   = 2 * LANES;
  localparam int UPPER_W = BEAT_W - ROB_INDEX_W;

  function automatic logic [4:0] sum_parts(input logic [2:0] parts [PORTS/4]);
    return ((5'(parts[0]) + 5'(parts[1])) + (5'(parts[2]) + 5'(parts[3]))) + (5'(parts[4]) + 5'(parts[5]));
  endfunction

  // bit b of the result is bit b + distance of the ring
  function automatic logic [ROB_BEATS-1:0] later(input logic [ROB_BEATS-1:0] ring, input int distance);
    return (ring >> distance) | (ring << (ROB_BEATS - distance));
  endfunction

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [ROB_BEATS-1:0]    allocated;
  logic [ROB_BEATS-1:0]    beat_decoded;
  logic [ROB_BEATS-1:0]    beat_tlast;
  logic [ROB_BEATS-1:0]    beat_first;
  logic [ROB_BEATS-1:0]    beat_load;
  logic [ROB_BEATS-1:0]    beat_closes;
  logic [ROB_BEATS-1:0]    beat_open;
  logic [ROB_BEATS-1:0]    beat_empty;
  logic [UPPER_W-1:0]      beat_upper      [ROB_BEATS];
  logic [ROW_COUNT_W-1:0]  beat_lead       [ROB_BEATS];
  logic [LANES-1:0]        present         [ROB_BEATS];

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
  // Beat state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated     <= '0;
      head_position <= '0;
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
        head_hot      <= {head_hot[ROB_BEATS-2:0], head_hot[ROB_BEATS-1]};
      end
      if (alloc_taken) begin
        tail_position <= tail_position + 1'b1;
      end
      free_count <= free_count_next;
    end
  end

  // row facts of the beat that takes its row ends
  logic [LANES-1:0]        row_ends;
  logic [LANES-1:0]        row_ends_from;
  logic                    row_closes;
  logic                    row_open;
  logic                    row_empty;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      row_ends[l] = row_taken_present[l] && row_taken_count[l*ROW_COUNT_W +: ROW_COUNT_W] != '0;
    end
    for (int l = 0; l < LANES; l++) begin
      row_ends_from[l] = (row_ends >> l) != '0;
    end
    row_closes = row_taken_tlast || row_taken_lead != '0 || row_ends != '0;
    row_open   = !row_taken_tlast && (row_taken_present & ~row_ends_from) != '0;
    row_empty  = row_taken_tlast && row_taken_present == '0 && row_taken_lead == '0;
  end

  // Offset decode reports every beat, load beats too. A load beat keeps
  // the flags of its allocation. The report also marks the point from which
  // the partitions' completion flags describe this allocation.
  always_ff @(posedge clk) begin
    for (int b = 0; b < ROB_BEATS; b++) begin
      if (alloc_hot[b]) begin
        beat_upper[b]   <= alloc_taken_beat[BEAT_W-1:ROB_INDEX_W];
        beat_tlast[b]   <= alloc_taken_tlast;
        beat_first[b]   <= alloc_taken_first;
        beat_load[b]    <= alloc_taken_load;
        beat_decoded[b] <= 1'b0;
        beat_closes[b]  <= 1'b1;
        beat_open[b]    <= 1'b0;
        beat_empty[b]   <= 1'b0;
        present[b]      <= alloc_taken_present;
      end
      if (row_hot[b]) begin
        beat_decoded[b] <= 1'b1;
      end
      if (row_hot[b] && !beat_load[b]) begin
        beat_lead[b]    <= row_taken_lead;
        beat_closes[b]  <= row_closes;
        beat_open[b]    <= row_open;
        beat_empty[b]   <= row_empty;
      end
    end
  end

  // ==========================================================================
  // Completion and summary
  // ==========================================================================

  // The partitions' flags are registered where they enter, as they cross
  // the spine.
  logic [ROB_BEATS-1:0]    complete_flags [PARTS];
  logic [ROB_BEATS-1:0]    all_complete;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      complete_flags[p] <= part_complete[p*ROB_BEATS +: ROB_BEATS];
    end
  end

  always_comb begin
    all_complete = '1;
    for (int p = 0; p < PARTS; p++) begin
      all_complete = all_complete & complete_flags[p];
    end
  end

  // A beat can be resolved when it is complete and its last row is closed
  // within it, or every beat up to the one that closes that row is complete.
  // The head beat can be emitted in part when every younger beat is
  // complete and none closes the row. Both are scans around the ring, cut at the head, in the
  // form of a carry lookahead.
  logic [ROB_BEATS-1:0]    complete_now;
  logic [ROB_BEATS-1:0]    is_head;
  logic [ROB_BEATS-1:0]    close_generate  [6];
  logic [ROB_BEATS-1:0]    close_propagate [6];
  logic [ROB_BEATS-1:0]    head_generate   [6];
  logic [ROB_BEATS-1:0]    head_propagate  [6];
  logic [ROB_BEATS-1:0]    closed_after;
  logic [ROB_BEATS-1:0]    open_to_head;

  always_comb begin
    is_head      = head_hot;
    complete_now = allocated & beat_decoded & all_complete;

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
    end else begin
      ready_state   <= complete_now & (~beat_open | closed_after);
      partial_state <= complete_now & beat_open & ~closed_after & open_to_head & is_head;
    end
  end

  // A beat that closes its own last row is ready as soon as it is
  // complete, which the resolver takes from here, one edge ahead of the
  // summary. A beat freed since the summary was taken is masked.
  assign beat_ready_now  = complete_now & ~beat_open;
  assign beat_ready      = ready_state & allocated;
  assign beat_partial    = partial_state & allocated;
  assign beat_empty_last = beat_empty & beat_decoded & allocated;

  // ==========================================================================
  // Cancel routing
  // ==========================================================================

  // One partition sends per cycle, in turn, so the six channels merge by
  // an OR where they enter. A cancel within one beat must come from a
  // later lane than its target. Only here are both global lanes known, so
  // that check is made here and the cancel dropped when it fails.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_turn <= PARTS'(1);
    end else begin
      cancel_turn <= {cancel_turn[PARTS-2:0], cancel_turn[PARTS-1]};
    end
  end

  // Each channel is checked and routed on its own, against the constant
  // lanes of its partition, and the results merge after that.
  logic [PARTS-1:0]        route;
  logic [LOCAL_LANE_W-1:0] merged_lane;
  logic [BEAT_W-1:0]       merged_beat;
  logic [SLOT_W-1:0]       merged_slot;

  always_comb begin
    route       = '0;
    merged_lane = '0;
    merged_beat = '0;
    merged_slot = '0;
    for (int k = 0; k < PARTS; k++) begin
      logic [LANE_W-1:0]       target;
      logic [LANE_W-1:0]       target_part;
      logic [LOCAL_LANE_W-1:0] target_local;
      logic [LOCAL_LANE_W-1:0] source_local;
      logic                    older;
      logic                    keep;
      target       = part_cancel_lane[k*LANE_W +: LANE_W];
      target_part  = target / LANE_W'(LANES_PER_PART);
      target_local = LOCAL_LANE_W'(target % LANE_W'(LANES_PER_PART));
      source_local = part_cancel_source[k*LOCAL_LANE_W +: LOCAL_LANE_W];
      older        = !part_cancel_same[k]
                  || target_part < LANE_W'(k)
                  || (target_part == LANE_W'(k) && target_local < source_local);
      keep         = part_cancel_valid[k] && target < LANE_W'(LANES) && older;
      for (int p = 0; p < PARTS; p++) begin
        route[p] = route[p] || (keep && target_part == LANE_W'(p));
      end
      if (part_cancel_valid[k]) begin
        merged_lane = merged_lane | target_local;
        merged_beat = merged_beat | part_cancel_beat[k*BEAT_W +: BEAT_W];
        merged_slot = merged_slot | part_cancel_slot[k*SLOT_W +: SLOT_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= '0;
    end else begin
      apply_valid <= route;
    end
  end

  always_ff @(posedge clk) begin
    apply_lane <= merged_lane;
    apply_beat <= merged_beat;
    apply_slot <= merged_slot;
  end

  // ==========================================================================
  // Select read
  // ==========================================================================

  always_comb begin
    logic [UPPER_W-1:0]     upper;
    logic [LANES-1:0]       lanes_present;
    logic [ROW_COUNT_W-1:0] lead;
    logic                   tlast;
    logic                   first;
    logic                   load;
    upper         = '0;
    lanes_present = '0;
    lead          = '0;
    tlast         = 1'b0;
    first         = 1'b0;
    load          = 1'b0;
    for (int b = 0; b < ROB_BEATS; b++) begin
      if (take_hot[b]) begin
        upper         = upper | beat_upper[b];
        lanes_present = lanes_present | present[b];
        lead          = lead | beat_lead[b];
        tlast         = tlast | beat_tlast[b];
        first         = first | beat_first[b];
        load          = load | beat_load[b];
      end
    end
    select_beat       = {upper, take_position};
    select_present    = lanes_present;
    select_lead_count = load ? '0 : lead;
    select_tlast      = tlast;
    select_first      = first;
    select_load       = load;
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

  logic [PORTS-1:0]        arrive_valid;
  logic [2*PORTS-1:0]      arrive_load;
  logic [PORTS-1:0]        arrive_inserted;
  logic [PORTS-1:0]        arrive_duplicate;
  logic [PORTS-1:0]        arrive_rejected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
    end else begin
      arrive_valid <= resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_load <= resp_load;
  end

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

  logic                    row_target_ready;

  assign row_target_ready = allocated[row_position]
                         && !beat_decoded[row_position]
                         && beat_upper[row_position] == row_taken_beat[BEAT_W-1:ROB_INDEX_W];

  // The checks wait for a first reset, since a gate-level partition or a
  // random start state gives unrelated power-up values before it. Only the
  // checks read this register, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  allocation_in_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !alloc_taken || (alloc_position == tail_position && !allocated[alloc_position]));

  row_ends_once: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !row_taken || row_target_ready);

  row_after_allocation: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !row_valid || allocated[row_beat[ROB_INDEX_W-1:0]]);

  free_of_allocated: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !free_head || allocated[head_position]);

  one_sender: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (part_cancel_valid & (part_cancel_valid - 1'b1)) == '0);

endmodule
