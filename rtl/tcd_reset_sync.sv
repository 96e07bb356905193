// Two-stage synchronizer for an asynchronous reset input, assertion and release alike.
module tcd_reset_sync (
    input  logic clk,
    input  logic async_reset_n,
    output logic reset_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_reset_n;
    reset_n <= first_stage;
  end

endmodule
