// Data bank group with read select along the row

module csb_bank_group
  import csb_pkg::*;
#(
  parameter bit GROUP = 1'b0
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,
  input  logic                      scan_mode,

  input  logic [GROUP_BANKS-1:0]    read_select,
  input  logic [BANK_ADDR_BITS-1:0] read_address,

  input  logic                      wq_valid,
  input  logic                      wq_group,
  input  logic [2:0]                wq_bank,
  input  logic [BANK_ADDR_BITS-1:0] wq_address,
  input  logic [WORD_BITS-1:0]      wq_data,
  input  logic                      wq_force,
  output logic                      write_accept,

  output logic [WORD_BITS-1:0]      read_data
);

  // Arbitrate the staged write against the gather read
  logic                   write_here;
  logic [GROUP_BANKS-1:0] write_bank;
  logic                   write_blocked;

  always_comb begin
    for (int b = 0; b < GROUP_BANKS; b++) begin
      write_bank[b] = wq_bank == 3'(b);
    end
  end

  assign write_here = wq_valid & (wq_group == GROUP);
  assign write_blocked = (read_select & write_bank) != '0;
  assign write_accept = write_here & (wq_force | ~write_blocked);

  // Load bank controls at the bank-address edge
  logic [GROUP_BANKS-1:0]    bank_select;
  logic [GROUP_BANKS-1:0]    bank_write;
  logic [BANK_ADDR_BITS-1:0] bank_address [GROUP_BANKS];
  logic [GROUP_BANKS-1:0]    bank_take_write;

  assign bank_take_write = write_accept ? write_bank : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_select <= '0;
      bank_write <= '0;
    end else begin
      bank_select <= read_select | bank_take_write;
      bank_write <= bank_take_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < GROUP_BANKS; b++) begin
      if (bank_take_write[b]) begin
        bank_address[b] <= wq_address;
      end else if (read_select[b]) begin
        bank_address[b] <= read_address;
      end
    end
  end

  // Hold the word for its bank
  // The register follows the queue head of this group, not the accept, to keep the late accept off the
  // gate enable. A word that is not accepted is loaded again with the same value.
  logic                 write_data_clock;
  logic [WORD_BITS-1:0] write_data;

  csb_clock_gate u_write_data_gate (
    .clk        (clk),
    .enable     (write_here),
    .test_enable(scan_en),
    .gated_clk  (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data <= wq_data;
  end

  // Banks
  logic [WORD_BITS-1:0] bank_data [GROUP_BANKS];

  for (genvar b = 0; b < GROUP_BANKS; b++) begin : g_bank
    csb_sram_data u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .select    (bank_select[b]),
      .write     (bank_write[b]),
      .address   (bank_address[b]),
      .write_data(write_data),
      .read_data (bank_data[b])
    );
  end

  // Select the read bank along the row in the cycle after the read
  logic [GROUP_BANKS-1:0] output_select;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      output_select <= '0;
    end else begin
      output_select <= bank_select & ~bank_write;
    end
  end

  always_comb begin
    read_data = '0;
    for (int b = 0; b < GROUP_BANKS; b++) begin
      read_data = read_data | ({WORD_BITS{output_select[b]}} & bank_data[b]);
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) !(wq_valid && wq_force && wq_group == GROUP && write_blocked));

endmodule
