diff -ruN a/rtl/csb_clock_reset.sv b/rtl/csb_clock_reset.sv
--- a/rtl/csb_clock_reset.sv	2026-12-20 22:51:32.423616436 +0000
+++ b/rtl/csb_clock_reset.sv	2026-12-21 00:53:45.873939531 +0000
@@ -9,13 +9,13 @@
   output logic core_reset,
   output logic reg_reset,
   output logic reg_reset_early,
+  output logic core_reset_early,
   output logic axil_phase,
+  output logic reg_edge_seen,
   output logic cfg_ready
 );
 
-  logic core_reset_early;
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
+++ b/rtl/csb_status.sv	2026-12-21 00:53:45.874589228 +0000
@@ -8,6 +8,11 @@
   input  logic        ev_ing_symbol,
   input  logic        ing_active,
   input  logic        gth_active,
+  input  logic        axil_phase,
+  input  logic        reg_edge_seen,
+  input  logic        core_reset_early,
+  input  logic [15:0] counter_write_value,
+  input  logic [2:0]  counter_write_request,
   output logic        ing_sync,
   output logic        gth_busy,
   output logic [15:0] desc_errors,
@@ -15,6 +20,13 @@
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
@@ -26,6 +38,34 @@
     end
   end
 
+  // Apply a counter write at the clk_core edge after its clk_reg edge
+  // That edge is the one with axil_phase low. A request held while a core reset
+  // stopped clk_reg is dropped, because reg_edge_seen stays low until the first
+  // clk_reg edge after the reset has loaded a new request. core_reset_early lets
+  // a write taken at the edge that first samples rst_core_n low still apply at
+  // the next edge, where reg_edge_seen has already been cleared from the port.
+  assign write_apply = counter_write_request & {3{!axil_phase && (reg_edge_seen || core_reset_early)}};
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
@@ -33,13 +73,19 @@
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
+++ b/rtl/pembina_csb.sv	2026-12-21 00:53:45.875237864 +0000
@@ -64,6 +64,8 @@
   logic reg_reset;
   logic reg_reset_early;
   logic cfg_ready;
+  logic reg_edge_seen;
+  logic core_reset_early;
 
   csb_clock_reset u_clock_reset (
     .clk_core       (clk_core),
@@ -74,7 +76,9 @@
     .core_reset     (core_reset),
     .reg_reset      (reg_reset),
     .reg_reset_early(reg_reset_early),
+    .core_reset_early(core_reset_early),
     .axil_phase     (axil_phase),
+    .reg_edge_seen  (reg_edge_seen),
     .cfg_ready      (cfg_ready)
   );
 
@@ -92,11 +96,14 @@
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
@@ -122,7 +129,9 @@
     .ing_symbols    (ing_symbols),
     .ing_enable     (ing_enable),
     .gth_enable     (gth_enable),
-    .width_table    (width_table)
+    .width_table    (width_table),
+    .counter_write_value  (counter_write_value),
+    .counter_write_request(counter_write_request)
   );
 
   csb_status u_status (
@@ -133,6 +142,11 @@
     .ev_ing_symbol(ev_ing_symbol),
     .ing_active   (ing_active),
     .gth_active   (gth_active),
+    .axil_phase   (axil_phase),
+    .reg_edge_seen(reg_edge_seen),
+    .core_reset_early(core_reset_early),
+    .counter_write_value  (counter_write_value),
+    .counter_write_request(counter_write_request),
     .ing_sync     (ing_sync),
     .gth_busy     (gth_busy),
     .desc_errors  (desc_errors),
diff -ruN a/tb/csb_tb.sv b/tb/csb_tb.sv
--- a/tb/csb_tb.sv	2026-12-20 22:51:32.425346607 +0000
+++ b/tb/csb_tb.sv	2026-12-21 02:51:22.832264974 +0000
@@ -17,6 +17,12 @@
   localparam int STATUS_MARGIN = 4;
   localparam int COMMIT_SETTLE = 64;
   localparam int ABANDON_SETTLE = 40;
+  localparam int EVENT_REACH = 16;
+  localparam int ACK_SLOTS = 3;
+  localparam int SLOT_ERRORS = 1000;
+  localparam int SATURATED_ERRORS = 400;
+  localparam int ACK_LEAD = 6;
+  localparam int SYMBOL_COUNT_DELAY = 11;
 
   localparam logic [7:0] ADDR_CTRL = 8'h00;
   localparam logic [7:0] ADDR_WIDTH = 8'h04;
@@ -331,6 +337,8 @@
   bit         reg_reset_acted;
   bit         core_reset_window;
   longint     reg_release_sample_edge;
+  longint     reg_assert_sample_edge;
+  bit         core_port_at_reg_edge;
   bit         phase_before;
   bit         check_read_values;
 
@@ -343,6 +351,13 @@
   longint     cfg_ready_change_edge;
   int         overlap_desc;
 
+  // Last edges without an ingest transfer and without a descriptor accepted
+  longint     ingest_gap_edge;
+  longint     desc_gap_edge;
+  longint     desc_offer_gap_edge;
+  longint     beat_last_edge;
+  longint     beat_min_gap;
+
   // Step the test to just after the next edge
   task automatic step(int count = 1);
     repeat (count) begin
@@ -371,6 +386,15 @@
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
@@ -854,7 +878,10 @@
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
@@ -893,6 +920,15 @@
     reg_edge_now = reset_acted && axil_phase;
     ing_taken_now = reset_acted && ing_tvalid && ing_tready;
     desc_taken_now = reset_acted && desc_valid && desc_ready;
+    if (!ing_taken_now) begin
+      ingest_gap_edge = edge_count;
+    end
+    if (!desc_taken_now) begin
+      desc_gap_edge = edge_count;
+    end
+    if (!(reset_acted && desc_valid)) begin
+      desc_offer_gap_edge = edge_count;
+    end
 
     // Ports held off while the core logic is in reset
     if (core_held && reset_acted) begin
@@ -973,6 +1009,10 @@
     hold_user = gth_tuser;
     hold_last = gth_tlast;
     if (reset_acted && gth_tvalid && gth_tready) begin
+      if (beat_last_edge >= 0 && edge_count - beat_last_edge < beat_min_gap) begin
+        beat_min_gap = edge_count - beat_last_edge;
+      end
+      beat_last_edge = edge_count;
       check_beat();
     end
 
@@ -1051,6 +1091,16 @@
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
@@ -1470,6 +1520,110 @@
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
@@ -1508,10 +1662,19 @@
     int current;
     bit ingest_running;
     longint idle_since;
+    int count;
+    int acknowledged;
+    int acknowledged_version;
+    longint last_edge;
+    longint read_edge;
+    longint write_edge;
     old_symbols = '{11, 12, 13};
     power_up();
     $display("bench: workload, previous slot symbols 11 to 13");
     preload(old_symbols);
+    step(COMMIT_SETTLE);
+    acknowledge_quiet(ADDR_ING_SYMBOLS, count);
+    expect_equal("ING_SYMBOLS acknowledged for the previous slot", count, old_symbols.size());
     for (int s = 0; s < SYMBOLS; s++) begin
       version = new_version(s, -1);
       queue_symbol(version);
@@ -1519,9 +1682,29 @@
     $display("bench: workload, slot of 14 symbols at one subcarrier per cycle with gathers");
     ingest_running = 1'b1;
     idle_since = edge_count;
+    acknowledged = 0;
+    acknowledged_version = -1;
     while (ingest_queue.size() > 0) begin
       step();
       current = ing_symbol;
+
+      // Acknowledge ING_SYMBOLS once a symbol, with the write-back applied at the edge that counts it
+      // ING_SYMBOLS counts a symbol 11 or 12 edges after its last transfer, and a write applies only at an
+      // edge between clk_reg edges. In this run the first such edge from 11 on is the 12th, so each count
+      // lands on the edge that applies the write or between the read and the write.
+      if (ing_state == ING_ACTIVE && ing_version != acknowledged_version && ing_count >= SYMBOL_BEATS - ACK_LEAD) begin
+        acknowledged_version = ing_version;
+        last_edge = edge_count + SYMBOL_BEATS - ing_count;
+        acknowledge_at(ADDR_ING_SYMBOLS, last_edge + SYMBOL_COUNT_DELAY, count, read_edge, write_edge);
+        acknowledged += count;
+        $display("bench: workload, symbol %0d ends at edge %0d, ING_SYMBOLS read %0d at edge %0d and written back at %0d",
+                 current, last_edge, count, read_edge, write_edge);
+        if (symbol_done_edge[current] != last_edge) begin
+          fail($sformatf("test fault: symbol %0d ended at edge %0d, not %0d", current, symbol_done_edge[current],
+                         last_edge));
+        end
+        continue;
+      end
       if (desc_queue.size() == 0 && !desc_valid && expect_queue.size() == 0) begin
         if (edge_count - idle_since > 16) begin
           target = random_below(SYMBOLS);
@@ -1549,7 +1732,11 @@
     end
     wait_ingest_idle();
     wait_gather_idle();
-    step(20);
+    step(COMMIT_SETTLE);
+    acknowledge_quiet(ADDR_ING_SYMBOLS, count);
+    acknowledged += count;
+    $display("bench: workload, ING_SYMBOLS acknowledged %0d in all over the slot, %0d left at its end", acknowledged, count);
+    expect_equal("sum of the values acknowledged from ING_SYMBOLS over the slot", acknowledged, SYMBOLS);
     $display("bench: workload, replay of the slot on back-to-back descriptors");
     for (int s = 0; s < SYMBOLS; s++) begin
       gather(s, 0, RBS, s == 0, 1'b1);
@@ -1649,6 +1836,8 @@
   // Error descriptors, sideband faults and the counters
   task automatic test_errors();
     int saturating_errors;
+    int saturating_ingest;
+    bit zero_written;
     int waiting;
     int symbols[$];
     int version;
@@ -1785,24 +1974,45 @@
     gather_symbol(0);
     gather_symbol(1);
     finish_status();
+    errors_acknowledged();
 
     // Drive both error counters into saturation with an error on every cycle
+    // The ingest errors are queued in step with the descriptor errors, so that both counters saturate
+    // together whatever rate the gather path takes descriptors at.
     $display("bench: errors, DESC_ERRORS and ING_ERRORS driven past 0xFFFF");
-    for (int i = expected_ing_errors; i < 16'hFFFF + 4; i++) begin
-      ingest_beat_t beat;
-      beat.data = random_word();
-      beat.user = {1'b1, 2'(i), 9'(i % 5), 4'(i % 5 == 0 ? 14 : 15)};
-      beat.version = '0;
-      beat.pause = 1'b0;
-      ingest_queue.push_back(beat);
-    end
-    saturating_errors = 16'hFFFF + 4 - expected_desc_errors;
-    while (saturating_errors > 0 || ingest_queue.size() > 0) begin
+    saturating_ingest = 16'hFFFF + SATURATED_ERRORS - expected_ing_errors;
+    saturating_errors = 16'hFFFF + SATURATED_ERRORS - expected_desc_errors;
+    zero_written = 1'b0;
+    while (saturating_errors > 0 || saturating_ingest > 0 || ingest_queue.size() > 0) begin
       while (saturating_errors > 0 && desc_queue.size() < 4) begin
         gather_error();
         saturating_errors--;
       end
+      while (saturating_ingest > saturating_errors && ingest_queue.size() < 4) begin
+        queue_error_beats(1);
+        saturating_ingest--;
+      end
       step();
+
+      // Write zero to the saturated counters while errors still arrive on every edge
+      // Queue enough errors to keep both streams running through the writes too.
+      if (!zero_written && saturating_errors <= SATURATED_ERRORS / 2) begin
+        zero_written = 1'b1;
+        $display("bench: errors, zero written to both saturated counters under byte strobes 0000 and 1100");
+        for (int i = 0; i < SATURATED_ERRORS / 4; i++) begin
+          gather_error();
+          saturating_errors--;
+        end
+        queue_error_beats(SATURATED_ERRORS / 4);
+        saturating_ingest -= SATURATED_ERRORS / 4;
+        axil_write(ADDR_DESC_ERRORS, 32'hFFFF_FFFF, 4'b0000);
+        axil_write(ADDR_ING_ERRORS, 32'hFFFF_FFFF, 4'b1100);
+        check_register(ADDR_DESC_ERRORS, 32'hFFFF);
+        check_register(ADDR_ING_ERRORS, 32'hFFFF);
+        if (ingest_queue.size() == 0 || desc_queue.size() == 0) begin
+          fail("test fault: the error streams stopped before the writes to the saturated counters");
+        end
+      end
     end
     wait_ingest_idle();
     wait_gather_idle();
@@ -1810,6 +2020,22 @@
     check_register(ADDR_DESC_ERRORS, 32'hFFFF);
     check_register(ADDR_ING_ERRORS, 32'hFFFF);
 
+    // A saturated counter subtracts like any other, and 0xFFFF clears it
+    $display("bench: errors, writes to the saturated counters");
+    axil_write(ADDR_DESC_ERRORS, 32'h0000_1234);
+    check_register(ADDR_DESC_ERRORS, 32'h0000_EDCB);
+    axil_write(ADDR_ING_ERRORS, 32'h0000_FFFF);
+    check_register(ADDR_ING_ERRORS, 32'h0);
+    axil_write(ADDR_DESC_ERRORS, 32'h0000_FFFF);
+    check_register(ADDR_DESC_ERRORS, 32'h0);
+    queue_error_beats(3);
+    gather(0, 0, 0);
+    wait_ingest_idle();
+    wait_gather_idle();
+    step(8);
+    check_register(ADDR_DESC_ERRORS, 32'h1);
+    check_register(ADDR_ING_ERRORS, 32'h3);
+
     // Clear the counters with a core reset alone
     $display("bench: errors, core reset alone clears the counters");
     core_reset(8);
@@ -1821,6 +2047,76 @@
     expect_status(1'b0, 1'b0);
   endtask
 
+  // Tell whether a counter's error stream ran on every edge that it can take since an edge
+  // With fewer unpack lanes the gather path gives no two beats back to back and does not take a
+  // descriptor on every edge, so there a descriptor offered on every edge counts as running.
+  function automatic bit stream_ran(logic [7:0] counter, longint since);
+    if (counter == ADDR_ING_ERRORS) begin
+      return ingest_gap_edge < since;
+    end
+    return (beat_min_gap > 1 ? desc_offer_gap_edge : desc_gap_edge) < since;
+  endfunction
+
+  // Error counters acknowledged by firmware while errors arrive on every edge
+  // Each slot starts from zero, so the values written back and the count left at its end add up to the
+  // errors sent in the slot. The events follow their port transfers by a few edges, so a pair is judged
+  // only where both streams ran from EVENT_REACH edges before its read to the edge after its write.
+  task automatic errors_acknowledged();
+    int count;
+    int sent;
+    int acknowledged [2];
+    int pairs [2];
+    int full_pairs [2];
+    int turn;
+    longint read_edge;
+    longint write_edge;
+    logic [7:0] counters [2];
+    counters = '{ADDR_DESC_ERRORS, ADDR_ING_ERRORS};
+    acknowledge_quiet(ADDR_DESC_ERRORS, count);
+    acknowledge_quiet(ADDR_ING_ERRORS, count);
+    for (int slot = 0; slot < ACK_SLOTS; slot++) begin
+      sent = SLOT_ERRORS + 100 * slot;
+      $display("bench: errors, slot %0d, %0d descriptor errors and %0d ingest errors acknowledged as they arrive",
+               slot, sent, sent);
+      queue_error_beats(sent);
+      for (int i = 0; i < sent; i++) begin
+        gather_error();
+      end
+      acknowledged = '{0, 0};
+      pairs = '{0, 0};
+      full_pairs = '{0, 0};
+      turn = slot % 2;
+
+      // Acknowledge the two counters in turn while both streams run
+      while (ingest_queue.size() > 0 && desc_queue.size() > 0) begin
+        acknowledge(counters[turn], count, read_edge, write_edge);
+        acknowledged[turn] += count;
+        pairs[turn]++;
+        if (stream_ran(counters[turn], read_edge - EVENT_REACH) && edge_count > write_edge + 1) begin
+          full_pairs[turn]++;
+        end
+        turn = 1 - turn;
+      end
+
+      // Acknowledge what is left once both streams have stopped
+      wait_ingest_idle();
+      wait_gather_idle();
+      step(16);
+      foreach (counters[c]) begin
+        acknowledge_quiet(counters[c], count);
+        acknowledged[c] += count;
+        $display("bench: errors, slot %0d, 0x%02h acknowledged %0d times under errors on every edge, %0d in all, %0d left at the end",
+                 slot, counters[c], full_pairs[c], acknowledged[c], count);
+        expect_equal($sformatf("sum of the values acknowledged from 0x%02h in slot %0d", counters[c], slot),
+                     acknowledged[c], sent);
+        if (full_pairs[c] < 10) begin
+          fail($sformatf("test fault: 0x%02h acknowledged only %0d times with errors on every edge", counters[c],
+                         full_pairs[c]));
+        end
+      end
+    end
+  endtask
+
   // Width table and enables changed in mid-symbol, and the register map
   task automatic test_config();
     int symbols[$];
@@ -1892,7 +2188,14 @@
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
@@ -1967,9 +2270,106 @@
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
@@ -2023,9 +2423,121 @@
     wait_gather_idle();
     gather_symbol(6);
     gather_symbol(7);
+    wait_gather_idle();
+    core_reset_counter_writes();
     finish_status();
   endtask
 
+  // A counter write held valid while rst_core_n falls, then the first counter write after the reset
+  // rst_core_n falls 0 to 3 edges after the clk_reg edge that raises the write valid. With 0 or 1 the
+  // first edge that samples it low comes before the write can be taken, so the write must wait for the
+  // reset to end. With 2 or 3 the ready has risen at an edge that sampled it high, and the write is
+  // taken just before the core logic enters reset. With 3 the write is taken at the clk_reg edge that
+  // first samples rst_core_n low, one clk_reg edge remains before the clock stops, and a read taken
+  // there must see the write applied at the edge between them.
+  task automatic core_reset_counter_writes();
+    longint valid_edge;
+    longint reset_edge;
+    longint start;
+    int old_count;
+    logic [31:0] data;
+    for (int offset = 0; offset < 4; offset++) begin
+      for (int i = 0; i < 10 + offset; i++) begin
+        gather_error();
+      end
+      wait_gather_idle();
+      step(8);
+      old_count = expected_desc_errors;
+      check_register(ADDR_DESC_ERRORS, 32'(old_count));
+
+      // Raise the write valid, then lower rst_core_n
+      wait_reg_edge();
+      write_address = ADDR_DESC_ERRORS;
+      write_data_value = 32'h1;
+      write_strobe = 4'hF;
+      write_address_done = 1'b0;
+      write_data_done = 1'b0;
+      write_done = 1'b0;
+      write_request = 1'b1;
+      axil_immediate = 1'b1;
+      reset_edge = edge_count + offset + 1;
+      if (offset == 0) begin
+        rst_core_n = 1'b0;
+      end
+      step();
+      axil_immediate = 1'b0;
+      valid_edge = edge_count;
+      if (offset == 3) begin
+        read_address = ADDR_DESC_ERRORS;
+        read_address_done = 1'b0;
+        read_done = 1'b0;
+        check_read_values = 1'b0;
+        read_request = 1'b1;
+        axil_immediate = 1'b1;
+        step();
+        axil_immediate = 1'b0;
+        step();
+        rst_core_n = 1'b0;
+      end else if (offset > 0) begin
+        step(offset - 1);
+        rst_core_n = 1'b0;
+      end
+      core_reset_count++;
+      $display("bench: core_reset, DESC_ERRORS write valid raised after edge %0d, rst_core_n first sampled low at edge %0d",
+               valid_edge, reset_edge);
+      step(8);
+      rst_core_n = 1'b1;
+
+      // The held write is answered, and taken after the reset where its ready could not rise before it
+      start = edge_count;
+      while (!write_done) begin
+        step();
+        if (edge_count - start > 100) begin
+          fail("counter write held across the core reset was not answered");
+          write_request = 1'b0;
+          break;
+        end
+      end
+      if (write_response != OKAY) begin
+        fail($sformatf("counter write held across the core reset answered %0d", write_response));
+      end
+      wait_ready(40);
+      $display("bench: core_reset, write taken at edge %0d, rst_core_n first sampled high at edge %0d",
+               write_transfer_edge, core_release_edge);
+      if (offset < 2 && write_transfer_edge < core_release_edge) begin
+        fail($sformatf("write valid across the edge that first sampled rst_core_n low was taken at edge %0d, into the reset",
+                       write_transfer_edge));
+      end
+      if (offset >= 2 && write_transfer_edge != valid_edge + 3) begin
+        fail($sformatf("write with its ready raised before rst_core_n fell was taken at edge %0d, not %0d",
+                       write_transfer_edge, valid_edge + 3));
+      end
+      if (offset == 3) begin
+        axil_read_wait(data);
+        check_read_values = 1'b1;
+        $display("bench: core_reset, DESC_ERRORS read at edge %0d, the last clk_reg edge before the reset, reads %0d",
+                 read_transfer_edge, data);
+        if (read_transfer_edge != write_transfer_edge + 2) begin
+          fail($sformatf("test fault: read taken at edge %0d, not at the clk_reg edge after the write", read_transfer_edge));
+        end
+        expect_equal("DESC_ERRORS read at the clk_reg edge after a write taken as rst_core_n is first sampled low",
+                     data, old_count - 1);
+      end
+      check_register(ADDR_DESC_ERRORS, 32'h0);
+
+      // The first counter write after the reset
+      for (int i = 0; i < 12; i++) begin
+        gather_error();
+      end
+      wait_gather_idle();
+      step(8);
+      axil_write(ADDR_DESC_ERRORS, 32'h5);
+      check_register(ADDR_DESC_ERRORS, 32'h7);
+      axil_write(ADDR_DESC_ERRORS, 32'h7);
+      check_register(ADDR_DESC_ERRORS, 32'h0);
+    end
+  endtask
+
   // Register reset alone in mid-traffic
   task automatic test_reg_reset();
     int symbols[$];
@@ -2075,9 +2587,113 @@
     gather_symbol(4);
     gather_symbol(3);
     reg_reset_held_write();
+    reg_reset_counter_writes();
     finish_status();
   endtask
 
+  // Counters across a register reset, which leaves them as they are
+  // The first access after the reset is a counter write, which must be taken at the third clk_reg edge
+  // after the release like the read after the first register reset. A write raised before the edge that
+  // first samples rst_reg_n low is taken at the next clk_reg edge, before the logic enters reset, and is
+  // applied.
+  task automatic reg_reset_counter_writes();
+    int old_count;
+    longint start;
+    for (int i = 0; i < 60; i++) begin
+      gather_error();
+    end
+    wait_gather_idle();
+    step(8);
+    old_count = expected_desc_errors;
+    check_register(ADDR_DESC_ERRORS, 32'(old_count));
+
+    // Reset the registers alone, then write DESC_ERRORS at the first edge the slave allows
+    $display("bench: reg_reset, register reset with DESC_ERRORS at %0d, then a write of it as the first access", old_count);
+    wait_reg_edge();
+    rst_reg_n = 1'b0;
+    repeat (6) begin
+      wait_reg_edge();
+    end
+    rst_reg_n = 1'b1;
+    write_address = ADDR_DESC_ERRORS;
+    write_data_value = 32'h3;
+    write_strobe = 4'hF;
+    write_address_done = 1'b0;
+    write_data_done = 1'b0;
+    write_done = 1'b0;
+    write_request = 1'b1;
+    axil_immediate = 1'b1;
+    step();
+    axil_immediate = 1'b0;
+    start = edge_count;
+    while (!write_done) begin
+      step();
+      if (edge_count - start > 100) begin
+        fail("first counter write after the register reset was not answered");
+        write_request = 1'b0;
+        break;
+      end
+    end
+    $display("bench: reg_reset, rst_reg_n first sampled high at edge %0d, write taken at edge %0d",
+             reg_release_sample_edge, write_transfer_edge);
+    if (write_transfer_edge != reg_release_sample_edge + 6) begin
+      fail("first counter write after the register reset not taken at the third clk_reg edge after the release");
+    end
+    if (write_response != OKAY) begin
+      fail($sformatf("first counter write after the register reset answered %0d", write_response));
+    end
+    check_register(ADDR_DESC_ERRORS, 32'(old_count - 3));
+
+    // Hold a write valid across the edge that first samples rst_reg_n low, raised before it and after it
+    for (int late = 0; late < 2; late++) begin
+      old_count = expected_desc_errors;
+      if (late) begin
+        $display("bench: reg_reset, write of DESC_ERRORS at %0d raised after the edge that first samples rst_reg_n low",
+                 old_count);
+      end else begin
+        $display("bench: reg_reset, write of DESC_ERRORS at %0d raised before the edge that first samples rst_reg_n low",
+                 old_count);
+      end
+      wait_reg_edge();
+      rst_reg_n = 1'b0;
+      if (late) begin
+        wait_reg_edge();
+      end
+      write_address = ADDR_DESC_ERRORS;
+      write_data_value = 32'h4 + late;
+      write_strobe = 4'hF;
+      write_address_done = 1'b0;
+      write_data_done = 1'b0;
+      write_done = 1'b0;
+      write_request = 1'b1;
+      axil_immediate = 1'b1;
+      step();
+      axil_immediate = 1'b0;
+      repeat (6) begin
+        wait_reg_edge();
+      end
+      rst_reg_n = 1'b1;
+      start = edge_count;
+      while (!write_done) begin
+        step();
+        if (edge_count - start > 100) begin
+          fail("counter write held across the register reset was not answered");
+          write_request = 1'b0;
+          break;
+        end
+      end
+      $display("bench: reg_reset, write taken at edge %0d, rst_reg_n first sampled low at edge %0d and high at %0d",
+               write_transfer_edge, reg_assert_sample_edge, reg_release_sample_edge);
+      if (!late && write_transfer_edge != reg_assert_sample_edge + 2) begin
+        fail("counter write raised before the register reset not taken at the clk_reg edge after it was sampled");
+      end
+      if (late && write_transfer_edge <= reg_release_sample_edge) begin
+        fail("counter write raised after the register reset was sampled was taken before the reset ended");
+      end
+      check_register(ADDR_DESC_ERRORS, 32'(old_count - 4 - late));
+    end
+  endtask
+
   // A write held valid across the clk_reg edge at which rst_reg_n is first sampled low
   // With the valid raised before that edge the write may be taken at the next one, before the
   // logic enters reset. Raised after it, the write must wait until the reset has ended.
@@ -2264,6 +2880,16 @@
     $display("bench: powerup, core released, %0d axil_phase pulses seen", pulses);
     rst_reg_n = 1'b1;
     reg_release = edge_count;
+
+    // Offer a write of DESC_ERRORS as the first access, to be taken at the first edge the slave allows
+    write_address = ADDR_DESC_ERRORS;
+    write_data_value = 32'hFFFF;
+    write_strobe = 4'hF;
+    write_address_done = 1'b0;
+    write_data_done = 1'b0;
+    write_done = 1'b0;
+    write_request = 1'b1;
+    axil_immediate = 1'b1;
     wait_ready(40);
     $display("bench: powerup, rst_reg_n raised after edge %0d, first sampled high at clk_reg edge %0d, flag set at %0d, ready at %0d",
              reg_release, reg_release_sample_edge, cfg_ready_edge, ready_rise_edge);
@@ -2273,6 +2899,18 @@
     if (ready_rise_edge != cfg_ready_edge + 1) begin
       fail($sformatf("ing_tready rose at edge %0d, the flag was set at edge %0d", ready_rise_edge, cfg_ready_edge));
     end
+
+    // The counter write is answered OKAY, taken at the third clk_reg edge after the release
+    while (!write_done && edge_count < reg_release + 40) begin
+      step();
+    end
+    axil_immediate = 1'b0;
+    $display("bench: powerup, DESC_ERRORS written at edge %0d, rst_reg_n first sampled high at edge %0d, answered %0d",
+             write_transfer_edge, reg_release_sample_edge, write_response);
+    if (!write_done || write_transfer_edge != reg_release_sample_edge + 6 || write_response != OKAY) begin
+      fail("first counter write after power-up not taken at the third clk_reg edge after the release, or not OKAY");
+      write_request = 1'b0;
+    end
     axil_read(ADDR_STATUS, unused);
     if (pending_read_mask[0] != 1'b1) begin
       fail("CFG_READY was not settled at the STATUS read");
@@ -2280,9 +2918,16 @@
     $display("bench: STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h", unused, pending_read_expect, pending_read_mask);
     check_register(ADDR_CTRL, CTRL_RESET);
     check_register(ADDR_WIDTH, WIDTH_RESET);
+    check_register(ADDR_DESC_ERRORS, 32'h0);
     wait_ingest_idle();
     wait_gather_idle();
     gather_symbol(0);
+
+    // Acknowledge the first symbol
+    step(COMMIT_SETTLE);
+    check_register(ADDR_ING_SYMBOLS, 32'h1);
+    axil_write(ADDR_ING_SYMBOLS, 32'h1);
+    check_register(ADDR_ING_SYMBOLS, 32'h0);
     finish_status();
   endtask
 
@@ -2992,6 +3637,13 @@
     reg_reset_acted = 1'b0;
     core_reset_window = 1'b0;
     reg_release_sample_edge = -1;
+    reg_assert_sample_edge = -1;
+    core_port_at_reg_edge = 1'b1;
+    ingest_gap_edge = 0;
+    desc_gap_edge = 0;
+    desc_offer_gap_edge = 0;
+    beat_last_edge = -1;
+    beat_min_gap = 1000000;
     overlap_desc = -1;
     core_release_edge = -1;
     cfg_ready_edge = -1;
