// ============================================================================
// mklu_lane.sv : lane hash, request queue and value staging
// ============================================================================

module mklu_lane
  import mklu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [KEY_W-1:0]     seed,
  input  logic                 load_mode,

  input  logic                 in_valid,
  input  logic [KEY_W-1:0]     in_key,
  input  logic [VALUE_W-1:0]   in_value,
  input  logic [BEAT_W-1:0]    in_beat,
  input  logic [ROW_TAG_W-1:0] in_row_tag,

  output logic                 bank_valid,
  output logic [BANK_W-1:0]    bank,

  input  logic                 grant_valid,
  input  logic                 grant_sel,
  output logic                 req_valid,
  output logic [KEY_W-1:0]     req_key,
  output logic [BUCKET_W-1:0]  req_bucket,
  output logic [ROW_TAG_W-1:0] req_row_tag,
  output logic [BEAT_W-1:0]    req_beat,

  input  logic                 value_read,
  input  logic [BEAT_W-1:0]    value_read_address,
  output logic [VALUE_W-1:0]   value_read_data
);

  logic                 stage1_clk;
  logic                 stage1_valid;
  logic [KEY_W-1:0]     stage1_key;
  logic [BEAT_W-1:0]    stage1_beat;
  logic [VALUE_W-1:0]   stage1_value;
  logic                 stage1_value_write;
  logic                 stage2_clk;
  logic                 stage2_valid;
  logic [KEY_W-1:0]     stage2_key;
  logic [BEAT_W-1:0]    stage2_beat;
  logic [BANK_W-1:0]    hash_bank;
  logic [BUCKET_W-1:0]  hash_bucket;
  logic [VALUE_W-1:0]   value_ram_data;
  logic                 value_read_pending;
  logic                 value_clk;

  // ----------------------------------------------------------------------------
  // Hash pipeline
  // ----------------------------------------------------------------------------

  // stage 1
  mklu_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_key   <= in_key;
    stage1_beat  <= in_beat;
    stage1_value <= in_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid       <= 1'b0;
      stage1_value_write <= 1'b0;
    end else begin
      stage1_valid       <= in_valid;
      stage1_value_write <= in_valid && !load_mode;
    end
  end

  // stage 2
  mklu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_key  <= stage1_key;
    stage2_beat <= stage1_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  mklu_hash u_hash (
    .stage1_clk (stage1_clk),
    .stage2_clk (stage2_clk),
    .key        (in_key),
    .seed       (seed),
    .bank       (hash_bank),
    .bucket     (hash_bucket)
  );

  // stage 3: bank to the scheduler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      bank <= hash_bank;
    end
  end

  // ----------------------------------------------------------------------------
  // Request queue
  // ----------------------------------------------------------------------------

  mklu_lane_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (stage2_valid),
    .push_key     (stage2_key),
    .push_bucket  (hash_bucket),
    .push_row_tag (in_row_tag),
    .push_beat    (stage2_beat),
    .grant_valid  (grant_valid),
    .grant_sel    (grant_sel),
    .req_valid    (req_valid),
    .req_key      (req_key),
    .req_bucket   (req_bucket),
    .req_row_tag  (req_row_tag),
    .req_beat     (req_beat)
  );

  // ----------------------------------------------------------------------------
  // Value staging
  // ----------------------------------------------------------------------------

  mklu_regfile_ram u_value_ram (
    .clk           (clk),
    .write_enable  (stage1_value_write),
    .write_address (stage1_beat),
    .write_data    (stage1_value),
    .write_mask    ('1),
    .read_enable   (value_read),
    .read_address  (value_read_address),
    .read_data     (value_ram_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_read_pending <= 1'b0;
    end else begin
      value_read_pending <= value_read;
    end
  end

  mklu_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_read_pending),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_read_data <= value_ram_data;
  end

endmodule
