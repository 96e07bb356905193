// Traceback of one port: column registers, decided state loop and reliability update.
module tcd_traceback
  import tcd_pkg::*;
#(
    parameter int REL_WINDOW = 16
) (
    input  logic        clk,                     // the port's clock, stopped while it is idle
    input  logic        tracer_clock,            // valid columns and run starts only
    input  logic [63:0] decision_word,           // SRAM read data
    input  logic [63:0] difference_low_word,
    input  logic [63:0] difference_high_word,
    // Bits 63:44 of the symbol word are written as zero and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] symbol_word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [4:0]  best_state,              // best state of the newest column
    input  logic        run_start,
    output logic        column_valid,            // state loop cycle P
    output logic [39:0] column_symbol,
    output logic [2:0]  column_hard,
    output logic [2:0]  decided_subset,
    output logic [7:0]  reliability              // cycle P+1, bit 1 in 7:4 and bit 0 in 3:0
);

  logic [63:0]      decisions;
  logic [127:0]     differences;
  logic [43:0]      symbol_entry;
  logic [4:0]       state;
  logic [1:0]       decision;
  logic [3:0]       branch_difference;
  logic [14:0]      competitor_states;
  logic [14:0]      entry_states [REL_WINDOW];
  logic [3:0]       entry_differences [REL_WINDOW];
  logic [14:0]      moved_states [REL_WINDOW];
  logic [3:0]       stage_differences [REL_WINDOW];
  logic [5:0]       tracer_branches [REL_WINDOW];
  logic [1:0]       stage_disagrees [REL_WINDOW];
  logic [1:0][14:0] bound;

  // Thermometer code of a difference: bit k is set when the difference exceeds k
  function automatic logic [14:0] thermometer(input logic [3:0] difference);
    logic [14:0] code;
    for (int k = 0; k < 15; k++) begin
      code[k] = difference > 4'(k);
    end
    return code;
  endfunction

  // Value of a thermometer code
  function automatic logic [3:0] thermometer_value(input logic [14:0] code);
    logic [15:0] extended;
    logic [3:0]  value;
    extended = {1'b0, code};
    value = 4'd0;
    for (int m = 1; m < 16; m++) begin
      value |= extended[m-1] && !extended[m] ? 4'(m) : 4'd0;
    end
    return value;
  endfunction

  // COLUMN REGISTERS
  always_ff @(posedge clk) begin
    decisions <= decision_word;
    differences <= {difference_high_word, difference_low_word};
    symbol_entry <= symbol_word[43:0];
  end

  assign column_valid = symbol_entry[43];
  assign column_hard = symbol_entry[42:40];
  assign column_symbol = symbol_entry[39:0];

  // DECIDED STATE
  always_ff @(posedge tracer_clock) begin
    state <= run_start ? best_state : predecessor(state, decision);
  end

  assign decision = decisions[2*state +: 2];
  assign branch_difference = differences[4*state +: 4];
  assign decided_subset = branch_subset(state, decision);

  // COMPETITORS
  assign competitor_states[4:0] = predecessor(state, decision == 2'd0 ? 2'd1 : 2'd0);
  assign competitor_states[9:5] = predecessor(state, decision <= 2'd1 ? 2'd2 : 2'd1);
  assign competitor_states[14:10] = predecessor(state, decision == 2'd3 ? 2'd2 : 2'd3);

  // TRACER STAGES
  for (genvar a = 0; a < REL_WINDOW; a++) begin : g_stage
    if (a == 0) begin : g_entry
      assign entry_states[a] = competitor_states;
      assign entry_differences[a] = branch_difference;
    end else begin : g_entry
      assign entry_states[a] = moved_states[a-1];
      assign entry_differences[a] = stage_differences[a-1];
    end

    tcd_tracer u_tracer (
        .clk               (tracer_clock),
        .run_start         (run_start),
        .decisions         (decisions),
        .entry_states      (entry_states[a]),
        .entry_difference  (entry_differences[a]),
        .moved_states      (moved_states[a]),
        .difference        (stage_differences[a]),
        .branches          (tracer_branches[a])
    );

    for (genvar i = 0; i < 2; i++) begin : g_bit
      assign stage_disagrees[a][i] = {tracer_branches[a][4+i], tracer_branches[a][2+i], tracer_branches[a][i]} != {3{decision[i]}};
    end
  end

  // RELIABILITY
  // With every difference as a thermometer code, the minimum over the stages in which a tracer
  // disagrees with a decided bit is one AND per code bit, which fits the state loop cycle.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      bound[i] = thermometer(branch_difference);
      for (int a = 0; a < REL_WINDOW; a++) begin
        bound[i] &= thermometer(stage_differences[a]) | {15{!stage_disagrees[a][i]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    reliability <= {thermometer_value(bound[1]), thermometer_value(bound[0])};
  end

endmodule
