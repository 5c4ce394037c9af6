// Pembina-CSB top level

module pembina_csb
  import csb_pkg::*;
#(
  parameter int UNPACK_LANES = 12
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  output logic         axil_phase,

  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [31:0]  ing_tdata,
  input  logic [15:0]  ing_tuser,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [25:0]  desc_data,

  output logic         gth_tvalid,
  input  logic         gth_tready,
  output logic [383:0] gth_tdata,
  output logic [17:0]  gth_tuser,
  output logic         gth_tlast,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [7:0]   axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Output buffer depth covers the credit loop of eight edges
  localparam int OUTPUT_ENTRIES = (UNPACK_LANES == 12) ? 8 : 4;
  localparam int HELD_BITS = 4 + 16 * UNPACK_LANES;

  // Chains are stitched in layout
  assign scan_out = '0;

  // Clocks and resets
  logic clk_reg;
  logic core_reset;
  logic reg_reset;
  logic reg_reset_early;
  logic cfg_ready;

  csb_clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .scan_en        (scan_en),
    .clk_reg        (clk_reg),
    .core_reset     (core_reset),
    .reg_reset      (reg_reset),
    .reg_reset_early(reg_reset_early),
    .axil_phase     (axil_phase),
    .cfg_ready      (cfg_ready)
  );

  // Registers and status
  logic        ing_enable;
  logic        gth_enable;
  logic [7:0]  width_table;
  logic        ing_sync;
  logic        gth_busy;
  logic [15:0] desc_errors;
  logic [15:0] ing_errors;
  logic [15:0] ing_symbols;
  logic        ev_desc_error;
  logic        ev_ing_error;
  logic        ev_ing_symbol;
  logic        ing_active;
  logic        gth_active;

  csb_regs u_regs (
    .clk_reg        (clk_reg),
    .reg_reset      (reg_reset),
    .reg_reset_early(reg_reset_early),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .cfg_ready      (cfg_ready),
    .ing_sync       (ing_sync),
    .gth_busy       (gth_busy),
    .desc_errors    (desc_errors),
    .ing_errors     (ing_errors),
    .ing_symbols    (ing_symbols),
    .ing_enable     (ing_enable),
    .gth_enable     (gth_enable),
    .width_table    (width_table)
  );

  csb_status u_status (
    .clk          (clk_core),
    .core_reset   (core_reset),
    .ev_desc_error(ev_desc_error),
    .ev_ing_error (ev_ing_error),
    .ev_ing_symbol(ev_ing_symbol),
    .ing_active   (ing_active),
    .gth_active   (gth_active),
    .ing_sync     (ing_sync),
    .gth_busy     (gth_busy),
    .desc_errors  (desc_errors),
    .ing_errors   (ing_errors),
    .ing_symbols  (ing_symbols)
  );

  // Ingest
  logic        sc_valid;
  logic [31:0] sc_data;
  logic [3:0]  sc_position;
  logic [8:0]  sc_rb;
  logic [3:0]  sc_symbol;
  logic [1:0]  sc_width;
  logic        sc_abort;
  logic        sc_start;
  logic [13:0] sc_fault;

  csb_ingest u_ingest (
    .clk         (clk_core),
    .core_reset  (core_reset),
    .cfg_ready   (cfg_ready),
    .ing_enable  (ing_enable),
    .width_table (width_table),
    .ing_tvalid  (ing_tvalid),
    .ing_tready  (ing_tready),
    .ing_tdata   (ing_tdata),
    .ing_tuser   (ing_tuser),
    .sc_valid    (sc_valid),
    .sc_data     (sc_data),
    .sc_position (sc_position),
    .sc_rb       (sc_rb),
    .sc_symbol   (sc_symbol),
    .sc_width    (sc_width),
    .sc_abort    (sc_abort),
    .sc_start    (sc_start),
    .sc_fault    (sc_fault),
    .ing_active  (ing_active),
    .ev_ing_error(ev_ing_error)
  );

  // Compressor
  logic         rec_valid;
  logic [195:0] rec_data;
  logic [1:0]   rec_width;
  logic [8:0]   rec_rb;
  logic [3:0]   rec_symbol;
  logic         rec_abort;

  csb_compress u_compress (
    .clk        (clk_core),
    .core_reset (core_reset),
    .sc_valid   (sc_valid),
    .sc_data    (sc_data),
    .sc_position(sc_position),
    .sc_rb      (sc_rb),
    .sc_symbol  (sc_symbol),
    .sc_width   (sc_width),
    .sc_abort   (sc_abort),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_width  (rec_width),
    .rec_rb     (rec_rb),
    .rec_symbol (rec_symbol),
    .rec_abort  (rec_abort)
  );

  // Packer
  logic         word_valid;
  logic [255:0] word_data;
  logic [3:0]   word_symbol;
  logic [7:0]   word_index;
  logic [8:0]   word_commit;
  logic         abandon_valid;
  logic [3:0]   abandon_symbol;
  logic         clear_valid;
  logic [3:0]   clear_symbol;
  logic         idx_wr_valid;
  logic [10:0]  idx_wr_address;
  logic [1:0]   idx_wr_slot;
  logic [17:0]  idx_wr_entry;

  csb_pack u_pack (
    .clk           (clk_core),
    .core_reset    (core_reset),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_width     (rec_width),
    .rec_rb        (rec_rb),
    .rec_symbol    (rec_symbol),
    .rec_abort     (rec_abort),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_symbol   (word_symbol),
    .word_index    (word_index),
    .word_commit   (word_commit),
    .abandon_valid (abandon_valid),
    .abandon_symbol(abandon_symbol),
    .clear_valid   (clear_valid),
    .clear_symbol  (clear_symbol),
    .idx_wr_valid  (idx_wr_valid),
    .idx_wr_address(idx_wr_address),
    .idx_wr_slot   (idx_wr_slot),
    .idx_wr_entry  (idx_wr_entry)
  );

  // Write staging
  logic         wq_valid;
  logic         wq_group;
  logic [2:0]   wq_bank;
  logic [7:0]   wq_address;
  logic [255:0] wq_data;
  logic         wq_force;
  logic         wq_accept;
  logic         gather_hold;
  logic [125:0] commit_counts;
  logic [13:0]  symbol_faults;

  csb_write_stage u_write_stage (
    .clk           (clk_core),
    .core_reset    (core_reset),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_symbol   (word_symbol),
    .word_index    (word_index),
    .word_commit   (word_commit),
    .abandon_valid (abandon_valid),
    .abandon_symbol(abandon_symbol),
    .clear_valid   (clear_valid),
    .clear_symbol  (clear_symbol),
    .start_valid   (sc_start),
    .start_symbol  (sc_symbol),
    .fault_mark    (sc_fault),
    .wq_valid      (wq_valid),
    .wq_group      (wq_group),
    .wq_bank       (wq_bank),
    .wq_address    (wq_address),
    .wq_data       (wq_data),
    .wq_force      (wq_force),
    .wq_accept     (wq_accept),
    .gather_hold   (gather_hold),
    .commit_counts (commit_counts),
    .symbol_faults (symbol_faults),
    .ev_ing_symbol (ev_ing_symbol)
  );

  // Gather sequencer
  logic         credit_return;
  logic         index_read;
  logic [10:0]  index_address;
  logic [1:0]   index_slot;
  logic [17:0]  index_entry;
  logic [5:0]   even_select;
  logic [7:0]   even_address;
  logic [5:0]   odd_select;
  logic [7:0]   odd_address;
  logic         record_valid;
  logic         record_read_even;
  logic         record_read_odd;
  logic [8:0]   record_offset;
  logic [1:0]   record_width;
  logic [17:0]  record_user;
  logic         record_last;

  csb_gather_seq #(
    .UNPACK_LANES(UNPACK_LANES),
    .CREDITS     (OUTPUT_ENTRIES)
  ) u_gather_seq (
    .clk             (clk_core),
    .core_reset      (core_reset),
    .cfg_ready       (cfg_ready),
    .gth_enable      (gth_enable),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .commit_counts   (commit_counts),
    .symbol_faults   (symbol_faults),
    .gather_hold     (gather_hold),
    .idx_wr_valid    (idx_wr_valid),
    .idx_wr_address  (idx_wr_address),
    .credit_return   (credit_return),
    .index_read      (index_read),
    .index_address   (index_address),
    .index_slot      (index_slot),
    .index_entry     (index_entry),
    .even_select     (even_select),
    .even_address    (even_address),
    .odd_select      (odd_select),
    .odd_address     (odd_address),
    .record_valid    (record_valid),
    .record_read_even(record_read_even),
    .record_read_odd (record_read_odd),
    .record_offset   (record_offset),
    .record_width    (record_width),
    .record_user     (record_user),
    .record_last     (record_last),
    .gth_active      (gth_active),
    .ev_desc_error   (ev_desc_error)
  );

  // Index
  csb_index u_index (
    .clk           (clk_core),
    .core_reset    (core_reset),
    .scan_mode     (scan_mode),
    .idx_wr_valid  (idx_wr_valid),
    .idx_wr_address(idx_wr_address),
    .idx_wr_slot   (idx_wr_slot),
    .idx_wr_entry  (idx_wr_entry),
    .read          (index_read),
    .read_address  (index_address),
    .read_slot     (index_slot),
    .read_entry    (index_entry)
  );

  // Data banks, even words north and odd words south
  logic         even_accept;
  logic         odd_accept;
  logic [255:0] even_data;
  logic [255:0] odd_data;

  assign wq_accept = even_accept | odd_accept;

  csb_bank_group #(
    .GROUP(1'b0)
  ) u_even_group (
    .clk         (clk_core),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .read_select (even_select),
    .read_address(even_address),
    .wq_valid    (wq_valid),
    .wq_group    (wq_group),
    .wq_bank     (wq_bank),
    .wq_address  (wq_address),
    .wq_data     (wq_data),
    .wq_force    (wq_force),
    .write_accept(even_accept),
    .read_data   (even_data)
  );

  csb_bank_group #(
    .GROUP(1'b1)
  ) u_odd_group (
    .clk         (clk_core),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .read_select (odd_select),
    .read_address(odd_address),
    .wq_valid    (wq_valid),
    .wq_group    (wq_group),
    .wq_bank     (wq_bank),
    .wq_address  (wq_address),
    .wq_data     (wq_data),
    .wq_force    (wq_force),
    .write_accept(odd_accept),
    .read_data   (odd_data)
  );

  // Aligner
  logic                   early_valid;
  logic [1:0]             early_width;
  logic [195:0]           early_record;
  logic                   aligned_valid;
  logic [1:0]             aligned_width;
  logic [17:0]            aligned_user;
  logic                   aligned_last;
  logic [HELD_BITS-1:0]   aligned_record;

  csb_align #(
    .UNPACK_LANES(UNPACK_LANES)
  ) u_align (
    .clk             (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .even_data       (even_data),
    .odd_data        (odd_data),
    .record_valid    (record_valid),
    .record_read_even(record_read_even),
    .record_read_odd (record_read_odd),
    .record_offset   (record_offset),
    .record_width    (record_width),
    .record_user     (record_user),
    .record_last     (record_last),
    .early_valid     (early_valid),
    .early_width     (early_width),
    .early_record    (early_record),
    .aligned_valid   (aligned_valid),
    .aligned_width   (aligned_width),
    .aligned_user    (aligned_user),
    .aligned_last    (aligned_last),
    .aligned_record  (aligned_record)
  );

  // Unpacker
  logic         beat_valid;
  logic [383:0] beat_data;
  logic [17:0]  beat_user;
  logic         beat_last;

  csb_unpack #(
    .UNPACK_LANES(UNPACK_LANES)
  ) u_unpack (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .early_valid   (early_valid),
    .early_width   (early_width),
    .early_record  (early_record),
    .aligned_valid (aligned_valid),
    .aligned_width (aligned_width),
    .aligned_user  (aligned_user),
    .aligned_last  (aligned_last),
    .aligned_record(aligned_record),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last)
  );

  // Output
  csb_out #(
    .ENTRIES(OUTPUT_ENTRIES)
  ) u_out (
    .clk          (clk_core),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_user    (beat_user),
    .beat_last    (beat_last),
    .gth_tvalid   (gth_tvalid),
    .gth_tready   (gth_tready),
    .gth_tdata    (gth_tdata),
    .gth_tuser    (gth_tuser),
    .gth_tlast    (gth_tlast),
    .credit_return(credit_return)
  );

endmodule
