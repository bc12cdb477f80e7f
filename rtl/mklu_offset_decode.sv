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

  // head beat of the unpack
  input  logic [3:0]                    head_count,
  input  logic [LANES:0]                head_hot,
  input  logic [LANES-1:0]              head_present,
  input  logic                          head_last,
  input  logic                          head_first,
  input  logic                          head_stored,
  input  logic [8:0]                    port_low_hot,
  input  logic [4:0]                    port_high_hot,
  input  logic                          port_last,
  input  logic [LANES:0]                stored_hot,
  input  logic                          stored_last,
  output logic                          port_ok,
  output logic                          stored_complete,
  output logic                          stored_open,
  input  logic                          beat_release,
  input  logic                          release_ready,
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
  localparam int CODE_W   = LEVELS + LANES;
  localparam int NEAR_W   = 7;
  localparam int SUM_W    = 5;
  localparam int COPIES   = 4;
  localparam int GROUP    = OFFSETS / COPIES;
  localparam int LOW_W    = 5;

  // ==========================================================================
  // Level codes
  // ==========================================================================

  // Bit k of a level code is set when an offset lies more than k entries
  // past the base. Slots keep CODE_W bits, so a code can still be moved on
  // by the entry count of a released beat one cycle after its release.
  function automatic logic [CODE_W-1:0] offset_code(input logic [OFFSET_W-1:0] offset);
    logic [CODE_W-1:0] code;
    for (int k = 0; k < CODE_W; k++) begin
      code[k] = offset > OFFSET_W'(k);
    end
    return code;
  endfunction

  // An offset from the port is stored as the code of its low bits and a
  // flag for 32 entries or more, which fills the code where it is read.
  // This keeps the wide OR of the high bits off the slot multiplexers. Every
  // later update writes the whole code and clears the flag.
  function automatic logic [CODE_W-1:0] low_code(input logic [LOW_W-1:0] low);
    logic [CODE_W-1:0] code;
    for (int k = 0; k < CODE_W; k++) begin
      code[k] = low > LOW_W'(k);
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

  // code moved on by a one-hot entry count
  function automatic logic [LEVELS-1:0] shift_code(input logic [CODE_W-1:0] code, input logic [LANES:0] hot);
    logic [LEVELS-1:0] moved;
    moved = '0;
    for (int c = 0; c <= LANES; c++) begin
      moved = moved | (code[c +: LEVELS] & {LEVELS{hot[c]}});
    end
    return moved;
  endfunction

  // ==========================================================================
  // Offset skid
  // ==========================================================================

  // One offset beat waits here while both slots are in use. It joins the
  // queue in the cycle where a slot is dropped, so a key beat finds the
  // offsets of a third offset beat, or of the next probe, without a stall.
  logic                off_ready;
  logic                off_room;
  logic                off_accept;
  logic [OFFSETS-1:0]  off_keep;
  logic                skid_valid;
  logic [OFFSET_W-1:0] skid_offset [OFFSETS];
  logic [OFFSETS-1:0]  skid_keep;
  logic                skid_last;
  logic [CODE_W-1:0]   skid_code [OFFSETS];
  logic [OFFSETS-1:0]  skid_high;
  logic                skid_fresh;

  always_comb begin
    for (int o = 0; o < OFFSETS; o++) begin
      off_keep[o] = s_off_tkeep[4*o];
    end
  end

  // ==========================================================================
  // Offset queue
  // ==========================================================================

  logic [OFFSET_W-1:0] slot_offset [SLOTS][OFFSETS];
  logic [CODE_W-1:0]   slot_code   [SLOTS][OFFSETS];
  logic [OFFSETS-1:0]  slot_high   [SLOTS];
  logic [OFFSETS-1:0]  slot_live   [SLOTS];
  logic [SLOTS-1:0]    slot_used;
  logic [SLOTS-1:0]    slot_fresh;
  logic [SLOTS-1:0]    slot_last;
  logic                head_slot;
  logic                offsets_done;
  logic [OFFSET_W-1:0] base;
  logic [OFFSET_W:0]   base_far;
  logic                base_zero;
  logic [LANES-1:0]    floor_code;

  // A released beat is applied to the queue one cycle later, from these
  // registers. Its entry count then never meets the wide queue update in
  // the cycle where it comes from the key port. The one-hot count and the
  // step flag select the codes of every offset, so they are kept in copies
  // for groups of offsets.
  logic                lag_valid;
  logic [3:0]          lag_count;
  logic [LANES:0]      lag_hot      [SLOTS][COPIES];
  logic [LANES:0]      lag_hot_skid [COPIES];
  logic [COPIES-1:0]   lag_shift    [SLOTS];
  logic [COPIES-1:0]   lag_shift_skid;
  logic                lag_last;
  logic                lag_step;
  logic                lag_end;

  assign lag_step = lag_valid & ~lag_last;
  assign lag_end  = lag_valid & lag_last;

  // ==========================================================================
  // Queue as seen by the head beat
  // ==========================================================================

  logic [SLOTS-1:0]    old_slots;
  logic                view_head;
  logic                skid_slot;
  logic                skid_join;

  // The slots of a probe whose last beat was released at the last edge are
  // dropped at the end of this cycle, and the queue is not used in it. This
  // keeps the drop off the view below, at the cost of one cycle between
  // probes. A head slot that a released beat has used up also stays for one
  // more cycle. Its offsets then have code zero and take no part, and it is
  // popped at the end of that cycle.
  always_comb begin
    old_slots = '0;
    if (lag_end && !offsets_done) begin
      old_slots[head_slot]  = slot_used[head_slot];
      old_slots[~head_slot] = slot_used[~head_slot] & ~slot_last[head_slot];
    end
  end

  assign view_head = head_slot;
  assign skid_slot = slot_used[head_slot] ? ~head_slot : head_slot;
  assign skid_join = skid_valid & ~&slot_used;

  // The skid join and the free slots select wide multiplexers. They are
  // formed at the edge before from the next state, in copies for groups of
  // offsets.
  logic [SLOTS-1:0]    join_slot;
  logic [COPIES-1:0]   join_view  [SLOTS];
  logic [OFFSETS-1:0]  join_load  [SLOTS];
  logic [OFFSETS-1:0]  free_load  [SLOTS];
  logic [OFFSETS-1:0]  skid_load;

  logic [SLOTS-1:0]    view_used;
  logic [SLOTS-1:0]    view_fresh;
  logic [SLOTS-1:0]    view_last;
  logic [OFFSETS-1:0]  view_live  [SLOTS];
  logic [LEVELS-1:0]   view_level [SLOTS][OFFSETS];
  logic                view_done;
  logic                view_base_zero;
  logic [LANES-1:0]    view_floor;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (join_slot[s]) begin
        view_used[s]  = 1'b1;
        view_fresh[s] = skid_fresh;
        view_last[s]  = skid_last;
      end else begin
        view_used[s]  = slot_used[s];
        view_fresh[s] = slot_fresh[s];
        view_last[s]  = slot_last[s];
      end
      for (int o = 0; o < OFFSETS; o++) begin
        if (join_view[s][o / GROUP]) begin
          view_live[s][o] = skid_keep[o];
          if (lag_shift_skid[o / GROUP]) begin
            view_level[s][o] = shift_code(skid_code[o], lag_hot_skid[o / GROUP]) | {LEVELS{skid_high[o]}};
          end else begin
            view_level[s][o] = skid_code[o][LEVELS-1:0] | {LEVELS{skid_high[o]}};
          end
        end else begin
          view_live[s][o] = slot_live[s][o];
          if (lag_shift[s][o / GROUP]) begin
            view_level[s][o] = shift_code(slot_code[s][o], lag_hot[s][o / GROUP]) | {LEVELS{slot_high[s][o]}};
          end else begin
            view_level[s][o] = slot_code[s][o][LEVELS-1:0] | {LEVELS{slot_high[s][o]}};
          end
        end
      end
    end
  end

  // The skid takes a new beat at the edge where it joins the queue, and a
  // beat goes straight to a slot that is free once the skid has joined.
  // Both follow from registers alone.
  logic [SLOTS-1:0]    port_write;
  logic                skid_write;

  // Room is taken from the registered slots alone, to keep tready short. A
  // skid that joins only because the last beat of a probe was released
  // takes no new beat in that cycle.
  assign off_room     = ~skid_valid | ~&slot_used;
  assign s_off_tready = off_ready & off_room & ~off_stop;
  assign off_accept   = s_off_tvalid & s_off_tready;

  always_comb begin
    port_write = '0;
    if (!view_used[view_head]) begin
      port_write[view_head] = off_accept;
    end else if (!view_used[~view_head]) begin
      port_write[~view_head] = off_accept;
    end
  end

  assign skid_write = off_accept & &view_used;

  assign view_done      = offsets_done & ~lag_end;
  assign view_base_zero = lag_end | (base_zero & ~(lag_step & (lag_count != '0)));
  assign view_floor     = lag_valid ? '0 : floor_code;

  // ==========================================================================
  // Queue in age order
  // ==========================================================================

  logic [LEVELS-1:0]   level [QUEUE];
  logic [QUEUE-1:0]    live;
  logic                current_0;
  logic                current_1;
  logic                closed;

  // A slot written at the last edge holds codes against base 0, which only
  // the first beat of a probe may use.
  assign current_0 = view_used[view_head] & (head_first | ~view_fresh[view_head]) & ~view_done & ~load_mode & ~lag_end;
  assign current_1 = current_0 & view_used[~view_head] & (head_first | ~view_fresh[~view_head]) & ~view_last[view_head];
  assign closed    = view_done | (current_0 & view_last[view_head]) | (current_1 & view_last[~view_head]);

  always_comb begin
    for (int o = 0; o < OFFSETS; o++) begin
      level[o]           = view_level[view_head][o];
      level[OFFSETS + o] = view_level[~view_head][o];
      live[o]            = current_0 & view_live[view_head][o];
      live[OFFSETS + o]  = current_1 & view_live[~view_head][o];
    end
  end

  // Clamping to the predecessor is a running OR of the level codes. An
  // offset ends a row at position k when its clamped code stops at bit k.
  // Offsets taken by the beat released at the last edge have clamped code
  // zero and so take no part below.
  logic [LEVELS-1:0]   running [QUEUE];
  logic [QUEUE-1:0]    decreasing;
  logic [LEVELS-1:0]   reached;

  always_comb begin
    logic [LEVELS-1:0] seen;
    seen    = {1'b0, view_floor};
    reached = '0;
    for (int j = 0; j < QUEUE; j++) begin
      if (live[j]) begin
        seen    = seen | level[j];
        reached = reached | level[j];
      end
      running[j]    = seen;
      decreasing[j] = live[j] & |(seen & ~level[j]);
    end
  end

  // ==========================================================================
  // Release terms
  // ==========================================================================

  // A beat at the port may move on at its acceptance when an offset lies
  // past its end, or with the probe's last offsets taken when one reaches
  // its end (tlast: when none lies past it). Each count has its own term of
  // the queue alone, and the port's one-hot count only selects one.
  logic [LANES:1]      port_terms;
  logic [LANES:0]      last_terms;

  always_comb begin
    last_terms[0] = closed & ~reached[0];
    for (int k = 1; k <= LANES; k++) begin
      port_terms[k] = reached[k] | (closed & running[QUEUE-1][k-1]);
      last_terms[k] = closed & ~reached[k];
    end
  end

  // A tlast beat with offsets beyond its end is stored first, because the
  // clamp of those offsets needs its count from a register.
  //
  // port_ok also tells whether the unpack keeps the beat, so the keep bits
  // need not pass a separate test for an empty beat. An empty beat is kept
  // only as the tlast beat of a probe, and in load mode every beat with
  // entries moves on.
  //
  // The port's count comes in two one-hot parts, lanes 0 to 7 and lanes 8
  // to 11. The terms are shifted by the second part first, so the count of
  // the first part meets only one AND-OR on its way to port_ok. The terms
  // with and without tlast are shifted apart, and the port's tlast picks
  // one of them late.
  logic [LANES:0]      mid_terms;
  logic [LANES:0]      end_terms;
  logic [8:0]          high_mid;
  logic [8:0]          high_end;
  logic [8:0]          high_terms;

  always_comb begin
    if (load_mode) begin
      mid_terms = {{LANES{1'b1}}, 1'b0};
      end_terms = {{LANES{1'b1}}, 1'b0};
    end else begin
      mid_terms = {port_terms[LANES:1], 1'b0};
      end_terms = last_terms;
    end
    for (int p = 0; p < 9; p++) begin
      high_mid[p] = |(port_high_hot & mid_terms[p +: 5]);
      high_end[p] = |(port_high_hot & end_terms[p +: 5]);
    end
    high_terms = port_last ? high_end : high_mid;
  end

  assign port_ok = |(port_low_hot & high_terms);

  logic                stored_past;
  logic                stored_end;
  logic [LANES-1:0]    floor_keep;
  logic                preconsume;

  // The next pass of a stored beat keeps the clamp levels below its count.
  // A tlast beat also keeps the level at its count, which an empty tlast
  // beat needs to count the rows of later passes that end at its base.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      floor_keep[k] = |(stored_hot >> (k + 1)) | (stored_last & stored_hot[k]);
    end
  end

  assign stored_past     = |(reached & stored_hot);
  assign stored_end      = |(running[QUEUE-1][LANES-1:0] & stored_hot[LANES:1]);
  assign stored_complete = load_mode | closed | (~stored_last & stored_past);
  assign stored_open     = ~load_mode & ~stored_last & closed & ~stored_past & ~stored_end;

  // A stored beat that needs more offsets than the queue holds takes them
  // in passes before it moves on.
  assign preconsume = head_stored & ~stored_complete & (|live);

  // ==========================================================================
  // Consumption and queue update
  // ==========================================================================

  logic [QUEUE-1:0]    consumed;
  logic [OFFSETS-1:0]  live_left [SLOTS];
  logic                passed;
  logic                done_0;
  logic                done_1;
  logic [SLOTS-1:0]    popped;

  always_comb begin
    for (int j = 0; j < QUEUE; j++) begin
      consumed[j] = (lag_step & live[j] & ~running[j][0])
                  | (preconsume & live[j] & (stored_last | ~|(running[j] & stored_hot)));
    end
    for (int s = 0; s < SLOTS; s++) begin
      live_left[s] = view_live[s];
    end
    for (int o = 0; o < OFFSETS; o++) begin
      live_left[view_head][o]  = view_live[view_head][o] & ~consumed[o];
      live_left[~view_head][o] = view_live[~view_head][o] & ~consumed[OFFSETS + o];
    end
  end

  // Whether a slot keeps an offset is taken from the OR of its codes, not
  // from the running OR per offset, which is too long a path here. An
  // offset stays when its clamped code passes the count of the pass.
  logic [LEVELS-1:0]   head_codes;
  logic [LEVELS-1:0]   second_codes;
  logic [LEVELS-1:0]   head_reach;
  logic [LEVELS-1:0]   second_reach;
  logic                head_any;
  logic                second_any;
  logic                head_left;
  logic                second_left;

  always_comb begin
    head_codes   = '0;
    second_codes = '0;
    for (int o = 0; o < OFFSETS; o++) begin
      head_codes   = head_codes | (level[o] & {LEVELS{live[o]}});
      second_codes = second_codes | (level[OFFSETS + o] & {LEVELS{live[OFFSETS + o]}});
    end
    head_any     = |live[OFFSETS-1:0];
    second_any   = |live[QUEUE-1:OFFSETS];
    head_reach   = head_codes | ({1'b0, view_floor} & {LEVELS{head_any}});
    second_reach = second_codes | (({1'b0, view_floor} | head_codes) & {LEVELS{second_any}});
    if (preconsume) begin
      head_left   = ~stored_last & |(head_reach & stored_hot);
      second_left = ~stored_last & |(second_reach & stored_hot);
    end else if (lag_step) begin
      head_left   = head_reach[0];
      second_left = second_reach[0];
    end else begin
      head_left   = head_any;
      second_left = second_any;
    end
    if (!current_0) begin
      head_left = |view_live[view_head];
    end
    if (!current_1) begin
      second_left = |view_live[~view_head];
    end
  end

  // A slot goes once it has no offset left. The slot with the probe's last
  // offsets goes only after a pass over it, which then marks the probe's
  // offsets done.
  assign passed = lag_step | preconsume;
  assign done_0 = ~lag_end & view_used[view_head] & ~head_left
                & (~view_last[view_head] | (current_0 & passed));
  assign done_1 = done_0 & view_used[~view_head] & ~second_left
                & (~view_last[~view_head] | (current_1 & passed));

  always_comb begin
    popped             = '0;
    popped[view_head]  = done_0;
    popped[~view_head] = done_1;
  end

  logic                skid_next;
  logic [OFFSET_W-1:0] base_next;

  assign skid_next = (skid_valid & ~skid_join) | skid_write;

  always_comb begin
    if (lag_end) begin
      base_next = '0;
    end else if (lag_step) begin
      base_next = base + OFFSET_W'(lag_count);
    end else begin
      base_next = base;
    end
  end

  logic [SLOTS-1:0]    used_next;
  logic                head_next;
  logic [SLOTS-1:0]    join_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      used_next[s] = ((view_used[s] & ~popped[s]) | port_write[s]) & ~old_slots[s];
    end
    head_next = view_head ^ (done_0 & ~done_1) ^ (old_slots[view_head] & ~old_slots[~view_head]);
    for (int s = 0; s < SLOTS; s++) begin
      join_next[s] = skid_next & ~used_next[s] & (used_next[1 - s] | (head_next == 1'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_slot      <= '0;
      skid_load      <= '1;
      lag_shift_skid <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        lag_shift[s] <= '0;
        join_view[s] <= '0;
        join_load[s] <= '0;
        free_load[s] <= '1;
      end
    end else begin
      join_slot      <= join_next;
      lag_shift_skid <= {COPIES{beat_release & ~load_mode & ~head_last}};
      skid_load      <= {OFFSETS{~skid_next | ~&used_next}};
      for (int s = 0; s < SLOTS; s++) begin
        lag_shift[s] <= {COPIES{beat_release & ~load_mode & ~head_last}};
        join_view[s] <= {COPIES{join_next[s]}};
        join_load[s] <= {OFFSETS{join_next[s]}};
        free_load[s] <= {OFFSETS{~join_next[s] & ~used_next[s]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used    <= '0;
      slot_fresh   <= '0;
      head_slot    <= 1'b0;
      off_ready    <= 1'b0;
      skid_valid   <= 1'b0;
      offsets_done <= 1'b0;
      base         <= '0;
      base_far     <= (OFFSET_W+1)'(128);
      base_zero    <= 1'b1;
      floor_code   <= '0;
      lag_valid    <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_live[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_used[s]  <= used_next[s];
        slot_fresh[s] <= port_write[s] & ~view_base_zero;
        slot_live[s]  <= port_write[s] ? off_keep : live_left[s];
      end
      head_slot    <= head_next;
      skid_valid   <= skid_next;
      off_ready    <= 1'b1;
      offsets_done <= view_done | (done_0 & current_0 & view_last[view_head])
                                | (done_1 & current_1 & view_last[~view_head]);
      base         <= base_next;
      base_far     <= {1'b0, base_next} + (OFFSET_W+1)'(128);
      base_zero    <= view_base_zero;
      floor_code   <= preconsume ? (running[QUEUE-1][LANES-1:0] & floor_keep) : view_floor;
      lag_valid    <= beat_release & ~load_mode;
    end
  end

  always_ff @(posedge clk) begin
    lag_count <= head_count;
    lag_last  <= head_last;
    for (int h = 0; h < COPIES; h++) begin
      lag_hot_skid[h] <= head_hot;
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int h = 0; h < COPIES; h++) begin
        lag_hot[s][h] <= head_hot;
      end
    end
  end

  // Codes are kept against the base of the next cycle, which is the base
  // plus the count of a beat released at the last edge. The wide compares
  // only tell below base or beyond 127 entries. The low seven bits of the
  // distance come from a short subtract of the low bits of the next base.
  // Those bits and the released count are registered at the release, in a
  // copy for each slot and one for the skid. A distance below the released
  // count puts the offset below the next base.
  logic [NEAR_W-1:0]   near_step [SLOTS+1];
  logic [NEAR_W-1:0]   near_base [SLOTS+1];
  logic                release_step;
  logic                step_ready;
  logic                step_port;
  logic [NEAR_W-1:0]   base_low_next;
  logic [NEAR_W-1:0]   base_released;

  assign release_step  = beat_release & ~load_mode & ~head_last;
  assign step_ready    = release_ready & ~load_mode & ~head_last;
  assign base_low_next = base_next[NEAR_W-1:0];

  // The next base plus each possible count is formed ahead of the count,
  // which then only selects one.
  always_comb begin
    base_released = '0;
    for (int k = 0; k <= LANES; k++) begin
      base_released = base_released | ((base_low_next + NEAR_W'(k)) & {NEAR_W{head_hot[k]}});
    end
  end

  // The release is split on the port's offset test, which comes late from
  // the keep bits, so that it meets only the last select.
  assign step_port     = head_stored | port_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c <= SLOTS; c++) begin
        near_step[c] <= '0;
        near_base[c] <= '0;
      end
    end else begin
      for (int c = 0; c <= SLOTS; c++) begin
        near_step[c] <= (step_port && step_ready) ? NEAR_W'(head_count) : '0;
        near_base[c] <= (step_port && step_ready) ? base_released : base_low_next;
      end
    end
  end

  function automatic logic [CODE_W-1:0] next_code(input logic [OFFSET_W-1:0] offset, input logic [1:0] copy);
    logic              below;
    logic              far;
    logic [NEAR_W-1:0] near;
    logic [NEAR_W-1:0] ahead;
    logic              under;
    logic [CODE_W-1:0] code;
    below = offset < base;
    far   = {1'b0, offset} >= base_far;
    near  = offset[NEAR_W-1:0] - base[NEAR_W-1:0];
    ahead = offset[NEAR_W-1:0] - near_base[copy];
    under = ~far & (near < near_step[copy]);
    for (int k = 0; k < CODE_W; k++) begin
      code[k] = ~below & ~under & (far | (ahead > NEAR_W'(k)));
    end
    return lag_end ? offset_code(offset) : code;
  endfunction

  // The skid keeps its codes current like a slot, so it is usable in the
  // cycle it joins the queue. It loads whenever it is free or joins, which
  // keeps its wide enable off tready.
  always_ff @(posedge clk) begin
    if (skid_load[0]) begin
      skid_last  <= s_off_tlast;
      skid_fresh <= ~view_base_zero;
    end else begin
      skid_fresh <= 1'b0;
    end
    for (int o = 0; o < OFFSETS; o++) begin
      if (skid_load[o]) begin
        skid_keep[o]   <= off_keep[o];
        skid_offset[o] <= s_off_tdata[OFFSET_W*o +: OFFSET_W];
        skid_code[o]   <= low_code(s_off_tdata[OFFSET_W*o +: LOW_W]);
        skid_high[o]   <= s_off_tdata[OFFSET_W*o+LOW_W +: OFFSET_W-LOW_W] != '0;
      end else begin
        skid_code[o] <= next_code(skid_offset[o], 2'(SLOTS));
        skid_high[o] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (join_slot[s]) begin
        slot_last[s] <= skid_last;
      end else if (!view_used[s]) begin
        slot_last[s] <= s_off_tlast;
      end
      for (int o = 0; o < OFFSETS; o++) begin
        if (join_load[s][o]) begin
          slot_offset[s][o] <= skid_offset[o];
          slot_code[s][o]   <= next_code(skid_offset[o], 2'(s));
          slot_high[s][o]   <= 1'b0;
        end else if (free_load[s][o]) begin
          slot_offset[s][o] <= s_off_tdata[OFFSET_W*o +: OFFSET_W];
          slot_code[s][o]   <= low_code(s_off_tdata[OFFSET_W*o +: LOW_W]);
          slot_high[s][o]   <= s_off_tdata[OFFSET_W*o+LOW_W +: OFFSET_W-LOW_W] != '0;
        end else begin
          slot_code[s][o] <= next_code(slot_offset[s][o], 2'(s));
          slot_high[s][o] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Pass register (E0)
  // ==========================================================================

  // Row ends are kept against the queue alone. Positions at or past the
  // beat's count are masked in the stages after, where the count is a
  // register. Only a stored tlast beat clamps offsets to its last entry.
  logic [QUEUE-1:0]    lead;
  logic [LANES-1:0]    ends_at [QUEUE];
  logic [LANES-1:0]    clamp_at;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      clamp_at[k] = head_stored & stored_last & stored_hot[k+1];
    end
    for (int j = 0; j < QUEUE; j++) begin
      lead[j] = live[j] & ((head_first & ~running[j][0])
                         | (head_stored & stored_last & stored_hot[0] & running[j][0]));
      for (int k = 0; k < LANES; k++) begin
        ends_at[j][k] = live[j] & running[j][k] & (~running[j][k+1] | clamp_at[k]);
      end
    end
  end

  logic                pass_valid;
  logic                pass_release;
  logic                pass_last;
  logic                pass_first;
  logic [3:0]          pass_count;
  logic [LANES-1:0]    pass_present;
  logic [QUEUE-1:0]    pass_lead;
  logic [QUEUE-1:0]    pass_decreasing;
  logic                pass_over;
  logic [LANES-1:0]    pass_ends_at  [QUEUE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid   <= 1'b0;
      pass_release <= 1'b0;
    end else begin
      pass_valid   <= preconsume | beat_release;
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
    pass_over       <= head_stored & stored_last & stored_past & ~load_mode;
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
  logic [LANES-1:0]    probe_end;

  always_comb begin
    row_at_all = row_at | partial_row_at;
    for (int k = 0; k < LANES; k++) begin
      probe_end[k] = pass_release & pass_last & (pass_count == 4'(k + 1));
    end
    extra_row  = probe_end & ~row_at_all;
    row_closed = row_at_all | probe_end;
    for (int k = 0; k < LANES; k++) begin
      rows_before[k] = count_ones(row_closed & ((LANES'(1) << k) - LANES'(1)));
    end
  end

  logic                stage1_valid;
  logic                stage1_release;
  logic                stage1_first;
  logic                stage1_last;
  logic [3:0]          stage1_count;
  logic [BEAT_W-1:0]   stage1_beat;
  logic [LANES-1:0]    stage1_present;
  logic [SUM_W-1:0]    stage1_rows   [LANES];
  logic [SUM_W-1:0]    stage1_lead;
  logic [LANES-1:0]    stage1_extra;
  logic [3:0]          stage1_before [LANES];
  logic [LANES-1:0]    stage1_closed;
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
    stage1_last    <= pass_last;
    stage1_count   <= pass_count;
    stage1_beat    <= released_beat;
    stage1_present <= pass_present;
    stage1_lead    <= lead_rows;
    stage1_extra   <= extra_row;
    stage1_closed  <= row_closed;
    for (int k = 0; k < LANES; k++) begin
      stage1_rows[k]          <= position_rows[k];
      stage1_before[k]        <= rows_before[k];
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
  logic [ROW_COUNT_W-1:0] tail_rows;
  logic [ROW_COUNT_W-1:0] lead_room;
  logic [ROW_COUNT_W-1:0] last_rows;
  logic                   tail_close;

  function automatic logic [SUM_W-1:0] cap_partial(input logic [SUM_W:0] value);
    return (value > (SUM_W+1)'(16)) ? SUM_W'(16) : value[SUM_W-1:0];
  endfunction

  logic [LANES-1:0]       stage1_below;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      stage1_below[k] = 4'(k) < stage1_count;
    end
  end

  always_comb begin
    too_many = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      sum_rows[k] = (SUM_W+1)'(partial_rows[k]) + (SUM_W+1)'(stage1_rows[k]) + (SUM_W+1)'(stage1_extra[k]);
      if (sum_rows[k] > (SUM_W+1)'(15)) begin
        final_rows[k] = 4'd15;
        too_many      = too_many | (stage1_release & stage1_below[k]);
      end else begin
        final_rows[k] = sum_rows[k][ROW_COUNT_W-1:0];
      end
    end
    last_rows = '0;
    for (int k = 0; k < LANES; k++) begin
      if (stage1_count == 4'(k + 1)) begin
        last_rows = final_rows[k];
      end
    end

    // Lead rows of a later beat end at the last entry of the beat before,
    // so they share its limit of 15 rows.
    lead_room = stage1_first ? 4'd15 : 4'd15 - tail_rows;
    sum_lead  = (SUM_W+1)'(partial_lead) + (SUM_W+1)'(stage1_lead);
    if (sum_lead > (SUM_W+1)'(lead_room)) begin
      final_lead = lead_room;
      too_many   = too_many | stage1_release;
    end else begin
      final_lead = sum_lead[ROW_COUNT_W-1:0];
    end
    // With no rows at the tail the room is 15, so the lead count is not 0
    // exactly when one of its parts is not 0.
    tail_close = ~stage1_first & (tail_rows == '0) & ((partial_lead != '0) | (stage1_lead != '0));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid    <= 1'b0;
      off_error    <= 1'b0;
      row_tag      <= '0;
      tail_rows    <= '0;
      partial_lead <= '0;
      for (int k = 0; k < LANES; k++) begin
        partial_rows[k] <= '0;
      end
    end else begin
      row_valid <= stage1_release;
      off_error <= stage1_error | too_many;
      if (stage1_release) begin
        row_tag      <= row_tag + ROW_TAG_W'(count_ones(stage1_closed & stage1_below)) + ROW_TAG_W'(tail_close);
        partial_lead <= '0;
        if (stage1_last) begin
          tail_rows <= '0;
        end else if (stage1_count != '0) begin
          tail_rows <= last_rows;
        end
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
  logic [LANES-1:0]       lane_position [LANES];
  logic [ROW_COUNT_W-1:0] lane_rows     [LANES];
  logic [3:0]             lane_before   [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_position[i] = LANES'(1) << count_ones(stage1_present & ((LANES'(1) << i) - LANES'(1)));
    end
    for (int i = 0; i < LANES; i++) begin
      lane_rows[i]   = '0;
      lane_before[i] = '0;
      for (int k = 0; k < LANES; k++) begin
        lane_rows[i]   = lane_rows[i] | (final_rows[k] & {ROW_COUNT_W{lane_position[i][k]}});
        lane_before[i] = lane_before[i] | (stage1_before[k] & {4{lane_position[i][k]}});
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

  // The checks wait for a first reset, since a gate-level partition or a
  // random start state gives unrelated power-up values before it. Only the
  // checks read this register, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(off_accept && !off_room));
      assert (!(preconsume && beat_release));
      assert (!(beat_release && head_stored && !stored_complete));
      assert ((consumed & ~live) == '0);
      assert (!(slot_used != '0 && !slot_used[head_slot]));
      assert (head_left == |live_left[view_head]);
      assert (!(current_1 && second_left != |live_left[~view_head]));
      assert (!(head_stored && head_hot != stored_hot));
      assert (join_slot[0] == (skid_join && !skid_slot) && join_slot[1] == (skid_join && skid_slot));
      assert (free_load[0][0] == !view_used[0] && free_load[1][0] == !view_used[1]);
      assert ((free_load[0] & join_load[0]) == '0 && (free_load[1] & join_load[1]) == '0);
      assert (skid_load[0] == (!skid_valid || skid_join));
      assert (lag_shift[0][0] == lag_step);
      assert (near_step[0] == (lag_step ? NEAR_W'(lag_count) : '0));
      assert (near_base[0] == base[NEAR_W-1:0] + (lag_step ? NEAR_W'(lag_count) : '0));
      assert (!(stage1_release && !stage1_first && stage1_count != '0 && sum_lead != '0));
    end
  end

endmodule
