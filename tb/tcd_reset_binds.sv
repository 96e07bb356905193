// A register inside the RTL, checked to change only at a rising edge of its
// clock. It is bound by module name, so only the RTL run takes this file.
module tcd_reset_edge_check #(
    parameter int    WIDTH = 1,
    parameter string NAME = ""
) (
    input logic             clk,
    input logic [WIDTH-1:0] value
);

  realtime last_edge = -1.0;

  initial tcd_reset_tb.edge_checks++;

  always @(posedge clk)
    last_edge = $realtime;

  always @(value) begin
    tcd_reset_tb.edge_changes++;
    if ($realtime != last_edge) begin
      if (tcd_reset_tb.edge_faults < 8)
        $display("%0.3f ns: %m: %s changed to %h between rising edges of its clock", $realtime, NAME, value);
      tcd_reset_tb.edge_faults++;
    end
  end

endmodule

bind tcd_reset_sync tcd_reset_edge_check #(.NAME("reset_n")) u_reset_n_edges (.clk(clk), .value(reset_n));
bind tcd_reset_control tcd_reset_edge_check #(.NAME("core_reset_n")) u_core_reset_edges (
    .clk(clk_core), .value(core_reset_n));
bind tcd_reset_control tcd_reset_edge_check #(.NAME("axi_reset_n")) u_axi_reset_edges (
    .clk(clk_axi), .value(axi_reset_n));
bind tcd_reset_control tcd_reset_edge_check #(.NAME("port_open")) u_port_open_edges (
    .clk(clk_axi), .value(port_open));
bind tcd_csr tcd_reset_edge_check #(.WIDTH(8), .NAME("llr_scale")) u_llr_scale_edges (
    .clk(clk), .value(llr_scale));
bind tcd_csr tcd_reset_edge_check #(.WIDTH(2), .NAME("enable")) u_enable_edges (.clk(clk), .value(enable));
