// Ingest stream slave and sideband checks

module csb_ingest (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        cfg_ready,
  input  logic        ing_enable,
  input  logic [7:0]  width_table,
  input  logic        ing_tvalid,
  output logic        ing_tready,
  input  logic [31:0] ing_tdata,
  input  logic [15:0] ing_tuser,
  output logic        sc_valid,
  output logic [31:0] sc_data,
  output logic [3:0]  sc_position,
  output logic [8:0]  sc_rb,
  output logic [3:0]  sc_symbol,
  output logic [1:0]  sc_width,
  output logic        sc_abort,
  output logic        sc_start,
  output logic [13:0] sc_fault,
  output logic        ing_active,
  output logic        ev_ing_error
);

  import csb_pkg::*;

  localparam logic [3:0] LAST_POSITION = 4'(SUBCARRIERS_PER_RB - 1);
  localparam logic [8:0] LAST_RB = 9'(RBS - 1);
  localparam logic [3:0] LAST_SYMBOL = 4'(SYMBOLS - 1);

  logic        beat_valid;
  logic [31:0] beat_data;
  logic [15:0] beat_user;
  logic [3:0]  beat_symbol;
  logic [8:0]  beat_rb;
  logic [1:0]  beat_order;
  logic        beat_first;

  logic        taking;
  logic        finished;
  logic        skipping;
  logic [3:0]  symbol;
  logic [8:0]  rb_count;
  logic [3:0]  position;

  logic        start_good;
  logic        start_bad;
  logic        fault;
  logic        overrun;
  logic        continue_good;
  logic        abandon;
  logic        orphan;
  logic        accept;
  logic [3:0]  accept_position;
  logic [8:0]  accept_rb;

  // Drive ready from the configuration-ready flag, which is low throughout a core reset
  assign ing_tready = cfg_ready;

  // Register the stream at the port
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ing_tvalid & ing_tready;
    end
    beat_data <= ing_tdata;
    beat_user <= ing_tuser;
  end

  assign beat_symbol = beat_user[3:0];
  assign beat_rb = beat_user[12:4];
  assign beat_order = beat_user[14:13];
  assign beat_first = beat_user[15];

  // Classify the beat
  assign start_good = beat_first & ing_enable & (beat_symbol <= LAST_SYMBOL) & (beat_rb == 9'd0);
  assign start_bad = beat_first & ing_enable & ~((beat_symbol <= LAST_SYMBOL) & (beat_rb == 9'd0));
  assign fault = taking & ~beat_first & ((beat_symbol != symbol) | (beat_rb != rb_count));
  assign overrun = finished & ~beat_first;
  assign continue_good = taking & ~beat_first & ~fault;
  assign abandon = taking & (beat_first | fault);

  // RB 0 discarded for want of its marker, unless it belongs to a symbol skipped with ING_EN low
  assign orphan = ~beat_first & ~continue_good & (beat_rb == 9'd0) & ing_enable & (beat_symbol <= LAST_SYMBOL)
                & ~(skipping & (beat_symbol == symbol));
  assign accept = beat_valid & (start_good | continue_good);
  assign accept_position = beat_first ? 4'd0 : position;
  assign accept_rb = beat_first ? 9'd0 : rb_count;

  // Track the symbol being taken
  always_ff @(posedge clk) begin
    if (core_reset) begin
      taking <= 1'b0;
      finished <= 1'b0;
      skipping <= 1'b0;
      symbol <= 4'd0;
      rb_count <= 9'd0;
      position <= 4'd0;
    end else if (beat_valid) begin
      if (beat_first) begin
        taking <= start_good;
        finished <= 1'b0;
        skipping <= ~ing_enable;
        symbol <= beat_symbol;
        rb_count <= 9'd0;
        position <= 4'd1;
      end else if (fault) begin
        taking <= 1'b0;
      end else if (overrun) begin
        finished <= 1'b0;
      end else if (continue_good) begin
        if (position == LAST_POSITION) begin
          position <= 4'd0;
          rb_count <= rb_count + 9'd1;
          if (rb_count == LAST_RB) begin
            taking <= 1'b0;
            finished <= 1'b1;
          end
        end else begin
          position <= position + 4'd1;
        end
      end
    end
  end

  assign ing_active = taking;

  // Pass accepted subcarriers to the compressor
  // An attempt abandoned after two RBs is closed in order behind its last word. One abandoned
  // sooner has no full word, so it is faulted at once like an orphaned RB 0. Its in-order
  // clear may still follow a new start of the symbol and lift the stale mark, which an abandon
  // in order behind it would then take for the new attempt's.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sc_valid <= 1'b0;
      sc_abort <= 1'b0;
      sc_start <= 1'b0;
      sc_fault <= '0;
      ev_ing_error <= 1'b0;
    end else begin
      sc_valid <= accept;
      sc_abort <= beat_valid & abandon & (rb_count > 9'd1);
      sc_start <= beat_valid & start_good;
      for (int s = 0; s < SYMBOLS; s++) begin
        sc_fault[s] <= beat_valid & ((orphan & (beat_symbol == 4'(s)))
                                     | (abandon & (rb_count <= 9'd1) & (symbol == 4'(s))));
      end
      ev_ing_error <= beat_valid & (start_bad | fault | overrun | (beat_first & taking));
    end
  end

  // Load on every beat to keep the sideband checks off the enables
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      sc_data <= beat_data;
      sc_position <= accept_position;
      sc_rb <= accept_rb;
      sc_symbol <= beat_first ? beat_symbol : symbol;
    end
  end

  // Sample the width code at the first subcarrier of each RB
  always_ff @(posedge clk) begin
    if (beat_valid && (beat_first || position == 4'd0)) begin
      sc_width <= width_table[2 * beat_order +: 2];
    end
  end

endmodule
