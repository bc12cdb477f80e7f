// ============================================================================
// mklu.sv : map-key lookup unit, top level
// ============================================================================

module mklu
  import mklu_pkg::*;
(
  // clocks, resets and test
  input  logic                              core_clk,
  input  logic                              scan_clk,
  input  logic                              core_rst_n,
  input  logic                              cfg_rst_n,
  output logic                              cfg_clk_out,
  input  logic                              test_mode,
  input  logic                              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]            scan_out,

  // key stream
  input  logic [LANES*KEY_W-1:0]            s_key_tdata,
  input  logic [LANES*8-1:0]                s_key_tkeep,
  input  logic                              s_key_tlast,
  input  logic                              s_key_tvalid,
  output logic                              s_key_tready,

  // value stream
  input  logic [LANES*VALUE_W-1:0]          s_val_tdata,
  input  logic                              s_val_tvalid,
  output logic                              s_val_tready,

  // offset stream
  input  logic [255:0]                      s_off_tdata,
  input  logic [31:0]                       s_off_tkeep,
  input  logic                              s_off_tlast,
  input  logic                              s_off_tvalid,
  output logic                              s_off_tready,

  // result stream
  output logic [POSITIONS*POSITION_W-1:0]   m_res_tdata,
  output logic                              m_res_tlast,
  output logic                              m_res_tvalid,
  input  logic                              m_res_tready,

  // AXI4-Lite, on cfg_clk_out
  input  logic [11:0]                       s_axil_awaddr,
  input  logic                              s_axil_awvalid,
  output logic                              s_axil_awready,
  input  logic [31:0]                       s_axil_wdata,
  input  logic [3:0]                        s_axil_wstrb,
  input  logic                              s_axil_wvalid,
  output logic                              s_axil_wready,
  output logic [1:0]                        s_axil_bresp,
  output logic                              s_axil_bvalid,
  input  logic                              s_axil_bready,
  input  logic [11:0]                       s_axil_araddr,
  input  logic                              s_axil_arvalid,
  output logic                              s_axil_arready,
  output logic [31:0]                       s_axil_rdata,
  output logic [1:0]                        s_axil_rresp,
  output logic                              s_axil_rvalid,
  input  logic                              s_axil_rready
);

  // ----------------------------------------------------------------------------
  // Signals
  // ----------------------------------------------------------------------------

  // clocks and resets
  logic                              clk;
  logic                              cfg_clk;
  logic                              core_rst_n_sync;
  logic                              result_rst_n;
  logic                              cfg_rst_n_sync;
  logic                              rst_n;

  // registers and control
  logic                              ctrl_mode;
  logic [KEY_W-1:0]                  ctrl_seed;
  logic                              clear_toggle;
  logic                              off_error_clear_toggle;
  logic                              cfg_phase;
  logic [4:0]                        status;
  logic [31:0]                       count_load_inserted;
  logic [31:0]                       count_load_duplicate;
  logic [31:0]                       count_load_rejected;
  logic [31:0]                       count_probe_entries;
  logic [31:0]                       count_probe_pairs;
  logic [31:0]                       count_probe_rows;
  logic                              hold;
  logic                              load_mode;
  logic [KEY_W-1:0]                  seed;
  logic                              table_clear;
  logic [PARTS-1:0]                  part_table_busy;
  logic                              table_busy;

  // unpack and offset decode
  logic                              key_tready;
  logic                              val_tready;
  logic                              off_tready;
  logic                              at_boundary;
  logic                              unpack_empty;
  logic                              unpack_empty_next;
  logic                              beat_valid;
  logic                              lane_room;
  logic                              rob_room;
  logic [LANES-1:0]                  lane_in_valid;
  logic [LANES*KEY_W-1:0]            lane_in_key;
  logic [LANES*VALUE_W-1:0]          lane_in_value;
  logic [LANES*BEAT_W-1:0]           lane_in_beat;
  logic [LANES*ROW_TAG_W-1:0]        lane_in_row_tag;
  logic                              alloc_valid;
  logic [BEAT_W-1:0]                 alloc_beat;
  logic [LANES-1:0]                  alloc_present;
  logic                              alloc_tlast;
  logic                              alloc_first;
  logic                              alloc_load;
  logic                              row_valid;
  logic [BEAT_W-1:0]                 row_beat;
  logic [LANES*ROW_COUNT_W-1:0]      row_end_count;
  logic [ROW_COUNT_W-1:0]            row_lead_count;
  logic [3:0]                        probe_entries;
  logic                              off_error;

  // scheduler and request crossbar
  logic                              sched_empty;
  logic [LANES-1:0]                  lane_bank_valid;
  logic [LANES*BANK_W-1:0]           lane_bank;
  logic [LANES-1:0]                  lane_grant_valid;
  logic [LANES-1:0]                  lane_grant_sel;
  logic [LANES*BANK_W-1:0]           grant_bank;
  logic [LANES-1:0]                  grant_port;
  logic [LANES*WINDOW_SLOT_W-1:0]    grant_slot;
  logic [LANES-1:0]                  lane_req_valid;
  logic [LANES*KEY_W-1:0]            lane_req_key;
  logic [LANES*BUCKET_W-1:0]         lane_req_bucket;
  logic [LANES*ROW_TAG_W-1:0]        lane_req_row_tag;
  logic [LANES*BEAT_W-1:0]           lane_req_beat;
  logic [2*BANKS-1:0]                bank_port_valid;
  logic [2*BANKS*KEY_W-1:0]          bank_port_key;
  logic [2*BANKS*BUCKET_W-1:0]       bank_port_bucket;
  logic [2*BANKS*ROW_TAG_W-1:0]      bank_port_row_tag;
  logic [2*BANKS*SEQ_W-1:0]          bank_port_seq;
  logic [2*BANKS*WINDOW_SLOT_W-1:0]  bank_port_slot;

  // banks and response crossbar
  logic [BANKS-1:0]                  bank_pop;
  logic [BANKS-1:0]                  bank_resp_valid;
  logic [BANKS-1:0]                  bank_resp_hit;
  logic [BANKS-1:0]                  bank_resp_way;
  logic [BANKS*BUCKET_W-1:0]         bank_resp_bucket;
  logic [BANKS*SEQ_W-1:0]            bank_resp_seq;
  logic [BANKS-1:0]                  bank_resp_cancel;
  logic [BANKS*SEQ_W-1:0]            bank_resp_cancel_seq;
  logic [BANKS*2-1:0]                bank_resp_load;
  logic [BANKS-1:0]                  bank_resp_credit;
  logic [2*LANES-1:0]                resp_valid;
  logic [2*LANES*BEAT_W-1:0]         resp_beat;
  logic [2*LANES-1:0]                resp_hit;
  logic [2*LANES*SLOT_W-1:0]         resp_slot;
  logic [2*LANES-1:0]                resp_cancel;
  logic [2*LANES*SEQ_W-1:0]          resp_cancel_seq;
  logic [2*LANES*2-1:0]              resp_load;

  // reorder buffer and resolver
  logic                              rob_empty;
  logic [4:0]                        load_inserted;
  logic [4:0]                        load_duplicate;
  logic [4:0]                        load_rejected;
  logic [ROB_BEATS-1:0]              beat_ready;
  logic [ROB_BEATS-1:0]              beat_ready_now;
  logic [ROB_BEATS-1:0]              beat_partial;
  logic [ROB_BEATS-1:0]              beat_empty_last;
  logic [ROB_INDEX_W-1:0]            head_position;
  logic                              rob_full;
  logic                              free_head;
  logic [ROB_INDEX_W-1:0]            take_position;
  logic [PARTS*ROB_INDEX_W-1:0]      read_position;
  logic [ROB_BEATS-1:0]              take_hot;
  logic [BEAT_W-1:0]                 select_beat;
  logic [LANES-1:0]                  select_present;
  logic [ROW_COUNT_W-1:0]            select_lead_count;
  logic                              select_tlast;
  logic                              select_first;
  logic                              select_load;
  logic [ROB_READS*LANES-1:0]        read_winner;
  logic [ROB_READS*LANES*ROW_COUNT_W-1:0] read_count;
  logic                              val_rd_valid;
  logic [BEAT_W-1:0]                 val_rd_addr;
  logic [LANES*VALUE_W-1:0]          val_rd_data;
  logic [LANES*SLOT_W-1:0]           val_rd_slot;

  // reorder buffer columns in the partitions
  logic [PARTS*ROB_BEATS-1:0]        part_complete;
  logic [PARTS-1:0]                  cancel_turn;
  logic [PARTS-1:0]                  part_cancel_valid;
  logic [PARTS*BEAT_W-1:0]           part_cancel_beat;
  logic [PARTS*LANE_W-1:0]           part_cancel_lane;
  logic [PARTS*SLOT_W-1:0]           part_cancel_slot;
  logic [PARTS-1:0]                  part_cancel_same;
  logic [PARTS*LOCAL_LANE_W-1:0]     part_cancel_source;
  logic [PARTS-1:0]                  apply_valid;
  logic [LOCAL_LANE_W-1:0]           apply_lane;
  logic [BEAT_W-1:0]                 apply_beat;
  logic [SLOT_W-1:0]                 apply_slot;
  logic                              res_tvalid;
  logic                              res_tlast;
  logic [3:0]                        pairs_emitted;
  logic [3:0]                        rows_emitted;
  logic                              resolver_idle;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  mklu_clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .core_clk_int    (clk),
    .cfg_clk_int     (cfg_clk),
    .cfg_clk_out     (cfg_clk_out),
    .core_rst_n_sync (core_rst_n_sync),
    .cfg_rst_n_sync  (cfg_rst_n_sync)
  );

  // One register stage spreads the core reset over the die; the minimum
  // reset length of 8 cycles covers it and the synchronizer.
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n_sync;
  end

  // The stream ports follow the synchronized reset, which asserts at once,
  // so no transfer is taken while the pipeline is in reset.
  assign s_key_tready = key_tready & core_rst_n_sync & rst_n;
  assign s_val_tready = val_tready & core_rst_n_sync & rst_n;
  assign s_off_tready = off_tready & core_rst_n_sync & rst_n;

  // The result port stands at the east edge, a die's width from the clock
  // and reset corner, so it has a synchronizer of its own beside it. The
  // packer's valid is low until well after this releases.
  mklu_reset_sync u_result_reset_sync (
    .clk         (clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (result_rst_n)
  );

  assign m_res_tvalid = res_tvalid & result_rst_n;
  assign m_res_tlast  = res_tlast & result_rst_n;

  // ----------------------------------------------------------------------------
  // Registers and control
  // ----------------------------------------------------------------------------

  mklu_registers u_registers (
    .clk                    (cfg_clk),
    .rst_n                  (cfg_rst_n_sync),
    .s_axil_awaddr          (s_axil_awaddr),
    .s_axil_awvalid         (s_axil_awvalid),
    .s_axil_awready         (s_axil_awready),
    .s_axil_wdata           (s_axil_wdata),
    .s_axil_wstrb           (s_axil_wstrb),
    .s_axil_wvalid          (s_axil_wvalid),
    .s_axil_wready          (s_axil_wready),
    .s_axil_bresp           (s_axil_bresp),
    .s_axil_bvalid          (s_axil_bvalid),
    .s_axil_bready          (s_axil_bready),
    .s_axil_araddr          (s_axil_araddr),
    .s_axil_arvalid         (s_axil_arvalid),
    .s_axil_arready         (s_axil_arready),
    .s_axil_rdata           (s_axil_rdata),
    .s_axil_rresp           (s_axil_rresp),
    .s_axil_rvalid          (s_axil_rvalid),
    .s_axil_rready          (s_axil_rready),
    .ctrl_mode              (ctrl_mode),
    .ctrl_seed              (ctrl_seed),
    .clear_toggle           (clear_toggle),
    .off_error_clear_toggle (off_error_clear_toggle),
    .cfg_phase              (cfg_phase),
    .status                 (status),
    .count_load_inserted    (count_load_inserted),
    .count_load_duplicate   (count_load_duplicate),
    .count_load_rejected    (count_load_rejected),
    .count_probe_entries    (count_probe_entries),
    .count_probe_pairs      (count_probe_pairs),
    .count_probe_rows       (count_probe_rows)
  );

  assign table_busy = |part_table_busy;

  mklu_control u_control (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .cfg_rst_n              (cfg_rst_n_sync),
    .ctrl_mode              (ctrl_mode),
    .ctrl_seed              (ctrl_seed),
    .clear_toggle           (clear_toggle),
    .off_error_clear_toggle (off_error_clear_toggle),
    .cfg_phase              (cfg_phase),
    .at_boundary            (at_boundary),
    .unpack_empty           (unpack_empty),
    .unpack_empty_next      (unpack_empty_next),
    .sched_empty            (sched_empty),
    .rob_empty              (rob_empty & resolver_idle),
    .table_busy             (table_busy),
    .off_error              (off_error),
    .inc_probe_entries      (probe_entries),
    .inc_probe_pairs        (pairs_emitted),
    .inc_probe_rows         (rows_emitted),
    .inc_load_inserted      (load_inserted),
    .inc_load_duplicate     (load_duplicate),
    .inc_load_rejected      (load_rejected),
    .hold                   (hold),
    .load_mode              (load_mode),
    .seed                   (seed),
    .table_clear            (table_clear),
    .status                 (status),
    .count_load_inserted    (count_load_inserted),
    .count_load_duplicate   (count_load_duplicate),
    .count_load_rejected    (count_load_rejected),
    .count_probe_entries    (count_probe_entries),
    .count_probe_pairs      (count_probe_pairs),
    .count_probe_rows       (count_probe_rows)
  );

  // ----------------------------------------------------------------------------
  // Unpack and offset decode
  // ----------------------------------------------------------------------------

  mklu_unpack u_unpack (
    .clk               (clk),
    .rst_n             (rst_n),
    .load_mode         (load_mode),
    .hold              (hold),
    .lane_room         (lane_room),
    .rob_room          (rob_room),
    .at_boundary       (at_boundary),
    .unpack_empty      (unpack_empty),
    .unpack_empty_next (unpack_empty_next),
    .s_key_tdata       (s_key_tdata),
    .s_key_tkeep       (s_key_tkeep),
    .s_key_tlast       (s_key_tlast),
    .s_key_tvalid      (s_key_tvalid),
    .s_key_tready      (key_tready),
    .s_val_tdata       (s_val_tdata),
    .s_val_tvalid      (s_val_tvalid),
    .s_val_tready      (val_tready),
    .s_off_tdata       (s_off_tdata),
    .s_off_tkeep       (s_off_tkeep),
    .s_off_tlast       (s_off_tlast),
    .s_off_tvalid      (s_off_tvalid),
    .s_off_tready      (off_tready),
    .beat_valid        (beat_valid),
    .lane_in_valid     (lane_in_valid),
    .lane_in_key       (lane_in_key),
    .lane_in_value     (lane_in_value),
    .lane_in_beat      (lane_in_beat),
    .lane_in_row_tag   (lane_in_row_tag),
    .alloc_valid       (alloc_valid),
    .alloc_beat        (alloc_beat),
    .alloc_present     (alloc_present),
    .alloc_tlast       (alloc_tlast),
    .alloc_first       (alloc_first),
    .alloc_load        (alloc_load),
    .row_valid         (row_valid),
    .row_beat          (row_beat),
    .row_end_count     (row_end_count),
    .row_lead_count    (row_lead_count),
    .probe_entries     (probe_entries),
    .off_error         (off_error)
  );

  // ----------------------------------------------------------------------------
  // Scheduler and request crossbar
  // ----------------------------------------------------------------------------

  mklu_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .load_mode        (load_mode),
    .lanes_start      (beat_valid),
    .lanes_present    (lane_in_valid),
    .lane_room        (lane_room),
    .sched_empty      (sched_empty),
    .lane_bank_valid  (lane_bank_valid),
    .lane_bank        (lane_bank),
    .lane_grant_valid (lane_grant_valid),
    .lane_grant_sel   (lane_grant_sel),
    .bank_pop         (bank_pop),
    .grant_bank       (grant_bank),
    .grant_port       (grant_port),
    .grant_slot       (grant_slot)
  );

  mklu_request_xbar u_request_xbar (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_grant_valid  (lane_grant_valid),
    .grant_bank        (grant_bank),
    .grant_port        (grant_port),
    .grant_slot        (grant_slot),
    .lane_req_valid    (lane_req_valid),
    .lane_req_key      (lane_req_key),
    .lane_req_bucket   (lane_req_bucket),
    .lane_req_row_tag  (lane_req_row_tag),
    .lane_req_beat     (lane_req_beat),
    .bank_port_valid   (bank_port_valid),
    .bank_port_key     (bank_port_key),
    .bank_port_bucket  (bank_port_bucket),
    .bank_port_row_tag (bank_port_row_tag),
    .bank_port_seq     (bank_port_seq),
    .bank_port_slot    (bank_port_slot)
  );

  // ----------------------------------------------------------------------------
  // Partitions
  // ----------------------------------------------------------------------------

  localparam int LP = LANES_PER_PART;
  localparam int SP = PART_SCAN_CHAINS;

  logic [ROB_READS*LP-1:0]             part_read_winner [PARTS];
  logic [ROB_READS*LP*ROW_COUNT_W-1:0] part_read_count  [PARTS];

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    mklu_part u_part (
      .core_clk             (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .scan_in              (scan_in[TOP_SCAN_CHAINS + p*SP +: SP]),
      .scan_out             (scan_out[TOP_SCAN_CHAINS + p*SP +: SP]),
      .seed                 (seed),
      .load_mode            (load_mode),
      .table_clear          (table_clear),
      .table_busy           (part_table_busy[p]),
      .lane_in_valid        (lane_in_valid[p*LP +: LP]),
      .lane_in_key          (lane_in_key[p*LP*KEY_W +: LP*KEY_W]),
      .lane_in_value        (lane_in_value[p*LP*VALUE_W +: LP*VALUE_W]),
      .lane_in_beat         (lane_in_beat[p*LP*BEAT_W +: LP*BEAT_W]),
      .lane_in_row_tag      (lane_in_row_tag[p*LP*ROW_TAG_W +: LP*ROW_TAG_W]),
      .lane_bank_valid      (lane_bank_valid[p*LP +: LP]),
      .lane_bank            (lane_bank[p*LP*BANK_W +: LP*BANK_W]),
      .lane_grant_valid     (lane_grant_valid[p*LP +: LP]),
      .lane_grant_sel       (lane_grant_sel[p*LP +: LP]),
      .lane_req_valid       (lane_req_valid[p*LP +: LP]),
      .lane_req_key         (lane_req_key[p*LP*KEY_W +: LP*KEY_W]),
      .lane_req_bucket      (lane_req_bucket[p*LP*BUCKET_W +: LP*BUCKET_W]),
      .lane_req_row_tag     (lane_req_row_tag[p*LP*ROW_TAG_W +: LP*ROW_TAG_W]),
      .lane_req_beat        (lane_req_beat[p*LP*BEAT_W +: LP*BEAT_W]),
      .bank_port_valid      (bank_port_valid[p*2*LP +: 2*LP]),
      .bank_port_key        (bank_port_key[p*2*LP*KEY_W +: 2*LP*KEY_W]),
      .bank_port_bucket     (bank_port_bucket[p*2*LP*BUCKET_W +: 2*LP*BUCKET_W]),
      .bank_port_row_tag    (bank_port_row_tag[p*2*LP*ROW_TAG_W +: 2*LP*ROW_TAG_W]),
      .bank_port_seq        (bank_port_seq[p*2*LP*SEQ_W +: 2*LP*SEQ_W]),
      .bank_port_slot       (bank_port_slot[p*2*LP*WINDOW_SLOT_W +: 2*LP*WINDOW_SLOT_W]),
      .bank_pop             (bank_pop[p*LP +: LP]),
      .bank_resp_valid      (bank_resp_valid[p*LP +: LP]),
      .bank_resp_hit        (bank_resp_hit[p*LP +: LP]),
      .bank_resp_way        (bank_resp_way[p*LP +: LP]),
      .bank_resp_bucket     (bank_resp_bucket[p*LP*BUCKET_W +: LP*BUCKET_W]),
      .bank_resp_seq        (bank_resp_seq[p*LP*SEQ_W +: LP*SEQ_W]),
      .bank_resp_cancel     (bank_resp_cancel[p*LP +: LP]),
      .bank_resp_cancel_seq (bank_resp_cancel_seq[p*LP*SEQ_W +: LP*SEQ_W]),
      .bank_resp_load       (bank_resp_load[p*LP*2 +: LP*2]),
      .bank_resp_credit     (bank_resp_credit[p*LP +: LP]),
      .val_rd_valid         (val_rd_valid),
      .val_rd_addr          (val_rd_addr),
      .val_rd_data          (val_rd_data[p*LP*VALUE_W +: LP*VALUE_W]),
      .val_rd_slot          (val_rd_slot[p*LP*SLOT_W +: LP*SLOT_W]),
      .beat_alloc           (alloc_valid),
      .row_valid            (row_valid),
      .row_position         (row_beat[ROB_INDEX_W-1:0]),
      .lane_row_count       (row_end_count[p*LP*ROW_COUNT_W +: LP*ROW_COUNT_W]),
      .resp_valid           (resp_valid[p*2*LP +: 2*LP]),
      .resp_beat            (resp_beat[p*2*LP*BEAT_W +: 2*LP*BEAT_W]),
      .resp_hit             (resp_hit[p*2*LP +: 2*LP]),
      .resp_slot            (resp_slot[p*2*LP*SLOT_W +: 2*LP*SLOT_W]),
      .resp_cancel          (resp_cancel[p*2*LP +: 2*LP]),
      .resp_cancel_seq      (resp_cancel_seq[p*2*LP*SEQ_W +: 2*LP*SEQ_W]),
      .beat_complete        (part_complete[p*ROB_BEATS +: ROB_BEATS]),
      .cancel_turn          (cancel_turn[p]),
      .cancel_valid         (part_cancel_valid[p]),
      .cancel_beat          (part_cancel_beat[p*BEAT_W +: BEAT_W]),
      .cancel_lane          (part_cancel_lane[p*LANE_W +: LANE_W]),
      .cancel_slot          (part_cancel_slot[p*SLOT_W +: SLOT_W]),
      .cancel_same          (part_cancel_same[p]),
      .cancel_source        (part_cancel_source[p*LOCAL_LANE_W +: LOCAL_LANE_W]),
      .apply_valid          (apply_valid[p]),
      .apply_lane           (apply_lane),
      .apply_beat           (apply_beat),
      .apply_slot           (apply_slot),
      .rob_read_position    (read_position[p*ROB_INDEX_W +: ROB_INDEX_W]),
      .lane_read_winner     (part_read_winner[p]),
      .lane_read_count      (part_read_count[p])
    );

    for (genvar k = 0; k < ROB_READS; k++) begin : g_read
      assign read_winner[k*LANES + p*LP +: LP]                         = part_read_winner[p][k*LP +: LP];
      assign read_count[(k*LANES + p*LP)*ROW_COUNT_W +: LP*ROW_COUNT_W] = part_read_count[p][k*LP*ROW_COUNT_W +: LP*ROW_COUNT_W];
    end
  end

  // The top's own chains are stitched in the layout.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // ----------------------------------------------------------------------------
  // Response crossbar
  // ----------------------------------------------------------------------------

  mklu_response_xbar u_response_xbar (
    .clk                  (clk),
    .rst_n                (rst_n),
    .bank_resp_valid      (bank_resp_valid),
    .bank_resp_hit        (bank_resp_hit),
    .bank_resp_way        (bank_resp_way),
    .bank_resp_bucket     (bank_resp_bucket),
    .bank_resp_seq        (bank_resp_seq),
    .bank_resp_cancel     (bank_resp_cancel),
    .bank_resp_cancel_seq (bank_resp_cancel_seq),
    .bank_resp_load       (bank_resp_load),
    .bank_resp_credit     (bank_resp_credit),
    .resp_valid           (resp_valid),
    .resp_beat            (resp_beat),
    .resp_hit             (resp_hit),
    .resp_slot            (resp_slot),
    .resp_cancel          (resp_cancel),
    .resp_cancel_seq      (resp_cancel_seq),
    .resp_load            (resp_load)
  );

  // ----------------------------------------------------------------------------
  // Reorder buffer and resolver
  // ----------------------------------------------------------------------------

  mklu_reorder_buffer u_reorder_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .alloc_valid        (alloc_valid),
    .alloc_beat         (alloc_beat),
    .alloc_present      (alloc_present),
    .alloc_tlast        (alloc_tlast),
    .alloc_first        (alloc_first),
    .alloc_load         (alloc_load),
    .rob_room           (rob_room),
    .rob_empty          (rob_empty),
    .row_valid          (row_valid),
    .row_beat           (row_beat),
    .row_end_count      (row_end_count),
    .row_lead_count     (row_lead_count),
    .resp_valid         (resp_valid),
    .resp_load          (resp_load),
    .load_inserted      (load_inserted),
    .load_duplicate     (load_duplicate),
    .load_rejected      (load_rejected),
    .part_complete      (part_complete),
    .cancel_turn        (cancel_turn),
    .part_cancel_valid  (part_cancel_valid),
    .part_cancel_beat   (part_cancel_beat),
    .part_cancel_lane   (part_cancel_lane),
    .part_cancel_slot   (part_cancel_slot),
    .part_cancel_same   (part_cancel_same),
    .part_cancel_source (part_cancel_source),
    .apply_valid        (apply_valid),
    .apply_lane         (apply_lane),
    .apply_beat         (apply_beat),
    .apply_slot         (apply_slot),
    .beat_ready         (beat_ready),
    .beat_ready_now     (beat_ready_now),
    .beat_partial       (beat_partial),
    .beat_empty_last    (beat_empty_last),
    .head_position      (head_position),
    .rob_full           (rob_full),
    .free_head          (free_head),
    .take_position      (take_position),
    .take_hot           (take_hot),
    .select_beat        (select_beat),
    .select_present     (select_present),
    .select_lead_count  (select_lead_count),
    .select_tlast       (select_tlast),
    .select_first       (select_first),
    .select_load        (select_load)
  );

  mklu_resolver u_resolver (
    .clk               (clk),
    .rst_n             (rst_n),
    .beat_ready        (beat_ready),
    .beat_ready_now    (beat_ready_now),
    .beat_partial      (beat_partial),
    .beat_empty_last   (beat_empty_last),
    .head_position     (head_position),
    .rob_full          (rob_full),
    .free_head         (free_head),
    .take_position     (take_position),
    .read_position     (read_position),
    .take_hot          (take_hot),
    .select_beat       (select_beat),
    .select_present    (select_present),
    .select_lead_count (select_lead_count),
    .select_tlast      (select_tlast),
    .select_first      (select_first),
    .select_load       (select_load),
    .read_winner       (read_winner),
    .read_count        (read_count),
    .val_rd_valid      (val_rd_valid),
    .val_rd_addr       (val_rd_addr),
    .val_rd_data       (val_rd_data),
    .val_rd_slot       (val_rd_slot),
    .m_res_tdata       (m_res_tdata),
    .m_res_tlast       (res_tlast),
    .m_res_tvalid      (res_tvalid),
    .m_res_tready      (m_res_tready),
    .pairs_emitted     (pairs_emitted),
    .rows_emitted      (rows_emitted),
    .resolver_idle     (resolver_idle)
  );

  // ----------------------------------------------------------------------------
  // Assertions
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

  // The path from the seed to the partitions' seed registers is a two-cycle
  // multicycle path, so those registers hold the new seed only from the
  // second edge after a change. No key may enter a lane's first hash stage
  // at the edge of the change or at the two edges after it.
  seed_settled_before_hash: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $past(seed) == $past(seed, 2) || (lane_in_valid | $past(lane_in_valid) | $past(lane_in_valid, 2)) == '0);

endmodule
