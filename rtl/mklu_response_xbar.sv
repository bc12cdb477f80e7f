// ============================================================================
// mklu_response_xbar.sv : bank responses to two ports per lane
// ============================================================================

module mklu_response_xbar
  import mklu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // banks
  input  logic [BANKS-1:0]                bank_resp_valid,
  input  logic [BANKS-1:0]                bank_resp_hit,
  input  logic [BANKS-1:0]                bank_resp_way,
  input  logic [BANKS*BUCKET_W-1:0]       bank_resp_bucket,
  input  logic [BANKS*SEQ_W-1:0]          bank_resp_seq,
  input  logic [BANKS-1:0]                bank_resp_cancel,
  input  logic [BANKS*SEQ_W-1:0]          bank_resp_cancel_seq,
  input  logic [BANKS*2-1:0]              bank_resp_load,
  output logic [BANKS-1:0]                bank_resp_credit,

  // lane columns, port p of lane l at index 2*l+p
  output logic [2*LANES-1:0]              resp_valid,
  output logic [2*LANES*BEAT_W-1:0]       resp_beat,
  output logic [2*LANES-1:0]              resp_hit,
  output logic [2*LANES*SLOT_W-1:0]       resp_slot,
  output logic [2*LANES-1:0]              resp_cancel,
  output logic [2*LANES*SEQ_W-1:0]        resp_cancel_seq,
  output logic [2*LANES*2-1:0]            resp_load
);

  localparam int PORTS = 2 * LANES;

  typedef struct packed {
    logic                hit;
    logic                way;
    logic [BUCKET_W-1:0] bucket;
    logic [BEAT_W-1:0]   beat;
    logic                cancel;
    logic [SEQ_W-1:0]    cancel_seq;
    logic [1:0]          load;
  } response_t;

  localparam int RESPONSE_W = $bits(response_t);

  // Flags, for each bank, whether one or more (any) and two or more (many)
  // bits below it are set. The prefix is built as a log-depth tree.
  function automatic logic [2*BANKS-1:0] count_below(input logic [BANKS-1:0] bits);
    logic [BANKS-1:0] any_set;
    logic [BANKS-1:0] many_set;
    logic [BANKS-1:0] any_next;
    logic [BANKS-1:0] many_next;
    any_set  = bits;
    many_set = '0;
    for (int span = 1; span < BANKS; span = span * 2) begin
      any_next  = any_set;
      many_next = many_set;
      for (int b = span; b < BANKS; b++) begin
        any_next[b]  = any_set[b] | any_set[b-span];
        many_next[b] = many_set[b] | many_set[b-span] | (any_set[b] & any_set[b-span]);
      end
      any_set  = any_next;
      many_set = many_next;
    end
    return {many_set[BANKS-2:0], 1'b0, any_set[BANKS-2:0], 1'b0};
  endfunction

  response_t         incoming    [BANKS];
  logic [LANES-1:0]  head_column [BANKS];
  response_t         head        [BANKS];
  logic [BANKS-1:0]  pop;

  logic [BANKS-1:0]  priority_q;
  logic [BANKS-1:0]  request     [LANES];
  logic [BANKS-1:0]  pick        [PORTS];

  response_t         port_data   [PORTS];
  logic [BANK_W-1:0] port_bank   [PORTS];
  logic [PORTS-1:0]  port_valid;

  // ==========================================================================
  // Bank queues
  // ==========================================================================

  // The queues take the responses straight from the partition ports, so the
  // queue write is the input register.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      incoming[b].hit        = bank_resp_hit[b];
      incoming[b].way        = bank_resp_way[b];
      incoming[b].bucket     = bank_resp_bucket[b*BUCKET_W +: BUCKET_W];
      incoming[b].beat       = bank_resp_seq[b*SEQ_W+LANE_W +: BEAT_W];
      incoming[b].cancel     = bank_resp_cancel[b];
      incoming[b].cancel_seq = bank_resp_cancel_seq[b*SEQ_W +: SEQ_W];
      incoming[b].load       = bank_resp_load[b*2 +: 2];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    mklu_response_queue #(
      .WIDTH (RESPONSE_W)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .write_valid (bank_resp_valid[b]),
      .write_lane  (bank_resp_seq[b*SEQ_W +: LANE_W]),
      .write_data  (incoming[b]),
      .head_column (head_column[b]),
      .head_data   (head[b]),
      .pop         (pop[b])
    );
  end

  // ==========================================================================
  // Column arbitration
  // ==========================================================================

  // Each column takes the first two heads in rotating order: banks set in
  // priority_q first, then the others, each group from bank 0 up. The
  // priority moves on by one bank every cycle, so no head waits more than
  // BANKS cycles at the front of its queue.
  always_comb begin
    logic [BANKS-1:0]   upper;
    logic [BANKS-1:0]   wrapped;
    logic [2*BANKS-1:0] upper_below;
    logic [2*BANKS-1:0] wrapped_below;
    logic               upper_any;
    logic               upper_many;
    logic [BANKS-1:0]   any_ahead;
    logic [BANKS-1:0]   many_ahead;

    pop = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        request[l][b] = head_column[b][l];
      end

      upper         = request[l] & priority_q;
      wrapped       = request[l] & ~priority_q;
      upper_below   = count_below(upper);
      wrapped_below = count_below(wrapped);
      upper_any     = upper_below[BANKS-1] | upper[BANKS-1];
      upper_many    = upper_below[2*BANKS-1] | (upper_below[BANKS-1] & upper[BANKS-1]);

      for (int b = 0; b < BANKS; b++) begin
        if (priority_q[b]) begin
          any_ahead[b]  = upper_below[b];
          many_ahead[b] = upper_below[BANKS+b];
        end else begin
          any_ahead[b]  = upper_any | wrapped_below[b];
          many_ahead[b] = upper_many | wrapped_below[BANKS+b] | (upper_any & wrapped_below[b]);
        end
      end

      pick[2*l]   = request[l] & ~any_ahead;
      pick[2*l+1] = request[l] & any_ahead & ~many_ahead;
      pop         = pop | (request[l] & ~many_ahead);
    end
  end

  // thermometer of the banks ahead, rotating by one each cycle
  always_ff @(posedge clk) begin
    if (!rst_n || priority_q[BANKS-2:0] == '0) begin
      priority_q <= '1;
    end else begin
      priority_q <= {priority_q[BANKS-2:0], 1'b0};
    end
  end

  // ==========================================================================
  // Column ports
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      port_valid[s] = |pick[s];
      port_data[s]  = '0;
      port_bank[s]  = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (pick[s][b]) begin
          port_data[s] = port_data[s] | head[b];
          port_bank[s] = port_bank[s] | BANK_W'(b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid       <= '0;
      bank_resp_credit <= '0;
    end else begin
      resp_valid       <= port_valid;
      bank_resp_credit <= pop;
    end
  end

  // no load enable, an idle port carries zeros
  always_ff @(posedge clk) begin
    for (int s = 0; s < PORTS; s++) begin
      resp_beat[s*BEAT_W +: BEAT_W]     <= port_data[s].beat;
      resp_hit[s]                       <= port_data[s].hit;
      resp_slot[s*SLOT_W +: SLOT_W]     <= {port_bank[s], port_data[s].bucket, port_data[s].way};
      resp_cancel[s]                    <= port_data[s].cancel;
      resp_cancel_seq[s*SEQ_W +: SEQ_W] <= port_data[s].cancel_seq;
      resp_load[s*2 +: 2]               <= port_data[s].load;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Only the head of a bank queue leaves, at most once per cycle, so each
  // bank keeps its order.
  logic [BANKS-1:0] bank_taken;
  logic [BANKS-1:0] bank_taken_twice;
  logic [PORTS-1:0] port_foreign;

  always_comb begin
    bank_taken       = '0;
    bank_taken_twice = '0;
    for (int s = 0; s < PORTS; s++) begin
      bank_taken_twice = bank_taken_twice | (bank_taken & pick[s]);
      bank_taken       = bank_taken | pick[s];
      port_foreign[s]  = (pick[s] & ~request[s/2]) != '0;
    end
  end

  // The checks wait for a first reset, since a gate-level partition or a
  // random start state gives unrelated power-up values before it. Only the
  // checks read this register, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    bank_taken_twice == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    port_foreign == '0);

endmodule
