// In-order write queue, bank arbitration and commit counts

module csb_write_stage (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [3:0]   word_symbol,
  input  logic [7:0]   word_index,
  input  logic [8:0]   word_commit,
  input  logic         abandon_valid,
  input  logic [3:0]   abandon_symbol,
  input  logic         clear_valid,
  input  logic [3:0]   clear_symbol,
  input  logic         start_valid,
  input  logic [3:0]   start_symbol,
  input  logic [13:0]  fault_mark,
  output logic         wq_valid,
  output logic         wq_group,
  output logic [2:0]   wq_bank,
  output logic [7:0]   wq_address,
  output logic [255:0] wq_data,
  output logic         wq_force,
  input  logic         wq_accept,
  output logic         gather_hold,
  output logic [125:0] commit_counts,
  output logic [13:0]  symbol_faults,
  output logic         ev_ing_symbol
);

  import csb_pkg::*;

  localparam int DEPTH = 4;
  localparam logic [8:0] ALL_RBS = 9'(RBS);
  localparam logic [3:0] FORCE_WAIT = 4'd8;
  localparam logic [3:0] HOLD_WAIT = FORCE_WAIT - 4'd3;

  logic [255:0] entry_data [DEPTH];
  logic [3:0]   entry_symbol [DEPTH];
  logic         entry_group [DEPTH];
  logic [2:0]   entry_bank [DEPTH];
  logic [7:0]   entry_address [DEPTH];
  logic [8:0]   entry_commit [DEPTH];
  logic [DEPTH-1:0] entry_live;
  logic [DEPTH-1:0] entry_abandon;

  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [2:0]   used;
  logic         queue_full;
  logic         head_present;
  logic         head_live;
  logic         pop;
  logic         push;
  logic         arrive;
  logic         push_abandon;
  logic         abandon_taken;
  logic [2:0]   used_kept;
  logic [2:0]   used_after_pop;

  logic [6:0]   pair_index;
  logic [2:0]   pair_bank;
  logic [4:0]   pair_row;
  logic [7:0]   word_address;

  logic [3:0]   wait_count;
  logic         force_due;

  logic         commit_pending;
  logic         head_cleared;
  logic [3:0]   commit_symbol;
  logic [8:0]   commit_value;
  logic [8:0]   counts [SYMBOLS];
  logic [SYMBOLS-1:0] stale;
  logic [SYMBOLS-1:0] fault;

  // Map the word to its group, bank and address
  assign pair_index = word_index[7:1];
  assign pair_bank = 3'(pair_index % 7'd6);
  assign pair_row = 5'(pair_index / 7'd6);
  assign word_address = 8'd18 * {4'd0, word_symbol} + {3'd0, pair_row};

  // Store arriving words and abandons
  // A word or abandon of the cleared symbol arriving with the clear is dropped like the queued ones.
  assign arrive = word_valid | abandon_valid;
  assign push = word_valid & ~(clear_valid & (word_symbol == clear_symbol));
  assign push_abandon = abandon_valid & ~(clear_valid & (abandon_symbol == clear_symbol));

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= word_data;
      entry_group[write_pointer] <= word_index[0];
      entry_bank[write_pointer] <= pair_bank;
      entry_address[write_pointer] <= word_address;
      entry_commit[write_pointer] <= word_commit;
    end
    if (push || push_abandon) begin
      entry_symbol[write_pointer] <= word_valid ? word_symbol : abandon_symbol;
    end
  end

  // Present the head
  assign queue_full = (used == 3'(DEPTH));
  assign head_present = (used != 3'd0);
  assign head_live = head_present & entry_live[read_pointer];
  assign wq_valid = head_live;
  assign wq_group = entry_group[read_pointer];
  assign wq_bank = entry_bank[read_pointer];
  assign wq_address = entry_address[read_pointer];
  assign wq_data = entry_data[read_pointer];

  // Leave a dropped entry or an abandon at once, a live word when a bank group takes it
  // wq_accept arrives late from the bank groups, so it only selects between
  // values prepared from registers.
  assign pop = head_present & (~entry_live[read_pointer] | wq_accept);
  assign abandon_taken = head_present & entry_abandon[read_pointer];
  assign used_kept = used + 3'(arrive);
  assign used_after_pop = used_kept - 3'd1;

  // Move the pointers and drop words of a cleared symbol
  // At most one word arrives per 12-cycle record, and a flush word one cycle
  // after the last record of a symbol. A head word leaves within 9 cycles, and
  // the first word of the next symbol needs two more records, so the queue never
  // holds more than two words. An abandon follows its attempt's last word, which
  // is no flush word, and leaves as soon as it is at the head.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      used <= 3'd0;
      entry_live <= '0;
      entry_abandon <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (arrive) begin
        write_pointer <= write_pointer + 2'd1;
      end
      used <= pop ? used_after_pop : used_kept;
      for (int i = 0; i < DEPTH; i++) begin
        if (clear_valid && entry_symbol[i] == clear_symbol) begin
          entry_live[i] <= 1'b0;
          entry_abandon[i] <= 1'b0;
        end
      end
      if (arrive) begin
        entry_live[write_pointer] <= push;
        entry_abandon[write_pointer] <= push_abandon;
      end
    end
  end

  // Count the wait of the head word, force it after 8 cycles
  // gather_hold leads wq_force by two edges, so the gather leaves the
  // bank-address stage empty in the cycle the word is forced.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wait_count <= 4'd0;
      force_due <= 1'b0;
      gather_hold <= 1'b0;
    end else if (pop || !head_live) begin
      wait_count <= 4'd0;
      force_due <= 1'b0;
      gather_hold <= 1'b0;
    end else begin
      wait_count <= wait_count + 4'd1;
      force_due <= (wait_count == FORCE_WAIT - 4'd1);
      gather_hold <= (wait_count == HOLD_WAIT);
    end
  end

  // Drop the force if a clear removed the head in the meantime
  assign wq_force = force_due & head_live;

  // Drop the commit of a head word that the packer's clear removes at the same edge
  // The word may still be written to its bank, but it belongs to an abandoned
  // attempt, so its commit value must never reach the cleared count.
  assign head_cleared = clear_valid & (entry_symbol[read_pointer] == clear_symbol);

  // Capture the commit of the accepted word
  // The count is written one edge after the accept to keep wq_accept off the
  // 126 count registers. The word reaches its bank at that same edge, so no
  // gather can see the count before the data.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= head_live & wq_accept & ~head_cleared;
    end
    commit_symbol <= entry_symbol[read_pointer];
    commit_value <= entry_commit[read_pointer];
  end

  // Block the commits of a symbol from its first subcarrier to its in-order clear
  // Words of an abandoned attempt can still be queued when the next attempt
  // starts, and must not raise the new count. A fault mark blocks them in the
  // same way.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stale <= '0;
    end else begin
      for (int s = 0; s < SYMBOLS; s++) begin
        if ((start_valid && start_symbol == 4'(s)) || fault_mark[s]) begin
          stale[s] <= 1'b1;
        end else if (clear_valid && clear_symbol == 4'(s)) begin
          stale[s] <= 1'b0;
        end
      end
    end
  end

  // Mark a symbol whose count can no longer rise until its next start
  // The abandon of an attempt is taken only while the symbol is not stale, so an
  // abandon that a later start has overtaken is ignored.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fault <= '0;
    end else begin
      for (int s = 0; s < SYMBOLS; s++) begin
        if (start_valid && start_symbol == 4'(s)) begin
          fault[s] <= 1'b0;
        end else if (fault_mark[s] || (abandon_taken && entry_symbol[read_pointer] == 4'(s) && !stale[s])) begin
          fault[s] <= 1'b1;
        end
      end
    end
  end

  assign symbol_faults = fault;

  // Update the commit counts, a start, clear or fault mark taking priority
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        counts[s] <= 9'd0;
      end
      ev_ing_symbol <= 1'b0;
    end else begin
      ev_ing_symbol <= 1'b0;
      for (int s = 0; s < SYMBOLS; s++) begin
        if ((start_valid && start_symbol == 4'(s)) || (clear_valid && clear_symbol == 4'(s)) || fault_mark[s]) begin
          counts[s] <= 9'd0;
        end else if (commit_pending && commit_symbol == 4'(s) && !stale[s]) begin
          counts[s] <= commit_value;
          if (commit_value == ALL_RBS) begin
            ev_ing_symbol <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SYMBOLS; s++) begin
      commit_counts[9 * s +: 9] = counts[s];
    end
  end

  // Check the queue bound
  queue_never_overflows: assert property (@(posedge clk) disable iff (core_reset !== 1'b0) arrive |-> !queue_full);
  abandon_alone: assert property (@(posedge clk) disable iff (core_reset !== 1'b0) !(word_valid && abandon_valid));
  force_is_taken: assert property (@(posedge clk) disable iff (core_reset !== 1'b0) (wq_valid && wq_force) |-> wq_accept);

endmodule
