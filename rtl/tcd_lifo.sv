// Output LIFO of one port, which puts each decoded block back into slot order.
module tcd_lifo
  import tcd_pkg::*;
#(
    parameter int PORT = 0
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        idle,                    // the port's gates are closed
    input  logic        write,                   // cycle P+2 of a decode column
    input  logic        write_valid,
    input  logic        write_corrected,
    input  logic [11:0] write_llr,
    input  logic [12:0] write_bits,
    output logic        read_valid,              // cycle t+275 of the slot
    output logic        read_corrected,
    output logic [11:0] read_llr,
    output logic [12:0] read_bits,
    output logic        holds_valid
);

  localparam int ENTRIES = BLOCK_COLUMNS;
  localparam int PLACES = 64;                    // reach of the 6-bit read pointer
  localparam logic [5:0] LAST = 6'(ENTRIES - 1);

  logic [5:0]         write_entry;
  logic               ascending;                 // direction of the next burst and of the block being read
  logic               burst_end;
  logic [5:0]         read_entry;
  logic               read_second;               // second cycle of the port's slot pair
  logic [PLACES-1:0]  entry_valid;
  logic [25:0]        entry_payload [PLACES];    // corrected flag, LLRs and uncoded bits

  // WRITE POINTER
  // A burst writes one decoded block, last column first. The next burst runs the other way from
  // the entry where this one ended, so it writes each entry just after the entry has been read.
  assign burst_end = write && write_entry == (ascending ? LAST : 6'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_entry <= LAST;
      ascending <= 1'b0;
    end else if (burst_end) begin
      ascending <= !ascending;
    end else if (write) begin
      write_entry <= ascending ? write_entry + 6'd1 : write_entry - 6'd1;
    end
  end

  // READ POINTER
  // The block is read from the cycle after its burst, one entry in each of the port's slots. The
  // slot phase starts from reset so that the entry changes after the output register has taken it.
  // Before the first burst the pointer rests at an end, where only reset entries lie.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_entry <= 6'd0;
      read_second <= PORT == 0;
    end else begin
      read_second <= !read_second;
      if (burst_end) begin
        read_entry <= write_entry;
      end else if (read_second && read_entry != (ascending ? LAST : 6'd0)) begin
        read_entry <= ascending ? read_entry + 6'd1 : read_entry - 6'd1;
      end
    end
  end

  // ENTRIES
  // Each entry has its own clock gate in place of a load multiplexer on every flop. The gates
  // are open during reset so that the valid flags clear, and stay shut while the port is idle.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clock;
    logic        valid_flag;
    logic [25:0] payload;

    tcd_clock_gate u_entry_clock (
        .clk         (clk),
        .enable      (!reset_n || write && !idle && write_entry == 6'(e)),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!reset_n) begin
        valid_flag <= 1'b0;
      end else begin
        valid_flag <= write_valid;
      end
    end

    always_ff @(posedge entry_clock) begin
      payload <= {write_corrected, write_llr, write_bits};
    end

    assign entry_valid[e] = valid_flag;
    assign entry_payload[e] = payload;
  end

  // READ
  // The places past the last entry read as empty, so that the multiplexer is defined everywhere.
  for (genvar e = ENTRIES; e < PLACES; e++) begin : g_beyond
    assign entry_valid[e] = 1'b0;
    assign entry_payload[e] = 26'd0;
  end

  assign read_valid = entry_valid[read_entry];
  assign holds_valid = |entry_valid[ENTRIES-1:0];
  assign {read_corrected, read_llr, read_bits} = entry_payload[read_entry];

  // OVERWRITE
  // A burst runs behind the reads of the block before it and may reach the entry being read only
  // in the second cycle of its slot pair, after the output register has taken it.
  // Off until the first reset has acted, while the synchronized reset is still unknown.
  unread_overwrite : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      !write || (write_entry == read_entry ? read_second : ascending == (write_entry < read_entry)));

endmodule
