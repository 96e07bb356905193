// Re-slicer of the uncoded bits from the stored symbol and the decided subset.
module tcd_reslicer
  import tcd_pkg::*;
(
    input  logic        clk,
    input  logic        column_valid,            // state loop cycle P
    input  logic [39:0] column_symbol,
    input  logic [2:0]  column_hard,
    input  logic [2:0]  decided_subset,
    output logic        valid,                   // cycle P+2
    output logic        corrected,
    output logic [1:0]  decided_bits,
    output logic [12:0] bits
);

  localparam logic [9:0] LEVEL_OFFSET = 10'd480;

  logic [3:0][9:0] shifted;                      // cycle P+1
  logic [2:0]      early_subset;
  logic            early_valid;
  logic            early_corrected;
  logic [3:0]      early_parities;
  logic [3:0][9:0] margin;                       // two's complement
  logic [11:0]     balance;
  logic            pairing;                      // cycle P+2
  logic [2:0]      late_subset;
  logic [3:0][3:0] upper;
  logic [3:0]      on_level;
  logic [3:0]      parities;
  logic [3:0]      high;
  logic [3:0][1:0] level;

  // SAMPLE OFFSET
  always_ff @(posedge clk) begin
    for (int i = 0; i < DIMENSIONS; i++) begin
      shifted[i] <= column_symbol[10*i +: 10] + LEVEL_OFFSET;
    end
    early_subset <= decided_subset;
    early_valid <= column_valid;
    early_corrected <= column_valid && decided_subset != column_hard;
  end

  // PAIRING
  // In each dimension the nearest 1D subset of each parity lies just below or just above the
  // sample, and their metrics differ by 256 - 8 y (255 when y is 0), y being the low six bits of
  // the offset sample. S1 - S0 is therefore a signed sum of four such margins and needs no squares.
  assign early_parities = subset_parities(early_subset);

  always_comb begin
    balance = 12'd0;
    for (int i = 0; i < DIMENSIONS; i++) begin
      margin[i] = shifted[i][5:0] == 6'd0 ? 10'd255 : 10'd256 - {1'b0, shifted[i][5:0], 3'd0};
      balance += early_parities[i] == shifted[i][6] ? {{2{margin[i][9]}}, margin[i]} : -{{2{margin[i][9]}}, margin[i]};
    end
  end

  always_ff @(posedge clk) begin
    pairing <= balance[11];
    late_subset <= early_subset;
    for (int i = 0; i < DIMENSIONS; i++) begin
      upper[i] <= shifted[i][9:6];
      on_level[i] <= shifted[i][5:0] == 6'd0;
    end
    valid <= early_valid;
    corrected <= early_corrected;
  end

  // 1D SUBSETS AND LEVELS
  // The subset just below the sample is given by bits 7:6 of the offset sample. The subset just
  // above it saturates at 255 when the sample sits on a level, and the tie then goes to the other
  // subset of that parity.
  assign parities = subset_parities(late_subset) ^ {4{pairing}};

  always_comb begin
    for (int i = 0; i < DIMENSIONS; i++) begin
      high[i] = parities[i] == upper[i][0] ? upper[i][1] : (upper[i][1] ^ upper[i][0]) && !on_level[i];
      level[i] = 2'((upper[i] - {2'd0, high[i], parities[i]} + 4'd2) >> 2);
    end
  end

  assign decided_bits = late_subset[2:1];
  assign bits = {pairing, high[3], high[2], high[1], high[0], level[3], level[2], level[1], level[0]};

endmodule
