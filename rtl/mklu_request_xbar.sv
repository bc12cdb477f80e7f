// ============================================================================
// mklu_request_xbar.sv : lane requests to two ports per bank
// ============================================================================

module mklu_request_xbar
  import mklu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // scheduler
  input  logic [LANES-1:0]                 lane_grant_valid,
  input  logic [LANES*BANK_W-1:0]          grant_bank,
  input  logic [LANES-1:0]                 grant_port,
  input  logic [LANES*WINDOW_SLOT_W-1:0]   grant_slot,

  // lanes
  input  logic [LANES-1:0]                 lane_req_valid,
  input  logic [LANES*KEY_W-1:0]           lane_req_key,
  input  logic [LANES*BUCKET_W-1:0]        lane_req_bucket,
  input  logic [LANES*ROW_TAG_W-1:0]       lane_req_row_tag,
  input  logic [LANES*BEAT_W-1:0]          lane_req_beat,

  // banks
  output logic [2*BANKS-1:0]               bank_port_valid,
  output logic [2*BANKS*KEY_W-1:0]         bank_port_key,
  output logic [2*BANKS*BUCKET_W-1:0]      bank_port_bucket,
  output logic [2*BANKS*ROW_TAG_W-1:0]     bank_port_row_tag,
  output logic [2*BANKS*SEQ_W-1:0]         bank_port_seq,
  output logic [2*BANKS*WINDOW_SLOT_W-1:0] bank_port_slot
);

  localparam int PORTS   = 2 * BANKS;
  localparam int COLUMNS = PARTS / 2;

  logic [LANES-1:0]         route_d    [PORTS];
  logic [WINDOW_SLOT_W-1:0] slot_d     [PORTS];
  logic [LANES-1:0]         route_q    [PORTS];
  logic [WINDOW_SLOT_W-1:0] slot_q     [PORTS];
  logic [PORTS-1:0]         port_valid;
  logic [KEY_W-1:0]         port_key     [PORTS];
  logic [BUCKET_W-1:0]      port_bucket  [PORTS];
  logic [ROW_TAG_W-1:0]     port_row_tag [PORTS][COLUMNS];
  logic [ROW_TAG_W-1:0]     row_tag_q    [PORTS][COLUMNS];
  logic [BEAT_W-1:0]        port_beat    [PORTS];
  logic [LANE_W-1:0]        port_lane    [PORTS];

  // The partitions stand in two rows, so partitions p and p + COLUMNS
  // share a column of the die.
  function automatic int column_of(input int lane);
    return (lane / LANES_PER_PART) % COLUMNS;
  endfunction

  // ==========================================================================
  // Route register
  // ==========================================================================

  // The grants are registered one edge before the lanes drive lane_req, so
  // they are turned here into one lane bit per bank port (2*bank+port) and
  // held for that cycle.
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      route_d[s] = '0;
      slot_d[s]  = '0;
      for (int l = 0; l < LANES; l++) begin
        route_d[s][l] = lane_grant_valid[l]
                     && grant_bank[l*BANK_W +: BANK_W] == BANK_W'(s / 2)
                     && grant_port[l] == 1'(s % 2);
        if (route_d[s][l]) begin
          slot_d[s] = slot_d[s] | grant_slot[l*WINDOW_SLOT_W +: WINDOW_SLOT_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < PORTS; s++) begin
        route_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < PORTS; s++) begin
        route_q[s] <= route_d[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PORTS; s++) begin
      slot_q[s] <= slot_d[s];
    end
  end

  // ==========================================================================
  // Lane to port multiplexers
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      port_valid[s]  = |(route_q[s] & lane_req_valid);
      port_key[s]    = '0;
      port_bucket[s] = '0;
      port_beat[s]   = '0;
      port_lane[s]   = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        port_row_tag[s][c] = '0;
      end
      for (int l = 0; l < LANES; l++) begin
        if (route_q[s][l]) begin
          port_key[s]    = port_key[s]    | lane_req_key[l*KEY_W +: KEY_W];
          port_bucket[s] = port_bucket[s] | lane_req_bucket[l*BUCKET_W +: BUCKET_W];
          port_beat[s]   = port_beat[s]   | lane_req_beat[l*BEAT_W +: BEAT_W];
          port_lane[s]   = port_lane[s]   | LANE_W'(l);
          port_row_tag[s][column_of(l)] = port_row_tag[s][column_of(l)]
                                        | lane_req_row_tag[l*ROW_TAG_W +: ROW_TAG_W];
        end
      end
    end
  end

  // ==========================================================================
  // Bank port register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_port_valid <= '0;
    end else begin
      bank_port_valid <= port_valid;
    end
  end

  // The payload registers load every cycle without an enable, since an
  // enable costs a multiplexer per bit in this library. An idle port
  // carries zeros.
  always_ff @(posedge clk) begin
    for (int s = 0; s < PORTS; s++) begin
      bank_port_key[s*KEY_W +: KEY_W]                  <= port_key[s];
      bank_port_bucket[s*BUCKET_W +: BUCKET_W]         <= port_bucket[s];
      bank_port_seq[s*SEQ_W +: SEQ_W]                  <= {port_beat[s], port_lane[s]};
      bank_port_slot[s*WINDOW_SLOT_W +: WINDOW_SLOT_W] <= slot_q[s];
      for (int c = 0; c < COLUMNS; c++) begin
        row_tag_q[s][c] <= port_row_tag[s][c];
      end
    end
  end

  // The row tag of a port is selected and registered once per column, and
  // the column registers are ORed after the edge. A lane's row tag then
  // stays in its own column up to the register, and the wire across the
  // die moves to the cycle into the bank, which has the room for it.
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      bank_port_row_tag[s*ROW_TAG_W +: ROW_TAG_W] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        bank_port_row_tag[s*ROW_TAG_W +: ROW_TAG_W] = bank_port_row_tag[s*ROW_TAG_W +: ROW_TAG_W] | row_tag_q[s][c];
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [PORTS-1:0] route_multiple;
  logic [LANES-1:0] lane_routed;
  logic [LANES-1:0] lane_multiple;

  always_comb begin
    lane_routed   = '0;
    lane_multiple = '0;
    for (int s = 0; s < PORTS; s++) begin
      route_multiple[s] = (route_q[s] & (route_q[s] - LANES'(1))) != '0;
      lane_multiple     = lane_multiple | (lane_routed & route_q[s]);
      lane_routed       = lane_routed | route_q[s];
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

  // every routed lane drives a request, and only routed lanes do
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    lane_routed == lane_req_valid);

  // one lane per port and one port per lane
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    route_multiple == '0 && lane_multiple == '0);

endmodule
