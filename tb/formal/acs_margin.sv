// Bound into every ACS unit: the candidates of a pair differ by fewer than 16 steps of 32, so
// the pair margin never saturates.
module tcd_acs_margin_check (
    input logic [1:0][6:0] pair_steps
);

  always_comb
    for (int q = 0; q < 2; q++)
      assert (pair_steps[q] < 7'd16);

endmodule

bind tcd_acs_unit tcd_acs_margin_check u_margin_check (.pair_steps(pair_steps));
