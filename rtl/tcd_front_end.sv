// Distances of each sample to its nearest levels and their 1D metrics.
module tcd_front_end
  import tcd_pkg::*;
(
    input  logic                 clk,
    input  logic                 reset_n,
    input  logic                 scan_en,
    input  logic                 live_in,          // input register, cycle t+1
    input  logic                 port_in,
    input  logic                 valid_in,
    input  logic [39:0]          data_in,
    output logic                 live,             // cycle t+3
    output logic                 port,
    output logic                 valid,
    output logic [39:0]          symbol,
    output logic [3:0][1:0][7:0] parity_metric     // dimension, parity
);

  logic                 distance_live;             // cycle t+2
  logic                 distance_port;
  logic                 distance_valid;
  logic [39:0]          distance_symbol;
  logic [3:0][1:0][6:0] distance;                  // 0 to 64 LSB
  logic [3:0][1:0][6:0] nearest;
  logic [3:0][1:0][7:0] metric;
  logic                 distance_clock;
  logic                 metric_clock;

  // NEAREST LEVELS
  // Levels of parity p lie at 32 + 64p modulo 128, and the nearer of the two
  // 1D subsets of one parity is always within 64 LSB. The minimum over both
  // subsets is therefore the metric of the distance wrapped at 7 bits.
  always_comb begin
    for (int i = 0; i < DIMENSIONS; i++) begin
      for (int p = 0; p < 2; p++) begin
        logic [6:0] offset;
        offset = data_in[10*i +: 7] - 7'(32 + 64 * p);
        nearest[i][p] = offset[6] ? -offset : offset;
      end
    end
  end

  // 1D METRICS
  // Only a distance of 64 sets bit 6, and its metric saturates.
  always_comb begin
    for (int i = 0; i < DIMENSIONS; i++) begin
      for (int p = 0; p < 2; p++) begin
        metric[i][p] = distance[i][p][6] ? 8'hFF : 8'((12'(distance[i][p][5:0]) * 12'(distance[i][p][5:0])) >> 4);
      end
    end
  end

  // PIPELINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      distance_live <= 1'b0;
      distance_port <= 1'b0;
      distance_valid <= 1'b0;
      live <= 1'b0;
      port <= 1'b0;
      valid <= 1'b0;
    end else begin
      distance_live <= live_in;
      distance_port <= port_in;
      distance_valid <= valid_in;
      live <= distance_live;
      port <= distance_port;
      valid <= distance_valid;
    end
  end

  // Each data stage loads only with a valid slot.
  tcd_clock_gate u_distance_clock (
      .clk         (clk),
      .enable      (valid_in),
      .test_enable (scan_en),
      .gated_clock (distance_clock)
  );

  tcd_clock_gate u_metric_clock (
      .clk         (clk),
      .enable      (distance_valid),
      .test_enable (scan_en),
      .gated_clock (metric_clock)
  );

  always_ff @(posedge distance_clock) begin
    distance_symbol <= data_in;
    distance <= nearest;
  end

  always_ff @(posedge metric_clock) begin
    symbol <= distance_symbol;
    parity_metric <= metric;
  end

endmodule
