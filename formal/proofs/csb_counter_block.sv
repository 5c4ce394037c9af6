// Register file, counters and reset pipelines of Pembina-CSB

module csb_counter_block (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        scan_en,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [7:0]  axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  input  logic        ev_desc_error,
  input  logic        ev_ing_error,
  input  logic        ev_ing_symbol,
  input  logic        ing_active,
  input  logic        gth_active,
  output logic        core_reset,
  output logic        axil_phase,
  output logic        cfg_ready,
  output logic        ing_enable,
  output logic        gth_enable,
  output logic [7:0]  width_table,
  output logic        ing_sync,
  output logic        gth_busy,
  output logic [15:0] desc_errors,
  output logic [15:0] ing_errors,
  output logic [15:0] ing_symbols
);

  logic        clk_reg;
  logic        reg_reset;
  logic        reg_reset_early;
  logic        core_reset_early;
  logic        reg_edge_seen;
  logic [15:0] counter_write_value;
  logic [2:0]  counter_write_request;

  csb_clock_reset u_clock_reset (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .scan_en         (scan_en),
    .clk_reg         (clk_reg),
    .core_reset      (core_reset),
    .reg_reset       (reg_reset),
    .reg_reset_early (reg_reset_early),
    .core_reset_early(core_reset_early),
    .axil_phase      (axil_phase),
    .reg_edge_seen   (reg_edge_seen),
    .cfg_ready       (cfg_ready)
  );

  csb_regs u_regs (
    .clk_reg              (clk_reg),
    .reg_reset            (reg_reset),
    .reg_reset_early      (reg_reset_early),
    .rst_core_n           (rst_core_n),
    .axil_awvalid         (axil_awvalid),
    .axil_awready         (axil_awready),
    .axil_awaddr          (axil_awaddr),
    .axil_wvalid          (axil_wvalid),
    .axil_wready          (axil_wready),
    .axil_wdata           (axil_wdata),
    .axil_wstrb           (axil_wstrb),
    .axil_bvalid          (axil_bvalid),
    .axil_bready          (axil_bready),
    .axil_bresp           (axil_bresp),
    .axil_arvalid         (axil_arvalid),
    .axil_arready         (axil_arready),
    .axil_araddr          (axil_araddr),
    .axil_rvalid          (axil_rvalid),
    .axil_rready          (axil_rready),
    .axil_rdata           (axil_rdata),
    .axil_rresp           (axil_rresp),
    .cfg_ready            (cfg_ready),
    .ing_sync             (ing_sync),
    .gth_busy             (gth_busy),
    .desc_errors          (desc_errors),
    .ing_errors           (ing_errors),
    .ing_symbols          (ing_symbols),
    .ing_enable           (ing_enable),
    .gth_enable           (gth_enable),
    .width_table          (width_table),
    .counter_write_value  (counter_write_value),
    .counter_write_request(counter_write_request)
  );

  csb_status u_status (
    .clk                  (clk_core),
    .core_reset           (core_reset),
    .ev_desc_error        (ev_desc_error),
    .ev_ing_error         (ev_ing_error),
    .ev_ing_symbol        (ev_ing_symbol),
    .ing_active           (ing_active),
    .gth_active           (gth_active),
    .axil_phase           (axil_phase),
    .reg_edge_seen        (reg_edge_seen),
    .core_reset_early     (core_reset_early),
    .counter_write_value  (counter_write_value),
    .counter_write_request(counter_write_request),
    .ing_sync             (ing_sync),
    .gth_busy             (gth_busy),
    .desc_errors          (desc_errors),
    .ing_errors           (ing_errors),
    .ing_symbols          (ing_symbols)
  );

endmodule
