--- a/rtl/tcd.sv
+++ b/rtl/tcd.sv
@@ -72,6 +72,7 @@
   // CSRS AND COUNTERS
   logic [1:0]       enable;
   logic [7:0]       llr_scale;
+  logic             llr_negate;
   logic [3:0]       clear_request;
   logic [3:0][31:0] counts;
   logic [1:0]       protocol_error;
@@ -105,6 +106,7 @@
       .counts       (counts),
       .enable       (enable),
       .llr_scale    (llr_scale),
+      .llr_negate   (llr_negate),
       .clear_request(clear_request)
   );
 
@@ -413,6 +415,8 @@
   );
 
   // OUTPUT REGISTER
+  logic [11:0] output_llr;                     // sb_llr flip-flops
+
   tcd_output u_output (
       .clk           (clk_core),
       .reset_n       (core_reset_n),
@@ -422,9 +426,16 @@
       .lifo_bits     (lifo_bits),
       .sb_valid      (sb_valid),
       .sb_port       (sb_port),
-      .sb_llr        (sb_llr),
+      .sb_llr        (output_llr),
       .sb_bits       (sb_bits),
       .corrected     (corrected)
   );
 
+  // LLR SIGN
+  // The sign is chosen behind the output flip-flops, because the LIFO read in front of them
+  // has little setup slack. LLR_NEG comes straight from its clk_axi flop, so a write applies
+  // from the symbol shown in the clk_core cycle that begins at the write's edge.
+  assign sb_llr[5:0] = llr_negate ? -output_llr[5:0] : output_llr[5:0];
+  assign sb_llr[11:6] = llr_negate ? -output_llr[11:6] : output_llr[11:6];
+
 endmodule
--- a/rtl/tcd_csr.sv
+++ b/rtl/tcd_csr.sv
@@ -33,6 +33,7 @@
     input  logic [3:0][31:0] counts,           // CORR_A, CORR_B, PROT_A, PROT_B
     output logic [1:0]       enable,           // EN_B, EN_A
     output logic [7:0]       llr_scale,
+    output logic             llr_negate,       // LLR_NEG
     output logic [3:0]       clear_request
 );
 
@@ -104,11 +105,13 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       enable <= 2'b11;
+      llr_negate <= 1'b0;
       llr_scale <= 8'h10;
       clear_request <= '0;
     end else begin
       if (write_now && write_strobe && write_word == CTRL) begin
         enable <= write_byte[1:0];
+        llr_negate <= write_byte[2];
       end
       if (write_now && write_strobe && write_word == LLR_SCALE) begin
         llr_scale <= write_byte;
@@ -122,7 +125,7 @@
   // READ
   always_comb begin
     case (read_word)
-      CTRL: read_value = {30'b0, enable};
+      CTRL: read_value = {29'b0, llr_negate, enable};
       LLR_SCALE: read_value = {24'b0, llr_scale};
       INFO: read_value = INFO_VALUE;
       CORR_A, CORR_B, PROT_A, PROT_B: read_value = counts[read_word[1:0] - 2'd2];
