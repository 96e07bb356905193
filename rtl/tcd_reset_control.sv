// Reset sequencing of both domains and the opening of the AXI port.
module tcd_reset_control (
    input  logic clk_core,
    input  logic clk_axi,
    input  logic rst_core_n,
    input  logic rst_axi_n,
    output logic core_reset_n,    // clk_core
    output logic axi_reset_n,     // clk_axi
    output logic port_open        // clk_axi, both domains out of reset
);

  // SYNCHRONIZERS
  // Both inputs are sampled on clk_axi, so that the port closes before either
  // domain enters reset and opens only after both have left it.
  logic core_request_n;
  logic axi_request_n;

  tcd_reset_sync u_core_sync (
      .clk          (clk_axi),
      .async_reset_n(rst_core_n),
      .reset_n      (core_request_n)
  );

  tcd_reset_sync u_axi_sync (
      .clk          (clk_axi),
      .async_reset_n(rst_axi_n),
      .reset_n      (axi_request_n)
  );

  // SEQUENCE
  // A request closes its side of the port at the next edge and resets the
  // domain one edge later. A release ends the reset at the next edge and
  // opens the port one edge later.
  logic core_open;
  logic core_hold_n;
  logic axi_open;

  always_ff @(posedge clk_axi) begin
    core_open <= core_request_n && core_hold_n;
    core_hold_n <= core_request_n || core_open;
    axi_open <= axi_request_n && axi_reset_n;
    axi_reset_n <= axi_request_n || axi_open;
  end

  assign port_open = core_open && axi_open;

  // CORE RESET
  always_ff @(posedge clk_core) begin
    core_reset_n <= core_hold_n;
  end

endmodule
