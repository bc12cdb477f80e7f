// ============================================================================
// mklu_unpack.sv : stream slaves, unpack register and beat release
// ============================================================================

module mklu_unpack
  import mklu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // mode and flow control
  input  logic                          load_mode,
  input  logic                          hold,
  input  logic                          lane_room,
  input  logic                          rob_room,
  output logic                          at_boundary,
  output logic                          unpack_empty,
  output logic                          unpack_empty_next,

  // key and value streams
  input  logic [LANES*KEY_W-1:0]        s_key_tdata,
  input  logic [LANES*8-1:0]            s_key_tkeep,
  input  logic                          s_key_tlast,
  input  logic                          s_key_tvalid,
  output logic                          s_key_tready,
  input  logic [LANES*VALUE_W-1:0]      s_val_tdata,
  input  logic                          s_val_tvalid,
  output logic                          s_val_tready,

  // offset stream
  input  logic [255:0]                  s_off_tdata,
  input  logic [31:0]                   s_off_tkeep,
  input  logic                          s_off_tlast,
  input  logic                          s_off_tvalid,
  output logic                          s_off_tready,

  // lanes and scheduler (E0, row tag at E2)
  output logic                          beat_valid,
  output logic [LANES-1:0]              lane_in_valid,
  output logic [LANES*KEY_W-1:0]        lane_in_key,
  output logic [LANES*VALUE_W-1:0]      lane_in_value,
  output logic [LANES*BEAT_W-1:0]       lane_in_beat,
  output logic [LANES*ROW_TAG_W-1:0]    lane_in_row_tag,

  // reorder buffer allocation (E0)
  output logic                          alloc_valid,
  output logic [BEAT_W-1:0]             alloc_beat,
  output logic [LANES-1:0]              alloc_present,
  output logic                          alloc_tlast,
  output logic                          alloc_first,
  output logic                          alloc_load,

  // reorder buffer row ends (E2)
  output logic                          row_valid,
  output logic [BEAT_W-1:0]             row_beat,
  output logic [LANES*ROW_COUNT_W-1:0]  row_end_count,
  output logic [ROW_COUNT_W-1:0]        row_lead_count,

  // counters and status
  output logic [3:0]                    probe_entries,
  output logic                          off_error
);

  // ==========================================================================
  // Entry counts
  // ==========================================================================

  // One-hot counts of a beat at the port are built from groups of four
  // lanes, so that they are ready early for the release decision.
  function automatic logic [4:0] group_hot_of(input logic [3:0] present);
    logic [2:0] total;
    logic [4:0] hot;
    total = 3'(present[0]) + 3'(present[1]) + 3'(present[2]) + 3'(present[3]);
    for (int n = 0; n < 5; n++) begin
      hot[n] = total == 3'(n);
    end
    return hot;
  endfunction

  function automatic logic [LANES:0] count_hot_of(input logic [3:0] count);
    logic [LANES:0] hot;
    for (int k = 0; k <= LANES; k++) begin
      hot[k] = count == 4'(k);
    end
    return hot;
  endfunction

  // ==========================================================================
  // Stream handshakes
  // ==========================================================================

  logic                     key_ready;
  logic                     val_ready;
  logic                     val_need;
  logic                     stop;
  logic                     key_accept;
  logic                     val_accept;
  logic [LANES-1:0]         port_present;
  logic [3:0]               port_count;
  logic [LANES:0]           port_hot;
  logic [4:0]               group_hot [3];
  logic [8:0]               port_low_hot;
  logic                     port_empty;
  logic                     port_kept;
  logic                     ready_load;

  // A new probe or load waits at a boundary while a mode, seed or clear
  // change is pending. The value of a key beat already accepted is still
  // taken (val_need), because the change waits for that pair.
  assign stop         = hold & at_boundary;
  assign s_key_tready = key_ready & ~stop;
  assign s_val_tready = val_need | (val_ready & ~stop);
  assign key_accept   = s_key_tvalid & s_key_tready;
  assign val_accept   = s_val_tvalid & s_val_tready;

  // The release and the offset ready take the mode from a copy one cycle
  // old, away from the wide fan-out of load_mode. The ready registers are
  // one cycle old by nature. The mode changes only at an idle point, and
  // hold stays asserted for the cycle after, so no beat is accepted under a
  // stale mode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_load <= 1'b0;
    end else begin
      ready_load <= load_mode;
    end
  end

  // entry count in groups of four lanes
  logic [2:0]               group_count [3];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      port_present[i] = s_key_tkeep[8*i];
    end
    for (int g = 0; g < 3; g++) begin
      group_count[g] = 3'(port_present[4*g]) + 3'(port_present[4*g+1])
                     + 3'(port_present[4*g+2]) + 3'(port_present[4*g+3]);
    end
    port_count = 4'(group_count[0]) + 4'(group_count[1]) + 4'(group_count[2]);
  end

  // Offset decode takes the count of lanes 0 to 7 and that of lanes 8 to 11
  // apart, and the whole count only goes to registers.
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      group_hot[g] = group_hot_of(port_present[4*g +: 4]);
    end
    port_low_hot = '0;
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        port_low_hot[a+b] = port_low_hot[a+b] | (group_hot[0][a] & group_hot[1][b]);
      end
    end
    port_hot = '0;
    for (int p = 0; p < 9; p++) begin
      for (int c = 0; c < 5; c++) begin
        port_hot[p+c] = port_hot[p+c] | (port_low_hot[p] & group_hot[2][c]);
      end
    end
  end

  // Beats without entries are dropped, except a probe's tlast beat.
  assign port_empty = ~|port_present;
  assign port_kept  = ~port_empty | (s_key_tlast & ~load_mode);

  // ==========================================================================
  // Beat storage
  // ==========================================================================

  // The unpack register holds the head beat while it waits (held). tready
  // comes from a register that is high while no beat is held, so a beat
  // with entries is accepted only into a free unpack register and needs no
  // skid register.
  logic                     held;
  logic [3:0]               held_count;
  logic                     swallow;
  logic                     port_next;
  logic                     port_drop;
  logic                     merge;
  logic                     port_push;
  logic                     key_drop;

  // An empty tlast beat behind a held beat of its probe ends the probe
  // there and takes no beat index. It is seen at the port before it can be
  // accepted, the held beat takes its tlast, and the beat is dropped when
  // it is accepted later.
  assign port_next = held & s_key_tvalid & ~port_empty;
  assign merge     = held & s_key_tvalid & port_empty & s_key_tlast & ~load_mode & ~alloc_tlast & ~swallow;
  assign port_push = key_accept & port_kept & ~swallow;
  assign key_drop  = key_accept & ~port_push;

  // An empty beat without tlast at the port is dropped even while a beat is
  // held. tready is raised for it in the next cycle, in which the same beat
  // is still offered. Else a held beat that waits for the next beat with
  // entries would wait for ever.
  assign port_drop = s_key_tvalid & ~port_kept & ~key_accept;

  // ==========================================================================
  // Value pairing
  // ==========================================================================

  // The value of the head beat waits in the unpack register (val_in). With
  // no beat held it belongs to the next key beat, so the value stream is one
  // beat ahead. A key beat that is dropped before its value is in leaves the
  // value owed (val_owed), and that value is dropped when it arrives.
  logic                     val_in;
  logic                     val_owed;
  logic                     value_ok;
  logic                     held_next;
  logic                     val_in_next;
  logic                     val_owed_next;
  logic                     key_lead_next;
  logic                     val_lead_next;
  logic                     key_ready_next;

  // the head beat has its value
  assign value_ok = ready_load | val_in | val_accept;

  always_comb begin
    val_in_next   = val_in;
    val_owed_next = val_owed;
    if (!ready_load) begin
      val_in_next   = (val_in | (val_accept & ~val_owed)) & (held_next | (~held & ~key_accept));
      val_owed_next = val_owed ? ~val_accept : (key_drop & ~val_accept & (held | ~val_in));
    end
  end

  // one beat ahead at most
  assign key_lead_next  = ~load_mode & ((held_next & ~val_in_next) | val_owed_next);
  assign val_lead_next  = ~load_mode & ~held_next & val_in_next;
  assign key_ready_next = (~held_next | port_drop) & ~key_lead_next;

  // ==========================================================================
  // Release
  // ==========================================================================

  logic                     head_valid;
  logic                     head_stored;
  logic [3:0]               head_count;
  logic [LANES:0]           head_hot;
  logic [LANES-1:0]         head_present;
  logic                     head_last;
  logic [LANES:0]           stored_hot;
  logic                     stored_last;
  logic                     port_ok;
  logic                     stored_complete;
  logic                     stored_open;
  logic                     release_ok;
  logic                     beat_release;
  logic                     release_ready;
  logic                     probe_start;
  logic                     first_next;

  // The head is the held beat, else the beat accepted at this edge. The
  // select is a register, so a port beat meets only a short mux on its way
  // to the release decision.
  always_comb begin
    if (held) begin
      head_count   = held_count;
      head_present = alloc_present;
      head_last    = alloc_tlast;
    end else begin
      head_count   = port_count;
      head_present = port_present;
      head_last    = s_key_tlast;
    end
  end

  assign head_stored = held;
  assign head_valid  = held | port_push;
  assign stored_hot  = count_hot_of(held_count);
  assign stored_last = alloc_tlast;
  assign head_hot    = held ? stored_hot : port_hot;

  // A held beat whose last row runs to the end of the probe waits until the
  // next beat with entries shows at the port. A key beat that came without
  // its value is held too, and moves on in the cycle its value arrives.
  assign release_ok   = held ? (stored_complete & (~stored_open | port_next) & ~merge) : (key_accept & ~swallow & port_ok);
  assign beat_release = release_ok & value_ok & lane_room & rob_room;

  // The release with the port's offset test taken as passed, for the
  // registers of offset decode that the late port_ok selects last
  assign release_ready = (held ? (stored_complete & (~stored_open | port_next) & ~merge) : (key_accept & ~swallow))
                       & value_ok & lane_room & rob_room;
  assign held_next    = head_valid & ~beat_release;

  // The beat index and the first-beat flag follow beat_valid, one edge
  // after the release, to keep them off the port's path.
  assign probe_start = load_mode | (beat_valid ? alloc_tlast : first_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held          <= 1'b0;
      swallow       <= 1'b0;
      key_ready     <= 1'b0;
      val_ready     <= 1'b0;
      val_need      <= 1'b0;
      val_in        <= 1'b0;
      val_owed      <= 1'b0;
      at_boundary   <= 1'b1;
      first_next    <= 1'b1;
      alloc_beat    <= '0;
      probe_entries <= '0;
    end else begin
      held      <= held_next;
      key_ready <= key_ready_next;
      val_ready <= key_ready_next & ~val_lead_next & ~load_mode;
      val_need  <= key_lead_next;
      val_in    <= val_in_next;
      val_owed  <= val_owed_next;
      if (merge) begin
        swallow <= 1'b1;
      end else if (key_accept) begin
        swallow <= 1'b0;
      end
      if (key_accept) begin
        at_boundary <= s_key_tlast;
      end
      first_next <= probe_start;
      alloc_beat <= alloc_beat + BEAT_W'(beat_valid);
      probe_entries <= (key_accept && !load_mode) ? port_count : '0;
    end
  end

  // ==========================================================================
  // Unpack register (E0)
  // ==========================================================================

  // Keys load from the port whenever no beat is held, and values whenever
  // no value waits. beat_valid qualifies both. The enables are registers,
  // not the release.
  always_ff @(posedge clk) begin
    if (!val_in) begin
      lane_in_value <= s_val_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!held) begin
      lane_in_key   <= s_key_tdata;
      alloc_present <= port_present;
      held_count    <= port_count;
      alloc_tlast   <= s_key_tlast;
    end else if (merge) begin
      alloc_tlast   <= 1'b1;
    end
    alloc_first <= probe_start;
    alloc_load  <= load_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid    <= 1'b0;
      lane_in_valid <= '0;
    end else begin
      beat_valid    <= beat_release;
      lane_in_valid <= beat_release ? head_present : '0;
    end
  end

  assign alloc_valid = beat_valid;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_in_beat[BEAT_W*i +: BEAT_W] = alloc_beat;
    end
  end

  // ==========================================================================
  // Offset decode
  // ==========================================================================

  logic                     off_stop;
  logic                     decode_busy;

  // Offsets stop with the keys once every accepted probe has moved on, so a
  // pending change cannot starve a probe of its offsets.
  assign off_stop = ready_load | (stop & ~held);

  mklu_offset_decode u_offset_decode (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_mode       (load_mode),
    .off_stop        (off_stop),
    .s_off_tdata     (s_off_tdata),
    .s_off_tkeep     (s_off_tkeep),
    .s_off_tlast     (s_off_tlast),
    .s_off_tvalid    (s_off_tvalid),
    .s_off_tready    (s_off_tready),
    .head_count      (head_count),
    .head_hot        (head_hot),
    .head_present    (head_present),
    .head_last       (head_last),
    .head_first      (probe_start),
    .head_stored     (head_stored),
    .port_low_hot    (port_low_hot),
    .port_high_hot   (group_hot[2]),
    .port_last       (s_key_tlast),
    .stored_hot      (stored_hot),
    .stored_last     (stored_last),
    .port_ok         (port_ok),
    .stored_complete (stored_complete),
    .stored_open     (stored_open),
    .beat_release    (beat_release),
    .release_ready   (release_ready),
    .released_beat   (alloc_beat),
    .lane_in_row_tag (lane_in_row_tag),
    .row_valid       (row_valid),
    .row_beat        (row_beat),
    .row_end_count   (row_end_count),
    .row_lead_count  (row_lead_count),
    .off_error       (off_error),
    .decode_busy     (decode_busy)
  );

  // An owed value keeps the unit busy, so that a change at the end of a
  // probe waits for the value of its tlast beat.
  assign unpack_empty = ~held & ~swallow & ~val_owed & ~beat_valid & ~decode_busy;

  // The same after this edge, for STATUS. A beat that is accepted at the
  // edge makes the unit busy exactly then. The decode stages are taken as
  // they stand, which can keep the unit busy one cycle longer at the end.
  assign unpack_empty_next = ~held & ~port_push & ~(swallow & ~key_accept) & ~val_owed_next & ~decode_busy;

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
      assert (!(key_accept && hold && at_boundary));
      assert (!(beat_release && !(lane_room && rob_room)));
      assert (!(key_accept && held && port_kept));
      assert (!(port_ok && !port_kept));
      assert (!(s_val_tready && ready_load));
      assert (!(key_accept && !ready_load && ((held && !val_in) || val_owed)));
      assert (!(val_accept && !val_need && !held && val_in));
      assert (!(val_accept && held && val_in && !val_owed && !key_drop));
      assert (!(val_owed && held && !val_in));
    end
  end

endmodule
