// ============================================================================
// four_state_part_tb.sv : partition netlist control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_part_tb;

  import mklu_pkg::*;

  localparam realtime PERIOD       = 0.74ns;
  localparam int      RESET_CYCLES = 8;
  localparam int      CHECK_CYCLES = 400;
  localparam int      CONTROLS     = 8;

  logic core_clk = 1'b0;
  logic rst_n;

  logic                                 table_busy;
  logic [LANES_PER_PART-1:0]            lane_bank_valid;
  logic [LANES_PER_PART-1:0]            lane_req_valid;
  logic [LANES_PER_PART-1:0]            bank_pop;
  logic [LANES_PER_PART-1:0]            bank_resp_valid;
  logic [LANES_PER_PART-1:0]            bank_resp_cancel;
  logic [2*LANES_PER_PART-1:0]          bank_resp_load;
  logic [ROB_BEATS-1:0]                 beat_complete;
  logic                                 cancel_valid;
  logic [ROB_READS*LANES_PER_PART-1:0]  lane_read_winner;

  // Every input but the clock and the reset is idle and known from the
  // start, the scan enable low.
  mklu_part dut (
    .core_clk             (core_clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .scan_in              ('0),
    .scan_out             (),
    .seed                 ('0),
    .load_mode            (1'b0),
    .table_clear          (1'b0),
    .table_busy           (table_busy),
    .lane_in_valid        ('0),
    .lane_in_key          ('0),
    .lane_in_value        ('0),
    .lane_in_beat         ('0),
    .lane_in_row_tag      ('0),
    .lane_bank_valid      (lane_bank_valid),
    .lane_bank            (),
    .lane_grant_valid     ('0),
    .lane_grant_sel       ('0),
    .lane_req_valid       (lane_req_valid),
    .lane_req_key         (),
    .lane_req_bucket      (),
    .lane_req_row_tag     (),
    .lane_req_beat        (),
    .bank_port_valid      ('0),
    .bank_port_key        ('0),
    .bank_port_bucket     ('0),
    .bank_port_row_tag    ('0),
    .bank_port_seq        ('0),
    .bank_port_slot       ('0),
    .bank_pop             (bank_pop),
    .bank_resp_valid      (bank_resp_valid),
    .bank_resp_hit        (),
    .bank_resp_way        (),
    .bank_resp_bucket     (),
    .bank_resp_seq        (),
    .bank_resp_cancel     (bank_resp_cancel),
    .bank_resp_cancel_seq (),
    .bank_resp_load       (bank_resp_load),
    .bank_resp_credit     ('0),
    .val_rd_valid         (1'b0),
    .val_rd_addr          ('0),
    .val_rd_data          (),
    .val_rd_slot          (),
    .beat_alloc           (1'b0),
    .row_valid            (1'b0),
    .row_position         ('0),
    .lane_row_count       ('0),
    .resp_valid           ('0),
    .resp_beat            ('0),
    .resp_hit             ('0),
    .resp_slot            ('0),
    .resp_cancel          ('0),
    .resp_cancel_seq      ('0),
    .beat_complete        (beat_complete),
    .cancel_turn          (1'b0),
    .cancel_valid         (cancel_valid),
    .cancel_beat          (),
    .cancel_lane          (),
    .cancel_slot          (),
    .cancel_same          (),
    .cancel_source        (),
    .apply_valid          (1'b0),
    .apply_lane           ('0),
    .apply_beat           ('0),
    .apply_slot           ('0),
    .rob_read_position    ('0),
    .lane_read_winner     (lane_read_winner),
    .lane_read_count      ()
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  string names [CONTROLS] = '{
    "table_busy", "lane_bank_valid", "lane_req_valid", "bank_pop", "bank_resp_valid",
    "bank_resp_cancel", "bank_resp_load", "cancel_valid"
  };

  int unknown [CONTROLS];
  int first [CONTROLS];
  int status_unknown;

  function automatic logic unknown_control(int index);
    case (index)
      0: return $isunknown(table_busy);
      1: return $isunknown(lane_bank_valid);
      2: return $isunknown(lane_req_valid);
      3: return $isunknown(bank_pop);
      4: return $isunknown(bank_resp_valid);
      5: return $isunknown(bank_resp_cancel);
      6: return $isunknown(bank_resp_load);
      default: return $isunknown(cancel_valid);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Reset and check
  // --------------------------------------------------------------------------

  initial begin
    int failed;

    #(PERIOD / 4);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown_control(index)) begin
          if (unknown[index] == 0) begin
            first[index] = cycle;
          end
          unknown[index]++;
        end
      end
      if ($isunknown({beat_complete, lane_read_winner})) begin
        status_unknown++;
      end
    end

    // The buffer position flags stay unknown until a beat is first placed
    // in the position. The top masks them with its own allocated flags.
    if (status_unknown != 0) begin
      $display("beat_complete, lane_read_winner: unknown in %0d cycles, not counted", status_unknown);
    end
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("%s: unknown in %0d cycles, first %0d cycles after the release",
                 names[index], unknown[index], first[index]);
        failed++;
      end
    end
    $display("four-state partition: %0d passed, %0d failed", CONTROLS - failed, failed);
    if (failed != 0) begin
      $error("four-state partition: unknown outputs after reset");
    end
    $finish;
  end

endmodule
