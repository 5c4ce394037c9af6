// Data bank wrapper, 256 words of 256 bits

module csb_sram_data (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         select,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Block every access in test mode, so shifting never writes the array
  logic chip_enable;
  logic write_enable;

  assign chip_enable = select & ~scan_mode;
  assign write_enable = write & ~scan_mode;

  fakeram7_256x256 u_macro (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
