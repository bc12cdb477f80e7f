// ============================================================================
// four_state_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  import mklu_pkg::*;

  localparam realtime PERIOD = 0.74ns;
  localparam int      RESET_CYCLES = 8;
  localparam int      CHECK_CYCLES = 400;
  localparam int      CONTROLS     = 11;

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;
  logic cfg_clk_out;

  logic [SCAN_CHAINS-1:0] scan_out;

  logic                            s_key_tready;
  logic                            s_val_tready;
  logic                            s_off_tready;
  logic [POSITIONS*POSITION_W-1:0] m_res_tdata;
  logic                            m_res_tlast;
  logic                            m_res_tvalid;

  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;

  // Every input but the clock and the resets holds an idle value from the
  // start. The result sink is ready, and the AXI4-Lite master takes no
  // response, so a response valid left unknown cannot be cleared by it.
  mklu dut (
    .core_clk       (core_clk),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_clk_out    (cfg_clk_out),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .s_key_tdata    ('0),
    .s_key_tkeep    ('0),
    .s_key_tlast    (1'b0),
    .s_key_tvalid   (1'b0),
    .s_key_tready   (s_key_tready),
    .s_val_tdata    ('0),
    .s_val_tvalid   (1'b0),
    .s_val_tready   (s_val_tready),
    .s_off_tdata    ('0),
    .s_off_tkeep    ('0),
    .s_off_tlast    (1'b0),
    .s_off_tvalid   (1'b0),
    .s_off_tready   (s_off_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tlast    (m_res_tlast),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (1'b1),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  string names [CONTROLS] = '{
    "s_key_tready", "s_val_tready", "s_off_tready", "m_res_tvalid", "m_res_tlast",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
    "s_axil_rvalid", "cfg_clk_out"
  };

  logic [CONTROLS-1:0] controls;
  assign controls = {cfg_clk_out, s_axil_rvalid, s_axil_arready, s_axil_bvalid,
                     s_axil_wready, s_axil_awready, m_res_tlast, m_res_tvalid,
                     s_off_tready, s_val_tready, s_key_tready};

  int unknown [CONTROLS];
  int first [CONTROLS];
  int data_unknown;

  // Sampled on both edges of core_clk, after the edge has settled, so
  // cfg_clk_out is seen in both of its phases.
  task automatic sample(int cycle);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown[index] == 0) begin
          first[index] = cycle;
        end
        unknown[index]++;
      end
    end
    if (m_res_tvalid === 1'b1 && $isunknown(m_res_tdata)) begin
      data_unknown++;
    end
    if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) begin
      data_unknown++;
    end
    if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp})) begin
      data_unknown++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset and check
  // --------------------------------------------------------------------------

  // The resets start unknown and fall before the first clock edge. The
  // synchronizers reset on that falling edge, because the cfg_clk domain
  // gets no clock edge while both resets are asserted.
  initial begin
    int failed;

    #(PERIOD / 4);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge core_clk);
      #(PERIOD / 4);
      sample(cycle);
      @(negedge core_clk);
      #(PERIOD / 4);
      sample(cycle);
    end

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("%s: unknown in %0d samples, first %0d cycles after the release",
                 names[index], unknown[index], first[index]);
        failed++;
      end
    end
    if (data_unknown != 0) begin
      $display("data unknown beside a valid in %0d samples", data_unknown);
    end
    $display("four-state: %0d passed, %0d failed", CONTROLS - failed, failed);
    if (failed != 0 || data_unknown != 0) begin
      $error("four-state: unknown outputs after reset");
    end
    $finish;
  end

endmodule
