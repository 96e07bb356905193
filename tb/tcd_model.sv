`timescale 1ns/1ps

module tcd_model (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,

  input  logic        sym_valid,
  input  logic        sym_port,
  input  logic [39:0] sym_data,
  output logic        sym_phase,

  output logic        sb_valid,
  output logic        sb_port,
  output logic [11:0] sb_llr,
  output logic [12:0] sb_bits,

  input  logic        s_axi_awvalid,
  input  logic [7:0]  s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  output logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [7:0]  s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  int          rel_window
);

  localparam int LATENCY = 276;
  localparam int BLOCK = 44;
  localparam int SCALE_DELAY = 229;   // first slot of a block to its scale sample
  localparam int MAX_WINDOW = 24;
  localparam int MAX_SPREAD = 1020;
  localparam int MIN_DEPTH = 41;

  // RESETS

  // Each reset input as sampled at the last four clk_axi edges, newest in bit
  // 0. With every input held low for at least three edges, the sequence of
  // the interface follows from these samples alone.
  logic [3:0] core_samples;
  logic [3:0] axi_samples;
  logic       core_request;          // on clk_axi, taken by one clk_core flop
  logic       core_reset;
  logic       axi_reset;
  logic       port_open;

  always_ff @(posedge clk_axi) begin
    core_samples <= {core_samples[2:0], rst_core_n};
    axi_samples <= {axi_samples[2:0], rst_axi_n};
  end

  // A domain is in reset from the fourth edge of an assertion to the third of
  // the release, and the port is open from the fourth edge of a release to
  // the third of the next assertion.
  assign axi_reset = !axi_samples[3] && !axi_samples[2];
  assign core_request = !core_samples[3] && !core_samples[2];
  assign port_open = &core_samples[3:2] && &axi_samples[3:2];

  always_ff @(posedge clk_core)
    core_reset <= core_request;

  // TRELLIS

  function automatic logic [4:0] predecessor(logic [4:0] state, logic [1:0] branch);
    logic [4:0] shifted;
    shifted = state;
    if (state[4])
      shifted ^= 5'b10010;
    if (branch[0])
      shifted ^= 5'b00111;
    if (branch[1])
      shifted ^= 5'b01110;
    return {shifted[3:0], state[4]};
  endfunction

  // Parity of dimensions 0 to 3 for subset z, before the pairing is applied.
  function automatic logic [3:0] subset_parity(logic [2:0] subset);
    return {subset[0] ^ subset[1] ^ subset[2], subset[2], subset[1], 1'b0};
  endfunction

  function automatic logic metric_less(logic [11:0] a, logic [11:0] b);
    logic [11:0] difference;
    difference = a - b;
    return difference[11];
  endfunction

  // FRONT END AND BRANCH METRICS

  typedef struct {
    logic [9:0] offset [4][4];        // v of dimension i and 1D subset j
    int         one_d [4][4];         // m1 of dimension i and 1D subset j
    int         sum [8][2];           // S0 and S1 of each 4D subset
    int         branch [8];
    logic [2:0] hard;
  } metrics_t;

  function automatic void compute_metrics(input logic [39:0] data, output metrics_t result);
    int parity_metric [4][2];
    int two_d [2][4];
    int best;

    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++) begin
        logic [9:0] offset;
        logic signed [7:0] distance;
        int square;
        offset = data[10*i +: 10] + 10'd480 - 10'(64 * j);
        distance = offset[7:0];
        square = int'(distance) * int'(distance) / 16;
        result.offset[i][j] = offset;
        result.one_d[i][j] = square > 255 ? 255 : square;
      end

    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 2; p++)
        parity_metric[i][p] = result.one_d[i][p] < result.one_d[i][p + 2] ?
                              result.one_d[i][p] : result.one_d[i][p + 2];

    for (int half = 0; half < 2; half++)
      for (int t = 0; t < 4; t++)
        two_d[half][t] = parity_metric[2 * half][t >> 1] + parity_metric[2 * half + 1][t & 1];

    for (int z = 0; z < 8; z++) begin
      logic [3:0] parity;
      int smaller;
      parity = subset_parity(3'(z));
      result.sum[z][0] = two_d[0][{parity[0], parity[1]}] + two_d[1][{parity[2], parity[3]}];
      result.sum[z][1] = two_d[0][{!parity[0], !parity[1]}] + two_d[1][{!parity[2], !parity[3]}];
      smaller = result.sum[z][0] < result.sum[z][1] ? result.sum[z][0] : result.sum[z][1];
      result.branch[z] = smaller > 255 ? 255 : smaller;
    end

    best = result.branch[0];
    result.hard = 3'd0;
    for (int z = 1; z < 8; z++)
      if (result.branch[z] < best) begin
        best = result.branch[z];
        result.hard = 3'(z);
      end
  endfunction

  // RE-SLICER

  function automatic logic [12:0] reslice(logic [39:0] data, logic [2:0] subset);
    metrics_t metrics;
    logic       pairing;
    logic [3:0] parity;
    logic [3:0] high;
    logic [7:0] level;
    compute_metrics(data, metrics);
    pairing = metrics.sum[subset][1] < metrics.sum[subset][0];
    parity = subset_parity(subset) ^ {4{pairing}};
    for (int i = 0; i < 4; i++) begin
      logic [9:0] offset;
      logic [1:0] one_d;
      high[i] = metrics.one_d[i][{1'b1, parity[i]}] < metrics.one_d[i][{1'b0, parity[i]}];
      one_d = {high[i], parity[i]};
      offset = metrics.offset[i][one_d];
      level[2*i +: 2] = offset[9:8] + {1'b0, offset[7]};
    end
    return {pairing, high, level};
  endfunction

  // LLR

  function automatic logic [5:0] llr_of(logic value, logic [3:0] reliability, logic [7:0] scale);
    int product;
    product = int'(reliability) * int'(scale);
    if (value)
      product = -product;
    product = product >>> 4;
    if (product > 31)
      product = 31;
    if (product < -31)
      product = -31;
    return 6'(product);
  endfunction

  // REGISTERS ON CLK_AXI

  logic [1:0]  ctrl_enable;
  logic        llr_negate;            // CTRL.LLR_NEG
  logic [7:0]  llr_scale;
  logic [3:0]  clear_pulse;           // CORR_A, CORR_B, PROT_A, PROT_B
  logic [31:0] counter [4];           // same order, on clk_core

  logic        write_address_held;
  logic [7:0]  write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_address_held;
  logic [7:0]  read_address;

  function automatic logic [31:0] register_value(logic [7:0] address);
    case (address[7:2])
      6'd0:    return {29'd0, llr_negate, ctrl_enable};
      6'd1:    return {24'd0, llr_scale};
      6'd2:    return counter[0];
      6'd3:    return counter[1];
      6'd4:    return counter[2];
      6'd5:    return counter[3];
      6'd6:    return {7'd0, 9'(LATENCY), 8'd0, 8'(rel_window)};
      default: return 32'd0;
    endcase
  endfunction

  assign s_axi_awready = !write_address_held && !s_axi_bvalid && port_open;
  assign s_axi_wready = !write_data_held && !s_axi_bvalid && port_open;
  assign s_axi_arready = !read_address_held && !s_axi_rvalid && port_open;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  always_ff @(posedge clk_axi)
    if (axi_reset) begin
      ctrl_enable <= 2'b11;
      llr_negate <= 1'b0;
      llr_scale <= 8'h10;
      clear_pulse <= 4'd0;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
    end else begin
      clear_pulse <= 4'd0;

      // write
      if (write_address_held && write_data_held) begin
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
        s_axi_bvalid <= 1'b1;
        case (write_address[7:2])
          6'd0: if (write_strobe[0]) {llr_negate, ctrl_enable} <= write_data[2:0];
          6'd1: if (write_strobe[0]) llr_scale <= write_data[7:0];
          6'd2: clear_pulse[0] <= 1'b1;
          6'd3: clear_pulse[1] <= 1'b1;
          6'd4: clear_pulse[2] <= 1'b1;
          6'd5: clear_pulse[3] <= 1'b1;
          default: ;
        endcase
      end else if (s_axi_bvalid && s_axi_bready)
        s_axi_bvalid <= 1'b0;
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_held <= 1'b1;
        write_address <= s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_held <= 1'b1;
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end

      // read
      if (read_address_held) begin
        read_address_held <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= register_value(read_address);
      end else if (s_axi_rvalid && s_axi_rready)
        s_axi_rvalid <= 1'b0;
      if (s_axi_arvalid && s_axi_arready) begin
        read_address_held <= 1'b1;
        read_address <= s_axi_araddr;
      end
    end

  // DECODER STATE

  // Everything below is written and read only by the clk_core process, with
  // blocking assignments. Only the outputs and the counters use nonblocking
  // assignments, because other processes read them.
  int          cycle;                 // core cycles since the release of reset
  int          errors = 0;            // failed checks, read by the testbench
  logic [1:0]  block_enable;
  logic [11:0] path_metric [2][32];
  logic [1:0]  prot_pending;
  logic [3:0]  clear_seen;

  // Columns of the current and the previous block of each port.
  logic        column_valid [2][2][BLOCK];
  logic [63:0] column_decision [2][2][BLOCK];
  logic [127:0] column_difference [2][2][BLOCK];
  logic [39:0] column_symbol [2][2][BLOCK];
  logic [2:0]  column_hard [2][2][BLOCK];

  // Decoded slots, by slot number modulo 256, and the scale of each block.
  logic        decoded_valid [2][256];
  logic [1:0]  decoded_bits [2][256];
  logic [7:0]  decoded_reliability [2][256];
  logic [12:0] decoded_uncoded [2][256];
  logic        decoded_corrected [2][256];
  logic [7:0]  block_scale [2][4];
  logic [11:0] llr_register;          // the output flip-flops of sb_llr

  // Smallest number of symbols in a merge block whose decode block held a
  // symbol, since the last core reset. The testbench reads it hierarchically.
  int          merge_depth_min [2];
  int          shallow_runs [2];

  logic [4:0]  tracer_state [MAX_WINDOW][3];
  logic [3:0]  tracer_delta [MAX_WINDOW][3];
  logic        tracer_full [MAX_WINDOW][3];

  // A failed check is counted as well as reported, because the simulator can
  // carry on past an $error, and the testbench then must not pass.
  function automatic void model_error(input string message);
    errors++;
    $error("tcd_model: %s", message);
  endfunction

  // ACS STEP

  task automatic acs_step(input int port, input int bank, input int column, input metrics_t metrics);
    logic [11:0] updated [32];
    logic [11:0] best;
    int spread;
    for (int s = 0; s < 32; s++) begin
      logic [11:0] candidate [4];
      logic [11:0] winner0, winner1, margin0, margin1, margin;
      logic [1:0]  choice0, choice1, decision;
      int delta;
      for (int k = 0; k < 4; k++)
        candidate[k] = path_metric[port][predecessor(5'(s), 2'(k))] +
                       12'(metrics.branch[2 * k + (s >> 4)]);

      if (metric_less(candidate[1], candidate[0])) begin
        winner0 = candidate[1];
        choice0 = 2'd1;
        margin0 = candidate[0] - candidate[1];
      end else begin
        winner0 = candidate[0];
        choice0 = 2'd0;
        margin0 = candidate[1] - candidate[0];
      end
      if (metric_less(candidate[3], candidate[2])) begin
        winner1 = candidate[3];
        choice1 = 2'd3;
        margin1 = candidate[2] - candidate[3];
      end else begin
        winner1 = candidate[2];
        choice1 = 2'd2;
        margin1 = candidate[3] - candidate[2];
      end

      if (metric_less(winner1, winner0)) begin
        updated[s] = winner1;
        decision = choice1;
        margin = winner0 - winner1;
        if (margin1 < margin)
          margin = margin1;
      end else begin
        updated[s] = winner0;
        decision = choice0;
        margin = winner1 - winner0;
        if (margin0 < margin)
          margin = margin0;
      end
      delta = int'(margin) / 32;
      column_decision[port][bank][column][2*s +: 2] = decision;
      column_difference[port][bank][column][4*s +: 4] = delta > 15 ? 4'd15 : 4'(delta);
    end

    best = updated[0];
    for (int s = 1; s < 32; s++)
      if (metric_less(updated[s], best))
        best = updated[s];
    spread = 0;
    for (int s = 0; s < 32; s++) begin
      logic [11:0] distance;
      path_metric[port][s] = updated[s];
      distance = updated[s] - best;
      if (int'(distance) > spread)
        spread = int'(distance);
    end
    if (spread > MAX_SPREAD)
      model_error($sformatf("port %0d metric spread %0d exceeds %0d at cycle %0d", port, spread, MAX_SPREAD, cycle));
  endtask

  function automatic logic [4:0] best_state(int port);
    logic [4:0] best;
    best = 5'd0;
    for (int s = 1; s < 32; s++)
      if (metric_less(path_metric[port][s], path_metric[port][best]))
        best = 5'(s);
    return best;
  endfunction

  // TRACEBACK RUN

  // Runs the whole traceback of one run at the last column of its merge block.
  // The results are not visible before their output cycle, so computing them
  // early gives the same outputs as the column-per-cycle schedule.
  task automatic traceback_run(input int port, input int block, input logic [4:0] start);
    logic [4:0] state;
    int window;
    int head;
    int depth;
    int decoded;

    window = rel_window < 8 ? 8 : rel_window > MAX_WINDOW ? MAX_WINDOW : rel_window;
    for (int a = 0; a < MAX_WINDOW; a++)
      for (int j = 0; j < 3; j++)
        tracer_full[a][j] = 1'b0;
    head = 0;
    state = start;
    depth = 0;
    decoded = 0;

    for (int step = 0; step < 2 * BLOCK; step++) begin
      logic decode;
      int source_block;
      int bank;
      int column;
      int slot;
      logic [63:0] decision_word;
      logic [1:0] decision;
      logic [3:0] delta4;
      logic [3:0] reliability [2];

      decode = step >= BLOCK;
      if (decode && block == 0)
        break;
      source_block = decode ? block - 1 : block;
      bank = source_block & 1;
      column = BLOCK - 1 - (step % BLOCK);
      slot = source_block * BLOCK + column;

      if (!column_valid[port][bank][column]) begin
        if (decode)
          decoded_valid[port][slot & 255] = 1'b0;
        continue;
      end

      // An empty run needs no window, so the bench may set it after reset.
      if (window != rel_window && depth + decoded == 0)
        model_error($sformatf("rel_window %0d is outside 8 to %0d", rel_window, MAX_WINDOW));

      if (decode)
        decoded++;
      else
        depth++;

      decision_word = column_decision[port][bank][column];
      decision = decision_word[2*state +: 2];
      delta4 = column_difference[port][bank][column][4*state +: 4];

      // compare and move tracers
      reliability[0] = delta4;
      reliability[1] = delta4;
      for (int a = 0; a < window; a++)
        for (int j = 0; j < 3; j++)
          if (tracer_full[a][j]) begin
            logic [1:0] bits;
            bits = decision_word[2*tracer_state[a][j] +: 2];
            for (int i = 0; i < 2; i++)
              if (bits[i] != decision[i] && tracer_delta[a][j] < reliability[i])
                reliability[i] = tracer_delta[a][j];
            tracer_state[a][j] = predecessor(tracer_state[a][j], bits);
          end

      // The oldest stage sits just below the head, so it is overwritten by
      // the new competitors.
      head = (head + window - 1) % window;
      begin
        int j;
        j = 0;
        for (int k = 0; k < 4; k++)
          if (2'(k) != decision) begin
            tracer_state[head][j] = predecessor(state, 2'(k));
            tracer_delta[head][j] = delta4;
            tracer_full[head][j] = 1'b1;
            j++;
          end
      end

      if (decode) begin
        logic [2:0] subset;
        subset = {decision, state[4]};
        decoded_valid[port][slot & 255] = 1'b1;
        decoded_bits[port][slot & 255] = decision;
        decoded_reliability[port][slot & 255] = {reliability[1], reliability[0]};
        decoded_uncoded[port][slot & 255] = reslice(column_symbol[port][bank][column], subset);
        decoded_corrected[port][slot & 255] = subset != column_hard[port][bank][column];
      end

      state = predecessor(state, decision);
    end

    if (decoded > 0) begin
      if (depth < merge_depth_min[port])
        merge_depth_min[port] = depth;
      if (depth < MIN_DEPTH)
        shallow_runs[port]++;
    end
  endtask

  // CORE PROCESS

  always @(posedge clk_core) begin
    logic [3:0] increment;
    logic [3:0] clear;

    increment = 4'd0;
    clear = clear_pulse & ~clear_seen;
    clear_seen <= clear_pulse;

    if (core_reset) begin
      cycle = 0;
      prot_pending = 2'b00;
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < 32; s++)
          path_metric[p][s] = 12'd0;
        merge_depth_min[p] = BLOCK;
        shallow_runs[p] = 0;
      end
      sym_phase <= 1'b0;
      sb_valid <= 1'b0;
      sb_port <= 1'b0;
      llr_register <= 12'd0;
      sb_bits <= 13'd0;
      for (int i = 0; i < 4; i++)
        counter[i] <= 32'd0;
    end else begin
      int port;
      int slot;
      int column;
      int bank;
      int leaving;
      logic valid;

      // protocol errors counted one cycle after the symbol
      increment[3:2] = prot_pending;
      prot_pending = 2'b00;

      // input slot
      port = cycle & 1;
      slot = cycle >> 1;
      column = slot % BLOCK;
      bank = (slot / BLOCK) & 1;
      if (column == 0)
        block_enable[port] = ctrl_enable[port];
      valid = sym_valid && sym_port == port[0] && block_enable[port];
      if (sym_valid && sym_port != port[0])
        prot_pending[sym_port] = 1'b1;

      column_valid[port][bank][column] = valid;
      column_symbol[port][bank][column] = sym_data;
      if (valid) begin
        metrics_t metrics;
        compute_metrics(sym_data, metrics);
        column_hard[port][bank][column] = metrics.hard;
        acs_step(port, bank, column, metrics);
      end

      if (column == BLOCK - 1)
        traceback_run(port, slot / BLOCK, best_state(port));

      // scale of the block whose first slot was SCALE_DELAY cycles ago
      if (cycle >= SCALE_DELAY && (((cycle - SCALE_DELAY) >> 1) % BLOCK) == 0)
        block_scale[(cycle - SCALE_DELAY) & 1][(((cycle - SCALE_DELAY) >> 1) / BLOCK) & 3] = llr_scale;

      // output register, loaded for the slot presented LATENCY - 1 cycles ago
      leaving = cycle - (LATENCY - 1);
      if (leaving >= 0 && decoded_valid[leaving & 1][(leaving >> 1) & 255]) begin
        int out_port;
        int out_slot;
        logic [1:0] bits;
        logic [7:0] reliability;
        logic [7:0] scale;
        out_port = leaving & 1;
        out_slot = (leaving >> 1) & 255;
        bits = decoded_bits[out_port][out_slot];
        reliability = decoded_reliability[out_port][out_slot];
        scale = block_scale[out_port][((leaving >> 1) / BLOCK) & 3];
        sb_valid <= 1'b1;
        sb_port <= out_port[0];
        llr_register <= {llr_of(bits[1], reliability[7:4], scale), llr_of(bits[0], reliability[3:0], scale)};
        sb_bits <= decoded_uncoded[out_port][out_slot];
        increment[out_port] = decoded_corrected[out_port][out_slot];
      end else begin
        sb_valid <= 1'b0;
        sb_port <= 1'b0;
        llr_register <= 12'd0;
        sb_bits <= 13'd0;
      end

      // counters
      for (int i = 0; i < 4; i++)
        if (clear[i])
          counter[i] <= 32'd0;
        else if (increment[i] && counter[i] != 32'hFFFF_FFFF)
          counter[i] <= counter[i] + 32'd1;

      cycle = cycle + 1;
      sym_phase <= cycle[0];
    end
  end

  // OUTPUT SIGN

  // LLR_NEG acts between the output flip-flops and the pins, so a symbol
  // takes the bit as it stands in the cycle in which it is shown.
  function automatic logic [5:0] negate(logic [5:0] llr);
    return -llr;
  endfunction

  assign sb_llr = llr_negate ? {negate(llr_register[11:6]), negate(llr_register[5:0])} : llr_register;

  assign scan_out = 16'd0;

endmodule
