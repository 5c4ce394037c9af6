// Clock divider and reset pipelines

module csb_clock_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_reg_n,
  input  logic scan_en,
  output logic clk_reg,
  output logic core_reset,
  output logic reg_reset,
  output logic reg_reset_early,
  output logic axil_phase,
  output logic cfg_ready
);

  logic core_reset_early;
  logic divider;
  logic reg_edge_seen;

  // Pipeline the core reset
  always_ff @(posedge clk_core) begin
    core_reset_early <= ~rst_core_n;
    core_reset <= core_reset_early;
  end

  // Toggle the divider out of reset
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  assign axil_phase = divider;

  // Gate every second edge through to the register clock
  csb_clock_gate u_reg_clock_gate (
    .clk        (clk_core),
    .enable     (divider),
    .test_enable(scan_en),
    .gated_clk  (clk_reg)
  );

  // Pipeline the register reset on its own clock
  always_ff @(posedge clk_reg) begin
    reg_reset_early <= ~rst_reg_n;
    reg_reset <= reg_reset_early;
  end

  // Note a clk_reg edge since the core reset
  // The register reset's first stage holds whatever it had while clk_reg was
  // stopped, a power-up value included, so it is read only after an edge has
  // sampled the port again.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_reset_early) begin
      reg_edge_seen <= 1'b0;
    end else if (divider) begin
      reg_edge_seen <= 1'b1;
    end
  end

  // Hold the configuration-ready flag
  // Take the register reset from its own first stage, because its input delay of
  // half a clk_reg period leaves no time for a clk_core register. Clear the flag
  // from the port and the first core stage, so it falls one edge before
  // core_reset rises and rises no earlier than core_reset falls. ing_tready can
  // then use it as it is, and a ready registered from it is low throughout a
  // core reset.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_reset_early) begin
      cfg_ready <= 1'b0;
    end else if (reg_edge_seen && !reg_reset_early) begin
      cfg_ready <= 1'b1;
    end
  end

endmodule
