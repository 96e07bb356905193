// AXI4-Lite slave and control registers on the AXI clock.
module tcd_csr
  import tcd_pkg::*;
#(
    parameter int REL_WINDOW = 16
) (
    input  logic             clk,              // clk_axi
    input  logic             reset_n,          // AXI domain
    input  logic             port_open,        // neither domain in reset
    // The protection bits, the byte offset and the upper write bytes are not
    // used by any register.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic             s_axi_awvalid,
    input  logic [7:0]       s_axi_awaddr,
    input  logic [2:0]       s_axi_awprot,
    output logic             s_axi_awready,
    input  logic             s_axi_wvalid,
    input  logic [31:0]      s_axi_wdata,
    input  logic [3:0]       s_axi_wstrb,
    output logic             s_axi_wready,
    output logic             s_axi_bvalid,
    output logic [1:0]       s_axi_bresp,
    input  logic             s_axi_bready,
    input  logic             s_axi_arvalid,
    input  logic [7:0]       s_axi_araddr,
    input  logic [2:0]       s_axi_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic             s_axi_arready,
    output logic             s_axi_rvalid,
    output logic [31:0]      s_axi_rdata,
    output logic [1:0]       s_axi_rresp,
    input  logic             s_axi_rready,
    input  logic [3:0][31:0] counts,           // CORR_A, CORR_B, PROT_A, PROT_B
    output logic [1:0]       enable,           // EN_B, EN_A
    output logic [7:0]       llr_scale,
    output logic             llr_negate,       // LLR_NEG
    output logic [3:0]       clear_request
);

  // REGISTER MAP
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] LLR_SCALE = 6'h01;
  localparam logic [5:0] CORR_A = 6'h02;
  localparam logic [5:0] CORR_B = 6'h03;
  localparam logic [5:0] PROT_A = 6'h04;
  localparam logic [5:0] PROT_B = 6'h05;
  localparam logic [5:0] INFO = 6'h06;
  localparam logic [31:0] INFO_VALUE = {7'b0, 9'(LATENCY), 8'b0, 8'(REL_WINDOW)};

  logic       write_address_held;
  logic       write_data_held;
  logic       write_now;
  logic [5:0] write_word;
  logic [7:0] write_byte;
  logic       write_strobe;
  logic       read_address_held;
  logic [5:0] read_word;
  logic [31:0] read_value;

  // READIES
  assign s_axi_awready = port_open && !write_address_held && !s_axi_bvalid;
  assign s_axi_wready = port_open && !write_data_held && !s_axi_bvalid;
  assign s_axi_arready = port_open && !read_address_held && !s_axi_rvalid;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // WRITE
  assign write_now = write_address_held && write_data_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_held <= 1'b1;
      end else if (write_now) begin
        write_address_held <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_held <= 1'b1;
      end else if (write_now) begin
        write_data_held <= 1'b0;
      end
      if (write_now) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_word <= s_axi_awaddr[7:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_byte <= s_axi_wdata[7:0];
      write_strobe <= s_axi_wstrb[0];
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 2'b11;
      llr_negate <= 1'b0;
      llr_scale <= 8'h10;
      clear_request <= '0;
    end else begin
      if (write_now && write_strobe && write_word == CTRL) begin
        enable <= write_byte[1:0];
        llr_negate <= write_byte[2];
      end
      if (write_now && write_strobe && write_word == LLR_SCALE) begin
        llr_scale <= write_byte;
      end
      for (int i = 0; i < 4; i++) begin
        clear_request[i] <= write_now && write_word == CORR_A + 6'(i);
      end
    end
  end

  // READ
  always_comb begin
    case (read_word)
      CTRL: read_value = {29'b0, llr_negate, enable};
      LLR_SCALE: read_value = {24'b0, llr_scale};
      INFO: read_value = INFO_VALUE;
      CORR_A, CORR_B, PROT_A, PROT_B: read_value = counts[read_word[1:0] - 2'd2];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_address_held <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        read_address_held <= 1'b1;
      end else if (read_address_held) begin
        read_address_held <= 1'b0;
      end
      if (read_address_held) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_value;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_word <= s_axi_araddr[7:2];
    end
  end

  // COUNTER CLEARS
  // The counters detect the rising edge of a request, so two requests must
  // never follow each other without a gap.
  // Off until the first reset has acted, while the synchronized reset is still unknown.
  clear_gap: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) clear_request == '0 || $past(clear_request) == '0);

endmodule
