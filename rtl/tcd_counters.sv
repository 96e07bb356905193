// Saturating event counters on the core clock, cleared from the AXI side.
module tcd_counters (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [1:0]       corrected,         // by port
    input  logic [1:0]       protocol_error,
    input  logic [3:0]       clear_request,     // clk_axi, one AXI cycle long
    output logic [3:0][31:0] counts             // CORR_A, CORR_B, PROT_A, PROT_B
);

  logic [3:0] request_seen;
  logic [3:0] clear;
  logic [3:0] count_event;

  // A request lasts two core cycles, so only its first cycle clears.
  assign clear = clear_request & ~request_seen;
  assign count_event = {protocol_error, corrected};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_seen <= '0;
      counts <= '0;
    end else begin
      request_seen <= clear_request;
      for (int i = 0; i < 4; i++) begin
        if (clear[i]) begin
          counts[i] <= '0;
        end else if (count_event[i] && counts[i] != '1) begin
          counts[i] <= counts[i] + 32'd1;
        end
      end
    end
  end

endmodule
