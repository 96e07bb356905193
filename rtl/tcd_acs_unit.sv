// Radix-4 add-compare-select of one state, with its decision and difference.
module tcd_acs_unit
  import tcd_pkg::*;
(
    input  logic                        loop_clock,          // both loop stages
    input  logic                        select_clock,        // decision and difference, valid slots only
    input  logic                        reset_n,
    input  logic                        pair_valid,          // slot entering the pair compare
    input  logic                        select_live,         // slot entering the final select
    input  logic                        select_valid,
    input  logic [3:0][METRIC_BITS-1:0] predecessor_metric,  // by branch
    input  logic [3:0][BRANCH_BITS-1:0] branch_metric,
    output logic [METRIC_BITS-1:0]      metric,
    output logic [1:0]                  decision,
    output logic [DIFFERENCE_BITS-1:0]  difference
);

  logic [3:0][METRIC_BITS-1:0]     candidate;
  logic [1:0]                      pair_upper;
  logic [1:0][METRIC_BITS-1:0]     pair_winner;
  logic [1:0][6:0]                 pair_steps;
  logic [1:0][DIFFERENCE_BITS-1:0] pair_margin;
  logic [1:0][METRIC_BITS-1:0]     survivor;          // cycle t+6
  logic [1:0]                      survivor_branch;
  logic [1:0][DIFFERENCE_BITS-1:0] survivor_margin;
  logic                            upper_less;
  logic                            upper_wins;
  logic [6:0]                      gap_steps;
  logic [DIFFERENCE_BITS-1:0]      gap_margin;
  logic [DIFFERENCE_BITS-1:0]      margin;

  // Margin in steps of 32, saturated at 15
  function automatic logic [DIFFERENCE_BITS-1:0] scaled_margin(input logic [6:0] steps);
    return (steps[6:4] != '0) ? 4'hF : steps[3:0];
  endfunction

  // ADD
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate[k] = predecessor_metric[k] + METRIC_BITS'(branch_metric[k]);
    end
  end

  // PAIR COMPARE
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      pair_upper[q] = metric_less(candidate[2*q+1], candidate[2*q]);
      pair_winner[q] = pair_upper[q] ? candidate[2*q+1] : candidate[2*q];
      pair_steps[q] = 7'((pair_upper[q] ? candidate[2*q] - candidate[2*q+1] : candidate[2*q+1] - candidate[2*q]) >> 5);
      pair_margin[q] = scaled_margin(pair_steps[q]);
    end
  end

  // An empty slot loads the old metric as the lower survivor, and the final
  // select keeps it. Decisions and differences of that slot have no meaning.
  always_ff @(posedge loop_clock) begin
    survivor[0] <= pair_valid ? pair_winner[0] : metric;
    survivor[1] <= pair_winner[1];
    survivor_branch <= pair_upper;
    survivor_margin <= pair_margin;
  end

  // FINAL SELECT
  assign upper_less = metric_less(survivor[1], survivor[0]);
  assign upper_wins = select_valid && upper_less;
  assign gap_steps = 7'((upper_less ? survivor[0] - survivor[1] : survivor[1] - survivor[0]) >> 5);
  assign gap_margin = scaled_margin(gap_steps);
  assign margin = survivor_margin[upper_less];

  // The metric clears until the first slot reaches this stage after a reset,
  // because the survivors hold nothing before then.
  always_ff @(posedge loop_clock) begin
    if (!reset_n) begin
      metric <= '0;
    end else if (!select_live) begin
      metric <= '0;
    end else begin
      metric <= survivor[upper_wins];
    end
  end

  always_ff @(posedge select_clock) begin
    decision <= {upper_less, survivor_branch[upper_less]};
    difference <= (gap_margin < margin) ? gap_margin : margin;
  end

endmodule
