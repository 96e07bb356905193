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
  localparam int LATENCY = 276;
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] INFO = 8'h18;

  // OPTIONS
  string ports_off = "ab";                 // ab, or b with port A at full load
  string idle_data = "held";               // sym_data while both ports are off: held or toggling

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

  // MODEL
  int          rel_window = 16;            // from INFO at the start
  bit          rel_window_known = 1'b0;
  logic        model_sym_phase;
  logic        model_sb_valid;
  logic        model_sb_port;
  logic [11:0] model_sb_llr;
  logic [12:0] model_sb_bits;
  logic        model_awready;
  logic        model_wready;
  logic        model_bvalid;
  logic [1:0]  model_bresp;
  logic        model_arready;
  logic        model_rvalid;
  logic [31:0] model_rdata;
  logic [1:0]  model_rresp;
  logic [15:0] model_scan_out;

  tcd_model model (
      .clk_core     (clk_core),
      .clk_axi      (clk_axi),
      .rst_core_n   (rst_core_n),
      .rst_axi_n    (rst_axi_n),
      .sym_valid    (sym_valid),
      .sym_port     (sym_port),
      .sym_data     (sym_data),
      .sym_phase    (model_sym_phase),
      .sb_valid     (model_sb_valid),
      .sb_port      (model_sb_port),
      .sb_llr       (model_sb_llr),
      .sb_bits      (model_sb_bits),
      .s_axi_awvalid(s_axi_awvalid),
      .s_axi_awaddr (s_axi_awaddr),
      .s_axi_awprot (3'b000),
      .s_axi_awready(model_awready),
      .s_axi_wvalid (s_axi_wvalid),
      .s_axi_wdata  (s_axi_wdata),
      .s_axi_wstrb  (4'hF),
      .s_axi_wready (model_wready),
      .s_axi_bvalid (model_bvalid),
      .s_axi_bresp  (model_bresp),
      .s_axi_bready (s_axi_bready),
      .s_axi_arvalid(s_axi_arvalid),
      .s_axi_araddr (s_axi_araddr),
      .s_axi_arprot (3'b000),
      .s_axi_arready(model_arready),
      .s_axi_rvalid (model_rvalid),
      .s_axi_rdata  (model_rdata),
      .s_axi_rresp  (model_rresp),
      .s_axi_rready (s_axi_rready),
      .scan_en      (1'b0),
      .scan_in      (16'h0),
      .scan_out     (model_scan_out),
      .rel_window   (rel_window)
  );

  // OUTPUT CHECKS
  // Every output is compared with the model in every cycle after reset, and every symbol must
  // leave on its own port exactly LATENCY cycles after its slot.
  int cycle = 0;
  int symbols_in [2] = '{0, 0};
  int symbols_out [2] = '{0, 0};
  int sent [2][$];
  int unknown = 0;
  int mismatches = 0;
  int failures = 0;

  always @(posedge clk_core)
    cycle++;

  task automatic fail(input string message);
    $display("%0d: %s", cycle, message);
    failures++;
  endtask

  task automatic compare(input string name, input logic [31:0] dut_value, input logic [31:0] model_value);
    if (dut_value !== model_value) begin
      if (mismatches < 10)
        fail($sformatf("%s differs, dut %h model %h", name, dut_value, model_value));
      mismatches++;
    end
  endtask

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && cycle > 2 * RESET_CYCLES) begin
      if ($isunknown(sb_valid) || $isunknown(sym_phase))
        unknown++;
      compare("sym_phase", sym_phase, model_sym_phase);
      compare("sb_valid", sb_valid, model_sb_valid);
      compare("sb_port", sb_port, model_sb_port);
      compare("sb_llr", sb_llr, model_sb_llr);
      compare("sb_bits", sb_bits, model_sb_bits);
      compare("s_axi_awready", s_axi_awready, model_awready);
      compare("s_axi_wready", s_axi_wready, model_wready);
      compare("s_axi_bvalid", s_axi_bvalid, model_bvalid);
      compare("s_axi_bresp", s_axi_bresp, model_bresp);
      compare("s_axi_arready", s_axi_arready, model_arready);
      compare("s_axi_rvalid", s_axi_rvalid, model_rvalid);
      compare("s_axi_rresp", s_axi_rresp, model_rresp);
      // The model learns REL_WINDOW from the first INFO read.
      if (s_axi_rvalid === 1'b1)
        compare("s_axi_rdata", rel_window_known ? s_axi_rdata : s_axi_rdata & ~32'hFF,
                rel_window_known ? model_rdata : model_rdata & ~32'hFF);

      if (sb_valid === 1'b1) begin
        int port;
        port = sb_port === 1'b1;
        symbols_out[port]++;
        if (sent[port].size() == 0)
          fail($sformatf("a port %s symbol came out that was never sent", port ? "B" : "A"));
        else if (cycle - sent[port][0] != LATENCY)
          fail($sformatf("a port %s symbol came out %0d cycles after its slot", port ? "B" : "A",
                         cycle - sent[port].pop_front()));
        else
          void'(sent[port].pop_front());
      end
      for (int p = 0; p < 2; p++)
        if (sent[p].size() > 0 && cycle - sent[p][0] > LATENCY) begin
          fail($sformatf("a port %s symbol from cycle %0d did not come out", p ? "B" : "A", sent[p][0]));
          void'(sent[p].pop_front());
        end
      if (sym_valid === 1'b1) begin
        sent[sym_port === 1'b1].push_back(cycle);
        symbols_in[sym_port === 1'b1]++;
      end
    end
  end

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

  task automatic read_info();
    logic [31:0] data;
    axi_read(INFO, data);
    if (data[24:16] != 9'(LATENCY) || data[7:0] < 8 || data[7:0] > 24)
      fail($sformatf("INFO reads %h, expected latency %0d and REL_WINDOW 8 to 24", data, LATENCY));
    rel_window = int'(data[7:0]);
    rel_window_known = 1'b1;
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
    end
    @(posedge clk_core);
    #(PERIOD / 4);
    sym_valid = 1'b0;
    sym_port = 1'b0;
    sym_data = '0;
  endtask

  // Port A gets a symbol in each of its slots. Port B's slots stay empty, with the data held.
  task automatic send_port_a(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
      #(PERIOD / 4);
      sym_port = 1'b0;
      sym_valid = sym_phase == 1'b0;
      if (sym_valid)
        sym_data = {$urandom, $urandom};
    end
    @(posedge clk_core);
    #(PERIOD / 4);
    sym_valid = 1'b0;
  endtask

  // Both ports off: sym_valid stays low, and sym_data either holds or takes a random value in
  // every cycle.
  task automatic idle_cycles(input int count);
    if (idle_data == "held")
      wait_cycles(count);
    else
      repeat (count) begin
        @(posedge clk_core);
        #(PERIOD / 4);
        sym_data = {$urandom, $urandom};
      end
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

  task automatic expect_drained(input string moment);
    for (int p = 0; p < 2; p++)
      if (symbols_out[p] != symbols_in[p])
        fail($sformatf("port %s: %0d symbols in, %0d out %s", p ? "B" : "A", symbols_in[p], symbols_out[p], moment));
  endtask

  // RUN
  // The options are read here and not in an initial block of their own, which would reseed this
  // process and change the random symbols of the default run.
  initial begin
    int out_before [2];

    void'($value$plusargs("ports_off=%s", ports_off));
    void'($value$plusargs("idle_data=%s", idle_data));
    if (ports_off != "ab" && ports_off != "b")
      $fatal(1, "tcd_ports_off_tb: +ports_off must be ab or b, not '%s'", ports_off);
    if (idle_data != "held" && idle_data != "toggling")
      $fatal(1, "tcd_ports_off_tb: +idle_data must be held or toggling, not '%s'", idle_data);
    if (ports_off == "b" && idle_data != "held")
      $fatal(1, "tcd_ports_off_tb: sym_data toggles only with both ports off");

    // reset and traffic
    wait_cycles(RESET_CYCLES);
    #(PERIOD / 4);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    wait_cycles(40);
    read_info();
    send_symbols(TRAFFIC_CYCLES);

    if (ports_off == "ab") begin
      // both ports off, sym_valid low
      wait_cycles(DRAIN_CYCLES);
      expect_drained("before the ports were turned off");
      axi_write(CTRL, 32'h0);
      expect_ctrl(32'h0);
      $display("tcd_ports_off_tb: both ports turned off at core cycle %0d, sym_data %s", cycle, idle_data);
      if (cycle + BLOCK_CYCLES > OFF_FROM)
        fail($sformatf("the ports were turned off at cycle %0d, too late for cycle %0d", cycle, OFF_FROM));
      idle_cycles(OFF_FROM - cycle);
      out_before = symbols_out;
      $display("tcd_ports_off_tb: both ports off and no symbols from core cycle %0d to %0d", cycle,
               cycle + OFF_CYCLES);
      idle_cycles(OFF_CYCLES);
      if (symbols_out[0] != out_before[0] || symbols_out[1] != out_before[1])
        fail($sformatf("%0d symbols came out with both ports off",
                       symbols_out[0] + symbols_out[1] - out_before[0] - out_before[1]));
    end else begin
      // port B off, port A in every one of its slots
      fork
        send_port_a(OFF_FROM + OFF_CYCLES - cycle);
        begin
          axi_write(CTRL, 32'h1);
          expect_ctrl(32'h1);
          $display("tcd_ports_off_tb: port B turned off at core cycle %0d, port A at full load", cycle);
          wait_cycles(OFF_FROM - cycle);
          if (symbols_out[1] != symbols_in[1])
            fail($sformatf("port B: %0d symbols in, %0d out before cycle %0d", symbols_in[1], symbols_out[1],
                           OFF_FROM));
          out_before = symbols_out;
          $display("tcd_ports_off_tb: port B off and port A at full load from core cycle %0d to %0d", cycle,
                   OFF_FROM + OFF_CYCLES);
        end
      join
      if (symbols_in[1] != out_before[1] || symbols_out[1] != out_before[1])
        fail($sformatf("port B took %0d symbols and gave %0d while off", symbols_in[1] - out_before[1],
                       symbols_out[1] - out_before[1]));
      if (symbols_out[0] - out_before[0] < OFF_CYCLES / 2 - 1)
        fail($sformatf("port A gave only %0d symbols while port B was off", symbols_out[0] - out_before[0]));
    end

    // back on, then a short burst of traffic
    axi_write(CTRL, 32'h3);
    expect_ctrl(32'h3);
    wait_cycles(BLOCK_CYCLES);
    send_symbols(WAKE_CYCLES);
    wait_cycles(DRAIN_CYCLES);
    expect_drained("after the ports were turned on again");
    if (unknown != 0)
      fail($sformatf("%0d core cycles with sb_valid or sym_phase unknown", unknown));
    if (model.errors != 0)
      fail($sformatf("%0d errors from the model", model.errors));
    if (mismatches != 0)
      fail($sformatf("%0d differences from the model", mismatches));

    $display("tcd_ports_off_tb: port A %0d symbols in and %0d out, port B %0d in and %0d out, %0d cycles",
             symbols_in[0], symbols_out[0], symbols_in[1], symbols_out[1], cycle);
    if (failures != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d failures", failures);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
