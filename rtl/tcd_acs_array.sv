// Add-compare-select array of 32 states in eight radix-4 butterflies, shared by both ports.
module tcd_acs_array
  import tcd_pkg::*;
(
    input  logic                                clk,
    input  logic                                reset_n,
    input  logic                                scan_en,
    input  logic [1:0]                          port_idle,           // by port, its gates closed
    input  logic                                live_in,             // cycle t+5
    input  logic                                port_in,
    input  logic                                valid_in,
    input  logic [3:0][3:0][BRANCH_BITS-1:0]    branch_metric,       // butterfly pair, branch
    output logic                                column_live,         // cycle t+7
    output logic                                column_port,
    output logic                                column_valid,
    output logic [2*STATES-1:0]                 column_decisions,
    output logic [4*STATES-1:0]                 column_differences,
    output logic [STATES-1:0][METRIC_BITS-1:0]  path_metric,
    output logic                                loop_clock           // also clocks the best-state search
);

  // States of butterfly b are {b[2], 0, 0, b[1:0]} xor these members.
  localparam logic [3:0][4:0] MEMBERS = {5'b01110, 5'b01001, 5'b00111, 5'b00000};

  logic pair_live;                                 // cycle t+6
  logic pair_port;
  logic pair_valid;
  logic loop_open;
  logic select_clock;

  // Largest distance between two metrics of one port
  function automatic int metric_spread(input logic [STATES-1:0][METRIC_BITS-1:0] metrics);
    int lowest;
    int highest;
    lowest = 0;
    highest = 0;
    for (int s = 1; s < STATES; s++) begin
      logic signed [METRIC_BITS-1:0] offset;
      offset = metrics[s] - metrics[0];
      lowest = (int'(offset) < lowest) ? int'(offset) : lowest;
      highest = (int'(offset) > highest) ? int'(offset) : highest;
    end
    return highest - lowest;
  endfunction

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_live <= 1'b0;
      pair_port <= 1'b0;
      pair_valid <= 1'b0;
      column_live <= 1'b0;
      column_port <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      pair_live <= live_in;
      pair_port <= port_in;
      pair_valid <= valid_in;
      column_live <= pair_live;
      column_port <= pair_port;
      column_valid <= pair_valid;
    end
  end

  // LOOP CLOCK
  // With both ports idle the loop stages only pass the held metrics back and forth, so their
  // clock stops. It stops and starts only after a cycle in which port A's slot enters the pair
  // compare, so it is stopped for an even number of cycles and each port's metrics come back
  // in their own stage.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loop_open <= 1'b1;
    end else if (!port_in) begin
      loop_open <= !(&port_idle);
    end
  end

  tcd_clock_gate u_loop_clock (
      .clk         (clk),
      .enable      (loop_open || !reset_n),
      .test_enable (scan_en),
      .gated_clock (loop_clock)
  );

  // Decisions and differences load only with a valid slot.
  tcd_clock_gate u_select_clock (
      .clk         (clk),
      .enable      (pair_valid),
      .test_enable (scan_en),
      .gated_clock (select_clock)
  );

  // BUTTERFLIES
  // Butterflies 2p and 2p+1 read branch-metric copy p.
  for (genvar b = 0; b < 8; b++) begin : g_butterfly
    for (genvar m = 0; m < 4; m++) begin : g_state
      localparam logic [4:0] STATE = 5'(16 * (b / 4) + b % 4) ^ MEMBERS[m];

      logic [3:0][METRIC_BITS-1:0] predecessor_metric;

      for (genvar k = 0; k < 4; k++) begin : g_branch
        assign predecessor_metric[k] = path_metric[predecessor(STATE, 2'(k))];
      end

      tcd_acs_unit u_unit (
          .loop_clock,
          .select_clock,
          .reset_n,
          .pair_valid         (valid_in),
          .select_live        (pair_live),
          .select_valid       (pair_valid),
          .predecessor_metric,
          .branch_metric      (branch_metric[b/2]),
          .metric             (path_metric[STATE]),
          .decision           (column_decisions[2*STATE +: 2]),
          .difference         (column_differences[4*STATE +: 4])
      );
    end
  end

  // METRIC SPREAD
  // Off until the first reset has acted, while the synchronized reset is still unknown.
  spread_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) metric_spread(path_metric) <= 4 * 255)
    else $error("path metrics spread by %0d", metric_spread($sampled(path_metric)));

endmodule
