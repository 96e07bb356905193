// Dump of every net and cell pin of the design over a window of core cycles, for the power
// reports. It is bound by module name, so any bench that instantiates tcd takes it.
module tcd_activity_window (
    input logic        clk_core,
    input logic        clk_axi,
    input logic        rst_core_n,
    input logic        rst_axi_n,
    input logic        sym_valid,
    input logic        sym_port,
    input logic        sb_valid,
    input logic        sb_port,
    input logic        s_axi_awvalid,
    input logic        s_axi_awready,
    input logic [7:0]  s_axi_awaddr,
    input logic        s_axi_wvalid,
    input logic        s_axi_wready,
    input logic [31:0] s_axi_wdata,
    input logic [3:0]  s_axi_wstrb
);

  string file;
  string symbols = "";                  // all, none or a (every port A slot, no port B slot)
  string idle = "none";                 // ports whose CTRL.EN bit is 0: none, b or ab
  int    from = 2000;                   // rising edges of clk_core before the window
  int    length = 4000;
  int    settle = 0;                    // core cycles from a port's CTRL.EN clear to the window
  int    edges = 0;
  int    symbols_in [2] = '{0, 0};
  int    symbols_out [2] = '{0, 0};
  bit    open = 1'b0;
  bit    closed = 1'b0;

  initial begin
    if (!$value$plusargs("activity=%s", file))
      $fatal(1, "tcd_activity_window: no +activity=FILE");
    void'($value$plusargs("activity_from=%d", from));
    void'($value$plusargs("activity_cycles=%d", length));
    void'($value$plusargs("activity_symbols=%s", symbols));
    void'($value$plusargs("activity_idle=%s", idle));
    void'($value$plusargs("activity_settle=%d", settle));
    if (symbols != "all" && symbols != "none" && symbols != "a")
      $fatal(1, "tcd_activity_window: +activity_symbols must be all, none or a, not '%s'", symbols);
    if (idle != "none" && idle != "b" && idle != "ab")
      $fatal(1, "tcd_activity_window: +activity_idle must be none, b or ab, not '%s'", idle);
    if (from < 1 || length < 2 || length % 2 != 0 || settle < 0)
      $fatal(1, "tcd_activity_window: window of %0d cycles from cycle %0d, %0d settling", length, from, settle);
  end

  // CTRL AS WRITTEN AT THE PINS
  // The handshakes are sampled at the falling clk_core edge before each rising clk_axi edge, where
  // zero-delay cell models cannot race the bench. The register takes a write a cycle or two
  // after this view of it, which the settling time covers.
  logic [1:0] ctrl = 2'bxx;
  logic       address_taken = 1'b0;
  logic       data_taken = 1'b0;
  logic [7:0] address;
  logic [7:0] data;
  int         off_since [2] = '{-1, -1};  // core cycle from which CTRL.EN has been 0
  int         off_at_open [2];
  logic [1:0] ctrl_at_open;

  always @(negedge clk_core) begin
    logic [1:0] written;
    if (clk_axi === 1'b0) begin
      written = ctrl;
      if (rst_axi_n !== 1'b1) begin
        written = 2'b11;
        address_taken = 1'b0;
        data_taken = 1'b0;
      end else begin
        if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
          address_taken = 1'b1;
          address = s_axi_awaddr;
        end
        if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
          data_taken = 1'b1;
          data = s_axi_wstrb[0] ? s_axi_wdata[7:0] : {6'd0, ctrl};
        end
        if (address_taken && data_taken) begin
          if (address[7:2] == 6'd0)
            written = data[1:0];
          address_taken = 1'b0;
          data_taken = 1'b0;
        end
      end
      for (int p = 0; p < 2; p++)
        if (written[p] !== 1'b0)
          off_since[p] = -1;
        else if (ctrl[p] !== 1'b0)
          off_since[p] = edges;
      ctrl = written;
    end

    // A core reset opens the gates, so a port's idle time starts again after it.
    if (rst_core_n !== 1'b1)
      for (int p = 0; p < 2; p++)
        if (off_since[p] >= 0)
          off_since[p] = edges;
  end

  function automatic bit expected_off(input int port);
    return idle == "ab" || (idle == "b" && port == 1);
  endfunction

  function automatic string port_name(input int port);
    return port == 0 ? "A" : "B";
  endfunction

  task automatic check_ports(input string moment);
    for (int p = 0; p < 2; p++)
      if (expected_off(p)) begin
        if (off_since[p] < 0)
          $error("activity window: port %s is on at the window's %s, expected off", port_name(p), moment);
        else if (from - off_since[p] < settle)
          $error("activity window: port %s was turned off at cycle %0d, only %0d cycles before the window (at least %0d)",
                 port_name(p), off_since[p], from - off_since[p], settle);
      end else if (ctrl[p] !== 1'b1)
        $error("activity window: port %s has CTRL.EN %b at the window's %s, expected on", port_name(p), ctrl[p],
               moment);
  endtask

  // WINDOW
  // The inputs are sampled at each rising edge, before the design acts on them.
  always @(posedge clk_core) begin
    edges++;
    if (open) begin
      if (sym_valid === 1'b1)
        symbols_in[sym_port === 1'b1]++;
      if (sb_valid === 1'b1)
        symbols_out[sb_port === 1'b1]++;
    end
    if (edges == from) begin
      check_ports("start");
      off_at_open = off_since;
      ctrl_at_open = ctrl;
      for (int p = 0; p < 2; p++)
        if (expected_off(p) && off_since[p] >= 0)
          $display("activity window: port %s off since core cycle %0d, %0d cycles before the window", port_name(p),
                   off_since[p], from - off_since[p]);
      $dumpfile(file);
      $dumpvars(0, tcd);
      open = 1'b1;
    end else if (edges == from + length) begin
      $dumpoff;
      $dumpflush;
      open = 1'b0;
      closed = 1'b1;
      $display("activity window: core cycles %0d to %0d, %0d symbols in and %0d out on port A, %0d in and %0d out on port B, dumped to %s",
               from, from + length, symbols_in[0], symbols_out[0], symbols_in[1], symbols_out[1], file);
      check_ports("end");
      if (off_since[0] != off_at_open[0] || off_since[1] != off_at_open[1] || ctrl !== ctrl_at_open)
        $error("activity window: CTRL or a core reset changed the ports' state inside the window");
      if (symbols == "all" && symbols_in[0] + symbols_in[1] != length)
        $error("activity window: %0d of %0d cycles carried a symbol, expected all", symbols_in[0] + symbols_in[1],
               length);
      if (symbols == "none" && symbols_in[0] + symbols_in[1] + symbols_out[0] + symbols_out[1] != 0)
        $error("activity window: %0d symbols in and %0d out, expected none", symbols_in[0] + symbols_in[1],
               symbols_out[0] + symbols_out[1]);
      if (symbols == "a" && (symbols_in[0] != length / 2 || symbols_out[0] != length / 2 || symbols_in[1] != 0
                             || symbols_out[1] != 0))
        $error("activity window: expected %0d symbols in and out on port A and none on port B", length / 2);
    end
  end

  final
    if (!closed)
      $error("activity window: the run ended after %0d cycles, before cycle %0d closed the window", edges,
             from + length);

endmodule

bind tcd tcd_activity_window u_activity_window (
    .clk_core     (clk_core),
    .clk_axi      (clk_axi),
    .rst_core_n   (rst_core_n),
    .rst_axi_n    (rst_axi_n),
    .sym_valid    (sym_valid),
    .sym_port     (sym_port),
    .sb_valid     (sb_valid),
    .sb_port      (sb_port),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb)
);
