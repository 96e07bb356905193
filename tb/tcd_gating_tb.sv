`timescale 1ns/1ps

module tcd_gating_tb;

  import tcd_reference::*;

  localparam int LATENCY = 276;
  localparam int BLOCK = 44;
  localparam int BLOCK_CYCLES = 88;     // one block of both ports
  localparam int CLOSE_FIRST = 270;     // cycles from the disable to the port's last edge, at least
  localparam int CLOSE_LAST = 362;      // and at most
  localparam int LONG_IDLE = CLOSE_LAST + 400;
  localparam int MIN_RESUMED = 2 * BLOCK - 8;  // two blocks with the line's empty slots

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] PROT_A = 8'h10;
  localparam logic [7:0] PROT_B = 8'h14;
  localparam logic [7:0] INFO = 8'h18;

  // source modes in a port's slots
  localparam int HELD = 0;              // sym_valid low, the other inputs unchanged
  localparam int TOGGLE = 1;            // sym_valid low, sym_port and sym_data random
  localparam int SEND = 2;              // a symbol in each slot of the port's columns

  // where a CTRL write lands, against the first slot of a block of the port
  localparam int AT_FIRST = 0;          // the last cycle that still applies to the block
  localparam int AFTER_FIRST = 1;       // the first cycle that applies only to the next block
  localparam int AT_MIDDLE = 2;         // column 20
  localparam int AT_LAST = 3;           // column 43

  // CLOCKS AND INPUTS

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
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic        s_axi_arvalid = 1'b0;
  logic [7:0]  s_axi_araddr = '0;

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
    .s_axi_awprot  (3'b000),
    .s_axi_awready (dut_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wready  (dut_wready),
    .s_axi_bvalid  (dut_bvalid),
    .s_axi_bresp   (dut_bresp),
    .s_axi_bready  (1'b1),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_arready (dut_arready),
    .s_axi_rvalid  (dut_rvalid),
    .s_axi_rdata   (dut_rdata),
    .s_axi_rresp   (dut_rresp),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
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
    .s_axi_awprot  (3'b000),
    .s_axi_awready (model_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wready  (model_wready),
    .s_axi_bvalid  (model_bvalid),
    .s_axi_bresp   (model_bresp),
    .s_axi_bready  (1'b1),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_arready (model_arready),
    .s_axi_rvalid  (model_rvalid),
    .s_axi_rdata   (model_rdata),
    .s_axi_rresp   (model_rresp),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (model_scan_out),
    .rel_window    (rel_window)
  );

  // RUN STATE

  string       test_name = "edges";
  int          seed = 1;
  int          watchdog_cycles = 60000;
  int          cycle = 0;               // rising edges of clk_core so far
  string       case_name = "start-up";
  int          cases_run = 0;
  bit          checking = 1'b0;
  bit          rdata_low_masked = 1'b1; // until the model has REL_WINDOW
  bit          run_completed = 1'b0;
  int          failures = 0;
  string       first_failure = "";

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    if (failures == 0)
      first_failure = message;
    failures++;
    $finish;
  endtask

  // BENCH FAIL goes out before the $error, since the simulator may stop at
  // the first error.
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

  // CLOCKS AND TIMING

  // In each core cycle the sequences act at a quarter period, the source at
  // 5/16 and the monitor at the falling edge.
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

  task automatic watchdog_process();
    repeat (watchdog_cycles)
      @(posedge clk_core);
    fail($sformatf("watchdog: test %s did not finish in %0d cycles (case %s)", test_name, watchdog_cycles,
                   case_name));
  endtask

  // RESET VIEW

  // The interface's reset table, counted in clk_axi edges at which an input
  // was sampled at its present level. The core leaves reset one clk_core
  // cycle after the third edge of a release and enters it one cycle after
  // the fourth edge of an assertion. The AXI registers take their reset
  // values from the fifth edge of an assertion.
  int          core_edges = 0;
  bit          core_level = 1'b0;
  int          axi_edges = 0;
  bit          axi_level = 1'b0;
  bit          core_request = 1'b1;
  bit          core_in_reset = 1'b1;
  bit [1:0]    shadow_ctrl = 2'b11;     // CTRL as it stands in the current cycle
  bit          shadow_sign = 1'b0;      // and its LLR_NEG

  always @(posedge clk_axi) begin
    bit sample;
    sample = rst_core_n === 1'b1;
    core_edges = sample == core_level ? core_edges + 1 : 1;
    core_level = sample;
    if (sample && core_edges >= 3)
      core_request <= 1'b0;
    else if (!sample && core_edges >= 4)
      core_request <= 1'b1;

    sample = rst_axi_n === 1'b1;
    axi_edges = sample == axi_level ? axi_edges + 1 : 1;
    axi_level = sample;
    if (!sample && axi_edges >= 5) begin
      shadow_ctrl = 2'b11;
      shadow_sign = 1'b0;
    end
  end

  always @(negedge clk_axi)
    core_in_reset <= core_request;

  // SYMBOL SOURCE

  int          source_mode [2] = '{TOGGLE, TOGGLE};
  int          change_cycle [2][$];     // mode changes planned at core cycles
  int          change_mode [2][$];
  bit          line_idle [2] = '{1'b1, 1'b1};   // one slot in seventeen empty
  int          wrong_permille [2] = '{0, 0};   // symbol naming the other port
  int          noise_sigma = 8;                // LSB
  int          source_slot [2] = '{0, 0};
  bit [4:0]    encoder_state [2] = '{5'd0, 5'd0};

  // core cycle of the cycle that has just begun, -1 in reset
  int          core_cycle = -1;
  bit          core_active_before = 1'b0;

  function automatic int current_core_cycle();
    if (core_in_reset)
      return -1;
    return core_active_before ? core_cycle + 1 : 0;
  endfunction

  function automatic int column_of(input int core_cycle_value);
    return (core_cycle_value >> 1) % BLOCK;
  endfunction

  // sum of twelve uniforms
  function automatic int gaussian(input int sigma);
    int sum;
    sum = 0;
    for (int k = 0; k < 12; k++)
      sum += int'($urandom_range(4095));
    return ((sum - 24570) * sigma) / 4096;
  endfunction

  task automatic toggle_inputs();
    sym_valid = 1'b0;
    sym_port = 1'($urandom);
    sym_data = {8'($urandom), 32'($urandom)};
  endtask

  task automatic present_symbol(input bit port, input bit named);
    coded_t    coded [];
    uncoded_t  uncoded [];
    bit [4:0]  states [];
    levels_t   levels [];
    coded = new[1];
    uncoded = new[1];
    coded[0] = 2'($urandom);
    uncoded[0] = 13'($urandom);
    encode(encoder_state[named], coded, uncoded, states, levels);
    for (int i = 0; i < 4; i++) begin
      int sample;
      int noise;
      noise = gaussian(noise_sigma);
      if (noise > 40)
        noise = 40;
      if (noise < -40)
        noise = -40;
      sample = 64 * int'(levels[0][4*i +: 4]) - 480 + noise;
      sym_data[10*i +: 10] = 10'(sample);
    end
    if (named == port)
      encoder_state[port] = states[1];
    sym_valid = 1'b1;
    sym_port = named;
  endtask

  task automatic drive_source();
    int  now;
    bit  port;
    now = current_core_cycle();
    if (now < 0) begin
      toggle_inputs();
      return;
    end
    port = now[0];
    while (change_cycle[port].size() > 0 && change_cycle[port][0] <= now) begin
      source_mode[port] = change_mode[port].pop_front();
      void'(change_cycle[port].pop_front());
    end
    source_slot[port]++;
    if (wrong_permille[port] > 0 && $urandom_range(999) < wrong_permille[port])
      present_symbol(port, !port);
    else if (source_mode[port] == HELD)
      sym_valid = 1'b0;
    else if (source_mode[port] == TOGGLE || (line_idle[port] && (source_slot[port] + 8 * int'(port)) % 17 == 0))
      toggle_inputs();
    else
      present_symbol(port, port);
  endtask

  task automatic set_mode(input int port, input int mode);
    change_cycle[port].delete();
    change_mode[port].delete();
    source_mode[port] = mode;
  endtask

  task automatic plan_mode(input int port, input int at_cycle, input int mode);
    change_cycle[port].push_back(at_cycle);
    change_mode[port].push_back(mode);
  endtask

  task automatic source_process();
    void'($urandom(seed * 16 + 1));
    forever begin
      @(posedge clk_core);
      #(period * 5 / 16);
      drive_source();
    end
  endtask

  // MONITOR

  int          pending [2][$];          // bench cycle of each valid slot still inside
  bit [1:0]    applied = 2'b11;         // enable that applies to each port's current block
  int          symbols_in [2] = '{0, 0};
  int          symbols_out [2] = '{0, 0};
  int          symbols_lost [2] = '{0, 0};   // inside the block at a core reset
  int          last_valid [2] = '{-1, -1};     // core cycle of the last valid slot
  int          counted_from [2] = '{0, 0};     // bench cycle of the first of two blocks counted
  int          counted [2] = '{0, 0};
  bit          bvalid_before = 1'b0;
  bit          rvalid_before = 1'b0;
  int          landed_cycle = -1;       // core cycle in which the last write landed
  bit [1:0]    write_value = 2'b00;
  bit          write_sign = 1'b0;
  int          forced_sign = -1;        // LLR_NEG of the writes, random while negative
  int          negated_out = 0;         // valid symbols shown with LLR_NEG set
  logic [31:0] read_data = '0;
  int          read_count = 0;

  function automatic string port_name(input int port);
    return port == 0 ? "A" : "B";
  endfunction

  task automatic compare(input string name, input logic [31:0] dut_value, input logic [31:0] model_value);
    if (dut_value !== model_value)
      fail($sformatf("cycle %0d (core cycle %0d), case %s: %s is %h, the model gives %h", cycle, core_cycle,
                     case_name, name, dut_value, model_value));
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
    if (rdata_low_masked)
      compare("s_axi_rdata[31:8]", dut_rdata[31:8], model_rdata[31:8]);
    else
      compare("s_axi_rdata", dut_rdata, model_rdata);
  endtask

  // Every valid slot leaves exactly LATENCY cycles later, and nothing else.
  task automatic score_outputs(input bit core_active);
    for (int p = 0; p < 2; p++)
      if (core_active && pending[p].size() > 0 && pending[p][0] + LATENCY < cycle)
        fail($sformatf("cycle %0d, case %s: the port %s symbol of cycle %0d did not come out", cycle, case_name,
                       port_name(p), pending[p][0]));
    if (dut_sb_valid === 1'b1) begin
      int port;
      port = dut_sb_port === 1'b1;
      negated_out += shadow_sign;
      if (pending[port].size() == 0 || pending[port][0] + LATENCY != cycle)
        fail($sformatf("cycle %0d, case %s: a port %s symbol left that no valid slot of cycle %0d sent", cycle,
                       case_name, port_name(port), cycle - LATENCY));
      else begin
        if (pending[port][0] >= counted_from[port] && pending[port][0] < counted_from[port] + 2 * BLOCK_CYCLES)
          counted[port]++;
        void'(pending[port].pop_front());
        symbols_out[port]++;
      end
    end
  endtask

  task automatic take_slot();
    int port;
    port = core_cycle & 1;
    if (column_of(core_cycle) == 0)
      applied[port] = shadow_ctrl[port];
    if (sym_valid === 1'b1 && sym_port === port[0] && applied[port]) begin
      pending[port].push_back(cycle);
      symbols_in[port]++;
      last_valid[port] = core_cycle;
    end
  endtask

  task automatic monitor();
    bit core_active;
    core_active = !core_in_reset;
    if (core_active)
      core_cycle = core_active_before ? core_cycle + 1 : 0;
    else
      core_cycle = -1;
    if (core_active && !core_active_before)
      for (int p = 0; p < 2; p++) begin
        symbols_lost[p] += pending[p].size();
        pending[p].delete();
        last_valid[p] = -1;
      end

    // a write lands at the clk_axi edge at which bvalid rises
    if (dut_bvalid === 1'b1 && !bvalid_before) begin
      landed_cycle = core_cycle;
      shadow_ctrl = write_value;
      shadow_sign = write_sign;
    end
    bvalid_before = dut_bvalid === 1'b1;
    if (dut_rvalid === 1'b1 && !rvalid_before) begin
      read_data = dut_rdata;
      read_count++;
    end
    rvalid_before = dut_rvalid === 1'b1;

    if (checking) begin
      compare_outputs();
      if (core_active && dut_sym_phase !== core_cycle[0])
        fail($sformatf("cycle %0d, case %s: sym_phase is %b in core cycle %0d", cycle, case_name, dut_sym_phase,
                       core_cycle));
      score_outputs(core_active);
    end
    if (core_active)
      take_slot();
    core_active_before = core_active;
  endtask

  always @(negedge clk_core)
    monitor();

  // REGISTER ACCESS

  task automatic wait_core_cycle(input int target);
    while (current_core_cycle() < target)
      next_cycle();
    if (current_core_cycle() != target)
      fail($sformatf("case %s: core cycle %0d was passed before the bench could act", case_name, target));
  endtask

  // cycle in which CTRL takes the new value, for a write landing at a place
  // of block b of the port
  function automatic int landing(input int port, input int block, input int place);
    int first_slot;
    first_slot = BLOCK_CYCLES * block + port;
    case (place)
      AT_FIRST:    return port == 0 ? first_slot - 1 : first_slot;
      AFTER_FIRST: return port == 0 ? first_slot + 1 : first_slot + 2;
      AT_MIDDLE:   return first_slot + 40 - (port == 0 ? 1 : 0);
      default:     return first_slot + 86 - (port == 0 ? 1 : 0);
    endcase
  endfunction

  // the first block of the port at which a write can still land at the place
  function automatic int next_block(input int port, input int place);
    int block;
    block = current_core_cycle() / BLOCK_CYCLES;
    while (landing(port, block, place) < current_core_cycle() + 6)
      block++;
    return block;
  endfunction

  // CTRL takes the value at the clk_axi edge that begins core cycle
  // new_cycle. Both channels are presented one clk_axi cycle before the
  // handshake edge, and bready is held high.
  task automatic write_ctrl_at(input bit [1:0] value, input int new_cycle);
    if (new_cycle % 2 != 1)
      fail($sformatf("case %s: CTRL can only change at a clk_axi edge, not in core cycle %0d", case_name, new_cycle));
    wait_core_cycle(new_cycle - 4);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = CTRL;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = {30'($urandom), value};
    if (forced_sign >= 0)
      s_axi_wdata[2] = forced_sign[0];
    next_cycle();
    if (dut_awready !== 1'b1 || dut_wready !== 1'b1)
      fail($sformatf("case %s: the slave was not ready for the write of CTRL in core cycle %0d", case_name,
                     new_cycle - 3));
    next_cycle();
    write_value = value;
    write_sign = s_axi_wdata[2];
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 8'($urandom);
    s_axi_wdata = $urandom;
    wait_cycles(3);
    if (landed_cycle != new_cycle)
      fail($sformatf("case %s: the write of CTRL landed in core cycle %0d, not %0d", case_name, landed_cycle,
                     new_cycle));
  endtask

  task automatic write_ctrl_place(input bit [1:0] value, input int port, input int place);
    write_ctrl_at(value, landing(port, next_block(port, place), place));
  endtask

  task automatic write_ctrl(input bit [1:0] value);
    write_ctrl_at(value, (current_core_cycle() + 5) | 1);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int count;
    count = read_count;
    while (clk_axi !== 1'b1)
      next_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    wait_cycles(2);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'($urandom);
    wait_cycles(4);
    if (read_count != count + 1)
      fail($sformatf("case %s: the read of %h was not answered", case_name, address));
    data = read_data;
  endtask

  task automatic expect_ctrl(input bit [1:0] enables);
    logic [31:0] data;
    logic [31:0] expected;
    expected = {29'd0, shadow_sign, enables};
    read_register(CTRL, data);
    if (data !== expected)
      fail($sformatf("case %s: CTRL reads %h, expected %h", case_name, data, expected));
  endtask

  // RESETS

  // The inputs change at the sequences' drive time, away from both clock
  // edges, and stay low for the given number of clk_axi edges.
  task automatic reset_pulse(input bit core, input bit axi, input int edges);
    if (core)
      rst_core_n = 1'b0;
    if (axi)
      rst_axi_n = 1'b0;
    repeat (edges)
      @(posedge clk_axi);
    #(period / 4);
    if (core)
      rst_core_n = 1'b1;
    if (axi)
      rst_axi_n = 1'b1;
    // the readies open after the fourth edge of the release
    wait_cycles(12);
    if (current_core_cycle() < 0)
      fail($sformatf("case %s: the core is still in reset after its release", case_name));
  endtask

  // CASE STEPS

  int          opened_early = 0;        // enables that came before the port went idle
  int          closed_long = 0;         // enables that came long after
  int          both_idle_parity [2] = '{0, 0};

  task automatic begin_case(input string name);
    case_name = name;
    cases_run++;
    $display("tcd_gating_tb: core cycle %0d: %s", current_core_cycle(), name);
  endtask

  function automatic bit [1:0] with_port(input int port, input bit value);
    bit [1:0] enables;
    enables = shadow_ctrl;
    enables[port] = value;
    return enables;
  endfunction

  // the first slot of the port's first block at or after core cycle start
  function automatic int block_after(input int port, input int start);
    int first_slot;
    first_slot = (start / BLOCK_CYCLES) * BLOCK_CYCLES + port;
    if (first_slot < start)
      first_slot += BLOCK_CYCLES;
    return first_slot;
  endfunction

  // First core cycle in which the port reads idle, for a disable that CTRL
  // shows from off_cycle on. The gated groups take their last edge 270
  // cycles after the first disabled block begins, or later while the LIFO
  // still holds a valid symbol of the block before from a column of 38 on.
  function automatic int idle_from(input int port, input int off_cycle);
    int t0;
    int last_edge;
    t0 = block_after(port, off_cycle);
    last_edge = t0 + CLOSE_FIRST;
    if (last_valid[port] >= t0 - BLOCK_CYCLES && last_valid[port] < t0 && column_of(last_valid[port]) >= 38)
      last_edge = t0 + 232 + column_of(last_valid[port]);
    return last_edge + 1;
  endfunction

  // Symbols of two blocks of the port from the first slot start are counted.
  task automatic count_from(input int port, input int start);
    counted_from[port] = cycle + start - current_core_cycle();
    counted[port] = 0;
  endtask

  task automatic expect_counted(input int port, input int start, input int least, input int most = 2 * BLOCK);
    wait_core_cycle(start + LATENCY + 2 * BLOCK_CYCLES + 1);
    if (counted[port] < least || counted[port] > most)
      fail($sformatf("case %s: %0d port %s symbols of the two blocks from core cycle %0d came out, %0d to %0d expected",
                     case_name, counted[port], port_name(port), start, least, most));
  endtask

  // two blocks of symbols from the first block that the enable applies to
  task automatic expect_resumed(input int port, input int on_cycle);
    count_from(port, block_after(port, on_cycle));
    expect_counted(port, block_after(port, on_cycle), MIN_RESUMED);
  endtask

  task automatic expect_both_resumed(input int on_cycle);
    count_from(0, block_after(0, on_cycle));
    count_from(1, block_after(1, on_cycle));
    if (block_after(0, on_cycle) < block_after(1, on_cycle)) begin
      expect_counted(0, block_after(0, on_cycle), MIN_RESUMED);
      expect_counted(1, block_after(1, on_cycle), MIN_RESUMED);
    end else begin
      expect_counted(1, block_after(1, on_cycle), MIN_RESUMED);
      expect_counted(0, block_after(0, on_cycle), MIN_RESUMED);
    end
  endtask

  // The port is turned off by a write landing at off_place and on again by
  // one landing at on_place at least idle cycles later. The last block that
  // it decodes before carries symbols in columns first to last only, and
  // the later ones get the quiet mode of the source. Without the line's
  // empty slots that block is counted exactly.
  task automatic off_and_on(input int port, input int off_place, input int on_place, input int idle,
                            input int first = 0, input int last = BLOCK - 1, input int quiet = SEND);
    int off_block;
    int off_cycle;
    int t0;
    int on_cycle;
    int idle_cycle;
    off_block = next_block(port, off_place);
    off_cycle = landing(port, off_block, off_place);
    t0 = block_after(port, off_cycle);
    while (t0 - BLOCK_CYCLES <= current_core_cycle() + 1) begin
      off_block++;
      off_cycle = landing(port, off_block, off_place);
      t0 = block_after(port, off_cycle);
    end
    if (first > 0) begin
      plan_mode(port, t0 - BLOCK_CYCLES, TOGGLE);
      plan_mode(port, t0 - BLOCK_CYCLES + 2 * first, SEND);
    end
    if (last < BLOCK - 1)
      plan_mode(port, t0 - BLOCK_CYCLES + 2 * (last + 1), TOGGLE);
    plan_mode(port, t0, quiet);
    count_from(port, t0 - BLOCK_CYCLES);
    write_ctrl_at(with_port(port, 1'b0), off_cycle);
    if (!line_idle[port] && (first > 0 || last < BLOCK - 1))
      expect_counted(port, t0 - BLOCK_CYCLES, last - first + 1, last - first + 1);

    on_cycle = landing(port, (off_cycle + idle) / BLOCK_CYCLES, on_place);
    while (on_cycle < off_cycle + idle)
      on_cycle += BLOCK_CYCLES;
    wait_core_cycle(on_cycle - 4);
    idle_cycle = idle_from(port, off_cycle);
    if (on_cycle < idle_cycle)
      opened_early++;
    else if (on_cycle >= idle_cycle + 300)
      closed_long++;
    $display("tcd_gating_tb: port %s off from core cycle %0d, idle from %0d, on from %0d", port_name(port),
             off_cycle, idle_cycle, on_cycle);
    set_mode(port, SEND);
    write_ctrl_at(with_port(port, 1'b1), on_cycle);
    expect_resumed(port, on_cycle);
  endtask

  // An idle port enabled by a write landing at the place and disabled again
  // six cycles later, with the other port busy or idle too. A narrow pulse
  // is cleared in the first cycle after the block's first slot instead, and
  // set as late as the slave allows before it. The block decodes when the
  // enable stands in its first slot.
  task automatic enable_pulse(input int port, input int place, input bit both = 1'b0, input bit narrow = 1'b0);
    int on_cycle;
    int off_cycle;
    write_ctrl(both ? 2'b00 : with_port(port, 1'b0));
    wait_cycles(LONG_IDLE);
    if (narrow) begin
      off_cycle = landing(port, next_block(port, AFTER_FIRST) + 1, AFTER_FIRST);
      on_cycle = off_cycle - 6;
    end else begin
      on_cycle = landing(port, next_block(port, place), place);
      off_cycle = on_cycle + 6;
    end
    count_from(port, block_after(port, on_cycle));
    write_ctrl_at(with_port(port, 1'b1), on_cycle);
    write_ctrl_at(with_port(port, 1'b0), off_cycle);
    if (narrow || place == AT_FIRST)
      expect_counted(port, block_after(port, on_cycle), BLOCK - 3, BLOCK);
    else
      expect_counted(port, block_after(port, on_cycle), 0, 0);
    wait_cycles(LONG_IDLE);
    on_cycle = landing(port, next_block(port, AT_MIDDLE), AT_MIDDLE);
    write_ctrl_at(2'b11, on_cycle);
    if (both)
      expect_both_resumed(on_cycle);
    else
      expect_resumed(port, on_cycle);
  endtask

  // Both ports turned off, the last one a block after the other or both in
  // one write, and turned on again after some idle cycles, one port first
  // or both in one write.
  task automatic both_off_on(input int last_port, input int first_on, input int idle);
    int off_cycle [2];
    int both_idle;
    int on_cycle;
    int cycles;
    if (last_port == 2) begin
      off_cycle[0] = landing(0, next_block(0, AT_MIDDLE), AT_MIDDLE);
      off_cycle[1] = off_cycle[0];
      write_ctrl_at(2'b00, off_cycle[0]);
    end else begin
      off_cycle[1 - last_port] = landing(1 - last_port, next_block(1 - last_port, AT_MIDDLE), AT_MIDDLE);
      write_ctrl_at(with_port(1 - last_port, 1'b0), off_cycle[1 - last_port]);
      off_cycle[last_port] = landing(last_port, next_block(last_port, AT_LAST) + 1, AT_LAST);
      write_ctrl_at(2'b00, off_cycle[last_port]);
    end

    // The idle flags are known once the last enabled blocks have passed.
    wait_core_cycle(block_after(0, off_cycle[last_port == 2 ? 0 : last_port]) + BLOCK_CYCLES);
    both_idle = idle_from(0, off_cycle[0]);
    if (idle_from(1, off_cycle[1]) > both_idle)
      both_idle = idle_from(1, off_cycle[1]);
    on_cycle = both_idle + idle;
    on_cycle += 1 - on_cycle % 2;
    cycles = on_cycle - both_idle + 1;
    both_idle_parity[cycles % 2]++;
    $display("tcd_gating_tb: ports off from core cycles %0d and %0d, both idle from %0d, on from %0d (%0d idle cycles)",
             off_cycle[0], off_cycle[1], both_idle, on_cycle, cycles);

    set_mode(0, SEND);
    set_mode(1, SEND);
    if (first_on == 2) begin
      write_ctrl_at(2'b11, on_cycle);
      expect_both_resumed(on_cycle);
    end else begin
      write_ctrl_at(with_port(first_on, 1'b1), on_cycle);
      expect_resumed(first_on, on_cycle);
      on_cycle = landing(1 - first_on, next_block(1 - first_on, AT_FIRST), AT_FIRST);
      write_ctrl_at(2'b11, on_cycle);
      expect_resumed(1 - first_on, on_cycle);
    end
  endtask

  // A reset pulse at the given column of a port A block, with the source
  // of both ports quiet until the core is out of reset.
  task automatic reset_at(input bit core, input bit axi, input int column);
    wait_core_cycle(block_after(0, current_core_cycle() + 4) + 2 * column);
    reset_pulse(core, axi, 6);
  endtask

  task automatic drain();
    set_mode(0, TOGGLE);
    set_mode(1, TOGGLE);
    wait_cycles(LATENCY + 20);
    for (int p = 0; p < 2; p++)
      if (pending[p].size() != 0)
        fail($sformatf("port %s: %0d symbols did not come out", port_name(p), pending[p].size()));
  endtask

  // START-UP

  // Both resets held low for ten clk_axi edges, the model given REL_WINDOW
  // from INFO.
  task automatic start_up();
    logic [31:0] info;
    repeat (7)
      @(posedge clk_axi);
    #(period / 4);
    checking = 1'b1;
    reset_pulse(1'b1, 1'b1, 3);
    read_register(INFO, info);
    if (info[24:16] != 9'(LATENCY) || info[7:0] < 8 || info[7:0] > 24)
      fail($sformatf("INFO reads %h", info));
    rel_window = int'(info[7:0]);
    read_register(INFO, info);
    rdata_low_masked = 1'b0;
    $display("tcd_gating_tb: test %s, seed %0d, clock period %0.3f ns, REL_WINDOW %0d", test_name, seed, period,
             rel_window);
    set_mode(0, SEND);
    set_mode(1, SEND);
    wait_cycles(3 * BLOCK_CYCLES);
  endtask

  // RUNS

  int          places [4] = '{AT_FIRST, AT_LAST, AT_MIDDLE, AFTER_FIRST};
  string       place_names [4] = '{"the last cycle before column 0", "column 43", "column 20",
                                   "the first cycle after column 0"};

  function automatic int random_place();
    return places[$urandom_range(3)];
  endfunction

  task automatic run_edges();
    for (int port = 0; port < 2; port++)
      for (int k = 0; k < 4; k++) begin
        begin_case($sformatf("port %s off at %s, on at %s", port_name(port), place_names[k],
                             place_names[(k + 1) % 4]));
        off_and_on(port, places[k], places[(k + 1) % 4], LONG_IDLE + 2 * int'($urandom_range(40)));
      end
    for (int port = 0; port < 2; port++)
      for (int k = 0; k < 4; k += 3) begin
        begin_case($sformatf("port %s idle, on at %s and off 6 cycles later", port_name(port), place_names[k]));
        enable_pulse(port, places[k]);
      end
    for (int port = 0; port < 2; port++) begin
      begin_case($sformatf("both ports idle, port %s on at %s and off 6 cycles later", port_name(port),
                           place_names[0]));
      enable_pulse(port, AT_FIRST, 1'b1);
      begin_case($sformatf("both ports idle, port %s on 6 cycles before %s and off then", port_name(port),
                           place_names[3]));
      enable_pulse(port, AFTER_FIRST, 1'b1, 1'b1);
    end
  endtask

  task automatic run_idle_times();
    int idles [8] = '{100, 200, 266, 300, 330, 360, 400, LONG_IDLE};
    for (int port = 0; port < 2; port++)
      for (int k = 0; k < 8; k++) begin
        int last;
        int quiet;
        last = k % 2 == 1 ? 24 + 2 * k : BLOCK - 1;
        quiet = k % 3 == 0 ? TOGGLE : SEND;
        begin_case($sformatf("port %s idle for %0d cycles, last block to column %0d, then %s", port_name(port),
                             idles[k], last, quiet == SEND ? "symbols while off" : "no symbols"));
        off_and_on(port, random_place(), random_place(), idles[k], 0, last, quiet);
      end
    if (opened_early == 0 || closed_long == 0)
      fail($sformatf("%0d enables came before the port was idle and %0d long after, both must occur",
                     opened_early, closed_long));
  endtask

  task automatic run_idle_inputs();
    logic [31:0] count;
    for (int port = 0; port < 2; port++) begin
      int on_cycle;
      begin_case($sformatf("port %s off, sym_data %s with sym_valid low", port_name(port),
                           port == 0 ? "toggling" : "held"));
      set_mode(port, port == 0 ? TOGGLE : HELD);
      write_ctrl(with_port(port, 1'b0));
      wait_cycles(LONG_IDLE);
      begin_case($sformatf("port %s off, symbols in its slots", port_name(port)));
      set_mode(port, SEND);
      wait_cycles(BLOCK_CYCLES * 5);
      begin_case($sformatf("port %s off, symbols naming it in the other port's slots", port_name(port)));
      set_mode(port, TOGGLE);
      wrong_permille[1 - port] = 200;
      wait_cycles(BLOCK_CYCLES * 5);
      wrong_permille[1 - port] = 0;
      begin_case($sformatf("port %s on again", port_name(port)));
      set_mode(port, SEND);
      on_cycle = landing(port, next_block(port, AT_FIRST), AT_FIRST);
      write_ctrl_at(with_port(port, 1'b1), on_cycle);
      expect_resumed(port, on_cycle);
    end

    begin
      int on_cycle;
      begin_case("both ports off, sym_data toggling with sym_valid low");
      set_mode(0, TOGGLE);
      set_mode(1, TOGGLE);
      write_ctrl(2'b00);
      wait_cycles(LONG_IDLE);
      begin_case("both ports off, sym_data held");
      set_mode(0, HELD);
      set_mode(1, HELD);
      wait_cycles(BLOCK_CYCLES * 3);
      begin_case("both ports off, symbols in both ports' slots and in the wrong ones");
      set_mode(0, SEND);
      set_mode(1, SEND);
      wrong_permille = '{100, 100};
      wait_cycles(BLOCK_CYCLES * 5);
      wrong_permille = '{0, 0};
      begin_case("both ports on again");
      on_cycle = landing(1, next_block(1, AT_FIRST), AT_FIRST);
      write_ctrl_at(2'b11, on_cycle);
      expect_both_resumed(on_cycle);
    end
    read_register(PROT_A, count);
    if (count == 0)
      fail("no protocol errors were counted for port A");
    read_register(PROT_B, count);
    if (count == 0)
      fail("no protocol errors were counted for port B");
  endtask

  task automatic run_resets();
    begin_case("core reset while port A is idle");
    write_ctrl(2'b10);
    wait_cycles(LONG_IDLE);
    reset_at(1'b1, 1'b0, 30);
    expect_ctrl(2'b10);
    expect_resumed(1, 0);
    wait_cycles(LONG_IDLE);
    begin_case("port A on after the core reset");
    write_ctrl(2'b11);
    expect_resumed(0, landed_cycle);

    begin_case("AXI reset while port A is idle");
    write_ctrl(2'b10);
    wait_cycles(LONG_IDLE);
    reset_at(1'b0, 1'b1, 5);
    expect_ctrl(2'b11);
    expect_resumed(0, current_core_cycle());

    begin_case("AXI reset while port B is idle, written off at column 43");
    write_ctrl_place(2'b01, 1, AT_LAST);
    wait_cycles(LONG_IDLE);
    reset_at(1'b0, 1'b1, 25);
    expect_ctrl(2'b11);
    expect_resumed(1, current_core_cycle());

    begin_case("AXI reset while both ports are idle");
    write_ctrl(2'b00);
    wait_cycles(LONG_IDLE);
    reset_at(1'b0, 1'b1, 10);
    expect_ctrl(2'b11);
    expect_both_resumed(current_core_cycle());

    begin_case("core reset while both ports are idle");
    write_ctrl(2'b00);
    wait_cycles(LONG_IDLE);
    reset_at(1'b1, 1'b0, 40);
    expect_ctrl(2'b00);
    wait_cycles(LONG_IDLE);
    begin_case("both ports on after the core reset");
    write_ctrl(2'b11);
    expect_both_resumed(landed_cycle);

    begin_case("both resets while port B is idle");
    write_ctrl(2'b01);
    wait_cycles(LONG_IDLE);
    reset_at(1'b1, 1'b1, 15);
    expect_ctrl(2'b11);
    expect_both_resumed(0);
  endtask

  task automatic run_both_idle();
    for (int k = 0; k < 9; k++) begin
      int last_port;
      int first_on;
      last_port = k % 3;
      first_on = (k / 3 + k) % 3;
      begin_case($sformatf("both ports idle, %s, then %s", last_port == 2 ? "off in one write" :
                           $sformatf("port %s off last", port_name(last_port)), first_on == 2 ?
                           "on in one write" : $sformatf("port %s on first", port_name(first_on))));
      both_off_on(last_port, first_on, 300 + int'($urandom_range(200)));
    end
    if (both_idle_parity[0] == 0 || both_idle_parity[1] == 0)
      fail($sformatf("%0d even and %0d odd counts of idle cycles, both must occur", both_idle_parity[0],
                     both_idle_parity[1]));
  endtask

  task automatic run_last_columns();
    int g1_last [4] = '{30, 0, 37, 43};
    int g2_first [3] = '{41, 43, 38};
    line_idle = '{1'b0, 1'b0};
    for (int port = 0; port < 2; port++) begin
      for (int k = 0; k < 4; k++) begin
        begin_case($sformatf("port %s sends columns 0 to %0d of its last block, off at %s", port_name(port),
                             g1_last[k], place_names[k]));
        off_and_on(port, places[k], random_place(), LONG_IDLE, 0, g1_last[k], TOGGLE);
      end
      for (int k = 0; k < 3; k++) begin
        begin_case($sformatf("port %s sends columns %0d to 43 of its last block, off at %s", port_name(port),
                             g2_first[k], place_names[k % 2]));
        off_and_on(port, places[k % 2], random_place(), LONG_IDLE, g2_first[k], BLOCK - 1, k == 2 ? SEND : TOGGLE);
      end
    end
  endtask

  task automatic run_random();
    while (cycle < 24000) begin
      int choice;
      int port;
      choice = $urandom_range(9);
      port = $urandom_range(1);
      line_idle[port] = $urandom_range(1);
      if (choice < 6) begin
        int idle;
        int first;
        int last;
        int quiet;
        idle = $urandom_range(2) == 0 ? LONG_IDLE : $urandom_range(CLOSE_LAST + 60, 60);
        first = $urandom_range(3) == 0 ? $urandom_range(BLOCK - 1) : 0;
        last = $urandom_range(2) == 0 ? $urandom_range(BLOCK - 1, first) : BLOCK - 1;
        quiet = $urandom_range(2);
        // the last block is counted before the port goes on again
        if ((first > 0 || last < BLOCK - 1) && idle < 460)
          idle = 460;
        begin_case($sformatf("port %s idle for %0d cycles, last block columns %0d to %0d", port_name(port), idle,
                             first, last));
        off_and_on(port, random_place(), random_place(), idle, first, last, quiet);
      end else if (choice == 6) begin
        begin_case("both ports idle");
        both_off_on($urandom_range(2), $urandom_range(2), $urandom_range(600, 2));
      end else if (choice == 7) begin
        begin_case($sformatf("port %s idle, on and off again within a block", port_name(port)));
        enable_pulse(port, $urandom_range(1) ? AT_FIRST : AFTER_FIRST, $urandom_range(1), $urandom_range(1));
      end else begin
        bit core;
        string kind;
        core = choice == 8;
        kind = core ? "core" : "AXI";
        begin_case($sformatf("%s reset while port %s is idle", kind, port_name(port)));
        write_ctrl(with_port(port, 1'b0));
        wait_cycles($urandom_range(LONG_IDLE, 100));
        reset_at(core, !core, $urandom_range(30));
        if (core) begin
          set_mode(0, SEND);
          set_mode(1, SEND);
          write_ctrl(2'b11);
        end
        expect_resumed(port, core ? landed_cycle : current_core_cycle());
      end
    end
  endtask

  // LLR_NEG set across each reset, with a port or both idle. A core reset
  // keeps the bit and an AXI reset clears it.
  task automatic run_sign_resets();
    int negated_before;
    forced_sign = 1;
    begin_case("core reset while port A is idle, LLR_NEG set");
    write_ctrl(2'b10);
    wait_cycles(LONG_IDLE);
    reset_at(1'b1, 1'b0, 30);
    expect_ctrl(2'b10);
    negated_before = negated_out;
    expect_resumed(1, 0);
    if (negated_out - negated_before < MIN_RESUMED)
      fail($sformatf("only %0d symbols were shown negated after the core reset", negated_out - negated_before));
    begin_case("port A on after the core reset, LLR_NEG set");
    write_ctrl(2'b11);
    expect_resumed(0, landed_cycle);

    begin_case("AXI reset while port B is idle, LLR_NEG set");
    write_ctrl(2'b01);
    wait_cycles(LONG_IDLE);
    reset_at(1'b0, 1'b1, 20);
    expect_ctrl(2'b11);
    expect_resumed(1, current_core_cycle());

    begin_case("core reset while both ports are idle, LLR_NEG set");
    write_ctrl(2'b00);
    wait_cycles(LONG_IDLE);
    reset_at(1'b1, 1'b0, 12);
    expect_ctrl(2'b00);
    write_ctrl(2'b11);
    negated_before = negated_out;
    expect_both_resumed(landed_cycle);
    if (negated_out - negated_before < 2 * MIN_RESUMED)
      fail($sformatf("only %0d symbols were shown negated after the core reset", negated_out - negated_before));

    begin_case("both resets while both ports are idle, LLR_NEG set");
    write_ctrl(2'b00);
    wait_cycles(LONG_IDLE);
    reset_at(1'b1, 1'b1, 40);
    expect_ctrl(2'b11);
    expect_both_resumed(0);
    forced_sign = -1;
  endtask

  // MAIN SEQUENCE

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "edges";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.176;
    void'($urandom(seed * 16));

    fork
      clock_process();
      source_process();
      watchdog_process();
    join_none

    start_up();
    case (test_name)
      "edges":         run_edges();
      "idle_times":    run_idle_times();
      "idle_inputs":   run_idle_inputs();
      "resets":        run_resets();
      "both_idle":     run_both_idle();
      "last_columns":  run_last_columns();
      "random":        run_random();
      "sign_resets":   run_sign_resets();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    for (int p = 0; p < 2; p++)
      if (symbols_out[p] + symbols_lost[p] != symbols_in[p] || symbols_out[p] == 0)
        fail($sformatf("port %s: %0d symbols in, %0d out and %0d lost in a core reset", port_name(p), symbols_in[p],
                       symbols_out[p], symbols_lost[p]));
    $display("tcd_gating_tb: %0d cases, %0d and %0d symbols out, %0d and %0d lost in core resets, %0d cycles",
             cases_run, symbols_out[0], symbols_out[1], symbols_lost[0], symbols_lost[1], cycle);
    run_completed = 1'b1;
    $finish;
  end

endmodule
