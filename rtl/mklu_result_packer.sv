// ============================================================================
// mklu_result_packer.sv : result positions and the result stream
// ============================================================================

module mklu_result_packer
  import mklu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // planned beat, taken when ready
  input  logic                              beat_valid,
  input  logic [LANES:0]                    beat_emit,
  input  logic [LANES:0]                    beat_row_end,
  input  logic [LANES:0]                    beat_continued,
  input  logic [LANES:0]                    beat_held,
  input  logic [(LANES+1)*8-1:0]            beat_offset,
  input  logic [7:0]                        beat_final,
  input  logic                              beat_any,
  input  logic                              beat_idle,
  input  logic                              beat_last,
  input  logic [2:0]                        beat_state,
  input  logic [LANES*VALUE_W-1:0]          beat_value,
  input  logic [LANES*SLOT_W-1:0]           beat_slot,
  output logic                              ready,
  output logic                              room,
  output logic                              busy,
  output logic [2:0]                        state,
  output logic                              done,

  // result stream
  output logic [POSITIONS*POSITION_W-1:0]   m_res_tdata,
  output logic                              m_res_tlast,
  output logic                              m_res_tvalid,
  input  logic                              m_res_tready,

  // per cycle counts of transferred positions
  output logic [3:0]                        pairs_emitted,
  output logic [3:0]                        rows_emitted
);

  localparam int ENTRIES   = LANES + 1;
  localparam int OFFSET_W  = 8;
  localparam int BLOCK_W   = 5;
  localparam int ROW_BIT   = VALUE_W + SLOT_W + 1;
  localparam int BEAT_DATA = POSITIONS * POSITION_W;
  localparam int SELECTS   = 4 * POSITIONS;
  localparam int SELECT_W  = BEAT_DATA / SELECTS;

  function automatic logic [3:0] count_ones(input logic [POSITIONS-1:0] bits);
    logic [1:0] pairs [POSITIONS/2];
    for (int q = 0; q < POSITIONS / 2; q++) begin
      pairs[q] = {1'b0, bits[2*q]} + {1'b0, bits[2*q+1]};
    end
    return ({2'b0, pairs[0]} + {2'b0, pairs[1]}) + ({2'b0, pairs[2]} + {2'b0, pairs[3]});
  endfunction

  // ==========================================================================
  // Beat in the packer and one waiting beat
  // ==========================================================================

  typedef struct packed {
    logic [ENTRIES-1:0]          emit;
    logic [ENTRIES-1:0]          row_end;
    logic [ENTRIES-1:0]          continued;
    logic                        holds;
    logic [LANES-1:0]            held_lane;
    logic [ENTRIES*BLOCK_W-1:0]  block_of;
    logic [ENTRIES*POSITIONS-1:0] place_of;
    logic [BLOCK_W-1:0]          last_block;
    logic [POSITIONS-1:0]        tail_mask;
    logic                        has_output;
    logic                        last;
    logic [2:0]                  state;
    logic [LANES*VALUE_W-1:0]    value;
    logic [LANES*SLOT_W-1:0]     slot;
  } planned_t;

  planned_t                 incoming;
  planned_t                 current;
  planned_t                 waiting;
  logic                     pack_valid;
  logic                     wait_valid;
  logic [BLOCK_W-1:0]       block_after;
  logic                     output_full;
  logic                     has_output;
  logic                     final_block;
  logic                     push;
  logic                     take_incoming;
  logic                     take_waiting;
  logic                     take_fresh;
  logic                     park_incoming;

  always_comb begin
    incoming.emit      = beat_emit;
    incoming.row_end   = beat_row_end;
    incoming.continued = beat_continued;
    incoming.holds     = beat_held[ENTRIES-1:1] != '0;
    incoming.held_lane = beat_held[ENTRIES-1:1];
    for (int i = 0; i < ENTRIES; i++) begin
      incoming.block_of[i*BLOCK_W +: BLOCK_W] = beat_offset[i*OFFSET_W+3 +: BLOCK_W];
      for (int q = 0; q < POSITIONS; q++) begin
        incoming.place_of[i*POSITIONS+q] = beat_offset[i*OFFSET_W +: 3] == 3'(q);
      end
    end
    incoming.has_output = beat_any || beat_idle;
    incoming.last_block = beat_any ? beat_final[OFFSET_W-1:3] : '0;
    for (int q = 0; q < POSITIONS; q++) begin
      incoming.tail_mask[q] = beat_any && 3'(q) <= beat_final[2:0];
    end
    incoming.last      = beat_last;
    incoming.state     = beat_state;
    incoming.value     = beat_value;
    incoming.slot      = beat_slot;
  end

  // A beat of two result beats would otherwise make the packer drop the
  // beat behind it, which costs a new value read.
  always_comb begin
    room          = !output_full;
    has_output    = current.has_output;
    push          = pack_valid && has_output && room;
    done          = pack_valid && (!has_output || (room && final_block));
    ready         = !wait_valid || done;
    take_waiting  = done && wait_valid;
    take_incoming = beat_valid && !wait_valid && (!pack_valid || done);
    park_incoming = beat_valid && !take_incoming;
    state         = wait_valid ? waiting.state : current.state;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      wait_valid <= 1'b0;
    end else begin
      pack_valid <= (pack_valid && !done) || wait_valid || beat_valid;
      wait_valid <= (wait_valid && !done) || park_incoming;
    end
  end

  always_ff @(posedge clk) begin
    // The values and slots of a new beat arrive late from the partitions,
    // so the input is the outer choice here.
    if (take_incoming) begin
      current <= incoming;
    end else if (take_waiting) begin
      current <= waiting;
    end
    if (park_incoming) begin
      waiting <= incoming;
    end
    if (take_fresh) begin
      block_after <= BLOCK_W'(1);
    end else if (push) begin
      block_after <= block_after + 1'b1;
    end
  end

  // ==========================================================================
  // Positions of the next result beat
  // ==========================================================================

  // The entries of each position are found one edge ahead for each beat
  // and block that can follow the edge, and the control picks one late.
  logic [POSITIONS-1:0]     chosen      [ENTRIES];
  logic [POSITIONS-1:0]     below_total;

  function automatic logic [ENTRIES*POSITIONS-1:0] place(input logic [ENTRIES-1:0]           emit,
                                                         input logic [ENTRIES*BLOCK_W-1:0]   block_of,
                                                         input logic [ENTRIES*POSITIONS-1:0] place_of,
                                                         input logic [BLOCK_W-1:0]           index);
    logic [ENTRIES*POSITIONS-1:0] result;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int q = 0; q < POSITIONS; q++) begin
        result[i*POSITIONS+q] = emit[i] && block_of[i*BLOCK_W +: BLOCK_W] == index && place_of[i*POSITIONS+q];
      end
    end
    return result;
  endfunction

  // A new beat comes from the waiting register when it is full, else from
  // the input; that choice is made from registers ahead of the control.
  logic [ENTRIES*POSITIONS-1:0] chosen_fresh;
  logic [ENTRIES*POSITIONS-1:0] chosen_step;
  logic [BLOCK_W-1:0]           fresh_last_block;
  logic [POSITIONS-1:0]         fresh_tail_mask;

  always_comb begin
    if (wait_valid) begin
      chosen_fresh     = place(waiting.emit, waiting.block_of, waiting.place_of, '0);
      fresh_last_block = waiting.last_block;
      fresh_tail_mask  = waiting.tail_mask;
    end else begin
      chosen_fresh     = place(incoming.emit, incoming.block_of, incoming.place_of, '0);
      fresh_last_block = incoming.last_block;
      fresh_tail_mask  = incoming.tail_mask;
    end
    chosen_step = place(current.emit, current.block_of, current.place_of, block_after);
    take_fresh  = take_waiting || take_incoming;
  end

  // positions past the total are idle, and only the last block has any
  always_ff @(posedge clk) begin
    if (take_fresh) begin
      for (int i = 0; i < ENTRIES; i++) begin
        chosen[i] <= chosen_fresh[i*POSITIONS +: POSITIONS];
      end
      final_block <= fresh_last_block == '0;
      below_total <= fresh_last_block == '0 ? fresh_tail_mask : '1;
    end else if (push) begin
      for (int i = 0; i < ENTRIES; i++) begin
        chosen[i] <= chosen_step[i*POSITIONS +: POSITIONS];
      end
      final_block <= current.last_block == block_after;
      below_total <= current.last_block == block_after ? current.tail_mask : '1;
    end
  end

  // Entry 0 is the pair held back for its row end. The values arrive from
  // the partitions late in the cycle in which the beat is taken, so the
  // held lane is picked out of the packed beat, when the beat is done.
  logic [VALUE_W-1:0]        held_value;
  logic [SLOT_W-1:0]         held_slot;
  logic [SLOT_W+VALUE_W-1:0] held_pair;
  logic [VALUE_W-1:0]        value [ENTRIES];
  logic [SLOT_W-1:0]         slot  [ENTRIES];

  always_comb begin
    held_pair = '0;
    for (int l = 0; l < LANES; l++) begin
      if (current.held_lane[l]) begin
        held_pair = held_pair | {current.slot[l*SLOT_W +: SLOT_W], current.value[l*VALUE_W +: VALUE_W]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done && current.holds) begin
      {held_slot, held_value} <= held_pair;
    end
  end

  always_comb begin
    value[0] = held_value;
    slot[0]  = held_slot;
    for (int l = 0; l < LANES; l++) begin
      value[l+1] = current.value[l*VALUE_W +: VALUE_W];
      slot[l+1]  = current.slot[l*SLOT_W +: SLOT_W];
    end
  end

  logic [POSITIONS-1:0]     pair;
  logic [POSITIONS-1:0]     filler;
  logic [POSITIONS-1:0]     row_bits;
  logic [BEAT_DATA-1:0]     data;

  always_comb begin
    data = '0;
    for (int q = 0; q < POSITIONS; q++) begin
      pair[q] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (chosen[i][q]) begin
          data[q*POSITION_W +: POSITION_W] = data[q*POSITION_W +: POSITION_W]
                                           | {current.continued[i], current.row_end[i], 1'b1, slot[i], value[i]};
        end
        pair[q] = pair[q] | chosen[i][q];
      end
      filler[q]   = below_total[q] && !pair[q];
      row_bits[q] = data[q*POSITION_W + ROW_BIT] || filler[q];
      data[q*POSITION_W + ROW_BIT] = row_bits[q];
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // Two result beats wait in a buffer, and the port shows the entry under
  // the read pointer. The entries load on registered state alone, and the
  // packer stops while both are full, so m_res_tready moves only the read
  // pointer, its copies, the valid flags and the port's valid and last.
  // Each copy selects 20 bits, a quarter of a position, to keep the
  // select's fan-out near the pins.
  logic [BEAT_DATA-1:0]     entry_data [2];
  logic [1:0]               entry_last;
  logic [1:0]               entry_valid;
  logic [1:0]               valid_next;
  logic [1:0]               last_next;
  logic                     write_pointer;
  logic                     read_pointer;
  logic                     pointer_next;
  logic [SELECTS-1:0]       read_select;
  logic                     push_last;
  logic                     result_taken;
  logic [POSITIONS-1:0]     head_pairs;
  logic [POSITIONS-1:0]     head_rows;

  assign push_last    = current.last && final_block;
  assign result_taken = m_res_tvalid && m_res_tready;
  assign pointer_next = read_pointer ^ result_taken;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      valid_next[e] = (entry_valid[e] && !(result_taken && read_pointer == 1'(e)))
                    || (push && write_pointer == 1'(e));
      last_next[e]  = (push && write_pointer == 1'(e)) ? push_last : entry_last[e];
    end
  end

  // tlast is a control output, so it is reset with tvalid and set only with
  // a beat, never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      output_full   <= 1'b0;
      entry_last    <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      read_select   <= '0;
      m_res_tvalid  <= 1'b0;
      m_res_tlast   <= 1'b0;
    end else begin
      entry_valid   <= valid_next;
      output_full   <= &valid_next;
      entry_last    <= last_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= pointer_next;
      read_select   <= {SELECTS{pointer_next}};
      m_res_tvalid  <= |valid_next;
      m_res_tlast   <= valid_next[pointer_next] && last_next[pointer_next];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (push && write_pointer == 1'(e)) begin
        entry_data[e] <= data;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < SELECTS; c++) begin
      m_res_tdata[c*SELECT_W +: SELECT_W] = read_select[c] ? entry_data[1][c*SELECT_W +: SELECT_W]
                                                           : entry_data[0][c*SELECT_W +: SELECT_W];
    end
    for (int q = 0; q < POSITIONS; q++) begin
      head_pairs[q] = m_res_tdata[q*POSITION_W + ROW_BIT - 1];
      head_rows[q]  = m_res_tdata[q*POSITION_W + ROW_BIT];
    end
  end

  // The counts of the port's beat are registered every cycle and qualified
  // by a registered take, so the port's ready meets a single flop here and
  // not the adders of the counts.
  logic                     taken;
  logic [3:0]               head_pair_count;
  logic [3:0]               head_row_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= result_taken;
    end
    head_pair_count <= count_ones(head_pairs);
    head_row_count  <= count_ones(head_rows);
  end

  assign pairs_emitted = taken ? head_pair_count : '0;
  assign rows_emitted  = taken ? head_row_count : '0;

  assign busy = pack_valid || wait_valid || (entry_valid != '0);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks wait for a first reset, since a gate-level partition or a
  // random start state gives unrelated power-up values before it. Only the
  // checks read this register, and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  taken_when_ready: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !beat_valid || ready);

  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && output_full));

  valid_from_entries: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    m_res_tvalid == (entry_valid != '0) && output_full == (entry_valid == '1)
    && (!m_res_tvalid || entry_valid[read_pointer]));

  select_copies_agree: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    read_select == {SELECTS{read_pointer}});

endmodule
