// Decision store control, traceback and output LIFO of one port.
module tcd_port #(
    parameter int PORT = 0,
    parameter int REL_WINDOW = 16
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         column_live,            // cycle t+7
    input  logic         column_port,
    input  logic         column_valid,
    input  logic [63:0]  column_decisions,
    input  logic [127:0] column_differences,
    input  logic [39:0]  column_symbol,
    input  logic [2:0]   column_hard,
    input  logic         column_enabled,
    input  logic         enable,                 // CTRL.EN of the port
    input  logic         enabled_in_flight,
    input  logic [4:0]   best_state,             // cycle t+10
    input  logic [7:0]   llr_scale,
    output logic         idle,                   // the port's gates are closed
    output logic         decision_write_enable,  // both difference SRAMs too
    output logic         symbol_write_enable,
    output logic [6:0]   sram_write_address,     // shared by the port's four SRAMs
    output logic         sram_read_enable,
    output logic [6:0]   sram_read_address,
    output logic [63:0]  decision_write_data,
    output logic [63:0]  difference_low_write_data,
    output logic [63:0]  difference_high_write_data,
    output logic [63:0]  symbol_write_data,
    input  logic [63:0]  decision_read_data,
    input  logic [63:0]  difference_low_read_data,
    input  logic [63:0]  difference_high_read_data,
    input  logic [63:0]  symbol_read_data,
    output logic         out_valid,              // cycle t+275
    output logic         out_corrected,
    output logic [11:0]  out_llr,
    output logic [12:0]  out_bits
);

  logic        run_start;
  logic        scale_load;
  logic        lifo_write;
  logic        current_valid;
  logic [39:0] current_symbol;
  logic [2:0]  current_hard;
  logic [2:0]  decided_subset;
  logic [1:0]  decided_bits;
  logic [7:0]  reliability;
  logic        decoded_valid;
  logic        decoded_corrected;
  logic [12:0] decoded_bits;
  logic [11:0] decoded_llr;
  logic        lifo_holds_valid;
  logic        port_clock;
  logic        tracer_clock;

  // SCHEDULE AND STORE
  tcd_schedule #(
      .PORT (PORT)
  ) u_schedule (
      .clk                  (clk),
      .reset_n              (reset_n),
      .scan_en              (scan_en),
      .column_live          (column_live),
      .column_port          (column_port),
      .column_valid         (column_valid),
      .column_decisions     (column_decisions),
      .column_differences   (column_differences),
      .column_symbol        (column_symbol),
      .column_hard          (column_hard),
      .column_enabled       (column_enabled),
      .enable               (enable),
      .enabled_in_flight    (enabled_in_flight),
      .lifo_holds_valid     (lifo_holds_valid),
      .idle                 (idle),
      .decision_write_enable(decision_write_enable),
      .symbol_write_enable  (symbol_write_enable),
      .write_address        (sram_write_address),
      .decision_word        (decision_write_data),
      .difference_low_word  (difference_low_write_data),
      .difference_high_word (difference_high_write_data),
      .symbol_word          (symbol_write_data),
      .read_enable          (sram_read_enable),
      .read_address         (sram_read_address),
      .run_start            (run_start),
      .scale_load           (scale_load),
      .lifo_write           (lifo_write)
  );

  // PORT CLOCKS
  // An idle port's traceback, re-slicer and LLR stop. The decided state and the tracers load
  // only on valid columns and at the start of a run.
  tcd_clock_gate u_port_clock (
      .clk         (clk),
      .enable      (!idle),
      .test_enable (scan_en),
      .gated_clock (port_clock)
  );

  tcd_clock_gate u_tracer_clock (
      .clk         (clk),
      .enable      (!idle && (run_start || current_valid)),
      .test_enable (scan_en),
      .gated_clock (tracer_clock)
  );

  // TRACEBACK
  tcd_traceback #(
      .REL_WINDOW (REL_WINDOW)
  ) u_traceback (
      .clk                  (port_clock),
      .tracer_clock         (tracer_clock),
      .decision_word        (decision_read_data),
      .difference_low_word  (difference_low_read_data),
      .difference_high_word (difference_high_read_data),
      .symbol_word          (symbol_read_data),
      .best_state           (best_state),
      .run_start            (run_start),
      .column_valid         (current_valid),
      .column_symbol        (current_symbol),
      .column_hard          (current_hard),
      .decided_subset       (decided_subset),
      .reliability          (reliability)
  );

  // RE-SLICER AND LLR
  tcd_reslicer u_reslicer (
      .clk            (port_clock),
      .column_valid   (current_valid),
      .column_symbol  (current_symbol),
      .column_hard    (current_hard),
      .decided_subset (decided_subset),
      .valid          (decoded_valid),
      .corrected      (decoded_corrected),
      .decided_bits   (decided_bits),
      .bits           (decoded_bits)
  );

  tcd_llr u_llr (
      .clk          (port_clock),
      .scale_load   (scale_load),
      .llr_scale    (llr_scale),
      .reliability  (reliability),
      .decided_bits (decided_bits),
      .llr          (decoded_llr)
  );

  // OUTPUT LIFO
  tcd_lifo #(
      .PORT (PORT)
  ) u_lifo (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .idle            (idle),
      .write           (lifo_write),
      .write_valid     (decoded_valid),
      .write_corrected (decoded_corrected),
      .write_llr       (decoded_llr),
      .write_bits      (decoded_bits),
      .read_valid      (out_valid),
      .read_corrected  (out_corrected),
      .read_llr        (out_llr),
      .read_bits       (out_bits),
      .holds_valid     (lifo_holds_valid)
  );

endmodule
