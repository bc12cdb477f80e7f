// ============================================================================
// mklu_bank.sv : hash bank, window, bucket compare and carry update
// ============================================================================

module mklu_bank
  import mklu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          load_mode,

  input  logic                          table_clear,
  output logic                          table_busy,

  input  logic [1:0]                    port_valid,
  input  logic [1:0][KEY_W-1:0]         port_key,
  input  logic [1:0][BUCKET_W-1:0]      port_bucket,
  input  logic [1:0][ROW_TAG_W-1:0]     port_row_tag,
  input  logic [1:0][SEQ_W-1:0]         port_seq,
  input  logic [1:0][WINDOW_SLOT_W-1:0] port_slot,

  output logic                          pop,
  output logic                          resp_valid,
  output logic                          resp_hit,
  output logic                          resp_way,
  output logic [BUCKET_W-1:0]           resp_bucket,
  output logic [SEQ_W-1:0]              resp_seq,
  output logic                          resp_cancel,
  output logic [SEQ_W-1:0]              resp_cancel_seq,
  output logic [1:0]                    resp_load,
  input  logic                          resp_credit
);

  localparam int RECORD_W  = 2 + ROW_TAG_W + SEQ_W;
  localparam int WORD_W    = 2 * KEY_W;
  localparam int CARRY_W   = 2 * RECORD_W;
  localparam int ROW_W     = BUCKET_W - 1;
  localparam int CREDIT_W  = $clog2(RESP_QUEUE_DEPTH + 1);

  localparam logic [RECORD_W-1:0] LOADED_RECORD = {1'b1, 1'b0, {(RECORD_W - 2){1'b0}}};

  // window head
  logic                 head_valid;
  logic [KEY_W-1:0]     head_key;
  logic [BUCKET_W-1:0]  head_bucket;
  logic [ROW_TAG_W-1:0] head_row_tag;
  logic [SEQ_W-1:0]     head_seq;

  // pop control
  logic                 pop_now;
  logic                 parity;
  logic [CREDIT_W-1:0]  credit;

  // table clear
  logic                 clearing;
  logic [ROW_W-1:0]     clear_row;

  // read stage
  logic                 read_clk;
  logic                 read_load;
  logic [KEY_W-1:0]     read_key;
  logic [BUCKET_W-1:0]  read_bucket;
  logic [ROW_TAG_W-1:0] read_row_tag;
  logic [SEQ_W-1:0]     read_seq;

  // memories
  logic                 bucket_write;
  logic [WORD_W-1:0]    bucket_write_word;
  logic [WORD_W-1:0]    bucket_read_word;
  logic [1:0]           carry_update;
  logic [1:0]           carry_write;
  logic [ROW_W-1:0]     carry_write_row;
  logic [CARRY_W-1:0]   carry_write_data;
  logic [CARRY_W-1:0]   carry_write_mask;
  logic [RECORD_W-1:0]  update_record;
  logic [CARRY_W-1:0]   carry_read_word [2];

  // data stage
  logic                 data_clk;
  logic                 data_valid;
  logic                 data_load;
  logic [KEY_W-1:0]     data_key;
  logic [BUCKET_W-1:0]  data_bucket;
  logic [ROW_TAG_W-1:0] data_row_tag;
  logic [SEQ_W-1:0]     data_seq;
  logic [WORD_W-1:0]    data_word;
  logic [RECORD_W-1:0]  data_record [2];
  logic                 data_forward;

  // key compare
  logic [WORD_W-1:0]    bucket_word;
  logic [1:0]           key_valid;
  logic [1:0]           key_match;
  logic                 match_way;
  logic [1:0]           outcome;
  logic                 outcome_way;
  logic [1:0]           key_valid_after;

  // compare stage
  logic                 compare_clk;
  logic                 compare_valid;
  logic                 compare_load;
  logic                 compare_hit;
  logic                 compare_way;
  logic [1:0]           compare_outcome;
  logic [KEY_W-1:0]     compare_key;
  logic [KEY_W-1:0]     compare_other_key;
  logic [1:0]           compare_key_valid;
  logic [BUCKET_W-1:0]  compare_bucket;
  logic [ROW_TAG_W-1:0] compare_row_tag;
  logic [SEQ_W-1:0]     compare_seq;
  logic [RECORD_W-2:0]  compare_record;

  // update stage
  logic                 probe_hit;
  logic                 insert;
  logic                 cancel;
  logic [SEQ_W-1:0]     cancel_seq;

  // last insert
  logic                 insert_clk;
  logic [WORD_W-1:0]    insert_word;
  logic [1:0]           insert_key_valid;

  // ----------------------------------------------------------------------------
  // Reorder window
  // ----------------------------------------------------------------------------

  mklu_reorder_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .port_valid   (port_valid),
    .port_key     (port_key),
    .port_bucket  (port_bucket),
    .port_row_tag (port_row_tag),
    .port_seq     (port_seq),
    .port_slot    (port_slot),
    .pop          (pop_now),
    .head_valid   (head_valid),
    .head_key     (head_key),
    .head_bucket  (head_bucket),
    .head_row_tag (head_row_tag),
    .head_seq     (head_seq)
  );

  // ----------------------------------------------------------------------------
  // Pop rule, parity and response credit
  // ----------------------------------------------------------------------------

  // Loads pop on even cycles only, so that the bucket write three cycles
  // later falls on an odd cycle and never meets a read.
  assign pop_now = head_valid && credit != '0 && !(load_mode && parity) && !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
      credit <= CREDIT_W'(RESP_QUEUE_DEPTH);
      pop    <= 1'b0;
    end else begin
      parity <= !parity;
      credit <= credit - CREDIT_W'(pop_now) + CREDIT_W'(resp_credit);
      pop    <= pop_now;
    end
  end

  // ----------------------------------------------------------------------------
  // Table clear
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b0;
      clear_row <= '0;
    end else if (table_clear) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clearing  <= clear_row != '1;
      clear_row <= clear_row + 1'b1;
    end
  end

  // The busy output falls one edge after the last row is written. This
  // keeps it apart from the clearing flag, which drives every carry write
  // mux, so that it leaves the partition from a lightly loaded register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
    end else begin
      table_busy <= table_clear || clearing;
    end
  end

  // ----------------------------------------------------------------------------
  // Read stage (E9): memories capture the head address
  // ----------------------------------------------------------------------------

  mklu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pop_now),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_load    <= load_mode;
    read_key     <= head_key;
    read_bucket  <= head_bucket;
    read_row_tag <= head_row_tag;
    read_seq     <= head_seq;
  end

  mklu_bucket_ram u_bucket_ram (
    .clk          (clk),
    .enable       (pop_now || bucket_write),
    .write_enable (bucket_write),
    .address      (bucket_write ? compare_bucket : head_bucket),
    .write_data   (bucket_write_word),
    .read_data    (bucket_read_word)
  );

  // Both carry memories share the write row. A clear writes zero records
  // through the full mask, an update writes one record through half of it.
  assign update_record    = compare_load ? LOADED_RECORD : {1'b1, 1'b1, compare_row_tag, compare_seq};
  assign carry_write_row  = clearing ? clear_row : compare_bucket[BUCKET_W-1:1];
  assign carry_write_data = clearing ? '0 : {update_record, update_record};
  assign carry_write_mask = clearing          ? '1
                          : compare_bucket[0] ? {{RECORD_W{1'b1}}, {RECORD_W{1'b0}}}
                          :                     {{RECORD_W{1'b0}}, {RECORD_W{1'b1}}};

  for (genvar w = 0; w < 2; w++) begin : g_carry
    assign carry_update[w] = (probe_hit || insert) && compare_way == 1'(w);
    assign carry_write[w]  = clearing || carry_update[w];

    mklu_regfile_ram u_carry_ram (
      .clk           (clk),
      .write_enable  (carry_write[w]),
      .write_address (carry_write_row),
      .write_data    (carry_write_data),
      .write_mask    (carry_write_mask),
      .read_enable   (pop_now),
      .read_address  (head_bucket[BUCKET_W-1:1]),
      .read_data     (carry_read_word[w])
    );
  end

  // ----------------------------------------------------------------------------
  // Data stage (E10): read data registered
  // ----------------------------------------------------------------------------

  mklu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_load    <= read_load;
    data_key     <= read_key;
    data_bucket  <= read_bucket;
    data_row_tag <= read_row_tag;
    data_seq     <= read_seq;
    data_word    <= bucket_read_word;
    data_forward <= insert && compare_bucket == read_bucket;
    for (int w = 0; w < 2; w++) begin
      data_record[w] <= read_bucket[0] ? carry_read_word[w][CARRY_W-1:RECORD_W] : carry_read_word[w][RECORD_W-1:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Key compare (E11)
  // ----------------------------------------------------------------------------

  // The load popped two cycles earlier writes its bucket at the edge that
  // registers this read, so its word and key-valid bits replace the read.
  // The bucket compare for this is made one stage early.
  assign bucket_word = data_forward ? insert_word : data_word;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      key_valid[w] = data_forward ? insert_key_valid[w] : data_record[w][RECORD_W-1];
      key_match[w] = key_valid[w] && bucket_word[w*KEY_W +: KEY_W] == data_key;
    end
  end

  assign match_way = !key_match[0];

  always_comb begin
    key_valid_after = key_valid;
    if (key_match != '0) begin
      outcome     = LOAD_DUPLICATE;
      outcome_way = match_way;
    end else if (!key_valid[0]) begin
      outcome            = LOAD_INSERTED;
      outcome_way        = 1'b0;
      key_valid_after[0] = 1'b1;
    end else if (!key_valid[1]) begin
      outcome            = LOAD_INSERTED;
      outcome_way        = 1'b1;
      key_valid_after[1] = 1'b1;
    end else begin
      outcome     = LOAD_REJECTED;
      outcome_way = 1'b0;
    end
  end

  // pop is the valid bit of the read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid    <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      data_valid    <= pop;
      compare_valid <= data_valid;
    end
  end

  mklu_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  // An insert takes way 0 whenever it is free, so key_valid[0] alone picks
  // the key that stays in the bucket word.
  always_ff @(posedge compare_clk) begin
    compare_load      <= data_load;
    compare_hit       <= key_match != '0;
    compare_way       <= data_load ? outcome_way : match_way && key_match[1];
    compare_outcome   <= outcome;
    compare_key       <= data_key;
    compare_other_key <= key_valid[0] ? bucket_word[KEY_W-1:0] : bucket_word[WORD_W-1:KEY_W];
    compare_key_valid <= key_valid_after;
    compare_bucket    <= data_bucket;
    compare_row_tag   <= data_row_tag;
    compare_seq       <= data_seq;
    compare_record    <= data_record[match_way][RECORD_W-2:0];
  end

  // ----------------------------------------------------------------------------
  // Carry update and response (E12)
  // ----------------------------------------------------------------------------

  assign probe_hit         = compare_valid && !compare_load && compare_hit;
  assign insert            = compare_valid && compare_load && compare_outcome == LOAD_INSERTED;
  assign bucket_write      = insert;
  assign bucket_write_word = compare_way ? {compare_key, compare_other_key} : {compare_other_key, compare_key};

  mklu_carry_update u_carry_update (
    .clk                (clk),
    .rst_n              (rst_n),
    .hit                (probe_hit),
    .bucket             (compare_bucket),
    .way                (compare_way),
    .row_tag            (compare_row_tag),
    .seq                (compare_seq),
    .stored_probe_valid (compare_record[RECORD_W-2]),
    .stored_row_tag     (compare_record[RECORD_W-3:SEQ_W]),
    .stored_seq         (compare_record[SEQ_W-1:0]),
    .cancel             (cancel),
    .cancel_seq         (cancel_seq)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid  <= 1'b0;
      resp_hit    <= 1'b0;
      resp_way    <= 1'b0;
      resp_cancel <= 1'b0;
      resp_load   <= LOAD_NONE;
    end else begin
      resp_valid  <= compare_valid;
      resp_hit    <= probe_hit;
      resp_way    <= compare_valid && compare_way;
      resp_cancel <= cancel;
      resp_load   <= compare_valid && compare_load ? compare_outcome : LOAD_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      resp_bucket     <= compare_bucket;
      resp_seq        <= compare_seq;
      resp_cancel_seq <= cancel_seq;
    end
  end

  // last insert
  mklu_clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (insert),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    insert_word      <= bucket_write_word;
    insert_key_valid <= compare_key_valid;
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

  no_pop_without_credit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pop_now || credit != '0);

  credit_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    credit <= CREDIT_W'(RESP_QUEUE_DEPTH));

  bucket_port_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(pop_now && bucket_write));

  no_request_in_clear: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !clearing || (port_valid == '0 && !compare_valid));

endmodule
