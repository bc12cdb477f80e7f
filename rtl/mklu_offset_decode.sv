// ============================================================================
// mklu_offset_decode.sv : offset queue, row ends and row tags
// ============================================================================

module mklu_offset_decode
  import mklu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          load_mode,
  input  logic                          off_stop,

  // offset stream
  input  logic [255:0]                  s_off_tdata,
  input  logic [31:0]                   s_off_tkeep,
  input  logic                          s_off_tlast,
  input  logic                          s_off_tvalid,
  output logic                          s_off_tready,

  // head of the key buffer
  input  logic                          head_valid,
  input  logic [3:0]                    head_count,
  input  logic [LANES-1:0]              head_present,
  input  logic                          head_last,
  input  logic                          head_first,
  output logic                          head_complete,
  input  logic                          beat_release,
  input  logic [BEAT_W-1:0]             released_beat,

  // row tags to the lanes and row ends to the reorder buffer, at E2
  output logic [LANES*ROW_TAG_W-1:0]    lane_in_row_tag,
  output logic                          row_valid,
  output logic [BEAT_W-1:0]             row_beat,
  output logic [LANES*ROW_COUNT_W-1:0]  row_end_count,
  output logic [ROW_COUNT_W-1:0]        row_lead_count,
  output logic                          off_error,
  output logic                          decode_busy
);

  localparam int OFFSETS  = 8;
  localparam int OFFSET_W = 32;
  localparam int SLOTS    = 2;
  localparam int QUEUE    = SLOTS * OFFSETS;
  localparam int LEVELS   = LANES + 1;
  localparam int REACH    = LEVELS + LANES;
  localparam int NEAR_W   = 5;
  localparam int SUM_W    = 5;

  // ==========================================================================
  // Level codes
  // ==========================================================================

  // Bit k of a level code is set when an offset lies more than k entries
  // past the base of the head beat. Codes of consumed offsets never reach
  // bit LANES, so the saturation at 13 loses nothing.
  function automatic logic [LEVELS-1:0] offset_code(input logic [OFFSET_W-1:0] offset);
    logic [LEVELS-1:0] code;
    for (int k = 0; k < LEVELS; k++) begin
      code[k] = offset > OFFSET_W'(k);
    end
    return code;
  endfunction

  function automatic logic [3:0] count_ones(input logic [LANES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < LANES; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // ==========================================================================
  // Offset queue
  // ==========================================================================

  logic [OFFSET_W-1:0] slot_offset [SLOTS][OFFSETS];
  logic [LEVELS-1:0]   slot_level  [SLOTS][OFFSETS];
  logic [OFFSETS-1:0]  slot_live   [SLOTS];
  logic [SLOTS-1:0]    slot_used;
  logic [SLOTS-1:0]    slot_fresh;
  logic [SLOTS-1:0]    slot_last;
  logic                head_slot;
  logic                queue_ready;
  logic                offsets_done;
  logic [OFFSET_W-1:0] base;
  logic [OFFSET_W:0]   base_far;
  logic [LANES-1:0]    floor_code;

  logic                write_slot;
  logic                off_accept;
  logic [OFFSETS-1:0]  off_keep;

  assign s_off_tready = queue_ready & ~off_stop;
  assign off_accept   = s_off_tvalid & s_off_tready;
  assign write_slot   = slot_used[head_slot] ? ~head_slot : head_slot;

  always_comb begin
    for (int o = 0; o < OFFSETS; o++) begin
      off_keep[o] = s_off_tkeep[4*o];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_used[s] && (write_slot == 1'(s))) begin
        for (int o = 0; o < OFFSETS; o++) begin
          slot_offset[s][o] <= s_off_tdata[OFFSET_W*o +: OFFSET_W];
        end
        slot_last[s] <= s_off_tlast;
      end
    end
  end

  // ==========================================================================
  // Queue in age order
  // ==========================================================================

  logic [LANES:0]      count_hot;
  logic [LANES-1:0]    below_count;
  logic [LEVELS-1:0]   level [QUEUE];
  logic [QUEUE-1:0]    live;
  logic [QUEUE-1:0]    past;
  logic                current_0;
  logic                current_1;
  logic                past_0;
  logic                past_1;
  logic                any_past;
  logic                closed;
  logic                preconsume;
  logic                probe_pass;
  logic                any_pass;

  always_comb begin
    for (int k = 0; k <= LANES; k++) begin
      count_hot[k] = (head_count == 4'(k));
    end
    for (int k = 0; k < LANES; k++) begin
      below_count[k] = (4'(k) < head_count);
    end
  end

  // A beat that arrived at the last edge holds codes against base 0, which
  // only the first beat of a probe may use.
  assign current_0 = slot_used[head_slot] & (head_first | ~slot_fresh[head_slot]) & ~offsets_done & ~load_mode;
  assign current_1 = current_0 & slot_used[~head_slot] & (head_first | ~slot_fresh[~head_slot]) & ~slot_last[head_slot];

  always_comb begin
    for (int o = 0; o < OFFSETS; o++) begin
      level[o]           = slot_level[head_slot][o];
      level[OFFSETS + o] = slot_level[~head_slot][o];
      live[o]            = current_0 & slot_live[head_slot][o];
      live[OFFSETS + o]  = current_1 & slot_live[~head_slot][o];
    end
    for (int j = 0; j < QUEUE; j++) begin
      past[j] = live[j] & |(level[j] & count_hot);
    end
  end

  assign past_0   = |past[OFFSETS-1:0];
  assign past_1   = |past[QUEUE-1:OFFSETS];
  assign any_past = past_0 | past_1;
  assign closed   = offsets_done | (current_0 & slot_last[head_slot]) | (current_1 & slot_last[~head_slot]);

  // rows of the head beat are known
  assign head_complete = load_mode | closed | (~head_last & any_past);

  // A beat that needs more offsets than the queue holds takes them in
  // passes before it moves on.
  assign preconsume = head_valid & ~head_complete & (|live);
  assign probe_pass = preconsume | (beat_release & ~load_mode);
  assign any_pass   = preconsume | beat_release;

  // ==========================================================================
  // Consumption
  // ==========================================================================

  logic [LEVELS-1:0]   running    [QUEUE];
  logic [QUEUE-1:0]    consumed;
  logic [QUEUE-1:0]    decreasing;
  logic [QUEUE-1:0]    lead;
  logic [LANES-1:0]    ends_at    [QUEUE];

  // Clamping to the predecessor is a running OR of the level codes. An
  // offset ends a row at position k when its clamped code stops at bit k.
  always_comb begin
    logic [LEVELS-1:0] seen;
    logic [LANES:0]    ends;
    seen = {1'b0, floor_code};
    for (int j = 0; j < QUEUE; j++) begin
      if (live[j]) begin
        seen = seen | level[j];
      end
      running[j]    = seen;
      consumed[j]   = probe_pass & live[j] & (head_last | ~|(seen & count_hot));
      decreasing[j] = live[j] & |(seen & ~level[j]);
      ends          = {1'b0, seen[LANES-1:0] & below_count};
      lead[j]       = consumed[j] & ~ends[0];
      ends_at[j]    = {LANES{consumed[j]}} & ends[LANES-1:0] & ~ends[LANES:1];
    end
  end

  logic                all_taken;
  logic                taken_0;
  logic                taken_1;
  logic                done_0;
  logic                done_1;
  logic [SLOTS-1:0]    popped;
  logic [SLOTS-1:0]    used_next;
  logic                advance;
  logic                probe_end;

  assign all_taken = probe_pass & (preconsume | head_last | ~any_past);
  assign taken_0   = current_0 & (all_taken | (probe_pass & ~past_0));
  assign taken_1   = current_1 & all_taken;
  assign done_0    = slot_used[head_slot] & (taken_0 | (~|slot_live[head_slot] & ~slot_last[head_slot]));
  assign done_1    = done_0 & slot_used[~head_slot] & (taken_1 | (~|slot_live[~head_slot] & ~slot_last[~head_slot]));
  assign advance   = beat_release & ~load_mode & ~head_last;
  assign probe_end = beat_release & ~load_mode & head_last;

  always_comb begin
    popped             = '0;
    popped[head_slot]  = done_0;
    popped[~head_slot] = done_1;
    for (int s = 0; s < SLOTS; s++) begin
      used_next[s] = (slot_used[s] & ~popped[s]) | (off_accept & (write_slot == 1'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used    <= '0;
      slot_fresh   <= '0;
      head_slot    <= 1'b0;
      queue_ready  <= 1'b0;
      offsets_done <= 1'b0;
      base         <= '0;
      base_far     <= (OFFSET_W+1)'(32);
      floor_code   <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_live[s] <= '0;
      end
    end else begin
      slot_used   <= used_next;
      queue_ready <= ~&used_next;
      head_slot   <= head_slot ^ (done_0 & ~done_1);
      for (int s = 0; s < SLOTS; s++) begin
        slot_fresh[s] <= off_accept & (write_slot == 1'(s));
        if (off_accept && (write_slot == 1'(s))) begin
          slot_live[s] <= off_keep;
        end else begin
          for (int o = 0; o < OFFSETS; o++) begin
            slot_live[s][o] <= slot_live[s][o] & ~consumed[OFFSETS*(s ^ int'(head_slot)) + o];
          end
        end
      end

      if (probe_end) begin
        offsets_done <= 1'b0;
      end else if ((done_0 && current_0 && slot_last[head_slot]) || (done_1 && current_1 && slot_last[~head_slot])) begin
        offsets_done <= 1'b1;
      end

      if (probe_end) begin
        base     <= '0;
        base_far <= (OFFSET_W+1)'(32);
      end else if (advance) begin
        base     <= base + OFFSET_W'(head_count);
        base_far <= {1'b0, base} + (OFFSET_W+1)'(head_count) + (OFFSET_W+1)'(32);
      end

      if (beat_release) begin
        floor_code <= '0;
      end else if (preconsume) begin
        floor_code <= running[QUEUE-1][LANES-1:0] & below_count;
      end
    end
  end

  // Level codes are kept against the base of the next cycle. The wide
  // compare only tells below base or beyond 31 entries; the low five bits
  // of the distance come from a short subtract. The code against the end of
  // the head beat is the code against its base shifted by its entry count.
  logic [REACH-1:0]    reach [SLOTS][OFFSETS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int o = 0; o < OFFSETS; o++) begin
        logic              below;
        logic              far;
        logic [NEAR_W-1:0] near;
        below = slot_offset[s][o] < base;
        far   = {1'b0, slot_offset[s][o]} >= base_far;
        near  = slot_offset[s][o][NEAR_W-1:0] - base[NEAR_W-1:0];
        for (int k = 0; k < REACH; k++) begin
          reach[s][o][k] = ~below & (far | (near > NEAR_W'(k)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int o = 0; o < OFFSETS; o++) begin
        if (off_accept && (write_slot == 1'(s))) begin
          slot_level[s][o] <= offset_code(s_off_tdata[OFFSET_W*o +: OFFSET_W]);
        end else if (probe_end) begin
          slot_level[s][o] <= offset_code(slot_offset[s][o]);
        end else if (advance) begin
          slot_level[s][o] <= LEVELS'(reach[s][o] >> head_count);
        end else begin
          slot_level[s][o] <= reach[s][o][LEVELS-1:0];
        end
      end
    end
  end

  // ==========================================================================
  // Pass register (E0)
  // ==========================================================================

  logic [3:0]          head_position [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head_position[i] = count_ones(head_present & ((LANES'(1) << i) - LANES'(1)));
    end
  end

  logic                pass_valid;
  logic                pass_release;
  logic                pass_last;
  logic                pass_first;
  logic [3:0]          pass_count;
  logic [LANES-1:0]    pass_present;
  logic [3:0]          pass_position [LANES];
  logic [QUEUE-1:0]    pass_lead;
  logic [QUEUE-1:0]    pass_decreasing;
  logic                pass_over;
  logic [LANES-1:0]    pass_ends_at  [QUEUE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid   <= 1'b0;
      pass_release <= 1'b0;
    end else begin
      pass_valid   <= any_pass;
      pass_release <= beat_release;
    end
  end

  always_ff @(posedge clk) begin
    pass_last       <= head_last & ~load_mode;
    pass_first      <= head_first;
    pass_count      <= head_count;
    pass_present    <= head_present;
    pass_lead       <= lead;
    pass_decreasing <= decreasing;
    pass_over       <= probe_pass & head_last & any_past;
    for (int i = 0; i < LANES; i++) begin
      pass_position[i] <= head_position[i];
    end
    for (int j = 0; j < QUEUE; j++) begin
      pass_ends_at[j] <= ends_at[j];
    end
  end

  // ==========================================================================
  // Stage 1 (E1): rows per entry position
  // ==========================================================================

  logic [SUM_W-1:0]    position_rows [LANES];
  logic [SUM_W-1:0]    lead_rows;
  logic [LANES-1:0]    row_at;
  logic [LANES-1:0]    row_at_all;
  logic [LANES-1:0]    extra_row;
  logic [LANES-1:0]    row_closed;
  logic [3:0]          rows_before   [LANES];
  logic [LANES-1:0]    lane_position [LANES];
  logic                wrong_order;

  always_comb begin
    lead_rows   = '0;
    wrong_order = 1'b0;
    for (int j = 0; j < QUEUE; j++) begin
      lead_rows   = lead_rows + SUM_W'(pass_lead[j]);
      wrong_order = wrong_order | (pass_decreasing[j] & (pass_lead[j] | |pass_ends_at[j]));
    end
    for (int k = 0; k < LANES; k++) begin
      position_rows[k] = '0;
      row_at[k]        = 1'b0;
      for (int j = 0; j < QUEUE; j++) begin
        position_rows[k] = position_rows[k] + SUM_W'(pass_ends_at[j][k]);
        row_at[k]        = row_at[k] | pass_ends_at[j][k];
      end
    end
  end

  logic [LANES-1:0]    partial_row_at;

  // The row after the last offset closes at the last entry of the probe.
  always_comb begin
    row_at_all = row_at | partial_row_at;
    for (int k = 0; k < LANES; k++) begin
      extra_row[k] = pass_release & pass_last & (pass_count == 4'(k + 1)) & ~row_at_all[k];
    end
    row_closed = row_at_all | extra_row;
    for (int k = 0; k < LANES; k++) begin
      rows_before[k]   = count_ones(row_closed & ((LANES'(1) << k) - LANES'(1)));
      lane_position[k] = LANES'(1) << pass_position[k];
    end
  end

  logic                stage1_valid;
  logic                stage1_release;
  logic                stage1_first;
  logic [BEAT_W-1:0]   stage1_beat;
  logic [LANES-1:0]    stage1_present;
  logic [SUM_W-1:0]    stage1_rows   [LANES];
  logic [SUM_W-1:0]    stage1_lead;
  logic [LANES-1:0]    stage1_extra;
  logic [3:0]          stage1_before [LANES];
  logic [LANES-1:0]    stage1_closed;
  logic [LANES-1:0]    stage1_lane_position [LANES];
  logic                stage1_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid   <= 1'b0;
      stage1_release <= 1'b0;
      stage1_error   <= 1'b0;
      partial_row_at <= '0;
    end else begin
      stage1_valid   <= pass_valid;
      stage1_release <= pass_valid & pass_release;
      stage1_error   <= pass_valid & (pass_over | wrong_order);
      if (pass_valid && pass_release) begin
        partial_row_at <= '0;
      end else if (pass_valid) begin
        partial_row_at <= partial_row_at | row_at;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage1_first   <= pass_first;
    stage1_beat    <= released_beat;
    stage1_present <= pass_present;
    stage1_lead    <= lead_rows;
    stage1_extra   <= extra_row;
    stage1_closed  <= row_closed;
    for (int k = 0; k < LANES; k++) begin
      stage1_rows[k]          <= position_rows[k];
      stage1_before[k]        <= rows_before[k];
      stage1_lane_position[k] <= lane_position[k];
    end
  end

  // ==========================================================================
  // Stage 2 (E2): per lane row tag and row end count
  // ==========================================================================

  logic [SUM_W-1:0]       partial_rows [LANES];
  logic [SUM_W-1:0]       partial_lead;
  logic [ROW_TAG_W-1:0]   row_tag;
  logic [SUM_W:0]         sum_rows     [LANES];
  logic [SUM_W:0]         sum_lead;
  logic [ROW_COUNT_W-1:0] final_rows   [LANES];
  logic [ROW_COUNT_W-1:0] final_lead;
  logic                   too_many;

  function automatic logic [SUM_W-1:0] cap_partial(input logic [SUM_W:0] value);
    return (value > (SUM_W+1)'(16)) ? SUM_W'(16) : value[SUM_W-1:0];
  endfunction

  always_comb begin
    too_many = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      sum_rows[k] = (SUM_W+1)'(partial_rows[k]) + (SUM_W+1)'(stage1_rows[k]) + (SUM_W+1)'(stage1_extra[k]);
      if (sum_rows[k] > (SUM_W+1)'(15)) begin
        final_rows[k] = 4'd15;
        too_many      = too_many | stage1_release;
      end else begin
        final_rows[k] = sum_rows[k][ROW_COUNT_W-1:0];
      end
    end
    sum_lead = (SUM_W+1)'(partial_lead) + (SUM_W+1)'(stage1_lead);
    if (!stage1_first) begin
      final_lead = '0;
    end else if (sum_lead > (SUM_W+1)'(15)) begin
      final_lead = 4'd15;
      too_many   = too_many | stage1_release;
    end else begin
      final_lead = sum_lead[ROW_COUNT_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid    <= 1'b0;
      off_error    <= 1'b0;
      row_tag      <= '0;
      partial_lead <= '0;
      for (int k = 0; k < LANES; k++) begin
        partial_rows[k] <= '0;
      end
    end else begin
      row_valid <= stage1_release;
      off_error <= stage1_error | too_many;
      if (stage1_release) begin
        row_tag      <= row_tag + ROW_TAG_W'(count_ones(stage1_closed));
        partial_lead <= '0;
        for (int k = 0; k < LANES; k++) begin
          partial_rows[k] <= '0;
        end
      end else if (stage1_valid) begin
        partial_lead <= cap_partial(sum_lead);
        for (int k = 0; k < LANES; k++) begin
          partial_rows[k] <= cap_partial(sum_rows[k]);
        end
      end
    end
  end

  // lane selects of the position values
  logic [ROW_COUNT_W-1:0] lane_rows   [LANES];
  logic [3:0]             lane_before [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_rows[i]   = '0;
      lane_before[i] = '0;
      for (int k = 0; k < LANES; k++) begin
        lane_rows[i]   = lane_rows[i] | (final_rows[k] & {ROW_COUNT_W{stage1_lane_position[i][k]}});
        lane_before[i] = lane_before[i] | (stage1_before[k] & {4{stage1_lane_position[i][k]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_release) begin
      row_beat       <= stage1_beat;
      row_lead_count <= final_lead;
      for (int i = 0; i < LANES; i++) begin
        row_end_count[ROW_COUNT_W*i +: ROW_COUNT_W] <= stage1_present[i] ? lane_rows[i] : '0;
        lane_in_row_tag[ROW_TAG_W*i +: ROW_TAG_W]   <= row_tag + ROW_TAG_W'(lane_before[i]);
      end
    end
  end

  assign decode_busy = pass_valid | stage1_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(off_accept && (&slot_used)));
      assert (!(preconsume && beat_release));
      assert (!(beat_release && !head_complete));
      assert ((consumed & ~live) == '0);
    end
  end

endmodule
