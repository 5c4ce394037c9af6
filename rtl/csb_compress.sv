// Block floating-point compressor

module csb_compress (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         sc_valid,
  input  logic [31:0]  sc_data,
  input  logic [3:0]   sc_position,
  input  logic [8:0]   sc_rb,
  input  logic [3:0]   sc_symbol,
  input  logic [1:0]   sc_width,
  input  logic         sc_abort,
  output logic         rec_valid,
  output logic [195:0] rec_data,
  output logic [1:0]   rec_width,
  output logic [8:0]   rec_rb,
  output logic [3:0]   rec_symbol,
  output logic         rec_abort
);

  import csb_pkg::*;

  localparam int COMPONENTS = 2 * SUBCARRIERS_PER_RB;
  localparam logic [3:0] LAST_POSITION = 4'(SUBCARRIERS_PER_RB - 1);

  logic [31:0]  collect [SUBCARRIERS_PER_RB - 1];
  logic [14:0]  beat_bits;
  logic [14:0]  running_bits;
  logic         rb_done;

  logic [383:0] hold_data;
  logic [14:0]  hold_bits;
  logic [1:0]   hold_width;
  logic [8:0]   hold_rb;
  logic [3:0]   hold_symbol;
  logic         hold_valid;
  logic         hold_abort;

  logic [4:0]   max_length;
  logic [4:0]   mantissa_bits;
  logic [3:0]   exponent;
  logic [3:0]   shift;
  logic         exponent_zero;
  logic         exponent_valid;
  logic         exponent_abort;

  logic [8:0]   shifted [COMPONENTS];
  logic         shifted_valid;
  logic         shifted_abort;

  logic [7:0]   field [4][COMPONENTS];
  logic [195:0] record_next;

  // Reduce a component to the bits that set its signed length
  function automatic logic [14:0] length_bits(input logic [15:0] value);
    return value[14:0] ^ {15{value[15]}};
  endfunction

  // Collect the RB and its running length
  assign beat_bits = length_bits(sc_data[15:0]) | length_bits(sc_data[31:16]);
  assign rb_done = sc_valid & (sc_position == LAST_POSITION);

  always_ff @(posedge clk) begin
    if (sc_valid && sc_position != LAST_POSITION) begin
      collect[sc_position] <= sc_data;
    end
    if (sc_valid) begin
      running_bits <= (sc_position == 4'd0) ? beat_bits : (running_bits | beat_bits);
    end
  end

  // Hold the complete RB while the next one is collected
  always_ff @(posedge clk) begin
    if (rb_done) begin
      for (int i = 0; i < SUBCARRIERS_PER_RB - 1; i++) begin
        hold_data[32 * i +: 32] <= collect[i];
      end
      hold_data[383:352] <= sc_data;
      hold_bits <= running_bits | beat_bits;
      hold_width <= sc_width;
      hold_rb <= sc_rb;
      hold_symbol <= sc_symbol;
    end
  end

  // Find the block exponent
  always_comb begin
    max_length = 5'd1;
    for (int b = 0; b < 15; b++) begin
      if (hold_bits[b]) begin
        max_length = 5'(b + 2);
      end
    end
  end

  assign mantissa_bits = 5'd5 + {3'd0, hold_width};

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      if (max_length > mantissa_bits) begin
        exponent <= 4'(max_length - mantissa_bits);
        shift <= 4'(max_length - mantissa_bits - 5'd1);
        exponent_zero <= 1'b0;
      end else begin
        exponent <= 4'd0;
        shift <= 4'd0;
        exponent_zero <= 1'b1;
      end
    end
  end

  // Shift every component right by e-1
  // A component fits in m+e bits, so x >>> e fits in m bits and only the low 9
  // bits of x >>> (e-1) are kept. Rounding then needs an m-bit increment and no
  // wide adder or compare. For e = 0 the component is shifted left by one, so its
  // rounding bit is zero and the next stage needs no exponent.
  always_ff @(posedge clk) begin
    if (exponent_valid) begin
      for (int k = 0; k < COMPONENTS; k++) begin
        logic signed [15:0] component;
        component = signed'(hold_data[16 * k +: 16]);
        if (exponent_zero) begin
          shifted[k] <= {component[7:0], 1'b0};
        end else begin
          shifted[k] <= 9'(component >>> shift);
        end
      end
    end
  end

  // Round and saturate to each mantissa width
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < COMPONENTS; k++) begin
        logic [7:0] truncated;
        logic [7:0] largest;
        logic       round_up;
        truncated = 8'(shifted[k] >> 1) & ((8'd1 << (5 + c)) - 8'd1);
        largest = (8'd1 << (4 + c)) - 8'd1;
        round_up = shifted[k][0] & (truncated != largest);
        field[c][k] = truncated + {7'd0, round_up};
      end
    end
  end

  // Place the fields for the RB width
  always_comb begin
    record_next = '0;
    record_next[3:0] = exponent;
    for (int k = 0; k < COMPONENTS; k++) begin
      case (hold_width)
        2'd0: record_next[4 + 5 * k +: 5] = field[0][k][4:0];
        2'd1: record_next[4 + 6 * k +: 6] = field[1][k][5:0];
        2'd2: record_next[4 + 7 * k +: 7] = field[2][k][6:0];
        default: record_next[4 + 8 * k +: 8] = field[3][k];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (shifted_valid) begin
      rec_data <= record_next;
      rec_width <= hold_width;
      rec_rb <= hold_rb;
      rec_symbol <= hold_symbol;
    end
  end

  // Step records and aborts down one pipeline so they stay in order
  // hold_* is loaded at most once every 12 cycles, so the later stages read it
  // directly instead of carrying copies.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_valid <= 1'b0;
      hold_abort <= 1'b0;
      exponent_valid <= 1'b0;
      exponent_abort <= 1'b0;
      shifted_valid <= 1'b0;
      shifted_abort <= 1'b0;
      rec_valid <= 1'b0;
      rec_abort <= 1'b0;
    end else begin
      hold_valid <= rb_done & ~sc_abort;
      hold_abort <= sc_abort;
      exponent_valid <= hold_valid;
      exponent_abort <= hold_abort;
      shifted_valid <= exponent_valid;
      shifted_abort <= exponent_abort;
      rec_valid <= shifted_valid;
      rec_abort <= shifted_abort;
    end
  end

  // Check that an RB never completes while the previous one is still in the stages
  rb_spacing: assert property (@(posedge clk) disable iff (core_reset !== 1'b0) rb_done |-> !(hold_valid || exponent_valid || shifted_valid));

endmodule
