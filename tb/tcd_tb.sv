`timescale 1ns/1ps

module tcd_tb;

  import tcd_reference::*;

  localparam int LATENCY = 276;
  localparam int BLOCK = 44;
  localparam int SCALE_DELAY = 229;
  localparam int HISTORY = 64;
  localparam int AXI_TIMEOUT = 400;    // AXI cycles for one transfer
  localparam int TAINT = 100;          // symbols around a noisy one that may decode wrong
  localparam int BURST = 3;            // perturbed symbols in a row
  localparam int BURST_GAP = 60;       // symbols of a port between bursts
  localparam realtime LATE_FALL = 0.6; // ns before a clk_axi edge

  // register offsets
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] LLR_SCALE = 8'h04;
  localparam logic [7:0] CORR_A = 8'h08;
  localparam logic [7:0] CORR_B = 8'h0C;
  localparam logic [7:0] PROT_A = 8'h10;
  localparam logic [7:0] PROT_B = 8'h14;
  localparam logic [7:0] INFO = 8'h18;

  // kinds of symbol, by what the bench knows of its decoding
  localparam int CLEAN = 0;            // decodes to what was sent, no correction
  localparam int PERTURBED = 1;        // decodes to what was sent, one correction
  localparam int NOISY = 2;            // only the model knows

  // CLOCKS, RESETS AND INPUTS

  realtime     period = 1.176;
  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n = 1'b0;

  logic        sym_valid = 1'b0;
  logic        sym_port = 1'b0;
  logic [39:0] sym_data = '0;

  logic        s_axi_awvalid = 1'b0;
  logic [7:0]  s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [7:0]  s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rready = 1'b0;

  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  int          rel_window = 16;

  // OUTPUTS

  logic        dut_sym_phase,     model_sym_phase;
  logic        dut_sb_valid,      model_sb_valid;
  logic        dut_sb_port,       model_sb_port;
  logic [11:0] dut_sb_llr,        model_sb_llr;
  logic [12:0] dut_sb_bits,       model_sb_bits;
  logic        dut_awready,       model_awready;
  logic        dut_wready,        model_wready;
  logic        dut_bvalid,        model_bvalid;
  logic [1:0]  dut_bresp,         model_bresp;
  logic        dut_arready,       model_arready;
  logic        dut_rvalid,        model_rvalid;
  logic [31:0] dut_rdata,         model_rdata;
  logic [1:0]  dut_rresp,         model_rresp;
  logic [15:0] dut_scan_out,      model_scan_out;

  tcd dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .sym_valid     (sym_valid),
    .sym_port      (sym_port),
    .sym_data      (sym_data),
    .sym_phase     (dut_sym_phase),
    .sb_valid      (dut_sb_valid),
    .sb_port       (dut_sb_port),
    .sb_llr        (dut_sb_llr),
    .sb_bits       (dut_sb_bits),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awready (dut_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wready  (dut_wready),
    .s_axi_bvalid  (dut_bvalid),
    .s_axi_bresp   (dut_bresp),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arready (dut_arready),
    .s_axi_rvalid  (dut_rvalid),
    .s_axi_rdata   (dut_rdata),
    .s_axi_rresp   (dut_rresp),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (dut_scan_out)
  );

  tcd_model model (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .sym_valid     (sym_valid),
    .sym_port      (sym_port),
    .sym_data      (sym_data),
    .sym_phase     (model_sym_phase),
    .sb_valid      (model_sb_valid),
    .sb_port       (model_sb_port),
    .sb_llr        (model_sb_llr),
    .sb_bits       (model_sb_bits),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awready (model_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wready  (model_wready),
    .s_axi_bvalid  (model_bvalid),
    .s_axi_bresp   (model_bresp),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arready (model_arready),
    .s_axi_rvalid  (model_rvalid),
    .s_axi_rdata   (model_rdata),
    .s_axi_rresp   (model_rresp),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (model_scan_out),
    .rel_window    (rel_window)
  );

  // RUN STATE

  string       test_name = "workload";
  int          seed = 1;
  int          watchdog_cycles = 40000;
  int          cycle = 0;               // rising edges of clk_core so far
  bit          checking = 1'b0;
  bit          run_completed = 1'b0;
  int          failures = 0;
  string       first_failure = "";
  bit          rdata_low_masked = 1'b1; // until the model knows REL_WINDOW
  bit          rel_window_known = 1'b0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    if (failures == 0)
      first_failure = message;
    failures++;
    $finish;
  endtask

  // The verdict also counts the model's errors. BENCH FAIL goes out before the
  // $error, which can end the run where the simulator stops at the first error.
  final begin
    if (failures == 0 && model.errors != 0) begin
      failures = model.errors;
      first_failure = $sformatf("%0d errors from the model", model.errors);
    end
    if (failures == 0 && !run_completed) begin
      failures = 1;
      first_failure = "the run stopped before its checks completed";
    end
    if (failures != 0) begin
      $display("BENCH FAIL");
      $error("%s", first_failure);
    end else
      $display("BENCH PASS");
  end

  // RESET SEQUENCE

  // The bench's own view of the reset sequence, from the interface's table.
  // Each input keeps a count of the clk_axi edges at which it was sampled at
  // its present level, and each event of the table is a count reached.
  bit          core_level = 1'b0;
  bit          axi_level = 1'b0;
  int          core_edges = 8;          // low since before the run
  int          axi_edges = 8;
  bit          port_open_view = 1'b0;   // readies may be high after this edge
  bit          axi_reset_view = 1'b1;   // AXI registers cleared at the next edge
  bit          core_request_view = 1'b1;
  bit          core_reset_view = 1'b1;  // core registers cleared at the next edge
  realtime     axi_edge_time = 0;
  int          open_edge = -1;          // cycle of the edge that last opened the port

  function automatic bit side_open(input bit level, input int edges);
    return level ? edges >= 4 : edges < 3;
  endfunction

  function automatic bit in_reset(input bit level, input int edges);
    return level ? edges < 3 : edges >= 4;
  endfunction

  always @(posedge clk_axi) begin
    bit core_sample;
    bit axi_sample;
    int core_count;
    int axi_count;
    bit open;
    core_sample = rst_core_n === 1'b1;
    axi_sample = rst_axi_n === 1'b1;
    core_count = core_sample == core_level ? (core_edges < 8 ? core_edges + 1 : 8) : 1;
    axi_count = axi_sample == axi_level ? (axi_edges < 8 ? axi_edges + 1 : 8) : 1;
    open = side_open(core_sample, core_count) && side_open(axi_sample, axi_count);

    // A shorter reset is outside the interface, and the table does not hold.
    if ((core_sample && !core_level && core_edges < 3) || (axi_sample && !axi_level && axi_edges < 3))
      fail($sformatf("cycle %0d: the bench held a reset input low for fewer than three clk_axi edges", cycle));

    axi_edge_time = $realtime;
    if (open && !port_open_view)
      open_edge <= cycle + 1;
    core_level <= core_sample;
    axi_level <= axi_sample;
    core_edges <= core_count;
    axi_edges <= axi_count;
    port_open_view <= open;
    axi_reset_view <= in_reset(axi_sample, axi_count);
    core_request_view <= in_reset(core_sample, core_count);
  end

  // The core takes the request one clk_core cycle later, at the clk_core edge
  // between two clk_axi edges.
  always @(negedge clk_axi)
    core_reset_view <= core_request_view;

  // TIMING

  // Within each core cycle the sequence acts at a quarter period, the symbol
  // source at 5/16, the AXI master at 3/8 (in the first core cycle of an AXI
  // cycle) and the monitor at the falling edge, so no two of them race.
  task automatic clock_process();
    forever begin
      #(period / 2);
      clk_core = 1'b1;
      clk_axi = !clk_axi;
      #(period / 2);
      clk_core = 1'b0;
    end
  endtask

  task automatic next_cycle();
    @(posedge clk_core);
    #(period / 4);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      next_cycle();
  endtask

  // drive time of the next core cycle that starts at a clk_axi edge
  task automatic next_axi_cycle();
    do
      next_cycle();
    while (clk_axi !== 1'b1);
  endtask

  // drive time of the next core cycle that starts between clk_axi edges
  task automatic next_odd_cycle();
    do
      next_cycle();
    while (clk_axi !== 1'b0);
  endtask

  task automatic watchdog_process();
    repeat (watchdog_cycles)
      @(posedge clk_core);
    fail($sformatf("watchdog: test %s did not finish in %0d cycles", test_name, watchdog_cycles));
  endtask

  // SYMBOL SOURCE

  bit          source_on = 1'b0;
  int          idle_mode = 0;           // 0 none, 1 one slot in seventeen, 2 random
  int          idle_permille = 0;
  int          noise_sigma = 0;         // LSB
  int          noise_limit = 0;         // LSB, 0 for none
  int          error_permille = 0;      // symbol presented in the other port's slot
  int          far_permille = 0;        // half a level from every level
  int          random_permille = 0;     // samples uniform over the 10-bit range
  int          wrap_permille = 0;       // outer levels pushed across the wrap
  int          perturb_left [2] = '{0, 0};
  int          perturb_streak [2] = '{0, 0};
  int          perturb_gap [2] = '{0, 0};
  bit          naive_source = 1'b0;     // keeps its own port order
  bit          naive_port = 1'b0;
  bit          skip_cycle = 1'b0;
  int          source_slot [2] = '{0, 0};
  bit [4:0]    encoder_state [2] = '{5'd0, 5'd0};

  // Pairs of code paths that stay apart for a whole reliability window. The
  // path sent leaves the other one with coded bit 1 inverted and meets it
  // again PAIR_LENGTH symbols later. In between, each sample is moved 31 LSB
  // towards the other path's nearest point wherever the parities differ, and
  // 8 LSB at the meeting symbol. A competitor then survives the window with a
  // difference of 12 or 13 steps, so the last tracer stage can set the
  // reliability of bit 1. The shapes (branch added to each coded pair, and the
  // direction of each move) were picked with a model of the reliability rule,
  // and eight pairs reach that case for every random path sent that we tried.
  localparam int PAIR_LENGTH = 24;
  localparam int PAIR_SHAPES = 4;
  localparam int PAIR_GAP = 40;        // clean symbols of the port between pairs
  localparam bit [1:0] PAIR_BRANCH [PAIR_SHAPES][PAIR_LENGTH+1] = '{
      '{2, 0, 3, 0, 0, 0, 1, 0, 0, 1, 1, 0, 2, 3, 0, 0, 2, 2, 0, 1, 3, 1, 0, 1, 3},
      '{3, 3, 3, 0, 0, 3, 2, 0, 0, 0, 0, 3, 2, 2, 0, 0, 3, 1, 2, 0, 0, 0, 0, 0, 3},
      '{3, 3, 2, 0, 0, 2, 2, 0, 0, 0, 0, 3, 0, 2, 0, 0, 0, 0, 1, 2, 0, 0, 0, 3, 2},
      '{2, 0, 0, 0, 0, 1, 0, 3, 0, 2, 0, 0, 0, 1, 1, 0, 3, 1, 0, 2, 0, 2, 1, 2, 3}};
  localparam bit [3:0] PAIR_UP [PAIR_SHAPES][PAIR_LENGTH+1] = '{   // dimensions moved upwards
      '{4'hD, 4'h6, 4'h5, 4'h9, 4'hB, 4'h4, 4'h2, 4'h2, 4'hD, 4'h2, 4'hE, 4'h8, 4'h5, 4'hC, 4'h7, 4'hF, 4'h4,
        4'h5, 4'h1, 4'hB, 4'hE, 4'hF, 4'hB, 4'h0, 4'h7},
      '{4'h6, 4'hC, 4'hD, 4'h2, 4'hD, 4'hE, 4'h9, 4'h8, 4'h9, 4'hE, 4'h0, 4'hB, 4'h1, 4'h0, 4'hF, 4'hB, 4'hC,
        4'h2, 4'h7, 4'hF, 4'hC, 4'h1, 4'h6, 4'hF, 4'hF},
      '{4'h4, 4'h0, 4'h1, 4'h0, 4'hD, 4'hC, 4'h9, 4'h4, 4'h7, 4'h5, 4'h3, 4'h4, 4'hC, 4'hB, 4'h5, 4'h8, 4'hB,
        4'h8, 4'h3, 4'hD, 4'h5, 4'hE, 4'h9, 4'h0, 4'hA},
      '{4'hB, 4'hF, 4'h9, 4'h4, 4'h9, 4'hD, 4'hD, 4'h1, 4'hD, 4'h2, 4'h8, 4'hC, 4'h6, 4'hD, 4'h6, 4'h1, 4'h6,
        4'h0, 4'h6, 4'hE, 4'hB, 4'h6, 4'h4, 4'hA, 4'h1}};
  int          pairs_left [2] = '{0, 0};
  int          pairs_sent [2] = '{0, 0};
  int          pair_wait [2] = '{0, 0};
  int          pair_step [2] = '{0, 0};
  bit [4:0]    pair_apart [2] = '{5'd0, 5'd0}; // state of the other path xor the sent one

  // what the source offered in this cycle, for the monitor
  bit          offer_valid = 1'b0;
  bit          offer_port = 1'b0;
  bit [1:0]    offer_coded = '0;
  bit [12:0]   offer_uncoded = '0;
  bit [4:0]    offer_next = '0;
  int          offer_kind = CLEAN;

  // source statistics
  int          far_symbols = 0;
  int          wrapped_samples = 0;
  int          random_symbols = 0;

  function automatic void transmit(input bit [4:0] state, input bit [1:0] coded, input bit [12:0] uncoded,
                                   output bit [4:0] next, output bit [15:0] levels);
    coded_t coded_list [];
    uncoded_t uncoded_list [];
    bit [4:0] states [];
    levels_t level_list [];
    coded_list = new[1];
    uncoded_list = new[1];
    coded_list[0] = coded;
    uncoded_list[0] = uncoded;
    encode(state, coded_list, uncoded_list, states, level_list);
    next = states[1];
    levels = level_list[0];
  endfunction

  // sum of twelve uniforms
  function automatic int gaussian(input int sigma);
    int sum;
    sum = 0;
    for (int k = 0; k < 12; k++)
      sum += int'($urandom_range(4095));
    return ((sum - 24570) * sigma) / 4096;
  endfunction

  task automatic idle_inputs();
    sym_valid = 1'b0;
    sym_port = 1'($urandom);
    sym_data = {8'($urandom), 32'($urandom)};
    offer_valid = 1'b0;
  endtask

  task automatic present_symbol(input bit port, input bit own_slot);
    bit [1:0]  coded;
    bit [12:0] uncoded;
    bit [4:0]  next;
    bit [15:0] levels;
    int        sample [4];
    int        kind;
    bit        wrap;

    coded = 2'($urandom);
    uncoded = 13'($urandom);
    wrap = wrap_permille > 0 && $urandom_range(999) < wrap_permille;
    if (wrap)
      for (int i = 0; i < 4; i++)
        uncoded[2*i +: 2] = $urandom_range(1) ? 2'd3 : 2'd0;
    transmit(encoder_state[port], coded, uncoded, next, levels);
    for (int i = 0; i < 4; i++)
      sample[i] = 64 * int'(levels[4*i +: 4]) - 480;
    kind = CLEAN;

    if (own_slot && perturb_gap[port] > 0)
      perturb_gap[port]--;
    if (own_slot && pairs_left[port] > 0 && pair_wait[port] > 0)
      pair_wait[port]--;
    if (own_slot && pairs_left[port] > 0 && pair_wait[port] == 0) begin
      int shape;
      int step;
      bit [3:0] sent_parity;
      bit [3:0] moved;
      bit [2:0] other_subset;
      // shape 0 every other pair, between the others in turn
      shape = pairs_sent[port] % 2 == 0 ? 0 : 1 + (pairs_sent[port] / 2) % 3;
      step = pair_step[port];
      if (step > 0) begin
        sent_parity = parities(subset_of(encoder_state[port], coded), uncoded[12]);
        other_subset = subset_of(encoder_state[port] ^ pair_apart[port], coded ^ PAIR_BRANCH[shape][step]);
        moved = sent_parity ^ parities(other_subset, 1'b0);
        if ($countones(sent_parity ^ parities(other_subset, 1'b1)) < $countones(moved))
          moved = sent_parity ^ parities(other_subset, 1'b1);
        for (int i = 0; i < 4; i++)
          if (moved[i])
            sample[i] += (PAIR_UP[shape][step][i] ? 1 : -1) * (step < PAIR_LENGTH ? 31 : 8);
      end
      pair_apart[port] = next_state(pair_apart[port], PAIR_BRANCH[shape][step]);
      if (step == PAIR_LENGTH) begin
        pair_step[port] = 0;
        pair_wait[port] = PAIR_GAP;
        pairs_left[port]--;
        pairs_sent[port]++;
      end else
        pair_step[port]++;
      kind = NOISY;
    end else if (own_slot && perturb_left[port] > 0 && perturb_gap[port] == 0) begin
      // Just over half a level spacing in one dimension, so the hard
      // decision is wrong. A competitor path needs four such branches to
      // win, so bursts of three with long gaps always decode correctly.
      int dimension;
      dimension = $urandom_range(3);
      sample[dimension] += $urandom_range(1) ? 33 : -33;
      perturb_left[port]--;
      perturb_streak[port]++;
      if (perturb_streak[port] == BURST) begin
        perturb_streak[port] = 0;
        perturb_gap[port] = BURST_GAP;
      end
      kind = PERTURBED;
    end else if (far_permille > 0 && $urandom_range(999) < far_permille) begin
      for (int i = 0; i < 4; i++)
        sample[i] += $urandom_range(1) ? 32 : -32;
      far_symbols++;
      kind = NOISY;
    end else if (random_permille > 0 && $urandom_range(999) < random_permille) begin
      for (int i = 0; i < 4; i++)
        sample[i] = int'($urandom_range(1023)) - 512;
      random_symbols++;
      kind = NOISY;
    end else if (wrap) begin
      for (int i = 0; i < 4; i++)
        if (sample[i] == 480)
          sample[i] += int'($urandom_range(70, 24));
        else if (sample[i] == -480)
          sample[i] -= int'($urandom_range(70, 24));
      kind = NOISY;
    end else if (noise_sigma > 0) begin
      for (int i = 0; i < 4; i++) begin
        int noise;
        noise = gaussian(noise_sigma);
        if (noise_limit > 0 && noise > noise_limit)
          noise = noise_limit;
        if (noise_limit > 0 && noise < -noise_limit)
          noise = -noise_limit;
        if (noise > 16 || noise < -16)
          kind = NOISY;
        sample[i] += noise;
      end
    end

    for (int i = 0; i < 4; i++) begin
      if (sample[i] > 511 || sample[i] < -512)
        wrapped_samples++;
      sym_data[10*i +: 10] = 10'(sample[i]);
    end
    sym_valid = 1'b1;
    sym_port = port;
    offer_valid = 1'b1;
    offer_port = port;
    offer_coded = coded;
    offer_uncoded = uncoded;
    offer_next = next;
    offer_kind = kind;
  endtask

  task automatic drive_source();
    bit port;
    bit present;
    bit error;

    offer_valid = 1'b0;
    if (!source_on) begin
      idle_inputs();
      return;
    end

    if (naive_source) begin
      if (skip_cycle) begin
        skip_cycle = 1'b0;
        idle_inputs();
        return;
      end
      port = naive_port;
      naive_port = !naive_port;
    end else
      port = dut_sym_phase === 1'b1;

    source_slot[port]++;
    case (idle_mode)
      1:       present = ((source_slot[port] + 8 * int'(port)) % 17) != 0;
      2:       present = $urandom_range(999) >= idle_permille;
      default: present = 1'b1;
    endcase
    if (!present) begin
      idle_inputs();
      return;
    end

    error = !naive_source && error_permille > 0 && $urandom_range(999) < error_permille;
    present_symbol(error ? !port : port, !error && !naive_source);
  endtask

  task automatic source_process();
    void'($urandom(seed * 16 + 1));
    forever begin
      @(posedge clk_core);
      #(period * 5 / 16);
      drive_source();
    end
  endtask

  // MONITOR STATE

  typedef struct {
    int       cycle;                    // bench cycle of the slot
    int       core_cycle;               // core cycle of the slot
    bit [1:0] coded;
    bit [12:0] uncoded;
    int       kind;
    int       index;                    // position in the port's received list
  } record_t;

  record_t     pending [2][$];
  symbol_t     received [2][$];
  coded_t      sent_coded [2][$];
  logic [11:0] out_llr [2][$];
  int          out_scale [2][$];
  bit          out_slots [2][$];        // sb_valid of every output slot
  bit          track_slots = 1'b0;

  int          taint_left [2] = '{0, 0};
  bit          core_active_before = 1'b0;
  int          core_cycle = -1;
  bit [1:0]    block_enable = 2'b11;
  int          block_scale [2][4] = '{'{16, 16, 16, 16}, '{16, 16, 16, 16}};

  // output statistics
  int          symbols_in [2] = '{0, 0};
  int          symbols_out [2] = '{0, 0};
  int          first_out [2] = '{-1, -1};
  int          last_out [2] = '{-1, -1};
  int          latency_min = 1 << 30;
  int          latency_max = -1;
  int          clean_checked = 0;
  int          llr_clamped [2] = '{0, 0};  // +31 and -31 seen
  int          llr_zero = 0;

  // sign of the clean symbols shown, against what was sent
  typedef struct {
    int       cycle;
    bit       port;
    bit       negated;
  } shown_t;

  localparam int SHOWN = 128;
  shown_t      shown [$];
  int          negated_shown = 0;
  int          sign_reset_edge = -1;    // edge at which an AXI reset cleared LLR_NEG

  // shadow registers, as they stand in the current cycle
  bit [2:0]    shadow_ctrl = 3'b011;    // LLR_NEG, EN_B, EN_A
  bit [7:0]    shadow_scale = 8'h10;

  // counters in the order CORR_A, CORR_B, PROT_A, PROT_B
  int unsigned counter [4] = '{0, 0, 0, 0};
  bit          counter_known [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int          clear_edge [4] = '{-1, -1, -1, -1};
  int          prot_events [2][$];
  bit          correction_now [2] = '{1'b0, 1'b0};
  bit          unknown_now [2] = '{1'b0, 1'b0};
  int          prot_presented [2] = '{0, 0};
  int          corrections_sent [2] = '{0, 0};
  int          corrections_out [2] = '{0, 0};
  int          clear_collisions [4] = '{0, 0, 0, 0};  // clear and increment at one edge
  int          clear_alone [4] = '{0, 0, 0, 0};

  bit [2:0]    history_ctrl [HISTORY];
  bit [7:0]    history_scale [HISTORY];
  int unsigned history_counter [4][HISTORY];
  bit          history_known [4][HISTORY];

  // the pins as a master sees them at the next clk_axi edge
  bit          snap_awready = 1'b0;
  bit          snap_wready = 1'b0;
  bit          snap_bvalid = 1'b0;
  bit [1:0]    snap_bresp = '0;
  bit          snap_arready = 1'b0;
  bit          snap_rvalid = 1'b0;
  bit [31:0]   snap_rdata = '0;
  bit          snap_axi_active = 1'b0;
  bit          snap_port_open = 1'b0;

  // COMPARISON WITH THE MODEL

  task automatic compare(input string name, input logic [31:0] dut_value, input logic [31:0] model_value);
    if (dut_value !== model_value)
      fail($sformatf("cycle %0d (core cycle %0d): %s differs, dut %h model %h", cycle, core_cycle, name,
                     dut_value, model_value));
  endtask

  task automatic compare_outputs();
    compare("sym_phase", dut_sym_phase, model_sym_phase);
    compare("sb_valid", dut_sb_valid, model_sb_valid);
    compare("sb_port", dut_sb_port, model_sb_port);
    compare("sb_llr", dut_sb_llr, model_sb_llr);
    compare("sb_bits", dut_sb_bits, model_sb_bits);
    compare("s_axi_awready", dut_awready, model_awready);
    compare("s_axi_wready", dut_wready, model_wready);
    compare("s_axi_bvalid", dut_bvalid, model_bvalid);
    compare("s_axi_bresp", dut_bresp, model_bresp);
    compare("s_axi_arready", dut_arready, model_arready);
    compare("s_axi_rvalid", dut_rvalid, model_rvalid);
    compare("s_axi_rresp", dut_rresp, model_rresp);
    // The model learns REL_WINDOW only from the first INFO read.
    if (rdata_low_masked)
      compare("s_axi_rdata[31:8]", dut_rdata[31:8], model_rdata[31:8]);
    else
      compare("s_axi_rdata", dut_rdata, model_rdata);
  endtask

  // OWN CHECKS OF THE OUTPUTS

  function automatic int llr_value(input logic [11:0] llr, input int bit_index);
    return int'($signed(llr[6*bit_index +: 6]));
  endfunction

  // the LLRs in the sign of the decoder, before LLR_NEG
  function automatic logic [11:0] plain_llr(input logic [11:0] llr, input bit negated);
    logic [5:0] low;
    logic [5:0] high;
    low = -llr[5:0];
    high = -llr[11:6];
    return negated ? {high, low} : llr;
  endfunction

  // The sign of a clean symbol tells whether it was shown negated. A symbol
  // with an LLR of 0 tells nothing.
  task automatic note_sign(input record_t record, input int port);
    shown_t entry;
    int llr [2];
    bit negated [2];
    for (int i = 0; i < 2; i++) begin
      llr[i] = llr_value(dut_sb_llr, i);
      if (llr[i] == 0)
        return;
      negated[i] = record.coded[i] ? llr[i] > 0 : llr[i] < 0;
    end
    if (negated[0] != negated[1])
      fail($sformatf("cycle %0d: port %0d symbol from cycle %0d is shown with one LLR negated and the other not",
                     cycle, port, record.cycle));
    entry.cycle = cycle;
    entry.port = port[0];
    entry.negated = negated[0];
    shown.push_back(entry);
    if (shown.size() > SHOWN)
      void'(shown.pop_front());
    negated_shown += negated[0];
  endtask

  function automatic string sign_name(input bit negated);
    if (negated)
      return "negated";
    return "plain";
  endfunction

  // The clean symbols shown from cycle change_edge on carry the new sign and
  // those before it the old one, on both ports. Both ports must show symbols
  // in the cycles around it.
  task automatic expect_sign_from(input int change_edge, input bit negated, input string what);
    int first [2];
    int last_before [2];
    wait_cycles(8);
    if (change_edge < 0)
      fail($sformatf("%s: the bench did not see the edge at which LLR_NEG changed", what));
    first = '{-1, -1};
    last_before = '{-1, -1};
    foreach (shown[k])
      if (shown[k].cycle >= change_edge - 6 && shown[k].cycle <= change_edge + 5) begin
        if (shown[k].negated != (shown[k].cycle >= change_edge ? negated : !negated))
          fail($sformatf("%s: LLR_NEG changed at the edge of cycle %0d, but the port %0d symbol shown in cycle %0d is %s",
                         what, change_edge, shown[k].port, shown[k].cycle, sign_name(shown[k].negated)));
        if (shown[k].cycle >= change_edge && first[shown[k].port] < 0)
          first[shown[k].port] = shown[k].cycle;
        if (shown[k].cycle < change_edge)
          last_before[shown[k].port] = shown[k].cycle;
      end
    for (int p = 0; p < 2; p++)
      if (first[p] < 0 || last_before[p] < 0 || first[p] - last_before[p] != 2)
        fail($sformatf("%s: port %0d showed no clean symbols just before and from cycle %0d", what, p, change_edge));
    if (first[0] != change_edge && first[1] != change_edge)
      fail($sformatf("%s: no clean symbol was shown in cycle %0d", what, change_edge));
    $display("tcd_tb: %s at the edge of cycle %0d, first %s symbols in cycles %0d (A) and %0d (B)", what,
             change_edge, sign_name(negated), first[0], first[1]);
  endtask

  task automatic check_clean_symbol(input record_t record, input int port, input logic [11:0] plain);
    int scale;
    if (dut_sb_bits !== record.uncoded)
      fail($sformatf("cycle %0d: port %0d symbol from cycle %0d has uncoded bits %h, %h were sent", cycle, port,
                     record.cycle, dut_sb_bits, record.uncoded));
    scale = block_scale[port][((record.core_cycle >> 1) / BLOCK) & 3];
    for (int i = 0; i < 2; i++) begin
      int llr;
      llr = llr_value(plain, i);
      if (record.coded[i] ? llr > 0 : llr < 0)
        fail($sformatf("cycle %0d: port %0d symbol from cycle %0d decodes coded bit %0d wrong (LLR %0d with LLR_NEG %0d undone, sent %0d)",
                       cycle, port, record.cycle, i, llr, shadow_ctrl[2], record.coded[i]));
      if (llr == 0 && scale >= 16)
        fail($sformatf("cycle %0d: port %0d symbol from cycle %0d has LLR 0 on coded bit %0d at scale %h", cycle,
                       port, record.cycle, i, scale));
    end
    clean_checked++;
  endtask

  task automatic score_outputs();
    for (int p = 0; p < 2; p++)
      if (pending[p].size() > 0 && pending[p][0].cycle + LATENCY < cycle)
        fail($sformatf("cycle %0d: port %0d symbol from cycle %0d has not come out", cycle, p, pending[p][0].cycle));

    correction_now = '{1'b0, 1'b0};
    unknown_now = '{1'b0, 1'b0};
    if (dut_sb_valid === 1'b1) begin
      int port;
      int latency;
      record_t record;
      logic [11:0] plain;
      port = dut_sb_port === 1'b1;
      plain = plain_llr(dut_sb_llr, shadow_ctrl[2]);
      if (pending[port].size() == 0)
        fail($sformatf("cycle %0d: port %0d symbol on sb_* that was never presented in a valid slot since reset",
                       cycle, port));
      record = pending[port].pop_front();
      latency = cycle - record.cycle;
      if (latency != LATENCY)
        fail($sformatf("cycle %0d: port %0d symbol from cycle %0d came out after %0d cycles", cycle, port,
                       record.cycle, latency));
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (first_out[port] < 0)
        first_out[port] = cycle;
      last_out[port] = cycle;
      symbols_out[port]++;

      if (record.kind != NOISY) begin
        check_clean_symbol(record, port, plain);
        note_sign(record, port);
      end
      if (record.kind == PERTURBED) begin
        correction_now[port] = 1'b1;
        corrections_out[port]++;
      end
      if (record.kind == NOISY)
        unknown_now[port] = 1'b1;
      for (int i = 0; i < 2; i++) begin
        if (llr_value(plain, i) == 31)
          llr_clamped[0]++;
        if (llr_value(plain, i) == -31)
          llr_clamped[1]++;
        if (llr_value(plain, i) == 0)
          llr_zero++;
      end
      if (record.index == out_llr[port].size()) begin
        out_llr[port].push_back(plain);
        out_scale[port].push_back(block_scale[port][((record.core_cycle >> 1) / BLOCK) & 3]);
      end
    end else if (dut_sb_valid !== 1'b0 && checking)
      fail($sformatf("cycle %0d: sb_valid is %b", cycle, dut_sb_valid));

    if (dut_sb_valid !== 1'b1 && (dut_sb_port !== 1'b0 || dut_sb_llr !== '0 || dut_sb_bits !== '0))
      fail($sformatf("cycle %0d: sb_port, sb_llr and sb_bits are %b %h %h in an empty slot", cycle, dut_sb_port,
                     dut_sb_llr, dut_sb_bits));
  endtask

  // Apply the events of the edge that began this cycle. A clear wins over an
  // increment at the same edge.
  task automatic update_counters();
    bit increment [4];
    bit unknown [4];
    increment[0] = correction_now[0];
    increment[1] = correction_now[1];
    unknown[0] = unknown_now[0];
    unknown[1] = unknown_now[1];
    unknown[2] = 1'b0;
    unknown[3] = 1'b0;
    for (int q = 0; q < 2; q++) begin
      increment[2 + q] = 1'b0;
      while (prot_events[q].size() > 0 && prot_events[q][0] <= cycle) begin
        if (prot_events[q][0] == cycle)
          increment[2 + q] = 1'b1;
        void'(prot_events[q].pop_front());
      end
    end

    for (int i = 0; i < 4; i++)
      if (!core_active_before) begin
        counter[i] = 0;
        counter_known[i] = 1'b1;
      end else if (clear_edge[i] == cycle) begin
        if (increment[i] || unknown[i])
          clear_collisions[i]++;
        else
          clear_alone[i]++;
        counter[i] = 0;
        counter_known[i] = 1'b1;
      end else if (unknown[i])
        counter_known[i] = 1'b0;
      else if (increment[i] && counter[i] != 32'hFFFF_FFFF)
        counter[i]++;
  endtask

  task automatic take_slot();
    int port;
    int slot;
    int column;
    int scale_cycle;

    port = core_cycle & 1;
    slot = core_cycle >> 1;
    column = slot % BLOCK;
    if (column == 0)
      block_enable[port] = shadow_ctrl[port];

    scale_cycle = core_cycle - SCALE_DELAY;
    if (scale_cycle >= 0 && ((scale_cycle >> 1) % BLOCK) == 0)
      block_scale[scale_cycle & 1][((scale_cycle >> 1) / BLOCK) & 3] = shadow_scale;

    if (sym_valid === 1'b1 && sym_port !== port[0]) begin
      prot_events[sym_port].push_back(cycle + 2);
      prot_presented[sym_port]++;
    end

    if (sym_valid === 1'b1 && sym_port === port[0] && block_enable[port]) begin
      record_t record;
      if (!offer_valid || offer_port != port[0])
        fail($sformatf("cycle %0d: the source's offer does not match the slot of port %0d", cycle, port));
      encoder_state[port] = offer_next;
      record.cycle = cycle;
      record.core_cycle = core_cycle;
      record.coded = offer_coded;
      record.uncoded = offer_uncoded;
      record.kind = offer_kind;

      // An error event around a noisy symbol can take its neighbours along.
      if (offer_kind == NOISY) begin
        for (int k = pending[port].size() - 1; k >= 0 && k >= pending[port].size() - TAINT; k--)
          pending[port][k].kind = NOISY;
        taint_left[port] = TAINT;
      end else if (taint_left[port] > 0) begin
        record.kind = NOISY;
        taint_left[port]--;
      end
      record.index = received[port].size();
      pending[port].push_back(record);
      received[port].push_back(sym_data);
      sent_coded[port].push_back(offer_coded);
      symbols_in[port]++;
      if (record.kind == PERTURBED)
        corrections_sent[port]++;
    end

    if (track_slots && cycle >= LATENCY)
      out_slots[port].push_back(dut_sb_valid === 1'b1);
  endtask

  task automatic flush();
    for (int p = 0; p < 2; p++) begin
      pending[p].delete();
      received[p].delete();
      sent_coded[p].delete();
      out_llr[p].delete();
      out_scale[p].delete();
      out_slots[p].delete();
    end
    block_enable = 2'b11;
    taint_left = '{0, 0};
  endtask

  task automatic monitor();
    bit core_active;
    bit axi_active;
    int h;

    core_active = !core_reset_view;
    axi_active = !axi_reset_view;
    if (core_active && core_active_before)
      core_cycle++;
    else if (core_active)
      core_cycle = 0;
    else
      core_cycle = -1;

    if (checking) begin
      compare_outputs();
      if (core_active && dut_sym_phase !== core_cycle[0])
        fail($sformatf("cycle %0d: sym_phase is %b in core cycle %0d", cycle, dut_sym_phase, core_cycle));
      if (!port_open_view && (dut_awready !== 1'b0 || dut_wready !== 1'b0 || dut_arready !== 1'b0))
        fail($sformatf("cycle %0d: a ready is high while the port is closed for a reset", cycle));
      score_outputs();
    end

    update_counters();
    if (core_active)
      take_slot();
    else
      flush();

    h = cycle % HISTORY;
    history_ctrl[h] = shadow_ctrl;
    history_scale[h] = shadow_scale;
    for (int i = 0; i < 4; i++) begin
      history_counter[i][h] = counter[i];
      history_known[i][h] = counter_known[i];
    end

    core_active_before = core_active;
  endtask

  always @(negedge clk_core)
    monitor();

  // AXI OUTPUT TIMING

  // A master far from the block samples the pins FABRIC_DELAY before its
  // edge. The readies and valids must therefore change only at a rising edge
  // of clk_axi and hold until the next. Every change is checked, and the pins
  // are sampled after each edge and compared at the falling edges and at the
  // clk_core edge in between.
  localparam realtime FABRIC_DELAY = 1.29;

  function automatic logic [4:0] handshake_outputs();
    return {dut_awready, dut_wready, dut_arready, dut_bvalid, dut_rvalid};
  endfunction

  always @(dut_awready or dut_wready or dut_arready or dut_bvalid or dut_rvalid)
    if (checking && $realtime != axi_edge_time)
      fail($sformatf("%0.3f ns: awready, wready, arready, bvalid, rvalid changed to %b, %0.3f ns after the last rising edge of clk_axi",
                     $realtime, handshake_outputs(), $realtime - axi_edge_time));

  task automatic output_hold_process();
    realtime offsets [4];
    offsets = '{period / 2, period * 17 / 16, period * 3 / 2, period * 31 / 16};
    forever begin
      logic [4:0] settled;
      realtime edge_time;
      @(posedge clk_axi);
      edge_time = $realtime;
      #(period / 16);
      settled = handshake_outputs();
      foreach (offsets[k]) begin
        #(edge_time + offsets[k] - $realtime);
        if (checking && handshake_outputs() !== settled)
          fail($sformatf("%0.3f ns: awready, wready, arready, bvalid, rvalid are %b, %b just after the rising edge of clk_axi at %0.3f ns",
                         $realtime, handshake_outputs(), settled, edge_time));
      end
    end
  endtask

  task automatic far_view_process();
    forever begin
      @(posedge clk_axi);
      #(2 * period - FABRIC_DELAY);
      snap_awready = dut_awready === 1'b1;
      snap_wready = dut_wready === 1'b1;
      snap_bvalid = dut_bvalid === 1'b1;
      snap_bresp = dut_bresp;
      snap_arready = dut_arready === 1'b1;
      snap_rvalid = dut_rvalid === 1'b1;
      snap_rdata = dut_rdata;
      snap_axi_active = !axi_reset_view;
      snap_port_open = port_open_view;
    end
  endtask

  // AXI4-LITE MASTER

  typedef struct {
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;         // AXI cycles before AW (or AR)
    int          data_delay;            // AXI cycles before W
    int          ready_delay;           // AXI cycles of bready or rready low
  } request_t;

  typedef struct {
    bit          dropped;
    logic [31:0] data;
    int          edge_cycle;            // edge that wrote or sampled
    int          address_edge;          // edge of the AW or AR handshake
    int          data_edge;             // edge of the W handshake
  } result_t;

  request_t    write_requests [$];
  request_t    read_requests [$];
  result_t     write_results [$];
  result_t     read_results [$];

  bit          write_active = 1'b0;
  request_t    write_now;
  bit          aw_done = 1'b0;
  bit          w_done = 1'b0;
  int          write_age = 0;
  int          write_edge = -1;
  bit          read_active = 1'b0;
  request_t    read_now;
  bit          ar_done = 1'b0;
  int          read_age = 0;
  int          read_edge = -1;
  int          reads_at_write_edge = 0;
  int          writes_performed = 0;
  int          aw_edge = -1;
  int          w_edge = -1;
  int          ar_edge = -1;

  // transfers counted at the pins
  int          writes_taken = 0;        // both handshakes done
  int          writes_dropped = 0;      // taken, then dropped by an AXI reset
  int          reads_taken = 0;
  int          reads_dropped = 0;
  int          first_accesses = 0;
  logic [31:0] first_read = '0;

  function automatic bit expected_register(input logic [7:0] address, input int at_cycle, output logic [31:0] value);
    int h;
    h = at_cycle % HISTORY;
    value = '0;
    case (address[7:2])
      6'd0: value[2:0] = history_ctrl[h];
      6'd1: value[7:0] = history_scale[h];
      6'd2, 6'd3, 6'd4, 6'd5: begin
        value = history_counter[address[7:2] - 2][h];
        return history_known[address[7:2] - 2][h];
      end
      6'd6: begin
        value[24:16] = 9'(LATENCY);
        value[7:0] = 8'(rel_window);
        return rel_window_known;
      end
      default: ;
    endcase
    return 1'b1;
  endfunction

  task automatic perform_write(input int edge_cycle);
    logic [31:0] data;
    data = write_now.data;
    case (write_now.address[7:2])
      6'd0: if (write_now.strobe[0]) shadow_ctrl = data[2:0];
      6'd1: if (write_now.strobe[0]) shadow_scale = data[7:0];
      6'd2, 6'd3, 6'd4, 6'd5: clear_edge[write_now.address[7:2] - 2] = edge_cycle + 1;
      default: ;
    endcase
    write_edge = edge_cycle;
    writes_performed++;
  endtask

  task automatic master_tick();
    int edge_cycle;
    result_t result;
    edge_cycle = cycle;

    if (!snap_axi_active) begin
      // An AXI reset drops the transfers that the slave has taken in part.
      // The others stay presented.
      if (shadow_ctrl[2])
        sign_reset_edge = edge_cycle;
      shadow_ctrl = 3'b011;
      shadow_scale = 8'h10;
      if (write_active && (aw_done || w_done)) begin
        result.dropped = 1'b1;
        result.data = '0;
        result.edge_cycle = edge_cycle;
        result.address_edge = aw_done ? aw_edge : -1;
        result.data_edge = w_done ? w_edge : -1;
        write_results.push_back(result);
        write_active = 1'b0;
        if (aw_done && w_done)
          writes_dropped++;
      end
      if (read_active && ar_done) begin
        result.dropped = 1'b1;
        result.data = '0;
        result.edge_cycle = edge_cycle;
        result.address_edge = ar_edge;
        result.data_edge = -1;
        read_results.push_back(result);
        read_active = 1'b0;
        reads_dropped++;
      end
    end else begin
      // write channel at this edge
      if (s_axi_bready && snap_bvalid) begin
        if (!write_active || !aw_done || !w_done)
          fail($sformatf("cycle %0d: write response without a write", cycle));
        if (snap_bresp !== 2'b00)
          fail($sformatf("cycle %0d: write response %b", cycle, snap_bresp));
        result.dropped = 1'b0;
        result.data = write_now.data;
        result.edge_cycle = write_edge;
        result.address_edge = aw_edge;
        result.data_edge = w_edge;
        write_results.push_back(result);
        write_active = 1'b0;
      end
      if ((s_axi_awvalid && snap_awready || s_axi_wvalid && snap_wready || s_axi_arvalid && snap_arready) &&
          !snap_port_open)
        fail($sformatf("cycle %0d: a handshake completed while the port was closed for a reset", cycle));
      if (s_axi_awvalid && snap_awready) begin
        aw_done = 1'b1;
        aw_edge = edge_cycle;
        writes_taken += w_done;
      end
      if (s_axi_wvalid && snap_wready) begin
        w_done = 1'b1;
        w_edge = edge_cycle;
        writes_taken += aw_done;
      end
      if (dut_bvalid === 1'b1 && !snap_bvalid) begin
        if (!write_active || !aw_done || !w_done)
          fail($sformatf("cycle %0d: bvalid rose without a write held", cycle));
        perform_write(edge_cycle);
      end

      // read channel at this edge
      if (s_axi_rready && snap_rvalid) begin
        if (!read_active || !ar_done)
          fail($sformatf("cycle %0d: read response without a read", cycle));
        result.dropped = 1'b0;
        result.data = snap_rdata;
        result.edge_cycle = read_edge;
        result.address_edge = ar_edge;
        result.data_edge = -1;
        read_results.push_back(result);
        read_active = 1'b0;
      end
      if (s_axi_arvalid && snap_arready) begin
        ar_done = 1'b1;
        ar_edge = edge_cycle;
        reads_taken++;
      end
      if (dut_rvalid === 1'b1 && !snap_rvalid) begin
        logic [31:0] expected;
        if (!read_active || !ar_done)
          fail($sformatf("cycle %0d: rvalid rose without a read held", cycle));
        read_edge = edge_cycle;
        if (edge_cycle == write_edge && read_now.address[7:2] == write_now.address[7:2])
          reads_at_write_edge++;
        if (dut_rresp !== 2'b00)
          fail($sformatf("cycle %0d: read response %b", cycle, dut_rresp));
        if (expected_register(read_now.address, edge_cycle - 1, expected) && dut_rdata !== expected)
          fail($sformatf("cycle %0d: read of %h returned %h, the register held %h", cycle, read_now.address,
                         dut_rdata, expected));
        if (rel_window_known)
          rdata_low_masked = 1'b0;
      end
    end

    // start the next transfers
    if (!write_active && write_requests.size() > 0) begin
      write_now = write_requests.pop_front();
      write_active = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      write_age = 0;
    end
    if (!read_active && read_requests.size() > 0) begin
      read_now = read_requests.pop_front();
      read_active = 1'b1;
      ar_done = 1'b0;
      read_age = 0;
    end

    // drive the write channel
    s_axi_awvalid = write_active && !aw_done && write_now.address_delay == 0;
    s_axi_wvalid = write_active && !w_done && write_now.data_delay == 0;
    s_axi_awaddr = s_axi_awvalid ? write_now.address : 8'($urandom);
    s_axi_wdata = s_axi_wvalid ? write_now.data : 32'($urandom);
    s_axi_wstrb = s_axi_wvalid ? write_now.strobe : 4'($urandom);
    s_axi_awprot = 3'($urandom);
    if (write_active) begin
      if (write_now.address_delay > 0)
        write_now.address_delay--;
      if (write_now.data_delay > 0)
        write_now.data_delay--;
      if (dut_bvalid === 1'b1 && write_now.ready_delay > 0) begin
        s_axi_bready = 1'b0;
        write_now.ready_delay--;
      end else
        s_axi_bready = aw_done && w_done;
      write_age++;
      if (write_age > AXI_TIMEOUT)
        fail($sformatf("cycle %0d: write to %h did not complete", cycle, write_now.address));
    end else
      s_axi_bready = 1'($urandom);

    // drive the read channel
    s_axi_arvalid = read_active && !ar_done && read_now.address_delay == 0;
    s_axi_araddr = s_axi_arvalid ? read_now.address : 8'($urandom);
    s_axi_arprot = 3'($urandom);
    if (read_active) begin
      if (read_now.address_delay > 0)
        read_now.address_delay--;
      if (dut_rvalid === 1'b1 && read_now.ready_delay > 0) begin
        s_axi_rready = 1'b0;
        read_now.ready_delay--;
      end else
        s_axi_rready = ar_done;
      read_age++;
      if (read_age > AXI_TIMEOUT)
        fail($sformatf("cycle %0d: read of %h did not complete", cycle, read_now.address));
    end else
      s_axi_rready = 1'($urandom);
  endtask

  task automatic master_process();
    void'($urandom(seed * 16 + 2));
    forever begin
      @(posedge clk_axi);
      #(period * 3 / 8);
      master_tick();
    end
  endtask

  // REGISTER ACCESS FROM THE SEQUENCES

  task automatic post_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input int address_delay = 0, input int data_delay = 0, input int ready_delay = 0);
    request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.address_delay = address_delay;
    request.data_delay = data_delay;
    request.ready_delay = ready_delay;
    write_requests.push_back(request);
  endtask

  task automatic post_read(input logic [7:0] address, input int address_delay = 0, input int ready_delay = 0);
    request_t request;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.address_delay = address_delay;
    request.data_delay = 0;
    request.ready_delay = ready_delay;
    read_requests.push_back(request);
  endtask

  task automatic wait_axi_idle();
    while (write_active || read_active || write_requests.size() > 0 || read_requests.size() > 0)
      next_cycle();
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                input int address_delay = 0, input int data_delay = 0, input int ready_delay = 0);
    post_write(address, data, strobe, address_delay, data_delay, ready_delay);
    wait_axi_idle();
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data, input int address_delay = 0,
                               input int ready_delay = 0);
    result_t result;
    read_results.delete();
    post_read(address, address_delay, ready_delay);
    wait_axi_idle();
    result = read_results.pop_back();
    if (result.dropped)
      fail($sformatf("cycle %0d: read of %h was dropped", cycle, address));
    data = result.data;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("cycle %0d: %s reads %0d (%h), expected %0d", cycle, what, data, data, expected));
  endtask

  // COMMON STEPS

  task automatic start_up();
    logic [31:0] info;
    logic [31:0] again;
    // Both domains are cleared from the fifth clk_axi edge on.
    next_cycle();
    wait_cycles(10);
    checking = 1'b1;
    wait_cycles(4);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;

    read_register(INFO, info);
    if (info[24:16] != 9'(LATENCY) || info[31:25] != '0 || info[15:8] != '0)
      fail($sformatf("INFO reads %h: latency field %0d, expected %0d and unused bits 0", info, info[24:16], LATENCY));
    if (info[7:0] < 8 || info[7:0] > 24)
      fail($sformatf("INFO gives REL_WINDOW %0d, outside 8 to 24", info[7:0]));
    rel_window = int'(info[7:0]);
    rel_window_known = 1'b1;
    read_register(INFO, again);
    if (again !== info)
      fail($sformatf("INFO reads %h, then %h", info, again));
    $display("tcd_tb: test %s, seed %0d, clock period %0.3f ns, REL_WINDOW %0d", test_name, seed, period,
             rel_window);
  endtask

  task automatic clean_traffic();
    source_on = 1'b1;
    idle_mode = 0;
    noise_sigma = 0;
    noise_limit = 0;
    error_permille = 0;
    far_permille = 0;
    random_permille = 0;
    wrap_permille = 0;
    naive_source = 1'b0;
  endtask

  task automatic drain();
    source_on = 1'b0;
    naive_source = 1'b0;
    wait_axi_idle();
    wait_cycles(LATENCY + 20);
    for (int p = 0; p < 2; p++)
      if (pending[p].size() != 0)
        fail($sformatf("port %0d: %0d symbols did not come out", p, pending[p].size()));
  endtask

  // the given time before the next rising edge of clk_axi
  task automatic before_axi_edge(input realtime lead);
    realtime target;
    target = axi_edge_time + 2 * period - lead;
    while (target <= $realtime)
      target += 2 * period;
    #(target - $realtime);
  endtask

  // A reset of either domain or both. The inputs fall and rise the given
  // times before clk_axi edges and are sampled low at hold edges.
  task automatic reset_pulse(input bit core, input bit axi, input int hold, input realtime fall_lead,
                             input realtime rise_lead);
    before_axi_edge(fall_lead);
    if (core)
      rst_core_n = 1'b0;
    if (axi)
      rst_axi_n = 1'b0;
    repeat (hold)
      @(posedge clk_axi);
    before_axi_edge(rise_lead);
    if (core)
      rst_core_n = 1'b1;
    if (axi)
      rst_axi_n = 1'b1;
  endtask

  // a lead that avoids the bench's own drive and sample times
  function automatic realtime random_lead();
    return period * (2 * $urandom_range(31) + 1) / 32;
  endfunction

  task automatic core_reset(input int hold);
    reset_pulse(1'b1, 1'b0, hold, random_lead(), random_lead());
  endtask

  // drive time of the clk_axi cycle in which the readies open
  task automatic wait_port_open();
    do
      next_cycle();
    while (!port_open_view);
  endtask

  // An access presented in the first cycle in which the readies are high
  // after a reset is taken at the edge that ends that cycle.
  task automatic first_access(input logic [7:0] read_address, input logic [7:0] write_address,
                              input logic [31:0] data, input string reset_name);
    result_t write_result;
    result_t read_result;
    if (write_active || read_active || write_requests.size() > 0 || read_requests.size() > 0)
      fail("the master was busy when the port opened");
    wait_port_open();
    if (open_edge != cycle)
      fail($sformatf("cycle %0d: the bench missed the opening edge", cycle));
    write_results.delete();
    read_results.delete();
    post_read(read_address);
    post_write(write_address, data);
    wait_axi_idle();
    write_result = write_results.pop_front();
    read_result = read_results.pop_front();
    if (read_result.dropped || read_result.address_edge != open_edge + 2 || write_result.dropped ||
        write_result.address_edge != open_edge + 2 || write_result.data_edge != open_edge + 2)
      fail($sformatf("after the %s reset the port opens at cycle %0d, but the first access was taken at %0d (AR), %0d (AW) and %0d (W), expected %0d",
                     reset_name, open_edge, read_result.address_edge, write_result.address_edge,
                     write_result.data_edge, open_edge + 2));
    first_read = read_result.data;
    first_accesses++;
  endtask

  task automatic expect_counters(input int unsigned corr_a, input int unsigned corr_b, input int unsigned prot_a,
                                 input int unsigned prot_b);
    expect_register(CORR_A, corr_a, "CORR_A");
    expect_register(CORR_B, corr_b, "CORR_B");
    expect_register(PROT_A, prot_a, "PROT_A");
    expect_register(PROT_B, prot_b, "PROT_B");
  endtask

  // the bench's own counters, where it knows them
  task automatic expect_known_counters();
    logic [7:0] address [4] = '{CORR_A, CORR_B, PROT_A, PROT_B};
    string name [4] = '{"CORR_A", "CORR_B", "PROT_A", "PROT_B"};
    wait_axi_idle();
    wait_cycles(4);
    for (int i = 0; i < 4; i++)
      if (counter_known[i])
        expect_register(address[i], counter[i], name[i]);
  endtask

  function automatic string port_name(input int port);
    return port == 0 ? "A" : "B";
  endfunction

  // REFERENCE DECODER CHECKS

  function automatic void received_list(input int port, output symbol_t list []);
    list = new[received[port].size()];
    foreach (list[n])
      list[n] = received[port][n];
  endfunction

  // Every decoded symbol against a plain full-length Viterbi on the same data.
  task automatic check_against_viterbi(input bit noise_free);
    for (int p = 0; p < 2; p++) begin
      symbol_t list [];
      coded_t decided [];
      int disagree;
      received_list(p, list);
      if (list.size() == 0 || out_llr[p].size() != list.size())
        fail($sformatf("port %0d: %0d symbols received, %0d decoded", p, list.size(), out_llr[p].size()));
      viterbi(list, decided);
      disagree = 0;
      for (int n = 0; n < list.size(); n++) begin
        if (noise_free && decided[n] != sent_coded[p][n])
          fail($sformatf("port %0d: the full-length Viterbi decodes symbol %0d as %0d, %0d was sent", p, n,
                         decided[n], sent_coded[p][n]));
        for (int i = 0; i < 2; i++) begin
          int llr;
          llr = llr_value(out_llr[p][n], i);
          if (decided[n][i] ? llr > 0 : llr < 0)
            disagree++;
        end
      end
      if (noise_free && disagree != 0)
        fail($sformatf("port %0d: %0d decoded bits differ from the full-length Viterbi", p, disagree));
      $display("tcd_tb: port %s: %0d symbols, %0d decided bits differ from the full-length Viterbi", port_name(p),
               list.size(), disagree);
    end
  endtask

  // The relation to the exact max-log values is a known property of the
  // reliability rule, so it is printed and not checked.
  task automatic compare_max_log();
    int lower_total;
    int low_total;
    lower_total = 0;
    low_total = 0;
    for (int p = 0; p < 2; p++) begin
      symbol_t list [];
      coded_t decided [];
      reliability_t exact [];
      int compared, equal, lower, higher, deficit, excess, largest_excess, low;
      received_list(p, list);
      viterbi(list, decided);
      max_log_reliability(list, decided, exact);
      compared = 0;
      equal = 0;
      lower = 0;
      higher = 0;
      deficit = 0;
      excess = 0;
      largest_excess = 0;
      low = 0;
      for (int n = 0; n < list.size(); n++) begin
        if (out_scale[p][n] != 16)
          fail($sformatf("port %0d: symbol %0d was scaled by %h, the comparison needs 1.0", p, n, out_scale[p][n]));
        for (int i = 0; i < 2; i++) begin
          int llr;
          int block_value;
          int exact_value;
          llr = llr_value(out_llr[p][n], i);
          block_value = llr < 0 ? -llr : llr;
          exact_value = int'(exact[n][i]);
          if (block_value < 15)
            low++;
          // compare only bits that both decode alike
          if (llr != 0 && (llr < 0) != decided[n][i])
            continue;
          compared++;
          if (block_value == exact_value)
            equal++;
          else if (block_value < exact_value) begin
            lower++;
            deficit += exact_value - block_value;
          end else begin
            higher++;
            excess += block_value - exact_value;
            if (block_value - exact_value > largest_excess)
              largest_excess = block_value - exact_value;
          end
        end
      end
      $display("tcd_tb: port %s reliability against exact max-log: %0d bits, %0d equal, %0d lower (mean %0.2f), %0d higher (mean %0.2f, largest %0d)",
               port_name(p), compared, equal, lower, lower ? real'(deficit) / lower : 0.0, higher,
               higher ? real'(excess) / higher : 0.0, largest_excess);
      lower_total += lower;
      low_total += low;
    end
    if (low_total == 0)
      fail("the noise produced no reliability below 15, so the comparison shows nothing");
  endtask

  // Every window of 44 output slots of a port, from its first decoded symbol
  // to its last, holds at least 41 symbols.
  task automatic check_depth(input int merge_depth [2], input int shallow [2]);
    for (int p = 0; p < 2; p++) begin
      int first;
      int last;
      int count;
      int fewest;
      first = -1;
      last = -1;
      for (int n = 0; n < out_slots[p].size(); n++)
        if (out_slots[p][n]) begin
          if (first < 0)
            first = n;
          last = n;
        end
      if (first < 0 || last - first < 10 * BLOCK)
        fail($sformatf("port %0d: too few output slots to check the depth", p));
      fewest = BLOCK;
      count = 0;
      for (int n = first; n <= last; n++) begin
        count += out_slots[p][n];
        if (n - first >= BLOCK)
          count -= out_slots[p][n - BLOCK];
        if (n - first >= BLOCK - 1 && count < fewest)
          fewest = count;
      end
      if (fewest < 41)
        fail($sformatf("port %0d: a window of 44 slots held only %0d symbols", p, fewest));
      if (merge_depth[p] < 41 || shallow[p] != 0)
        fail($sformatf("port %0d: the model saw a merge block of %0d symbols", p, merge_depth[p]));
      $display("tcd_tb: port %s: every 44-slot window held at least %0d symbols, every merge block at least %0d",
               port_name(p), fewest, merge_depth[p]);
    end
  endtask

  // RUNS

  task automatic run_workload();
    real rate [2];
    real lowest;

    // The workload runs with LLR_NEG set, so that its rate and latency are
    // those of negated symbols. The write lands before the source starts.
    write_register(CTRL, 32'h7);
    clean_traffic();
    noise_sigma = 3;
    noise_limit = 16;
    wait_cycles(12000);
    drain();
    for (int p = 0; p < 2; p++) begin
      if (symbols_out[p] < 5000 || symbols_out[p] != symbols_in[p])
        fail($sformatf("port %0d: %0d symbols in, %0d out", p, symbols_in[p], symbols_out[p]));
      rate[p] = 1000.0 * symbols_out[p] / ((last_out[p] - first_out[p] + 2) * period);
    end
    if (clean_checked != symbols_out[0] + symbols_out[1])
      fail($sformatf("only %0d of %0d symbols had their data checked", clean_checked,
                     symbols_out[0] + symbols_out[1]));
    if (negated_shown != clean_checked)
      fail($sformatf("only %0d of %0d symbols were shown negated", negated_shown, clean_checked));
    expect_counters(0, 0, 0, 0);
    expect_register(CTRL, 32'h7, "CTRL after the workload");
    lowest = rate[0] < rate[1] ? rate[0] : rate[1];
    $display("tcd_tb: port A %0d symbols at %0.2f M/s, port B %0d symbols at %0.2f M/s", symbols_out[0], rate[0],
             symbols_out[1], rate[1]);
    $display("tcd_tb: %0d of %0d symbols shown negated", negated_shown, clean_checked);
    $display("FIGURE port_msps %0.2f", lowest);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
  endtask

  task automatic run_idle();
    int merge_depth [2];
    int shallow [2];
    clean_traffic();
    idle_mode = 1;
    track_slots = 1'b1;
    wait_cycles(6000);

    // The merge blocks of the drain are empty, so take the depth first.
    merge_depth = model.merge_depth_min;
    shallow = model.shallow_runs;
    drain();
    expect_counters(0, 0, 0, 0);
    check_against_viterbi(1'b1);
    check_depth(merge_depth, shallow);
  endtask

  task automatic run_idle_noise();
    logic [31:0] corrections [2];
    clean_traffic();
    idle_mode = 1;
    noise_sigma = 13;
    wait_cycles(6000);
    drain();
    read_register(CORR_A, corrections[0]);
    read_register(CORR_B, corrections[1]);
    if (corrections[0] == 0 || corrections[1] == 0)
      fail("the noise produced no corrected symbols");
    $display("tcd_tb: %0d and %0d corrected symbols", corrections[0], corrections[1]);
    check_against_viterbi(1'b0);
    compare_max_log();
    expect_register(PROT_A, 0, "PROT_A");
    expect_register(PROT_B, 0, "PROT_B");
  endtask

  // A reset input falls LATE_FALL before a clk_axi edge while a write to
  // LLR_SCALE and a read of PROT_A are presented so that the slave can take
  // them at edge k of the assertion (1 to 3), or for k = 4 only after the
  // release. A core reset answers every transfer taken before the readies
  // closed, before its release. An AXI reset drops those whose response is
  // still pending at the fifth edge, where it clears the registers.
  task automatic reset_meets_transfers(input bit core, input bit axi, input int k, input logic [7:0] scale);
    string       name;
    int          fall_edge;
    int          taken_edge;
    logic [31:0] count_before;
    logic [31:0] count_expected;
    bit          dropped;
    result_t     write_result;
    result_t     read_result;

    name = core && axi ? "core and AXI" : core ? "core" : "AXI";
    wait_axi_idle();
    write_results.delete();
    read_results.delete();
    count_before = counter[2];
    if (k == 1) begin
      next_axi_cycle();
      post_write(LLR_SCALE, 32'(scale));
      post_read(PROT_A);
    end
    before_axi_edge(LATE_FALL);
    if (k == 1 && (s_axi_awvalid !== 1'b1 || s_axi_wvalid !== 1'b1 || s_axi_arvalid !== 1'b1))
      fail("the requests were not presented when the reset fell");
    if (core)
      rst_core_n = 1'b0;
    if (axi)
      rst_axi_n = 1'b0;
    fall_edge = cycle + 1;
    fork
      begin
        repeat (6)
          @(posedge clk_axi);
        before_axi_edge(random_lead());
        if (core)
          rst_core_n = 1'b1;
        if (axi)
          rst_axi_n = 1'b1;
      end
      if (k > 1) begin
        repeat (k - 1)
          @(posedge clk_axi);
        #(period / 4);
        post_write(LLR_SCALE, 32'(scale));
        post_read(PROT_A);
      end
    join

    // Taken before the readies closed, the transfers are over by the release.
    if (k < 4 && (write_results.size() != 1 || read_results.size() != 1))
      fail($sformatf("the write and the read taken at edge %0d of a %s reset were not answered by its release", k,
                     name));
    if (k == 4)
      wait_axi_idle();
    write_result = write_results.pop_front();
    read_result = read_results.pop_front();
    taken_edge = k < 4 ? fall_edge + 2 * (k - 1) : open_edge + 2;
    dropped = axi && k == 3;
    if (write_result.address_edge != taken_edge || write_result.data_edge != taken_edge ||
        read_result.address_edge != taken_edge)
      fail($sformatf("%s reset, case %0d: the write was taken at cycles %0d (AW) and %0d (W), the read at %0d, expected %0d",
                     name, k, write_result.address_edge, write_result.data_edge, read_result.address_edge,
                     taken_edge));
    if (write_result.dropped != dropped || read_result.dropped != dropped)
      fail($sformatf("%s reset, case %0d: the write was %s and the read %s", name, k,
                     write_result.dropped ? "dropped" : "answered", read_result.dropped ? "dropped" : "answered"));

    // A counter read sampled before the core registers are cleared returns
    // the count from before the reset.
    count_expected = core && k == 4 ? 0 : count_before;
    if (!dropped && read_result.data !== count_expected)
      fail($sformatf("%s reset, case %0d: PROT_A read %0d, expected %0d", name, k, read_result.data,
                     count_expected));
    if (core && k < 4 && count_before == 0)
      fail("no protocol errors were counted before the core reset, so the read shows nothing");

    if (k < 4)
      first_access(LLR_SCALE, PROT_B, 32'h0, name);
    expect_register(LLR_SCALE, axi && k < 4 ? 32'h10 : 32'(scale), "LLR_SCALE after the write met a reset");
  endtask

  task automatic run_core_reset();
    clean_traffic();
    idle_mode = 1;
    write_register(LLR_SCALE, 32'h18);
    perturb_left = '{3, 3};
    for (int k = 1; k <= 4; k++) begin
      error_permille = 40;
      wait_cycles(k == 1 ? 1500 : 400);
      error_permille = 0;
      expect_known_counters();
      reset_meets_transfers(1'b1, 1'b0, k, 8'(8'h20 + k));
    end

    // a core reset at random times, with corrections on both sides of it
    perturb_left = '{4, 2};
    error_permille = 20;
    wait_cycles(1500);
    error_permille = 0;
    wait_axi_idle();
    core_reset(5);
    first_access(PROT_A, LLR_SCALE, 32'h09, "core");
    expect_known_counters();
    perturb_left = '{2, 2};
    wait_cycles(1200);
    drain();
    expect_known_counters();
    $display("tcd_tb: %0d writes and %0d reads taken at the pins, %0d first accesses after a reset", writes_taken,
             reads_taken, first_accesses);
  endtask

  task automatic run_axi_reset();
    clean_traffic();
    idle_mode = 1;
    error_permille = 10;
    write_register(LLR_SCALE, 32'h28);
    wait_cycles(1000);
    error_permille = 0;
    expect_known_counters();

    // transfers meeting an AXI reset, then both resets together
    for (int k = 1; k <= 4; k++) begin
      reset_meets_transfers(1'b0, 1'b1, k, 8'(8'h30 + k));
      wait_cycles(200);
    end
    for (int k = 1; k <= 4; k++) begin
      error_permille = 40;
      wait_cycles(400);
      error_permille = 0;
      expect_known_counters();
      reset_meets_transfers(1'b1, 1'b1, k, 8'(8'h40 + k));
    end

    // both resets released apart, so that the later sequence opens the port
    for (int later = 0; later < 2; later++) begin
      wait_cycles(300);
      fork
        reset_pulse(1'b1, 1'b0, later ? 4 : 7, random_lead(), random_lead());
        reset_pulse(1'b0, 1'b1, later ? 7 : 4, random_lead(), random_lead());
      join
      first_access(CTRL, LLR_SCALE, 32'h07, "core and AXI");
    end
    expect_known_counters();
    wait_cycles(400);

    // responses pending when the reset asserts
    post_write(LLR_SCALE, 32'h33, 4'hF, 0, 0, 50);
    post_read(CTRL, 0, 50);
    while (!(dut_bvalid === 1'b1 && dut_rvalid === 1'b1))
      next_cycle();
    wait_cycles(3);
    rst_axi_n = 1'b0;
    wait_cycles(11);
    if (write_active || read_active || dut_bvalid !== 1'b0 || dut_rvalid !== 1'b0)
      fail("a pending response survived the AXI reset");
    next_odd_cycle();
    rst_axi_n = 1'b1;
    first_access(CTRL, LLR_SCALE, 32'h07, "AXI");
    if (first_read !== 32'h3)
      fail("CTRL did not return to its reset value");
    wait_cycles(600);

    // address held, data not yet presented
    post_write(LLR_SCALE, 32'h44, 4'hF, 0, 20);
    while (!(write_active && aw_done))
      next_cycle();
    next_cycle();
    rst_axi_n = 1'b0;
    wait_cycles(11);
    if (write_active)
      fail("the held write address survived the AXI reset");
    next_axi_cycle();
    rst_axi_n = 1'b1;
    wait_cycles(4);
    expect_register(LLR_SCALE, 32'h10, "LLR_SCALE after a dropped write");
    wait_cycles(600);
    drain();
    expect_known_counters();
    $display("tcd_tb: %0d writes and %0d reads taken at the pins, %0d and %0d of them dropped by an AXI reset, %0d first accesses after a reset",
             writes_taken, reads_taken, writes_dropped, reads_dropped, first_accesses);
  endtask

  task automatic run_enables();
    bit [1:0] enables [8] = '{2'b01, 2'b11, 2'b10, 2'b00, 2'b11, 2'b10, 2'b01, 2'b11};
    bit [7:0] scales [8] = '{8'h00, 8'h20, 8'h01, 8'hFF, 8'h10, 8'h0F, 8'h80, 8'h11};
    clean_traffic();
    idle_mode = 1;
    wait_cycles(400);
    for (int k = 0; k < 8; k++) begin
      // land the writes at every offset around a block boundary
      int offset;
      while (((core_cycle >> 1) % BLOCK) != BLOCK - 3)
        next_cycle();
      for (offset = 0; offset < 2 * k; offset++)
        next_cycle();
      post_write(CTRL, {30'($urandom), enables[k]});
      wait_cycles(100 + 7 * k);
      post_write(LLR_SCALE, {24'($urandom), scales[k]}, 4'h1);
      wait_cycles(200 + 13 * k);
      post_read(CTRL);
      post_read(LLR_SCALE);
      wait_cycles(200);
    end
    write_register(CTRL, 32'h3);
    wait_cycles(400);
    drain();
    expect_known_counters();
  endtask

  task automatic run_errors();
    int errors_before [2];
    clean_traffic();
    error_permille = 60;
    wait_cycles(1500);

    // protocol errors that name a disabled port still count
    write_register(CTRL, 32'h1);
    wait_cycles(800);
    error_permille = 0;
    expect_known_counters();

    // a source that idles for one cycle loses the phase until it idles again
    write_register(CTRL, 32'h3);
    wait_cycles(200);
    errors_before = prot_presented;
    naive_port = dut_sym_phase;
    naive_source = 1'b1;
    wait_cycles(30);
    skip_cycle = 1'b1;
    wait_cycles(61);
    skip_cycle = 1'b1;
    wait_cycles(2);
    naive_source = 1'b0;
    if (prot_presented[0] - errors_before[0] != 30 || prot_presented[1] - errors_before[1] != 30)
      fail($sformatf("the shifted source made %0d and %0d protocol errors, expected 30 each",
                     prot_presented[0] - errors_before[0], prot_presented[1] - errors_before[1]));
    wait_cycles(400);
    expect_known_counters();

    // corrections in consecutive core cycles of both ports
    perturb_left = '{4 * BURST, 4 * BURST};
    wait_cycles(1200);
    expect_known_counters();
    drain();
    expect_counters(corrections_sent[0], corrections_sent[1], prot_presented[0], prot_presented[1]);
    if (corrections_sent[0] < 4 * BURST || corrections_sent[1] < 4 * BURST)
      fail("the bursts of corrections were not sent");
  endtask

  task automatic clears_against_increments();
    // counter clears against increments, on continuous protocol errors
    naive_port = !dut_sym_phase;
    naive_source = 1'b1;
    for (int k = 0; k < 24; k++) begin
      post_write(k % 2 ? PROT_B : PROT_A, 32'($urandom), 4'($urandom), $urandom_range(2), $urandom_range(2));
      post_read(PROT_A, $urandom_range(3));
      post_read(PROT_B, $urandom_range(3));
      wait_axi_idle();
      wait_cycles($urandom_range(7));
    end
    naive_source = 1'b0;
    expect_known_counters();

    // the same on corrections, whose edges have the other parity
    // Back-to-back clears of one counter leave no gap that a burst of three
    // increments could fall into.
    for (int p = 0; p < 2; p++) begin
      int target;
      target = corrections_out[p] + 6 * BURST;
      perturb_left[p] = 6 * BURST;
      wait_cycles(LATENCY - 10);
      for (int k = 0; corrections_out[p] < target; k++) begin
        post_write(p ? CORR_B : CORR_A, 32'($urandom), 4'($urandom));
        if (k % 16 == 0) begin
          post_read(CORR_A, $urandom_range(3), $urandom_range(2));
          post_read(CORR_B, $urandom_range(3));
        end
        wait_axi_idle();
      end
    end
    wait_cycles(100);
    expect_known_counters();
  endtask

  task automatic run_axi();
    logic [31:0] data;
    clean_traffic();
    idle_mode = 2;
    idle_permille = 40;
    wait_cycles(300);

    // back-to-back transfers
    post_write(LLR_SCALE, 32'h21);
    post_write(CTRL, 32'h3);
    post_write(LLR_SCALE, 32'h35);
    post_read(LLR_SCALE);
    post_read(CTRL);
    post_read(INFO);
    post_read(LLR_SCALE);
    wait_axi_idle();

    // address and data apart, in both orders, with slow responses
    for (int k = 1; k <= 4; k++) begin
      post_write(LLR_SCALE, 32'(k * 16 + 3), 4'hF, k, 0, k - 1);
      post_read(LLR_SCALE, k - 1, 4 - k);
      wait_axi_idle();
      post_write(LLR_SCALE, 32'(k * 16 + 5), 4'hF, 0, k, 4 - k);
      post_read(LLR_SCALE, 0, k);
      wait_axi_idle();
    end

    // byte strobes
    write_register(LLR_SCALE, 32'h55);
    write_register(CTRL, 32'h0, 4'hE);
    write_register(LLR_SCALE, 32'h0, 4'h0);
    expect_register(CTRL, 32'h3, "CTRL after a write without byte 0");
    write_register(LLR_SCALE, 32'hFFFF_FF00, 4'hE);
    expect_register(LLR_SCALE, 32'h55, "LLR_SCALE after a write without byte 0");
    write_register(LLR_SCALE, 32'hFFFF_FF7A, 4'h1);
    expect_register(LLR_SCALE, 32'h7A, "LLR_SCALE after a write of byte 0");
    write_register(CTRL, 32'hFFFF_FFFE, 4'h1);
    expect_register(CTRL, 32'h6, "CTRL after a write of byte 0");
    write_register(CTRL, 32'h3);

    // unmapped and unaligned addresses, and the read-only INFO
    for (int address = 28; address < 256; address += 36) begin
      write_register(8'(address), 32'hFFFF_FFFF);
      expect_register(8'(address), 32'h0, "an unmapped address");
    end
    write_register(INFO, 32'h0);
    write_register(8'h05, 32'h3C);
    expect_register(8'h07, 32'h3C, "LLR_SCALE at an unaligned address");
    read_register(8'h1B, data);
    if (data[24:16] != 9'(LATENCY))
      fail("INFO changed after a write");
    expect_register(CTRL, 32'h3, "CTRL after writes elsewhere");

    // a read and a write of one register at the same edge
    for (int k = 0; k < 6; k++) begin
      next_axi_cycle();
      post_write(LLR_SCALE, 32'(8'h40 + k), 4'hF, k % 3, (k + 1) % 3);
      post_read(LLR_SCALE, k % 4);
      wait_axi_idle();
    end
    if (reads_at_write_edge == 0)
      fail("no read sampled a register at the edge at which it was written");

    // Cycle 0 begins between clk_axi edges, where the clears act, so only
    // CORR_A and PROT_B count at edges that a clear can meet. The clears run
    // on both sides of a core reset.
    clears_against_increments();
    wait_axi_idle();
    core_reset(4);
    clears_against_increments();
    for (int i = 0; i < 4; i++) begin
      if (clear_alone[i] == 0 || (clear_collisions[i] == 0 && (i == 0 || i == 3)))
        fail($sformatf("clears of counter %0d met an increment %0d times and stood alone %0d times", i,
                       clear_collisions[i], clear_alone[i]));
      $display("tcd_tb: clears of counter %0d met an increment %0d times and stood alone %0d times", i,
               clear_collisions[i], clear_alone[i]);
    end
    drain();
    expect_known_counters();
  endtask

  task automatic run_saturation();
    clean_traffic();
    write_register(LLR_SCALE, 32'hFF);
    wait_cycles(1200);
    if (llr_clamped[0] == 0 || llr_clamped[1] == 0)
      fail("no LLR reached +31 and -31 at the largest scale");

    // points half a level from every level, and samples from anywhere
    far_permille = 150;
    random_permille = 100;
    write_register(LLR_SCALE, 32'h80);
    wait_cycles(1500);

    // outer levels pushed across the 10-bit wrap
    far_permille = 0;
    random_permille = 0;
    wrap_permille = 300;
    noise_sigma = 6;
    write_register(LLR_SCALE, 32'h00);
    wait_cycles(700);
    write_register(LLR_SCALE, 32'h11);
    wait_cycles(700);
    if (far_symbols == 0 || wrapped_samples == 0 || random_symbols == 0)
      fail("the saturating inputs were not sent");

    // paths apart for the whole window on port B, at scale 1
    clean_traffic();
    write_register(LLR_SCALE, 32'h10);
    pair_wait[1] = 60;
    pairs_left[1] = 8;
    while (pairs_left[1] > 0)
      wait_cycles(100);
    wait_cycles(200);
    drain();
    if (llr_zero == 0)
      fail("no LLR was 0 at scale 0");
    $display("tcd_tb: %0d far symbols, %0d random symbols, %0d wrapped samples", far_symbols, random_symbols,
             wrapped_samples);
    expect_known_counters();
  endtask

  // random traffic, settings and accesses for the length of one segment
  task automatic random_accesses(input int cycles);
    logic [7:0] addresses [8] = '{CTRL, LLR_SCALE, CORR_A, CORR_B, PROT_A, PROT_B, INFO, 8'h1C};
    int stop;
    stop = cycle + cycles;
    while (cycle < stop) begin
      int choice;
      choice = $urandom_range(9);
      if (choice < 3)
        post_read(addresses[$urandom_range(7)], $urandom_range(2), $urandom_range(2));
      else if (choice < 5)
        post_write(LLR_SCALE, $urandom, 4'($urandom), $urandom_range(2), $urandom_range(2), $urandom_range(2));
      else if (choice < 6)
        post_write(CTRL, $urandom_range(7) == 0 ? 32'($urandom) : 32'h3, 4'($urandom | 1));
      else if (choice < 7)
        post_write(addresses[$urandom_range(5, 2)], $urandom, 4'($urandom));
      wait_axi_idle();
      wait_cycles($urandom_range(120, 10));
    end
  endtask

  task automatic run_random();
    int noise [6] = '{0, 0, 3, 8, 13, 24};
    int events [4] = '{0, 0, 0, 0};
    for (int segment = 0; segment < 8; segment++) begin
      int cycles;
      int event_choice;
      clean_traffic();
      idle_mode = $urandom_range(2);
      idle_permille = $urandom_range(80);
      noise_sigma = noise[$urandom_range(5)];
      error_permille = $urandom_range(3) == 0 ? $urandom_range(40) : 0;
      far_permille = $urandom_range(5) == 0 ? 30 : 0;
      random_permille = $urandom_range(5) == 0 ? 20 : 0;
      wrap_permille = $urandom_range(5) == 0 ? 100 : 0;
      if ($urandom_range(2) == 0) begin
        perturb_left[0] = $urandom_range(4 * BURST);
        perturb_left[1] = $urandom_range(4 * BURST);
      end
      cycles = $urandom_range(900, 500);
      event_choice = $urandom_range(7);
      fork
        random_accesses(cycles);
        begin
          wait_cycles($urandom_range(cycles - 50));
          case (event_choice)
            0: core_reset($urandom_range(8, 4));
            1: reset_pulse(1'b0, 1'b1, $urandom_range(8, 4), random_lead(), random_lead());
            2: begin
              naive_port = !dut_sym_phase;
              naive_source = 1'b1;
              wait_cycles($urandom_range(40, 2));
              naive_source = 1'b0;
            end
            3: fork
              core_reset($urandom_range(8, 4));
              reset_pulse(1'b0, 1'b1, $urandom_range(8, 4), random_lead(), random_lead());
            join
            default: ;
          endcase
          if (event_choice <= 3)
            events[event_choice]++;
        end
      join
    end
    drain();
    expect_known_counters();
    $display("tcd_tb: %0d core resets, %0d AXI resets, %0d of both and %0d runs of a shifted source", events[0],
             events[1], events[3], events[2]);
  endtask

  // LLR SIGN

  function automatic logic [31:0] ctrl_word(input bit negated, input bit [1:0] enables);
    return {29'($urandom), negated, enables};
  endfunction

  // LLR_NEG set and cleared while both ports send, then writes without byte
  // 0, read-back beside the enables, and clamped and zero LLRs with the bit
  // set. The run takes the place of a random seed, so it ends with the random
  // segments.
  task automatic run_llr_neg();
    int reads_before;
    clean_traffic();
    wait_cycles(LATENCY + 100);
    expect_register(CTRL, 32'h3, "CTRL after reset");

    // set and clear, with the channels apart and slow responses
    for (int k = 0; k < 8; k++) begin
      bit negated;
      negated = k % 2 == 0;
      write_register(CTRL, ctrl_word(negated, 2'b11), k < 4 ? 4'hF : 4'($urandom) | 4'h1, k % 3, (k / 2) % 3,
                     k % 4);
      expect_sign_from(write_edge, negated, "a write of LLR_NEG");
      expect_register(CTRL, {29'd0, negated, 2'b11}, "CTRL after a write of LLR_NEG");
      wait_cycles($urandom_range(80, 20));
    end

    // without byte 0 the bit stays, set or clear
    for (int k = 0; k < 4; k++) begin
      bit negated;
      int changes;
      negated = k < 2;
      write_register(CTRL, ctrl_word(negated, 2'b11));
      wait_cycles(20);
      changes = negated_shown;
      write_register(CTRL, ctrl_word(!negated, 2'($urandom)), 4'($urandom) & 4'hE, k % 2, (k + 1) % 2);
      wait_cycles(40);
      expect_register(CTRL, {29'd0, negated, 2'b11}, "CTRL after a write without byte 0");
      if (negated && negated_shown == changes)
        fail($sformatf("cycle %0d: no symbol was shown negated after a write without byte 0", cycle));
      if (!negated && negated_shown != changes)
        fail($sformatf("cycle %0d: a symbol was shown negated after a write without byte 0", cycle));
    end

    // a read and a write of CTRL at one edge return the old value
    reads_before = reads_at_write_edge;
    for (int k = 0; k < 4; k++) begin
      next_axi_cycle();
      post_write(CTRL, ctrl_word(k % 2 == 0, 2'b11), 4'hF, k % 2, (k + 1) % 2);
      post_read(CTRL, 1);
      wait_axi_idle();
    end
    if (reads_at_write_edge - reads_before != 4)
      fail($sformatf("only %0d of 4 reads of CTRL met its write at one edge", reads_at_write_edge - reads_before));

    // read-back beside the enables, with empty slots while the bit is set
    for (int k = 0; k < 8; k++) begin
      bit [2:0] value;
      value = 3'(k ^ 3);
      write_register(CTRL, {29'($urandom), value});
      expect_register(CTRL, {29'd0, value}, "CTRL read back");
      wait_cycles(150);
    end
    write_register(CTRL, 32'h7);
    idle_mode = 1;
    wait_cycles(LATENCY + 200);

    // clamped and zero LLRs, negated
    idle_mode = 0;
    llr_clamped = '{0, 0};
    llr_zero = 0;
    write_register(LLR_SCALE, 32'hFF);
    wait_cycles(LATENCY + 300);
    if (llr_clamped[0] == 0 || llr_clamped[1] == 0)
      fail("no LLR reached +31 and -31 with LLR_NEG set");
    write_register(LLR_SCALE, 32'h00);
    wait_cycles(LATENCY + 300);
    if (llr_zero == 0)
      fail("no LLR was 0 at scale 0 with LLR_NEG set");
    write_register(LLR_SCALE, 32'h10);
    wait_cycles(LATENCY + 100);
    if (negated_shown == 0)
      fail("no negated symbol was shown");
    drain();
    expect_known_counters();
    $display("tcd_tb: %0d clean symbols shown negated", negated_shown);
    run_random();
  endtask

  // Each reset alone while both ports send and LLR_NEG is set: a core reset
  // keeps the bit, an AXI reset clears it, and an access follows in the
  // first cycle after each reset. Like the run above, it ends with the
  // random segments.
  task automatic run_llr_neg_resets();
    int negated_before;
    clean_traffic();
    wait_cycles(LATENCY + 100);
    write_register(CTRL, ctrl_word(1'b1, 2'b11));
    expect_sign_from(write_edge, 1'b1, "a write of LLR_NEG");
    wait_cycles(200);

    // core reset alone
    wait_axi_idle();
    core_reset($urandom_range(8, 4));
    first_access(CTRL, LLR_SCALE, 32'h10, "core");
    if (first_read !== 32'h7)
      fail($sformatf("CTRL reads %h in the first access after a core reset, LLR_NEG must stay set", first_read));
    negated_before = negated_shown;
    wait_cycles(LATENCY + 200);
    if (negated_shown - negated_before < 150)
      fail($sformatf("only %0d negated symbols were shown after the core reset", negated_shown - negated_before));

    // AXI reset alone, and the bit set again by the first access
    wait_axi_idle();
    sign_reset_edge = -1;
    reset_pulse(1'b0, 1'b1, $urandom_range(8, 4), random_lead(), random_lead());
    first_access(CTRL, CTRL, ctrl_word(1'b1, 2'b11), "AXI");
    if (first_read !== 32'h3)
      fail($sformatf("CTRL reads %h in the first access after an AXI reset, LLR_NEG must be clear", first_read));
    expect_sign_from(sign_reset_edge, 1'b0, "an AXI reset");
    expect_sign_from(write_edge, 1'b1, "a write of LLR_NEG in the first access after an AXI reset");
    expect_register(CTRL, 32'h7, "CTRL after the first access");
    wait_cycles(200);
    drain();
    expect_known_counters();
    run_random();
  endtask

  // MAIN SEQUENCE

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.176;
    void'($urandom(seed * 16));
    for (int h = 0; h < HISTORY; h++) begin
      history_ctrl[h] = 3'b011;
      history_scale[h] = 8'h10;
      for (int i = 0; i < 4; i++) begin
        history_counter[i][h] = 0;
        history_known[i][h] = 1'b0;
      end
    end
    write_now = '{default: '0};
    read_now = '{default: '0};

    fork
      clock_process();
      source_process();
      master_process();
      far_view_process();
      output_hold_process();
      watchdog_process();
    join_none

    start_up();
    case (test_name)
      "workload":    run_workload();
      "idle":        run_idle();
      "idle_noise":  run_idle_noise();
      "core_reset":  run_core_reset();
      "axi_reset":   run_axi_reset();
      "enables":     run_enables();
      "errors":      run_errors();
      "axi":         run_axi();
      "saturation":  run_saturation();
      "random":      run_random();
      "llr_neg":     run_llr_neg();
      "llr_neg_resets": run_llr_neg_resets();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    $display("tcd_tb: %0d and %0d symbols decoded, %0d checked against what was sent, latency %0d to %0d cycles",
             symbols_out[0], symbols_out[1], clean_checked, latency_min, latency_max);
    run_completed = 1'b1;
    $finish;
  end

endmodule
