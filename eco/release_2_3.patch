diff -ruN a/rtl/csb_ingest.sv b/rtl/csb_ingest.sv
--- a/rtl/csb_ingest.sv
+++ b/rtl/csb_ingest.sv
@@ -20,7 +20,8 @@
   output logic        sc_start,
   output logic [13:0] sc_fault,
   output logic        ing_active,
-  output logic        ev_ing_error
+  output logic        ev_ing_error,
+  output logic [1:0]  ing_cause
 );
 
   import csb_pkg::*;
@@ -52,6 +53,9 @@
   logic        abandon;
   logic        orphan;
   logic        accept;
+  logic        flagged;
+  logic        length_error;
+  logic [1:0]  cause;
   logic [3:0]  accept_position;
   logic [8:0]  accept_rb;
 
@@ -86,6 +90,13 @@
   assign orphan = ~beat_first & ~continue_good & (beat_rb == 9'd0) & ing_enable & (beat_symbol <= LAST_SYMBOL)
                 & ~(skipping & (beat_symbol == symbol));
   assign accept = beat_valid & (start_good | continue_good);
+
+  // Cause of a flagged transfer: 1 bad start, 2 field fault, 3 length error
+  // A length error is an overrun or a first subcarrier while a symbol is being taken; it wins over
+  // the bad fields of that first subcarrier.
+  assign flagged = beat_valid & (start_bad | fault | overrun | (beat_first & taking));
+  assign length_error = overrun | (beat_first & taking);
+  assign cause = {fault | length_error, start_bad | length_error};
   assign accept_position = beat_first ? 4'd0 : position;
   assign accept_rb = beat_first ? 9'd0 : rb_count;
 
@@ -147,7 +158,17 @@
         sc_fault[s] <= beat_valid & ((orphan & (beat_symbol == 4'(s)))
                                      | (abandon & (rb_count <= 9'd1) & (symbol == 4'(s))));
       end
-      ev_ing_error <= beat_valid & (start_bad | fault | overrun | (beat_first & taking));
+      ev_ing_error <= flagged;
+    end
+  end
+
+  // Cause of the latest flagged transfer, taken at the edge that registers the error event,
+  // whether or not the counter adds it
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      ing_cause <= 2'd0;
+    end else if (flagged) begin
+      ing_cause <= cause;
     end
   end
 
diff -ruN a/rtl/csb_regs.sv b/rtl/csb_regs.sv
--- a/rtl/csb_regs.sv
+++ b/rtl/csb_regs.sv
@@ -32,6 +32,7 @@
   input  logic [15:0] desc_errors,
   input  logic [15:0] ing_errors,
   input  logic [15:0] ing_symbols,
+  input  logic [1:0]  ing_cause,
   output logic        ing_enable,
   output logic        gth_enable,
   output logic [7:0]  width_table,
@@ -48,6 +49,10 @@
   localparam logic [5:0] WORD_DESC_ERRORS = 6'h03;
   localparam logic [5:0] WORD_ING_ERRORS = 6'h04;
   localparam logic [5:0] WORD_ING_SYMBOLS = 6'h05;
+  localparam logic [5:0] WORD_REVISION = 6'h06;
+
+  // Release 2.3: major 2, minor 3
+  localparam logic [31:0] REVISION = 32'h0000_0203;
 
   logic       write_taken;
   logic [5:0] write_word;
@@ -79,7 +84,7 @@
       end
       if (write_taken) begin
         axil_bvalid <= 1'b1;
-        axil_bresp <= (write_word > WORD_ING_SYMBOLS) ? RESP_SLVERR : RESP_OKAY;
+        axil_bresp <= (write_word > WORD_REVISION) ? RESP_SLVERR : RESP_OKAY;
       end else if (axil_bready) begin
         axil_bvalid <= 1'b0;
       end
@@ -123,10 +128,11 @@
     case (read_word)
       WORD_CTRL: read_value = {30'd0, gth_enable, ing_enable};
       WORD_WIDTH: read_value = {24'd0, width_table};
-      WORD_STATUS: read_value = {29'd0, gth_busy, ing_sync, cfg_ready};
+      WORD_STATUS: read_value = {27'd0, ing_cause, gth_busy, ing_sync, cfg_ready};
       WORD_DESC_ERRORS: read_value = {16'd0, desc_errors};
       WORD_ING_ERRORS: read_value = {16'd0, ing_errors};
       WORD_ING_SYMBOLS: read_value = {16'd0, ing_symbols};
+      WORD_REVISION: read_value = REVISION;
       default: read_value = 32'd0;
     endcase
   end
@@ -143,7 +149,7 @@
       if (read_taken) begin
         axil_rvalid <= 1'b1;
         axil_rdata <= read_value;
-        axil_rresp <= (read_word > WORD_ING_SYMBOLS) ? RESP_SLVERR : RESP_OKAY;
+        axil_rresp <= (read_word > WORD_REVISION) ? RESP_SLVERR : RESP_OKAY;
       end else if (axil_rready) begin
         axil_rvalid <= 1'b0;
       end
diff -ruN a/rtl/pembina_csb.sv b/rtl/pembina_csb.sv
--- a/rtl/pembina_csb.sv
+++ b/rtl/pembina_csb.sv
@@ -93,6 +93,7 @@
   logic [15:0] ing_symbols;
   logic        ev_desc_error;
   logic        ev_ing_error;
+  logic [1:0]  ing_cause;
   logic        ev_ing_symbol;
   logic        ing_active;
   logic        gth_active;
@@ -127,6 +128,7 @@
     .desc_errors    (desc_errors),
     .ing_errors     (ing_errors),
     .ing_symbols    (ing_symbols),
+    .ing_cause      (ing_cause),
     .ing_enable     (ing_enable),
     .gth_enable     (gth_enable),
     .width_table    (width_table),
@@ -185,7 +187,8 @@
     .sc_start    (sc_start),
     .sc_fault    (sc_fault),
     .ing_active  (ing_active),
-    .ev_ing_error(ev_ing_error)
+    .ev_ing_error(ev_ing_error),
+    .ing_cause   (ing_cause)
   );
 
   // Compressor
