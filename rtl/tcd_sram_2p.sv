// Two-port SRAM of the decision store, 128 words of 64 bits, with a clock gate on each port.
module tcd_sram_2p (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,       // the cycle after the address
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data
);

  logic read_clock;
  logic write_clock;

  // CLOCK GATES
  // The macro charges every clock edge, so each port is clocked only in its access cycles.
  tcd_clock_gate u_read_clock (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clock (read_clock)
  );

  tcd_clock_gate u_write_clock (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clock (write_clock)
  );

  // MACRO
  fakeregfile_128x64 u_macro (
      .rclk      (read_clock),
      .wclk      (write_clock),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (read_data)
  );

  // READ AGAINST WRITE
  // The macro does not define a read of the word that is written at the same edge. The enables
  // are compared by case equality because they are unknown until the first edge in reset.
  read_meets_write : assert property (@(posedge clk)
      !(read_enable === 1'b1 && write_enable === 1'b1 && read_address == write_address));

endmodule
