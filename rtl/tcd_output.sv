// Output register of the decoded symbols, taking the two ports' LIFOs in turn.
module tcd_output (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [1:0]       lifo_valid,         // LIFO read of each port
    input  logic [1:0]       lifo_corrected,
    input  logic [1:0][11:0] lifo_llr,
    input  logic [1:0][12:0] lifo_bits,
    output logic             sb_valid,
    output logic             sb_port,
    output logic [11:0]      sb_llr,
    output logic [12:0]      sb_bits,
    output logic [1:0]       corrected           // a corrected symbol enters the output register
);

  logic turn;                                    // port of the slot that leaves in the next cycle
  logic valid;

  // TURN
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn <= 1'b1;
    end else begin
      turn <= !turn;
    end
  end

  // OUTPUT REGISTER
  assign valid = lifo_valid[turn];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sb_valid <= 1'b0;
      sb_port <= 1'b0;
      sb_llr <= 12'd0;
      sb_bits <= 13'd0;
    end else begin
      sb_valid <= valid;
      sb_port <= valid && turn;
      sb_llr <= valid ? lifo_llr[turn] : 12'd0;
      sb_bits <= valid ? lifo_bits[turn] : 13'd0;
    end
  end

  // CORRECTED EVENTS
  assign corrected[0] = !turn && lifo_valid[0] && lifo_corrected[0];
  assign corrected[1] = turn && lifo_valid[1] && lifo_corrected[1];

endmodule
