// Counters and reset pipelines of Pembina-CSB, with the counter write request and value free

module csb_status_block (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        scan_en,
  input  logic        ev_desc_error,
  input  logic        ev_ing_error,
  input  logic        ev_ing_symbol,
  input  logic        ing_active,
  input  logic        gth_active,
  input  logic [15:0] counter_write_value,
  input  logic [2:0]  counter_write_request,
  output logic        core_reset,
  output logic        axil_phase,
  output logic        cfg_ready,
  output logic        reg_reset,
  output logic        ing_sync,
  output logic        gth_busy,
  output logic [15:0] desc_errors,
  output logic [15:0] ing_errors,
  output logic [15:0] ing_symbols
);

  logic clk_reg;
  logic reg_reset_early;
  logic core_reset_early;
  logic reg_edge_seen;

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
