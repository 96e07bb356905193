// Clock gate wrapper around the library's integrated clock gate.
module tcd_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,     // scan shift
    output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_cell (
      .GCLK (gated_clock),
      .ENA  (enable),
      .SE   (test_enable),
      .CLK  (clk)
  );

endmodule
