// ============================================================================
// mklu_resolver.sv : row completion, value read and position plan
// ============================================================================

module mklu_resolver
  import mklu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // reorder buffer summary
  input  logic [ROB_BEATS-1:0]              beat_ready,
  input  logic [ROB_BEATS-1:0]              beat_ready_now,
  input  logic [ROB_BEATS-1:0]              beat_partial,
  input  logic [ROB_BEATS-1:0]              beat_empty_last,
  input  logic [ROB_INDEX_W-1:0]            head_position,
  input  logic                              rob_full,
  output logic                              free_head,

  // select read
  output logic [ROB_INDEX_W-1:0]            take_position,
  output logic [PARTS*ROB_INDEX_W-1:0]      read_position,
  output logic [ROB_BEATS-1:0]              take_hot,
  input  logic [BEAT_W-1:0]                 select_beat,
  input  logic [LANES-1:0]                  select_present,
  input  logic [ROW_COUNT_W-1:0]            select_lead_count,
  input  logic                              select_tlast,
  input  logic                              select_first,
  input  logic                              select_load,

  // lane columns read at the take position and the beat after it, read k
  // of lane g at index k*LANES+g, one edge after take_position
  input  logic [ROB_READS*LANES-1:0]        read_winner,
  input  logic [ROB_READS*LANES*ROW_COUNT_W-1:0] read_count,

  // value and slot read, data four edges after the address register
  output logic                              val_rd_valid,
  output logic [BEAT_W-1:0]                 val_rd_addr,
  input  logic [LANES*VALUE_W-1:0]          val_rd_data,
  input  logic [LANES*SLOT_W-1:0]           val_rd_slot,

  // result stream
  output logic [POSITIONS*POSITION_W-1:0]   m_res_tdata,
  output logic                              m_res_tlast,
  output logic                              m_res_tvalid,
  input  logic                              m_res_tready,

  // counts and status
  output logic [3:0]                        pairs_emitted,
  output logic [3:0]                        rows_emitted,
  output logic                              resolver_idle
);

  // Entry 0 of a plan is the pair held back from the beat before, entries
  // 1 to 12 are the lanes.
  localparam int ENTRIES  = LANES + 1;
  localparam int OFFSET_W = 8;
  localparam int SIZE_W   = 5;
  localparam int LOCAL_W  = 7;
  localparam int GROUPS   = 4;

  logic                     kill;
  logic [ROB_INDEX_W-1:0]   plan3_position;
  logic                     packer_ready;
  logic                     packer_room;
  logic                     packer_busy;
  logic [2:0]               packer_state;

  // ==========================================================================
  // Select
  // ==========================================================================

  // The summary tells which beats can be taken whole and which in part.
  // The read of the beat at the take position is registered every cycle
  // and qualified by select_valid.
  logic                     select_valid;
  logic                     read_fresh;
  logic [ROB_INDEX_W-1:0]   next_position;
  logic                     take_ready;
  logic                     take_ready_now;
  logic                     take_partial;
  logic                     select_go;

  logic [ROB_BEATS-1:0]     next_hot;
  logic [ROB_BEATS-1:0]     kill_hot;

  always_comb begin
    next_position = take_position + 1'b1;
    next_hot      = {take_hot[ROB_BEATS-2:0], take_hot[ROB_BEATS-1]};
    take_ready_now = (beat_ready_now & take_hot) != '0;
    take_ready     = (beat_ready & take_hot) != '0 || take_ready_now;
    take_partial = (beat_partial & take_hot) != '0 && rob_full;
    select_go     = (take_ready || take_partial) && !kill && packer_room && read_fresh;
    for (int b = 0; b < ROB_BEATS; b++) begin
      kill_hot[b] = plan3_position == ROB_INDEX_W'(b);
    end
  end

  // Each partition reads its reorder columns at a copy of the take position
  // of its own, so each copy can stand near its partition's pins.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (!rst_n) begin
        read_position[p*ROB_INDEX_W +: ROB_INDEX_W] <= '0;
      end else if (kill) begin
        read_position[p*ROB_INDEX_W +: ROB_INDEX_W] <= plan3_position;
      end else if (select_go) begin
        read_position[p*ROB_INDEX_W +: ROB_INDEX_W] <= next_position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid   <= 1'b0;
      take_position <= '0;
      take_hot      <= ROB_BEATS'(1);
      val_rd_valid   <= 1'b0;
    end else if (kill) begin
      select_valid   <= 1'b0;
      take_position <= plan3_position;
      take_hot      <= kill_hot;
      val_rd_valid   <= 1'b0;
    end else begin
      select_valid   <= select_go;
      val_rd_valid   <= select_go && !select_load;
      if (select_go) begin
        take_position <= next_position;
        take_hot      <= next_hot;
      end
    end
  end

  // The lane columns are read one edge behind the take position, for it
  // and the beat after it. Their registers feed the select registers
  // straight, so the read reflects the columns as of the same edge as the
  // completion flags. The read that matches the take position is picked by
  // whether a beat was taken since. After a kill the read of the old
  // position is stale for a cycle, and no beat is taken.
  logic                     moved;
  logic                     stale;
  logic [LANES-1:0]         winner_now;
  logic [ROW_COUNT_W-1:0]   count_now     [LANES];
  logic [LANES-1:0]         ends_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= 1'b0;
      stale <= 1'b1;
    end else begin
      moved <= select_go;
      stale <= kill;
    end
  end

  assign read_fresh = !stale;

  always_comb begin
    winner_now = read_winner[int'(moved)*LANES +: LANES];
    for (int l = 0; l < LANES; l++) begin
      count_now[l] = read_count[(int'(moved)*LANES + l)*ROW_COUNT_W +: ROW_COUNT_W];
      ends_now[l]  = count_now[l] != '0;
    end
  end

  logic [ROB_INDEX_W-1:0]   select_position;
  logic                     select_partial;
  logic                     select_last;
  logic                     select_is_load;
  logic                     select_is_first;
  logic [LANES-1:0]         select_lanes_present;
  logic [ENTRIES-1:0]       select_winners;
  logic [ROW_COUNT_W-1:0]   select_counts [ENTRIES];
  logic [ENTRIES-1:0]       select_row_ends;

  // A probe may end on a key beat without entries. When such a beat is
  // already next in the buffer, the beat before it takes the tlast, so the
  // last row end and m_res_tlast meet in one result beat.
  always_ff @(posedge clk) begin
    val_rd_addr          <= select_beat;
    select_row_ends      <= select_load ? '0 : {ends_now, select_lead_count != '0};
    select_position      <= take_position;
    select_partial       <= !take_ready && !select_load;
    select_last          <= (select_tlast || ((beat_empty_last & next_hot) != '0 && next_position != head_position))
                         && !select_load;
    select_is_load       <= select_load;
    select_is_first      <= select_first;
    select_lanes_present <= select_present;
    select_winners       <= {winner_now & select_present & {LANES{!select_load}}, 1'b0};
    select_counts[0]     <= select_lead_count;
    for (int l = 0; l < LANES; l++) begin
      select_counts[l+1] <= select_load ? '0 : count_now[l];
    end
  end

  // ==========================================================================
  // Plan stage 1: positions per entry
  // ==========================================================================

  // State carried from beat to beat in select order: a winner held back for
  // its row end, a row still open, and a probe with positions sent but no
  // tlast yet. A kill restores it from the last beat the packer took.
  logic                     hold_state;
  logic                     open_state;
  logic                     owed_state;

  logic [ENTRIES-1:0]       ends;
  logic [ENTRIES:0]         ends_from;
  logic [ENTRIES-1:0]       winner_after;
  logic [ENTRIES-1:0]       end_next;
  logic [ENTRIES:0]         lane_waiting;
  logic [ENTRIES:0]         no_ends_before;
  logic                     lanes_open;
  logic [ENTRIES-1:0]       winner;
  logic [ENTRIES:0]         waiting;
  logic [ENTRIES-1:0]       held;
  logic [ENTRIES-1:0]       emit;
  logic [ENTRIES-1:0]       absorb;
  logic [ENTRIES-1:0]       row_end;
  logic [ENTRIES-1:0]       continued;
  logic [SIZE_W-1:0]        size [ENTRIES];
  logic                     last_flag;
  logic                     partial_flag;
  logic                     open_end;
  logic                     tail;
  logic                     any_position;
  logic                     idle_last;
  logic                     hold_next;
  logic                     open_next;
  logic                     owed_next;

  // terms of the lanes alone
  always_comb begin
    ends = select_row_ends;
    for (int i = 0; i < ENTRIES; i++) begin
      ends_from[i]    = (ends >> i) != '0;
      winner_after[i] = (select_winners >> (i + 1)) != '0;
    end
    ends_from[ENTRIES] = 1'b0;

    // the next event after entry i is a row end
    for (int i = 0; i < ENTRIES; i++) begin
      end_next[i] = 1'b0;
      for (int j = i + 1; j < ENTRIES; j++) begin
        logic run;
        run = ends[j];
        for (int m = i + 1; m <= j; m++) begin
          run = run && !select_winners[m];
        end
        end_next[i] = end_next[i] || run;
      end
    end

    // a lane winner waits for its row end before entry i
    for (int i = 0; i <= ENTRIES; i++) begin
      lane_waiting[i]   = 1'b0;
      no_ends_before[i] = (ends & ((ENTRIES'(1) << i) - ENTRIES'(1))) == '0;
      for (int k = 1; k < i; k++) begin
        logic run;
        run = select_winners[k];
        for (int m = k; m < i; m++) begin
          run = run && !ends[m];
        end
        lane_waiting[i] = lane_waiting[i] || run;
      end
    end

    lanes_open = (select_lanes_present & ~ends_from[ENTRIES-1:1]) != '0 && !select_is_load;
  end

  // terms with the beat before
  always_comb begin
    last_flag    = select_last;
    partial_flag = select_partial;
    winner       = select_winners;
    winner[0]    = hold_state && !select_is_load;
    for (int i = 0; i <= ENTRIES; i++) begin
      waiting[i] = lane_waiting[i] || (i > 0 && winner[0] && no_ends_before[i]);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      logic quiet;
      quiet        = !winner_after[i] && !ends_from[i+1];
      held[i]      = winner[i] && !ends_from[i] && !winner_after[i] && !last_flag && !partial_flag;
      emit[i]      = winner[i] && !held[i];
      absorb[i]    = ends[i] && (winner[i] || waiting[i]);
      row_end[i]   = emit[i] && (ends[i] || end_next[i] || (quiet && last_flag));
      continued[i] = emit[i] && partial_flag && !ends_from[i];
      size[i]      = SIZE_W'(emit[i]) + SIZE_W'(select_counts[i]) - SIZE_W'(absorb[i]);
    end

    // close of the probe
    open_end     = ((open_state || winner[0]) && !ends_from[0]) || lanes_open;
    tail         = last_flag && open_end && !waiting[ENTRIES];
    any_position = emit != '0 || ends != '0 || tail;
    idle_last    = last_flag && !any_position && owed_state;
    hold_next    = !last_flag && !partial_flag && waiting[ENTRIES];
    open_next    = !last_flag && open_end;
    owed_next    = !last_flag && (owed_state || any_position);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_state <= 1'b0;
      open_state <= 1'b0;
      owed_state <= 1'b0;
    end else if (kill) begin
      hold_state <= packer_state[0];
      open_state <= packer_state[1];
      owed_state <= packer_state[2];
    end else if (select_valid && !select_is_load) begin
      hold_state <= hold_next;
      open_state <= open_next;
      owed_state <= owed_next;
    end
  end

  logic                     plan1_valid;
  logic [ROB_INDEX_W-1:0]   plan1_position;
  logic [ENTRIES-1:0]       plan1_emit;
  logic [ENTRIES-1:0]       plan1_row_end;
  logic [ENTRIES-1:0]       plan1_continued;
  logic [ENTRIES-1:0]       plan1_held;
  logic [SIZE_W-1:0]        plan1_size [ENTRIES];
  logic                     plan1_tail;
  logic                     plan1_last;
  logic                     plan1_any;
  logic                     plan1_idle;
  logic [2:0]               plan1_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan1_valid <= 1'b0;
    end else begin
      plan1_valid <= select_valid && !kill;
    end
  end

  always_ff @(posedge clk) begin
    plan1_position  <= select_position;
    plan1_emit      <= emit;
    plan1_row_end   <= row_end;
    plan1_continued <= continued;
    plan1_held      <= held;
    plan1_tail      <= tail;
    plan1_last      <= last_flag;
    plan1_any       <= any_position;
    plan1_idle      <= idle_last;
    for (int i = 0; i < ENTRIES; i++) begin
      plan1_size[i] <= size[i];
    end
    if (select_is_load) begin
      plan1_state <= {owed_state, open_state, hold_state};
    end else begin
      plan1_state <= {owed_next, open_next, hold_next};
    end
  end

  // ==========================================================================
  // Plan stage 2: sums within groups of four entries
  // ==========================================================================

  logic [LOCAL_W-1:0]       local_sum [ENTRIES];
  logic [LOCAL_W-1:0]       group_sum [GROUPS];
  logic [LOCAL_W-1:0]       last_group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [LOCAL_W-1:0] size0;
      logic [LOCAL_W-1:0] size1;
      logic [LOCAL_W-1:0] size2;
      logic [LOCAL_W-1:0] size3;
      size0 = LOCAL_W'(plan1_size[4*g]);
      size1 = (4*g + 1 < ENTRIES) ? LOCAL_W'(plan1_size[(4*g + 1) % ENTRIES]) : '0;
      size2 = (4*g + 2 < ENTRIES) ? LOCAL_W'(plan1_size[(4*g + 2) % ENTRIES]) : '0;
      size3 = (4*g + 3 < ENTRIES) ? LOCAL_W'(plan1_size[(4*g + 3) % ENTRIES]) : '0;
      local_sum[4*g] = '0;
      if (4*g + 1 < ENTRIES) begin
        local_sum[(4*g + 1) % ENTRIES] = size0;
      end
      if (4*g + 2 < ENTRIES) begin
        local_sum[(4*g + 2) % ENTRIES] = size0 + size1;
      end
      if (4*g + 3 < ENTRIES) begin
        local_sum[(4*g + 3) % ENTRIES] = size0 + size1 + size2;
      end
      group_sum[g] = (size0 + size1) + (size2 + size3);
    end

    // entry 12 alone forms the last group, which takes the tail and the
    // step from count to final index
    last_group = LOCAL_W'(plan1_size[ENTRIES-1]) + LOCAL_W'(plan1_tail) - 1'b1;
  end

  logic                     plan2_valid;
  logic [ROB_INDEX_W-1:0]   plan2_position;
  logic [ENTRIES-1:0]       plan2_emit;
  logic [ENTRIES-1:0]       plan2_row_end;
  logic [ENTRIES-1:0]       plan2_continued;
  logic [ENTRIES-1:0]       plan2_held;
  logic [LOCAL_W-1:0]       plan2_local [ENTRIES];
  logic [LOCAL_W-1:0]       plan2_group [GROUPS];
  logic [LOCAL_W-1:0]       plan2_last_group;
  logic                     plan2_last;
  logic                     plan2_any;
  logic                     plan2_idle;
  logic [2:0]               plan2_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan2_valid <= 1'b0;
    end else begin
      plan2_valid <= plan1_valid && !kill;
    end
  end

  always_ff @(posedge clk) begin
    plan2_position  <= plan1_position;
    plan2_emit      <= plan1_emit;
    plan2_row_end   <= plan1_row_end;
    plan2_continued <= plan1_continued;
    plan2_held      <= plan1_held;
    plan2_last      <= plan1_last;
    plan2_any       <= plan1_any;
    plan2_idle      <= plan1_idle;
    plan2_state     <= plan1_state;
    for (int i = 0; i < ENTRIES; i++) begin
      plan2_local[i] <= local_sum[i];
    end
    for (int g = 0; g < GROUPS; g++) begin
      plan2_group[g] <= group_sum[g];
    end
    plan2_last_group <= last_group;
  end

  // ==========================================================================
  // Plan stage 3: offsets, total and result beat count
  // ==========================================================================

  logic [OFFSET_W-1:0]      offset [ENTRIES];
  logic [OFFSET_W-1:0]      final_index;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      case (i / 4)
        0: offset[i] = OFFSET_W'(plan2_local[i]);
        1: offset[i] = OFFSET_W'(plan2_group[0]) + OFFSET_W'(plan2_local[i]);
        2: offset[i] = OFFSET_W'(plan2_group[0]) + OFFSET_W'(plan2_group[1]) + OFFSET_W'(plan2_local[i]);
        default: offset[i] = OFFSET_W'(plan2_group[0]) + OFFSET_W'(plan2_group[1])
                           + OFFSET_W'(plan2_group[2]) + OFFSET_W'(plan2_local[i]);
      endcase
    end
    final_index = OFFSET_W'(plan2_group[0]) + OFFSET_W'(plan2_group[1])
                + OFFSET_W'(plan2_group[2]) + {{(OFFSET_W-LOCAL_W){plan2_last_group[LOCAL_W-1]}}, plan2_last_group};
  end

  logic                     plan3_valid;
  logic [ENTRIES-1:0]       plan3_emit;
  logic [ENTRIES-1:0]       plan3_row_end;
  logic [ENTRIES-1:0]       plan3_continued;
  logic [ENTRIES-1:0]       plan3_held;
  logic [ENTRIES*OFFSET_W-1:0] plan3_offset;
  logic [OFFSET_W-1:0]      plan3_final;
  logic                     plan3_any;
  logic                     plan3_idle;
  logic                     plan3_last;
  logic [2:0]               plan3_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan3_valid <= 1'b0;
    end else begin
      plan3_valid <= plan2_valid && !kill;
    end
  end

  always_ff @(posedge clk) begin
    plan3_position  <= plan2_position;
    plan3_emit      <= plan2_emit;
    plan3_row_end   <= plan2_row_end;
    plan3_continued <= plan2_continued;
    plan3_held      <= plan2_held;
    plan3_final     <= final_index;
    plan3_any       <= plan2_any;
    plan3_idle      <= plan2_idle;
    plan3_last      <= plan2_last;
    plan3_state     <= plan2_state;
    for (int i = 0; i < ENTRIES; i++) begin
      plan3_offset[i*OFFSET_W +: OFFSET_W] <= offset[i];
    end
  end

  // ==========================================================================
  // Packer hand-over
  // ==========================================================================

  // The values and slots of a beat arrive four edges after its select and
  // cannot wait. When the packer is still busy the beat and every younger
  // one in flight are dropped and selected again.
  logic                     accept;

  assign accept        = plan3_valid && packer_ready;
  assign kill          = plan3_valid && !packer_ready;

  mklu_result_packer u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (accept),
    .beat_emit       (plan3_emit),
    .beat_row_end    (plan3_row_end),
    .beat_continued  (plan3_continued),
    .beat_held       (plan3_held),
    .beat_offset     (plan3_offset),
    .beat_final      (plan3_final),
    .beat_any        (plan3_any),
    .beat_idle       (plan3_idle),
    .beat_last       (plan3_last),
    .beat_state      (plan3_state),
    .beat_value      (val_rd_data),
    .beat_slot       (val_rd_slot),
    .ready           (packer_ready),
    .room            (packer_room),
    .busy            (packer_busy),
    .state           (packer_state),
    .done            (free_head),
    .m_res_tdata     (m_res_tdata),
    .m_res_tlast     (m_res_tlast),
    .m_res_tvalid    (m_res_tvalid),
    .m_res_tready    (m_res_tready),
    .pairs_emitted   (pairs_emitted),
    .rows_emitted    (rows_emitted)
  );

  assign resolver_idle = !select_valid && !plan1_valid && !plan2_valid && !plan3_valid && !packer_busy;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks wait for a first reset, since a gate-level partition or a
  // random start state gives unrelated power-up values before it. Only the
  // checks read this register, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  probe_starts_closed: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(select_valid && select_is_first && !select_is_load) || !(hold_state || open_state || owed_state));

  no_partial_at_last: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(select_valid && select_partial && select_last));

endmodule
