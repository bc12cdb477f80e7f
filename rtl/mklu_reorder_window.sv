// ============================================================================
// mklu_reorder_window.sv : bank reorder window, two write ports
// ============================================================================

module mklu_reorder_window
  import mklu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [1:0]                    port_valid,
  input  logic [1:0][KEY_W-1:0]         port_key,
  input  logic [1:0][BUCKET_W-1:0]      port_bucket,
  input  logic [1:0][ROW_TAG_W-1:0]     port_row_tag,
  input  logic [1:0][SEQ_W-1:0]         port_seq,
  input  logic [1:0][WINDOW_SLOT_W-1:0] port_slot,

  input  logic                          pop,
  output logic                          head_valid,
  output logic [KEY_W-1:0]              head_key,
  output logic [BUCKET_W-1:0]           head_bucket,
  output logic [ROW_TAG_W-1:0]          head_row_tag,
  output logic [SEQ_W-1:0]              head_seq
);

  localparam int DEPTH   = WINDOW_DEPTH;
  localparam int ENTRY_W = KEY_W + BUCKET_W + ROW_TAG_W + SEQ_W;

  logic [ENTRY_W-1:0]       slot      [DEPTH];
  logic [ENTRY_W-1:0]       slot_next [DEPTH];
  logic [DEPTH-1:0]         write0;
  logic [DEPTH-1:0]         write1;
  logic [DEPTH-1:0]         slot_load;
  logic [DEPTH-1:0]         slot_clk;
  logic [DEPTH-1:0]         occupied;
  logic [DEPTH-1:0]         popped;
  logic [WINDOW_SLOT_W-1:0] base;
  logic [ENTRY_W-1:0]       port_entry [2];

  // ----------------------------------------------------------------------------
  // Slot writes
  // ----------------------------------------------------------------------------

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign port_entry[p] = {port_key[p], port_bucket[p], port_row_tag[p], port_seq[p]};
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write0[i]    = port_valid[0] && port_slot[0] == WINDOW_SLOT_W'(i);
      write1[i]    = port_valid[1] && port_slot[1] == WINDOW_SLOT_W'(i);
      slot_load[i] = write0[i] || write1[i];
      slot_next[i] = write0[i] ? port_entry[0] : port_entry[1];
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    mklu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge slot_clk[i]) begin
      stored <= slot_next[i];
    end

    assign slot[i] = stored;
  end

  // ----------------------------------------------------------------------------
  // Pop pointer and occupancy
  // ----------------------------------------------------------------------------

  assign popped = pop ? DEPTH'(1) << base : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      base     <= '0;
    end else begin
      occupied <= (occupied & ~popped) | slot_load;
      base     <= base + WINDOW_SLOT_W'(pop);
    end
  end

  assign head_valid = occupied[base];
  assign {head_key, head_bucket, head_row_tag, head_seq} = slot[base];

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

  no_write_to_occupied: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (slot_load & occupied) == '0);

  distinct_port_slots: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (write0 & write1) == '0);

  pop_of_occupied: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pop || head_valid);

endmodule
