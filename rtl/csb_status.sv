// Status flags and event counters

module csb_status (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ev_desc_error,
  input  logic        ev_ing_error,
  input  logic        ev_ing_symbol,
  input  logic        ing_active,
  input  logic        gth_active,
  output logic        ing_sync,
  output logic        gth_busy,
  output logic [15:0] desc_errors,
  output logic [15:0] ing_errors,
  output logic [15:0] ing_symbols
);

  // Register the flags
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ing_sync <= 1'b0;
      gth_busy <= 1'b0;
    end else begin
      ing_sync <= ing_active;
      gth_busy <= gth_active;
    end
  end

  // Count events, saturating
  always_ff @(posedge clk) begin
    if (core_reset) begin
      desc_errors <= 16'd0;
      ing_errors <= 16'd0;
      ing_symbols <= 16'd0;
    end else begin
      if (ev_desc_error && desc_errors != 16'hFFFF) begin
        desc_errors <= desc_errors + 16'd1;
      end
      if (ev_ing_error && ing_errors != 16'hFFFF) begin
        ing_errors <= ing_errors + 16'd1;
      end
      if (ev_ing_symbol && ing_symbols != 16'hFFFF) begin
        ing_symbols <= ing_symbols + 16'd1;
      end
    end
  end

endmodule
