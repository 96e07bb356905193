// Saturating event counters on the core clock, cleared from the AXI side.
module tcd_counters (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic [1:0]       corrected,         // by port
    input  logic [1:0]       protocol_error,
    input  logic [3:0]       clear_request,     // clk_axi, one AXI cycle long
    output logic [3:0][31:0] counts             // CORR_A, CORR_B, PROT_A, PROT_B
);

  logic [3:0] request_seen;
  logic [3:0] clear;
  logic [3:0] count_event;
  logic [3:0] count_clock;

  // A request lasts two core cycles, so only its first cycle clears.
  assign clear = clear_request & ~request_seen;
  assign count_event = {protocol_error, corrected};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_seen <= '0;
    end else begin
      request_seen <= clear_request;
    end
  end

  // COUNTER GATES
  // Each counter takes an edge only with its event, its clear or a core reset, and loads in
  // every cycle that it is clocked.
  for (genvar i = 0; i < 4; i++) begin : g_counter
    tcd_clock_gate u_count_clock (
        .clk        (clk),
        .enable     (count_event[i] | clear[i] | !reset_n),
        .test_enable(scan_en),
        .gated_clock(count_clock[i])
    );

    always_ff @(posedge count_clock[i]) begin
      if (!reset_n || clear[i]) begin
        counts[i] <= '0;
      end else begin
        counts[i] <= counts[i] + {31'd0, counts[i] != '1};
      end
    end
  end

endmodule
