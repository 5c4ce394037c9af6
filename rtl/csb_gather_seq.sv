// Gather sequencer

module csb_gather_seq
  import csb_pkg::*;
#(
  parameter int UNPACK_LANES = 12,
  parameter int CREDITS = 8
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         cfg_ready,
  input  logic         gth_enable,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [25:0]  desc_data,

  input  logic [125:0] commit_counts,
  input  logic [13:0]  symbol_faults,
  input  logic         gather_hold,
  input  logic         idx_wr_valid,
  input  logic [10:0]  idx_wr_address,
  input  logic         credit_return,

  output logic         index_read,
  output logic [10:0]  index_address,
  output logic [1:0]   index_slot,
  input  logic [17:0]  index_entry,

  output logic [5:0]   even_select,
  output logic [7:0]   even_address,
  output logic [5:0]   odd_select,
  output logic [7:0]   odd_address,

  output logic         record_valid,
  output logic         record_read_even,
  output logic         record_read_odd,
  output logic [8:0]   record_offset,
  output logic [1:0]   record_width,
  output logic [17:0]  record_user,
  output logic         record_last,

  output logic         gth_active,
  output logic         ev_desc_error
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ROW_BANK_WORDS = ROW_WORDS / (2 * GROUP_BANKS);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // Descriptor queue, entry 0 is the head
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [3:0]             queue_symbol [QUEUE_DEPTH];
  logic [8:0]             queue_rb [QUEUE_DEPTH];
  logic [8:0]             queue_count [QUEUE_DEPTH];
  logic [3:0]             queue_tag [QUEUE_DEPTH];

  logic                   desc_accept;
  logic                   issue;
  logic                   head_pop;
  logic                   head_advance;
  logic [QUEUE_DEPTH-1:0] queue_shifted;
  logic [QUEUE_DEPTH-1:0] queue_write;
  logic [QUEUE_DEPTH-1:0] queue_next;

  assign desc_accept = desc_valid & desc_ready;
  assign head_advance = issue & ~head_pop;
  assign queue_shifted = head_pop ? {1'b0, queue_valid[QUEUE_DEPTH-1:1]} : queue_valid;
  assign queue_next = queue_shifted | queue_write;

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (k == 0) begin
        queue_write[k] = desc_accept & ~queue_shifted[k];
      end else begin
        queue_write[k] = desc_accept & ~queue_shifted[k] & queue_shifted[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_valid <= '0;
      desc_ready <= 1'b0;
    end else begin
      queue_valid <= queue_next;
      desc_ready <= cfg_ready & gth_enable & ~queue_next[QUEUE_DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (queue_write[k]) begin
        queue_symbol[k] <= desc_data[3:0];
        queue_rb[k] <= desc_data[12:4];
        queue_count[k] <= desc_data[21:13];
        queue_tag[k] <= desc_data[25:22];
      end else if (head_pop && k < QUEUE_DEPTH - 1) begin
        queue_symbol[k] <= queue_symbol[(k + 1) % QUEUE_DEPTH];
        queue_rb[k] <= queue_rb[(k + 1) % QUEUE_DEPTH];
        queue_count[k] <= queue_count[(k + 1) % QUEUE_DEPTH];
        queue_tag[k] <= queue_tag[(k + 1) % QUEUE_DEPTH];
      end else if (head_advance && k == 0) begin
        queue_rb[k] <= queue_rb[k] + 9'd1;
        queue_count[k] <= queue_count[k] - 9'd1;
      end
    end
  end

  // Head checks
  logic [3:0]  head_symbol;
  logic [8:0]  head_rb;
  logic [8:0]  head_count;
  logic        head_error;
  logic        beat_error;
  logic        head_last;
  logic [9:0]  head_end;
  logic [8:0]  head_committed_count;
  logic        head_committed;
  logic        head_fault;

  assign head_symbol = queue_symbol[0];
  assign head_rb = queue_rb[0];
  assign head_count = queue_count[0];
  assign head_end = {1'b0, head_rb} + {1'b0, head_count};
  assign head_error = (head_count == 9'd0) | (head_symbol >= 4'(SYMBOLS)) | (head_end > 10'(RBS));

  always_comb begin
    head_committed_count = '0;
    head_fault = 1'b0;
    for (int s = 0; s < SYMBOLS; s++) begin
      if (head_symbol == 4'(s)) begin
        head_committed_count = commit_counts[9*s +: 9];
        head_fault = symbol_faults[s];
      end
    end
  end

  assign head_committed = head_rb < head_committed_count;

  // An issued RB that is not committed belongs to a faulted symbol and ends its descriptor in an error beat
  assign beat_error = head_error | ~head_committed;
  assign head_last = beat_error | (head_count == 9'd1);
  assign head_pop = issue & head_last;

  // Index word of the head RB
  logic [10:0] symbol_index_base;
  logic [6:0]  rb_quotient;
  logic [1:0]  rb_remainder;
  logic [10:0] candidate_address;
  logic [10:0] write_distance;
  logic        index_collision;

  always_comb begin
    symbol_index_base = '0;
    for (int s = 0; s < SYMBOLS; s++) begin
      if (head_symbol == 4'(s)) begin
        symbol_index_base = 11'(INDEX_WORDS_PER_SYMBOL * s);
      end
    end
  end
  assign rb_quotient = 7'(head_rb / 9'd3);
  assign rb_remainder = 2'(head_rb % 9'd3);
  assign candidate_address = symbol_index_base + 11'(rb_quotient);

  // Compare against the pack write without waiting for the candidate sum
  assign write_distance = idx_wr_address - symbol_index_base;
  assign index_collision = idx_wr_valid & (write_distance == 11'(rb_quotient));

  // Credits for output buffer entries
  logic [CREDIT_BITS-1:0] credit_count;
  logic                   credit_available;
  logic                   rate_open;
  logic                   stage1_valid;

  assign credit_available = (credit_count != '0) | credit_return;

  // Leave every second slot empty when six lanes take two cycles per RB
  assign rate_open = (UNPACK_LANES == 12) | ~stage1_valid;

  assign issue = queue_valid[0] & credit_available & rate_open & ~gather_hold
               & (head_error | (head_committed ? ~index_collision : head_fault));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_count <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_count <= credit_count - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return);
    end
  end

  assign gth_active = queue_valid[0] | (credit_count != CREDIT_BITS'(CREDITS));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ev_desc_error <= 1'b0;
    end else begin
      ev_desc_error <= issue & beat_error;
    end
  end

  // Stage 1, index address
  logic        stage1_error;
  logic [17:0] stage1_user;
  logic        stage1_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
      index_read <= 1'b0;
    end else begin
      stage1_valid <= issue;
      index_read <= issue & ~beat_error;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      index_address <= candidate_address;
      index_slot <= rb_remainder;
      stage1_error <= beat_error;
      stage1_user <= {beat_error, head_symbol, head_rb, queue_tag[0]};
      stage1_last <= head_last;
    end
  end

  // Stage 2, index macro read
  logic        stage2_valid;
  logic        stage2_error;
  logic [17:0] stage2_user;
  logic        stage2_last;
  logic [7:0]  stage2_row_base;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_error <= stage1_error;
      stage2_user <= stage1_user;
      stage2_last <= stage1_last;
      stage2_row_base <= 8'(stage1_user[16:13]) * 8'(ROW_BANK_WORDS);
    end
  end

  // Entry decode
  logic [15:0] entry_offset;
  logic [1:0]  entry_width;
  logic [7:0]  entry_word;
  logic [5:0]  word_quad;
  logic [4:0]  quad_quotient;
  logic [1:0]  quad_remainder;
  logic [7:0]  record_threshold;
  logic        record_spills;
  logic        stage2_reads;

  assign entry_offset = index_entry[15:0];
  assign entry_width = index_entry[17:16];
  assign entry_word = entry_offset[15:8];

  // Word w sits in bank (w div 2) mod 6, so four words share one value of w div 4 and the banks repeat
  // every three of those.
  assign word_quad = entry_word[7:2];
  assign quad_quotient = 5'(word_quad / 6'd3);
  assign quad_remainder = 2'(word_quad % 6'd3);

  always_comb begin
    case (entry_width)
      2'd0: record_threshold = 8'd132;
      2'd1: record_threshold = 8'd108;
      2'd2: record_threshold = 8'd84;
      default: record_threshold = 8'd60;
    endcase
  end

  assign record_spills = entry_offset[7:0] > record_threshold;
  assign stage2_reads = stage2_valid & ~stage2_error;

  // Banks of both groups, one-hot
  logic [GROUP_BANKS-1:0] odd_bank;
  logic [GROUP_BANKS-1:0] even_bank;
  logic                   even_wrap;
  logic                   odd_read;
  logic                   even_read;

  always_comb begin
    for (int b = 0; b < GROUP_BANKS; b++) begin
      odd_bank[b] = (quad_remainder == 2'(b / 2)) & (entry_word[1] == 1'(b % 2));
    end
  end

  // The even word after an odd word w is one bank further on
  assign even_bank = entry_word[0] ? {odd_bank[GROUP_BANKS-2:0], odd_bank[GROUP_BANKS-1]} : odd_bank;
  assign even_wrap = entry_word[0] & odd_bank[GROUP_BANKS-1];

  assign odd_read = stage2_reads & (entry_word[0] | record_spills);
  assign even_read = stage2_reads & (~entry_word[0] | record_spills);
  assign odd_select = odd_read ? odd_bank : '0;
  assign even_select = even_read ? even_bank : '0;

  // Addresses of both groups
  assign odd_address = stage2_row_base + 8'(quad_quotient);
  assign even_address = stage2_row_base + 8'(quad_quotient) + 8'(even_wrap);

  // Stage 3, bank address
  logic        stage3_valid;
  logic        stage3_read_even;
  logic        stage3_read_odd;
  logic [8:0]  stage3_offset;
  logic [1:0]  stage3_width;
  logic [17:0] stage3_user;
  logic        stage3_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage3_valid <= 1'b0;
      stage3_read_even <= 1'b0;
      stage3_read_odd <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_read_even <= even_read;
      stage3_read_odd <= odd_read;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_offset <= entry_offset[8:0];
      stage3_width <= entry_width;
      stage3_user <= stage2_user;
      stage3_last <= stage2_last;
    end
  end

  // Stage 4, data bank read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_valid <= 1'b0;
      record_read_even <= 1'b0;
      record_read_odd <= 1'b0;
    end else begin
      record_valid <= stage3_valid;
      record_read_even <= stage3_read_even;
      record_read_odd <= stage3_read_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      record_offset <= stage3_offset;
      record_width <= stage3_width;
      record_user <= stage3_user;
      record_last <= stage3_last;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) credit_count <= CREDIT_BITS'(CREDITS));

endmodule
