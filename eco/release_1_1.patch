diff -ruN a/rtl/csb_clock_reset.sv b/rtl/csb_clock_reset.sv
--- a/rtl/csb_clock_reset.sv	2026-12-20 22:51:32.423616436 +0000
+++ b/rtl/csb_clock_reset.sv	2026-12-20 22:51:40.654827054 +0000
@@ -10,12 +10,12 @@
   output logic reg_reset,
   output logic reg_reset_early,
   output logic axil_phase,
+  output logic reg_edge_seen,
   output logic cfg_ready
 );
 
   logic core_reset_early;
   logic divider;
-  logic reg_edge_seen;
 
   // Pipeline the core reset
   always_ff @(posedge clk_core) begin
diff -ruN a/rtl/csb_regs.sv b/rtl/csb_regs.sv
--- a/rtl/csb_regs.sv	2026-12-20 22:51:32.424244524 +0000
+++ b/rtl/csb_regs.sv	2026-12-20 22:51:40.655220245 +0000
@@ -4,6 +4,7 @@
   input  logic        clk_reg,
   input  logic        reg_reset,
   input  logic        reg_reset_early,
+  input  logic        rst_core_n,
   input  logic        axil_awvalid,
   output logic        axil_awready,
   // verilator lint_off UNUSEDSIGNAL
@@ -33,7 +34,9 @@
   input  logic [15:0] ing_symbols,
   output logic        ing_enable,
   output logic        gth_enable,
-  output logic [7:0]  width_table
+  output logic [7:0]  width_table,
+  output logic [15:0] counter_write_value,
+  output logic [2:0]  counter_write_request
 );
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -59,7 +62,8 @@
 
   // Answer the write channel
   // The readys take the first reset stage, so no request is taken at the edge at
-  // which the logic enters reset.
+  // which the logic enters reset. They also fall at a clk_reg edge that samples
+  // rst_core_n low, so no counter write is taken while the core enters reset.
   always_ff @(posedge clk_reg) begin
     if (reg_reset) begin
       axil_awready <= 1'b0;
@@ -69,7 +73,7 @@
     end else begin
       axil_awready <= 1'b0;
       axil_wready <= 1'b0;
-      if (!reg_reset_early && !axil_awready && !axil_bvalid && axil_awvalid && axil_wvalid) begin
+      if (!reg_reset_early && rst_core_n && !axil_awready && !axil_bvalid && axil_awvalid && axil_wvalid) begin
         axil_awready <= 1'b1;
         axil_wready <= 1'b1;
       end
@@ -99,6 +103,20 @@
     end
   end
 
+  // Register a counter write for the core
+  // The value is taken at every edge and is used only with a request, which is
+  // raised for one clk_reg cycle by a write to its counter.
+  always_ff @(posedge clk_reg) begin
+    counter_write_value[7:0] <= axil_wstrb[0] ? axil_wdata[7:0] : 8'd0;
+    counter_write_value[15:8] <= axil_wstrb[1] ? axil_wdata[15:8] : 8'd0;
+  end
+
+  always_ff @(posedge clk_reg) begin
+    counter_write_request[0] <= write_taken && (write_word == WORD_DESC_ERRORS);
+    counter_write_request[1] <= write_taken && (write_word == WORD_ING_ERRORS);
+    counter_write_request[2] <= write_taken && (write_word == WORD_ING_SYMBOLS);
+  end
+
   // Select read data
   always_comb begin
     read_value = 32'd0;
diff -ruN a/rtl/csb_status.sv b/rtl/csb_status.sv
--- a/rtl/csb_status.sv	2026-12-20 22:51:32.424575593 +0000
+++ b/rtl/csb_status.sv	2026-12-20 22:51:40.655394066 +0000
@@ -8,6 +8,10 @@
   input  logic        ev_ing_symbol,
   input  logic        ing_active,
   input  logic        gth_active,
+  input  logic        axil_phase,
+  input  logic        reg_edge_seen,
+  input  logic [15:0] counter_write_value,
+  input  logic [2:0]  counter_write_request,
   output logic        ing_sync,
   output logic        gth_busy,
   output logic [15:0] desc_errors,
@@ -15,6 +19,13 @@
   output logic [15:0] ing_symbols
 );
 
+  logic [2:0]  write_apply;
+  logic [15:0] selected;
+  logic [15:0] remaining;
+  logic [15:0] desc_errors_written;
+  logic [15:0] ing_errors_written;
+  logic [15:0] ing_symbols_written;
+
   // Register the flags
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -26,6 +37,32 @@
     end
   end
 
+  // Apply a counter write at the clk_core edge after its clk_reg edge
+  // That edge is the one with axil_phase low. A request held while clk_reg was
+  // stopped by a core reset is dropped, because reg_edge_seen stays low until
+  // the first clk_reg edge after the reset has loaded a new request.
+  assign write_apply = counter_write_request & {3{!axil_phase && reg_edge_seen}};
+
+  // Subtract the written value, floored at zero
+  // The slave raises one request at a time, so one subtractor serves all three
+  // counters.
+  always_comb begin
+    if (counter_write_request[0]) begin
+      selected = desc_errors;
+    end else if (counter_write_request[1]) begin
+      selected = ing_errors;
+    end else begin
+      selected = ing_symbols;
+    end
+  end
+
+  assign remaining = (selected > counter_write_value) ? selected - counter_write_value : 16'd0;
+
+  // Count an event of the same edge after the subtraction
+  assign desc_errors_written = remaining + {15'd0, ev_desc_error && remaining != 16'hFFFF};
+  assign ing_errors_written = remaining + {15'd0, ev_ing_error && remaining != 16'hFFFF};
+  assign ing_symbols_written = remaining + {15'd0, ev_ing_symbol && remaining != 16'hFFFF};
+
   // Count events, saturating
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -33,13 +70,19 @@
       ing_errors <= 16'd0;
       ing_symbols <= 16'd0;
     end else begin
-      if (ev_desc_error && desc_errors != 16'hFFFF) begin
+      if (write_apply[0]) begin
+        desc_errors <= desc_errors_written;
+      end else if (ev_desc_error && desc_errors != 16'hFFFF) begin
         desc_errors <= desc_errors + 16'd1;
       end
-      if (ev_ing_error && ing_errors != 16'hFFFF) begin
+      if (write_apply[1]) begin
+        ing_errors <= ing_errors_written;
+      end else if (ev_ing_error && ing_errors != 16'hFFFF) begin
         ing_errors <= ing_errors + 16'd1;
       end
-      if (ev_ing_symbol && ing_symbols != 16'hFFFF) begin
+      if (write_apply[2]) begin
+        ing_symbols <= ing_symbols_written;
+      end else if (ev_ing_symbol && ing_symbols != 16'hFFFF) begin
         ing_symbols <= ing_symbols + 16'd1;
       end
     end
diff -ruN a/rtl/pembina_csb.sv b/rtl/pembina_csb.sv
--- a/rtl/pembina_csb.sv	2026-12-20 22:51:32.424827147 +0000
+++ b/rtl/pembina_csb.sv	2026-12-20 22:51:46.038003721 +0000
@@ -64,6 +64,7 @@
   logic reg_reset;
   logic reg_reset_early;
   logic cfg_ready;
+  logic reg_edge_seen;
 
   csb_clock_reset u_clock_reset (
     .clk_core       (clk_core),
@@ -75,6 +76,7 @@
     .reg_reset      (reg_reset),
     .reg_reset_early(reg_reset_early),
     .axil_phase     (axil_phase),
+    .reg_edge_seen  (reg_edge_seen),
     .cfg_ready      (cfg_ready)
   );
 
@@ -92,11 +94,14 @@
   logic        ev_ing_symbol;
   logic        ing_active;
   logic        gth_active;
+  logic [15:0] counter_write_value;
+  logic [2:0]  counter_write_request;
 
   csb_regs u_regs (
     .clk_reg        (clk_reg),
     .reg_reset      (reg_reset),
     .reg_reset_early(reg_reset_early),
+    .rst_core_n     (rst_core_n),
     .axil_awvalid   (axil_awvalid),
     .axil_awready   (axil_awready),
     .axil_awaddr    (axil_awaddr),
@@ -122,7 +127,9 @@
     .ing_symbols    (ing_symbols),
     .ing_enable     (ing_enable),
     .gth_enable     (gth_enable),
-    .width_table    (width_table)
+    .width_table    (width_table),
+    .counter_write_value  (counter_write_value),
+    .counter_write_request(counter_write_request)
   );
 
   csb_status u_status (
@@ -133,6 +140,10 @@
     .ev_ing_symbol(ev_ing_symbol),
     .ing_active   (ing_active),
     .gth_active   (gth_active),
+    .axil_phase   (axil_phase),
+    .reg_edge_seen(reg_edge_seen),
+    .counter_write_value  (counter_write_value),
+    .counter_write_request(counter_write_request),
     .ing_sync     (ing_sync),
     .gth_busy     (gth_busy),
     .desc_errors  (desc_errors),
diff -ruN a/tb/csb_tb.sv b/tb/csb_tb.sv
--- a/tb/csb_tb.sv	2026-12-20 22:51:32.425346607 +0000
+++ b/tb/csb_tb.sv	2026-12-20 23:01:22.563307899 +0000
@@ -331,6 +331,8 @@
   bit         reg_reset_acted;
   bit         core_reset_window;
   longint     reg_release_sample_edge;
+  longint     reg_assert_sample_edge;
+  bit         core_port_at_reg_edge;
   bit         phase_before;
   bit         check_read_values;
 
@@ -343,6 +345,10 @@
   longint     cfg_ready_change_edge;
   int         overlap_desc;
 
+  // Last edges without an ingest transfer and without a descriptor accepted
+  longint     ingest_gap_edge;
+  longint     desc_gap_edge;
+
   // Step the test to just after the next edge
   task automatic step(int count = 1);
     repeat (count) begin
@@ -371,6 +377,15 @@
     return count > 16'hFFFF ? 16'hFFFF : count;
   endfunction
 
+  // Value that a counter write subtracts, with a byte whose strobe is low taken as zero
+  function automatic int counter_decrement(logic [31:0] data, logic [3:0] strobe);
+    return int'({strobe[1] ? data[15:8] : 8'h00, strobe[0] ? data[7:0] : 8'h00});
+  endfunction
+
+  function automatic int subtract_floor(int count, int decrement);
+    return count > decrement ? count - decrement : 0;
+  endfunction
+
   // Versions
   function automatic int new_version(int symbol, int mod_choice);
     int version;
@@ -854,7 +869,10 @@
         width_previous = width_shadow;
         width_shadow = strobe_merge(width_shadow, data, strobe) & 32'hFF;
         width_change_edge = edge_count;
-          end
+      end
+      ADDR_DESC_ERRORS: expected_desc_errors = subtract_floor(expected_desc_errors, counter_decrement(data, strobe));
+      ADDR_ING_ERRORS: expected_ing_errors = subtract_floor(expected_ing_errors, counter_decrement(data, strobe));
+      ADDR_ING_SYMBOLS: expected_ing_symbols = subtract_floor(expected_ing_symbols, counter_decrement(data, strobe));
       default: begin
       end
     endcase
@@ -893,6 +911,12 @@
     reg_edge_now = reset_acted && axil_phase;
     ing_taken_now = reset_acted && ing_tvalid && ing_tready;
     desc_taken_now = reset_acted && desc_valid && desc_ready;
+    if (!ing_taken_now) begin
+      ingest_gap_edge = edge_count;
+    end
+    if (!desc_taken_now) begin
+      desc_gap_edge = edge_count;
+    end
 
     // Ports held off while the core logic is in reset
     if (core_held && reset_acted) begin
@@ -1051,6 +1075,16 @@
       if (reg_port_history[1:0] == 2'b01) begin
         reg_release_sample_edge = edge_count;
       end
+      if (reg_port_history[1:0] == 2'b10) begin
+        reg_assert_sample_edge = edge_count;
+      end
+
+      // The write readys rise only at a clk_reg edge that samples rst_core_n high
+      if (reg_reset_acted && (axil_awready || axil_wready) && !core_port_at_reg_edge) begin
+        fail($sformatf("axil_awready %0d axil_wready %0d raised at a clk_reg edge that sampled rst_core_n low",
+                       axil_awready, axil_wready));
+      end
+      core_port_at_reg_edge = rst_core_n;
       reg_held = !reg_port_history[2];
 
       // No transfer at an edge at which the register logic enters or stays in reset
@@ -1470,6 +1504,110 @@
     end
   endtask
 
+  // Counter acknowledge, as firmware does it: read the count and write the value read back
+  task automatic acknowledge(logic [7:0] address, output int count, output longint read_edge,
+                             output longint write_edge);
+    logic [31:0] data;
+    check_read_values = 1'b0;
+    axil_read(address, data);
+    check_read_values = 1'b1;
+    read_edge = read_transfer_edge;
+    count = int'(data[15:0]);
+    axil_write(address, data);
+    write_edge = write_transfer_edge;
+  endtask
+
+  // Acknowledge a quiet counter and check that it then reads zero
+  task automatic acknowledge_quiet(logic [7:0] address, output int count);
+    longint read_edge;
+    longint write_edge;
+    acknowledge(address, count, read_edge, write_edge);
+    check_register(address, 32'h0);
+  endtask
+
+  // Acknowledge with the write-back applied at the first clk_core edge from apply_edge on
+  // The valid is raised four edges ahead, so the ready rises at the next clk_reg edge and the
+  // write is taken at the clk_reg edge just before the first edge between clk_reg edges.
+  task automatic acknowledge_at(logic [7:0] address, longint apply_edge, output int count,
+                                output longint read_edge, output longint write_edge);
+    logic [31:0] data;
+    check_read_values = 1'b0;
+    axil_read(address, data);
+    check_read_values = 1'b1;
+    read_edge = read_transfer_edge;
+    count = int'(data[15:0]);
+    if (edge_count > apply_edge - 5) begin
+      fail($sformatf("test fault: read of 0x%02h ended at edge %0d, too late for a write applied at %0d",
+                     address, edge_count, apply_edge));
+    end
+    while (edge_count < apply_edge - 5) begin
+      step();
+    end
+    write_address = address;
+    write_data_value = data;
+    write_strobe = 4'hF;
+    write_address_done = 1'b0;
+    write_data_done = 1'b0;
+    write_done = 1'b0;
+    write_request = 1'b1;
+    axil_immediate = 1'b1;
+    step();
+    axil_immediate = 1'b0;
+    while (!write_done) begin
+      step();
+      if (edge_count > apply_edge + 40) begin
+        fail($sformatf("write of register 0x%02h not answered", address));
+        write_request = 1'b0;
+        break;
+      end
+    end
+    write_edge = write_transfer_edge;
+    if (write_edge + 1 != apply_edge && write_edge != apply_edge) begin
+      fail($sformatf("test fault: write aimed at edge %0d taken at edge %0d", apply_edge - 1, write_edge));
+    end
+  endtask
+
+  // A counter write taken at a clk_reg edge and a read of the same counter `later` clk_reg edges after it
+  task automatic write_then_read(logic [7:0] address, logic [31:0] data, int later, output logic [31:0] read_data);
+    wait_reg_edge();
+    write_address = address;
+    write_data_value = data;
+    write_strobe = 4'hF;
+    write_address_done = 1'b0;
+    write_data_done = 1'b0;
+    write_done = 1'b0;
+    read_address = address;
+    read_address_done = 1'b0;
+    read_done = 1'b0;
+    check_read_values = 1'b0;
+    write_request = 1'b1;
+    repeat (later) begin
+      wait_reg_edge();
+    end
+    read_request = 1'b1;
+    axil_read_wait(read_data);
+    while (!write_done) begin
+      step();
+    end
+    check_read_values = 1'b1;
+    if (read_transfer_edge != write_transfer_edge + 2 * later) begin
+      fail($sformatf("test fault: write taken at edge %0d and read at %0d, expected %0d clk_reg edges apart",
+                     write_transfer_edge, read_transfer_edge, later));
+    end
+  endtask
+
+  // Ingest transfers that each count one ingest error: a first subcarrier with a bad symbol field
+  function automatic void queue_error_beats(int count);
+    ingest_beat_t beat;
+    for (int i = 0; i < count; i++) begin
+      beat.data = random_word();
+      beat.user = {1'b1, 2'(i), 9'(i % 5), 4'(i % 5 == 0 ? 14 : 15)};
+      beat.version = '0;
+      beat.pause = 1'b0;
+      ingest_queue.push_back(beat);
+    end
+  endfunction
+
   // First row word of an RB as ingest stored it, and whether the record runs into the next word
   function automatic void record_place(int version, int rb, output int word, output bit spills);
     int offset;
@@ -1892,7 +2030,14 @@
     check_register(ADDR_WIDTH, 32'h55);
     axil_write(ADDR_CTRL, 32'hFFFF_FFFF);
     check_register(ADDR_CTRL, 32'h3);
+
+    // A counter write larger than the count leaves zero
+    if (unsettled_ing_symbols != 0) begin
+      fail("test fault: ING_SYMBOLS is not settled before the write larger than its count");
+    end
+    $display("bench: config, ING_SYMBOLS at %0d written with 0x1234", expected_ing_symbols);
     axil_write(ADDR_ING_SYMBOLS, 32'h1234);
+    check_register(ADDR_ING_SYMBOLS, 32'h0);
     axil_write(ADDR_STATUS, 32'hFFFF_FFFF);
     axil_write(8'h18, 32'h1, 4'hF, SLVERR);
     axil_write(8'hFC, 32'h1, 4'hF, SLVERR);
@@ -1967,9 +2112,106 @@
       fail($sformatf("read and write taken at edges %0d and %0d", read_transfer_edge, write_transfer_edge));
     end
     check_register(ADDR_WIDTH, 32'hE4);
+    config_counter_writes();
     finish_status();
   endtask
 
+  // Counter writes at a quiet point, with a count of its own in each counter
+  task automatic config_counter_writes();
+    int symbols[$];
+    int old_count;
+    int decrement;
+    int desc_before;
+    int ing_before;
+    int symbols_before;
+    longint first_write;
+    logic [31:0] data;
+    logic [7:0] counters[3];
+    counters = '{ADDR_DESC_ERRORS, ADDR_ING_ERRORS, ADDR_ING_SYMBOLS};
+
+    // Build up the counts
+    $display("bench: config, counters built up for the write cases");
+    for (int i = 0; i < 16'h02C5; i++) begin
+      gather_error();
+    end
+    queue_error_beats(16'h01A3);
+    symbols = '{3, 4, 5, 6, 7};
+    preload(symbols);
+    wait_gather_idle();
+    step(COMMIT_SETTLE);
+    if (unsettled_ing_symbols != 0) begin
+      fail("test fault: ING_SYMBOLS is not settled before the write cases");
+    end
+    check_register(ADDR_DESC_ERRORS, 32'(expected_desc_errors));
+    check_register(ADDR_ING_ERRORS, 32'(expected_ing_errors));
+    check_register(ADDR_ING_SYMBOLS, 32'(expected_ing_symbols));
+
+    // Read with the write, then one, two and three clk_reg edges after it
+    foreach (counters[c]) begin
+      for (int later = 0; later < 4; later++) begin
+        old_count = int'(register_value(counters[c]));
+        decrement = counters[c] == ADDR_ING_SYMBOLS ? 1 : 3 + 4 * later + c;
+        $display("bench: config, 0x%02h at %0d written with %0d, read %0d clk_reg edges later",
+                 counters[c], old_count, decrement, later);
+        write_then_read(counters[c], 32'(decrement), later, data);
+        expect_equal($sformatf("0x%02h read %0d clk_reg edges after its write", counters[c], later),
+                     data, later == 0 ? old_count : old_count - decrement);
+        check_register(counters[c], 32'(old_count - decrement));
+      end
+    end
+
+    // Byte strobes: a byte whose strobe is low counts as zero, and bytes 2 and 3 are never used
+    $display("bench: config, DESC_ERRORS written under byte strobes");
+    old_count = expected_desc_errors;
+    axil_write(ADDR_DESC_ERRORS, 32'hFFFF_FF05, 4'b0001);
+    check_register(ADDR_DESC_ERRORS, 32'(old_count - 16'h0005));
+    axil_write(ADDR_DESC_ERRORS, 32'hFFFF_01FF, 4'b0010);
+    check_register(ADDR_DESC_ERRORS, 32'(old_count - 16'h0105));
+    axil_write(ADDR_DESC_ERRORS, 32'hFFFF_FFFF, 4'b0000);
+    check_register(ADDR_DESC_ERRORS, 32'(old_count - 16'h0105));
+    axil_write(ADDR_DESC_ERRORS, 32'hFFFF_FFFF, 4'b1100);
+    check_register(ADDR_DESC_ERRORS, 32'(old_count - 16'h0105));
+    axil_write(ADDR_DESC_ERRORS, 32'h7FFF_0002);
+    check_register(ADDR_DESC_ERRORS, 32'(old_count - 16'h0107));
+
+    // Writes of the count plus one and of the count itself leave zero
+    $display("bench: config, ING_ERRORS at %0d written with one more than its count", expected_ing_errors);
+    axil_write(ADDR_ING_ERRORS, 32'(expected_ing_errors + 1), 4'b0011);
+    check_register(ADDR_ING_ERRORS, 32'h0);
+    queue_error_beats(5);
+    wait_ingest_idle();
+    step(8);
+    check_register(ADDR_ING_ERRORS, 32'd5);
+    axil_write(ADDR_ING_ERRORS, 32'd5);
+    check_register(ADDR_ING_ERRORS, 32'h0);
+    queue_error_beats(16'h0123);
+    wait_ingest_idle();
+    step(8);
+
+    // Back-to-back writes to the three counters, as fast as the slave takes them
+    symbols = '{8};
+    preload(symbols);
+    step(COMMIT_SETTLE);
+    desc_before = expected_desc_errors;
+    ing_before = expected_ing_errors;
+    symbols_before = expected_ing_symbols;
+    $display("bench: config, back-to-back writes to DESC_ERRORS %0d, ING_ERRORS %0d and ING_SYMBOLS %0d",
+             desc_before, ing_before, symbols_before);
+    axil_immediate = 1'b1;
+    axil_write(ADDR_DESC_ERRORS, 32'd7);
+    first_write = write_transfer_edge;
+    axil_write(ADDR_ING_ERRORS, 32'd11);
+    axil_write(ADDR_ING_SYMBOLS, 32'd1);
+    axil_immediate = 1'b0;
+    if (write_transfer_edge != first_write + 12) begin
+      fail($sformatf("test fault: three writes taken from edge %0d to %0d, not six edges apart",
+                     first_write, write_transfer_edge));
+    end
+    check_register(ADDR_DESC_ERRORS, 32'(desc_before - 7));
+    check_register(ADDR_ING_ERRORS, 32'(ing_before - 11));
+    check_register(ADDR_ING_SYMBOLS, 32'(symbols_before - 1));
+  endtask
+
   // Core reset alone in mid-traffic
   task automatic test_core_reset();
     int symbols[$];
@@ -2992,6 +3234,10 @@
     reg_reset_acted = 1'b0;
     core_reset_window = 1'b0;
     reg_release_sample_edge = -1;
+    reg_assert_sample_edge = -1;
+    core_port_at_reg_edge = 1'b1;
+    ingest_gap_edge = 0;
+    desc_gap_edge = 0;
     overlap_desc = -1;
     core_release_edge = -1;
     cfg_ready_edge = -1;
