`timescale 1ns / 1ps

module tcd_counters_tb;

  localparam realtime PERIOD = 1ns;
  localparam logic [31:0] FULL = '1;
  // The counters have no load port, so they are counted up to two below
  // saturation at one event a cycle, about two minutes in the simulator.
  localparam longint unsigned RUN_UP = 64'(FULL) - 2;

  // DESIGN
  logic             clk = 1'b0;
  logic             reset_n = 1'b0;
  logic             scan_en = 1'b0;
  logic [1:0]       corrected = '0;
  logic [1:0]       protocol_error = '0;
  logic [3:0]       clear_request = '0;
  logic [3:0][31:0] counts;

  tcd_counters dut (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .corrected     (corrected),
      .protocol_error(protocol_error),
      .clear_request (clear_request),
      .counts        (counts)
  );

  always #(PERIOD / 2) clk = !clk;

  // STEPS
  // Inputs change at the falling edge and the counts are checked a quarter
  // period after the rising edge. Events and clears are in the order of counts:
  // CORR_A, CORR_B, PROT_A, PROT_B.
  int unsigned errors = 0;
  int unsigned steps = 0;

  task automatic drive(input logic [3:0] events, input logic [3:0] clears);
    {protocol_error, corrected} = events;
    clear_request = clears;
  endtask

  task automatic expect_counts(input string what, input logic [31:0] c0, input logic [31:0] c1,
                               input logic [31:0] c2, input logic [31:0] c3);
    logic [3:0][31:0] expected;
    expected = {c3, c2, c1, c0};
    for (int i = 0; i < 4; i++)
      if (counts[i] !== expected[i]) begin
        if (errors < 16)
          $display("%s: counter %0d is %h, expected %h", what, i, counts[i], expected[i]);
        errors++;
      end
  endtask

  task automatic step(input string what, input logic [3:0] events, input logic [3:0] clears,
                      input logic [31:0] c0, input logic [31:0] c1, input logic [31:0] c2,
                      input logic [31:0] c3);
    @(negedge clk);
    drive(events, clears);
    @(posedge clk);
    #(PERIOD / 4);
    steps++;
    expect_counts(what, c0, c1, c2, c3);
  endtask

  // RUN
  initial begin
    // RESET
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    #(PERIOD / 4);
    expect_counts("after reset", 0, 0, 0, 0);

    // RUN UP
    // One event a cycle on every counter for exactly RUN_UP rising edges. The
    // wait ends a quarter period after the last of them, clear of the next
    // falling edge.
    @(negedge clk);
    drive(4'b1111, 4'b0000);
    #(PERIOD * RUN_UP - PERIOD / 4);
    expect_counts("run up", FULL - 2, FULL - 2, FULL - 2, FULL - 2);
    $display("run up: %0d events on each counter", RUN_UP);

    // SATURATION
    step("one below full", 4'b1111, 4'b0000, FULL - 1, FULL - 1, FULL - 1, FULL - 1);
    step("full", 4'b1111, 4'b0000, FULL, FULL, FULL, FULL);
    repeat (3)
      step("held at full", 4'b1111, 4'b0000, FULL, FULL, FULL, FULL);
    step("full, no event", 4'b0000, 4'b0000, FULL, FULL, FULL, FULL);

    // CLEARS AT SATURATION
    // A request lasts two core cycles and clears at the first. An event at
    // that edge is lost, and one at the second edge counts.
    step("clear meets event, first cycle", 4'b1111, 4'b0101, 0, FULL, 0, FULL);
    step("clear meets event, second cycle", 4'b1111, 4'b0101, 1, FULL, 1, FULL);
    step("clear alone, first cycle", 4'b0000, 4'b1010, 1, 0, 1, 0);
    step("clear alone, second cycle", 4'b0000, 4'b1010, 1, 0, 1, 0);
    step("after the clears", 4'b1111, 4'b0000, 2, 1, 2, 1);

    $display("%0d checked steps after the run up, %0d counts wrong", steps, errors);
    if (errors) begin
      $display("BENCH FAIL: %0d counts wrong", errors);
      $fatal(1, "counter saturation");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
