// Soft-output 4D trellis decoder for two interleaved PHY ports.
module tcd
  import tcd_pkg::*;
#(
    parameter int REL_WINDOW = 24              // reliability window in symbols, 8 to 24
) (
    // CLOCKS AND RESETS
    input  logic        clk_core,
    input  logic        clk_axi,
    input  logic        rst_core_n,
    input  logic        rst_axi_n,

    // SYMBOLS IN
    input  logic        sym_valid,
    input  logic        sym_port,
    input  logic [39:0] sym_data,
    output logic        sym_phase,

    // SOFT BITS OUT
    output logic        sb_valid,
    output logic        sb_port,
    output logic [11:0] sb_llr,
    output logic [12:0] sb_bits,

    // AXI4-LITE
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [7:0]  s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [7:0]  s_axi_araddr,
    input  logic [2:0]  s_axi_arprot,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    // SCAN
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,               // stitched in the layout
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

  // Chains are stitched after placement, which drives these ports.
  assign scan_out = 16'b0;

  // RESETS
  logic core_reset_n;
  logic axi_reset_n;
  logic port_open;

  tcd_reset_control u_reset_control (
      .clk_core    (clk_core),
      .clk_axi     (clk_axi),
      .rst_core_n  (rst_core_n),
      .rst_axi_n   (rst_axi_n),
      .core_reset_n(core_reset_n),
      .axi_reset_n (axi_reset_n),
      .port_open   (port_open)
  );

  // CSRS AND COUNTERS
  logic [1:0]       enable;
  logic [7:0]       llr_scale;
  logic             llr_negate;
  logic [3:0]       clear_request;
  logic [3:0][31:0] counts;
  logic [1:0]       protocol_error;
  logic [1:0]       corrected;

  tcd_csr #(
      .REL_WINDOW(REL_WINDOW)
  ) u_csr (
      .clk          (clk_axi),
      .reset_n      (axi_reset_n),
      .port_open    (port_open),
      .s_axi_awvalid(s_axi_awvalid),
      .s_axi_awaddr (s_axi_awaddr),
      .s_axi_awprot (s_axi_awprot),
      .s_axi_awready(s_axi_awready),
      .s_axi_wvalid (s_axi_wvalid),
      .s_axi_wdata  (s_axi_wdata),
      .s_axi_wstrb  (s_axi_wstrb),
      .s_axi_wready (s_axi_wready),
      .s_axi_bvalid (s_axi_bvalid),
      .s_axi_bresp  (s_axi_bresp),
      .s_axi_bready (s_axi_bready),
      .s_axi_arvalid(s_axi_arvalid),
      .s_axi_araddr (s_axi_araddr),
      .s_axi_arprot (s_axi_arprot),
      .s_axi_arready(s_axi_arready),
      .s_axi_rvalid (s_axi_rvalid),
      .s_axi_rdata  (s_axi_rdata),
      .s_axi_rresp  (s_axi_rresp),
      .s_axi_rready (s_axi_rready),
      .counts       (counts),
      .enable       (enable),
      .llr_scale    (llr_scale),
      .llr_negate   (llr_negate),
      .clear_request(clear_request)
  );

  tcd_counters u_counters (
      .clk           (clk_core),
      .reset_n       (core_reset_n),
      .scan_en       (scan_en),
      .corrected     (corrected),
      .protocol_error(protocol_error),
      .clear_request (clear_request),
      .counts        (counts)
  );

  // INPUT REGISTER
  logic        input_live;
  logic        input_port;
  logic        input_valid;
  logic [39:0] input_data;
  logic [1:0]  enabled_in_flight;
  logic        column_enabled;

  tcd_input u_input (
      .clk               (clk_core),
      .reset_n           (core_reset_n),
      .scan_en           (scan_en),
      .sym_valid         (sym_valid),
      .sym_port          (sym_port),
      .sym_data          (sym_data),
      .enable            (enable),
      .sym_phase         (sym_phase),
      .live              (input_live),
      .port              (input_port),
      .valid             (input_valid),
      .data              (input_data),
      .protocol_error    (protocol_error),
      .enabled_in_flight (enabled_in_flight),
      .column_enabled    (column_enabled)
  );

  // FRONT END
  logic                 front_live;
  logic                 front_port;
  logic                 front_valid;
  logic [39:0]          front_symbol;
  logic [3:0][1:0][7:0] parity_metric;

  tcd_front_end u_front_end (
      .clk          (clk_core),
      .reset_n      (core_reset_n),
      .scan_en      (scan_en),
      .live_in      (input_live),
      .port_in      (input_port),
      .valid_in     (input_valid),
      .data_in      (input_data),
      .live         (front_live),
      .port         (front_port),
      .valid        (front_valid),
      .symbol       (front_symbol),
      .parity_metric(parity_metric)
  );

  // BRANCH METRICS
  logic                              branch_live;
  logic                              branch_port;
  logic                              branch_valid;
  logic [3:0][3:0][BRANCH_BITS-1:0]  branch_metric;
  logic [39:0]                       column_symbol;
  logic [2:0]                        column_hard;

  tcd_branch_metrics u_branch_metrics (
      .clk          (clk_core),
      .reset_n      (core_reset_n),
      .scan_en      (scan_en),
      .live_in      (front_live),
      .port_in      (front_port),
      .valid_in     (front_valid),
      .symbol_in    (front_symbol),
      .parity_metric(parity_metric),
      .live         (branch_live),
      .port         (branch_port),
      .valid        (branch_valid),
      .branch_metric(branch_metric),
      .column_symbol(column_symbol),
      .column_hard  (column_hard)
  );

  // ACS ARRAY AND BEST STATE
  logic                               column_live;
  logic                               column_port;
  logic                               column_valid;
  logic [2*STATES-1:0]                column_decisions;
  logic [4*STATES-1:0]                column_differences;
  logic [STATES-1:0][METRIC_BITS-1:0] path_metric;
  logic [4:0]                         best_state;
  logic                               loop_clock;
  logic [1:0]                         port_idle;

  tcd_acs_array u_acs_array (
      .clk               (clk_core),
      .reset_n           (core_reset_n),
      .scan_en           (scan_en),
      .port_idle         (port_idle),
      .live_in           (branch_live),
      .port_in           (branch_port),
      .valid_in          (branch_valid),
      .branch_metric     (branch_metric),
      .column_live       (column_live),
      .column_port       (column_port),
      .column_valid      (column_valid),
      .column_decisions  (column_decisions),
      .column_differences(column_differences),
      .path_metric       (path_metric),
      .loop_clock        (loop_clock)
  );

  tcd_best_state u_best_state (
      .clk        (loop_clock),
      .path_metric(path_metric),
      .best_state (best_state)
  );

  // PORT DECODERS AND THEIR SRAMS
  logic [1:0]        decision_write_enable;
  logic [1:0]        symbol_write_enable;
  logic [1:0][6:0]   write_address;
  logic [1:0]        read_enable;
  logic [1:0][6:0]   read_address;
  logic [1:0][63:0]  decision_write;
  logic [1:0][63:0]  difference_low_write;
  logic [1:0][63:0]  difference_high_write;
  logic [1:0][63:0]  symbol_write;
  logic [1:0][63:0]  decision_read;
  logic [1:0][63:0]  difference_low_read;
  logic [1:0][63:0]  difference_high_read;
  logic [1:0][63:0]  symbol_read;
  logic [1:0]        lifo_valid;
  logic [1:0]        lifo_corrected;
  logic [1:0][11:0]  lifo_llr;
  logic [1:0][12:0]  lifo_bits;

  tcd_port #(
      .PORT      (0),
      .REL_WINDOW(REL_WINDOW)
  ) u_port_a (
      .clk                       (clk_core),
      .reset_n                   (core_reset_n),
      .scan_en                   (scan_en),
      .column_live               (column_live),
      .column_port               (column_port),
      .column_valid              (column_valid),
      .column_decisions          (column_decisions),
      .column_differences        (column_differences),
      .column_symbol             (column_symbol),
      .column_hard               (column_hard),
      .column_enabled            (column_enabled),
      .enable                    (enable[0]),
      .enabled_in_flight         (enabled_in_flight[0]),
      .best_state                (best_state),
      .llr_scale                 (llr_scale),
      .idle                      (port_idle[0]),
      .decision_write_enable     (decision_write_enable[0]),
      .symbol_write_enable       (symbol_write_enable[0]),
      .sram_write_address        (write_address[0]),
      .sram_read_enable          (read_enable[0]),
      .sram_read_address         (read_address[0]),
      .decision_write_data       (decision_write[0]),
      .difference_low_write_data (difference_low_write[0]),
      .difference_high_write_data(difference_high_write[0]),
      .symbol_write_data         (symbol_write[0]),
      .decision_read_data        (decision_read[0]),
      .difference_low_read_data  (difference_low_read[0]),
      .difference_high_read_data (difference_high_read[0]),
      .symbol_read_data          (symbol_read[0]),
      .out_valid                 (lifo_valid[0]),
      .out_corrected             (lifo_corrected[0]),
      .out_llr                   (lifo_llr[0]),
      .out_bits                  (lifo_bits[0])
  );

  tcd_port #(
      .PORT      (1),
      .REL_WINDOW(REL_WINDOW)
  ) u_port_b (
      .clk                       (clk_core),
      .reset_n                   (core_reset_n),
      .scan_en                   (scan_en),
      .column_live               (column_live),
      .column_port               (column_port),
      .column_valid              (column_valid),
      .column_decisions          (column_decisions),
      .column_differences        (column_differences),
      .column_symbol             (column_symbol),
      .column_hard               (column_hard),
      .column_enabled            (column_enabled),
      .enable                    (enable[1]),
      .enabled_in_flight         (enabled_in_flight[1]),
      .best_state                (best_state),
      .llr_scale                 (llr_scale),
      .idle                      (port_idle[1]),
      .decision_write_enable     (decision_write_enable[1]),
      .symbol_write_enable       (symbol_write_enable[1]),
      .sram_write_address        (write_address[1]),
      .sram_read_enable          (read_enable[1]),
      .sram_read_address         (read_address[1]),
      .decision_write_data       (decision_write[1]),
      .difference_low_write_data (difference_low_write[1]),
      .difference_high_write_data(difference_high_write[1]),
      .symbol_write_data         (symbol_write[1]),
      .decision_read_data        (decision_read[1]),
      .difference_low_read_data  (difference_low_read[1]),
      .difference_high_read_data (difference_high_read[1]),
      .symbol_read_data          (symbol_read[1]),
      .out_valid                 (lifo_valid[1]),
      .out_corrected             (lifo_corrected[1]),
      .out_llr                   (lifo_llr[1]),
      .out_bits                  (lifo_bits[1])
  );

  // Port A's SRAMs sit in the north row, port B's in the south row.
  tcd_sram_2p u_sram_dec_a (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .read_enable  (read_enable[0]),
      .read_address (read_address[0]),
      .read_data    (decision_read[0]),
      .write_enable (decision_write_enable[0]),
      .write_address(write_address[0]),
      .write_data   (decision_write[0])
  );

  tcd_sram_2p u_sram_dlo_a (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .read_enable  (read_enable[0]),
      .read_address (read_address[0]),
      .read_data    (difference_low_read[0]),
      .write_enable (decision_write_enable[0]),
      .write_address(write_address[0]),
      .write_data   (difference_low_write[0])
  );

  tcd_sram_2p u_sram_dhi_a (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .read_enable  (read_enable[0]),
      .read_address (read_address[0]),
      .read_data    (difference_high_read[0]),
      .write_enable (decision_write_enable[0]),
      .write_address(write_address[0]),
      .write_data   (difference_high_write[0])
  );

  tcd_sram_2p u_sram_sym_a (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .read_enable  (read_enable[0]),
      .read_address (read_address[0]),
      .read_data    (symbol_read[0]),
      .write_enable (symbol_write_enable[0]),
      .write_address(write_address[0]),
      .write_data   (symbol_write[0])
  );

  tcd_sram_2p u_sram_dec_b (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .read_enable  (read_enable[1]),
      .read_address (read_address[1]),
      .read_data    (decision_read[1]),
      .write_enable (decision_write_enable[1]),
      .write_address(write_address[1]),
      .write_data   (decision_write[1])
  );

  tcd_sram_2p u_sram_dlo_b (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .read_enable  (read_enable[1]),
      .read_address (read_address[1]),
      .read_data    (difference_low_read[1]),
      .write_enable (decision_write_enable[1]),
      .write_address(write_address[1]),
      .write_data   (difference_low_write[1])
  );

  tcd_sram_2p u_sram_dhi_b (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .read_enable  (read_enable[1]),
      .read_address (read_address[1]),
      .read_data    (difference_high_read[1]),
      .write_enable (decision_write_enable[1]),
      .write_address(write_address[1]),
      .write_data   (difference_high_write[1])
  );

  tcd_sram_2p u_sram_sym_b (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .read_enable  (read_enable[1]),
      .read_address (read_address[1]),
      .read_data    (symbol_read[1]),
      .write_enable (symbol_write_enable[1]),
      .write_address(write_address[1]),
      .write_data   (symbol_write[1])
  );

  // OUTPUT REGISTER
  logic [11:0] output_llr;                     // sb_llr flip-flops

  tcd_output u_output (
      .clk           (clk_core),
      .reset_n       (core_reset_n),
      .lifo_valid    (lifo_valid),
      .lifo_corrected(lifo_corrected),
      .lifo_llr      (lifo_llr),
      .lifo_bits     (lifo_bits),
      .sb_valid      (sb_valid),
      .sb_port       (sb_port),
      .sb_llr        (output_llr),
      .sb_bits       (sb_bits),
      .corrected     (corrected)
  );

  // LLR SIGN
  // The sign is chosen behind the output flip-flops, because the LIFO read in front of them
  // has little setup slack. LLR_NEG comes straight from its clk_axi flop, so a write applies
  // from the symbol shown in the clk_core cycle that begins at the write's edge.
  assign sb_llr[5:0] = llr_negate ? -output_llr[5:0] : output_llr[5:0];
  assign sb_llr[11:6] = llr_negate ? -output_llr[11:6] : output_llr[11:6];

endmodule
