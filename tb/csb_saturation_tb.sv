// Pembina-CSB ING_SYMBOLS saturation testbench

module csb_saturation_tb;

  localparam int SYMBOLS = 14;
  localparam int RBS = 273;
  localparam int SUBCARRIERS = 12;
  localparam int SYMBOL_BEATS = RBS * SUBCARRIERS;
  localparam int POOL = 1024;
  localparam int COUNTER_MAX = 16'hFFFF;
  localparam int PROGRESS_SYMBOLS = 4096;
  localparam int COMMIT_SETTLE = 64;
  localparam int MAX_ERRORS = 20;
  localparam int REGISTER_TIMEOUT = 400;
  localparam int GATHER_TIMEOUT = 20000;

  // register_write offers a write after a clk_reg edge. The write is taken two clk_reg edges later,
  // applies to its counter at the next clk_core edge and is answered at the clk_reg edge after that,
  // and the next write is offered one clk_reg edge later. Writes in a loop therefore apply every 8
  // clk_core edges.
  localparam int WRITE_PERIOD = 8;
  localparam int HALF_COUNT = 16'h8000;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_WIDTH = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_DESC_ERRORS = 8'h0C;
  localparam logic [7:0] ADDR_ING_ERRORS = 8'h10;
  localparam logic [7:0] ADDR_ING_SYMBOLS = 8'h14;
  localparam logic [7:0] ADDR_UNUSED = 8'h18;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
  localparam logic [31:0] WIDTH_RESET = 32'h0000_00E4;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // The width table is turned around from its reset value, so a lost write shows in every record
  localparam logic [31:0] WIDTH_TEST = 32'h0000_001B;

  // Ingest stream kinds
  localparam int STREAM_WHOLE = 0;
  localparam int STREAM_BAD_SYMBOL = 1;
  localparam int STREAM_BAD_RB = 2;
  localparam int BAD_RB_TRANSFER = 130;

  // Clock
  logic clk_core;
  real period_ns;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Design under test
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         axil_phase;
  logic         ing_tvalid;
  logic         ing_tready;
  logic [31:0]  ing_tdata;
  logic [15:0]  ing_tuser;
  logic         desc_valid;
  logic         desc_ready;
  logic [25:0]  desc_data;
  logic         gth_tvalid;
  logic         gth_tready;
  logic [383:0] gth_tdata;
  logic [17:0]  gth_tuser;
  logic         gth_tlast;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [7:0]   axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [7:0]   axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pembina_csb dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .axil_phase  (axil_phase),
    .ing_tvalid  (ing_tvalid),
    .ing_tready  (ing_tready),
    .ing_tdata   (ing_tdata),
    .ing_tuser   (ing_tuser),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .gth_tvalid  (gth_tvalid),
    .gth_tready  (gth_tready),
    .gth_tdata   (gth_tdata),
    .gth_tuser   (gth_tuser),
    .gth_tlast   (gth_tlast),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_bresp  (axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr (axil_araddr),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings and results
  int     total_symbols;
  int     saturation_value;
  int     error_count;
  longint edge_count;
  longint edge_limit;

  function automatic void fail(string message);
    $display("BENCH FAIL edge %0d: %s", edge_count, message);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $fflush();
      $fatal(1, "saturation bench stopped");
    end
  endfunction

  // Reference vectors written by the reference model
  logic [383:0] pool_input [POOL];
  logic [383:0] pool_expect [4 * POOL];

  // Pool entry and modulation order of an RB change with each pass through the slot
  function automatic int pool_of(int symbol, int rb, int pass);
    return (37 * rb + 101 * symbol + 59 * pass) % POOL;
  endfunction

  function automatic int mod_of(int symbol, int rb, int pass);
    return (rb + symbol + pass) % 4;
  endfunction

  function automatic int width_code(int mod);
    return int'((WIDTH_TEST >> (2 * mod)) & 3);
  endfunction

  // Ingest stream, driven like a register stage so that it costs little per edge
  int     stream_kind;
  bit     stream_running;
  int     stream_symbols_left;
  int     stream_length;
  int     stream_symbol;
  int     stream_pass;
  int     beat_index;
  int     beat_rb;
  int     beat_subcarrier;
  int     beat_pool;
  int     beat_mod;
  int     whole_symbols;
  int     counted_symbols;
  int     last_pass [SYMBOLS];
  longint ingest_transfers;
  longint ingest_stalls;

  function automatic void start_rb();
    beat_pool = pool_of(stream_symbol, beat_rb, stream_pass);
    beat_mod = mod_of(stream_symbol, beat_rb, stream_pass);
  endfunction

  function automatic void start_stream_symbol();
    beat_index = 0;
    beat_rb = 0;
    beat_subcarrier = 0;
    stream_symbol = whole_symbols % SYMBOLS;
    stream_pass = whole_symbols / SYMBOLS;
    stream_length = stream_kind == STREAM_WHOLE ? SYMBOL_BEATS
                  : stream_kind == STREAM_BAD_SYMBOL ? 1 : BAD_RB_TRANSFER + 1;
    start_rb();
  endfunction

  function automatic logic [15:0] beat_user();
    logic [3:0] symbol_field;
    logic [8:0] rb_field;
    symbol_field = 4'(stream_symbol);
    rb_field = 9'(beat_rb);
    if (stream_kind == STREAM_BAD_SYMBOL) begin
      symbol_field = 4'(SYMBOLS);
    end
    if (stream_kind == STREAM_BAD_RB && beat_index == BAD_RB_TRANSFER) begin
      rb_field = 9'(beat_rb + 1);
    end
    return {beat_index == 0, 2'(beat_mod), rb_field, symbol_field};
  endfunction

  always @(posedge clk_core) begin
    if (ing_tvalid && !ing_tready) begin
      ingest_stalls++;
    end
    if (ing_tvalid && ing_tready) begin
      ingest_transfers++;
      beat_index++;
      if (beat_index == stream_length) begin
        if (stream_kind == STREAM_WHOLE) begin
          last_pass[stream_symbol] = stream_pass;
          whole_symbols++;
          counted_symbols++;
        end
        stream_symbols_left--;
        if (stream_symbols_left == 0) begin
          stream_running = 1'b0;
        end else begin
          start_stream_symbol();
        end
      end else if (beat_subcarrier == SUBCARRIERS - 1) begin
        beat_subcarrier = 0;
        beat_rb++;
        start_rb();
      end else begin
        beat_subcarrier++;
      end
    end
    if (stream_running) begin
      ing_tvalid <= 1'b1;
      ing_tdata <= pool_input[beat_pool][32 * beat_subcarrier +: 32];
      ing_tuser <= beat_user();
    end else begin
      ing_tvalid <= 1'b0;
    end
  end

  // Send symbols and wait until the last transfer is taken
  task automatic ingest(int kind, int count);
    longint start;
    stream_kind = kind;
    stream_symbols_left = count;
    start_stream_symbol();
    stream_running = 1'b1;
    start = edge_count;
    wait (!stream_running);
    step();
    if (edge_count - start > longint'(count) * (SYMBOL_BEATS + 16) + 100) begin
      fail($sformatf("%0d symbols took %0d edges", count, edge_count - start));
    end
  endtask

  // Descriptors and the beats they must give
  typedef struct packed {
    logic [3:0]   symbol;
    logic [8:0]   rb;
    logic [3:0]   tag;
    logic         error;
    logic         last;
    logic [383:0] data;
  } expect_t;

  logic [25:0] desc_queue [$];
  expect_t     expect_queue [$];
  longint      beats_expected;
  longint      beats_checked;

  always @(posedge clk_core) begin
    if (desc_valid && desc_ready) begin
      void'(desc_queue.pop_front());
    end
    if (desc_queue.size() > 0) begin
      desc_valid <= 1'b1;
      desc_data <= desc_queue[0];
    end else begin
      desc_valid <= 1'b0;
    end
  end

  function automatic void gather(int symbol, int first, int count, int tag);
    expect_t beat;
    int pass;
    desc_queue.push_back({4'(tag), 9'(count), 9'(first), 4'(symbol)});
    beat.symbol = 4'(symbol);
    beat.tag = 4'(tag);
    if (count == 0 || first + count > RBS || symbol > SYMBOLS - 1) begin
      beat.rb = 9'(first);
      beat.error = 1'b1;
      beat.last = 1'b1;
      beat.data = '0;
      expect_queue.push_back(beat);
      beats_expected++;
      return;
    end
    pass = last_pass[symbol];
    if (pass < 0) begin
      fail($sformatf("test fault: gather of symbol %0d before it was ingested whole", symbol));
      return;
    end
    for (int r = first; r < first + count; r++) begin
      beat.rb = 9'(r);
      beat.error = 1'b0;
      beat.last = r == first + count - 1;
      beat.data = pool_expect[4 * pool_of(symbol, r, pass) + width_code(mod_of(symbol, r, pass))];
      expect_queue.push_back(beat);
      beats_expected++;
    end
  endfunction

  always @(posedge clk_core) begin
    expect_t beat;
    if (gth_tvalid && gth_tready) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected beat, tuser %h", gth_tuser));
      end else begin
        beat = expect_queue.pop_front();
        beats_checked++;
        if (gth_tuser != {beat.error, beat.symbol, beat.rb, beat.tag} || gth_tlast != beat.last) begin
          fail($sformatf("beat tuser %h tlast %0d, expected error %0d symbol %0d RB %0d tag %0d tlast %0d",
                         gth_tuser, gth_tlast, beat.error, beat.symbol, beat.rb, beat.tag, beat.last));
        end
        if (gth_tdata != beat.data) begin
          fail($sformatf("symbol %0d RB %0d returned %h, expected %h", beat.symbol, beat.rb, gth_tdata, beat.data));
        end
      end
    end
  end

  task automatic wait_gathers();
    longint start;
    start = edge_count;
    while (desc_queue.size() > 0 || desc_valid || expect_queue.size() > 0) begin
      step();
      if (edge_count - start > GATHER_TIMEOUT) begin
        fail($sformatf("gathers do not finish, %0d beats outstanding", expect_queue.size()));
        expect_queue.delete();
        desc_queue.delete();
        return;
      end
    end
  endtask

  // Edge monitor and watchdog
  bit reg_edge_now;
  bit ar_taken_now;
  bit r_taken_now;
  bit aw_taken_now;
  bit w_taken_now;
  bit b_taken_now;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  logic [1:0]  write_response;

  always @(posedge clk_core) begin
    edge_count++;
    if (edge_count > edge_limit) begin
      $display("BENCH FAIL edge %0d: watchdog, the run is still going after %0d edges", edge_count, edge_limit);
      $fflush();
      $fatal(1, "saturation bench watchdog");
    end
    reg_edge_now = axil_phase;
    ar_taken_now = axil_phase && axil_arvalid && axil_arready;
    r_taken_now = axil_phase && axil_rvalid && axil_rready;
    aw_taken_now = axil_phase && axil_awvalid && axil_awready;
    w_taken_now = axil_phase && axil_wvalid && axil_wready;
    b_taken_now = axil_phase && axil_bvalid && axil_bready;
    if (r_taken_now) begin
      read_data = axil_rdata;
      read_response = axil_rresp;
    end
    if (b_taken_now) begin
      write_response = axil_bresp;
    end
  end

  // Step the test to just after the next edge
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk_core);
      #0.1;
    end
  endtask

  task automatic wait_reg_edge();
    do begin
      step();
    end while (!reg_edge_now);
  endtask

  // Register access, moving only after clk_reg edges
  task automatic register_write(logic [7:0] address, logic [31:0] data);
    longint start;
    wait_reg_edge();
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    start = edge_count;
    do begin
      step();
      if (edge_count - start > REGISTER_TIMEOUT) begin
        fail($sformatf("write of register 0x%02h not taken", address));
        return;
      end
    end while (!aw_taken_now);
    if (!w_taken_now) begin
      fail("write address and data not taken at the same edge");
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    do begin
      step();
      if (edge_count - start > REGISTER_TIMEOUT) begin
        fail($sformatf("write of register 0x%02h not answered", address));
        return;
      end
    end while (!b_taken_now);
    if (write_response != OKAY) begin
      fail($sformatf("write of register 0x%02h answered %0d", address, write_response));
    end
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    longint start;
    data = 'x;
    response = 'x;
    wait_reg_edge();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    start = edge_count;
    do begin
      step();
      if (edge_count - start > REGISTER_TIMEOUT) begin
        fail($sformatf("read of register 0x%02h not taken", address));
        return;
      end
    end while (!ar_taken_now);
    axil_arvalid = 1'b0;
    do begin
      step();
      if (edge_count - start > REGISTER_TIMEOUT) begin
        fail($sformatf("read of register 0x%02h not answered", address));
        return;
      end
    end while (!r_taken_now);
    data = read_data;
    response = read_response;
  endtask

  task automatic check_register(string name, logic [7:0] address, logic [31:0] expected,
                                logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    register_read(address, data, response);
    if (data !== expected || response !== expected_response) begin
      fail($sformatf("%s (0x%02h) reads 0x%08h response %0d after %0d whole symbols, expected 0x%08h response %0d",
                     name, address, data, response, counted_symbols, expected, expected_response));
    end
  endtask

  // Counters and checks that the run must reach
  int expected_desc_errors;
  int expected_ing_errors;
  int register_checks;
  int checks_below;
  int checks_at;
  int checks_above;
  int saturated_races;
  int crossing_races;

  // Read every register at a quiet point, with ING_SYMBOLS saturating at the value under test
  task automatic check_registers();
    logic [31:0] symbols;
    logic [1:0] response;
    int expected_symbols;
    step(COMMIT_SETTLE + 16);
    expected_symbols = counted_symbols > saturation_value ? saturation_value : counted_symbols;
    register_read(ADDR_ING_SYMBOLS, symbols, response);
    if (symbols !== 32'(expected_symbols) || response !== OKAY) begin
      fail($sformatf("ING_SYMBOLS reads 0x%08h response %0d after %0d whole symbols, expected 0x%08h",
                     symbols, response, counted_symbols, expected_symbols));
    end else if (counted_symbols < saturation_value) begin
      checks_below++;
    end else if (counted_symbols == saturation_value) begin
      checks_at++;
    end else begin
      checks_above++;
    end
    check_register("CTRL", ADDR_CTRL, CTRL_RESET);
    check_register("WIDTH", ADDR_WIDTH, WIDTH_TEST);
    check_register("STATUS", ADDR_STATUS, STATUS_IDLE);
    check_register("DESC_ERRORS", ADDR_DESC_ERRORS, 32'(expected_desc_errors));
    check_register("ING_ERRORS", ADDR_ING_ERRORS, 32'(expected_ing_errors));
    register_checks++;
    $display("saturation: %0d whole symbols, edge %0d, ING_SYMBOLS 0x%04h, ING_ERRORS %0d, DESC_ERRORS %0d, %0d beats checked",
             counted_symbols, edge_count, symbols[15:0], expected_ing_errors, expected_desc_errors, beats_checked);
    $fflush();
  endtask

  // Gather a few RBs of the latest symbols, first and last RBs included
  task automatic check_some_rbs();
    int newest;
    int older;
    newest = (whole_symbols - 1) % SYMBOLS;
    older = (whole_symbols + SYMBOLS - 2) % SYMBOLS;
    gather(newest, 0, 3, 1);
    gather(newest, 135, 2, 2);
    gather(newest, RBS - 3, 3, 3);
    if (counted_symbols > 1) begin
      gather(older, 100, 12, 4);
    end
    wait_gathers();
  endtask

  // Ingest one whole symbol while zeros are written to ING_SYMBOLS back to back
  // The writes keep to the clk_reg edges and the ingest starts phase edges after one, so phases 0
  // to WRITE_PERIOD - 1 on successive symbols put one write on the edge of a symbol event. A write
  // of 0 leaves the count alone in both releases, so the count must follow the symbols alone.
  bit race_ingest_done;

  task automatic ingest_under_writes(int phase);
    longint last_write;
    wait_reg_edge();
    race_ingest_done = 1'b0;
    fork
      begin
        step(phase);
        ingest(STREAM_WHOLE, 1);
        step(COMMIT_SETTLE + 16);
        race_ingest_done = 1'b1;
      end
      begin
        last_write = -1;
        while (!race_ingest_done) begin
          register_write(ADDR_ING_SYMBOLS, 32'h0);
          if (last_write >= 0 && edge_count - last_write != WRITE_PERIOD) begin
            fail($sformatf("test fault: writes to ING_SYMBOLS %0d edges apart, %0d expected",
                           edge_count - last_write, WRITE_PERIOD));
          end
          last_write = edge_count;
        end
      end
    join
  endtask

  task automatic expect_ing_symbols(int expected, string after);
    logic [31:0] symbols;
    logic [1:0] response;
    register_read(ADDR_ING_SYMBOLS, symbols, response);
    if (symbols !== 32'(expected) || response !== OKAY) begin
      fail($sformatf("ING_SYMBOLS reads 0x%08h response %0d %s, expected 0x%08h", symbols, response, after, expected));
    end
  endtask

  // Cross 0x7FFF to 0x8000 under writes of 0, where a counter write subtracts
  // Each crossing starts from 0x7FFF, which a write of 0x8000 and then a write of 1 after each
  // symbol bring back. Release 1.0 ignores counter writes and keeps the saturated count, so the
  // crossings are not run there.
  task automatic cross_half_count();
    int held;
    int subtracted;
    logic [31:0] symbols;
    logic [1:0] response;
    held = counted_symbols > saturation_value ? saturation_value : counted_symbols;
    subtracted = held > HALF_COUNT ? held - HALF_COUNT : 0;
    register_write(ADDR_ING_SYMBOLS, 32'(HALF_COUNT));
    register_read(ADDR_ING_SYMBOLS, symbols, response);
    if (symbols === 32'(subtracted) && response === OKAY && subtracted == HALF_COUNT - 1) begin
      $display("saturation: ING_SYMBOLS 0x%04h after a write of 0x%04h, %0d crossings under writes of 0 follow",
               symbols[15:0], HALF_COUNT, WRITE_PERIOD);
      for (int phase = 0; phase < WRITE_PERIOD; phase++) begin
        ingest_under_writes(phase);
        crossing_races++;
        expect_ing_symbols(HALF_COUNT, $sformatf("after the crossing at phase %0d", phase));
        register_write(ADDR_ING_SYMBOLS, 32'h1);
        expect_ing_symbols(HALF_COUNT - 1, $sformatf("after a write of 1 at phase %0d", phase));
      end
      $display("saturation: %0d crossings of 0x%04h run under writes of 0", crossing_races, HALF_COUNT - 1);
    end else if (symbols === 32'(held) && response === OKAY) begin
      $display("saturation: ING_SYMBOLS ignores a write of 0x%04h, so the crossing of 0x%04h under writes is not run",
               HALF_COUNT, HALF_COUNT - 1);
    end else begin
      fail($sformatf("ING_SYMBOLS reads 0x%08h response %0d after a write of 0x%04h at 0x%04h",
                     symbols, response, HALF_COUNT, held));
    end
  endtask

  task automatic core_reset();
    rst_core_n = 1'b0;
    step(4);
    rst_core_n = 1'b1;
    step(4);
    while (!ing_tready || !desc_ready) begin
      step();
      if (edge_count > edge_limit - 1000) begin
        fail("ing_tready and desc_ready do not rise after the core reset");
        return;
      end
    end
  endtask

  task automatic power_up();
    int pulses;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    step(6);
    rst_core_n = 1'b1;
    pulses = 0;
    while (pulses < 4) begin
      step();
      if (reg_edge_now) begin
        pulses++;
      end
      if (edge_count > 200) begin
        fail("no axil_phase pulses after the core reset");
        return;
      end
    end
    rst_reg_n = 1'b1;
    while (!ing_tready || !desc_ready) begin
      step();
      if (edge_count > 300) begin
        fail("ing_tready and desc_ready do not rise after the resets");
        return;
      end
    end
  endtask

  initial begin
    int next_stop;
    int stops [6];
    longint beats_before;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    ing_tvalid = 1'b0;
    ing_tdata = '0;
    ing_tuser = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    gth_tready = 1'b1;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Run settings
    if (!$value$plusargs("symbols=%d", total_symbols)) begin
      total_symbols = COUNTER_MAX + SYMBOLS;
    end
    if (!$value$plusargs("saturation=%h", saturation_value)) begin
      saturation_value = COUNTER_MAX;
    end
    edge_limit = longint'(total_symbols + 2) * (SYMBOL_BEATS + 16) + 2000000;
    error_count = 0;
    edge_count = 0;
    stream_running = 1'b0;
    stream_kind = STREAM_WHOLE;
    stream_symbols_left = 0;
    whole_symbols = 0;
    counted_symbols = 0;
    ingest_transfers = 0;
    ingest_stalls = 0;
    beats_expected = 0;
    beats_checked = 0;
    expected_desc_errors = 0;
    expected_ing_errors = 0;
    register_checks = 0;
    checks_below = 0;
    checks_at = 0;
    checks_above = 0;
    saturated_races = 0;
    crossing_races = 0;
    for (int s = 0; s < SYMBOLS; s++) begin
      last_pass[s] = -1;
    end
    start_stream_symbol();

    // Load the model's vectors over a fill of ones, so that a short file is caught
    for (int i = 0; i < POOL; i++) begin
      pool_input[i] = '1;
    end
    for (int i = 0; i < 4 * POOL; i++) begin
      pool_expect[i] = '1;
    end
    $readmemh("tests/cases/pool_input.hex", pool_input);
    $readmemh("tests/cases/pool_expect.hex", pool_expect);
    if ($isunknown(pool_input[POOL - 1]) || $isunknown(pool_expect[4 * POOL - 1])
        || pool_input[POOL - 1] == '1 || pool_expect[4 * POOL - 1] == '1) begin
      $display("BENCH FAIL: reference vectors in tests/cases did not load");
      $fatal(1, "no reference vectors");
    end
    $display("saturation: %0d whole symbols of %0d transfers, ING_SYMBOLS expected to hold at 0x%04h, clock %0.3f ns",
             total_symbols, SYMBOL_BEATS, saturation_value, period_ns);
    $fflush();

    // Power up and check the register map at reset
    power_up();
    check_register("CTRL", ADDR_CTRL, CTRL_RESET);
    check_register("WIDTH", ADDR_WIDTH, WIDTH_RESET);
    check_register("STATUS", ADDR_STATUS, STATUS_IDLE);
    check_register("DESC_ERRORS", ADDR_DESC_ERRORS, 0);
    check_register("ING_ERRORS", ADDR_ING_ERRORS, 0);
    check_register("ING_SYMBOLS", ADDR_ING_SYMBOLS, 0);
    check_register("address 0x18", ADDR_UNUSED, 0, SLVERR);
    register_write(ADDR_WIDTH, WIDTH_TEST);
    step(8);

    // Give the error counters values of their own before the long run
    ingest(STREAM_BAD_SYMBOL, 1);
    expected_ing_errors++;
    ingest(STREAM_BAD_RB, 1);
    expected_ing_errors++;
    gather(0, 0, 0, 5);
    gather(SYMBOLS, 0, 1, 6);
    gather(3, 200, 74, 7);
    expected_desc_errors = 3;
    wait_gathers();
    check_registers();

    // Ingest whole symbols, with a check of the registers and a few RBs at each stop
    while (whole_symbols < total_symbols) begin
      next_stop = (whole_symbols / PROGRESS_SYMBOLS + 1) * PROGRESS_SYMBOLS;
      stops = '{COUNTER_MAX - 1, COUNTER_MAX, COUNTER_MAX + 1,
                 saturation_value - 1, saturation_value, saturation_value + 1};
      foreach (stops[i]) begin
        if (stops[i] > whole_symbols && stops[i] < next_stop) begin
          next_stop = stops[i];
        end
      end
      if (next_stop > total_symbols) begin
        next_stop = total_symbols;
      end
      ingest(STREAM_WHOLE, next_stop - whole_symbols);
      if (whole_symbols >= SYMBOLS) begin
        check_some_rbs();
      end
      check_registers();

      // Land a write of 0 on a symbol event of the saturated count
      if (whole_symbols == COUNTER_MAX + 1 && whole_symbols + WRITE_PERIOD <= total_symbols) begin
        $display("saturation: %0d whole symbols under back-to-back writes of 0, one start phase each", WRITE_PERIOD);
        for (int phase = 0; phase < WRITE_PERIOD; phase++) begin
          ingest_under_writes(phase);
          check_registers();
          saturated_races++;
        end
      end
    end

    // Gather every RB of the last slot
    beats_before = beats_checked;
    if (whole_symbols >= SYMBOLS) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        gather(s, 0, RBS, 8 + s % 8);
      end
      wait_gathers();
    end
    $display("saturation: last slot gathered, %0d beats checked against the reference model's results",
             beats_checked - beats_before);
    check_registers();

    cross_half_count();
    check_register("address 0x18", ADDR_UNUSED, 0, SLVERR);

    // Check that a core reset clears the held count and the width table stays
    $display("saturation: core reset after %0d whole symbols", whole_symbols);
    core_reset();
    counted_symbols = 0;
    expected_ing_errors = 0;
    expected_desc_errors = 0;
    check_registers();
    ingest(STREAM_WHOLE, 1);
    check_some_rbs();
    check_registers();

    // Every check the run is for must have been made
    if (whole_symbols != total_symbols + crossing_races + 1) begin
      fail($sformatf("%0d whole symbols sent, %0d asked for, %0d crossings and 1 after the core reset",
                     whole_symbols, total_symbols, crossing_races));
    end
    if (saturated_races != WRITE_PERIOD) begin
      fail($sformatf("%0d symbols ran under writes at the saturated count, %0d needed", saturated_races, WRITE_PERIOD));
    end
    if (checks_below == 0 || checks_at == 0 || checks_above < 2) begin
      fail($sformatf("ING_SYMBOLS judged %0d times below, %0d times at and %0d times above saturation (at least 1, 1 and 2 needed)",
                     checks_below, checks_at, checks_above));
    end
    if (beats_checked != beats_expected || beats_checked < SYMBOLS * RBS) begin
      fail($sformatf("%0d beats checked of %0d expected, a whole slot is %0d", beats_checked, beats_expected,
                     SYMBOLS * RBS));
    end
    if (ingest_stalls != 0) begin
      fail($sformatf("ing_tready was low for %0d cycles with a transfer offered", ingest_stalls));
    end
    $display("saturation: %0d edges, %0d ingest transfers, %0d whole symbols, %0d of them under writes, %0d register checks, %0d beats checked",
             edge_count, ingest_transfers, whole_symbols, saturated_races + crossing_races, register_checks,
             beats_checked);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL: %0d errors", error_count);
    $fflush();
    $fatal(1, "saturation bench failed");
  end

endmodule
