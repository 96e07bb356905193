--- a/tb/tcd_model.sv
+++ b/tb/tcd_model.sv
@@ -197,6 +197,7 @@
   // REGISTERS ON CLK_AXI
 
   logic [1:0]  ctrl_enable;
+  logic        llr_negate;            // CTRL.LLR_NEG
   logic [7:0]  llr_scale;
   logic [3:0]  clear_pulse;           // CORR_A, CORR_B, PROT_A, PROT_B
   logic [31:0] counter [4];           // same order, on clk_core
@@ -211,7 +212,7 @@
 
   function automatic logic [31:0] register_value(logic [7:0] address);
     case (address[7:2])
-      6'd0:    return {30'd0, ctrl_enable};
+      6'd0:    return {29'd0, llr_negate, ctrl_enable};
       6'd1:    return {24'd0, llr_scale};
       6'd2:    return counter[0];
       6'd3:    return counter[1];
@@ -231,6 +232,7 @@
   always_ff @(posedge clk_axi)
     if (axi_reset) begin
       ctrl_enable <= 2'b11;
+      llr_negate <= 1'b0;
       llr_scale <= 8'h10;
       clear_pulse <= 4'd0;
       write_address_held <= 1'b0;
@@ -248,7 +250,7 @@
         write_data_held <= 1'b0;
         s_axi_bvalid <= 1'b1;
         case (write_address[7:2])
-          6'd0: if (write_strobe[0]) ctrl_enable <= write_data[1:0];
+          6'd0: if (write_strobe[0]) {llr_negate, ctrl_enable} <= write_data[2:0];
           6'd1: if (write_strobe[0]) llr_scale <= write_data[7:0];
           6'd2: clear_pulse[0] <= 1'b1;
           6'd3: clear_pulse[1] <= 1'b1;
@@ -307,6 +309,7 @@
   logic [12:0] decoded_uncoded [2][256];
   logic        decoded_corrected [2][256];
   logic [7:0]  block_scale [2][4];
+  logic [11:0] llr_register;          // the output flip-flops of sb_llr
 
   // Smallest number of symbols in a merge block whose decode block held a
   // symbol, since the last core reset. The testbench reads it hierarchically.
@@ -532,7 +535,7 @@
       sym_phase <= 1'b0;
       sb_valid <= 1'b0;
       sb_port <= 1'b0;
-      sb_llr <= 12'd0;
+      llr_register <= 12'd0;
       sb_bits <= 13'd0;
       for (int i = 0; i < 4; i++)
         counter[i] <= 32'd0;
@@ -590,13 +593,13 @@
         scale = block_scale[out_port][((leaving >> 1) / BLOCK) & 3];
         sb_valid <= 1'b1;
         sb_port <= out_port[0];
-        sb_llr <= {llr_of(bits[1], reliability[7:4], scale), llr_of(bits[0], reliability[3:0], scale)};
+        llr_register <= {llr_of(bits[1], reliability[7:4], scale), llr_of(bits[0], reliability[3:0], scale)};
         sb_bits <= decoded_uncoded[out_port][out_slot];
         increment[out_port] = decoded_corrected[out_port][out_slot];
       end else begin
         sb_valid <= 1'b0;
         sb_port <= 1'b0;
-        sb_llr <= 12'd0;
+        llr_register <= 12'd0;
         sb_bits <= 13'd0;
       end
 
@@ -612,6 +615,16 @@
     end
   end
 
+  // OUTPUT SIGN
+
+  // LLR_NEG acts between the output flip-flops and the pins, so a symbol
+  // takes the bit as it stands in the cycle in which it is shown.
+  function automatic logic [5:0] negate(logic [5:0] llr);
+    return -llr;
+  endfunction
+
+  assign sb_llr = llr_negate ? {negate(llr_register[11:6]), negate(llr_register[5:0])} : llr_register;
+
   assign scan_out = 16'd0;
 
 endmodule
--- a/tb/tcd_tb.sv
+++ b/tb/tcd_tb.sv
@@ -582,8 +582,20 @@
   int          llr_clamped [2] = '{0, 0};  // +31 and -31 seen
   int          llr_zero = 0;
 
+  // sign of the clean symbols shown, against what was sent
+  typedef struct {
+    int       cycle;
+    bit       port;
+    bit       negated;
+  } shown_t;
+
+  localparam int SHOWN = 128;
+  shown_t      shown [$];
+  int          negated_shown = 0;
+  int          sign_reset_edge = -1;    // edge at which an AXI reset cleared LLR_NEG
+
   // shadow registers, as they stand in the current cycle
-  bit [1:0]    shadow_ctrl = 2'b11;
+  bit [2:0]    shadow_ctrl = 3'b011;    // LLR_NEG, EN_B, EN_A
   bit [7:0]    shadow_scale = 8'h10;
 
   // counters in the order CORR_A, CORR_B, PROT_A, PROT_B
@@ -599,7 +611,7 @@
   int          clear_collisions [4] = '{0, 0, 0, 0};  // clear and increment at one edge
   int          clear_alone [4] = '{0, 0, 0, 0};
 
-  bit [1:0]    history_ctrl [HISTORY];
+  bit [2:0]    history_ctrl [HISTORY];
   bit [7:0]    history_scale [HISTORY];
   int unsigned history_counter [4][HISTORY];
   bit          history_known [4][HISTORY];
@@ -649,7 +661,76 @@
     return int'($signed(llr[6*bit_index +: 6]));
   endfunction
 
-  task automatic check_clean_symbol(input record_t record, input int port);
+  // the LLRs in the sign of the decoder, before LLR_NEG
+  function automatic logic [11:0] plain_llr(input logic [11:0] llr, input bit negated);
+    logic [5:0] low;
+    logic [5:0] high;
+    low = -llr[5:0];
+    high = -llr[11:6];
+    return negated ? {high, low} : llr;
+  endfunction
+
+  // The sign of a clean symbol tells whether it was shown negated. A symbol
+  // with an LLR of 0 tells nothing.
+  task automatic note_sign(input record_t record, input int port);
+    shown_t entry;
+    int llr [2];
+    bit negated [2];
+    for (int i = 0; i < 2; i++) begin
+      llr[i] = llr_value(dut_sb_llr, i);
+      if (llr[i] == 0)
+        return;
+      negated[i] = record.coded[i] ? llr[i] > 0 : llr[i] < 0;
+    end
+    if (negated[0] != negated[1])
+      fail($sformatf("cycle %0d: port %0d symbol from cycle %0d is shown with one LLR negated and the other not",
+                     cycle, port, record.cycle));
+    entry.cycle = cycle;
+    entry.port = port[0];
+    entry.negated = negated[0];
+    shown.push_back(entry);
+    if (shown.size() > SHOWN)
+      void'(shown.pop_front());
+    negated_shown += negated[0];
+  endtask
+
+  function automatic string sign_name(input bit negated);
+    if (negated)
+      return "negated";
+    return "plain";
+  endfunction
+
+  // The clean symbols shown from cycle change_edge on carry the new sign and
+  // those before it the old one, on both ports. Both ports must show symbols
+  // in the cycles around it.
+  task automatic expect_sign_from(input int change_edge, input bit negated, input string what);
+    int first [2];
+    int last_before [2];
+    wait_cycles(8);
+    if (change_edge < 0)
+      fail($sformatf("%s: the bench did not see the edge at which LLR_NEG changed", what));
+    first = '{-1, -1};
+    last_before = '{-1, -1};
+    foreach (shown[k])
+      if (shown[k].cycle >= change_edge - 6 && shown[k].cycle <= change_edge + 5) begin
+        if (shown[k].negated != (shown[k].cycle >= change_edge ? negated : !negated))
+          fail($sformatf("%s: LLR_NEG changed at the edge of cycle %0d, but the port %0d symbol shown in cycle %0d is %s",
+                         what, change_edge, shown[k].port, shown[k].cycle, sign_name(shown[k].negated)));
+        if (shown[k].cycle >= change_edge && first[shown[k].port] < 0)
+          first[shown[k].port] = shown[k].cycle;
+        if (shown[k].cycle < change_edge)
+          last_before[shown[k].port] = shown[k].cycle;
+      end
+    for (int p = 0; p < 2; p++)
+      if (first[p] < 0 || last_before[p] < 0 || first[p] - last_before[p] != 2)
+        fail($sformatf("%s: port %0d showed no clean symbols just before and from cycle %0d", what, p, change_edge));
+    if (first[0] != change_edge && first[1] != change_edge)
+      fail($sformatf("%s: no clean symbol was shown in cycle %0d", what, change_edge));
+    $display("tcd_tb: %s at the edge of cycle %0d, first %s symbols in cycles %0d (A) and %0d (B)", what,
+             change_edge, sign_name(negated), first[0], first[1]);
+  endtask
+
+  task automatic check_clean_symbol(input record_t record, input int port, input logic [11:0] plain);
     int scale;
     if (dut_sb_bits !== record.uncoded)
       fail($sformatf("cycle %0d: port %0d symbol from cycle %0d has uncoded bits %h, %h were sent", cycle, port,
@@ -657,10 +738,10 @@
     scale = block_scale[port][((record.core_cycle >> 1) / BLOCK) & 3];
     for (int i = 0; i < 2; i++) begin
       int llr;
-      llr = llr_value(dut_sb_llr, i);
+      llr = llr_value(plain, i);
       if (record.coded[i] ? llr > 0 : llr < 0)
-        fail($sformatf("cycle %0d: port %0d symbol from cycle %0d decodes coded bit %0d wrong (LLR %0d, sent %0d)",
-                       cycle, port, record.cycle, i, llr, record.coded[i]));
+        fail($sformatf("cycle %0d: port %0d symbol from cycle %0d decodes coded bit %0d wrong (LLR %0d with LLR_NEG %0d undone, sent %0d)",
+                       cycle, port, record.cycle, i, llr, shadow_ctrl[2], record.coded[i]));
       if (llr == 0 && scale >= 16)
         fail($sformatf("cycle %0d: port %0d symbol from cycle %0d has LLR 0 on coded bit %0d at scale %h", cycle,
                        port, record.cycle, i, scale));
@@ -679,7 +760,9 @@
       int port;
       int latency;
       record_t record;
+      logic [11:0] plain;
       port = dut_sb_port === 1'b1;
+      plain = plain_llr(dut_sb_llr, shadow_ctrl[2]);
       if (pending[port].size() == 0)
         fail($sformatf("cycle %0d: port %0d symbol on sb_* that was never presented in a valid slot since reset",
                        cycle, port));
@@ -697,8 +780,10 @@
       last_out[port] = cycle;
       symbols_out[port]++;
 
-      if (record.kind != NOISY)
-        check_clean_symbol(record, port);
+      if (record.kind != NOISY) begin
+        check_clean_symbol(record, port, plain);
+        note_sign(record, port);
+      end
       if (record.kind == PERTURBED) begin
         correction_now[port] = 1'b1;
         corrections_out[port]++;
@@ -706,15 +791,15 @@
       if (record.kind == NOISY)
         unknown_now[port] = 1'b1;
       for (int i = 0; i < 2; i++) begin
-        if (llr_value(dut_sb_llr, i) == 31)
+        if (llr_value(plain, i) == 31)
           llr_clamped[0]++;
-        if (llr_value(dut_sb_llr, i) == -31)
+        if (llr_value(plain, i) == -31)
           llr_clamped[1]++;
-        if (llr_value(dut_sb_llr, i) == 0)
+        if (llr_value(plain, i) == 0)
           llr_zero++;
       end
       if (record.index == out_llr[port].size()) begin
-        out_llr[port].push_back(dut_sb_llr);
+        out_llr[port].push_back(plain);
         out_scale[port].push_back(block_scale[port][((record.core_cycle >> 1) / BLOCK) & 3]);
       end
     end else if (dut_sb_valid !== 1'b0 && checking)
@@ -979,7 +1064,7 @@
     h = at_cycle % HISTORY;
     value = '0;
     case (address[7:2])
-      6'd0: value[1:0] = history_ctrl[h];
+      6'd0: value[2:0] = history_ctrl[h];
       6'd1: value[7:0] = history_scale[h];
       6'd2, 6'd3, 6'd4, 6'd5: begin
         value = history_counter[address[7:2] - 2][h];
@@ -999,7 +1084,7 @@
     logic [31:0] data;
     data = write_now.data;
     case (write_now.address[7:2])
-      6'd0: if (write_now.strobe[0]) shadow_ctrl = data[1:0];
+      6'd0: if (write_now.strobe[0]) shadow_ctrl = data[2:0];
       6'd1: if (write_now.strobe[0]) shadow_scale = data[7:0];
       6'd2, 6'd3, 6'd4, 6'd5: clear_edge[write_now.address[7:2] - 2] = edge_cycle + 1;
       default: ;
@@ -1016,7 +1101,9 @@
     if (!snap_axi_active) begin
       // An AXI reset drops the transfers that the slave has taken in part.
       // The others stay presented.
-      shadow_ctrl = 2'b11;
+      if (shadow_ctrl[2])
+        sign_reset_edge = edge_cycle;
+      shadow_ctrl = 3'b011;
       shadow_scale = 8'h10;
       if (write_active && (aw_done || w_done)) begin
         result.dropped = 1'b1;
@@ -1510,6 +1597,10 @@
   task automatic run_workload();
     real rate [2];
     real lowest;
+
+    // The workload runs with LLR_NEG set, so that its rate and latency are
+    // those of negated symbols. The write lands before the source starts.
+    write_register(CTRL, 32'h7);
     clean_traffic();
     noise_sigma = 3;
     noise_limit = 16;
@@ -1523,10 +1614,14 @@
     if (clean_checked != symbols_out[0] + symbols_out[1])
       fail($sformatf("only %0d of %0d symbols had their data checked", clean_checked,
                      symbols_out[0] + symbols_out[1]));
+    if (negated_shown != clean_checked)
+      fail($sformatf("only %0d of %0d symbols were shown negated", negated_shown, clean_checked));
     expect_counters(0, 0, 0, 0);
+    expect_register(CTRL, 32'h7, "CTRL after the workload");
     lowest = rate[0] < rate[1] ? rate[0] : rate[1];
     $display("tcd_tb: port A %0d symbols at %0.2f M/s, port B %0d symbols at %0.2f M/s", symbols_out[0], rate[0],
              symbols_out[1], rate[1]);
+    $display("tcd_tb: %0d of %0d symbols shown negated", negated_shown, clean_checked);
     $display("FIGURE port_msps %0.2f", lowest);
     $display("FIGURE latency_cycles %0d", latency_max);
     $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
@@ -1893,7 +1988,7 @@
     write_register(LLR_SCALE, 32'hFFFF_FF7A, 4'h1);
     expect_register(LLR_SCALE, 32'h7A, "LLR_SCALE after a write of byte 0");
     write_register(CTRL, 32'hFFFF_FFFE, 4'h1);
-    expect_register(CTRL, 32'h2, "CTRL after a write of byte 0");
+    expect_register(CTRL, 32'h6, "CTRL after a write of byte 0");
     write_register(CTRL, 32'h3);
 
     // unmapped and unaligned addresses, and the read-only INFO
@@ -2049,6 +2144,134 @@
              events[1], events[3], events[2]);
   endtask
 
+  // LLR SIGN
+
+  function automatic logic [31:0] ctrl_word(input bit negated, input bit [1:0] enables);
+    return {29'($urandom), negated, enables};
+  endfunction
+
+  // LLR_NEG set and cleared while both ports send, then writes without byte
+  // 0, read-back beside the enables, and clamped and zero LLRs with the bit
+  // set. The run takes the place of a random seed, so it ends with the random
+  // segments.
+  task automatic run_llr_neg();
+    int reads_before;
+    clean_traffic();
+    wait_cycles(LATENCY + 100);
+    expect_register(CTRL, 32'h3, "CTRL after reset");
+
+    // set and clear, with the channels apart and slow responses
+    for (int k = 0; k < 8; k++) begin
+      bit negated;
+      negated = k % 2 == 0;
+      write_register(CTRL, ctrl_word(negated, 2'b11), k < 4 ? 4'hF : 4'($urandom) | 4'h1, k % 3, (k / 2) % 3,
+                     k % 4);
+      expect_sign_from(write_edge, negated, "a write of LLR_NEG");
+      expect_register(CTRL, {29'd0, negated, 2'b11}, "CTRL after a write of LLR_NEG");
+      wait_cycles($urandom_range(80, 20));
+    end
+
+    // without byte 0 the bit stays, set or clear
+    for (int k = 0; k < 4; k++) begin
+      bit negated;
+      int changes;
+      negated = k < 2;
+      write_register(CTRL, ctrl_word(negated, 2'b11));
+      wait_cycles(20);
+      changes = negated_shown;
+      write_register(CTRL, ctrl_word(!negated, 2'($urandom)), 4'($urandom) & 4'hE, k % 2, (k + 1) % 2);
+      wait_cycles(40);
+      expect_register(CTRL, {29'd0, negated, 2'b11}, "CTRL after a write without byte 0");
+      if (negated && negated_shown == changes)
+        fail($sformatf("cycle %0d: no symbol was shown negated after a write without byte 0", cycle));
+      if (!negated && negated_shown != changes)
+        fail($sformatf("cycle %0d: a symbol was shown negated after a write without byte 0", cycle));
+    end
+
+    // a read and a write of CTRL at one edge return the old value
+    reads_before = reads_at_write_edge;
+    for (int k = 0; k < 4; k++) begin
+      next_axi_cycle();
+      post_write(CTRL, ctrl_word(k % 2 == 0, 2'b11), 4'hF, k % 2, (k + 1) % 2);
+      post_read(CTRL, 1);
+      wait_axi_idle();
+    end
+    if (reads_at_write_edge - reads_before != 4)
+      fail($sformatf("only %0d of 4 reads of CTRL met its write at one edge", reads_at_write_edge - reads_before));
+
+    // read-back beside the enables, with empty slots while the bit is set
+    for (int k = 0; k < 8; k++) begin
+      bit [2:0] value;
+      value = 3'(k ^ 3);
+      write_register(CTRL, {29'($urandom), value});
+      expect_register(CTRL, {29'd0, value}, "CTRL read back");
+      wait_cycles(150);
+    end
+    write_register(CTRL, 32'h7);
+    idle_mode = 1;
+    wait_cycles(LATENCY + 200);
+
+    // clamped and zero LLRs, negated
+    idle_mode = 0;
+    llr_clamped = '{0, 0};
+    llr_zero = 0;
+    write_register(LLR_SCALE, 32'hFF);
+    wait_cycles(LATENCY + 300);
+    if (llr_clamped[0] == 0 || llr_clamped[1] == 0)
+      fail("no LLR reached +31 and -31 with LLR_NEG set");
+    write_register(LLR_SCALE, 32'h00);
+    wait_cycles(LATENCY + 300);
+    if (llr_zero == 0)
+      fail("no LLR was 0 at scale 0 with LLR_NEG set");
+    write_register(LLR_SCALE, 32'h10);
+    wait_cycles(LATENCY + 100);
+    if (negated_shown == 0)
+      fail("no negated symbol was shown");
+    drain();
+    expect_known_counters();
+    $display("tcd_tb: %0d clean symbols shown negated", negated_shown);
+    run_random();
+  endtask
+
+  // Each reset alone while both ports send and LLR_NEG is set: a core reset
+  // keeps the bit, an AXI reset clears it, and an access follows in the
+  // first cycle after each reset. Like the run above, it ends with the
+  // random segments.
+  task automatic run_llr_neg_resets();
+    int negated_before;
+    clean_traffic();
+    wait_cycles(LATENCY + 100);
+    write_register(CTRL, ctrl_word(1'b1, 2'b11));
+    expect_sign_from(write_edge, 1'b1, "a write of LLR_NEG");
+    wait_cycles(200);
+
+    // core reset alone
+    wait_axi_idle();
+    core_reset($urandom_range(8, 4));
+    first_access(CTRL, LLR_SCALE, 32'h10, "core");
+    if (first_read !== 32'h7)
+      fail($sformatf("CTRL reads %h in the first access after a core reset, LLR_NEG must stay set", first_read));
+    negated_before = negated_shown;
+    wait_cycles(LATENCY + 200);
+    if (negated_shown - negated_before < 150)
+      fail($sformatf("only %0d negated symbols were shown after the core reset", negated_shown - negated_before));
+
+    // AXI reset alone, and the bit set again by the first access
+    wait_axi_idle();
+    sign_reset_edge = -1;
+    reset_pulse(1'b0, 1'b1, $urandom_range(8, 4), random_lead(), random_lead());
+    first_access(CTRL, CTRL, ctrl_word(1'b1, 2'b11), "AXI");
+    if (first_read !== 32'h3)
+      fail($sformatf("CTRL reads %h in the first access after an AXI reset, LLR_NEG must be clear", first_read));
+    expect_sign_from(sign_reset_edge, 1'b0, "an AXI reset");
+    expect_sign_from(write_edge, 1'b1, "a write of LLR_NEG in the first access after an AXI reset");
+    expect_register(CTRL, 32'h7, "CTRL after the first access");
+    wait_cycles(200);
+    drain();
+    expect_known_counters();
+    run_random();
+  endtask
+
   // MAIN SEQUENCE
 
   initial begin
@@ -2060,7 +2283,7 @@
       period = 1.176;
     void'($urandom(seed * 16));
     for (int h = 0; h < HISTORY; h++) begin
-      history_ctrl[h] = 2'b11;
+      history_ctrl[h] = 3'b011;
       history_scale[h] = 8'h10;
       for (int i = 0; i < 4; i++) begin
         history_counter[i][h] = 0;
@@ -2091,6 +2314,8 @@
       "axi":         run_axi();
       "saturation":  run_saturation();
       "random":      run_random();
+      "llr_neg":     run_llr_neg();
+      "llr_neg_resets": run_llr_neg_resets();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/tcd_gating_tb.sv
+++ b/tb/tcd_gating_tb.sv
@@ -228,6 +228,7 @@
   bit          core_request = 1'b1;
   bit          core_in_reset = 1'b1;
   bit [1:0]    shadow_ctrl = 2'b11;     // CTRL as it stands in the current cycle
+  bit          shadow_sign = 1'b0;      // and its LLR_NEG
 
   always @(posedge clk_axi) begin
     bit sample;
@@ -242,8 +243,10 @@
     sample = rst_axi_n === 1'b1;
     axi_edges = sample == axi_level ? axi_edges + 1 : 1;
     axi_level = sample;
-    if (!sample && axi_edges >= 5)
+    if (!sample && axi_edges >= 5) begin
       shadow_ctrl = 2'b11;
+      shadow_sign = 1'b0;
+    end
   end
 
   always @(negedge clk_axi)
@@ -374,6 +377,9 @@
   bit          rvalid_before = 1'b0;
   int          landed_cycle = -1;       // core cycle in which the last write landed
   bit [1:0]    write_value = 2'b00;
+  bit          write_sign = 1'b0;
+  int          forced_sign = -1;        // LLR_NEG of the writes, random while negative
+  int          negated_out = 0;         // valid symbols shown with LLR_NEG set
   logic [31:0] read_data = '0;
   int          read_count = 0;
 
@@ -415,6 +421,7 @@
     if (dut_sb_valid === 1'b1) begin
       int port;
       port = dut_sb_port === 1'b1;
+      negated_out += shadow_sign;
       if (pending[port].size() == 0 || pending[port][0] + LATENCY != cycle)
         fail($sformatf("cycle %0d, case %s: a port %s symbol left that no valid slot of cycle %0d sent", cycle,
                        case_name, port_name(port), cycle - LATENCY));
@@ -457,6 +464,7 @@
     if (dut_bvalid === 1'b1 && !bvalid_before) begin
       landed_cycle = core_cycle;
       shadow_ctrl = write_value;
+      shadow_sign = write_sign;
     end
     bvalid_before = dut_bvalid === 1'b1;
     if (dut_rvalid === 1'b1 && !rvalid_before) begin
@@ -522,12 +530,15 @@
     s_axi_awaddr = CTRL;
     s_axi_wvalid = 1'b1;
     s_axi_wdata = {30'($urandom), value};
+    if (forced_sign >= 0)
+      s_axi_wdata[2] = forced_sign[0];
     next_cycle();
     if (dut_awready !== 1'b1 || dut_wready !== 1'b1)
       fail($sformatf("case %s: the slave was not ready for the write of CTRL in core cycle %0d", case_name,
                      new_cycle - 3));
     next_cycle();
     write_value = value;
+    write_sign = s_axi_wdata[2];
     s_axi_awvalid = 1'b0;
     s_axi_wvalid = 1'b0;
     s_axi_awaddr = 8'($urandom);
@@ -562,8 +573,10 @@
     data = read_data;
   endtask
 
-  task automatic expect_ctrl(input logic [31:0] expected);
+  task automatic expect_ctrl(input bit [1:0] enables);
     logic [31:0] data;
+    logic [31:0] expected;
+    expected = {29'd0, shadow_sign, enables};
     read_register(CTRL, data);
     if (data !== expected)
       fail($sformatf("case %s: CTRL reads %h, expected %h", case_name, data, expected));
@@ -938,7 +951,7 @@
     write_ctrl(2'b10);
     wait_cycles(LONG_IDLE);
     reset_at(1'b1, 1'b0, 30);
-    expect_ctrl(32'h2);
+    expect_ctrl(2'b10);
     expect_resumed(1, 0);
     wait_cycles(LONG_IDLE);
     begin_case("port A on after the core reset");
@@ -949,28 +962,28 @@
     write_ctrl(2'b10);
     wait_cycles(LONG_IDLE);
     reset_at(1'b0, 1'b1, 5);
-    expect_ctrl(32'h3);
+    expect_ctrl(2'b11);
     expect_resumed(0, current_core_cycle());
 
     begin_case("AXI reset while port B is idle, written off at column 43");
     write_ctrl_place(2'b01, 1, AT_LAST);
     wait_cycles(LONG_IDLE);
     reset_at(1'b0, 1'b1, 25);
-    expect_ctrl(32'h3);
+    expect_ctrl(2'b11);
     expect_resumed(1, current_core_cycle());
 
     begin_case("AXI reset while both ports are idle");
     write_ctrl(2'b00);
     wait_cycles(LONG_IDLE);
     reset_at(1'b0, 1'b1, 10);
-    expect_ctrl(32'h3);
+    expect_ctrl(2'b11);
     expect_both_resumed(current_core_cycle());
 
     begin_case("core reset while both ports are idle");
     write_ctrl(2'b00);
     wait_cycles(LONG_IDLE);
     reset_at(1'b1, 1'b0, 40);
-    expect_ctrl(32'h0);
+    expect_ctrl(2'b00);
     wait_cycles(LONG_IDLE);
     begin_case("both ports on after the core reset");
     write_ctrl(2'b11);
@@ -980,7 +993,7 @@
     write_ctrl(2'b01);
     wait_cycles(LONG_IDLE);
     reset_at(1'b1, 1'b1, 15);
-    expect_ctrl(32'h3);
+    expect_ctrl(2'b11);
     expect_both_resumed(0);
   endtask
 
@@ -1065,6 +1078,51 @@
     end
   endtask
 
+  // LLR_NEG set across each reset, with a port or both idle. A core reset
+  // keeps the bit and an AXI reset clears it.
+  task automatic run_sign_resets();
+    int negated_before;
+    forced_sign = 1;
+    begin_case("core reset while port A is idle, LLR_NEG set");
+    write_ctrl(2'b10);
+    wait_cycles(LONG_IDLE);
+    reset_at(1'b1, 1'b0, 30);
+    expect_ctrl(2'b10);
+    negated_before = negated_out;
+    expect_resumed(1, 0);
+    if (negated_out - negated_before < MIN_RESUMED)
+      fail($sformatf("only %0d symbols were shown negated after the core reset", negated_out - negated_before));
+    begin_case("port A on after the core reset, LLR_NEG set");
+    write_ctrl(2'b11);
+    expect_resumed(0, landed_cycle);
+
+    begin_case("AXI reset while port B is idle, LLR_NEG set");
+    write_ctrl(2'b01);
+    wait_cycles(LONG_IDLE);
+    reset_at(1'b0, 1'b1, 20);
+    expect_ctrl(2'b11);
+    expect_resumed(1, current_core_cycle());
+
+    begin_case("core reset while both ports are idle, LLR_NEG set");
+    write_ctrl(2'b00);
+    wait_cycles(LONG_IDLE);
+    reset_at(1'b1, 1'b0, 12);
+    expect_ctrl(2'b00);
+    write_ctrl(2'b11);
+    negated_before = negated_out;
+    expect_both_resumed(landed_cycle);
+    if (negated_out - negated_before < 2 * MIN_RESUMED)
+      fail($sformatf("only %0d symbols were shown negated after the core reset", negated_out - negated_before));
+
+    begin_case("both resets while both ports are idle, LLR_NEG set");
+    write_ctrl(2'b00);
+    wait_cycles(LONG_IDLE);
+    reset_at(1'b1, 1'b1, 40);
+    expect_ctrl(2'b11);
+    expect_both_resumed(0);
+    forced_sign = -1;
+  endtask
+
   // MAIN SEQUENCE
 
   initial begin
@@ -1091,6 +1149,7 @@
       "both_idle":     run_both_idle();
       "last_columns":  run_last_columns();
       "random":        run_random();
+      "sign_resets":   run_sign_resets();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
