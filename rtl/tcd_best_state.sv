// Best state of a column, the smallest path metric found over three register stages.
module tcd_best_state
  import tcd_pkg::*;
(
    input  logic                               clk,
    input  logic [STATES-1:0][METRIC_BITS-1:0] path_metric,   // cycle t+7
    output logic [4:0]                         best_state     // cycle t+10
);

  logic [7:0][1:0]             quad_index;       // cycle t+8
  logic [7:0][METRIC_BITS-1:0] quad_metric;
  logic [1:0][3:0]             half_index;       // cycle t+9
  logic [1:0][METRIC_BITS-1:0] half_metric;
  logic [1:0][1:0]             half_quad;
  logic [1:0][METRIC_BITS-1:0] half_least;

  // Position and value of the smallest of four metrics, the first among equals
  function automatic logic [METRIC_BITS+1:0] least_of_four(input logic [3:0][METRIC_BITS-1:0] metrics);
    logic                   lower_index;
    logic                   upper_index;
    logic [METRIC_BITS-1:0] lower;
    logic [METRIC_BITS-1:0] upper;
    lower_index = metric_less(metrics[1], metrics[0]);
    upper_index = metric_less(metrics[3], metrics[2]);
    lower = metrics[{1'b0, lower_index}];
    upper = metrics[{1'b1, upper_index}];
    return metric_less(upper, lower) ? {1'b1, upper_index, upper} : {1'b0, lower_index, lower};
  endfunction

  // STATES TO QUADS
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      {quad_index[g], quad_metric[g]} <= least_of_four(path_metric[4*g +: 4]);
    end
  end

  // QUADS TO HALVES
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      {half_quad[h], half_least[h]} = least_of_four(quad_metric[4*h +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_index[h] <= {half_quad[h], quad_index[4*h + 32'(half_quad[h])]};
      half_metric[h] <= half_least[h];
    end
  end

  // HALVES TO BEST
  always_ff @(posedge clk) begin
    best_state <= metric_less(half_metric[1], half_metric[0]) ? {1'b1, half_index[1]} : {1'b0, half_index[0]};
  end

endmodule
