// Field unpack and re-expansion

module csb_unpack
  import csb_pkg::*;
#(
  parameter int UNPACK_LANES = 12,
  localparam int HELD_BITS = 4 + 16 * UNPACK_LANES
) (
  // Used only at six lanes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    early_valid,
  input  logic [1:0]              early_width,
  input  logic [RECORD_BITS-1:0]  early_record,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                    aligned_valid,
  input  logic [1:0]              aligned_width,
  input  logic [17:0]             aligned_user,
  input  logic                    aligned_last,
  input  logic [HELD_BITS-1:0]    aligned_record,

  output logic                    beat_valid,
  output logic [RB_DATA_BITS-1:0] beat_data,
  output logic [17:0]             beat_user,
  output logic                    beat_last
);

  localparam int FIELDS = 2 * UNPACK_LANES;
  localparam int LANE_BITS = 32 * UNPACK_LANES;

  // Choose the record for this cycle
  logic [HELD_BITS-1:0] source_record;
  logic [1:0]           source_width;

  if (UNPACK_LANES == 12) begin : g_source_full
    assign source_record = aligned_record;
    assign source_width = aligned_width;
  end else begin : g_source_half
    assign source_record = aligned_valid ? aligned_record : early_record[HELD_BITS-1:0];
    assign source_width = aligned_valid ? aligned_width : early_width;
  end

  // Expand each field to 16 bits
  logic [3:0]           exponent;
  logic [LANE_BITS-1:0] lanes;

  assign exponent = source_record[3:0];

  for (genvar k = 0; k < FIELDS; k++) begin : g_field
    logic signed [15:0] mantissa;

    always_comb begin
      case (source_width)
        2'd0: mantissa = 16'(signed'(source_record[4 + 5*k +: 5]));
        2'd1: mantissa = 16'(signed'(source_record[4 + 6*k +: 6]));
        2'd2: mantissa = 16'(signed'(source_record[4 + 7*k +: 7]));
        default: mantissa = 16'(signed'(source_record[4 + 8*k +: 8]));
      endcase
    end

    assign lanes[16*k +: 16] = mantissa << exponent;
  end

  if (UNPACK_LANES == 12) begin : g_beat_full
    assign beat_data = lanes;
  end else begin : g_beat_half
    // Hold lanes 0 to 5 from the aligner cycle
    logic                 first_clock;
    logic [LANE_BITS-1:0] first_lanes;

    csb_clock_gate u_first_gate (
      .clk        (clk),
      .enable     (early_valid),
      .test_enable(scan_en),
      .gated_clk  (first_clock)
    );

    always_ff @(posedge first_clock) begin
      first_lanes <= lanes;
    end

    assign beat_data = {lanes, first_lanes};

    // Issue every second cycle keeps the two halves of one RB apart from the next
    assert property (@(posedge clk) !(early_valid === 1'b1 && aligned_valid === 1'b1));
  end

  assign beat_valid = aligned_valid;
  assign beat_user = aligned_user;
  assign beat_last = aligned_last;

endmodule
