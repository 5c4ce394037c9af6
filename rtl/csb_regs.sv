// AXI4-Lite register file

module csb_regs (
  input  logic        clk_reg,
  input  logic        reg_reset,
  input  logic        reg_reset_early,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  input  logic        cfg_ready,
  input  logic        ing_sync,
  input  logic        gth_busy,
  input  logic [15:0] desc_errors,
  input  logic [15:0] ing_errors,
  input  logic [15:0] ing_symbols,
  output logic        ing_enable,
  output logic        gth_enable,
  output logic [7:0]  width_table
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_WIDTH = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_DESC_ERRORS = 6'h03;
  localparam logic [5:0] WORD_ING_ERRORS = 6'h04;
  localparam logic [5:0] WORD_ING_SYMBOLS = 6'h05;

  logic       write_taken;
  logic [5:0] write_word;
  logic       read_taken;
  logic [5:0] read_word;
  logic [31:0] read_value;

  assign write_taken = axil_awready & axil_awvalid & axil_wready & axil_wvalid;
  assign write_word = axil_awaddr[7:2];
  assign read_taken = axil_arready & axil_arvalid;
  assign read_word = axil_araddr[7:2];

  // Answer the write channel
  // The readys take the first reset stage, so no request is taken at the edge at
  // which the logic enters reset.
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
    end else begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      if (!reg_reset_early && !axil_awready && !axil_bvalid && axil_awvalid && axil_wvalid) begin
        axil_awready <= 1'b1;
        axil_wready <= 1'b1;
      end
      if (write_taken) begin
        axil_bvalid <= 1'b1;
        axil_bresp <= (write_word > WORD_ING_SYMBOLS) ? RESP_SLVERR : RESP_OKAY;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  // Update writable fields under their byte strobes
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      ing_enable <= 1'b1;
      gth_enable <= 1'b1;
      width_table <= 8'hE4;
    end else if (write_taken && axil_wstrb[0]) begin
      if (write_word == WORD_CTRL) begin
        ing_enable <= axil_wdata[0];
        gth_enable <= axil_wdata[1];
      end
      if (write_word == WORD_WIDTH) begin
        width_table <= axil_wdata[7:0];
      end
    end
  end

  // Select read data
  always_comb begin
    read_value = 32'd0;
    case (read_word)
      WORD_CTRL: read_value = {30'd0, gth_enable, ing_enable};
      WORD_WIDTH: read_value = {24'd0, width_table};
      WORD_STATUS: read_value = {29'd0, gth_busy, ing_sync, cfg_ready};
      WORD_DESC_ERRORS: read_value = {16'd0, desc_errors};
      WORD_ING_ERRORS: read_value = {16'd0, ing_errors};
      WORD_ING_SYMBOLS: read_value = {16'd0, ing_symbols};
      default: read_value = 32'd0;
    endcase
  end

  // Answer the read channel
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rdata <= 32'd0;
      axil_rresp <= RESP_OKAY;
    end else begin
      axil_arready <= !reg_reset_early && !axil_arready && !axil_rvalid && axil_arvalid;
      if (read_taken) begin
        axil_rvalid <= 1'b1;
        axil_rdata <= read_value;
        axil_rresp <= (read_word > WORD_ING_SYMBOLS) ? RESP_SLVERR : RESP_OKAY;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
