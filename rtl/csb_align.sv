// Record aligner

module csb_align
  import csb_pkg::*;
#(
  parameter int UNPACK_LANES = 12,
  localparam int HELD_BITS = 4 + 16 * UNPACK_LANES
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  logic [WORD_BITS-1:0]   even_data,
  input  logic [WORD_BITS-1:0]   odd_data,

  input  logic                   record_valid,
  input  logic                   record_read_even,
  input  logic                   record_read_odd,
  input  logic [8:0]             record_offset,
  input  logic [1:0]             record_width,
  input  logic [17:0]            record_user,
  input  logic                   record_last,

  output logic                   early_valid,
  output logic [1:0]             early_width,
  output logic [RECORD_BITS-1:0] early_record,

  output logic                   aligned_valid,
  output logic [1:0]             aligned_width,
  output logic [17:0]            aligned_user,
  output logic                   aligned_last,
  output logic [HELD_BITS-1:0]   aligned_record
);

  // Read data registers
  logic                 even_clock;
  logic                 odd_clock;
  logic [WORD_BITS-1:0] even_word;
  logic [WORD_BITS-1:0] odd_word;

  csb_clock_gate u_even_gate (
    .clk        (clk),
    .enable     (record_read_even),
    .test_enable(scan_en),
    .gated_clk  (even_clock)
  );

  csb_clock_gate u_odd_gate (
    .clk        (clk),
    .enable     (record_read_odd),
    .test_enable(scan_en),
    .gated_clk  (odd_clock)
  );

  always_ff @(posedge even_clock) begin
    even_word <= even_data;
  end

  always_ff @(posedge odd_clock) begin
    odd_word <= odd_data;
  end

  // Record fields at the read data edge
  logic        error;
  logic [17:0] user;
  logic        last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      early_width <= record_width;
      user <= record_user;
      last <= record_last;
    end
  end

  assign error = user[17];

  // Decode the shift selects a cycle ahead, so the wide muxes see registered one-hot selects
  logic [3:0] select_128;
  logic [3:0] select_32;
  logic [3:0] select_8;
  logic [3:0] select_2;
  logic       select_1;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      select_128 <= 4'b0001 << record_offset[8:7];
      select_32 <= 4'b0001 << record_offset[6:5];
      select_8 <= 4'b0001 << record_offset[4:3];
      select_2 <= 4'b0001 << record_offset[2:1];
      select_1 <= record_offset[0];
    end
  end

  // Rotate the word pair by the offset and keep the record
  // Offset bit 8 picks the group of the first word, so it is part of the rotation of the odd and even
  // pair and needs no separate swap.
  localparam int RING_BITS = 2 * WORD_BITS;

  logic [RING_BITS-1:0]       ring;
  logic [RECORD_BITS+127-1:0] shift_128;
  logic [RECORD_BITS+31-1:0]  shift_32;
  logic [RECORD_BITS+7-1:0]   shift_8;
  logic [RECORD_BITS+1-1:0]   shift_2;
  logic [RECORD_BITS-1:0]     shift_1;

  assign ring = {odd_word, even_word};

  always_comb begin
    for (int k = 0; k < RECORD_BITS + 127; k++) begin
      shift_128[k] = (select_128[0] & ring[k])
                   | (select_128[1] & ring[(k + 128) % RING_BITS])
                   | (select_128[2] & ring[(k + 256) % RING_BITS])
                   | (select_128[3] & ring[(k + 384) % RING_BITS]);
    end
    for (int k = 0; k < RECORD_BITS + 31; k++) begin
      shift_32[k] = (select_32[0] & shift_128[k])
                  | (select_32[1] & shift_128[k + 32])
                  | (select_32[2] & shift_128[k + 64])
                  | (select_32[3] & shift_128[k + 96]);
    end
    for (int k = 0; k < RECORD_BITS + 7; k++) begin
      shift_8[k] = (select_8[0] & shift_32[k])
                 | (select_8[1] & shift_32[k + 8])
                 | (select_8[2] & shift_32[k + 16])
                 | (select_8[3] & shift_32[k + 24]);
    end
    for (int k = 0; k < RECORD_BITS + 1; k++) begin
      shift_2[k] = (select_2[0] & shift_8[k])
                 | (select_2[1] & shift_8[k + 2])
                 | (select_2[2] & shift_8[k + 4])
                 | (select_2[3] & shift_8[k + 6]);
    end
  end

  assign shift_1 = select_1 ? shift_2[1 +: RECORD_BITS] : shift_2[0 +: RECORD_BITS];

  // Zero the record of an error beat, so it unpacks to zero data
  assign early_record = error ? '0 : shift_1;

  // Keep only the fields that the second unpack cycle needs at six lanes
  logic [HELD_BITS-1:0] held_record;

  if (UNPACK_LANES == 12) begin : g_full
    assign held_record = early_record;
  end else begin : g_half
    logic [HELD_BITS-5:0] upper_fields;

    always_comb begin
      case (early_width)
        2'd0: upper_fields = (HELD_BITS-4)'(early_record[4 + 12*5 +: 12*5]);
        2'd1: upper_fields = (HELD_BITS-4)'(early_record[4 + 12*6 +: 12*6]);
        2'd2: upper_fields = (HELD_BITS-4)'(early_record[4 + 12*7 +: 12*7]);
        default: upper_fields = early_record[4 + 12*8 +: 12*8];
      endcase
    end

    assign held_record = {upper_fields, early_record[3:0]};
  end

  // Aligned record register
  logic aligned_clock;

  csb_clock_gate u_aligned_gate (
    .clk        (clk),
    .enable     (early_valid),
    .test_enable(scan_en),
    .gated_clk  (aligned_clock)
  );

  always_ff @(posedge aligned_clock) begin
    aligned_record <= held_record;
    aligned_width <= early_width;
    aligned_user <= user;
    aligned_last <= last;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= early_valid;
    end
  end

endmodule
