// ============================================================================
// mklu_scheduler.sv : lane queue mirrors, bank windows and grants
// ============================================================================

module mklu_scheduler
  import mklu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             load_mode,

  // unpack
  input  logic                             lanes_start,
  input  logic [LANES-1:0]                 lanes_present,
  output logic                             lane_room,
  output logic                             sched_empty,

  // partitions
  input  logic [LANES-1:0]                 lane_bank_valid,
  input  logic [LANES*BANK_W-1:0]          lane_bank,
  output logic [LANES-1:0]                 lane_grant_valid,
  output logic [LANES-1:0]                 lane_grant_sel,
  input  logic [BANKS-1:0]                 bank_pop,

  // request crossbar, with lane_grant_valid
  output logic [LANES*BANK_W-1:0]          grant_bank,
  output logic [LANES-1:0]                 grant_port,
  output logic [LANES*WINDOW_SLOT_W-1:0]   grant_slot
);

  // Bank numbers cross the die from the partitions, so they are registered
  // before the sequence assignment, which then has a whole cycle.
  logic [LANES-1:0]        bank_valid_in;
  logic [LANES*BANK_W-1:0] bank_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid_in <= '0;
    end else begin
      bank_valid_in <= lane_bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_in <= lane_bank;
  end


  localparam int DEPTH    = LANE_QUEUE_DEPTH;
  localparam int OFFERS   = 2 * LANES;
  localparam int COUNT_W  = $clog2(DEPTH + 1);
  localparam int RANK_W   = $clog2(LANES + 1);
  localparam int OFFSET_W = $clog2(WINDOW_DEPTH);
  localparam int TREE     = 32;

  // An entry keeps the distance of its bank sequence from the window base of
  // its bank instead of the sequence itself. Eligibility is then a compare
  // with a constant in the grant cycle, and each bank_pop lowers the distance
  // of every waiting entry of that bank by one.
  typedef struct packed {
    logic                     valid;
    logic [BANK_W-1:0]        bank;
    logic [BANK_SEQ_W-1:0]    distance;
    logic [WINDOW_SLOT_W-1:0] slot;
  } entry_t;

  function automatic logic [BANKS-1:0] bank_decode(input logic [BANK_W-1:0] bank);
    logic [BANKS-1:0] hot;
    for (int b = 0; b < BANKS; b++) begin
      hot[b] = (bank == BANK_W'(b));
    end
    return hot;
  endfunction

  // Reduces pairs of (any, many) flags in a balanced tree; returns 1 when at
  // most one bit is set.
  function automatic logic at_most_one(input logic [OFFERS-1:0] bits);
    logic [TREE-1:0] any_set;
    logic [TREE-1:0] many_set;
    any_set  = TREE'(bits);
    many_set = '0;
    for (int width = TREE / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        many_set[i] = many_set[2*i] | many_set[2*i+1] | (any_set[2*i] & any_set[2*i+1]);
        any_set[i]  = any_set[2*i] | any_set[2*i+1];
      end
    end
    return !many_set[0];
  endfunction

  entry_t                   mirror_q      [LANES][DEPTH];
  logic [BANK_SEQ_W-1:0]    pending_q     [BANKS];
  logic [WINDOW_SLOT_W-1:0] slot_base_q   [BANKS];
  logic [BANKS-1:0]         load_block_q;
  logic [COUNT_W-1:0]       used_q        [LANES];

  entry_t                   aged          [LANES][DEPTH+1];
  entry_t                   remaining     [LANES][DEPTH];
  logic [DEPTH-1:0]         push_at       [LANES];
  entry_t                   mirror_d      [LANES][DEPTH];
  entry_t                   incoming      [LANES];
  logic [BANK_W-1:0]        incoming_bank [LANES];
  logic [RANK_W-1:0]        beat_count_d  [BANKS];
  logic [BANK_SEQ_W-1:0]    available     [BANKS];

  entry_t                   offer         [OFFERS];
  logic [OFFERS-1:0]        eligible;
  logic [OFFERS-1:0]        lower         [OFFERS];
  logic [OFFERS-1:0]        lowest;
  logic [OFFERS-1:0]        granted;
  logic [OFFERS-1:0]        kept;
  logic [LANES-1:0]         grant_valid_d;
  logic [LANES-1:0]         grant_sel_d;
  logic [BANK_W-1:0]        grant_bank_d  [LANES];
  logic [LANES-1:0]         grant_port_d;
  logic [WINDOW_SLOT_W-1:0] grant_slot_d  [LANES];
  logic [BANKS-1:0]         load_grant_d;

  logic [COUNT_W-1:0]       used_d        [LANES];
  logic [LANES-1:0]         lane_full_d;
  logic [LANES-1:0]         lane_idle_d;

  // ==========================================================================
  // Window base
  // ==========================================================================

  // A pop seen in this cycle moves the base at the end of it, so the grant
  // in the next cycle already uses the freed window slot.
  always_comb begin
    logic [BANK_SEQ_W-1:0] distance_less;
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < DEPTH; j++) begin
        distance_less = mirror_q[l][j].distance - BANK_SEQ_W'(1);
        aged[l][j]    = mirror_q[l][j];
        if (|(bank_pop & bank_decode(mirror_q[l][j].bank))) begin
          aged[l][j].distance = distance_less;
        end
      end
      aged[l][DEPTH] = '0;
    end
  end

  // ==========================================================================
  // Sequence assignment
  // ==========================================================================

  // The distance of a new entry is the pending count of its bank plus the
  // earlier lanes of the beat with the same bank, written as one sum so that
  // the lane matches fold into it. The sum less one is formed beside it, and
  // a bank_pop of this cycle, which arrives late from the partition, only
  // selects between the two.
  logic [BANKS-1:0]         incoming_hot   [LANES];
  logic [LANES-1:0]         same_bank      [LANES];
  logic [BANK_SEQ_W-1:0]    pending_sel    [LANES];
  logic [WINDOW_SLOT_W-1:0] window_slot    [LANES];
  logic [BANK_SEQ_W-1:0]    distance_kept  [LANES];
  logic [BANK_SEQ_W-1:0]    distance_moved [LANES];
  logic [LANES-1:0]         incoming_pop;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      incoming_bank[i] = bank_in[i*BANK_W +: BANK_W];
      incoming_hot[i]  = bank_decode(incoming_bank[i]) & {BANKS{bank_valid_in[i]}};
    end

    for (int i = 0; i < LANES; i++) begin
      same_bank[i] = '0;
      for (int j = 0; j < i; j++) begin
        same_bank[i][j] = bank_valid_in[j] && incoming_bank[j] == incoming_bank[i];
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      beat_count_d[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        beat_count_d[b] = beat_count_d[b] + RANK_W'(incoming_hot[i][b]);
      end
    end

    for (int i = 0; i < LANES; i++) begin
      pending_sel[i] = '0;
      window_slot[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        pending_sel[i] = pending_sel[i] | (pending_q[b] & {BANK_SEQ_W{incoming_hot[i][b]}});
        window_slot[i] = window_slot[i] | (slot_base_q[b] & {WINDOW_SLOT_W{incoming_hot[i][b]}});
      end
      distance_kept[i]  = pending_sel[i];
      distance_moved[i] = pending_sel[i] - BANK_SEQ_W'(1);
      for (int j = 0; j < i; j++) begin
        distance_kept[i]  = distance_kept[i] + BANK_SEQ_W'(same_bank[i][j]);
        distance_moved[i] = distance_moved[i] + BANK_SEQ_W'(same_bank[i][j]);
        window_slot[i]    = window_slot[i] + WINDOW_SLOT_W'(same_bank[i][j]);
      end
      incoming_pop[i] = |(bank_pop & incoming_hot[i]);
    end

    for (int i = 0; i < LANES; i++) begin
      incoming[i]          = '0;
      incoming[i].valid    = bank_valid_in[i];
      incoming[i].bank     = incoming_bank[i];
      incoming[i].distance = incoming_pop[i] ? distance_moved[i] : distance_kept[i];
      incoming[i].slot     = window_slot[i];
    end
  end

  // Pending requests and the next window slot of each bank, with the counts
  // of the beat in this cycle added at its end.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      available[b] = bank_pop[b] ? pending_q[b] - BANK_SEQ_W'(1) : pending_q[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        pending_q[b]   <= '0;
        slot_base_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        pending_q[b]   <= available[b] + BANK_SEQ_W'(beat_count_d[b]);
        slot_base_q[b] <= slot_base_q[b] + WINDOW_SLOT_W'(beat_count_d[b]);
      end
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================

  // An entry granted at the last edge is still in its mirror, and is
  // removed at the next edge like in the lane queue. The offers are the two
  // oldest entries that remain. The grant is kept in copies for the offers
  // and for each mirror entry, apart from the grant outputs.
  logic [LANES-1:0]         taken_first;
  logic [LANES-1:0]         taken_any;
  logic [DEPTH-1:0]         remove_at     [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (taken_first[l]) begin
        offer[2*l]   = mirror_q[l][1];
        offer[2*l+1] = mirror_q[l][2];
      end else if (taken_any[l]) begin
        offer[2*l]   = mirror_q[l][0];
        offer[2*l+1] = mirror_q[l][2];
      end else begin
        offer[2*l]   = mirror_q[l][0];
        offer[2*l+1] = mirror_q[l][1];
      end
    end
    for (int o = 0; o < OFFERS; o++) begin
      eligible[o] = offer[o].valid
                  && offer[o].distance < BANK_SEQ_W'(WINDOW_DEPTH)
                  && !(|(load_block_q & bank_decode(offer[o].bank)));
    end
  end

  // Offsets in the window are unique per bank, so an offer is taken when at
  // most one eligible offer of its bank (none in load mode) has a lower one.
  // Each pair of offers is compared once. Two eligible offers of one bank
  // never have the same offset, so the reverse order is the complement.
  always_comb begin
    logic same;
    logic below;
    for (int o = 0; o < OFFERS; o++) begin
      lower[o] = '0;
    end
    for (int o = 0; o < OFFERS; o++) begin
      for (int k = o + 1; k < OFFERS; k++) begin
        same        = offer[k].bank == offer[o].bank;
        below       = offer[k].distance[OFFSET_W-1:0] < offer[o].distance[OFFSET_W-1:0];
        lower[o][k] = eligible[k] & same & below;
        lower[k][o] = eligible[o] & same & ~below;
      end
    end
    for (int o = 0; o < OFFERS; o++) begin
      lowest[o]  = !(|lower[o]);
      granted[o] = eligible[o] && (lowest[o] || (!load_mode && at_most_one(lower[o])));
    end
  end

  // one grant per lane, the oldest
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      grant_valid_d[l] = granted[2*l] | granted[2*l+1];
      grant_sel_d[l]   = !granted[2*l];
      kept[2*l]        = granted[2*l];
      kept[2*l+1]      = granted[2*l+1] & !granted[2*l];
      if (granted[2*l]) begin
        grant_bank_d[l] = offer[2*l].bank;
        grant_port_d[l] = !lowest[2*l];
        grant_slot_d[l] = offer[2*l].slot;
      end else begin
        grant_bank_d[l] = offer[2*l+1].bank;
        grant_port_d[l] = !lowest[2*l+1];
        grant_slot_d[l] = offer[2*l+1].slot;
      end
    end
  end

  // In load mode a bank with an eligible offer always grants one, so the
  // spacing is taken from eligibility. A grant that its lane then drops
  // still blocks the bank for a cycle, which keeps the grant out of this path.
  always_comb begin
    load_grant_d = '0;
    for (int o = 0; o < OFFERS; o++) begin
      if (eligible[o]) begin
        load_grant_d = load_grant_d | bank_decode(offer[o].bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_grant_valid <= '0;
      lane_grant_sel   <= '0;
      taken_first      <= '0;
      taken_any        <= '0;
      for (int l = 0; l < LANES; l++) begin
        remove_at[l] <= '0;
      end
      load_block_q     <= '0;
    end else begin
      lane_grant_valid <= grant_valid_d;
      lane_grant_sel   <= grant_sel_d;
      taken_first      <= grant_valid_d & ~grant_sel_d;
      taken_any        <= grant_valid_d;
      for (int l = 0; l < LANES; l++) begin
        remove_at[l] <= {{(DEPTH-1){grant_valid_d[l]}}, grant_valid_d[l] & ~grant_sel_d[l]};
      end
      load_block_q     <= load_mode ? load_grant_d : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      grant_bank[l*BANK_W +: BANK_W]               <= grant_bank_d[l];
      grant_port[l]                                <= grant_port_d[l];
      grant_slot[l*WINDOW_SLOT_W +: WINDOW_SLOT_W] <= grant_slot_d[l];
    end
  end

  // ==========================================================================
  // Mirrors
  // ==========================================================================

  // Removal of the entry granted at the last edge first, then the push
  // behind what remains, as in the lane queue. Where the new entry goes
  // follows from registers alone, so it meets only the last multiplexer.
  always_comb begin
    logic below_valid;
    for (int l = 0; l < LANES; l++) begin
      below_valid = 1'b1;
      for (int j = 0; j < DEPTH; j++) begin
        remaining[l][j] = remove_at[l][j] ? aged[l][j+1] : aged[l][j];
        push_at[l][j]   = below_valid & ~remaining[l][j].valid;
        below_valid     = remaining[l][j].valid;
        mirror_d[l][j]  = push_at[l][j] ? incoming[l] : remaining[l][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        for (int j = 0; j < DEPTH; j++) begin
          mirror_q[l][j] <= '0;
        end
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int j = 0; j < DEPTH; j++) begin
          mirror_q[l][j] <= mirror_d[l][j];
        end
      end
    end
  end

  // ==========================================================================
  // Lane room
  // ==========================================================================

  // A lane entry is counted from its release until the lane removes it, one
  // edge after its grant. This covers the hash stages ahead of the mirror and
  // the lag of the lane behind the mirror.
  //
  // lanes_start comes from the unpack beat register, one cycle after the
  // release was decided. lane_room therefore includes it combinationally, so
  // that the next decision already sees that beat. lanes_start must not
  // depend on lane_room in the same cycle.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      used_d[l] = used_q[l]
                + COUNT_W'(lanes_start & lanes_present[l])
                - COUNT_W'(lane_grant_valid[l]);
      lane_full_d[l] = used_d[l] >= COUNT_W'(DEPTH);
      lane_idle_d[l] = used_d[l] == '0;
    end
  end

  assign lane_room = !(|lane_full_d) && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        used_q[l] <= '0;
      end
      sched_empty <= 1'b1;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        used_q[l] <= used_d[l];
      end
      sched_empty <= &lane_idle_d;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [COUNT_W-1:0] mirror_count [LANES];
  logic [RANK_W-1:0]  bank_grants  [BANKS];
  logic [LANES-1:0]   lane_overflow;
  logic [LANES-1:0]   lane_push_unexpected;
  logic [LANES-1:0]   lane_above_depth;
  logic [BANKS-1:0]   bank_over_granted;
  logic [BANKS-1:0]   pop_below_base;
  logic [2*BANKS-1:0] port_taken;
  logic [2*BANKS-1:0] port_taken_twice;
  logic [LANES-1:0]   lane_kept_twice;
  logic [OFFERS-1:0]  outside_window;
  logic [BANKS-1:0]   bank_granted;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      mirror_count[l] = '0;
      for (int j = 0; j < DEPTH; j++) begin
        mirror_count[l] = mirror_count[l] + COUNT_W'(mirror_q[l][j].valid);
      end
      lane_overflow[l]        = bank_valid_in[l] && !lane_grant_valid[l] && mirror_q[l][DEPTH-1].valid;
      lane_push_unexpected[l] = bank_valid_in[l] && used_q[l] <= mirror_count[l];
      lane_above_depth[l]     = used_q[l] > COUNT_W'(DEPTH);
      lane_kept_twice[l]      = kept[2*l] & kept[2*l+1];
    end
    port_taken       = '0;
    port_taken_twice = '0;
    bank_granted     = '0;
    for (int o = 0; o < OFFERS; o++) begin
      outside_window[o] = kept[o] && offer[o].distance >= BANK_SEQ_W'(WINDOW_DEPTH);
      if (kept[o]) begin
        bank_granted = bank_granted | bank_decode(offer[o].bank);
        for (int s = 0; s < 2 * BANKS; s++) begin
          if (s == 2 * int'(offer[o].bank) + int'(!lowest[o])) begin
            port_taken_twice[s] = port_taken[s];
            port_taken[s]       = 1'b1;
          end
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_grants[b]       = RANK_W'(port_taken[2*b]) + RANK_W'(port_taken[2*b+1]);
      bank_over_granted[b] = load_mode ? bank_grants[b] > RANK_W'(1) : bank_grants[b] > RANK_W'(2);
      pop_below_base[b]    = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        for (int j = 0; j < DEPTH; j++) begin
          if (bank_pop[b] && mirror_q[l][j].valid && mirror_q[l][j].bank == BANK_W'(b)
              && mirror_q[l][j].distance == '0) begin
            pop_below_base[b] = 1'b1;
          end
        end
      end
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

  // no grant outside the window
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    outside_window == '0);

  // at most two grants per bank, one in load mode
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    bank_over_granted == '0);

  // one grant per lane, one lane per bank port
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    lane_kept_twice == '0 && port_taken_twice == '0);

  // load grants to one bank at least two cycles apart
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !load_mode || ($past(bank_granted) & bank_granted) == '0);

  // mirror and lane queue never overflow
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    lane_overflow == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    lane_push_unexpected == '0);

  // no lane counts more entries than its queue holds
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    lane_above_depth == '0);

  // the bank cannot pop past a waiting entry
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    pop_below_base == '0);

endmodule
