// =============================================================================
// mklu_tb.sv : self-checking top-level testbench of the lookup unit
// =============================================================================

`timescale 1ns/1ps

module mklu_tb;

  import mklu_pkg::*;
  import mklu_tb_pkg::*;

  // ===========================================================================
  // Clocks, resets and ports
  // ===========================================================================

  real period_ns;
  real quarter_ns;
  real scan_quarter_ns;

  logic core_clk;
  logic scan_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic cfg_clk_out;

  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [LANES*KEY_W-1:0]   s_key_tdata;
  logic [LANES*8-1:0]       s_key_tkeep;
  logic                     s_key_tlast;
  logic                     s_key_tvalid;
  logic                     s_key_tready;
  logic [LANES*VALUE_W-1:0] s_val_tdata;
  logic                     s_val_tvalid;
  logic                     s_val_tready;
  logic [255:0]             s_off_tdata;
  logic [31:0]              s_off_tkeep;
  logic                     s_off_tlast;
  logic                     s_off_tvalid;
  logic                     s_off_tready;

  logic [POSITIONS*POSITION_W-1:0] m_res_tdata;
  logic                            m_res_tlast;
  logic                            m_res_tvalid;
  logic                            m_res_tready;

  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  mklu dut (
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_clk_out    (cfg_clk_out),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_key_tdata    (s_key_tdata),
    .s_key_tkeep    (s_key_tkeep),
    .s_key_tlast    (s_key_tlast),
    .s_key_tvalid   (s_key_tvalid),
    .s_key_tready   (s_key_tready),
    .s_val_tdata    (s_val_tdata),
    .s_val_tvalid   (s_val_tvalid),
    .s_val_tready   (s_val_tready),
    .s_off_tdata    (s_off_tdata),
    .s_off_tkeep    (s_off_tkeep),
    .s_off_tlast    (s_off_tlast),
    .s_off_tvalid   (s_off_tvalid),
    .s_off_tready   (s_off_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tlast    (m_res_tlast),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    quarter_ns = period_ns / 4.0;
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    scan_quarter_ns = 2.5;
    scan_clk = 1'b0;
    forever begin
      #(2.0 * scan_quarter_ns);
      scan_clk = ~scan_clk;
    end
  end

  // ===========================================================================
  // Case memories
  // ===========================================================================

  logic [KEY_LINE_W-1:0]    key_mem    [KEY_DEPTH];
  logic [OFFSET_LINE_W-1:0] offset_mem [OFFSET_DEPTH];
  logic [EXPECT_W-1:0]      expect_mem [EXPECT_DEPTH];
  logic [SCRIPT_W-1:0]      script_mem [SCRIPT_DEPTH];

  string       test_name;
  string       scenario;

  // parts of a case, each run from both resets as a case of its own
  string       part_name;
  string       part_only;
  int          key_base;
  int          next_part;
  bit          part_stopped;
  int          run_errors;
  longint      run_cycles;
  bit          latency_seen;

  // ===========================================================================
  // Shared bench state
  // ===========================================================================

  int          errors;
  int          error_limit;
  bit          error_limit_given;
  longint      cycle;
  longint      cycle_limit;
  bit          checks_on;

  // stream pointers, advanced by the monitor
  int          key_next;
  int          key_end;
  int          val_next;
  int          val_end;
  int          traffic_first;
  int          offset_next;
  int          offset_end;
  int          expect_next;
  int          expect_end;
  bit          traffic_load;
  bit          mode_known;

  // style
  int          key_gap_pct;
  int          offset_gap_pct;
  int          ready_low_pct;
  int          val_skew;
  int          skew_override;
  logic [3:0]  ready_mode;
  bit          values_in_load;
  int          key_delay;
  int          burst_length;
  logic [31:0] random_state;

  // driver state
  bit          key_presenting;
  int          key_wait;
  bit          val_presenting;
  int          val_wait;
  int          join_line;
  bit          join_pair;
  bit          offset_presenting;
  int          offset_wait;
  int          ready_run;

  // guards and measurements
  longint      guard_until;
  bit          measuring;
  longint      measure_first;
  longint      measure_last;
  longint      measure_entries;
  bit          latency_armed;
  int          latency_max;
  int          response_max;
  int          result_path;
  longint      latency_start;
  int          latency_beats;
  int          latency_timed;
  longint      response_worst;
  bit          held_active;
  longint      held_until;
  int          last_tlast_line;

  // pairing of the key and value streams
  longint      pairs_together;
  longint      keys_ahead;
  longint      values_ahead;
  longint      keys_alone;
  longint      values_alone;

  // observed since the last core reset
  longint      seen_pairs;
  longint      seen_rows;
  longint      seen_entries;
  longint      total_pairs;
  longint      total_continued;
  longint      total_rows;

  // result checking
  logic [POSITIONS*POSITION_W-1:0] last_res_tdata;
  logic                            last_res_tlast;
  bit                              last_res_stalled;

  int          row_count;
  int          row_record;
  int          row_serial;
  logic [12:0] row_slot [8192];
  logic [63:0] row_value [8192];
  bit          row_cont [8192];
  bit          row_live [8192];
  int          slot_place [8192];
  int          slot_serial [8192];

  // AXI4-Lite snapshot at each core_clk edge
  logic        cfg_before_edge;
  logic        cfg_last_edge;
  int          divider_settle;
  int          both_reset_edges;
  longint      held_low_edges;
  longint      cfg_cycle;
  logic        snap_awready;
  logic        snap_wready;
  logic        snap_bvalid;
  logic [1:0]  snap_bresp;
  logic        snap_arready;
  logic        snap_rvalid;
  logic [31:0] snap_rdata;
  logic [1:0]  snap_rresp;
  bit          axi_background;
  bit          read_background;
  bit          reset_background;
  bit          scan_clocked;

  // reset timing
  longint      write_start_cycle;
  longint      write_effect_cycle;
  bit          write_acknowledged;
  logic        bvalid_before;
  longint      core_release_cycle;
  int          ready_after_release;
  bit          ready_rise_armed;
  bit          val_rise_armed;
  bit          off_rise_armed;
  bit          ready_all_streams;

  // a change of MODE or SEED raced against the first key beat after it
  bit          race_armed;
  bit          race_watch;
  int          race_offset;
  int          race_wait;
  longint      race_effect;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic string part_prefix();
    return (part_name == "") ? "" : {part_name, ": "};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR [%s%s] cycle %0d: %s", part_prefix(), scenario, cycle, message);
    if (errors >= error_limit) stop_part();
  endtask

  // A breach of a rule that a run was written for also raises $error, so
  // that the simulator exits non-zero.
  task automatic fail_rule(input string section, input string message);
    fail(message);
    $error("%sSpecification %s: %s", part_prefix(), section, message);
  endtask

  // A part at its error limit gives way to the next part, so that a run of
  // several parts still reports on each. The last part ends the run.
  task automatic stop_part();
    if (next_part < 0) begin
      finish_run();
    end else if (!part_stopped) begin
      part_stopped = 1'b1;
      abort_traffic();
      $display("part %s stopped at %0d errors", part_name, errors);
    end
  endtask

  task automatic report_part();
    $display("results: %0d rows, %0d pairs, %0d of them continued", total_rows, total_pairs,
             total_continued);
    $display("streams: %0d beat pairs accepted together, %0d key beats and %0d value beats ahead",
             pairs_together, keys_ahead, values_ahead);
    $display("streams: key beat offered alone in %0d cycles, value beat in %0d", keys_alone,
             values_alone);
    if (part_name != "") begin
      if (errors == 0)
        $display("part %s: all checks passed in %0d cycles", part_name, cycle);
      else
        $display("part %s: %0d errors in %0d cycles", part_name, errors, cycle);
    end
  endtask

  task automatic finish_run();
    report_part();
    $display("FIGURE cycles %0d", run_cycles + cycle);
    if (latency_seen)
      $display("FIGURE probe_latency_cycles %0d", response_worst);
    $display("cfg_clk_out checked low on %0d edges in reset", held_low_edges);
    if (run_errors + errors == 0) begin
      $display("test %s: all checks passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, run_errors + errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int next_random(input int range);
    random_state = xorshift32(random_state);
    return (range <= 0) ? 0 : int'(random_state % 32'(range));
  endfunction

  function automatic string edge_name(input longint offset);
    return $sformatf("E%s%0d", (offset >= 0) ? "+" : "", offset);
  endfunction

  function automatic int skew_gap();
    return (next_random(2) == 1) ? 1 + next_random(val_skew) : 0;
  endfunction

  function automatic int present_count(input logic [11:0] present);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += int'(present[lane]);
    return count;
  endfunction

  // ===========================================================================
  // Monitor and scoreboard (rising edge of core_clk)
  // ===========================================================================

  task automatic take_snapshot();
    snap_awready = s_axil_awready;
    snap_wready = s_axil_wready;
    snap_bvalid = s_axil_bvalid;
    snap_bresp = s_axil_bresp;
    snap_arready = s_axil_arready;
    snap_rvalid = s_axil_rvalid;
    snap_rdata = s_axil_rdata;
    snap_rresp = s_axil_rresp;
  endtask

  task automatic abort_traffic();
    key_end = key_next;
    val_next = key_next;
    val_end = key_next;
    offset_end = offset_next;
    expect_next = expect_end;
    key_presenting = 1'b0;
    val_presenting = 1'b0;
    offset_presenting = 1'b0;
    row_count = 0;
    row_record = -1;
    row_serial++;
    latency_armed = 1'b0;
    measuring = 1'b0;
    last_res_stalled = 1'b0;
  endtask

  function automatic int find_row_record(input int from);
    for (int index = from; index < expect_end; index++)
      if (expect_mem[index][63:60] == EXPECT_ROW)
        return index;
    return -1;
  endfunction

  task automatic close_row();
    int expected;
    int received;
    int compared;
    int continued;
    int continued_expected;
    logic [63:0] word;
    logic [12:0] slot;
    logic [63:0] value;
    string detail;

    expected = row_record - expect_next;
    received = 0;
    for (int place = 0; place < row_count; place++)
      received += int'(row_live[place]);

    compared = 0;
    detail = "";
    if (expect_mem[row_record][EXPECT_EXACT_BIT]) begin
      // every emitted pair in order, continued and superseded ones included
      for (int place = 0; place < row_count; place++) begin
        if (place >= expected) begin
          detail = $sformatf("extra pair slot %0d cont %0d", row_slot[place], row_cont[place]);
          break;
        end
        word = expect_mem[expect_next + place];
        slot = word[44:32];
        value = value_of(int'(word[31:4]), int'(word[3:0]));
        if (row_slot[place] != slot || row_value[place] != value ||
            row_cont[place] != word[EXPECT_CONT_BIT]) begin
          detail = $sformatf("pair %0d is slot %0d value %h cont %0d, expected slot %0d value %h cont %0d (key line %0d lane %0d)",
                             place, row_slot[place], row_value[place], row_cont[place], slot,
                             value, word[EXPECT_CONT_BIT], word[31:4], word[3:0]);
          break;
        end
        if (row_live[place] == word[EXPECT_SUPERSEDED_BIT]) begin
          detail = $sformatf("pair %0d (slot %0d) %s", place, slot,
                             row_live[place] ? "was not superseded" : "was superseded");
          break;
        end
      end
      if (detail == "" && row_count != expected)
        detail = $sformatf("%0d pairs emitted, expected %0d", row_count, expected);
      continued_expected = 0;
      for (int index = expect_next; index < row_record; index++)
        continued_expected += int'(expect_mem[index][EXPECT_CONT_BIT]);
      continued = 0;
      for (int place = 0; place < row_count; place++)
        continued += int'(row_cont[place]);
      if (continued > 0 || continued_expected > 0)
        $display("row %0d: %0d pairs emitted, %0d of them continued, expected %0d and %0d",
                 expect_mem[row_record][31:0], row_count, continued, expected,
                 continued_expected);
    end else begin
      for (int place = 0; place < row_count; place++) begin
        if (!row_live[place])
          continue;
        if (compared >= expected) begin
          detail = $sformatf("extra pair slot %0d", row_slot[place]);
          break;
        end
        word = expect_mem[expect_next + compared];
        slot = word[44:32];
        value = value_of(int'(word[31:4]), int'(word[3:0]));
        if (row_slot[place] != slot || row_value[place] != value) begin
          detail = $sformatf("pair %0d is slot %0d value %h, expected slot %0d value %h (key line %0d lane %0d)",
                             compared, row_slot[place], row_value[place], slot, value,
                             word[31:4], word[3:0]);
          break;
        end
        compared++;
      end
      if (detail == "" && received != expected)
        detail = $sformatf("%0d pairs, expected %0d", received, expected);
    end
    if (detail != "")
      fail($sformatf("row %0d: %s", expect_mem[row_record][31:0], detail));

    expect_next = row_record + 1;
    row_count = 0;
    row_record = -1;
    row_serial++;
  endtask

  task automatic take_position(input logic [79:0] position, input bit beat_has_last,
                               inout bit probe_done, inout bit saw_last);
    logic        cont;
    logic        row_end;
    logic        pair;
    logic [12:0] slot;
    logic [63:0] value;
    logic [63:0] record;

    cont = position[79];
    row_end = position[78];
    pair = position[77];
    slot = position[76:64];
    value = position[63:0];

    if (probe_done)
      fail("result beat holds positions of two probes");
    if (expect_next >= expect_end) begin
      fail($sformatf("unexpected result position %h", position));
      return;
    end
    if (row_record < 0 && expect_mem[expect_next][63:60] == EXPECT_CLOSE) begin
      fail($sformatf("position %h where a beat of idle positions with m_res_tlast was expected",
                     position));
      expect_next++;
    end

    if (row_record < 0) begin
      row_record = find_row_record(expect_next);
      if (row_record < 0) begin
        fail("expectation has no row record");
        return;
      end
    end
    record = expect_mem[row_record];

    if (cont && !pair)
      fail($sformatf("continued position %h without a pair", position));
    if (cont && !record[58])
      fail($sformatf("row %0d of at most 32 beats emitted in part", record[31:0]));
    if (position[76:64] >= 13'd6144 && pair)
      fail($sformatf("slot %0d out of range", slot));
    if (!pair && position[76:0] != '0)
      fail($sformatf("row end position %h carries data", position));

    if (pair) begin
      seen_pairs++;
      total_pairs++;
      if (cont)
        total_continued++;
      if (slot_serial[slot] == row_serial && row_live[slot_place[slot]]) begin
        if (row_cont[slot_place[slot]])
          row_live[slot_place[slot]] = 1'b0;
        else
          fail($sformatf("row %0d: slot %0d emitted twice", record[31:0], slot));
      end
      if (row_count >= 8192) begin
        fail("row longer than the bench can hold");
        return;
      end
      row_slot[row_count] = slot;
      row_value[row_count] = value;
      row_cont[row_count] = cont;
      row_live[row_count] = 1'b1;
      slot_place[slot] = row_count;
      slot_serial[slot] = row_serial;
      row_count++;
    end

    if (row_end) begin
      seen_rows++;
      total_rows++;
      close_row();
      if (record[59]) begin
        probe_done = 1'b1;
        saw_last = 1'b1;
        if (!beat_has_last)
          fail("last row end of a probe without m_res_tlast");
      end
    end
  endtask

  task automatic take_result_beat();
    logic [79:0] position;
    bit idle_seen;
    bit probe_done;
    bit saw_last;

    idle_seen = 1'b0;
    probe_done = 1'b0;
    saw_last = 1'b0;
    for (int index = 0; index < POSITIONS; index++) begin
      position = m_res_tdata[index*POSITION_W +: POSITION_W];
      if (!position[77] && !position[78]) begin
        if (position != '0)
          fail($sformatf("idle position %0d is not zero: %h", index, position));
        idle_seen = 1'b1;
        continue;
      end
      if (idle_seen)
        fail($sformatf("position %0d follows an idle position", index));
      take_position(position, m_res_tlast, probe_done, saw_last);
    end

    // a probe closed by a late empty tlast beat
    if (m_res_tdata[POSITION_W-1:0] == '0) begin
      if (!m_res_tlast)
        fail("result beat with no position and without m_res_tlast");
      else if (expect_next >= expect_end || row_record >= 0 ||
               expect_mem[expect_next][63:60] != EXPECT_CLOSE)
        fail("unexpected result beat with no position");
      else
        expect_next++;
      return;
    end
    if (m_res_tlast && !saw_last)
      fail("m_res_tlast on a beat without the last row end of a probe");
  endtask

  always @(posedge core_clk) begin
    logic key_accept;
    logic val_accept;
    logic offset_accept;
    logic res_accept;
    int   lead;
    int   pairs_before;
    int   pairs_after;
    longint responses;

    cycle++;
    cfg_last_edge = cfg_before_edge;
    cfg_before_edge = cfg_clk_out;

    // cfg_clk_out keeps toggling through either reset alone
    if (!core_rst_n && !cfg_rst_n)
      divider_settle = 4;
    else if (divider_settle > 0)
      divider_settle--;
    else if (checks_on && !scan_clocked && cfg_before_edge == cfg_last_edge)
      fail("cfg_clk_out lost its phase");

    // cfg_clk_out held low through a reset of both domains
    if (!scan_clocked && !core_rst_n && !cfg_rst_n) begin
      if (both_reset_edges >= 2) begin
        held_low_edges++;
        if (cfg_before_edge !== 1'b0)
          fail("cfg_clk_out high while both resets are held");
      end else begin
        both_reset_edges++;
      end
    end else begin
      both_reset_edges = 0;
    end
    if (!scan_clocked) begin
      take_snapshot();
      if (snap_bvalid && !bvalid_before && write_effect_cycle < 0)
        write_effect_cycle = cycle - 1;
      bvalid_before = snap_bvalid;
    end

    key_accept = s_key_tvalid && s_key_tready;
    val_accept = s_val_tvalid && s_val_tready;
    offset_accept = s_off_tvalid && s_off_tready;
    res_accept = m_res_tvalid && m_res_tready;
    lead = val_next - key_next;
    pairs_before = (key_next < val_next) ? key_next : val_next;

    // First stream ready after a core reset, at the end of its table clear.
    // The ready sampled here rose at the edge before.
    if (ready_rise_armed && core_rst_n && s_key_tready) begin
      ready_rise_armed = 1'b0;
      $display("s_key_tready rose %0d cycles after the core reset ended",
               cycle - 1 - core_release_cycle);
      if (checks_on && cycle - 1 - core_release_cycle != longint'(ready_after_release))
        fail($sformatf("s_key_tready rose %0d cycles after the core reset ended, expected %0d",
                       cycle - 1 - core_release_cycle, ready_after_release));
    end
    if (val_rise_armed && core_rst_n && s_val_tready) begin
      val_rise_armed = 1'b0;
      $display("s_val_tready rose %0d cycles after the core reset ended",
               cycle - 1 - core_release_cycle);
      if (checks_on && ready_all_streams &&
          cycle - 1 - core_release_cycle != longint'(ready_after_release))
        fail($sformatf("s_val_tready rose %0d cycles after the core reset ended, expected %0d",
                       cycle - 1 - core_release_cycle, ready_after_release));
    end
    if (off_rise_armed && core_rst_n && s_off_tready) begin
      off_rise_armed = 1'b0;
      $display("s_off_tready rose %0d cycles after the core reset ended",
               cycle - 1 - core_release_cycle);
      if (checks_on && ready_all_streams &&
          cycle - 1 - core_release_cycle != longint'(ready_after_release))
        fail($sformatf("s_off_tready rose %0d cycles after the core reset ended, expected %0d",
                       cycle - 1 - core_release_cycle, ready_after_release));
    end

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end

    if (checks_on) begin
      // reset and clear
      if (!core_rst_n) begin
        if (s_key_tready || s_val_tready || s_off_tready)
          fail("stream ready during core reset");
        if (m_res_tvalid)
          fail("m_res_tvalid during core reset");
      end else if (cycle < guard_until) begin
        if (key_accept || val_accept || offset_accept)
          fail("beat accepted during the table clear after core reset");
        if (m_res_tvalid)
          fail("m_res_tvalid during the table clear after core reset");
      end

      // stream rules
      if (mode_known && traffic_load) begin
        if (s_val_tready)
          fail("s_val_tready in load mode");
        if (s_off_tready)
          fail("s_off_tready in load mode");
      end else if (mode_known && core_rst_n) begin
        if (lead > 0 && s_val_tready)
          fail("s_val_tready while a value beat waits for its key beat");
        if (lead < 0 && s_key_tready)
          fail("s_key_tready while a key beat waits for its value beat");
        if (lead == 0 && s_key_tvalid && s_val_tvalid && s_key_tready != s_val_tready)
          fail($sformatf("beats offered together, s_key_tready %0d and s_val_tready %0d",
                         s_key_tready, s_val_tready));
      end
      if (held_active && key_accept)
        fail("key beat accepted while a mode or seed change waits");
      if (held_active && val_accept && val_next > last_tlast_line)
        fail("value beat after the value of the tlast beat accepted while a change waits");

      // result stream holds while stalled
      if (last_res_stalled && core_rst_n) begin
        if (!m_res_tvalid)
          fail("m_res_tvalid dropped before the beat was taken");
        else if (m_res_tdata != last_res_tdata || m_res_tlast != last_res_tlast)
          fail("result beat changed while stalled");
      end
    end
    last_res_stalled = m_res_tvalid && !m_res_tready && core_rst_n;
    last_res_tdata = m_res_tdata;
    last_res_tlast = m_res_tlast;
    if (held_active && cycle >= held_until)
      held_active = 1'b0;

    // pairing figures
    if (mode_known && !traffic_load && core_rst_n && cycle >= guard_until && !held_active &&
        lead == 0) begin
      if (key_accept && val_accept)
        pairs_together++;
      else if (key_accept)
        keys_ahead++;
      else if (val_accept)
        values_ahead++;
      if (s_key_tvalid && !s_val_tvalid)
        keys_alone++;
      if (s_val_tvalid && !s_key_tvalid)
        values_alone++;
    end

    // The first key beat after a raced change is offered for the edge
    // E+offset, where E is the edge at which the change reached the
    // registers. Up to E+1 it must be taken there, since the unit is idle.
    if (race_watch && key_accept && core_rst_n) begin
      race_watch = 1'b0;
      $display("race: first key beat offered for %s, accepted at %s",
               edge_name(race_offset), edge_name(cycle - race_effect));
      if (race_offset <= 1 && cycle - race_effect != longint'(race_offset))
        fail($sformatf("first key beat offered for %s while idle, accepted at %s",
                       edge_name(race_offset), edge_name(cycle - race_effect)));
    end

    // key beats
    if (key_accept && core_rst_n) begin
      if (key_next >= key_end) begin
        if (checks_on)
          fail("key beat accepted that was not presented");
      end else begin
        if (!traffic_load)
          seen_entries += longint'(present_count(key_mem[key_next][KEY_PRESENT_LSB +: LANES]));
        if (key_mem[key_next][KEY_LAST_BIT])
          last_tlast_line = key_next;
        key_next++;
        key_presenting = 1'b0;
        key_wait = (next_random(100) < key_gap_pct) ? 1 + next_random(3) : 0;
        if (!traffic_load && val_skew > 0)
          key_wait += skew_gap();
        if (key_next < key_end)
          key_wait += int'(key_mem[key_next][KEY_DELAY_LSB +: 8]);
      end
    end

    // value beats, the n-th of a probe paired with key line n
    if (val_accept && core_rst_n && !traffic_load) begin
      if (val_next >= val_end) begin
        if (checks_on)
          fail("value beat accepted that was not presented");
      end else begin
        val_next++;
        val_presenting = 1'b0;
        val_wait = 0;
        if (val_skew > 0) begin
          val_wait = (next_random(100) < key_gap_pct) ? 1 + next_random(3) : 0;
          val_wait += skew_gap();
        end
        if (val_next < val_end)
          val_wait += int'(key_mem[val_next][KEY_DELAY_LSB +: 8]);
      end
    end

    if (checks_on && mode_known && !traffic_load && core_rst_n &&
        (val_next - key_next > 1 || key_next - val_next > 1))
      fail($sformatf("%0d value beats accepted against %0d key beats", val_next - traffic_first,
                     key_next - traffic_first));

    // A pair counts from the acceptance of its later beat.
    pairs_after = (key_next < val_next) ? key_next : val_next;
    if (pairs_after > pairs_before && core_rst_n) begin
      if (measuring) begin
        if (measure_first < 0)
          measure_first = cycle;
        measure_last = cycle;
        measure_entries += longint'(present_count(key_mem[pairs_before][KEY_PRESENT_LSB +: LANES]));
      end
      if (latency_armed && latency_start < 0)
        latency_start = cycle;
    end

    // offset beats
    if (offset_accept && core_rst_n) begin
      if (offset_next >= offset_end) begin
        if (checks_on)
          fail("offset beat accepted that was not presented");
      end else begin
        offset_next++;
        offset_presenting = 1'b0;
        offset_wait = (next_random(100) < offset_gap_pct) ? 1 + next_random(4) : 0;
        if (offset_next < offset_end)
          offset_wait += int'(offset_mem[offset_next][OFFSET_DELAY_LSB +: 8]);
      end
    end

    // result beats
    if (latency_armed && latency_start >= 0 && res_accept && core_rst_n) begin
      $display("latency %0d cycles from beat pair to first result beat", cycle - latency_start);
      if (cycle - latency_start > longint'(latency_max))
        fail($sformatf("first result beat %0d cycles after acceptance, limit %0d",
                       cycle - latency_start, latency_max));
      if (response_max > 0) begin
        latency_timed++;
        responses = cycle - latency_start - longint'(result_path);
        if (responses > response_worst)
          response_worst = responses;
        if (responses > longint'(response_max))
          fail($sformatf("responses of a contention-free beat in the reorder buffer %0d cycles after acceptance, limit %0d",
                         responses, response_max));
      end
      latency_armed = 1'b0;
    end

    if (res_accept && core_rst_n && checks_on)
      take_result_beat();
  end

  // In test mode cfg_clk_out is scan_clk through a clock select, and its
  // edge comes in the same time step as the register updates. The snapshot
  // is taken here, ahead of the check, because a process on scan_clk can run
  // after this one and leave the check a snapshot one edge old.
  always @(posedge cfg_clk_out) begin
    if (scan_clocked)
      take_snapshot();
    cfg_cycle++;
    if (checks_on && !cfg_rst_n && (snap_awready || snap_wready || snap_arready))
      fail("AXI4-Lite ready during cfg reset");
  end

  // ===========================================================================
  // Stream drivers (falling edge of core_clk)
  // ===========================================================================

  task automatic drive_key_beat(input int line);
    logic [KEY_LINE_W-1:0] word;
    logic [11:0] present;
    word = key_mem[line];
    present = word[KEY_PRESENT_LSB +: LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      s_key_tdata[lane*KEY_W +: KEY_W] = key_of(word[lane*32 +: 32]);
      if (word[KEY_SPARSE_BIT])
        s_key_tkeep[lane*8 +: 8] = present[lane] ? 8'h01 : 8'hFE;
      else
        s_key_tkeep[lane*8 +: 8] = present[lane] ? 8'hFF : 8'h00;
    end
    s_key_tlast = word[KEY_LAST_BIT];
  endtask

  task automatic drive_value_beat(input int line);
    for (int lane = 0; lane < LANES; lane++)
      s_val_tdata[lane*VALUE_W +: VALUE_W] = value_of(line - key_base, lane);
  endtask

  task automatic drive_offset_beat(input int line);
    logic [OFFSET_LINE_W-1:0] word;
    logic [7:0] present;
    word = offset_mem[line];
    present = word[OFFSET_PRESENT_LSB +: 8];
    s_off_tdata = word[255:0];
    for (int index = 0; index < 8; index++) begin
      if (word[OFFSET_SPARSE_BIT])
        s_off_tkeep[index*4 +: 4] = present[index] ? 4'h1 : 4'hE;
      else
        s_off_tkeep[index*4 +: 4] = present[index] ? 4'hF : 4'h0;
    end
    s_off_tlast = word[OFFSET_LAST_BIT];
  endtask

  // The stream readies come from registers, so they hold still while the
  // driver moves the valids at the falling edge. A reset asserts them low
  // at once, so cycles with a reset edge are left out.
  logic key_ready_sampled;
  logic val_ready_sampled;
  logic off_ready_sampled;
  logic reset_sampled;

  always @(posedge core_clk) begin
    #(quarter_ns);
    key_ready_sampled = s_key_tready;
    val_ready_sampled = s_val_tready;
    off_ready_sampled = s_off_tready;
    reset_sampled = core_rst_n;
  end

  always @(negedge core_clk) begin
    #(quarter_ns);
    if (checks_on && !scan_clocked && core_rst_n && reset_sampled &&
        (s_key_tready !== key_ready_sampled || s_val_tready !== val_ready_sampled ||
         s_off_tready !== off_ready_sampled))
      fail("stream ready moved between clock edges");
  end

  // cfg_clk_out follows scan_clk in test mode, sampled between its edges
  always @(scan_clk) begin
    #(scan_quarter_ns);
    if (checks_on && scan_clocked && cfg_clk_out !== scan_clk)
      fail("cfg_clk_out does not carry scan_clk in test mode");
  end

  always @(negedge core_clk) begin
    bit key_due;
    bit val_due;
    bit key_go;
    bit val_go;

    // key and value beats
    key_due = 1'b0;
    val_due = 1'b0;
    if (key_next < key_end && !key_presenting) begin
      if (key_wait > 0)
        key_wait--;
      else
        key_due = 1'b1;
    end
    if (!traffic_load && val_next < val_end && !val_presenting) begin
      if (val_wait > 0)
        val_wait--;
      else
        val_due = 1'b1;
    end

    // Pairs drawn as joined are offered in the same cycle. Without skew
    // every pair is joined, as from a source in lockstep. A stream does not
    // wait for a partner that has already offered or passed its line.
    key_go = key_due;
    val_go = val_due;
    if (!traffic_load) begin
      if (val_skew > 0 && key_due && join_line < key_next) begin
        join_line = key_next;
        join_pair = next_random(3) == 0;
      end
      if (val_skew > 0 && val_due && join_line < val_next) begin
        join_line = val_next;
        join_pair = next_random(3) == 0;
      end
      if (val_skew == 0 || (join_pair && join_line == key_next))
        key_go = key_due && (val_next > key_next ||
                             (val_next == key_next && (val_due || val_presenting)));
      if (val_skew == 0 || (join_pair && join_line == val_next))
        val_go = val_due && (key_next > val_next ||
                             (key_next == val_next && (key_due || key_presenting)));
    end

    if (key_go) begin
      drive_key_beat(key_next);
      key_presenting = 1'b1;
      s_key_tvalid = 1'b1;
    end else if (!key_presenting) begin
      s_key_tvalid = 1'b0;
    end
    if (traffic_load) begin
      if (key_go)
        drive_value_beat(key_next);
      s_val_tvalid = values_in_load;
    end else if (val_go) begin
      drive_value_beat(val_next);
      val_presenting = 1'b1;
      s_val_tvalid = 1'b1;
    end else if (!val_presenting) begin
      s_val_tvalid = 1'b0;
    end

    // offset beats
    if (offset_next < offset_end) begin
      if (!offset_presenting) begin
        if (offset_wait > 0) begin
          offset_wait--;
          s_off_tvalid = 1'b0;
        end else begin
          drive_offset_beat(offset_next);
          offset_presenting = 1'b1;
          s_off_tvalid = 1'b1;
        end
      end
    end else begin
      offset_presenting = 1'b0;
      s_off_tvalid = 1'b0;
    end

    // result sink
    case (ready_mode)
      READY_ALWAYS: m_res_tready = 1'b1;
      READY_RANDOM: m_res_tready = next_random(100) >= ready_low_pct;
      READY_LOW:    m_res_tready = 1'b0;
      default: begin
        if (ready_run <= 0) begin
          m_res_tready = !m_res_tready;
          ready_run = 1 + next_random(burst_length);
        end
        ready_run--;
      end
    endcase
  end

  // ===========================================================================
  // AXI4-Lite master (driven a quarter period after its clock rises)
  // ===========================================================================

  task automatic tick();
    if (scan_clocked) begin
      @(posedge cfg_clk_out);
      #(scan_quarter_ns);
    end else begin
      @(posedge core_clk);
      #(quarter_ns);
    end
  endtask

  // true when the edge of this tick was a rising edge of the register clock
  function automatic bit cfg_edge();
    return scan_clocked || (!cfg_before_edge && cfg_clk_out);
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int order, input int bready_delay,
                           output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    int delay;
    int waited;

    aborted = 1'b0;
    response = 2'b11;
    address_done = 1'b0;
    data_done = 1'b0;
    delay = 0;
    waited = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = (order != 2);
    s_axil_wvalid = (order != 1);
    s_axil_bready = 1'b0;

    forever begin
      tick();
      if (!cfg_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (!cfg_edge())
        continue;
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI4-Lite write to %h timed out", address));
        break;
      end
      if (s_axil_awvalid && snap_awready) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (s_axil_wvalid && snap_wready) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (s_axil_bready && snap_bvalid) begin
        response = snap_bresp;
        s_axil_bready = 1'b0;
        break;
      end
      if (snap_bvalid && !(address_done && data_done))
        fail("write response before the address and data were taken");

      // the held-back channel starts two cfg_clk cycles later
      delay++;
      if (order == 1 && !data_done && delay >= 2)
        s_axil_wvalid = 1'b1;
      if (order == 2 && !address_done && delay >= 2)
        s_axil_awvalid = 1'b1;
      if (address_done && data_done) begin
        if (bready_delay > 0)
          bready_delay--;
        else
          s_axil_bready = 1'b1;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input int rready_delay,
                          output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    bit address_done;
    int waited;

    aborted = 1'b0;
    data = '0;
    response = 2'b11;
    address_done = 1'b0;
    waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;

    forever begin
      tick();
      if (!cfg_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (!cfg_edge())
        continue;
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI4-Lite read of %h timed out", address));
        break;
      end
      if (s_axil_arvalid && snap_arready) begin
        s_axil_arvalid = 1'b0;
        address_done = 1'b1;
      end
      if (s_axil_rready && snap_rvalid) begin
        data = snap_rdata;
        response = snap_rresp;
        break;
      end
      if (snap_rvalid && !address_done)
        fail("read data before the address was taken");
      if (address_done) begin
        if (rready_delay > 0)
          rready_delay--;
        else
          s_axil_rready = 1'b1;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic check_write(input logic [127:0] op);
    logic [1:0] response;
    bit aborted;
    write_start_cycle = cycle;
    write_effect_cycle = -1;
    axi_write(op[11:0], op[43:12], op[47:44], int'(op[51:50]), int'(op[59:52]), response, aborted);
    write_acknowledged = !aborted;
    if (!aborted && response != op[49:48])
      fail($sformatf("write of %h to %h: response %0d, expected %0d",
                     op[43:12], op[11:0], response, op[49:48]));
  endtask

  task automatic check_read(input logic [127:0] op);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axi_read(op[11:0], int'(op[85:78]), data, response, aborted);
    if (aborted)
      return;
    if (response != op[77:76])
      fail($sformatf("read of %h: response %0d, expected %0d", op[11:0], response, op[77:76]));
    if ((data & op[75:44]) != (op[43:12] & op[75:44]))
      fail($sformatf("read of %h: %h, expected %h under mask %h",
                     op[11:0], data, op[43:12], op[75:44]));
  endtask

  task automatic poll(input logic [127:0] op);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    for (int attempt = 0; attempt < int'(op[91:76]); attempt++) begin
      axi_read(op[11:0], 0, data, response, aborted);
      if (!aborted && response == RESP_OKAY && (data & op[75:44]) == (op[43:12] & op[75:44]))
        return;
    end
    fail($sformatf("register %h stayed %h, waited for %h under mask %h",
                   op[11:0], data, op[43:12], op[75:44]));
  endtask

  // A read and a write of one register offered in the same cfg_clk cycle. The
  // read must return the old value when it is taken no later than the write.
  task automatic same_cycle(input logic [127:0] op);
    longint address_cycle;
    longint data_cycle;
    longint read_cycle;
    bit write_done;
    bit read_done;
    logic [31:0] data;
    int waited;

    s_axil_awaddr = op[11:0];
    s_axil_wdata = op[43:12];
    s_axil_wstrb = 4'hF;
    s_axil_araddr = op[11:0];
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    address_cycle = -1;
    data_cycle = -1;
    read_cycle = -1;
    write_done = 1'b0;
    read_done = 1'b0;
    waited = 0;
    while (!(write_done && read_done)) begin
      tick();
      if (!cfg_edge())
        continue;
      waited++;
      if (waited > 400) begin
        fail("same-cycle read and write timed out");
        break;
      end
      if (s_axil_awvalid && snap_awready) begin
        s_axil_awvalid = 1'b0;
        address_cycle = cfg_cycle;
      end
      if (s_axil_wvalid && snap_wready) begin
        s_axil_wvalid = 1'b0;
        data_cycle = cfg_cycle;
      end
      if (s_axil_arvalid && snap_arready) begin
        s_axil_arvalid = 1'b0;
        read_cycle = cfg_cycle;
      end
      if (s_axil_bready && snap_bvalid) begin
        s_axil_bready = 1'b0;
        write_done = 1'b1;
      end
      if (s_axil_rready && snap_rvalid) begin
        s_axil_rready = 1'b0;
        data = snap_rdata;
        read_done = 1'b1;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    $display("same-cycle access: address taken at cfg cycle %0d, data at %0d, read at %0d",
             address_cycle, data_cycle, read_cycle);
    if (read_done && (read_cycle <= address_cycle || read_cycle <= data_cycle) && data != op[75:44])
      fail($sformatf("read taken with the write returned %h, expected the old value %h",
                     data, op[75:44]));
    if (read_done && data != op[75:44] && data != op[43:12])
      fail($sformatf("read beside a write returned %h", data));
  endtask

  // STATUS read from a CTRL write that left a clear and a change of mode or
  // seed waiting together, until the unit idles. The clear runs first, so
  // MODE keeps the old mode in every read up to the end of the clear. The
  // change is taken at the idle point after the clear, and a read or two
  // may still show the old mode there before the new one.
  task automatic clear_mode(input logic [127:0] op);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    logic mode_before;
    logic mode_after;
    int tries;
    int reads;
    int clearing_reads;
    int early_reads;
    bit clear_done;
    bit settled;

    mode_before = op[0];
    mode_after = op[1];
    tries = int'(op[31:16]);
    reads = 0;
    clearing_reads = 0;
    early_reads = 0;
    clear_done = 1'b0;
    settled = 1'b0;

    while (!settled && reads < tries) begin
      axi_read(ADDR_STATUS, 0, data, response, aborted);
      reads++;
      if (aborted || response != RESP_OKAY) begin
        fail($sformatf("read of STATUS failed, response %0d", response));
        return;
      end

      if (data[2] && clear_done) begin
        fail($sformatf("STATUS %h shows a second clear", data));
        return;
      end else if (data[2] || clearing_reads == 0) begin
        if (data[2])
          clearing_reads++;
        if (data[0] != mode_before) begin
          early_reads++;
          if (early_reads == 1)
            fail_rule("1.6", $sformatf("STATUS %h %s, MODE must stay %0d until the clear has finished",
                                       data, data[2] ? "while the clear runs" : "before the clear ran",
                                       mode_before));
        end
      end else begin
        clear_done = 1'b1;
        settled = data[1:0] == {1'b0, mode_after};
      end
    end

    $display("STATUS read %0d times from the write, %0d during the clear, %0d with MODE %0d before its end, last %h",
             reads, clearing_reads, early_reads, !mode_before, data);
    if (clearing_reads == 0)
      fail($sformatf("no STATUS read in %0d showed the clear running", reads));
    else if (!clear_done)
      fail($sformatf("clear still running after %0d STATUS reads", reads));
    else if (!settled)
      fail_rule("1.6", $sformatf("STATUS %h after the clear, MODE must become %0d once the unit idles",
                                 data, mode_after));
  endtask

  // A write of CTRL or SEED, or a register reset, with the traffic of the
  // next script operation timed against it. The write is offered just after
  // a rising edge of cfg_clk_out and takes effect at the second edge after,
  // four core_clk edges on. The register reset is asserted two cfg_clk_out
  // periods later, also just after a rising edge, and resets the registers
  // at the next one, six core_clk edges on. The first key beat is offered
  // for the edge at the given offset from the one that changes the
  // registers (E).
  task automatic race(input logic [127:0] op);
    bit register_reset;
    int length;
    longint start;

    register_reset = op[60];
    race_offset = int'($signed(op[68:61]));
    length = int'(op[76:69]);
    while (!cfg_edge())
      tick();
    start = cycle;
    race_effect = start + (register_reset ? 6 : 4);
    race_wait = int'(race_effect + longint'(race_offset) - (start + 1));
    if (race_wait < 0) begin
      fail($sformatf("key beat offered for %s, before the race starts", edge_name(race_offset)));
      race_wait = 0;
    end
    race_armed = 1'b1;

    if (register_reset) begin
      reset_background = 1'b1;
      fork
        begin
          automatic int hold_length = length;
          automatic longint effect = race_effect;
          repeat (4) tick();
          if (!cfg_edge())
            fail("register reset of a race not asserted after a rising edge of cfg_clk_out");
          cfg_rst_n = 1'b0;
          repeat (2) tick();
          if (!cfg_edge() || cycle != effect)
            fail($sformatf("no rising edge of cfg_clk_out at cycle %0d in the register reset",
                           effect));
          hold_reset(1'b0, 1'b1, hold_length - 2);
          reset_background = 1'b0;
          $display("race: register reset from cycle %0d to %0d, registers reset at cycle %0d",
                   effect - 2, effect - 2 + hold_length, effect);
        end
      join_none
    end else begin
      axi_background = 1'b1;
      fork
        begin
          automatic logic [127:0] write_op = op;
          automatic longint effect = race_effect;
          check_write(write_op);
          $display("race: write of %h to %h took effect at cycle %0d", write_op[43:12],
                   write_op[11:0], write_effect_cycle);
          if (write_effect_cycle != effect)
            fail($sformatf("write of %h to %h took effect at cycle %0d, expected %0d",
                           write_op[43:12], write_op[11:0], write_effect_cycle, effect));
          axi_background = 1'b0;
        end
      join_none
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic hold_reset(input bit core, input bit cfg, input int edges);
    for (int edge_count = 0; edge_count < edges; edge_count++)
      tick();
    if (core)
      core_rst_n = 1'b1;
    if (cfg)
      cfg_rst_n = 1'b1;
    if (core) begin
      guard_until = cycle + 128;
      core_release_cycle = cycle;
      ready_rise_armed = ready_after_release > 0;
      val_rise_armed = ready_after_release > 0 && ready_all_streams;
      off_rise_armed = ready_after_release > 0 && ready_all_streams;
      last_tlast_line = -1;
      seen_pairs = 0;
      seen_rows = 0;
      seen_entries = 0;
    end
  endtask

  task automatic apply_reset(input logic [127:0] op);
    bit core;
    bit cfg;
    int length;
    int phase;
    bit mid;
    bit background;
    bit busy;
    bit first;
    bit phase_ready;
    bit busy_ready;
    int waited;

    core = op[0];
    cfg = op[1];
    length = int'(op[15:8]);
    phase = int'(op[17:16]);
    mid = op[18];
    background = op[19];
    busy = op[20];
    first = op[21];
    ready_after_release = int'(op[31:24]);
    ready_all_streams = op[22];

    // Phase 1 and 2 start where cfg_clk_out is low or high after the edge.
    // In test mode it is always high there, so the phase is not used. A busy
    // reset waits for key, value, offset, result and AXI4-Lite transfers to be
    // in flight together.
    waited = 0;
    forever begin
      phase_ready = phase == 0 || scan_clocked || cfg_clk_out == (phase == 2);
      busy_ready = !busy || (s_key_tvalid && s_val_tvalid && s_off_tvalid && m_res_tvalid &&
                             axi_background);
      if (phase_ready && busy_ready)
        break;
      if (waited++ > 4000) begin
        fail("no cycle with every kind of transfer in flight before the reset");
        break;
      end
      tick();
    end
    if (busy)
      $display("reset with key, value, offset, result and AXI4-Lite transfers in flight");
    if (cycle - write_start_cycle < 64) begin
      if (write_effect_cycle < 0)
        $display("reset %0d cycles after the write was offered, before its response",
                 cycle - write_start_cycle);
      else
        $display("reset %0d cycles after the write was offered, %0d after it took effect",
                 cycle - write_start_cycle, cycle - write_effect_cycle);
    end
    if (mid)
      #(2.0 * quarter_ns);
    if (core) begin
      core_rst_n = 1'b0;
      abort_traffic();
    end
    if (cfg)
      cfg_rst_n = 1'b0;

    // a start on the falling edge needs one more rising edge for the full length
    if (mid)
      length++;
    if (background) begin
      reset_background = 1'b1;
      fork
        begin
          automatic bit hold_core = core;
          automatic bit hold_cfg = cfg;
          automatic int hold_length = length;
          hold_reset(hold_core, hold_cfg, hold_length);
          reset_background = 1'b0;
        end
      join_none
    end else begin
      hold_reset(core, cfg, length);
    end

    if (first) begin
      read_background = 1'b1;
      fork
        begin
          automatic bit register_reset = cfg;
          first_access(register_reset);
          read_background = 1'b0;
        end
      join_none
    end
  endtask

  // A read offered in the first cycle after a reset ends. After a register
  // reset ready rises after the second rising edge of cfg_clk_out, so the
  // read is taken at the third.
  task automatic first_access(input bit register_reset);
    int edges;
    int expected;
    int waited;

    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    expected = register_reset ? 3 : 1;
    edges = 0;
    forever begin
      tick();
      if (!cfg_edge())
        continue;
      edges++;
      if (snap_arready || edges > 8)
        break;
    end
    s_axil_arvalid = 1'b0;
    $display("read offered as the reset ended, taken at rising edge %0d of cfg_clk_out", edges);
    if (edges != expected)
      fail($sformatf("read offered as the reset ended taken at rising edge %0d of cfg_clk_out, expected %0d",
                     edges, expected));

    s_axil_rready = 1'b1;
    waited = 0;
    forever begin
      tick();
      if (!cfg_edge())
        continue;
      if (snap_rvalid) begin
        if (snap_rdata != ID_VALUE || snap_rresp != RESP_OKAY)
          fail($sformatf("read of ID after the reset returned %h, response %0d", snap_rdata,
                         snap_rresp));
        break;
      end
      if (waited++ > 8) begin
        fail("read after the reset returned no data");
        break;
      end
    end
    s_axil_rready = 1'b0;
  endtask

  // LOAD_INSERTED after a clear written close to a register reset: a clear
  // whose write was acknowledged must run, and one whose response was lost
  // may run or not.
  task automatic cleared(input logic [127:0] op);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    axi_read(op[11:0], 0, data, response, aborted);
    $display("clear written before the reset %s, %h reads %0d",
             write_acknowledged ? "acknowledged" : "not acknowledged", op[11:0], data);
    if (aborted || response != RESP_OKAY)
      fail($sformatf("read of %h failed", op[11:0]));
    else if (write_acknowledged && data != 0)
      fail($sformatf("acknowledged clear did not run, %h reads %0d", op[11:0], data));
    else if (data != 0 && data != op[43:12])
      fail($sformatf("%h reads %0d, expected 0 or %0d", op[11:0], data, op[43:12]));
  endtask

  // The clock select moves while both resets are held, so a short clock
  // pulse from the select lands in reset. The AXI4-Lite master follows
  // cfg_clk_out, which carries scan_clk in test mode.
  task automatic set_test_mode(input logic [127:0] op);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    abort_traffic();
    repeat (8) tick();
    test_mode = op[0];
    scan_clocked = op[0];
    $display("test_mode %0d at cycle %0d", test_mode, cycle);
    hold_reset(1'b1, 1'b1, int'(op[15:8]));
  endtask

  // ===========================================================================
  // Script
  // ===========================================================================

  task automatic start_traffic(input logic [127:0] op);
    int key_start;
    int offset_start;
    int expect_start;

    if (key_next < key_end || val_next < val_end || offset_next < offset_end)
      fail("traffic started while earlier beats are still offered");
    key_start = int'(op[15:0]);
    offset_start = int'(op[47:32]);
    expect_start = int'(op[83:64]);
    traffic_load = op[104];
    mode_known = !op[106];
    key_next = key_start;
    key_end = key_start + int'(op[31:16]);
    key_wait = key_delay;
    if (key_next < key_end)
      key_wait += int'(key_mem[key_start][KEY_DELAY_LSB +: 8]);
    if (race_armed) begin
      key_wait = race_wait;
      race_armed = 1'b0;
      race_watch = 1'b1;
    end
    traffic_first = key_start;
    join_line = key_start - 1;
    join_pair = 1'b0;

    // In load mode the value stream stands still.
    val_next = traffic_load ? key_end : key_start;
    val_end = key_end;
    val_wait = key_wait;
    if (!traffic_load && val_skew > 0) begin
      key_wait += skew_gap();
      val_wait += skew_gap();
    end
    offset_next = offset_start;
    offset_end = offset_start + int'(op[63:48]);
    offset_wait = (offset_next < offset_end) ? int'(offset_mem[offset_start][OFFSET_DELAY_LSB +: 8]) : 0;
    if (expect_next >= expect_end) begin
      expect_next = expect_start;
      expect_end = expect_start + int'(op[103:84]);
    end else if (expect_start == expect_end) begin
      expect_end = expect_start + int'(op[103:84]);
    end else begin
      fail("expected results do not follow on");
    end
    if (op[105]) begin
      measuring = 1'b1;
      measure_first = -1;
      measure_last = -1;
      measure_entries = 0;
    end
  endtask

  task automatic wait_traffic(input logic [127:0] op);
    longint start;
    bit drivers_only;
    start = cycle;
    drivers_only = op[32];
    while (key_next < key_end || val_next < val_end || offset_next < offset_end ||
           (!drivers_only && (expect_next < expect_end || row_count != 0))) begin
      tick();
      if (cycle - start > longint'(op[31:0])) begin
        fail($sformatf("traffic stalled: key beat %0d of %0d, value beat %0d, offset beat %0d of %0d, expected word %0d of %0d",
                       key_next, key_end, val_next, offset_next, offset_end, expect_next,
                       expect_end));
        abort_traffic();
        return;
      end
    end
    if (!drivers_only)
      measuring = 1'b0;
  endtask

  task automatic figure(input logic [127:0] op);
    longint span;
    longint rate;
    span = measure_last - measure_first + 1;
    if (measure_first < 0 || span <= 0) begin
      fail("no probe beat was measured");
      return;
    end
    rate = (measure_entries * 1000) / span;
    $display("workload: %0d probe entries in %0d cycles", measure_entries, span);
    $display("FIGURE entries_per_kcycle %0d", rate);
    if (rate < longint'(op[31:0]))
      fail($sformatf("sustained rate %0d entries per 1000 cycles is below %0d", rate, op[31:0]));
  endtask

  task automatic observed(input logic [127:0] op);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    longint expected;
    case (op[13:12])
      2'd0:    expected = seen_pairs;
      2'd1:    expected = seen_rows;
      default: expected = seen_entries;
    endcase
    axi_read(op[11:0], 0, data, response, aborted);
    if (!aborted && (response != RESP_OKAY || data != expected[31:0]))
      fail($sformatf("counter %h reads %0d, the outputs show %0d", op[11:0], data, expected));
  endtask

  task automatic set_style(input logic [127:0] op);
    key_gap_pct = int'(op[7:0]);
    offset_gap_pct = int'(op[15:8]);
    ready_low_pct = int'(op[23:16]);
    val_skew = (skew_override >= 0) ? skew_override : int'(op[31:24]);
    ready_mode = op[35:32];
    values_in_load = op[36];
    key_delay = int'(op[47:40]);
    burst_length = (op[63:48] == 0) ? 1 : int'(op[63:48]);
    if (op[95:64] != 0)
      random_state = op[95:64];
  endtask

  function automatic string label_of(input logic [127:0] op);
    string text;
    text = "";
    for (int index = 12; index >= 0; index--)
      if (op[16 + index*8 +: 8] != 8'h00)
        text = $sformatf("%s%c", text, op[16 + index*8 +: 8]);
    return text;
  endfunction

  // Runs the script from pc up to the end or the next part, where pc is left.
  task automatic run_script(inout int pc);
    logic [127:0] op;
    for (; pc < SCRIPT_DEPTH; pc++) begin
      if (part_stopped) begin
        pc = next_part;
        return;
      end
      op = script_mem[pc];
      case (op[127:120])
        OP_END, OP_PART:
          return;
        OP_WRITE:
          if (op[60]) begin
            axi_background = 1'b1;
            fork
              begin
                automatic logic [127:0] write_op = op;
                check_write(write_op);
                axi_background = 1'b0;
              end
            join_none
            tick();
          end else begin
            check_write(op);
          end
        OP_READ:
          check_read(op);
        OP_POLL:
          poll(op);
        OP_TRAFFIC:
          start_traffic(op);
        OP_WAIT:
          wait_traffic(op);
        OP_STYLE:
          set_style(op);
        OP_CYCLES:
          repeat (int'(op[31:0])) tick();
        OP_RESET:
          apply_reset(op);
        OP_RESET_WAIT:
          while (reset_background) tick();
        OP_FIGURE:
          figure(op);
        OP_OBSERVED:
          observed(op);
        OP_LATENCY: begin
          latency_armed = 1'b1;
          latency_max = int'(op[7:0]);
          response_max = int'(op[15:8]);
          result_path = int'(op[23:16]);
          latency_start = -1;
          if (response_max > 0) begin
            latency_beats++;
            latency_seen = 1'b1;
          end
        end
        OP_HELD: begin
          held_active = 1'b1;
          held_until = cycle + longint'(op[31:0]);
          while (held_active) tick();
        end
        OP_SAME_CYCLE:
          same_cycle(op);
        OP_SCENARIO: begin
          scenario = label_of(op);
          $display("scenario %s at cycle %0d", scenario, cycle);
        end
        OP_AXI_JOIN:
          while (axi_background || read_background) tick();
        OP_CLEARED:
          cleared(op);
        OP_CLEAR_MODE:
          clear_mode(op);
        OP_RACE:
          race(op);
        OP_LIMIT: begin
          cycle_limit = longint'(op[31:0]);
          if (op[47:32] != 0 && !error_limit_given)
            error_limit = int'(op[47:32]);
        end
        OP_MODE_OPEN:
          mode_known = 1'b0;
        OP_TEST_MODE:
          set_test_mode(op);
        default: begin
          fail($sformatf("unknown script operation %h", op[127:120]));
          return;
        end
      endcase
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  // bench state at the start of each part, as at time zero
  task automatic init_part();
    s_key_tdata = '0;
    s_key_tkeep = '0;
    s_key_tlast = 1'b0;
    s_key_tvalid = 1'b0;
    s_val_tdata = '0;
    s_val_tvalid = 1'b0;
    s_off_tdata = '0;
    s_off_tkeep = '0;
    s_off_tlast = 1'b0;
    s_off_tvalid = 1'b0;
    m_res_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;

    errors = 0;
    if (!error_limit_given)
      error_limit = 10;
    part_stopped = 1'b0;
    cycle = 0;
    cycle_limit = 3000000;
    checks_on = 1'b0;
    key_next = 0;
    key_end = 0;
    val_next = 0;
    val_end = 0;
    traffic_first = 0;
    offset_next = 0;
    offset_end = 0;
    expect_next = 0;
    expect_end = 0;
    traffic_load = 1'b0;
    mode_known = 1'b0;
    key_gap_pct = 0;
    offset_gap_pct = 0;
    ready_low_pct = 0;
    val_skew = 0;
    ready_mode = READY_ALWAYS;
    values_in_load = 1'b0;
    key_delay = 0;
    burst_length = 1;
    random_state = 32'h2545_F491;
    key_presenting = 1'b0;
    key_wait = 0;
    val_presenting = 1'b0;
    val_wait = 0;
    join_line = -1;
    join_pair = 1'b0;
    offset_presenting = 1'b0;
    offset_wait = 0;
    ready_run = 0;
    guard_until = 0;
    measuring = 1'b0;
    measure_first = -1;
    measure_last = -1;
    measure_entries = 0;
    latency_armed = 1'b0;
    latency_max = 0;
    latency_start = -1;
    response_max = 0;
    result_path = 0;
    latency_beats = 0;
    latency_timed = 0;
    held_active = 1'b0;
    held_until = 0;
    last_tlast_line = -1;
    pairs_together = 0;
    keys_ahead = 0;
    values_ahead = 0;
    keys_alone = 0;
    values_alone = 0;
    seen_pairs = 0;
    seen_rows = 0;
    seen_entries = 0;
    total_pairs = 0;
    total_continued = 0;
    total_rows = 0;
    last_res_tdata = '0;
    last_res_tlast = 1'b0;
    last_res_stalled = 1'b0;
    row_count = 0;
    row_record = -1;
    row_serial = 1;
    divider_settle = 4;
    both_reset_edges = 0;
    cfg_cycle = 0;
    axi_background = 1'b0;
    read_background = 1'b0;
    reset_background = 1'b0;
    scan_clocked = 1'b0;
    write_start_cycle = -1000;
    write_effect_cycle = -1;
    write_acknowledged = 1'b0;
    bvalid_before = 1'b0;
    core_release_cycle = 0;
    ready_after_release = 0;
    ready_rise_armed = 1'b0;
    val_rise_armed = 1'b0;
    off_rise_armed = 1'b0;
    ready_all_streams = 1'b0;
    race_armed = 1'b0;
    race_watch = 1'b0;
    race_offset = 0;
    race_wait = 0;
    race_effect = 0;
    scenario = "start";
    for (int index = 0; index < 8192; index++) begin
      slot_serial[index] = 0;
      slot_place[index] = 0;
      row_live[index] = 1'b0;
    end
  endtask

  function automatic int find_part(input int from);
    for (int pc = from; pc < SCRIPT_DEPTH; pc++) begin
      if (script_mem[pc][127:120] == OP_PART)
        return pc;
      if (script_mem[pc][127:120] == OP_END)
        return -1;
    end
    return -1;
  endfunction

  function automatic int find_named_part(input string name);
    for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
      if (script_mem[pc][127:120] == OP_END)
        return -1;
      if (script_mem[pc][127:120] == OP_PART && label_of(script_mem[pc]) == name)
        return pc;
    end
    return -1;
  endfunction

  // The first part starts at time zero. Each later part starts from both
  // resets in the same way, with the bench state of time zero and its cycle
  // count from 0, so that it runs as it would in a run of its own. A part
  // stopped at its error limit can leave transfers in flight, which end
  // first, since a register reset of a race would release the new reset.
  task automatic start_part(inout int pc, input bit first);
    int waited;

    waited = 0;
    while (axi_background || read_background || reset_background) begin
      if (waited++ > 4000) begin
        fail("transfers of the part before still in flight");
        finish_run();
      end
      tick();
    end
    part_name = "";
    key_base = 0;
    if (script_mem[pc][127:120] == OP_PART) begin
      part_name = label_of(script_mem[pc]);
      key_base = int'(script_mem[pc][15:0]);
      pc++;
    end
    next_part = (part_only == "") ? find_part(pc) : -1;

    if (!first && test_mode) begin
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      repeat (8) tick();
      test_mode = 1'b0;
      scan_clocked = 1'b0;
      tick();
    end
    init_part();
    if (part_name != "")
      $display("part %s from key line %0d", part_name, key_base);

    // Both resets fall just after time zero: the synchronizers assert on
    // that edge, which a level present from time zero would not give them
    // from a random start state.
    if (first)
      #0.01;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    // first reset at its minimum length, then the table clear
    repeat (2) @(posedge core_clk);
    checks_on = 1'b1;
    repeat (6) @(posedge core_clk);
    #(quarter_ns);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    guard_until = cycle + 128;
  endtask

  task automatic end_part();
    repeat (20) tick();
    if (part_stopped)
      return;
    if (expect_next < expect_end)
      fail("expected results remain at the end of the script");
    if (latency_timed != latency_beats)
      fail($sformatf("%0d of %0d contention-free beats timed", latency_timed, latency_beats));

    // Streams accepted independently must take a lone beat now and then.
    if (keys_alone >= 50 && keys_ahead == 0)
      fail($sformatf("no key beat accepted ahead of its value beat, offered alone in %0d cycles",
                     keys_alone));
    if (values_alone >= 50 && values_ahead == 0)
      fail($sformatf("no value beat accepted ahead of its key beat, offered alone in %0d cycles",
                     values_alone));
  endtask

  initial begin
    string folder;
    int pc;
    bit first;

    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cfg_before_edge = 1'b0;
    cfg_last_edge = 1'b0;
    held_low_edges = 0;
    response_worst = 0;
    latency_seen = 1'b0;
    run_errors = 0;
    run_cycles = 0;
    part_name = "";
    key_base = 0;
    next_part = -1;
    part_stopped = 1'b0;
    errors = 0;
    cycle = 0;
    scenario = "start";

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    if (!$value$plusargs("part=%s", part_only))
      part_only = "";
    if (!$value$plusargs("val_skew=%d", skew_override))
      skew_override = -1;
    error_limit_given = $value$plusargs("error_limit=%d", error_limit);
    $readmemh({folder, "/", test_name, "_script.hex"}, script_mem);
    $readmemh({folder, "/", test_name, "_keys.hex"}, key_mem);
    $readmemh({folder, "/", test_name, "_offsets.hex"}, offset_mem);
    $readmemh({folder, "/", test_name, "_expect.hex"}, expect_mem);
    if (script_mem[0][127:120] == OP_END) begin
      $display("no script for test %s in %s", test_name, folder);
      $display("BENCH FAIL");
      $finish;
    end
    pc = 0;
    if (part_only != "") begin
      pc = find_named_part(part_only);
      if (pc < 0) begin
        $display("no part %s in test %s", part_only, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
    $display("test %s, core_clk period %0.4f ns", test_name, period_ns);

    // A loop with timing controls that is left by break can lose what it wrote
    // to module variables in Verilator 5.046, so this one ends on its test.
    first = 1'b1;
    do begin
      start_part(pc, first);
      first = 1'b0;
      run_script(pc);
      end_part();
      if (next_part >= 0) begin
        report_part();
        run_errors += errors;
        run_cycles += cycle;
      end
    end while (next_part >= 0);
    finish_run();
  end

endmodule
