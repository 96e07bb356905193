// Constants and small functions of the trellis code, shared by every unit.
package tcd_pkg;

  // SIZES
  localparam int STATES = 32;
  localparam int SUBSETS = 8;
  localparam int DIMENSIONS = 4;
  localparam int METRIC_BITS = 12;       // path metric, compared modulo 4096
  localparam int BRANCH_BITS = 8;        // saturating branch metric
  localparam int DIFFERENCE_BITS = 4;    // stored margin to the best competitor
  localparam int BLOCK_COLUMNS = 44;
  localparam int LATENCY = 276;          // sym_* cycle to sb_* cycle

  // ENCODER MASKS
  localparam logic [4:0] MASK_Y0 = 5'b10010;
  localparam logic [4:0] MASK_Y1 = 5'b00111;
  localparam logic [4:0] MASK_Y2 = 5'b01110;

  // Predecessor of a state along branch k = {y2, y1}
  // Bit 4 of the shifted state is zero for every branch of this code.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] predecessor(input logic [4:0] state, input logic [1:0] branch);
    logic [4:0] shifted;
    shifted = state ^ (state[4] ? MASK_Y0 : 5'b0) ^ (branch[0] ? MASK_Y1 : 5'b0) ^ (branch[1] ? MASK_Y2 : 5'b0);
    return {shifted[3:0], state[4]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Subset of branch k into a state
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] branch_subset(input logic [4:0] state, input logic [1:0] branch);
    return {branch, state[4]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Parities of dimensions 0 to 3 for the first pairing of subset z
  function automatic logic [3:0] subset_parities(input logic [2:0] subset);
    logic [3:0] parities;
    parities[0] = 1'b0;
    parities[1] = subset[1];
    parities[2] = subset[2];
    parities[3] = subset[0] ^ subset[1] ^ subset[2];
    return parities;
  endfunction

  // Modulo compare of path metrics: a before b
  function automatic logic metric_less(input logic [METRIC_BITS-1:0] a, input logic [METRIC_BITS-1:0] b);
    logic [METRIC_BITS-1:0] difference;
    difference = a - b;
    return difference[METRIC_BITS-1];
  endfunction

endpackage
