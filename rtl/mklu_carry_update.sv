// ============================================================================
// mklu_carry_update.sv : carry record forwarding and cancel decision
// ============================================================================

module mklu_carry_update
  import mklu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 hit,
  input  logic [BUCKET_W-1:0]  bucket,
  input  logic                 way,
  input  logic [ROW_TAG_W-1:0] row_tag,
  input  logic [SEQ_W-1:0]     seq,

  input  logic                 stored_probe_valid,
  input  logic [ROW_TAG_W-1:0] stored_row_tag,
  input  logic [SEQ_W-1:0]     stored_seq,

  output logic                 cancel,
  output logic [SEQ_W-1:0]     cancel_seq
);

  // A probe reads its record at pop, three edges before its own update.
  // The updates of the three pops before it are written at or after that
  // read, so they are held here and take precedence, newest first.
  localparam int HISTORY = 3;

  logic [1:0]           update_valid   [HISTORY];
  logic [BUCKET_W-1:0]  update_bucket  [HISTORY];
  logic [ROW_TAG_W-1:0] update_row_tag [HISTORY];
  logic [SEQ_W-1:0]     update_seq     [HISTORY];
  logic [HISTORY-1:0]   slot_match;
  logic [HISTORY-1:0]   tag_match;
  logic                 stored_tag_match;

  // ----------------------------------------------------------------------------
  // Forwarding
  // ----------------------------------------------------------------------------

  // Slot and row tag compares run in parallel so that only the final
  // priority select follows them.
  always_comb begin
    for (int k = 0; k < HISTORY; k++) begin
      slot_match[k] = update_valid[k][way] && update_bucket[k] == bucket;
      tag_match[k]  = update_row_tag[k] == row_tag;
    end
  end

  assign stored_tag_match = stored_probe_valid && stored_row_tag == row_tag;

  always_comb begin
    cancel     = stored_tag_match;
    cancel_seq = stored_seq;
    for (int k = HISTORY - 1; k >= 0; k--) begin
      if (slot_match[k]) begin
        cancel     = tag_match[k];
        cancel_seq = update_seq[k];
      end
    end
    cancel = cancel && hit;
  end

  // ----------------------------------------------------------------------------
  // Update history
  // ----------------------------------------------------------------------------

  // one valid bit for each way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < HISTORY; k++) begin
        update_valid[k] <= '0;
      end
    end else begin
      update_valid[0] <= {hit && way, hit && !way};
      for (int k = 1; k < HISTORY; k++) begin
        update_valid[k] <= update_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    update_bucket[0]  <= bucket;
    update_row_tag[0] <= row_tag;
    update_seq[0]     <= seq;
    for (int k = 1; k < HISTORY; k++) begin
      update_bucket[k]  <= update_bucket[k-1];
      update_row_tag[k] <= update_row_tag[k-1];
      update_seq[k]     <= update_seq[k-1];
    end
  end

endmodule
