// One stage of three reliability tracers, each following a competitor path of the decided path.
module tcd_tracer
  import tcd_pkg::*;
(
    input  logic        clk,                   // tracer clock, stopped on empty columns
    input  logic        run_start,
    input  logic [63:0] decisions,             // current column
    input  logic [14:0] entry_states,          // tracers for this stage at the next step
    input  logic [3:0]  entry_difference,
    output logic [14:0] moved_states,          // this stage's tracers moved through the current column
    output logic [3:0]  difference,
    output logic [5:0]  branches               // branch bits of each tracer in the current column
);

  localparam logic [3:0] EMPTY = 4'd15;

  logic [2:0][4:0] states;

  // STAGE REGISTERS
  // The three tracers enter together with the difference of one decided branch, so they share it.
  // An empty stage carries difference 15, which never lowers a reliability below the difference of
  // the decided branch itself, so no separate full flag is kept.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      states[t] <= entry_states[5*t +: 5];
    end
    difference <= run_start ? EMPTY : entry_difference;
  end

  // MOVE
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      branches[2*t +: 2] = decisions[2*states[t] +: 2];
      moved_states[5*t +: 5] = predecessor(states[t], branches[2*t +: 2]);
    end
  end

endmodule
