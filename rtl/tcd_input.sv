// Slot phase, block enables and the input register of the symbol stream.
module tcd_input
  import tcd_pkg::*;
(
    input  logic        clk,
    input  logic        reset_n,
    input  logic        sym_valid,
    input  logic        sym_port,
    input  logic [39:0] sym_data,
    input  logic [1:0]  enable,           // CTRL.EN_B, CTRL.EN_A
    output logic        sym_phase,
    output logic        live,             // input register, cycle t+1
    output logic        port,
    output logic        valid,
    output logic [39:0] data,
    output logic [1:0]  protocol_error
);

  localparam logic [5:0] LAST_COLUMN = 6'(BLOCK_COLUMNS - 1);

  logic [5:0] column;
  logic [1:0] block_enable;
  logic       slot_enable;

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

  always_ff @(posedge clk) begin
    data <= sym_data;
  end

endmodule
