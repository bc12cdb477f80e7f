// ============================================================================
// mklu_part.sv : partition of two lanes, two banks and their columns
// ============================================================================

module mklu_part
  import mklu_pkg::*;
(
  input  logic                                           core_clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PART_SCAN_CHAINS-1:0]                    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PART_SCAN_CHAINS-1:0]                    scan_out,

  input  logic [KEY_W-1:0]                               seed,
  input  logic                                           load_mode,
  input  logic                                           table_clear,
  output logic                                           table_busy,

  input  logic [LANES_PER_PART-1:0]                      lane_in_valid,
  input  logic [LANES_PER_PART*KEY_W-1:0]                lane_in_key,
  input  logic [LANES_PER_PART*VALUE_W-1:0]              lane_in_value,
  input  logic [LANES_PER_PART*BEAT_W-1:0]               lane_in_beat,
  input  logic [LANES_PER_PART*ROW_TAG_W-1:0]            lane_in_row_tag,

  output logic [LANES_PER_PART-1:0]                      lane_bank_valid,
  output logic [LANES_PER_PART*BANK_W-1:0]               lane_bank,

  input  logic [LANES_PER_PART-1:0]                      lane_grant_valid,
  input  logic [LANES_PER_PART-1:0]                      lane_grant_sel,

  output logic [LANES_PER_PART-1:0]                      lane_req_valid,
  output logic [LANES_PER_PART*KEY_W-1:0]                lane_req_key,
  output logic [LANES_PER_PART*BUCKET_W-1:0]             lane_req_bucket,
  output logic [LANES_PER_PART*ROW_TAG_W-1:0]            lane_req_row_tag,
  output logic [LANES_PER_PART*BEAT_W-1:0]               lane_req_beat,

  input  logic [2*LANES_PER_PART-1:0]                    bank_port_valid,
  input  logic [2*LANES_PER_PART*KEY_W-1:0]              bank_port_key,
  input  logic [2*LANES_PER_PART*BUCKET_W-1:0]           bank_port_bucket,
  input  logic [2*LANES_PER_PART*ROW_TAG_W-1:0]          bank_port_row_tag,
  input  logic [2*LANES_PER_PART*SEQ_W-1:0]              bank_port_seq,
  input  logic [2*LANES_PER_PART*WINDOW_SLOT_W-1:0]      bank_port_slot,

  output logic [LANES_PER_PART-1:0]                      bank_pop,
  output logic [LANES_PER_PART-1:0]                      bank_resp_valid,
  output logic [LANES_PER_PART-1:0]                      bank_resp_hit,
  output logic [LANES_PER_PART-1:0]                      bank_resp_way,
  output logic [LANES_PER_PART*BUCKET_W-1:0]             bank_resp_bucket,
  output logic [LANES_PER_PART*SEQ_W-1:0]                bank_resp_seq,
  output logic [LANES_PER_PART-1:0]                      bank_resp_cancel,
  output logic [LANES_PER_PART*SEQ_W-1:0]                bank_resp_cancel_seq,
  output logic [2*LANES_PER_PART-1:0]                    bank_resp_load,
  input  logic [LANES_PER_PART-1:0]                      bank_resp_credit,

  input  logic                                           val_rd_valid,
  input  logic [BEAT_W-1:0]                              val_rd_addr,
  output logic [LANES_PER_PART*VALUE_W-1:0]              val_rd_data,
  output logic [LANES_PER_PART*SLOT_W-1:0]               val_rd_slot,

  input  logic                                           beat_alloc,
  input  logic                                           row_valid,
  input  logic [ROB_INDEX_W-1:0]                         row_position,
  input  logic [LANES_PER_PART*ROW_COUNT_W-1:0]          lane_row_count,

  input  logic [2*LANES_PER_PART-1:0]                    resp_valid,
  input  logic [2*LANES_PER_PART*BEAT_W-1:0]             resp_beat,
  input  logic [2*LANES_PER_PART-1:0]                    resp_hit,
  input  logic [2*LANES_PER_PART*SLOT_W-1:0]             resp_slot,
  input  logic [2*LANES_PER_PART-1:0]                    resp_cancel,
  input  logic [2*LANES_PER_PART*SEQ_W-1:0]              resp_cancel_seq,

  output logic [ROB_BEATS-1:0]                           beat_complete,

  input  logic                                           cancel_turn,
  output logic                                           cancel_valid,
  output logic [BEAT_W-1:0]                              cancel_beat,
  output logic [LANE_W-1:0]                              cancel_lane,
  output logic [SLOT_W-1:0]                              cancel_slot,
  output logic                                           cancel_same,
  output logic [LOCAL_LANE_W-1:0]                        cancel_source,

  input  logic                                           apply_valid,
  input  logic [LOCAL_LANE_W-1:0]                        apply_lane,
  input  logic [BEAT_W-1:0]                              apply_beat,
  input  logic [SLOT_W-1:0]                              apply_slot,

  input  logic [ROB_INDEX_W-1:0]                         rob_read_position,
  output logic [ROB_READS*LANES_PER_PART-1:0]            lane_read_winner,
  output logic [ROB_READS*LANES_PER_PART*ROW_COUNT_W-1:0] lane_read_count
);

  localparam int L = LANES_PER_PART;
  localparam int B = LANES_PER_PART;

  // lowest set bit, by a prefix of ORs
  function automatic logic [ROB_BEATS-1:0] lowest_beat(input logic [ROB_BEATS-1:0] bits);
    logic [ROB_BEATS-1:0] below;
    below = bits << 1;
    for (int step = 1; step < ROB_BEATS; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  logic [ROB_READS-1:0]              column_read_winner [L];
  logic [ROB_READS*ROW_COUNT_W-1:0]  column_read_count  [L];

  logic              load_mode_q;
  logic [KEY_W-1:0]  seed_q;
  logic              value_read;
  logic [BEAT_W-1:0] value_read_address;
  logic [B-1:0]      bank_busy;

  // The chains are stitched in the layout.
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Shared input registers
  // ----------------------------------------------------------------------------

  // The mode changes only at an idle point, well ahead of the first pop.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      load_mode_q <= 1'b0;
      value_read  <= 1'b0;
    end else begin
      load_mode_q <= load_mode;
      value_read  <= val_rd_valid;
    end
  end

  // The seed changes only at an idle point, and the first key accepted after
  // it is hashed two edges later, so one register here is in time and keeps
  // the port's wire out of the hash's first stage.
  always_ff @(posedge core_clk) begin
    seed_q <= seed;
  end

  always_ff @(posedge core_clk) begin
    if (val_rd_valid) begin
      value_read_address <= val_rd_addr;
    end
  end

  // ----------------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------------

  for (genvar l = 0; l < L; l++) begin : g_lane
    mklu_lane u_lane (
      .clk                (core_clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .seed               (seed_q),
      .load_mode          (load_mode),
      .in_valid           (lane_in_valid[l]),
      .in_key             (lane_in_key[l*KEY_W +: KEY_W]),
      .in_value           (lane_in_value[l*VALUE_W +: VALUE_W]),
      .in_beat            (lane_in_beat[l*BEAT_W +: BEAT_W]),
      .in_row_tag         (lane_in_row_tag[l*ROW_TAG_W +: ROW_TAG_W]),
      .bank_valid         (lane_bank_valid[l]),
      .bank               (lane_bank[l*BANK_W +: BANK_W]),
      .grant_valid        (lane_grant_valid[l]),
      .grant_sel          (lane_grant_sel[l]),
      .req_valid          (lane_req_valid[l]),
      .req_key            (lane_req_key[l*KEY_W +: KEY_W]),
      .req_bucket         (lane_req_bucket[l*BUCKET_W +: BUCKET_W]),
      .req_row_tag        (lane_req_row_tag[l*ROW_TAG_W +: ROW_TAG_W]),
      .req_beat           (lane_req_beat[l*BEAT_W +: BEAT_W]),
      .value_read         (value_read),
      .value_read_address (value_read_address),
      .value_read_data    (val_rd_data[l*VALUE_W +: VALUE_W])
    );
  end

  // ----------------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------------

  for (genvar b = 0; b < B; b++) begin : g_bank
    mklu_bank u_bank (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .load_mode       (load_mode_q),
      .table_clear     (table_clear),
      .table_busy      (bank_busy[b]),
      .port_valid      (bank_port_valid[2*b +: 2]),
      .port_key        (bank_port_key[2*b*KEY_W +: 2*KEY_W]),
      .port_bucket     (bank_port_bucket[2*b*BUCKET_W +: 2*BUCKET_W]),
      .port_row_tag    (bank_port_row_tag[2*b*ROW_TAG_W +: 2*ROW_TAG_W]),
      .port_seq        (bank_port_seq[2*b*SEQ_W +: 2*SEQ_W]),
      .port_slot       (bank_port_slot[2*b*WINDOW_SLOT_W +: 2*WINDOW_SLOT_W]),
      .pop             (bank_pop[b]),
      .resp_valid      (bank_resp_valid[b]),
      .resp_hit        (bank_resp_hit[b]),
      .resp_way        (bank_resp_way[b]),
      .resp_bucket     (bank_resp_bucket[b*BUCKET_W +: BUCKET_W]),
      .resp_seq        (bank_resp_seq[b*SEQ_W +: SEQ_W]),
      .resp_cancel     (bank_resp_cancel[b]),
      .resp_cancel_seq (bank_resp_cancel_seq[b*SEQ_W +: SEQ_W]),
      .resp_load       (bank_resp_load[2*b +: 2]),
      .resp_credit     (bank_resp_credit[b])
    );
  end

  // ----------------------------------------------------------------------------
  // Reorder buffer columns
  // ----------------------------------------------------------------------------

  // Allocations and row ends are registered at the pins. Nothing reads
  // them for a dozen cycles.
  logic                          alloc_taken;
  logic [BEAT_W-1:0]             alloc_taken_beat;
  logic [L-1:0]                  alloc_taken_present;
  logic                          row_taken;
  logic [ROB_INDEX_W-1:0]        row_taken_position;
  logic [L*ROW_COUNT_W-1:0]      row_taken_count;
  logic [ROB_INDEX_W-1:0]        slot_position;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      alloc_taken <= 1'b0;
      row_taken   <= 1'b0;
    end else begin
      alloc_taken <= beat_alloc;
      row_taken   <= row_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    alloc_taken_beat    <= lane_in_beat[BEAT_W-1:0];
    alloc_taken_present <= lane_in_valid;
    row_taken_position  <= row_position;
    row_taken_count     <= lane_row_count;
    slot_position       <= value_read_address[ROB_INDEX_W-1:0];
  end

  // apply channel, registered at the pins
  logic                          apply_taken;
  logic [LOCAL_LANE_W-1:0]       apply_taken_lane;
  logic [BEAT_W-1:0]             apply_taken_beat;
  logic [SLOT_W-1:0]             apply_taken_slot;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      apply_taken <= 1'b0;
    end else begin
      apply_taken <= apply_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    apply_taken_lane <= apply_lane;
    apply_taken_beat <= apply_beat;
    apply_taken_slot <= apply_slot;
  end

  logic [ROB_BEATS-1:0]          column_complete [L];
  logic [ROB_BEATS-1:0]          column_pending  [L];
  logic [ROB_BEATS-1:0]          column_clear    [L];
  logic [ROB_INDEX_W-1:0]        column_distance [L];
  logic [LANE_W-1:0]             column_target   [L];
  logic [SLOT_W-1:0]             column_slot     [L];
  logic [BEAT_W-ROB_INDEX_W-1:0] column_upper    [L];
  logic [L-1:0]                  column_apply;

  logic [ROB_BEATS-1:0]          pick_hot;

  for (genvar l = 0; l < L; l++) begin : g_column
    assign column_apply[l] = apply_taken && apply_taken_lane == LOCAL_LANE_W'(l);

    mklu_reorder_column u_column (
      .clk               (core_clk),
      .rst_n             (rst_n),
      .alloc_valid       (alloc_taken),
      .alloc_beat        (alloc_taken_beat),
      .alloc_present     (alloc_taken_present[l]),
      .row_valid         (row_taken),
      .row_position      (row_taken_position),
      .row_count         (row_taken_count[l*ROW_COUNT_W +: ROW_COUNT_W]),
      .resp_valid        (resp_valid[2*l +: 2]),
      .resp_beat         (resp_beat[2*l*BEAT_W +: 2*BEAT_W]),
      .resp_hit          (resp_hit[2*l +: 2]),
      .resp_slot         (resp_slot[2*l*SLOT_W +: 2*SLOT_W]),
      .resp_cancel       (resp_cancel[2*l +: 2]),
      .resp_cancel_seq   (resp_cancel_seq[2*l*SEQ_W +: 2*SEQ_W]),
      .complete_next     (column_complete[l]),
      .pending           (column_pending[l]),
      .drain_clear       (column_clear[l]),
      .drain_hot         (pick_hot),
      .drain_distance    (column_distance[l]),
      .drain_target_lane (column_target[l]),
      .drain_slot        (column_slot[l]),
      .drain_upper       (column_upper[l]),
      .apply_valid       (column_apply[l]),
      .apply_beat        (apply_taken_beat),
      .apply_slot        (apply_taken_slot),
      .read_position     (rob_read_position),
      .read_winner       (column_read_winner[l]),
      .read_count        (column_read_count[l]),
      .slot_position     (slot_position),
      .slot_read         (val_rd_slot[l*SLOT_W +: SLOT_W])
    );

    for (genvar k = 0; k < ROB_READS; k++) begin : g_read
      assign lane_read_winner[k*L + l]                             = column_read_winner[l][k];
      assign lane_read_count[(k*L + l)*ROW_COUNT_W +: ROW_COUNT_W] = column_read_count[l][k*ROW_COUNT_W +: ROW_COUNT_W];
    end
  end

  // ----------------------------------------------------------------------------
  // Cancel drain
  // ----------------------------------------------------------------------------

  // The partitions share one apply channel and take turns, so each column
  // checks one cancel per cycle. A pending cancel is picked in the cycle
  // before the partition's turn, from the oldest beat with one and its
  // lowest lane. Beats after the newest allocation are the oldest.
  logic [ROB_BEATS-1:0]          older_mask;
  logic [ROB_BEATS-1:0]          beat_pending;
  logic [ROB_BEATS-1:0]          older_pending;
  logic [ROB_BEATS-1:0]          pick_next;
  logic [LOCAL_LANE_W-1:0]       pick_lane_next;
  logic [ROB_INDEX_W-1:0]        pick_position_next;
  logic                          pick_valid;
  logic [ROB_INDEX_W-1:0]        pick_position;
  logic [LOCAL_LANE_W-1:0]       pick_lane;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      older_mask <= '0;
    end else if (alloc_taken) begin
      for (int b = 0; b < ROB_BEATS; b++) begin
        older_mask[b] <= ROB_INDEX_W'(b) > alloc_taken_beat[ROB_INDEX_W-1:0];
      end
    end
  end

  always_comb begin
    beat_pending = '0;
    for (int l = 0; l < L; l++) begin
      beat_pending = beat_pending | column_pending[l];
    end
    older_pending  = beat_pending & older_mask;
    pick_next      = lowest_beat(older_pending != '0 ? older_pending : beat_pending);
    pick_lane_next = '0;
    for (int l = L - 1; l >= 0; l--) begin
      if ((column_pending[l] & pick_next) != '0) begin
        pick_lane_next = LOCAL_LANE_W'(l);
      end
    end
    for (int l = 0; l < L; l++) begin
      column_clear[l] = cancel_turn && pick_lane_next == LOCAL_LANE_W'(l) ? pick_next : '0;
    end
    pick_position_next = '0;
    for (int b = 0; b < ROB_BEATS; b++) begin
      pick_position_next = pick_position_next | (pick_next[b] ? ROB_INDEX_W'(b) : '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= cancel_turn && beat_pending != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    pick_hot      <= pick_next;
    pick_lane     <= pick_lane_next;
    pick_position <= pick_position_next;
  end

  // read the canceller and send the cancel
  logic [ROB_INDEX_W-1:0]        read_distance;
  logic [BEAT_W-ROB_INDEX_W-1:0] read_upper;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cancel_valid <= 1'b0;
    end else begin
      cancel_valid <= pick_valid;
    end
  end

  always_comb begin
    read_distance = column_distance[pick_lane];
    read_upper    = column_upper[pick_lane];
  end

  always_ff @(posedge core_clk) begin
    cancel_beat   <= {read_upper, pick_position} - BEAT_W'(read_distance);
    cancel_lane   <= column_target[pick_lane];
    cancel_slot   <= column_slot[pick_lane];
    cancel_same   <= read_distance == '0;
    cancel_source <= pick_lane;
  end

  // A beat stays incomplete until its cancel has landed: in the pick and
  // output registers, the top's register and the target's pin register.
  logic [ROB_BEATS-1:0]          sent_hot;
  logic [ROB_BEATS-1:0]          flying_hot;
  logic [ROB_BEATS-1:0]          draining;
  logic [ROB_BEATS-1:0]          lanes_complete;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sent_hot   <= '0;
      flying_hot <= '0;
    end else begin
      sent_hot   <= pick_valid ? pick_hot : '0;
      flying_hot <= sent_hot;
    end
  end

  always_comb begin
    draining       = (pick_valid ? pick_hot : '0) | sent_hot | flying_hot;
    lanes_complete = '1;
    for (int l = 0; l < L; l++) begin
      lanes_complete = lanes_complete & column_complete[l];
    end
  end

  always_ff @(posedge core_clk) begin
    beat_complete <= lanes_complete & ~draining;
  end

  // Every bank starts and ends its clear on the same edges.
  assign table_busy = bank_busy[0];

  // The checks wait for a first reset, since a gate-level partition or a
  // random start state gives unrelated power-up values before it. Only the
  // checks read this register, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  busy_banks_agree: assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    bank_busy == '0 || bank_busy == '1);

endmodule
