// Pembina-CSB four-state power-up testbench

module csb_powerup_tb;

  logic         clk_core;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         axil_phase;
  logic         ing_tvalid;
  logic         ing_tready;
  logic [31:0]  ing_tdata;
  logic [15:0]  ing_tuser;
  logic         desc_valid;
  logic         desc_ready;
  logic [25:0]  desc_data;
  logic         gth_tvalid;
  logic         gth_tready;
  logic [383:0] gth_tdata;
  logic [17:0]  gth_tuser;
  logic         gth_tlast;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [7:0]   axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [7:0]   axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pembina_csb dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .axil_phase  (axil_phase),
    .ing_tvalid  (ing_tvalid),
    .ing_tready  (ing_tready),
    .ing_tdata   (ing_tdata),
    .ing_tuser   (ing_tuser),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .gth_tvalid  (gth_tvalid),
    .gth_tready  (gth_tready),
    .gth_tdata   (gth_tdata),
    .gth_tuser   (gth_tuser),
    .gth_tlast   (gth_tlast),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_bresp  (axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr (axil_araddr),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int unknown_count;

  // Clock, at the period that +period_ns gives (889 ps by default)
  real period_ns;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    $display("power-up bench: clk_core period %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk_core);
      #0.1;
    end
  endtask

  // Report every control output that is not 0 or 1
  task automatic check_known(string when);
    logic [21:0] controls;
    controls = {ing_tready, desc_ready, gth_tvalid, gth_tlast, axil_phase, axil_awready, axil_wready, axil_bvalid,
                axil_bresp, axil_arready, axil_rvalid, axil_rresp, scan_out};
    if ($isunknown(controls)) begin
      unknown_count++;
      $display("BENCH FAIL %s: unknown control output: ing_tready %b desc_ready %b gth_tvalid %b gth_tlast %b axil_phase %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b scan_out %b",
               when, ing_tready, desc_ready, gth_tvalid, gth_tlast, axil_phase, axil_awready, axil_wready,
               axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp, scan_out);
    end
  endtask

  initial begin
    int pulses;
    bit skip_register_reset;
    skip_register_reset = $test$plusargs("no_reg_reset");
    unknown_count = 0;

    // Hold every input at a known level
    ing_tvalid = 1'b0;
    ing_tdata = '0;
    ing_tuser = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    gth_tready = 1'b1;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Apply the power-up order
    $display("powerup: both resets low for 6 edges%s", skip_register_reset ? ", register reset left out" : "");
    rst_core_n = 1'b0;
    rst_reg_n = skip_register_reset;
    step(6);
    rst_core_n = 1'b1;
    pulses = 0;
    while (pulses < 4) begin
      step();
      if (axil_phase === 1'b1) begin
        pulses++;
      end
      if ($realtime > 500.0) begin
        $display("BENCH FAIL: axil_phase gives no pulses after the core reset");
        $error("no axil_phase pulses");
        $finish;
      end
    end
    $display("powerup: core released, %0d axil_phase pulses seen", pulses);
    rst_reg_n = 1'b1;

    // Check the outputs for a while after the sequence
    step(4);
    for (int i = 0; i < 40; i++) begin
      check_known($sformatf("cycle %0d after the register reset", i + 4));
      step();
    end
    if (unknown_count > 0) begin
      $display("BENCH FAIL: %0d cycles with an unknown control output", unknown_count);
      $error("unknown control outputs after power-up");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
