`timescale 1ns / 1ps

module tcd_scan_tb;

  localparam int CHAINS = 16;
  localparam int AXI_CHAIN = 15;
  localparam int LENGTH_LIMIT = 750;       // flops in a chain
  localparam int EXTRA_SHIFTS = 100;       // bits checked beyond each flush
  localparam int CORE_ONLY_SHIFTS = 97;
  localparam int AXI_ONLY_SHIFTS = 61;
  localparam int DEPTH = 4096;             // shift edges kept for each chain
  localparam realtime PERIOD = 10ns;       // 100 MHz shift clock

  // DESIGN
  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  tcd dut (
      .clk_core     (clk_core),
      .clk_axi      (clk_axi),
      .rst_core_n   (1'b1),
      .rst_axi_n    (1'b1),
      .sym_valid    (1'b0),
      .sym_port     (1'b0),
      .sym_data     (40'b0),
      .sym_phase    (),
      .sb_valid     (),
      .sb_port      (),
      .sb_llr       (),
      .sb_bits      (),
      .s_axi_awvalid(1'b0),
      .s_axi_awready(),
      .s_axi_awaddr (8'b0),
      .s_axi_awprot (3'b0),
      .s_axi_wvalid (1'b0),
      .s_axi_wready (),
      .s_axi_wdata  (32'b0),
      .s_axi_wstrb  (4'b0),
      .s_axi_bvalid (),
      .s_axi_bready (1'b0),
      .s_axi_bresp  (),
      .s_axi_arvalid(1'b0),
      .s_axi_arready(),
      .s_axi_araddr (8'b0),
      .s_axi_arprot (3'b0),
      .s_axi_rvalid (),
      .s_axi_rready (1'b0),
      .s_axi_rdata  (),
      .s_axi_rresp  (),
      .scan_en      (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
  );

  // CHAIN MODEL
  // Each chain is checked against its own clock's edges, so a flop on the wrong clock shows
  // up in the phases where only one clock runs.
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned edges [CHAINS];
  bit          history [CHAINS][DEPTH];       // scan_in at each shift edge
  logic        sampled [CHAINS][DEPTH + 1];   // scan_out after each count of shift edges
  int unsigned checked [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned failures = 0;

  function automatic bit on_clock(int chain, bit core_on, bit axi_on);
    return chain == AXI_CHAIN ? axi_on : core_on;
  endfunction

  task automatic shift(input bit core_on, input bit axi_on);
    for (int chain = 0; chain < CHAINS; chain++)
      if (on_clock(chain, core_on, axi_on))
        scan_in[chain] = 1'($urandom);
    #(PERIOD / 2);

    clk_core = core_on;
    clk_axi = axi_on;
    for (int chain = 0; chain < CHAINS; chain++)
      if (on_clock(chain, core_on, axi_on)) begin
        if (edges[chain] >= DEPTH)
          $fatal(1, "chain %0d: more than %0d shift edges", chain, DEPTH);
        history[chain][edges[chain]] = scan_in[chain];
        edges[chain]++;
      end
    #(PERIOD / 4);

    for (int chain = 0; chain < CHAINS; chain++)
      sampled[chain][edges[chain]] = scan_out[chain];
    for (int chain = 0; chain < CHAINS; chain++)
      if (edges[chain] >= length[chain]) begin
        logic expected;
        expected = history[chain][edges[chain] - length[chain]] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4)
            $display("chain %0d, shift edge %0d: scan_out %b, expected %b", chain, edges[chain],
                     scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
    #(PERIOD / 4);

    clk_core = 1'b0;
    clk_axi = 1'b0;
  endtask

  // DIAGNOSIS
  // Finds the delay and polarity that a failing chain's output follows, which tells a wrong
  // length from a broken chain.
  function automatic bit follows(int chain, int delay, bit polarity);
    int unsigned compared = 0;
    for (int edge_count = delay; edge_count <= edges[chain]; edge_count++) begin
      if (sampled[chain][edge_count] !== (history[chain][edge_count - delay] ^ polarity))
        return 1'b0;
      compared++;
    end
    return compared >= 32;
  endfunction

  task automatic diagnose(input int chain);
    for (int delay = 1; delay + 32 <= edges[chain]; delay++)
      for (int polarity = 0; polarity < 2; polarity++)
        if (follows(chain, delay, polarity[0])) begin
          $display("chain %0d: scan_out follows scan_in by %0d shift edges, %s", chain, delay,
                   polarity ? "inverted" : "true");
          return;
        end
    $display("chain %0d: scan_out follows scan_in at no delay", chain);
  endtask

  // WATCHDOG
  initial begin
    #(20 * DEPTH * PERIOD);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // RUN
  initial begin
    int unsigned longest;
    int unsigned total;

    longest = 0;
    total = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned value;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain])) begin
        $display("BENCH FAIL: no +scan_length_%0d", chain);
        $fatal(1, "chain length missing");
      end
      if (length[chain] < 1 || length[chain] > LENGTH_LIMIT) begin
        $display("BENCH FAIL: chain %0d length %0d outside 1 to %0d", chain, length[chain],
                 LENGTH_LIMIT);
        $fatal(1, "chain length out of range");
      end
      invert[chain] = length[chain] % 2;
      if ($value$plusargs($sformatf("scan_invert_%0d=%%d", chain), value))
        invert[chain] = value[0];
      longest = length[chain] > longest ? length[chain] : longest;
      total += length[chain];
    end
    $display("%0d scan flops in %0d chains, longest %0d", total, CHAINS, longest);

    // Both clocks flush every chain, each clock then runs alone, and both flush the result.
    repeat (longest + EXTRA_SHIFTS) shift(1'b1, 1'b1);
    repeat (CORE_ONLY_SHIFTS) shift(1'b1, 1'b0);
    repeat (AXI_ONLY_SHIFTS) shift(1'b0, 1'b1);
    repeat (longest + EXTRA_SHIFTS) shift(1'b1, 1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, output %s, %0d shift edges, %0d bits checked, %0d wrong",
               chain, length[chain], invert[chain] ? "inverted" : "true", edges[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] || checked[chain] < EXTRA_SHIFTS) begin
        failures++;
        diagnose(chain);
      end
    end

    if (failures) begin
      $display("BENCH FAIL: %0d of %0d chains wrong", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
