// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam time PERIOD    = 10ns;
  localparam int  ALTERNATE = 64;
  localparam int  WALK      = LONGEST / 2;
  localparam int  STREAM    = LONGEST + 256;
  localparam int  CYCLES    = STREAM + LONGEST;

  logic              clock = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;

  logic              stream [CHAINS][STREAM];
  int                errors [CHAINS];
  int                checked [CHAINS];

  scan_dut u_dut (
    .clock       (clock),
    .scan_enable (scan_enable),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // The layout times paths from scan_en at 13 core periods, so scan_en may
  // change only that long or longer before a rising clock edge.
  localparam realtime ENABLE_SETTLE = 13 * 0.7407ns;

  realtime enable_changed = -1.0s;

  always @(scan_enable) begin
    enable_changed = $realtime;
  end

  always @(posedge clock) begin
    if ($realtime - enable_changed < ENABLE_SETTLE) begin
      $error("scan_en changed %0.3f ns before a rising clock edge, less than %0.3f ns",
             ($realtime - enable_changed) / 1ns, ENABLE_SETTLE / 1ns);
    end
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain gets alternating bits, then a single one walking through
  // gaps that grow by one bit, then a 16-bit LFSR seeded by the chain
  // number. The growing gaps and the LFSR make a chain of the wrong length
  // fail even where the alternating bits would line up.
  task automatic make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      int          next_one;
      int          gap;

      lfsr = 16'(chain + 1) ^ 16'hace1;
      next_one = ALTERNATE;
      gap = 1;
      for (int index = 0; index < STREAM; index++) begin
        if (index < ALTERNATE) begin
          stream[chain][index] = 1'((index + chain) % 2);
        end else if (index < ALTERNATE + WALK) begin
          stream[chain][index] = (index == next_one);
          if (index == next_one) begin
            next_one = index + gap + 1;
            gap = gap + 1;
          end
        end else begin
          stream[chain][index] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge. The value at a scan output after
  // rising edge number cycle left its scan input LENGTH - 1 edges earlier.
  initial begin
    int failed;

    make_streams();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = cycle < STREAM ? stream[chain][cycle] : 1'b0;
      end
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   index;
        logic seen;
        logic expected;

        index = cycle - (LENGTH[chain] - 1);
        if (index < 0 || index >= STREAM) continue;
        seen = chain_out[OUTPUT[chain]];
        expected = stream[chain][index] ^ INVERT[chain];
        checked[chain]++;
        if (seen !== expected) begin
          if (errors[chain] < 3) begin
            $display("scan_in[%0d]: bit %0d at scan_out[%0d] is %b, expected %b",
                     chain, index, OUTPUT[chain], seen, expected);
          end
          errors[chain]++;
        end
      end
    end

    // Summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_in[%0d] to scan_out[%0d]: %0d flops, %s, %0d bits, %0d errors",
               chain, OUTPUT[chain], LENGTH[chain], INVERT[chain] ? "inverting" : "true",
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != STREAM) begin
        failed++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
