// ============================================================================
// mklu_response_queue.sv : response queue of one bank
// ============================================================================

module mklu_response_queue
  import mklu_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              write_valid,
  input  logic [LANE_W-1:0] write_lane,
  input  logic [WIDTH-1:0]  write_data,

  output logic [LANES-1:0]  head_column,
  output logic [WIDTH-1:0]  head_data,
  input  logic              pop
);

  // The head is a register of its own that holds the lane as one column
  // bit, so a pop only steers the head and the read pointer. The other
  // entries stay in place in a ring.
  localparam int RING    = RESP_QUEUE_DEPTH - 1;
  localparam int INDEX_W = $clog2(RING);
  localparam int COUNT_W = $clog2(RING + 1);

  function automatic logic [LANES-1:0] column_decode(input logic [LANE_W-1:0] lane);
    logic [LANES-1:0] hot;
    for (int l = 0; l < LANES; l++) begin
      hot[l] = (lane == LANE_W'(l));
    end
    return hot;
  endfunction

  function automatic logic [INDEX_W-1:0] ring_next(input logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(RING - 1)) ? '0 : index + INDEX_W'(1);
  endfunction

  logic [LANE_W-1:0]  ring_lane_q [RING];
  logic [WIDTH-1:0]   ring_data_q [RING];
  logic [INDEX_W-1:0] read_q;
  logic [INDEX_W-1:0] write_q;
  logic [COUNT_W-1:0] count_q;

  logic               head_valid;
  logic               head_free;
  logic               ring_empty;
  logic               head_from_ring;
  logic               head_from_input;
  logic               ring_write;
  logic [LANES-1:0]   next_column;
  logic [WIDTH-1:0]   next_data;

  assign head_valid = |head_column;
  assign ring_empty = count_q == '0;

  // next head, chosen before the pop is known
  always_comb begin
    if (!ring_empty) begin
      next_column = column_decode(ring_lane_q[read_q]);
      next_data   = ring_data_q[read_q];
    end else begin
      next_column = write_valid ? column_decode(write_lane) : '0;
      next_data   = write_data;
    end
  end

  assign head_free       = pop | !head_valid;
  assign head_from_ring  = head_free & !ring_empty;
  assign head_from_input = head_free & ring_empty & write_valid;
  assign ring_write      = write_valid & !head_from_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_column <= '0;
    end else if (head_free) begin
      head_column <= next_column;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= next_data;
    end
  end

  // ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q  <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (head_from_ring) begin
        read_q <= ring_next(read_q);
      end
      if (ring_write) begin
        write_q <= ring_next(write_q);
      end
      count_q <= count_q + COUNT_W'(ring_write) - COUNT_W'(head_from_ring);
    end
  end

  // The ring slot is written even when the response goes straight to the
  // head, so the late pop does not reach the data enables. The pointers
  // decide whether the slot counts.
  always_ff @(posedge clk) begin
    for (int k = 0; k < RING; k++) begin
      if (write_valid && write_q == INDEX_W'(k)) begin
        ring_lane_q[k] <= write_lane;
        ring_data_q[k] <= write_data;
      end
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

  // never written when full, never popped when empty
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !ring_write || count_q != COUNT_W'(RING) || head_from_ring);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pop || head_valid);

endmodule
