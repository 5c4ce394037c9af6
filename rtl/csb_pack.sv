// Record packer and index entry writer

module csb_pack (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         rec_valid,
  input  logic [195:0] rec_data,
  input  logic [1:0]   rec_width,
  input  logic [8:0]   rec_rb,
  input  logic [3:0]   rec_symbol,
  input  logic         rec_abort,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [3:0]   word_symbol,
  output logic [7:0]   word_index,
  output logic [8:0]   word_commit,
  output logic         abandon_valid,
  output logic [3:0]   abandon_symbol,
  output logic         clear_valid,
  output logic [3:0]   clear_symbol,
  output logic         idx_wr_valid,
  output logic [10:0]  idx_wr_address,
  output logic [1:0]   idx_wr_slot,
  output logic [17:0]  idx_wr_entry
);

  import csb_pkg::*;

  localparam logic [8:0] LAST_RB = 9'(RBS - 1);
  localparam logic [8:0] ALL_RBS = 9'(RBS);
  localparam logic [10:0] INDEX_STRIDE = 11'(INDEX_WORDS_PER_SYMBOL);

  logic         rec_first;
  logic [7:0]   rec_length;
  logic [15:0]  rec_start;
  logic [15:0]  row_offset;

  logic         coarse_valid;
  logic         coarse_abort;
  logic [435:0] coarse;
  logic [15:0]  coarse_start;
  logic [7:0]   coarse_length;
  logic         coarse_first;
  logic [8:0]   coarse_rb;
  logic [3:0]   coarse_symbol;
  logic [1:0]   coarse_width;
  logic [10:0]  coarse_index_address;
  logic [1:0]   coarse_slot;

  logic [447:0] fine;
  logic [255:0] fine_low;
  logic [255:0] fine_high;
  logic [255:0] merged;
  logic [8:0]   record_end;
  logic         word_full;
  logic         word_exact;
  logic         row_last;

  logic [255:0] partial;
  logic         flush_pending;

  // Size and place the record in the row
  assign rec_first = (rec_rb == 9'd0);
  assign rec_start = rec_first ? 16'd0 : row_offset;

  always_comb begin
    case (rec_width)
      2'd0: rec_length = 8'd124;
      2'd1: rec_length = 8'd148;
      2'd2: rec_length = 8'd172;
      default: rec_length = 8'd196;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_offset <= 16'd0;
    end else if (rec_valid) begin
      row_offset <= rec_first ? {8'd0, rec_length} : (row_offset + {8'd0, rec_length});
    end
  end

  // Shift by whole 16-bit steps of the start offset
  always_ff @(posedge clk) begin
    if (rec_valid) begin
      coarse <= {240'd0, rec_data} << {rec_start[7:4], 4'd0};
      coarse_start <= rec_start;
      coarse_length <= rec_length;
      coarse_first <= rec_first;
      coarse_rb <= rec_rb;
      coarse_symbol <= rec_symbol;
      coarse_width <= rec_width;
    end
  end

  // Count index words and slots along the row
  always_ff @(posedge clk) begin
    if (rec_valid) begin
      if (rec_first) begin
        coarse_index_address <= INDEX_STRIDE * {7'd0, rec_symbol};
        coarse_slot <= 2'd0;
      end else if (coarse_slot == 2'd2) begin
        coarse_index_address <= coarse_index_address + 11'd1;
        coarse_slot <= 2'd0;
      end else begin
        coarse_slot <= coarse_slot + 2'd1;
      end
    end
  end

  // Clear the commit count when RB 0 is taken
  // The clear leaves one edge before the index entry and two before any word, so
  // the write stage has cleared the count before either can be seen.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      coarse_valid <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      coarse_valid <= rec_valid;
      clear_valid <= rec_valid & rec_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid && rec_first) begin
      clear_symbol <= rec_symbol;
    end
  end

  // Write the index entry
  always_ff @(posedge clk) begin
    if (core_reset) begin
      idx_wr_valid <= 1'b0;
    end else begin
      idx_wr_valid <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      idx_wr_address <= coarse_index_address;
      idx_wr_slot <= coarse_slot;
      idx_wr_entry <= {coarse_width, coarse_start};
    end
  end

  // Finish the shift and merge into the open word
  // RB 0 starts from an empty word. Because records and aborts share one in-order
  // stream and the record after an abort is always RB 0, this also drops the
  // partial word of an abandoned symbol.
  assign fine = {12'd0, coarse} << {coarse_start[3:2], 2'd0};
  assign fine_low = fine[255:0];
  assign fine_high = {64'd0, fine[447:256]};
  assign merged = (coarse_first ? 256'd0 : partial) | fine_low;
  assign record_end = {1'b0, coarse_start[7:0]} + {1'b0, coarse_length};
  assign word_full = record_end[8];
  assign word_exact = (record_end == 9'd256);
  assign row_last = (coarse_rb == LAST_RB);

  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      partial <= word_full ? fine_high : merged;
    end
  end

  // Close the abandoned attempt behind its last word
  // An abort follows the attempt's last record by at least one cycle, and the next
  // attempt's first word needs two records, so no word leaves at the same edge.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      coarse_abort <= 1'b0;
      abandon_valid <= 1'b0;
    end else begin
      coarse_abort <= rec_abort;
      abandon_valid <= coarse_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_abort) begin
      abandon_symbol <= coarse_symbol;
    end
  end

  // Emit full words, then the flush word after the last RB
  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_valid <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      word_valid <= (coarse_valid & (word_full | row_last)) | flush_pending;
      flush_pending <= coarse_valid & word_full & row_last & ~word_exact;
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_valid && (word_full || row_last)) begin
      word_data <= merged;
      word_symbol <= coarse_symbol;
      word_index <= coarse_start[15:8];
      if (row_last && (word_exact || !word_full)) begin
        word_commit <= ALL_RBS;
      end else if (word_exact) begin
        word_commit <= coarse_rb + 9'd1;
      end else begin
        word_commit <= coarse_rb;
      end
    end else if (flush_pending) begin
      word_data <= partial;
      word_index <= coarse_start[15:8] + 8'd1;
      word_commit <= ALL_RBS;
    end
  end

endmodule
