// Memory clock edge count

module csb_edge_count #(
  parameter string PORT = "clk"
) (
  input logic core_clock,
  input logic pin_clock,
  input logic access,
  input logic scan_en
);

  localparam int SHOWN_MISMATCHES = 3;

  string  name;
  longint core_edges;
  longint pin_edges;
  longint unknown_pin_edges;
  longint accesses;
  longint missing;
  longint extra;
  longint scan_cycles;
  longint scan_edges;
  longint unknown_cycles;
  longint late_unknown_cycles;
  longint judged_cycles;
  longint open_at_end;

  // Cycle under judgement, from one falling core edge to the next
  bit     cycle_open;
  logic   cycle_access;
  logic   cycle_scan;
  realtime cycle_time;
  longint window_pin_edges;
  longint window_unknown_edges;

  initial begin
    name = $sformatf("%m");
  end

  // Count the pin edges, apart from those that rise to X
  always @(posedge pin_clock) begin
    if (pin_clock === 1'b1) begin
      pin_edges++;
      window_pin_edges++;
    end else begin
      unknown_pin_edges++;
      window_unknown_edges++;
    end
  end

  // Sample the access at the core edge, as the macro does
  always @(posedge core_clock) begin
    core_edges++;
    cycle_open = 1'b1;
    cycle_access = access;
    cycle_scan = scan_en;
    cycle_time = $realtime;
  end

  // Judge the cycle at the falling core edge
  // The gated edge reaches the pin in the same time step as the core edge but in a later delta, so the
  // rising edge is too early to tell whether the pin followed.
  always @(negedge core_clock) begin
    if (core_edges > 0) begin
      judge();
    end
  end

  function automatic void judge();
    if (!cycle_open) begin
      if (window_pin_edges > 0) begin
        extra += window_pin_edges;
        report_mismatch($sformatf("%0d pin edges without a core edge", window_pin_edges));
      end
    end else if ($isunknown({cycle_access, cycle_scan}) || window_unknown_edges > 0) begin
      unknown_cycles++;
      if (judged_cycles > 0) begin
        late_unknown_cycles++;
        report_mismatch($sformatf("access %b, scan_en %b, %0d pin edges to X", cycle_access, cycle_scan,
                                  window_unknown_edges));
      end
    end else begin
      judged_cycles++;
      if (cycle_scan) begin
        scan_cycles++;
      end
      if (cycle_access) begin
        accesses++;
        if (window_pin_edges == 0) begin
          missing++;
          report_mismatch("access without a pin edge");
        end else if (window_pin_edges > 1) begin
          extra += window_pin_edges - 1;
          report_mismatch($sformatf("access with %0d pin edges", window_pin_edges));
        end
      end else if (window_pin_edges > 0) begin
        if (cycle_scan) begin
          scan_edges += window_pin_edges;
        end else begin
          extra += window_pin_edges;
          report_mismatch("pin edge without an access");
        end
      end
    end
    cycle_open = 1'b0;
    window_pin_edges = 0;
    window_unknown_edges = 0;
  endfunction

  function automatic void report_mismatch(string message);
    if (missing + extra + late_unknown_cycles <= SHOWN_MISMATCHES) begin
      $display("EDGE_MISMATCH %s %s core edge %0d: %s", name, PORT, core_edges, message);
    end
  endfunction

  // Report the port
  // A cycle left open by a clock that stopped high is judged here. One whose core edge came in the last
  // time step without a pin edge is only counted, because the run can end before its pin edge.
  final begin
    if (cycle_open && cycle_time == $realtime && window_pin_edges == 0) begin
      open_at_end++;
    end else if (cycle_open || window_pin_edges > 0 || window_unknown_edges > 0) begin
      judge();
    end
    $display("EDGE_PORT %s port=%s core_edges=%0d pin_edges=%0d accesses=%0d missing=%0d extra=%0d scan_cycles=%0d scan_edges=%0d unknown_cycles=%0d late_unknown_cycles=%0d unknown_pin_edges=%0d open_at_end=%0d",
             name, PORT, core_edges, pin_edges, accesses, missing, extra, scan_cycles, scan_edges, unknown_cycles,
             late_unknown_cycles, unknown_pin_edges, open_at_end);
  end

endmodule

// Bank clock pins
bind csb_sram_data csb_edge_count #(.PORT("clk")) u_clock_edges (
  .core_clock(clk),
  .pin_clock (u_macro.clk),
  .access    (u_macro.ce_in),
  .scan_en   (scan_en)
);

// Index read clock pins
bind csb_sram_index csb_edge_count #(.PORT("rclk")) u_read_edges (
  .core_clock(clk),
  .pin_clock (u_macro.rclk),
  .access    (u_macro.ren_in),
  .scan_en   (scan_en)
);

// Index write clock pins
bind csb_sram_index csb_edge_count #(.PORT("wclk")) u_write_edges (
  .core_clock(clk),
  .pin_clock (u_macro.wclk),
  .access    (u_macro.wen_in),
  .scan_en   (scan_en)
);
