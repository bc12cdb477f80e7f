// ============================================================================
// mklu_lane_queue.sv : lane request queue, eight entries in age order
// ============================================================================

module mklu_lane_queue
  import mklu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [KEY_W-1:0]     push_key,
  input  logic [BUCKET_W-1:0]  push_bucket,
  input  logic [ROW_TAG_W-1:0] push_row_tag,
  input  logic [BEAT_W-1:0]    push_beat,

  input  logic                 grant_valid,
  input  logic                 grant_sel,

  output logic                 req_valid,
  output logic [KEY_W-1:0]     req_key,
  output logic [BUCKET_W-1:0]  req_bucket,
  output logic [ROW_TAG_W-1:0] req_row_tag,
  output logic [BEAT_W-1:0]    req_beat
);

  localparam int DEPTH   = LANE_QUEUE_DEPTH;
  localparam int ENTRY_W = KEY_W + BUCKET_W + ROW_TAG_W + BEAT_W;

  logic [ENTRY_W-1:0] entry      [DEPTH];
  logic [ENTRY_W-1:0] entry_next [DEPTH];
  logic [ENTRY_W-1:0] granted_next [DEPTH-1];
  logic [DEPTH-1:0]   occupied;
  logic [DEPTH-1:0]   first_free;
  logic [DEPTH-1:0]   last_used;
  logic [DEPTH-1:0]   shift;
  logic [DEPTH-1:0]   remaining;
  logic [DEPTH-1:0]   push_here;
  logic [DEPTH-1:0]   entry_load;
  logic [DEPTH-1:0]   entry_clk;
  logic [ENTRY_W-1:0] push_entry;
  logic [ENTRY_W-1:0] grant_entry;
  logic               req_clk;

  assign push_entry = {push_key, push_bucket, push_row_tag, push_beat};

  // ----------------------------------------------------------------------------
  // Removal and push position
  // ----------------------------------------------------------------------------

  // occupied is a thermometer with the oldest entry at bit 0
  assign first_free = ~occupied & {occupied[DEPTH-2:0], 1'b1};
  assign last_used  = occupied & ~{1'b0, occupied[DEPTH-1:1]};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shift[i] = grant_valid && (i != 0 || !grant_sel);
    end
  end

  // The grant arrives late, so it only selects between two precomputed
  // push positions. After a removal the push lands on the last used entry.
  assign push_here = push ? (grant_valid ? last_used : first_free) : '0;
  assign remaining = grant_valid ? (occupied >> 1) : occupied;

  // Data is prepared for both cases and the grant selects it last. Without
  // a grant an entry loads only on a push.
  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      entry_load[i]   = (shift[i] && occupied[i + 1]) || push_here[i];
      granted_next[i] = push && last_used[i] ? push_entry : entry[i + 1];
      entry_next[i]   = grant_valid ? granted_next[i] : push_entry;
    end
    entry_load[DEPTH-1] = push_here[DEPTH-1];
    entry_next[DEPTH-1] = push_entry;
  end

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= remaining | push_here;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    mklu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= entry_next[i];
    end

    assign entry[i] = stored;
  end

  // ----------------------------------------------------------------------------
  // Granted request
  // ----------------------------------------------------------------------------

  assign grant_entry = grant_sel ? entry[1] : entry[0];

  mklu_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    {req_key, req_bucket, req_row_tag, req_beat} <= grant_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= grant_valid;
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  // The checks wait for a first reset, since a gate-level partition or a
  // random start state gives unrelated power-up values before it. Only the
  // checks read this register, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && occupied[DEPTH-1] && !grant_valid));

  grant_of_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !grant_valid || (grant_sel ? occupied[1] : occupied[0]));

endmodule
