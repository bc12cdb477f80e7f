// ============================================================================
// mklu_registers.sv : AXI4-Lite register file on cfg_clk
// ============================================================================

module mklu_registers (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite slave
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // control to the core
  output logic        ctrl_mode,
  output logic [63:0] ctrl_seed,
  output logic        clear_toggle,
  output logic        off_error_clear_toggle,
  output logic        cfg_phase,

  // status and counters from the core, held across every edge of clk
  input  logic [4:0]  status,
  input  logic [31:0] count_load_inserted,
  input  logic [31:0] count_load_duplicate,
  input  logic [31:0] count_load_rejected,
  input  logic [31:0] count_probe_entries,
  input  logic [31:0] count_probe_pairs,
  input  logic [31:0] count_probe_rows
);

  // register offsets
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
  localparam logic [31:0] ID_VALUE            = 32'h4D4B4C55;
  localparam logic [1:0]  RESP_OKAY           = 2'b00;
  localparam logic [1:0]  RESP_SLVERR         = 2'b10;

  logic        bvalid_q;
  logic        rvalid_q;
  logic        aw_held_q;
  logic [11:0] aw_addr_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        write_now;
  logic        write_known;
  logic [31:0] write_mask;
  logic        read_now;
  logic        read_known;
  logic [31:0] read_value;

  // write channels
  // Ready is gated by the synchronized reset, which asserts at once, so no
  // transfer is taken while the registers are in reset.
  assign s_axil_awready = ~aw_held_q & rst_n;
  assign s_axil_wready  = ~w_held_q & rst_n;
  assign write_now      = aw_held_q & w_held_q & ~bvalid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      aw_addr_q <= '0;
    end else if (s_axil_awvalid && s_axil_awready) begin
      aw_held_q <= 1'b1;
      aw_addr_q <= s_axil_awaddr;
    end else if (write_now) begin
      aw_held_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_held_q <= 1'b0;
      w_data_q <= '0;
      w_strb_q <= '0;
    end else if (s_axil_wvalid && s_axil_wready) begin
      w_held_q <= 1'b1;
      w_data_q <= s_axil_wdata;
      w_strb_q <= s_axil_wstrb;
    end else if (write_now) begin
      w_held_q <= 1'b0;
    end
  end

  assign write_mask = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};

  always_comb begin
    case (aw_addr_q)
      ADDR_ID:             write_known = 1'b1;
      ADDR_CTRL:           write_known = 1'b1;
      ADDR_STATUS:         write_known = 1'b1;
      ADDR_SEED_LO:        write_known = 1'b1;
      ADDR_SEED_HI:        write_known = 1'b1;
      ADDR_LOAD_INSERTED:  write_known = 1'b1;
      ADDR_LOAD_DUPLICATE: write_known = 1'b1;
      ADDR_LOAD_REJECTED:  write_known = 1'b1;
      ADDR_PROBE_ENTRIES:  write_known = 1'b1;
      ADDR_PROBE_PAIRS:    write_known = 1'b1;
      ADDR_PROBE_ROWS:     write_known = 1'b1;
      default:             write_known = 1'b0;
    endcase
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_mode              <= 1'b0;
      ctrl_seed              <= '0;
      clear_toggle           <= 1'b0;
      off_error_clear_toggle <= 1'b0;
    end else if (write_now) begin
      if (aw_addr_q == ADDR_CTRL) begin
        if (w_strb_q[0]) begin
          ctrl_mode <= w_data_q[0];
        end
        if (w_strb_q[0] && w_data_q[1]) begin
          clear_toggle <= ~clear_toggle;
        end
      end
      if (aw_addr_q == ADDR_STATUS && w_strb_q[0] && w_data_q[4]) begin
        off_error_clear_toggle <= ~off_error_clear_toggle;
      end
      if (aw_addr_q == ADDR_SEED_LO) begin
        ctrl_seed[31:0] <= (ctrl_seed[31:0] & ~write_mask) | (w_data_q & write_mask);
      end
      if (aw_addr_q == ADDR_SEED_HI) begin
        ctrl_seed[63:32] <= (ctrl_seed[63:32] & ~write_mask) | (w_data_q & write_mask);
      end
    end
  end

  // write response
  // While both resets are held the divider stops cfg_clk, so these flops
  // cannot take their reset until the first edge after release. The valid
  // outputs are gated by the reset, as the ready outputs are, so the master
  // never sees them unknown.
  assign s_axil_bvalid = bvalid_q & rst_n;
  assign s_axil_rvalid = rvalid_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q     <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else if (write_now) begin
      bvalid_q     <= 1'b1;
      s_axil_bresp <= write_known ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_bready) begin
      bvalid_q     <= 1'b0;
    end
  end

  // edge toggle for the core
  // The core loads STATUS and the counters for this block only at core_clk
  // edges between two edges of this clock, and finds them from this toggle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= ~cfg_phase;
    end
  end

  // read channel
  assign s_axil_arready = ~rvalid_q & rst_n;
  assign read_now       = s_axil_arvalid & s_axil_arready;

  always_comb begin
    read_known = 1'b1;
    case (s_axil_araddr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CTRL:           read_value = {31'd0, ctrl_mode};
      ADDR_STATUS:         read_value = {27'd0, status};
      ADDR_SEED_LO:        read_value = ctrl_seed[31:0];
      ADDR_SEED_HI:        read_value = ctrl_seed[63:32];
      ADDR_LOAD_INSERTED:  read_value = count_load_inserted;
      ADDR_LOAD_DUPLICATE: read_value = count_load_duplicate;
      ADDR_LOAD_REJECTED:  read_value = count_load_rejected;
      ADDR_PROBE_ENTRIES:  read_value = count_probe_entries;
      ADDR_PROBE_PAIRS:    read_value = count_probe_pairs;
      ADDR_PROBE_ROWS:     read_value = count_probe_rows;
      default: begin
        read_value = 32'd0;
        read_known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q     <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else if (read_now) begin
      rvalid_q     <= 1'b1;
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_rready) begin
      rvalid_q     <= 1'b0;
    end
  end

endmodule
