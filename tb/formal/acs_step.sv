// One step of the ACS units of one port, from any metrics that keep the bound of their common
// ancestors, for a proof that the step keeps that bound.
module tcd_acs_step
  import tcd_pkg::*;
#(
    parameter int FIRST = 0,           // pair of states whose new metrics are checked
    parameter int SECOND = 0           // FIRST itself for none
) (
    input logic                                    clk,
    input logic                                    reset_n,
    input logic                                    valid,
    input logic                                    live,
    input logic [STATES-1:0][METRIC_BITS-1:0]      previous,
    input logic [STATES-1:0][3:0][BRANCH_BITS-1:0] branch_metric
);

  // COMMON ANCESTORS
  // Smallest depth d at which two states have the same set of ancestors d steps back. Their
  // metrics then differ by at most d branch metrics of 255.
  function automatic logic [STATES-1:0] ancestors(input logic [STATES-1:0] states);
    logic [STATES-1:0] result;
    result = '0;
    for (int s = 0; s < STATES; s++)
      if (states[s])
        for (int k = 0; k < 4; k++)
          result[predecessor(5'(s), 2'(k))] = 1'b1;
    return result;
  endfunction

  function automatic int common_depth(input int first, input int second);
    logic [STATES-1:0] first_set;
    logic [STATES-1:0] second_set;
    int depth;
    first_set = STATES'(1) << first;
    second_set = STATES'(1) << second;
    depth = 0;
    while (first_set != second_set) begin
      first_set = ancestors(first_set);
      second_set = ancestors(second_set);
      depth++;
    end
    return depth;
  endfunction

  // PREVIOUS METRICS
  // Metrics of one port modulo 4096, within the bound in every pair.
  for (genvar a = 0; a < STATES; a++) begin : g_a
    for (genvar b = a + 1; b < STATES; b++) begin : g_b
      localparam int BOUND = 255 * common_depth(a, b);

      logic signed [METRIC_BITS-1:0] offset;

      assign offset = previous[a] - previous[b];

      always_comb
        assume (offset <= BOUND && offset >= -BOUND);
    end
  end

  // UNITS
  // Wired to their predecessors as in the array. Each unit has branch metrics of its own, and
  // the slot controls are free, so a step may update, hold or clear.
  logic [1:0]                         step = '0;
  logic                               valid_seen;
  logic [STATES-1:0][METRIC_BITS-1:0] metric;

  always_ff @(posedge clk) begin
    step <= (step == 2'd3) ? step : step + 2'd1;
    valid_seen <= valid;
  end

  for (genvar s = 0; s < STATES; s++) begin : g_state
    logic [3:0][METRIC_BITS-1:0] predecessor_metric;

    for (genvar k = 0; k < 4; k++) begin : g_branch
      assign predecessor_metric[k] = previous[predecessor(5'(s), 2'(k))];
    end

    tcd_acs_unit u_unit (
        .loop_clock        (clk),
        .select_clock      (clk),
        .reset_n,
        .pair_valid        (valid),
        .select_live       (live),
        .select_valid      (valid_seen),
        .predecessor_metric,
        .branch_metric     (branch_metric[s]),
        .metric            (metric[s]),
        .decision          (),
        .difference        ()
    );
  end

  // The step starts from the previous metrics, which every unit also holds as its own.
  always_comb
    if (step == 2'd0)
      assume (metric == previous);

  // NEW METRICS
  // Two cycles later, after the pair compare and the final select.
  if (FIRST != SECOND) begin : g_check
    localparam int BOUND = 255 * common_depth(FIRST, SECOND);

    logic signed [METRIC_BITS-1:0] offset;

    assign offset = metric[FIRST] - metric[SECOND];

    always_comb
      if (step == 2'd2)
        assert (offset <= BOUND && offset >= -BOUND);
  end

endmodule
