// ============================================================================
// mklu_part.sv : partition of two lanes and two banks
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
  output logic [LANES_PER_PART*VALUE_W-1:0]              val_rd_data
);

  localparam int L = LANES_PER_PART;
  localparam int B = LANES_PER_PART;

  logic              load_mode_q;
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
      .seed               (seed),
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

  // Every bank starts and ends its clear on the same edges.
  assign table_busy = bank_busy[0];

  busy_banks_agree: assert property (@(posedge core_clk) disable iff (!rst_n)
    bank_busy == '0 || bank_busy == '1);

endmodule
