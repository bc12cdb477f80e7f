// ============================================================================
// mklu_unpack.sv : stream slaves, key buffer and beat release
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

  localparam int DEPTH = 3;

  // ==========================================================================
  // Key buffer
  // ==========================================================================

  logic [LANES*KEY_W-1:0]   entry_key     [DEPTH];
  logic [LANES*VALUE_W-1:0] entry_value   [DEPTH];
  logic [LANES-1:0]         entry_present [DEPTH];
  logic [3:0]               entry_count   [DEPTH];
  logic [DEPTH-1:0]         entry_last;
  logic [DEPTH-1:0]         entry_used;
  logic [1:0]               read_index;
  logic [1:0]               write_index;
  logic [1:0]               fill;
  logic                     key_ready;
  logic                     probe_start;
  logic [BEAT_W-1:0]        beat_index;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'(DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // ==========================================================================
  // Stream handshakes
  // ==========================================================================

  logic                     stop;
  logic                     key_accept;
  logic [LANES-1:0]         port_present;
  logic [3:0]               port_count;
  logic                     port_empty;
  logic [1:0]               youngest;
  logic                     youngest_open;
  logic                     merge;
  logic                     push;

  // A new probe or load waits at a boundary while a mode, seed or clear
  // change is pending.
  assign stop         = hold & at_boundary;
  assign s_key_tready = key_ready & ~stop & (load_mode | s_val_tvalid);
  assign s_val_tready = key_ready & ~stop & ~load_mode & s_key_tvalid;
  assign key_accept   = s_key_tvalid & s_key_tready;

  always_comb begin
    port_count = '0;
    for (int i = 0; i < LANES; i++) begin
      port_present[i] = s_key_tkeep[8*i];
      port_count      = port_count + 4'(s_key_tkeep[8*i]);
    end
  end

  assign port_empty    = ~|port_present;
  assign youngest      = (write_index == 2'd0) ? 2'(DEPTH - 1) : write_index - 2'd1;
  assign youngest_open = (fill != 2'd0) & ~entry_last[youngest];

  // A beat without entries is not stored. In probe mode its tlast moves to
  // the last stored beat of the probe, which then knows it holds the last
  // entry; a probe without any entry keeps its empty tlast beat.
  assign merge = key_accept & port_empty & s_key_tlast & ~load_mode & youngest_open;
  assign push  = key_accept & (~port_empty | (s_key_tlast & ~load_mode & ~youngest_open));

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (!entry_used[e] && (write_index == 2'(e))) begin
        entry_key[e]     <= s_key_tdata;
        entry_value[e]   <= s_val_tdata;
        entry_present[e] <= port_present;
        entry_count[e]   <= port_count;
      end
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  logic                     head_valid;
  logic                     head_last;
  logic [3:0]               head_count;
  logic [LANES-1:0]         head_present;
  logic                     head_complete;
  logic                     look_ahead;
  logic                     beat_release;

  // A probe beat moves on once the beat after it is stored, because only
  // then is it known whether later entries exist to end the last row.
  assign look_ahead   = load_mode | head_last | (fill >= 2'd2);
  assign beat_release = head_valid & look_ahead & head_complete & lane_room & rob_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_used    <= '0;
      entry_last    <= '0;
      read_index    <= '0;
      write_index   <= '0;
      fill          <= '0;
      key_ready     <= 1'b0;
      at_boundary   <= 1'b1;
      probe_start   <= 1'b1;
      beat_index    <= '0;
      probe_entries <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push && (write_index == 2'(e))) begin
          entry_used[e] <= 1'b1;
          entry_last[e] <= s_key_tlast;
        end else if (beat_release && (read_index == 2'(e))) begin
          entry_used[e] <= 1'b0;
        end else if (merge && (youngest == 2'(e))) begin
          entry_last[e] <= 1'b1;
        end
      end
      if (beat_release) begin
        read_index <= next_index(read_index);
        beat_index <= beat_index + 1'b1;
      end
      if (push) begin
        write_index <= next_index(write_index);
      end
      fill      <= fill + 2'(push) - 2'(beat_release);
      key_ready <= (fill + 2'(push) - 2'(beat_release)) < 2'(DEPTH);
      if (key_accept) begin
        at_boundary <= s_key_tlast;
      end
      if (load_mode) begin
        probe_start <= 1'b1;
      end else if (beat_release) begin
        probe_start <= head_last;
      end
      probe_entries <= (key_accept && !load_mode) ? port_count : '0;
    end
  end

  // Head fields are kept in their own registers, so the release decision
  // starts at a flop instead of behind the buffer's read mux.
  logic [1:0]               head_index;
  logic                     head_write;

  assign head_index = beat_release ? next_index(read_index) : read_index;
  assign head_write = push & (write_index == head_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_last  <= 1'b0;
    end else begin
      head_valid <= head_write | entry_used[head_index];
      if (head_write) begin
        head_last <= s_key_tlast;
      end else if (merge && (youngest == head_index)) begin
        head_last <= 1'b1;
      end else begin
        head_last <= entry_last[head_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_count   <= head_write ? port_count : entry_count[head_index];
    head_present <= head_write ? port_present : entry_present[head_index];
  end

  // ==========================================================================
  // Unpack register (E0)
  // ==========================================================================

  // Data follows the head every cycle and is qualified by beat_valid, which
  // keeps the release decision off the enable of 1,600 flops.
  always_ff @(posedge clk) begin
    lane_in_key   <= entry_key[read_index];
    lane_in_value <= entry_value[read_index];
    alloc_present <= head_present;
    alloc_tlast   <= head_last;
    alloc_first   <= probe_start;
    alloc_load    <= load_mode;
    alloc_beat    <= beat_index;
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

  // Offsets stop with the keys once every accepted probe has left the key
  // buffer, so a pending change cannot starve a probe of its offsets.
  assign off_stop = load_mode | (stop & (fill == 2'd0));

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
    .head_valid      (head_valid),
    .head_count      (head_count),
    .head_present    (head_present),
    .head_last       (head_last),
    .head_first      (probe_start),
    .head_complete   (head_complete),
    .beat_release    (beat_release),
    .released_beat   (alloc_beat),
    .lane_in_row_tag (lane_in_row_tag),
    .row_valid       (row_valid),
    .row_beat        (row_beat),
    .row_end_count   (row_end_count),
    .row_lead_count  (row_lead_count),
    .off_error       (off_error),
    .decode_busy     (decode_busy)
  );

  assign unpack_empty = (fill == 2'd0) & ~beat_valid & ~decode_busy;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(key_accept && hold && at_boundary));
      assert (!(beat_release && !(lane_room && rob_room)));
      assert (!(push && fill == 2'(DEPTH)));
      assert (!(merge && push));
      assert (head_valid == entry_used[read_index]);
      assert (!head_valid || (head_last == entry_last[read_index] && head_count == entry_count[read_index]
              && head_present == entry_present[read_index]));
    end
  end

endmodule
