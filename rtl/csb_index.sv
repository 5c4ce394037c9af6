// Index macros and entry select

module csb_index
  import csb_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_mode,

  input  logic        idx_wr_valid,
  input  logic [10:0] idx_wr_address,
  input  logic [1:0]  idx_wr_slot,
  input  logic [17:0] idx_wr_entry,

  input  logic        read,
  input  logic [10:0] read_address,
  input  logic [1:0]  read_slot,
  output logic [17:0] read_entry
);

  localparam int SLOTS = 3;

  // Register the pack request
  logic [INDEX_MACROS-1:0]    write_select;
  logic [INDEX_ADDR_BITS-1:0] write_row;
  logic [SLOTS-1:0]           write_slot;
  logic [ENTRY_BITS-1:0]      write_entry;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_select <= '0;
    end else begin
      for (int k = 0; k < INDEX_MACROS; k++) begin
        write_select[k] <= idx_wr_valid & (idx_wr_address[10:7] == 4'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (idx_wr_valid) begin
      write_row <= idx_wr_address[6:0];
      write_entry <= idx_wr_entry;
      for (int slot = 0; slot < SLOTS; slot++) begin
        write_slot[slot] <= idx_wr_slot == 2'(slot);
      end
    end
  end

  // Spread the entry over its slot
  logic [INDEX_WORD_BITS-1:0] write_data;
  logic [INDEX_WORD_BITS-1:0] write_mask;

  assign write_data = {10'b0, write_entry, write_entry, write_entry};
  assign write_mask = {10'b0, {ENTRY_BITS{write_slot[2]}}, {ENTRY_BITS{write_slot[1]}}, {ENTRY_BITS{write_slot[0]}}};

  // Macros
  logic [INDEX_MACROS-1:0]    macro_read;
  logic [INDEX_WORD_BITS-1:0] macro_data [INDEX_MACROS];

  for (genvar k = 0; k < INDEX_MACROS; k++) begin : g_macro
    assign macro_read[k] = read & (read_address[10:7] == 4'(k));

    csb_sram_index u_sram (
      .clk          (clk),
      .scan_mode    (scan_mode),
      .read         (macro_read[k]),
      .read_address (read_address[6:0]),
      .read_data    (macro_data[k]),
      .write        (write_select[k]),
      .write_address(write_row),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );
  end

  // Remember which macro and slot were read
  logic [INDEX_MACROS*SLOTS-1:0] entry_select;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_select <= '0;
    end else begin
      for (int k = 0; k < INDEX_MACROS; k++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          entry_select[SLOTS*k + slot] <= macro_read[k] & (read_slot == 2'(slot));
        end
      end
    end
  end

  // Select the entry in the cycle after the read
  always_comb begin
    read_entry = '0;
    for (int k = 0; k < INDEX_MACROS; k++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        read_entry = read_entry | ({ENTRY_BITS{entry_select[SLOTS*k + slot]}} & macro_data[k][ENTRY_BITS*slot +: ENTRY_BITS]);
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) !((macro_read & write_select) != '0 && read_address[6:0] == write_row));

endmodule
