// LLRs of the two coded bits from their reliabilities and the port's LLR scale.
module tcd_llr (
    input  logic        clk,
    input  logic        scale_load,              // state loop on the first column of a decode block
    input  logic [7:0]  llr_scale,               // unsigned 4.4
    input  logic [7:0]  reliability,             // cycle P+1
    input  logic [1:0]  decided_bits,            // cycle P+2
    output logic [11:0] llr                      // cycle P+2
);

  localparam logic signed [8:0] LIMIT = 9'sd31;

  logic [7:0] scale;
  logic [7:0] late_reliability;

  // Scaled reliability with the sign of the bit, floored and clamped to +-31
  function automatic logic [5:0] bit_llr(input logic [3:0] magnitude, input logic [7:0] factor, input logic one);
    logic [11:0]        product;
    logic signed [12:0] signed_product;
    logic signed [8:0]  quotient;
    product = 12'(magnitude) * 12'(factor);
    signed_product = one ? -signed'({1'b0, product}) : signed'({1'b0, product});
    quotient = 9'(signed_product >>> 4);
    if (quotient > LIMIT) begin
      quotient = LIMIT;
    end else if (quotient < -LIMIT) begin
      quotient = -LIMIT;
    end
    return 6'(quotient);
  endfunction

  // SCALE PER DECODE BLOCK
  always_ff @(posedge clk) begin
    if (scale_load) begin
      scale <= llr_scale;
    end
  end

  // RELIABILITY, SECOND REGISTER
  always_ff @(posedge clk) begin
    late_reliability <= reliability;
  end

  assign llr = {bit_llr(late_reliability[7:4], scale, decided_bits[1]), bit_llr(late_reliability[3:0], scale, decided_bits[0])};

endmodule
