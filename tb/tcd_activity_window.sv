// Dump of every net and cell pin of the design over a window of core cycles, for the power
// reports. It is bound by module name, so any bench that instantiates tcd takes it.
module tcd_activity_window (
    input logic clk_core,
    input logic sym_valid,
    input logic sb_valid
);

  string file;
  string symbols = "";                  // all or none, as the run expects in the window
  int    from = 2000;                   // rising edges of clk_core before the window
  int    length = 4000;
  int    edges = 0;
  int    symbols_in = 0;
  int    symbols_out = 0;
  bit    open = 1'b0;
  bit    closed = 1'b0;

  initial begin
    if (!$value$plusargs("activity=%s", file))
      $fatal(1, "tcd_activity_window: no +activity=FILE");
    void'($value$plusargs("activity_from=%d", from));
    void'($value$plusargs("activity_cycles=%d", length));
    void'($value$plusargs("activity_symbols=%s", symbols));
    if (symbols != "all" && symbols != "none")
      $fatal(1, "tcd_activity_window: +activity_symbols must be all or none, not '%s'", symbols);
    if (from < 1 || length < 1)
      $fatal(1, "tcd_activity_window: window of %0d cycles from cycle %0d", length, from);
  end

  // The inputs are sampled at each rising edge, before the design acts on them.
  always @(posedge clk_core) begin
    edges++;
    if (open) begin
      symbols_in += sym_valid === 1'b1;
      symbols_out += sb_valid === 1'b1;
    end
    if (edges == from) begin
      $dumpfile(file);
      $dumpvars(0, tcd);
      open = 1'b1;
    end else if (edges == from + length) begin
      $dumpoff;
      $dumpflush;
      open = 1'b0;
      closed = 1'b1;
      $display("activity window: core cycles %0d to %0d, %0d symbols in, %0d out, dumped to %s", from,
               from + length, symbols_in, symbols_out, file);
      if (symbols == "all" && symbols_in != length)
        $error("activity window: %0d of %0d cycles carried a symbol, expected all", symbols_in, length);
      if (symbols == "none" && (symbols_in != 0 || symbols_out != 0))
        $error("activity window: %0d symbols in and %0d out, expected none", symbols_in, symbols_out);
    end
  end

  final
    if (!closed)
      $error("activity window: the run ended after %0d cycles, before cycle %0d closed the window", edges,
             from + length);

endmodule

bind tcd tcd_activity_window u_activity_window (
    .clk_core (clk_core),
    .sym_valid(sym_valid),
    .sb_valid (sb_valid)
);
