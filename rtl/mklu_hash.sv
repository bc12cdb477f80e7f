// ============================================================================
// mklu_hash.sv : three-stage key hash to bank and bucket
// ============================================================================

module mklu_hash
  import mklu_pkg::*;
(
  input  logic                stage1_clk,
  input  logic                stage2_clk,
  input  logic [KEY_W-1:0]    key,
  input  logic [KEY_W-1:0]    seed,
  output logic [BANK_W-1:0]   bank,
  output logic [BUCKET_W-1:0] bucket
);

  function automatic logic [KEY_W-1:0] rotl(input logic [KEY_W-1:0] x, input int unsigned n);
    return (x << n) | (x >> (KEY_W - n));
  endfunction

  function automatic logic [KEY_W-1:0] mix(input logic [KEY_W-1:0] x, input int unsigned a, input int unsigned b);
    return x ^ rotl(x, a) ^ rotl(x, b);
  endfunction

  // The key arrives late from the top, so the first adder is split at its
  // middle. The upper half is added for both carries ahead of the register
  // and the carry selects one after it. Each stage registers its sum and the
  // following stage applies the mix.
  localparam int HALF = KEY_W / 2;

  logic [KEY_W-1:0] key_seed;
  logic [KEY_W-1:0] key_rotated;
  logic [HALF:0]    low_sum;
  logic [HALF-1:0]  high_sum;
  logic [HALF-1:0]  high_sum_carry;
  logic [HALF:0]    stage1_low;
  logic [HALF-1:0]  stage1_high;
  logic [HALF-1:0]  stage1_high_carry;
  logic [KEY_W-1:0] stage1_sum;
  logic [KEY_W-1:0] mix1;
  logic [KEY_W-1:0] stage2_sum;
  logic [KEY_W-1:0] mix2;
  // verilator lint_off UNUSEDSIGNAL
  logic [KEY_W-1:0] hash;
  logic [33:0]      bank_product;
  // verilator lint_on UNUSEDSIGNAL

  // stage 1
  assign key_seed       = key ^ seed;
  assign key_rotated    = rotl(key_seed, 13);
  assign low_sum        = {1'b0, key_seed[HALF-1:0]} + {1'b0, key_rotated[HALF-1:0]};
  assign high_sum       = key_seed[KEY_W-1:HALF] + key_rotated[KEY_W-1:HALF];
  assign high_sum_carry = key_seed[KEY_W-1:HALF] + key_rotated[KEY_W-1:HALF] + 1'b1;

  always_ff @(posedge stage1_clk) begin
    stage1_low        <= low_sum;
    stage1_high       <= high_sum;
    stage1_high_carry <= high_sum_carry;
  end

  // stage 2
  assign stage1_sum = {stage1_low[HALF] ? stage1_high_carry : stage1_high, stage1_low[HALF-1:0]};
  assign mix1       = mix(stage1_sum, 29, 47);

  always_ff @(posedge stage2_clk) begin
    stage2_sum <= mix1 + rotl(mix1, 31);
  end

  // stage 3
  assign mix2 = mix(stage2_sum, 11, 37);
  assign hash = mix(mix2, 19, 53);

  // (h[63:32] * 12) >> 32 equals (h[63:32] * 3) >> 30
  assign bank_product = {2'b00, hash[63:32]} + {1'b0, hash[63:32], 1'b0};
  assign bank         = bank_product[33:30];
  assign bucket       = hash[BUCKET_W-1:0];

endmodule
