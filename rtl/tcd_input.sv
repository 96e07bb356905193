// Slot phase, block enables and the input register of the symbol stream.
module tcd_input
  import tcd_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        sym_valid,
    input  logic        sym_port,
    input  logic [39:0] sym_data,
    input  logic [1:0]  enable,           // CTRL.EN_B, CTRL.EN_A
    output logic        sym_phase,
    output logic        live,             // input register, cycle t+1
    output logic        port,
    output logic        valid,
    output logic [39:0] data,
    output logic [1:0]  protocol_error,
    output logic [1:0]  enabled_in_flight,  // by port, a slot with its block enabled, t+1 to t+7
    output logic        column_enabled      // block enable of the slot at t+7
);

  localparam logic [5:0] LAST_COLUMN = 6'(BLOCK_COLUMNS - 1);

  localparam int FLIGHT = 7;                     // input register to the column stage

  logic [5:0]        column;
  logic [1:0]        block_enable;
  logic              slot_enable;
  logic              data_clock;
  logic [FLIGHT-1:0] enabled_history;           // bit j: the slot of j+1 cycles ago

  // SLOT PHASE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sym_phase <= 1'b0;
    end else begin
      sym_phase <= !sym_phase;
    end
  end

  // COLUMN COUNT
  // Slot n of port A and slot n of port B are adjacent cycles, so one count
  // advanced after each port B slot gives the column of both ports.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column <= '0;
    end else if (sym_phase) begin
      column <= (column == LAST_COLUMN) ? '0 : column + 6'd1;
    end
  end

  // BLOCK ENABLES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_enable <= '0;
    end else if (column == '0) begin
      block_enable[sym_phase] <= enable[sym_phase];
    end
  end

  assign slot_enable = (column == '0) ? enable[sym_phase] : block_enable[sym_phase];

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      live <= 1'b0;
      port <= 1'b0;
      valid <= 1'b0;
      protocol_error <= '0;
    end else begin
      live <= 1'b1;
      port <= sym_phase;
      valid <= sym_valid && sym_port == sym_phase && slot_enable;
      protocol_error[0] <= sym_valid && !sym_port && sym_phase;
      protocol_error[1] <= sym_valid && sym_port && !sym_phase;
    end
  end

  // The data register loads only in the slots of an enabled port.
  tcd_clock_gate u_data_clock (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= sym_data;
  end

  // ENABLES IN FLIGHT
  // The pipeline never stalls, so the enable of each slot between the input register and the
  // column stage is kept here, and the ports alternate along it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enabled_history <= '0;
    end else begin
      enabled_history <= {enabled_history[FLIGHT-2:0], slot_enable};
    end
  end

  always_comb begin
    enabled_in_flight = '0;
    for (int j = 0; j < FLIGHT; j++) begin
      enabled_in_flight[sym_phase ^ !j[0]] |= enabled_history[j];
    end
  end

  assign column_enabled = enabled_history[FLIGHT-1];

endmodule
