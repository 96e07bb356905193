`timescale 1ns / 1ps

module tcd_reset_tb;

  localparam realtime PERIOD = 1.176ns;    // clk_core, clk_axi at half the rate
  // Core cycles with both resets asserted. The synchronized sequence first
  // clears both domains at the fifth clk_axi edge, which is the ninth clk_core
  // edge, and the inputs stay low for about as long again.
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 0;           // core cycles after the release
  localparam int IDLE_CYCLES = 40;
  localparam int SYMBOL_CYCLES = 600;
  localparam int DRAIN_CYCLES = 320;
  localparam int READS = 2;                // reads of each address
  localparam int LATENCY = 276;
  localparam realtime LATE_FALL = 0.6ns;   // before a rising edge of clk_axi
  localparam realtime LATE_RISE = 0.3ns;   // after the clk_core edge between clk_axi edges
  localparam int EDGE_CHECKS = 7;          // registers watched in the RTL

  // CLOCKS
  // clk_axi toggles at every rising edge of clk_core, so their rising edges are aligned.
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
  logic        rst_core_n;
  logic        rst_axi_n;
  logic        sym_valid;
  logic        sym_port;
  logic [39:0] sym_data;
  logic        sym_phase;
  logic        sb_valid;
  logic        sb_port;
  logic [11:0] sb_llr;
  logic [12:0] sb_bits;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr;
  logic        s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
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
      .s_axi_wstrb  (s_axi_wstrb),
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

  // OUTPUT CHECK
  // Outputs change only after rising edges, so they are sampled at the falling edge of
  // clk_core, in the middle of every core cycle.
  bit          checking = 1'b0;
  int unsigned cycle = 0;
  int unsigned checked = 0;
  int unsigned unknown = 0;
  int unsigned wrong = 0;
  int unsigned symbols_out = 0;
  int unsigned reads = 0;
  int unsigned reset_samples = 0;
  int unsigned unknown_in_reset = 0;     // samples in reset with an unknown output

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(sym_phase)) names = {names, " sym_phase"};
    if ($isunknown(sb_valid)) names = {names, " sb_valid"};
    if ($isunknown(sb_port)) names = {names, " sb_port"};
    if ($isunknown(sb_llr)) names = {names, " sb_llr"};
    if ($isunknown(sb_bits)) names = {names, " sb_bits"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if ($isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) names = {names, " s_axi_rdata"};
    return names;
  endfunction

  always @(negedge clk_core) begin
    string names;
    names = unknown_outputs();
    if (!checking) begin
      reset_samples++;
      unknown_in_reset += names != "";
    end else begin
      checked++;
      if (names != "") begin
        if (unknown < 8)
          $display("%0.3f ns, core cycle %0d after the release: unknown%s", $realtime, cycle, names);
        unknown++;
      end
      if (sb_valid === 1'b0 && (sb_port !== 1'b0 || sb_llr !== '0 || sb_bits !== '0)) begin
        if (wrong < 8)
          $display("%0.3f ns: sb_valid low with sb_port %b, sb_llr %h, sb_bits %h", $realtime,
                   sb_port, sb_llr, sb_bits);
        wrong++;
      end
      symbols_out += sb_valid === 1'b1;
    end
  end

  // AXI READ
  // Each handshake is judged from values sampled in the middle of the cycle before its edge,
  // because zero-delay cell models may already show the new state at the edge itself.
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
    s_axi_wstrb = 4'hF;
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

  task automatic expect_read(input logic [7:0] address, input logic [31:0] mask,
                             input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    reads++;
    if ((data & mask) !== (expected & mask)) begin
      $display("read of 0x%02h gave %h, expected %h under mask %h", address, data, expected, mask);
      wrong++;
    end
  endtask

  // RESETS BETWEEN EDGES
  // A reset input falls LATE_FALL before a rising edge of clk_axi and rises
  // LATE_RISE after a later clk_core edge between clk_axi edges. The pulse
  // ends when the readies are open again.
  task automatic reset_pulse(input bit core, input bit axi);
    @(posedge clk_axi);
    #(2 * PERIOD - LATE_FALL);
    if (core)
      rst_core_n = 1'b0;
    if (axi)
      rst_axi_n = 1'b0;
    repeat (6) @(posedge clk_axi);
    #(PERIOD + LATE_RISE);
    if (core)
      rst_core_n = 1'b1;
    if (axi)
      rst_axi_n = 1'b1;
    repeat (5) @(posedge clk_axi);
  endtask

  task automatic expect_settings(input logic [1:0] enable, input logic [7:0] scale);
    expect_read(8'h00, 32'hFFFF_FFFF, 32'(enable));
    expect_read(8'h04, 32'hFFFF_FFFF, 32'(scale));
  endtask

  // EDGE CHECKS
  // Counted by the checkers that are bound into the RTL below.
  int unsigned edge_checks = 0;
  int unsigned edge_changes = 0;
  int unsigned edge_faults = 0;

  // WATCHDOG
  initial begin
    #(PERIOD * (RESET_CYCLES + IDLE_CYCLES + SYMBOL_CYCLES + DRAIN_CYCLES + 3000));
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // RUN
  initial begin
    int unsigned symbols_in;
    symbols_in = 0;

    // Inputs start unknown, and the resets fall at the first instant.
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    sym_valid = 1'b0;
    sym_port = 1'b0;
    sym_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;

    // RESET
    // The design must start unknown, or the run shows nothing.
    #(PERIOD / 4);
    $display("before the first clock edge, unknown:%s", unknown_outputs());
    if (unknown_outputs() == "") begin
      $display("BENCH FAIL: every output is known before the first clock edge");
      $fatal(1, "no unknown start");
    end
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(PERIOD / 4);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    $display("resets released at %0.3f ns, %0d of %0d core cycles in reset with an unknown output",
             $realtime, unknown_in_reset, reset_samples);
    repeat (CHECK_FROM) @(posedge clk_core);
    checking = 1'b1;
    fork
      forever @(posedge clk_core) cycle++;
    join_none

    // IDLE
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // REGISTER READS
    for (int read = 0; read < READS; read++) begin
      expect_read(8'h00, 32'hFFFF_FFFF, 32'h0000_0003);
      expect_read(8'h04, 32'hFFFF_FFFF, 32'h0000_0010);
      expect_read(8'h08, 32'hFFFF_FFFF, 32'h0);
      expect_read(8'h0C, 32'hFFFF_FFFF, 32'h0);
      expect_read(8'h10, 32'hFFFF_FFFF, 32'h0);
      expect_read(8'h14, 32'hFFFF_FFFF, 32'h0);
      expect_read(8'h18, 32'hFFFF_0000, 32'(LATENCY) << 16);
      expect_read(8'h1C, 32'hFFFF_FFFF, 32'h0);
    end

    // SYMBOLS
    // Every slot of both ports carries a symbol, presented a quarter cycle after the edge.
    @(posedge clk_core);
    repeat (SYMBOL_CYCLES) begin
      #(PERIOD / 4);
      sym_valid = 1'b1;
      sym_port = sym_phase;
      sym_data = {$urandom, $urandom};
      symbols_in++;
      @(posedge clk_core);
    end
    #(PERIOD / 4);
    sym_valid = 1'b0;
    sym_data = '0;
    repeat (DRAIN_CYCLES) @(posedge clk_core);

    // RESETS
    // Each domain alone and both, after the settings were written, so that
    // the AXI reset changes them.
    axi_write(8'h00, 32'h1);
    axi_write(8'h04, 32'h20);
    reset_pulse(1'b1, 1'b0);
    expect_settings(2'h1, 8'h20);
    reset_pulse(1'b0, 1'b1);
    expect_settings(2'h3, 8'h10);
    axi_write(8'h00, 32'h2);
    axi_write(8'h04, 32'h07);
    reset_pulse(1'b1, 1'b1);
    expect_settings(2'h3, 8'h10);
    @(negedge clk_core);

    $display("%0d core cycles checked from %0d after the release, %0d with an unknown output",
             checked, CHECK_FROM, unknown);
    $display("%0d register reads, %0d symbols in, %0d out", reads, symbols_in, symbols_out);
    if (symbols_out != symbols_in) begin
      $display("symbols lost");
      wrong++;
    end
    if (!$test$plusargs("edge_check"))
      $display("edge check not asked for, as on a netlist, which has no RTL modules to bind to");
    else begin
      $display("%0d register changes inside the design, %0d between rising edges of their clock", edge_changes,
               edge_faults);
      if (edge_checks != EDGE_CHECKS || edge_changes == 0) begin
        $display("the edge check found %0d of the %0d registers, or saw no change", edge_checks, EDGE_CHECKS);
        wrong++;
      end
      wrong += edge_faults;
    end
    if (unknown || wrong || !checked) begin
      $display("BENCH FAIL: %0d cycles with an unknown output, %0d other errors", unknown, wrong);
      $fatal(1, "unknown outputs after reset");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
