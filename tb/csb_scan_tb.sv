// Scan shift testbench

`timescale 1ns/1ps

module csb_scan_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 300;
  localparam real HALF_PERIOD_NS = 5.0;

  logic               clk_core = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  wire                axil_phase;
  wire                ing_tready;
  wire                desc_ready;
  wire                gth_tvalid;
  wire [383:0]        gth_tdata;
  wire [17:0]         gth_tuser;
  wire                gth_tlast;
  wire                axil_awready;
  wire                axil_wready;
  wire                axil_bvalid;
  wire [1:0]          axil_bresp;
  wire                axil_arready;
  wire                axil_rvalid;
  wire [31:0]         axil_rdata;
  wire [1:0]          axil_rresp;

  // Hold the test controls high, the resets released and the functional inputs idle
  pembina_csb dut (
    .clk_core     (clk_core),
    .rst_core_n   (1'b1),
    .rst_reg_n    (1'b1),
    .axil_phase   (axil_phase),
    .ing_tvalid   (1'b0),
    .ing_tready   (ing_tready),
    .ing_tdata    (32'd0),
    .ing_tuser    (16'd0),
    .desc_valid   (1'b0),
    .desc_ready   (desc_ready),
    .desc_data    (26'd0),
    .gth_tvalid   (gth_tvalid),
    .gth_tready   (1'b0),
    .gth_tdata    (gth_tdata),
    .gth_tuser    (gth_tuser),
    .gth_tlast    (gth_tlast),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (8'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b0),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (8'd0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b0),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  bit sent [CHAINS][$];

  initial begin
    int longest;
    int failures;

    // Read the chain lengths
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $fatal(1, "scan: no length for chain %0d", c);
      end
      longest = (length[c] > longest) ? length[c] : longest;
      checked[c] = 0;
      mismatches[c] = 0;
    end
    $display("scan: shifting %0d cycles at 10 ns", longest + CHECKED_BITS);

    // Shift a random pattern and compare each chain's output with its input, a chain length later
    // Each scan flop drives the next from its inverting output, so an odd chain inverts the pattern.
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && cycle < length[c] + CHECKED_BITS) begin
          bit expected;
          expected = sent[c][cycle - length[c]] ^ length[c][0];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 3) begin
              $display("scan: chain %0d cycle %0d out %b expected %b", c, cycle, scan_out[c], expected);
            end
          end
        end
        scan_in[c] = 1'($urandom);
        sent[c].push_back(scan_in[c]);
      end
      #(HALF_PERIOD_NS) clk_core = 1'b1;
      #(HALF_PERIOD_NS) clk_core = 1'b0;
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
    end

    // Report each chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d length %0d checked %0d mismatches %0d", c, length[c], checked[c], mismatches[c]);
      if (mismatches[c] != 0 || checked[c] == 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("SCAN FAIL");
      $error("scan: %0d chains failed", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
