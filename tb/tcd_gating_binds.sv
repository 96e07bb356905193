package tcd_gating_edges_pkg;

  localparam int MAX_GATES = 256;

  string   gate_path [$];
  int      edge_count [MAX_GATES];
  int      unknown_count [MAX_GATES];       // rising edges to an unknown level
  realtime edge_time [MAX_GATES];

  function automatic int add_gate(input string path);
    if (gate_path.size() == MAX_GATES)
      $fatal(1, "tcd_gating_edges: more than %0d clock gates", MAX_GATES);
    gate_path.push_back(path);
    return gate_path.size() - 1;
  endfunction

endpackage

// Bound into every tcd_clock_gate, so that a gate the checker does not know stops the run.
module tcd_gate_probe (
    input logic gated_clock
);

  import tcd_gating_edges_pkg::*;

  int index;

  initial index = add_gate($sformatf("%m"));

  always @(posedge gated_clock) begin
    if (gated_clock === 1'b1)
      edge_count[index]++;
    else
      unknown_count[index]++;
    edge_time[index] = $realtime;
  end

endmodule

// Expected edges of every gated clock, computed from the ports, CTRL.EN, the slot phase, the
// counter events and clear requests and the core reset alone, against the edges that the probes
// saw.
module tcd_gating_edge_check (
    input logic            clk_core,
    input logic            core_reset_n,
    input logic            scan_en,
    input logic            sym_valid,
    input logic            sym_port,
    input logic            sym_phase,
    input logic [1:0]      enable,          // CTRL.EN_B, CTRL.EN_A as the CSR holds them
    input logic [1:0][3:0] read_enable,     // ren_in by port: decisions, differences lo, hi, symbols
    input logic [1:0][3:0] write_enable,    // wen_in
    input logic [3:0]      count_event,     // CORR_A, CORR_B, PROT_A, PROT_B
    input logic [3:0]      clear_request    // as u_csr drives it, one clk_axi cycle long
);

  import tcd_gating_edges_pkg::*;

  // GATES
  localparam int DATA = 0;
  localparam int DISTANCE = 1;
  localparam int METRIC = 2;
  localparam int HALF = 3;
  localparam int COPY = 4;
  localparam int HARD = 5;
  localparam int COLUMN = 6;
  localparam int SELECT = 7;
  localparam int LOOP = 8;
  localparam int SHARED = 9;

  localparam int PORT_CLOCK = 0;                // offsets within a port's gates
  localparam int TRACER = 1;
  localparam int SYMBOL = 2;
  localparam int DECISION = 3;
  localparam int READ = 4;                      // four SRAMs each
  localparam int WRITE = 8;
  localparam int ENTRY = 12;                    // 44 LIFO entries
  localparam int PORT_GATES = ENTRY + 44;
  localparam int COUNTER = SHARED + 2 * PORT_GATES;   // four error counters
  localparam int GATES = COUNTER + 4;

  localparam int SYMBOL_SRAM = 3;

  // TIMING
  localparam int BLOCK = 44;
  localparam int BLOCK_CYCLES = 88;
  localparam int FLIGHT = 7;                    // input register to the column stage
  localparam int RUN_START = 96;                // last slot of block 0 (86) + 10, plus the port
  localparam int FIRST_READ = 95;
  localparam int FIRST_BURST = 231;             // column 43 of block 0 into the LIFO, plus the port
  localparam int CLOSE_BOUND = 362;
  localparam int RING = 512;

  // REASONS
  localparam byte R_IDLE = 0;
  localparam byte R_NOT_IDLE = 1;
  localparam byte R_VALID = 2;
  localparam byte R_EMPTY = 3;
  localparam byte R_NO_SLOT = 4;
  localparam byte R_BLOCK_ON = 5;
  localparam byte R_BLOCK_OFF = 6;
  localparam byte R_OWN_SLOT = 7;
  localparam byte R_OTHER_SLOT = 8;
  localparam byte R_WAS_IDLE = 9;
  localparam byte R_RUN_START = 10;
  localparam byte R_CURRENT_VALID = 11;
  localparam byte R_CURRENT_EMPTY = 12;
  localparam byte R_RUNNING = 13;
  localparam byte R_NOT_RUNNING = 14;
  localparam byte R_LOOP_OPEN = 15;
  localparam byte R_LOOP_CLOSED = 16;
  localparam byte R_RESET = 17;
  localparam byte R_SCAN = 18;
  localparam byte R_PIN_HIGH = 19;
  localparam byte R_PIN_LOW = 20;
  localparam byte R_ENABLED = 21;
  localparam byte R_LONG_OFF = 22;
  localparam byte R_EVENT = 23;
  localparam byte R_CLEAR = 24;
  localparam byte R_NO_COUNT = 25;

  localparam byte UNCHECKED = -1;

  // SUMMARY GROUPS
  localparam int GROUPS = 15;
  localparam int G_LOOP = 4;
  localparam int G_READ = 9;
  localparam int G_LIFO = 11;
  localparam int G_COUNTER = 12;
  localparam int G_CLOSING = 13;                // the idle model against the closing time
  localparam int G_PHASE = 14;

  int          probe_of [GATES];
  int          edge_base [MAX_GATES];
  int          unknown_base [MAX_GATES];
  bit          resolved = 1'b0;
  string       own_path;

  initial own_path = $sformatf("%m");

  realtime     core_edge_time = -1.0;
  bit          started = 1'b0;                  // a core reset has been seen
  bit          reset_before = 1'b0;
  bit          known = 1'b0;                    // idle flags and loop gate known since a reset
  int          cycle = -1;                      // core cycle, -1 in reset
  bit          scan_now = 1'b0;

  // expectations for the edge at the end of the current cycle
  byte         expected [GATES];
  byte         reason [GATES];
  int          reason_cycle [GATES];
  byte         bound [GATES];                   // the closing and opening bounds alone
  byte         bound_reason [GATES];
  int          bound_cycle [GATES];
  byte         pin [GATES];                     // SRAM enable pins

  // LIFO writes
  localparam int LIFO_NONE = 0;
  localparam int LIFO_ALL = 1;
  localparam int LIFO_WRITE = 2;
  localparam int LIFO_IDLE = 3;
  int          lifo_mode [2];
  int          lifo_column [2];
  int          lifo_block [2];
  int          orientation_block [2];           // first burst whose direction was seen, -1 none
  bit          orientation_ascending [2];       // entry 43 - column in that burst

  // SLOTS AND PORTS
  bit          slot_valid [RING];
  bit          slot_enabled [RING];
  bit          applied [2];
  int          disabled_blocks [2];
  int          lifo_delta [2][RING];
  int          lifo_held [2];                   // valid symbols in the LIFO
  bit          idle_now [2];                    // idle flag during the current cycle
  bit          idle_before [2];
  bit          idle_next [2];
  bit          loop_now;
  bit          loop_next;
  bit          enable_before [2];
  bit          enable_before_known = 1'b0;
  int          low_since [2];                   // CTRL.EN bit 0 since this cycle, -1 while 1
  int          off_cycle [2];                   // E of a closing being timed, -1 none
  int          first_disabled [2];              // t0, the first slot of the first disabled block
  int          close_cycle [2];                 // the last edge by the specification, -1 before t0
  int          loop_missed = 0;

  // COUNTERS
  bit          request_before [4];              // clear_request in the cycle before
  int          counter_edges [3];               // expected edges by cause: event, clear, reset

  // RESULTS
  int          faults = 0;
  int          cycles_checked = 0;
  int          opened [GROUPS];
  int          stopped [GROUPS];
  int          skipped [GROUPS];
  int          group_faults [GROUPS];
  int          gate_opened [GATES];
  int          closings_timed = 0;

  // NAMES
  function automatic string port_letter(input int port);
    return port == 0 ? "a" : "b";
  endfunction

  function automatic string gate_name(input int gate);
    string shared [SHARED] = '{"u_input.u_data_clock", "u_front_end.u_distance_clock", "u_front_end.u_metric_clock",
                               "u_branch_metrics.u_half_clock", "u_branch_metrics.u_copy_clock",
                               "u_branch_metrics.u_group_clock", "u_branch_metrics.u_column_clock",
                               "u_acs_array.u_select_clock", "u_acs_array.u_loop_clock"};
    string srams [4] = '{"dec", "dlo", "dhi", "sym"};
    int    port;
    int    offset;
    if (gate < SHARED)
      return shared[gate];
    if (gate >= COUNTER)
      return $sformatf("u_counters.g_counter[%0d].u_count_clock", gate - COUNTER);
    port = (gate - SHARED) / PORT_GATES;
    offset = (gate - SHARED) % PORT_GATES;
    case (offset)
      PORT_CLOCK: return {"u_port_", port_letter(port), ".u_port_clock"};
      TRACER:     return {"u_port_", port_letter(port), ".u_tracer_clock"};
      SYMBOL:     return {"u_port_", port_letter(port), ".u_schedule.u_symbol_clock"};
      DECISION:   return {"u_port_", port_letter(port), ".u_schedule.u_decision_clock"};
      default: ;
    endcase
    if (offset < WRITE)
      return $sformatf("u_sram_%s_%s.u_read_clock", srams[offset - READ], port_letter(port));
    if (offset < ENTRY)
      return $sformatf("u_sram_%s_%s.u_write_clock", srams[offset - WRITE], port_letter(port));
    return $sformatf("u_port_%s.u_lifo.g_entry[%0d].u_entry_clock", port_letter(port), offset - ENTRY);
  endfunction

  function automatic int group_of(input int gate);
    int offset;
    if (gate == DATA)
      return 0;
    if (gate <= METRIC)
      return 1;
    if (gate <= COLUMN)
      return 2;
    if (gate < SHARED)
      return gate - SELECT + 3;
    if (gate >= COUNTER)
      return G_COUNTER;
    offset = (gate - SHARED) % PORT_GATES;
    if (offset < READ)
      return 5 + offset;
    if (offset < WRITE)
      return G_READ;
    if (offset < ENTRY)
      return G_READ + 1;
    return G_LIFO;
  endfunction

  function automatic string group_name(input int group);
    string names [GROUPS] = '{"input data register", "front end", "branch metrics", "ACS select", "ACS loop",
                              "port", "tracer", "symbol column", "decision column", "SRAM read", "SRAM write",
                              "LIFO entries", "error counters", "closing time", "slot phase"};
    return names[group];
  endfunction

  function automatic int gate_of(input int port, input int offset);
    return SHARED + port * PORT_GATES + offset;
  endfunction

  function automatic string counter_name(input int counter);
    string names [4] = '{"CORR_A", "CORR_B", "PROT_A", "PROT_B"};
    return names[counter];
  endfunction

  function automatic string reason_text(input byte code, input int at);
    case (code)
      R_IDLE:          return "the port is idle";
      R_NOT_IDLE:      return "the port is not idle";
      R_VALID:         return $sformatf("the slot of core cycle %0d is valid", at);
      R_EMPTY:         return $sformatf("the slot of core cycle %0d is empty", at);
      R_NO_SLOT:       return "no slot is at the stage";
      R_BLOCK_ON:      return $sformatf("the block of the slot of core cycle %0d is enabled", at);
      R_BLOCK_OFF:     return $sformatf("the block of the slot of core cycle %0d is disabled", at);
      R_OWN_SLOT:      return $sformatf("the slot of core cycle %0d at the column stage is the port's", at);
      R_OTHER_SLOT:    return "the slot at the column stage is the other port's";
      R_WAS_IDLE:      return $sformatf("the port was idle when the slot of core cycle %0d reached the column register", at);
      R_RUN_START:     return "a run starts";
      R_CURRENT_VALID: return $sformatf("the current column (slot of core cycle %0d) is valid", at);
      R_CURRENT_EMPTY: return $sformatf("the current column (slot of core cycle %0d) is empty", at);
      R_RUNNING:       return "the traceback is running";
      R_NOT_RUNNING:   return "no run has started since the reset";
      R_LOOP_OPEN:     return "the loop gate is open";
      R_LOOP_CLOSED:   return "the loop gate is closed, both ports idle";
      R_RESET:         return "the core is in reset";
      R_SCAN:          return "scan_en is high";
      R_PIN_HIGH:      return "its enable pin is high";
      R_PIN_LOW:       return "its enable pin is low";
      R_ENABLED:       return $sformatf("CTRL.EN was 1 in core cycle %0d", at);
      R_LONG_OFF:      return $sformatf("CTRL.EN has been 0 since core cycle %0d, more than %0d cycles", at,
                                        CLOSE_BOUND);
      R_EVENT:         return $sformatf("%s counts an event", counter_name(at));
      R_CLEAR:         return $sformatf("%s is cleared, the first cycle of its clear request", counter_name(at));
      R_NO_COUNT:      return $sformatf("%s has no event, no clear and no reset", counter_name(at));
      default:         return "no reason";
    endcase
  endfunction

  function automatic string cycle_text();
    return cycle < 0 ? "a core reset cycle" : $sformatf("core cycle %0d", cycle);
  endfunction

  // The verdict and the counts so far go out before the first $error, since the simulator may stop
  // there and skip this module's final block.
  task automatic fault(input int group, input string message);
    faults++;
    group_faults[group]++;
    if (faults == 1) begin
      summarize();
      $display("EDGES FAIL");
    end
    if (faults <= 20)
      $error("tcd_gating_edges: at the end of %s: %s", cycle_text(), message);
  endtask

  // GATE LOOKUP
  // Every gate is found by its instance path below the block, and every probe must be claimed.
  task automatic resolve_gates();
    string scope;
    string prefix;
    int    found [string];
    int    claimed [MAX_GATES];
    scope = own_path;
    prefix = scope;
    for (int i = scope.len() - 1; i > 0; i--)
      if (scope[i] == ".") begin
        prefix = scope.substr(0, i);
        break;
      end
    foreach (gate_path[i])
      found[gate_path[i]] = i;
    for (int gate = 0; gate < GATES; gate++) begin
      string path;
      path = {prefix, gate_name(gate), ".u_edge_probe"};
      if (!found.exists(path))
        $fatal(1, "tcd_gating_edges: no clock gate %s in the design (%0d gates found)", path, gate_path.size());
      probe_of[gate] = found[path];
      claimed[found[path]] = 1;
    end
    foreach (gate_path[i])
      if (claimed[i] == 0)
        $fatal(1, "tcd_gating_edges: clock gate %s is not checked", gate_path[i]);
    resolved = 1'b1;
  endtask

  always @(posedge clk_core)
    core_edge_time = $realtime;

  // SLOTS
  function automatic bit slot_exists(input int at);
    return at >= 0 && at <= cycle && cycle - at < RING;
  endfunction

  function automatic int column_of(input int at);
    return (at / 2) % BLOCK;
  endfunction

  task automatic expect_gate(input int gate, input byte want, input byte why, input int at = -1);
    expected[gate] = want;
    reason[gate] = why;
    reason_cycle[gate] = at;
  endtask

  task automatic expect_bound(input int gate, input byte want, input byte why, input int at);
    bound[gate] = want;
    bound_reason[gate] = why;
    bound_cycle[gate] = at;
  endtask

  task automatic expect_stage(input int gate, input int lag);
    int at;
    at = cycle - lag;
    if (!slot_exists(at))
      expect_gate(gate, 0, R_NO_SLOT);
    else if (slot_valid[at % RING])
      expect_gate(gate, 1, R_VALID, at);
    else
      expect_gate(gate, 0, R_EMPTY, at);
  endtask

  // RESET CYCLES
  // The idle flags clear, the loop gate and every LIFO entry gate pass the edge. The stages hold
  // no slot after the first reset cycle. The data register and the tracers are left unchecked,
  // since no slot or run defines them.
  task automatic expect_reset(input bit first);
    for (int gate = 0; gate < SHARED; gate++)
      expect_gate(gate, first ? UNCHECKED : 0, R_NO_SLOT);
    expect_gate(DATA, UNCHECKED, R_RESET);
    expect_gate(LOOP, 1, R_RESET);
    for (int port = 0; port < 2; port++) begin
      byte closed;
      closed = known && idle_now[port] ? 0 : UNCHECKED;
      expect_gate(gate_of(port, PORT_CLOCK), known ? !idle_now[port] : UNCHECKED,
                  idle_now[port] ? R_IDLE : R_NOT_IDLE);
      expect_gate(gate_of(port, TRACER), closed, R_IDLE);
      for (int offset = SYMBOL; offset < ENTRY; offset++)
        if (closed == 0)
          expect_gate(gate_of(port, offset), 0, R_IDLE);
        else
          expect_gate(gate_of(port, offset), first ? UNCHECKED : 0, offset < READ ? R_NO_SLOT : R_RESET);
      lifo_mode[port] = LIFO_ALL;
      lifo_delta[port] = '{default: 0};
      lifo_held[port] = 0;
      disabled_blocks[port] = 0;
      idle_next[port] = 1'b0;
      orientation_block[port] = -1;
      off_cycle[port] = -1;
      low_since[port] = -1;
    end
    loop_next = 1'b1;
  endtask

  // SLOT OF THIS CYCLE
  task automatic take_slot();
    int port;
    int at;
    port = cycle % 2;
    at = cycle % RING;
    if (sym_phase !== port[0])
      fault(G_PHASE, $sformatf("sym_phase is %b in core cycle %0d", sym_phase, cycle));
    if (column_of(cycle) == 0)
      applied[port] = enable[port] === 1'b1;
    slot_enabled[at] = applied[port];
    slot_valid[at] = applied[port] && sym_valid === 1'b1 && sym_port === port[0];

    // The entry is written in t + 274 - 3c and overwritten by the next burst after t + 319 - c.
    if (slot_valid[at]) begin
      lifo_delta[port][(cycle + 275 - 3 * column_of(cycle)) % RING]++;
      lifo_delta[port][(cycle + 320 - column_of(cycle)) % RING]--;
    end
  endtask

  // IDLE FLAGS
  task automatic decide_idle();
    int written;
    written = cycle - (FLIGHT + 1);
    if (slot_exists(written) && column_of(written) == BLOCK - 1) begin
      int port;
      port = written % 2;
      if (slot_enabled[written % RING])
        disabled_blocks[port] = 0;
      else if (disabled_blocks[port] < 3)
        disabled_blocks[port]++;
    end

    for (int port = 0; port < 2; port++) begin
      bit in_flight;
      lifo_held[port] += lifo_delta[port][cycle % RING];
      lifo_delta[port][cycle % RING] = 0;
      in_flight = 1'b0;
      for (int lag = 1; lag <= FLIGHT; lag++)
        if (slot_exists(cycle - lag) && (cycle - lag) % 2 == port && slot_enabled[(cycle - lag) % RING])
          in_flight = 1'b1;
      idle_next[port] = enable[port] === 1'b0 && disabled_blocks[port] == 3 && !in_flight && lifo_held[port] == 0;
    end

    if (sym_phase === 1'b1)
      loop_next = !(idle_now[0] && idle_now[1]);
    else
      loop_next = loop_now;
  endtask

  // CLOSING TIME
  // A port that ran until CTRL.EN fell in cycle E takes its last edge at the end of t0 + 270, or of
  // t0 + 232 + c for a valid symbol in column c of 38 to 43 of the block before t0. The idle
  // model must give exactly that cycle.
  task automatic time_closing(input int port);
    string name;
    name = port == 0 ? "A" : "B";
    if (enable[port] === 1'b1 || !enable_before_known) begin
      off_cycle[port] = -1;
      return;
    end
    if (enable_before[port]) begin
      off_cycle[port] = cycle;
      first_disabled[port] = ((cycle - port + BLOCK_CYCLES - 1) / BLOCK_CYCLES) * BLOCK_CYCLES + port;
      close_cycle[port] = -1;
      if (!slot_exists(first_disabled[port] - BLOCK_CYCLES)
          || !slot_enabled[(first_disabled[port] - BLOCK_CYCLES) % RING])
        off_cycle[port] = -1;
    end
    if (off_cycle[port] < 0)
      return;
    if (cycle == first_disabled[port]) begin
      close_cycle[port] = cycle + 270;
      for (int column = 38; column < BLOCK; column++)
        if (slot_valid[(cycle - BLOCK_CYCLES + 2 * column) % RING])
          close_cycle[port] = cycle + 232 + column;
    end
    if (!idle_next[port] && cycle != close_cycle[port])
      return;
    if (!idle_next[port] || cycle != close_cycle[port])
      fault(G_CLOSING, $sformatf("port %s: the idle model closes at the end of %s, the specification at core cycle %0d (CTRL.EN 0 from %0d, first disabled block at %0d)",
                      name, idle_next[port] ? $sformatf("core cycle %0d", cycle) : "a later cycle", close_cycle[port],
                      off_cycle[port], first_disabled[port]));
    else if (cycle - off_cycle[port] < 270 || cycle - off_cycle[port] > CLOSE_BOUND)
      fault(G_CLOSING, $sformatf("port %s closes %0d cycles after CTRL.EN fell", name, cycle - off_cycle[port]));
    else
      closings_timed++;
    off_cycle[port] = -1;
  endtask

  // EXPECTED EDGES OUT OF RESET
  task automatic expect_running();
    int at;

    // data path
    at = cycle;
    expect_gate(DATA, slot_enabled[at % RING], slot_enabled[at % RING] ? R_BLOCK_ON : R_BLOCK_OFF, at);
    expect_stage(DISTANCE, 1);
    expect_stage(METRIC, 2);
    expect_stage(HALF, 3);
    expect_stage(COPY, 4);
    expect_stage(HARD, 5);
    expect_stage(COLUMN, 6);
    expect_stage(SELECT, 6);
    expect_gate(LOOP, loop_now, loop_now ? R_LOOP_OPEN : R_LOOP_CLOSED);

    for (int port = 0; port < 2; port++) begin
      bit idle;
      int column_slot;
      int written;
      int run;
      int step;
      idle = idle_now[port];

      // port and symbol column
      expect_gate(gate_of(port, PORT_CLOCK), !idle, idle ? R_IDLE : R_NOT_IDLE);
      column_slot = cycle - FLIGHT;
      if (idle)
        expect_gate(gate_of(port, SYMBOL), 0, R_IDLE);
      else if (!slot_exists(column_slot))
        expect_gate(gate_of(port, SYMBOL), 0, R_NO_SLOT);
      else if (column_slot % 2 != port)
        expect_gate(gate_of(port, SYMBOL), 0, R_OTHER_SLOT);
      else
        expect_gate(gate_of(port, SYMBOL), 1, R_OWN_SLOT, column_slot);

      // decision column
      if (!slot_exists(column_slot))
        expect_gate(gate_of(port, DECISION), 0, R_NO_SLOT);
      else if (column_slot % 2 != port)
        expect_gate(gate_of(port, DECISION), 0, R_OTHER_SLOT);
      else
        expect_gate(gate_of(port, DECISION), slot_valid[column_slot % RING],
                    slot_valid[column_slot % RING] ? R_VALID : R_EMPTY, column_slot);

      // tracers
      run = cycle - RUN_START - port;
      if (idle)
        expect_gate(gate_of(port, TRACER), 0, R_IDLE);
      else if (run >= 0 && run % BLOCK_CYCLES == 0)
        expect_gate(gate_of(port, TRACER), 1, R_RUN_START);
      else if (run <= 0 || (run - 1) / BLOCK_CYCLES == 0 && (run - 1) % BLOCK_CYCLES >= BLOCK)
        expect_gate(gate_of(port, TRACER), UNCHECKED, R_NOT_RUNNING);
      else begin
        int current;
        run = (run - 1) / BLOCK_CYCLES;
        step = (cycle - RUN_START - port - 1) % BLOCK_CYCLES;
        if (step < BLOCK)
          current = BLOCK_CYCLES * run + port + 2 * (BLOCK - 1 - step);
        else
          current = BLOCK_CYCLES * (run - 1) + port + 2 * (2 * BLOCK - 1 - step);
        expect_gate(gate_of(port, TRACER), slot_valid[current % RING],
                    slot_valid[current % RING] ? R_CURRENT_VALID : R_CURRENT_EMPTY, current);
      end

      // SRAMs
      written = cycle - (FLIGHT + 1);
      for (int sram = 0; sram < 4; sram++) begin
        int read_gate;
        int write_gate;
        read_gate = gate_of(port, READ + sram);
        write_gate = gate_of(port, WRITE + sram);
        if (idle)
          expect_gate(read_gate, 0, R_IDLE);
        else if (cycle >= FIRST_READ + port)
          expect_gate(read_gate, 1, R_RUNNING);
        else
          expect_gate(read_gate, 0, R_NOT_RUNNING);
        if (idle)
          expect_gate(write_gate, 0, R_IDLE);
        else if (!slot_exists(written) || written % 2 != port)
          expect_gate(write_gate, 0, R_NO_SLOT);
        else if (sram != SYMBOL_SRAM)
          expect_gate(write_gate, slot_valid[written % RING], slot_valid[written % RING] ? R_VALID : R_EMPTY,
                      written);
        else if (idle_before[port])
          expect_gate(write_gate, 0, R_WAS_IDLE, written);
        else
          expect_gate(write_gate, 1, R_OWN_SLOT, written);
      end

      // LIFO
      step = cycle - port - FIRST_BURST;
      if (idle)
        lifo_mode[port] = LIFO_IDLE;
      else if (step >= 0 && step % BLOCK_CYCLES < BLOCK) begin
        lifo_mode[port] = LIFO_WRITE;
        lifo_block[port] = step / BLOCK_CYCLES;
        lifo_column[port] = BLOCK - 1 - step % BLOCK_CYCLES;
      end else
        lifo_mode[port] = LIFO_NONE;
    end
  endtask

  // BOUNDS
  // Independent of the idle model: the port gate passes the edge after a cycle with CTRL.EN at 1,
  // and none of the port's gates passes an edge more than 362 cycles after CTRL.EN fell.
  task automatic expect_bounds();
    for (int port = 0; port < 2; port++) begin
      if (enable[port] === 1'b1)
        low_since[port] = -1;
      else if (low_since[port] < 0)
        low_since[port] = cycle;
      if (enable_before_known && enable_before[port])
        expect_bound(gate_of(port, PORT_CLOCK), 1, R_ENABLED, cycle - 1);
      if (low_since[port] >= 0 && cycle - low_since[port] > CLOSE_BOUND)
        for (int offset = 0; offset < PORT_GATES; offset++)
          expect_bound(gate_of(port, offset), 0, R_LONG_OFF, low_since[port]);
    end
  endtask

  // ERROR COUNTERS
  // A counter takes the edge at the end of a cycle with its event, its clear or a core reset.
  // A clear request lasts two core cycles and clears in the first.
  task automatic expect_counters(input bit in_reset);
    for (int counter = 0; counter < 4; counter++) begin
      int  gate;
      bit  clear;
      gate = COUNTER + counter;
      clear = clear_request[counter] === 1'b1 && !request_before[counter];
      if (in_reset) begin
        expect_gate(gate, 1, R_RESET);
        counter_edges[2] += !scan_now;
      end else if (count_event[counter] === 1'bx || count_event[counter] === 1'bz
                   || clear_request[counter] === 1'bx || clear_request[counter] === 1'bz)
        fault(G_COUNTER, $sformatf("the event or clear request of %s is unknown", counter_name(counter)));
      else if (clear) begin
        expect_gate(gate, 1, R_CLEAR, counter);
        counter_edges[1] += !scan_now;
      end else if (count_event[counter]) begin
        expect_gate(gate, 1, R_EVENT, counter);
        counter_edges[0] += !scan_now;
      end else
        expect_gate(gate, 0, R_NO_COUNT, counter);
      request_before[counter] = clear_request[counter] === 1'b1;
    end
  endtask

  // THE NEXT EDGE
  task automatic next_cycle();
    bit in_reset;
    if (!resolved)
      resolve_gates();
    in_reset = core_reset_n !== 1'b1;
    if (!started) begin
      if (core_reset_n !== 1'b0)
        return;
      started = 1'b1;
      edge_base = edge_count;
      unknown_base = unknown_count;
    end

    expected = '{default: UNCHECKED};
    bound = '{default: UNCHECKED};
    pin = '{default: UNCHECKED};
    scan_now = scan_en === 1'b1;
    cycle = in_reset ? -1 : (reset_before ? 0 : cycle + 1);

    if (in_reset) begin
      expect_reset(!reset_before || !known);
    end else begin
      take_slot();
      decide_idle();
      expect_running();
      expect_bounds();
      for (int port = 0; port < 2; port++)
        time_closing(port);
    end
    expect_counters(in_reset);

    // SRAM pins
    for (int port = 0; port < 2; port++)
      for (int sram = 0; sram < 4; sram++) begin
        pin[gate_of(port, READ + sram)] = read_enable[port][sram] === 1'b1 ? 1 :
                                          read_enable[port][sram] === 1'b0 ? 0 : UNCHECKED;
        pin[gate_of(port, WRITE + sram)] = write_enable[port][sram] === 1'b1 ? 1 :
                                           write_enable[port][sram] === 1'b0 ? 0 : UNCHECKED;
        if (known && (pin[gate_of(port, READ + sram)] == UNCHECKED || pin[gate_of(port, WRITE + sram)] == UNCHECKED))
          fault(G_READ, $sformatf("an enable pin of u_sram_%s is unknown", port_letter(port)));
      end

    if (scan_now) begin
      expected = '{default: 1};
      reason = '{default: R_SCAN};
      for (int port = 0; port < 2; port++)
        lifo_mode[port] = LIFO_ALL;
    end

    for (int port = 0; port < 2; port++) begin
      enable_before[port] = enable[port] === 1'b1;
      idle_before[port] = idle_now[port];
      idle_now[port] = idle_next[port];
    end
    enable_before_known = !in_reset;
    loop_now = loop_next;
    known = known || in_reset;
    reset_before = in_reset;
  endtask

  // COMPARISON
  task automatic compare(input int gate, input bit took, input byte want, input byte why, input int at,
                         input string rule);
    if (want == UNCHECKED || took == want[0])
      return;
    fault(group_of(gate), $sformatf("%s %s, %s%s", gate_name(gate), took ? "passed an edge" : "missed the edge",
                    reason_text(why, at), rule));
  endtask

  task automatic compare_lifo(input int port, input bit [43:0] took);
    int count;
    int entry;
    string name;
    name = $sformatf("u_port_%s.u_lifo", port_letter(port));
    count = $countones(took);
    entry = -1;
    for (int e = 0; e < BLOCK; e++)
      if (took[e])
        entry = e;
    case (lifo_mode[port])
      LIFO_ALL:
        if (count != BLOCK)
          fault(G_LIFO, $sformatf("%0d entries of %s passed the edge, all 44 must, %s", count, name,
                          reason_text(scan_now ? R_SCAN : R_RESET, 0)));
      LIFO_IDLE, LIFO_NONE:
        if (count != 0)
          fault(G_LIFO, $sformatf("entry %0d of %s passed an edge, %s", entry, name,
                          lifo_mode[port] == LIFO_IDLE ? "the port is idle" : "no column is written"));
      LIFO_WRITE: begin
        int   column;
        int   block;
        bit   ascending;
        column = lifo_column[port];
        block = lifo_block[port];
        if (count != 1)
          fault(G_LIFO, $sformatf("%0d entries of %s passed an edge for column %0d of block %0d, one must", count, name,
                          column, block));
        else if (entry != column && entry != BLOCK - 1 - column)
          fault(G_LIFO, $sformatf("entry %0d of %s took column %0d of block %0d", entry, name, column, block));
        else begin
          ascending = entry != column;
          if (orientation_block[port] < 0) begin
            orientation_block[port] = block;
            orientation_ascending[port] = ascending;
          end else if (ascending != (orientation_ascending[port] ^ ((block - orientation_block[port]) % 2 == 1)))
            fault(G_LIFO, $sformatf("entry %0d of %s took column %0d of block %0d, the burst runs the same way as the one before",
                            entry, name, column, block));
        end
      end
      default: ;
    endcase
    if (count > 0)
      opened[G_LIFO]++;
    else
      stopped[G_LIFO]++;
    for (int e = 0; e < BLOCK; e++)
      if (took[e])
        gate_opened[gate_of(port, ENTRY + e)]++;
  endtask

  task automatic compare_edges();
    bit        took [GATES];
    bit [43:0] entries [2];
    for (int gate = 0; gate < GATES; gate++) begin
      int probe;
      int edges;
      int unknown;
      probe = probe_of[gate];
      edges = edge_count[probe] - edge_base[probe];
      unknown = unknown_count[probe] - unknown_base[probe];
      edge_base[probe] = edge_count[probe];
      unknown_base[probe] = unknown_count[probe];
      took[gate] = edges > 0;
      if (edges + unknown > 1)
        fault(group_of(gate), $sformatf("%s passed %0d rising edges in one cycle", gate_name(gate), edges + unknown));
      if (edges + unknown > 0 && edge_time[probe] != core_edge_time)
        fault(group_of(gate), $sformatf("%s rose at %0.3f ns, away from the edge of clk_core", gate_name(gate), edge_time[probe]));
      if (unknown > 0 && (expected[gate] != UNCHECKED || pin[gate] != UNCHECKED))
        fault(group_of(gate), $sformatf("%s rose to an unknown level", gate_name(gate)));
    end

    for (int gate = 0; gate < GATES; gate++) begin
      int group;
      group = group_of(gate);
      compare(gate, took[gate], bound[gate], bound_reason[gate], bound_cycle[gate], " (bound)");
      if (group == G_LIFO) begin
        entries[(gate - SHARED) / PORT_GATES][(gate - SHARED) % PORT_GATES - ENTRY] = took[gate];
        continue;
      end
      compare(gate, took[gate], expected[gate], reason[gate], reason_cycle[gate], "");
      compare(gate, took[gate], pin[gate], took[gate] ? R_PIN_LOW : R_PIN_HIGH, 0, " (pin)");
      if (expected[gate] == UNCHECKED)
        skipped[group]++;
      else begin
        if (expected[gate] == 1)
          opened[group]++;
        else
          stopped[group]++;
        if (expected[gate] == 1 && took[gate])
          gate_opened[gate]++;
      end
    end

    for (int port = 0; port < 2; port++)
      compare_lifo(port, entries[port]);

    // The loop stops for an even number of cycles, so each port's metrics return to their stage.
    if (cycle >= 0 && !scan_now) begin
      if (!took[LOOP])
        loop_missed++;
      else begin
        if (loop_missed % 2 == 1)
          fault(G_LOOP, $sformatf("u_acs_array.u_loop_clock resumed after %0d missed edges, an odd number", loop_missed));
        loop_missed = 0;
      end
    end else
      loop_missed = 0;
    cycles_checked++;
  endtask

  always @(negedge clk_core) begin
    if (started)
      compare_edges();
    next_cycle();
  end

  // SUMMARY
  function automatic string padded(input string text, input int width);
    string line;
    line = text;
    while (line.len() < width)
      line = {line, " "};
    return line;
  endfunction

  function automatic void summarize();
    $display("tcd_gating_edges: %0d gates, %0d core cycles, %0d closings timed, %0d faults", GATES, cycles_checked,
             closings_timed, faults);
    for (int group = 0; group < G_CLOSING; group++)
      $display("tcd_gating_edges:   %s %8d edges %8d stops %6d unchecked %6d faults", padded(group_name(group), 20),
               opened[group], stopped[group], skipped[group], group_faults[group]);
    $display("tcd_gating_edges:   %s %8d for events %6d for clears %6d in reset", padded("counter edges", 20),
             counter_edges[0], counter_edges[1], counter_edges[2]);
    $display("tcd_gating_edges:   %s %6d faults of the idle model against the closing time",
             padded(group_name(G_CLOSING), 20), group_faults[G_CLOSING]);
    $display("tcd_gating_edges:   %s %6d faults", padded(group_name(G_PHASE), 20), group_faults[G_PHASE]);
  endfunction

  final begin
    int unopened;
    unopened = 0;
    for (int gate = 0; gate < GATES; gate++)
      if (gate_opened[gate] == 0) begin
        if (unopened < 4)
          $display("tcd_gating_edges: %s never took an expected edge", gate_name(gate));
        unopened++;
      end
    summarize();
    if (faults == 0 && resolved && cycles_checked > 0 && unopened == 0)
      $display("EDGES PASS");
    else begin
      $display("EDGES FAIL");
      if (faults == 0)
        $error("tcd_gating_edges: %0d gates never took an expected edge in %0d cycles", unopened, cycles_checked);
    end
  end

endmodule

bind tcd tcd_gating_edge_check u_gating_edges (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .sym_valid    (sym_valid),
    .sym_port     (sym_port),
    .sym_phase    (sym_phase),
    .enable       (u_csr.enable),
    .read_enable  ({u_sram_sym_b.u_macro.ren_in, u_sram_dhi_b.u_macro.ren_in, u_sram_dlo_b.u_macro.ren_in,
                    u_sram_dec_b.u_macro.ren_in, u_sram_sym_a.u_macro.ren_in, u_sram_dhi_a.u_macro.ren_in,
                    u_sram_dlo_a.u_macro.ren_in, u_sram_dec_a.u_macro.ren_in}),
    .write_enable ({u_sram_sym_b.u_macro.wen_in, u_sram_dhi_b.u_macro.wen_in, u_sram_dlo_b.u_macro.wen_in,
                    u_sram_dec_b.u_macro.wen_in, u_sram_sym_a.u_macro.wen_in, u_sram_dhi_a.u_macro.wen_in,
                    u_sram_dlo_a.u_macro.wen_in, u_sram_dec_a.u_macro.wen_in}),
    .count_event  ({protocol_error, corrected}),
    .clear_request(u_csr.clear_request)
);

bind tcd_clock_gate tcd_gate_probe u_edge_probe (.gated_clock(gated_clock));
