// ============================================================================
// mklu_clock_reset.sv : clock select, divider and reset synchronizers
// ============================================================================

module mklu_clock_reset (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic core_clk_int,
  output logic cfg_clk_int,
  output logic cfg_clk_out,
  output logic core_rst_n_sync,
  output logic cfg_rst_n_sync
);

  logic cfg_clk_div;
  logic cfg_rst_n_core;
  logic divider_rst;

  // clock selects
  mklu_clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (core_clk_int)
  );

  mklu_clock_mux u_cfg_clock_mux (
    .clk_func    (cfg_clk_div),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (cfg_clk_int)
  );

  // core domain resets
  mklu_reset_sync u_core_reset_sync (
    .clk         (core_clk_int),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  mklu_reset_sync u_cfg_reset_core_sync (
    .clk         (core_clk_int),
    .rst_n_async (cfg_rst_n),
    .rst_n_sync  (cfg_rst_n_core)
  );

  // The divider restarts only when both resets are asserted, so cfg_clk
  // keeps its phase through either reset alone.
  assign divider_rst = ~core_rst_n_sync & ~cfg_rst_n_core;

  mklu_clock_divider u_divider (
    .clk     (core_clk_int),
    .rst     (divider_rst),
    .clk_div (cfg_clk_div)
  );

  // The forwarded clock has a select of its own, so the AXI4-Lite master
  // runs on scan_clk in test mode like the registers, and the cfg tree's
  // root net keeps registers as its only loads.
  mklu_clock_mux u_port_clock_mux (
    .clk_func    (cfg_clk_div),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (cfg_clk_out)
  );

  // cfg domain reset
  mklu_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk_int),
    .rst_n_async (cfg_rst_n),
    .rst_n_sync  (cfg_rst_n_sync)
  );

endmodule
