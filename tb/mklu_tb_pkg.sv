// =============================================================================
// mklu_tb_pkg.sv : testbench constants, case formats and generators
// =============================================================================

package mklu_tb_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_SEED_LO        = 12'h010;
  localparam logic [11:0] ADDR_SEED_HI        = 12'h014;
  localparam logic [11:0] ADDR_LOAD_INSERTED  = 12'h020;
  localparam logic [11:0] ADDR_LOAD_DUPLICATE = 12'h024;
  localparam logic [11:0] ADDR_LOAD_REJECTED  = 12'h028;
  localparam logic [11:0] ADDR_PROBE_ENTRIES  = 12'h030;
  localparam logic [11:0] ADDR_PROBE_PAIRS    = 12'h034;
  localparam logic [11:0] ADDR_PROBE_ROWS     = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h4D4B_4C55;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Case memories
  // ---------------------------------------------------------------------------

  localparam int KEY_LINE_W    = 408;
  localparam int OFFSET_LINE_W = 300;
  localparam int EXPECT_W      = 64;
  localparam int SCRIPT_W      = 128;

  localparam int KEY_DEPTH    = 8192;
  localparam int OFFSET_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 32768;
  localparam int SCRIPT_DEPTH = 4096;

  // key line: ids [383:0], present [395:384], tlast [396], sparse keep [397],
  // idle cycles before the beat [405:398]
  localparam int KEY_PRESENT_LSB = 384;
  localparam int KEY_LAST_BIT    = 396;
  localparam int KEY_SPARSE_BIT  = 397;
  localparam int KEY_DELAY_LSB   = 398;

  // offset line: offsets [255:0], present [263:256], tlast [264], sparse keep [265],
  // idle cycles before the beat [273:266]
  localparam int OFFSET_PRESENT_LSB = 256;
  localparam int OFFSET_LAST_BIT    = 264;
  localparam int OFFSET_SPARSE_BIT  = 265;
  localparam int OFFSET_DELAY_LSB   = 266;

  // expected word kinds
  localparam logic [3:0] EXPECT_PAIR  = 4'd1;
  localparam logic [3:0] EXPECT_ROW   = 4'd2;
  localparam logic [3:0] EXPECT_CLOSE = 4'd3;

  // pair word: continued [59], superseded later in its row [58]
  // row word: last row of the probe [59], may be emitted in part [58],
  // pairs listed as emitted, continued ones included [57]
  localparam int EXPECT_CONT_BIT       = 59;
  localparam int EXPECT_SUPERSEDED_BIT = 58;
  localparam int EXPECT_EXACT_BIT      = 57;

  // ---------------------------------------------------------------------------
  // Script operations
  // ---------------------------------------------------------------------------

  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_POLL       = 8'h03;
  localparam logic [7:0] OP_TRAFFIC    = 8'h04;
  localparam logic [7:0] OP_WAIT       = 8'h05;
  localparam logic [7:0] OP_STYLE      = 8'h06;
  localparam logic [7:0] OP_CYCLES     = 8'h07;
  localparam logic [7:0] OP_RESET      = 8'h08;
  localparam logic [7:0] OP_RESET_WAIT = 8'h09;
  localparam logic [7:0] OP_FIGURE     = 8'h0A;
  localparam logic [7:0] OP_OBSERVED   = 8'h0B;
  localparam logic [7:0] OP_LATENCY    = 8'h0C;
  localparam logic [7:0] OP_HELD       = 8'h0D;
  localparam logic [7:0] OP_SAME_CYCLE = 8'h0E;
  localparam logic [7:0] OP_SCENARIO   = 8'h0F;
  localparam logic [7:0] OP_AXI_JOIN   = 8'h10;
  localparam logic [7:0] OP_LIMIT      = 8'h11;
  localparam logic [7:0] OP_MODE_OPEN  = 8'h12;
  localparam logic [7:0] OP_TEST_MODE  = 8'h13;
  localparam logic [7:0] OP_CLEARED    = 8'h14;
  localparam logic [7:0] OP_CLEAR_MODE = 8'h15;
  localparam logic [7:0] OP_RACE       = 8'h16;
  localparam logic [7:0] OP_PART       = 8'h17;

  // part word: name as in a scenario word, first key line of the part [15:0].
  // The key lines of a part count from that line, in its values and in its
  // expected pairs, as in a case of its own.

  // result sink behaviour
  localparam logic [3:0] READY_ALWAYS = 4'd0;
  localparam logic [3:0] READY_RANDOM = 4'd1;
  localparam logic [3:0] READY_LOW    = 4'd2;
  localparam logic [3:0] READY_BURSTS = 4'd3;

  // ---------------------------------------------------------------------------
  // Keys and values
  // ---------------------------------------------------------------------------
  // A case file names each key by a 32-bit identifier. The key is mix64 of it,
  // the output function of splitmix64, which is a bijection with mix64(0) = 0.
  // The value of lane i of key line n is mix64(VALUE_BASE + 16 n + i). The
  // reference model computes the same two functions.

  localparam logic [63:0] VALUE_BASE = 64'h5641_4C55_0000_0000;

  function automatic logic [63:0] mix64(input logic [63:0] seed_value);
    logic [63:0] z;
    z = seed_value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] key_of(input logic [31:0] key_id);
    return mix64({32'd0, key_id});
  endfunction

  function automatic logic [63:0] value_of(input int line, input int lane);
    return mix64(VALUE_BASE + 64'(line) * 64'd16 + 64'(lane));
  endfunction

  // ---------------------------------------------------------------------------
  // Handshake randomness
  // ---------------------------------------------------------------------------
  // xorshift32, kept apart from the simulator's generator so that a run repeats
  // exactly whatever seed the simulator is given for its start state.

  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
