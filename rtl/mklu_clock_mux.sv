// ============================================================================
// mklu_clock_mux.sv : static clock select for test mode
// ============================================================================

module mklu_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // Kit cells keep the clock path fixed through synthesis, so the clock tree
  // sees one known cell and the select never merges into other logic.
  INVx2_ASAP7_75t_R u_select_inv (
    .A  (select_test),
    .Y  (select_func)
  );

  AO22x2_ASAP7_75t_R u_clock_select (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
