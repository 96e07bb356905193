// Decision store writes and traceback read schedule of one port.
module tcd_schedule
  import tcd_pkg::*;
#(
    parameter int PORT = 0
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
    input  logic         column_enabled,         // block enable of the column
    input  logic         enable,                 // CTRL.EN of the port
    input  logic         enabled_in_flight,      // an enabled slot of the port before the column stage
    input  logic         lifo_holds_valid,
    output logic         idle,                   // the port's gates are closed
    output logic         decision_write_enable,  // cycle t+8, decisions and differences
    output logic         symbol_write_enable,
    output logic [6:0]   write_address,
    output logic [63:0]  decision_word,
    output logic [63:0]  difference_low_word,
    output logic [63:0]  difference_high_word,
    output logic [63:0]  symbol_word,
    output logic         read_enable,
    output logic [6:0]   read_address,
    output logic         run_start,              // the SRAM delivers the first column of a run
    output logic         scale_load,             // state loop on the first column of a decode block
    output logic         lifo_write              // two cycles after the state loop on a decode column
);

  localparam int LAST_COLUMN = BLOCK_COLUMNS - 1;
  localparam int FIRST_PART = 34;
  localparam int BLOCKS = 12;                    // block numbers are kept modulo 12

  logic        own_column;
  logic        symbol_load;
  logic        decision_load;
  logic        symbol_clock;
  logic        decision_clock;
  logic [1:0]  disabled_blocks;                  // whole blocks written with the enable off, up to 3
  logic        idle_next;
  logic [43:0] symbol_entry;
  logic [5:0]  write_column;                     // next column of the port
  logic [3:0]  write_block;
  logic        running;
  logic [5:0]  read_column;                      // next column to read
  logic [3:0]  read_block;
  logic        read_decode;                      // second half of a run
  logic        runs_decode;                      // every run after the first has a decode block
  logic        first_address;                    // first read of a run, address cycle
  logic [4:0]  decoding;                         // decode reads, address cycle to P+2

  // STORE ADDRESS
  // Three 34-word slots for the first part of a block and two 10-word slots for its last part,
  // each written in the opposite direction from its previous use.
  function automatic logic [6:0] store_address(input logic [3:0] block, input logic [5:0] column);
    logic [1:0] third;
    logic       reverse;
    logic [6:0] base;
    logic [6:0] offset;
    third = 2'(block % 4'd3);
    reverse = block % 4'd6 >= 4'd3;
    if (column < 6'(FIRST_PART)) begin
      base = 7'd34 * 7'(third);
      offset = reverse ? 7'd33 - 7'(column) : 7'(column);
    end else begin
      base = block[0] ? 7'd112 : 7'd102;
      offset = block[1] ? 7'd43 - 7'(column) : 7'(column) - 7'd34;
    end
    return base + offset;
  endfunction

  // COLUMN REGISTER
  // The symbol word is written in every slot of the port until it is idle, since a valid flag
  // left in the store would be decoded again. Decisions and differences are written only with
  // a valid column, because the traceback reads them only there.
  assign own_column = column_live && column_port == 1'(PORT);
  assign symbol_load = own_column && !idle;
  assign decision_load = own_column && column_valid;

  tcd_clock_gate u_symbol_clock (
      .clk         (clk),
      .enable      (symbol_load),
      .test_enable (scan_en),
      .gated_clock (symbol_clock)
  );

  tcd_clock_gate u_decision_clock (
      .clk         (clk),
      .enable      (decision_load),
      .test_enable (scan_en),
      .gated_clock (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decision_word <= column_decisions;
    difference_low_word <= column_differences[63:0];
    difference_high_word <= column_differences[127:64];
  end

  always_ff @(posedge symbol_clock) begin
    symbol_entry <= {column_valid, column_hard, column_symbol};
  end

  assign symbol_word = {20'd0, symbol_entry};

  // WRITE PORT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_write_enable <= 1'b0;
      symbol_write_enable <= 1'b0;
      write_column <= 6'd0;
      write_block <= 4'd0;
      running <= 1'b0;
    end else begin
      decision_write_enable <= decision_load;
      symbol_write_enable <= symbol_load && !idle_next;
      if (own_column) begin
        write_column <= write_column == 6'(LAST_COLUMN) ? 6'd0 : write_column + 6'd1;
        if (write_column == 6'(LAST_COLUMN)) begin
          write_block <= write_block == 4'(BLOCKS - 1) ? 4'd0 : write_block + 4'd1;
          running <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= store_address(write_block, write_column);
  end

  // IDLE
  // The gates close once the enable is off, three whole blocks have been written with their
  // enable off, so that no word of the store holds a valid column, no enabled slot is on its
  // way to the store, and the LIFO holds no valid entry. They open in the cycle after the
  // enable rises. The SRAM enables are registered from the next state of the flag, so that
  // the SRAMs stop and start with the other gated groups.
  assign idle_next = !enable && !enabled_in_flight && disabled_blocks == 2'd3 && !lifo_holds_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      disabled_blocks <= 2'd0;
      idle <= 1'b0;
    end else begin
      if (own_column && column_enabled) begin
        disabled_blocks <= 2'd0;
      end else if (own_column && write_column == 6'(LAST_COLUMN) && disabled_blocks != 2'd3) begin
        disabled_blocks <= disabled_blocks + 2'd1;
      end
      idle <= idle_next;
    end
  end

  // READ SCHEDULE
  // The first run starts after the port's block 0 and the runs then follow each other without a
  // gap, 88 reads each: the merge block newest first, then the decode block newest first.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_column <= 6'(LAST_COLUMN);
      read_block <= 4'd0;
      read_decode <= 1'b0;
      runs_decode <= 1'b0;
    end else if (running) begin
      if (read_column == 6'd0) begin
        read_column <= 6'(LAST_COLUMN);
        read_decode <= !read_decode;
        if (read_decode) begin
          read_block <= read_block >= 4'(BLOCKS - 2) ? read_block - 4'(BLOCKS - 2) : read_block + 4'd2;
          runs_decode <= 1'b1;
        end else begin
          read_block <= read_block == 4'd0 ? 4'(BLOCKS - 1) : read_block - 4'd1;
        end
      end else begin
        read_column <= read_column - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address <= store_address(read_block, read_column);
  end

  // RUN PIPELINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      first_address <= 1'b0;
      run_start <= 1'b0;
      decoding <= 5'd0;
    end else begin
      read_enable <= running && !idle_next;
      first_address <= running && !read_decode && read_column == 6'(LAST_COLUMN);
      run_start <= first_address;
      decoding <= {decoding[3:0], running && read_decode && runs_decode};
    end
  end

  assign scale_load = decoding[2] && !decoding[3];
  assign lifo_write = decoding[4];

endmodule
