`timescale 1ns / 1ps

module tcd_ports_off_tb;

  localparam realtime PERIOD = 1.176ns;    // clk_core, clk_axi at half the rate
  localparam int RESET_CYCLES = 16;
  localparam int TRAFFIC_CYCLES = 1000;
  localparam int DRAIN_CYCLES = 320;
  localparam int OFF_FROM = 1600;          // core cycle from which both ports are off and quiet
  localparam int OFF_CYCLES = 6000;
  localparam int BLOCK_CYCLES = 88;        // one block of both ports
  localparam int WAKE_CYCLES = 400;
  localparam logic [7:0] CTRL = 8'h00;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;

  always begin
    #(PERIOD / 2);
    clk_core = 1'b1;
    clk_axi = !clk_axi;
    #(PERIOD / 2);
    clk_core = 1'b0;
  end

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_port = 1'b0;
  logic [39:0] sym_data = '0;
  logic        sym_phase;
  logic        sb_valid;
  logic        sb_port;
  logic [11:0] sb_llr;
  logic [12:0] sb_bits;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [15:0] scan_out;

  tcd dut (
      .clk_core     (clk_core),
      .clk_axi      (clk_axi),
      .rst_core_n   (rst_core_n),
      .rst_axi_n    (rst_axi_n),
      .sym_valid    (sym_valid),
      .sym_port     (sym_port),
      .sym_data     (sym_data),
      .sym_phase    (sym_phase),
      .sb_valid     (sb_valid),
      .sb_port      (sb_port),
      .sb_llr       (sb_llr),
      .sb_bits      (sb_bits),
      .s_axi_awvalid(s_axi_awvalid),
      .s_axi_awready(s_axi_awready),
      .s_axi_awaddr (s_axi_awaddr),
      .s_axi_awprot (3'b000),
      .s_axi_wvalid (s_axi_wvalid),
      .s_axi_wready (s_axi_wready),
      .s_axi_wdata  (s_axi_wdata),
      .s_axi_wstrb  (4'hF),
      .s_axi_bvalid (s_axi_bvalid),
      .s_axi_bready (s_axi_bready),
      .s_axi_bresp  (s_axi_bresp),
      .s_axi_arvalid(s_axi_arvalid),
      .s_axi_arready(s_axi_arready),
      .s_axi_araddr (s_axi_araddr),
      .s_axi_arprot (3'b000),
      .s_axi_rvalid (s_axi_rvalid),
      .s_axi_rready (s_axi_rready),
      .s_axi_rdata  (s_axi_rdata),
      .s_axi_rresp  (s_axi_rresp),
      .scan_en      (1'b0),
      .scan_in      (16'h0),
      .scan_out     (scan_out)
  );

  // OUTPUT COUNT
  int cycle = 0;
  int symbols_in = 0;
  int symbols_out = 0;
  int unknown = 0;
  int failures = 0;

  always @(posedge clk_core)
    cycle++;

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && cycle > 2 * RESET_CYCLES) begin
      if ($isunknown(sb_valid) || $isunknown(sym_phase))
        unknown++;
      symbols_out += sb_valid === 1'b1;
    end
  end

  task automatic fail(input string message);
    $display("%0d: %s", cycle, message);
    failures++;
  endtask

  // AXI
  // Handshakes are judged from values sampled in the middle of the cycle before the edge,
  // since zero-delay cell models already show the new state at the edge itself.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    logic handshake;
    @(posedge clk_axi);
    #(PERIOD / 2);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    while (s_axi_awvalid || s_axi_wvalid) begin
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      @(posedge clk_axi);
      #(PERIOD / 2);
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b1;
    do begin
      handshake = s_axi_bvalid;
      @(posedge clk_axi);
    end while (handshake !== 1'b1);
    #(PERIOD / 2);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    logic handshake;
    @(posedge clk_axi);
    #(PERIOD / 2);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      handshake = s_axi_arready;
      @(posedge clk_axi);
    end while (handshake !== 1'b1);
    #(PERIOD / 2);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do begin
      handshake = s_axi_rvalid;
      data = s_axi_rdata;
      @(posedge clk_axi);
    end while (handshake !== 1'b1);
    #(PERIOD / 2);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_ctrl(input logic [31:0] expected);
    logic [31:0] data;
    axi_read(CTRL, data);
    if (data !== expected)
      fail($sformatf("CTRL reads %h, expected %h", data, expected));
  endtask

  // SYMBOLS
  // Every slot of both ports carries a random symbol, a quarter cycle after the edge.
  task automatic send_symbols(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
      #(PERIOD / 4);
      sym_valid = 1'b1;
      sym_port = sym_phase;
      sym_data = {$urandom, $urandom};
      symbols_in++;
    end
    @(posedge clk_core);
    #(PERIOD / 4);
    sym_valid = 1'b0;
    sym_port = 1'b0;
    sym_data = '0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // WATCHDOG
  initial begin
    #(PERIOD * (OFF_FROM + OFF_CYCLES + 4 * WAKE_CYCLES));
    $display("BENCH FAIL");
    $fatal(1, "watchdog at cycle %0d", cycle);
  end

  // RUN
  initial begin
    int out_before;

    // reset and traffic
    wait_cycles(RESET_CYCLES);
    #(PERIOD / 4);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    wait_cycles(40);
    expect_ctrl(32'h3);
    send_symbols(TRAFFIC_CYCLES);
    wait_cycles(DRAIN_CYCLES);
    if (symbols_out != symbols_in)
      fail($sformatf("%0d symbols in, %0d out before the ports were turned off", symbols_in, symbols_out));

    // both ports off, inputs held still
    axi_write(CTRL, 32'h0);
    expect_ctrl(32'h0);
    if (cycle + BLOCK_CYCLES > OFF_FROM)
      fail($sformatf("the ports were turned off at cycle %0d, too late for cycle %0d", cycle, OFF_FROM));
    wait_cycles(OFF_FROM - cycle);
    out_before = symbols_out;
    $display("tcd_ports_off_tb: both ports off and no symbols from core cycle %0d to %0d", cycle,
             cycle + OFF_CYCLES);
    wait_cycles(OFF_CYCLES);
    if (symbols_out != out_before)
      fail($sformatf("%0d symbols came out with both ports off", symbols_out - out_before));

    // back on, then a short burst of traffic
    axi_write(CTRL, 32'h3);
    expect_ctrl(32'h3);
    wait_cycles(BLOCK_CYCLES);
    send_symbols(WAKE_CYCLES);
    wait_cycles(DRAIN_CYCLES);
    if (symbols_out != symbols_in)
      fail($sformatf("%0d symbols in, %0d out after the ports were turned on again", symbols_in, symbols_out));
    if (unknown != 0)
      fail($sformatf("%0d core cycles with sb_valid or sym_phase unknown", unknown));

    $display("tcd_ports_off_tb: %0d symbols in, %0d out, %0d cycles", symbols_in, symbols_out, cycle);
    if (failures != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d failures", failures);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
