// Index macro wrapper, 128 words of 64 bits with a bit mask

module csb_sram_index (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Block writes in test mode
  logic write_enable;

  assign write_enable = write & ~scan_mode;

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (read),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule
