// Output buffer and stream master

module csb_out
  import csb_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  input  logic                    beat_valid,
  input  logic [RB_DATA_BITS-1:0] beat_data,
  input  logic [17:0]             beat_user,
  input  logic                    beat_last,

  output logic                    gth_tvalid,
  input  logic                    gth_tready,
  output logic [RB_DATA_BITS-1:0] gth_tdata,
  output logic [17:0]             gth_tuser,
  output logic                    gth_tlast,

  output logic                    credit_return
);

  localparam int BUFFER_ENTRIES = ENTRIES - 1;
  localparam int BEAT_BITS = RB_DATA_BITS + GTH_USER_BITS + 1;
  localparam int COUNT_BITS = $clog2(BUFFER_ENTRIES + 1);

  // Buffer state
  logic [BUFFER_ENTRIES-1:0] write_pointer;
  logic [BUFFER_ENTRIES-1:0] read_pointer;
  logic [COUNT_BITS-1:0]     buffer_count;
  logic                      buffer_empty;
  logic                      output_free;
  logic                      output_load;
  logic                      buffer_push;
  logic                      buffer_pop;

  assign buffer_empty = buffer_count == '0;
  assign output_free = ~gth_tvalid | gth_tready;
  assign output_load = output_free & (~buffer_empty | beat_valid);
  assign buffer_pop = output_free & ~buffer_empty;

  // Bypass the buffer when it is empty and the output register is free
  assign buffer_push = beat_valid & ~(output_free & buffer_empty);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= BUFFER_ENTRIES'(1);
      read_pointer <= BUFFER_ENTRIES'(1);
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        write_pointer <= {write_pointer[BUFFER_ENTRIES-2:0], write_pointer[BUFFER_ENTRIES-1]};
      end
      if (buffer_pop) begin
        read_pointer <= {read_pointer[BUFFER_ENTRIES-2:0], read_pointer[BUFFER_ENTRIES-1]};
      end
      buffer_count <= buffer_count + COUNT_BITS'(buffer_push) - COUNT_BITS'(buffer_pop);
    end
  end

  // Buffer entries
  logic [BEAT_BITS-1:0] incoming;
  logic [BEAT_BITS-1:0] entry [BUFFER_ENTRIES];
  logic [BEAT_BITS-1:0] buffer_head;

  assign incoming = {beat_last, beat_user, beat_data};

  for (genvar k = 0; k < BUFFER_ENTRIES; k++) begin : g_entry
    logic                 entry_clock;
    logic [BEAT_BITS-1:0] stored;

    csb_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (buffer_push & write_pointer[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= incoming;
    end

    assign entry[k] = stored;
  end

  always_comb begin
    buffer_head = '0;
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      buffer_head = buffer_head | ({BEAT_BITS{read_pointer[k]}} & entry[k]);
    end
  end

  // Output register
  logic output_clock;

  csb_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(scan_en),
    .gated_clk  (output_clock)
  );

  logic [BEAT_BITS-1:0] output_next;

  assign output_next = buffer_empty ? incoming : buffer_head;

  always_ff @(posedge output_clock) begin
    {gth_tuser, gth_tdata} <= output_next[BEAT_BITS-2:0];
  end

  // Reset the last flag with the valid, so no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      gth_tvalid <= 1'b0;
      gth_tlast <= 1'b0;
    end else begin
      if (output_free) begin
        gth_tvalid <= ~buffer_empty | beat_valid;
      end
      if (output_load) begin
        gth_tlast <= output_next[BEAT_BITS-1];
      end
    end
  end

  // Return a credit one edge after each transfer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= gth_tvalid & gth_tready;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) !(buffer_push && buffer_count == COUNT_BITS'(BUFFER_ENTRIES) && !buffer_pop));

endmodule
