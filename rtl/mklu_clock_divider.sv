// ============================================================================
// mklu_clock_divider.sv : core_clk divided by two for cfg_clk
// ============================================================================

module mklu_clock_divider (
  input  logic clk,
  input  logic rst,
  output logic clk_div
);

  logic phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  // cfg_clk is defined on this buffer's output: a generated clock on the
  // divider register's own pin stops the clock tree builder.
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A (phase_q),
    .Y (clk_div)
  );

endmodule
