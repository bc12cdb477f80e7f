// ============================================================================
// mklu_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module mklu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage_1_q;
  logic stage_2_q;

  // The only asynchronous flops of the design: the reset asserts at once and
  // is released on the second edge of the clock it is synchronized to.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage_1_q <= 1'b0;
      stage_2_q <= 1'b0;
    end else begin
      stage_1_q <= 1'b1;
      stage_2_q <= stage_1_q;
    end
  end

  assign rst_n_sync = stage_2_q;

endmodule
