// 2D and 4D subset metrics, the branch-metric copies of the ACS array and the hard subset.
module tcd_branch_metrics
  import tcd_pkg::*;
(
    input  logic                 clk,
    input  logic                 reset_n,
    input  logic                 scan_en,
    input  logic                 live_in,          // cycle t+3
    input  logic                 port_in,
    input  logic                 valid_in,
    input  logic [39:0]          symbol_in,
    input  logic [3:0][1:0][7:0] parity_metric,    // dimension, parity
    output logic                 live,             // cycle t+5
    output logic                 port,
    output logic                 valid,
    output logic [3:0][3:0][7:0] branch_metric,    // butterfly pair, branch
    output logic [39:0]          column_symbol,    // cycle t+7
    output logic [2:0]           column_hard
);

  logic                       half_live;            // cycle t+4
  logic                       half_port;
  logic                       half_valid;
  logic [39:0]                half_symbol;
  logic [1:0][3:0][7:0]       half_metric;          // half, 2D subset
  logic [1:0][3:0][7:0]       half_sum;
  logic [SUBSETS-1:0][7:0]    subset_sum;
  logic [SUBSETS-1:0][7:0]    subset_metric;        // cycle t+5, read from the copies
  logic [39:0]                subset_symbol;
  logic [1:0][1:0]            group_index;          // cycle t+6
  logic [1:0][7:0]            group_metric;
  logic [1:0][1:0]            group_best;
  logic [1:0][7:0]            group_least;
  logic [39:0]                group_symbol;
  logic                       group_valid;
  logic                       half_clock;
  logic                       copy_clock;
  logic                       group_clock;
  logic                       column_clock;

  // DATA CLOCKS
  // Each data stage loads only with a valid slot.
  tcd_clock_gate u_half_clock (
      .clk         (clk),
      .enable      (valid_in),
      .test_enable (scan_en),
      .gated_clock (half_clock)
  );

  tcd_clock_gate u_copy_clock (
      .clk         (clk),
      .enable      (half_valid),
      .test_enable (scan_en),
      .gated_clock (copy_clock)
  );

  tcd_clock_gate u_group_clock (
      .clk         (clk),
      .enable      (valid),
      .test_enable (scan_en),
      .gated_clock (group_clock)
  );

  tcd_clock_gate u_column_clock (
      .clk         (clk),
      .enable      (group_valid),
      .test_enable (scan_en),
      .gated_clock (column_clock)
  );

  // 2D METRICS
  // Each sum saturates at 255 here already, since the 4D metric does.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int t = 0; t < 4; t++) begin
        logic [8:0] sum;
        sum = parity_metric[2*h][t/2] + parity_metric[2*h+1][t%2];
        half_sum[h][t] = sum[8] ? 8'hFF : sum[7:0];
      end
    end
  end

  // 4D METRICS
  always_comb begin
    for (int z = 0; z < SUBSETS; z++) begin
      logic [3:0] parities;
      logic [8:0] direct;
      logic [8:0] complement;
      logic [8:0] least;
      parities = subset_parities(3'(z));
      direct = half_metric[0][{parities[0], parities[1]}] + half_metric[1][{parities[2], parities[3]}];
      complement = half_metric[0][{!parities[0], !parities[1]}] + half_metric[1][{!parities[2], !parities[3]}];
      least = (complement < direct) ? complement : direct;
      subset_sum[z] = least[8] ? 8'hFF : least[7:0];
    end
  end

  // BRANCH-METRIC COPIES
  // One copy for each pair of butterflies cuts the fan-out of the broadcast.
  // Butterflies 0 to 3 take the even subsets and 4 to 7 the odd ones. The
  // keep attribute on each block stops synthesis from merging the copies.
  for (genvar c = 0; c < 4; c++) begin : g_copy
    logic [3:0][7:0] copy;

    (* keep *)
    always_ff @(posedge copy_clock) begin
      for (int k = 0; k < 4; k++) begin
        copy[k] <= subset_sum[2*k + c/2];
      end
    end

    assign branch_metric[c] = copy;
  end

  always_comb begin
    for (int z = 0; z < SUBSETS; z++) begin
      subset_metric[z] = branch_metric[2*(z%2)][z/2];
    end
  end

  // HARD SUBSET
  // The lowest subset wins among equal metrics.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic       lower_index;
      logic       upper_index;
      logic [7:0] lower;
      logic [7:0] upper;
      lower_index = subset_metric[4*g+1] < subset_metric[4*g];
      upper_index = subset_metric[4*g+3] < subset_metric[4*g+2];
      lower = subset_metric[4*g + 32'(lower_index)];
      upper = subset_metric[4*g + 2 + 32'(upper_index)];
      group_best[g] = (upper < lower) ? {1'b1, upper_index} : {1'b0, lower_index};
      group_least[g] = (upper < lower) ? upper : lower;
    end
  end

  // PIPELINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_live <= 1'b0;
      half_port <= 1'b0;
      half_valid <= 1'b0;
      live <= 1'b0;
      port <= 1'b0;
      valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      half_live <= live_in;
      half_port <= port_in;
      half_valid <= valid_in;
      live <= half_live;
      port <= half_port;
      valid <= half_valid;
      group_valid <= valid;
    end
  end

  always_ff @(posedge half_clock) begin
    half_symbol <= symbol_in;
    half_metric <= half_sum;
  end

  always_ff @(posedge copy_clock) begin
    subset_symbol <= half_symbol;
  end

  always_ff @(posedge group_clock) begin
    group_symbol <= subset_symbol;
    group_index <= group_best;
    group_metric <= group_least;
  end

  always_ff @(posedge column_clock) begin
    column_symbol <= group_symbol;
    column_hard <= (group_metric[1] < group_metric[0]) ? {1'b1, group_index[1]} : {1'b0, group_index[0]};
  end

endmodule
