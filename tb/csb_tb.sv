// Pembina-CSB testbench

module csb_tb;

  localparam int SYMBOLS = 14;
  localparam int RBS = 273;
  localparam int SUBCARRIERS = 12;
  localparam int SYMBOL_BEATS = RBS * SUBCARRIERS;
  localparam int POOL = 1024;
  localparam int VERSIONS = 128;
  localparam int ORPHAN_VERSION = VERSIONS - 1;
  localparam int DESC_IDS = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int LATENCY_LIMIT = 8;
  localparam int REGISTER_REACH = 4;
  localparam int CLEAR_DELAY = 2;
  localparam int STATUS_MARGIN = 4;
  localparam int COMMIT_SETTLE = 64;
  localparam int ABANDON_SETTLE = 40;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_WIDTH = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_DESC_ERRORS = 8'h0C;
  localparam logic [7:0] ADDR_ING_ERRORS = 8'h10;
  localparam logic [7:0] ADDR_ING_SYMBOLS = 8'h14;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
  localparam logic [31:0] WIDTH_RESET = 32'h0000_00E4;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Inputs change DRIVE_DELAY after an edge and test steps act TEST_DELAY after it
  localparam real DRIVE_DELAY = 0.1;
  localparam real TEST_DELAY = 0.2;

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
  string test_name;
  int unsigned seed;
  int error_count;
  longint edge_count;
  longint watchdog_edges;

  // Pseudo-random numbers, the same in every simulator
  logic [63:0] prng_state;

  function automatic int unsigned random_word();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[31:0] ^ prng_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL edge %0d (%0t): %s", edge_count, $realtime, message);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish;
    end
  endfunction

  // Reference vectors
  logic [383:0] pool_input [POOL];
  logic [383:0] pool_expect [4 * POOL];
  logic [27:0]  descriptor_cases [32];

  // Stored symbol versions; content_pool is -1 until the RB has been sent whole
  shortint plan_pool [VERSIONS][RBS];
  byte     plan_mod [VERSIONS][RBS];
  shortint content_pool [VERSIONS][RBS];
  byte     content_code [VERSIONS][RBS];
  byte     content_alt [VERSIONS][RBS];
  int      version_symbol [VERSIONS];
  int      version_count;
  int      last_planned [SYMBOLS];
  longint  symbol_done_edge [SYMBOLS];

  // Abandoned versions and the count that their full words commit, -1 where a width is in doubt
  longint  version_fault_edge [VERSIONS];
  int      version_final [VERSIONS];

  // Versions in the order that ingest made them current; version 0 is empty
  typedef struct packed {
    logic [7:0]  symbol;
    logic [15:0] version;
    logic [63:0] edge_number;
  } history_t;
  history_t history [$];

  // Ingest stimulus
  typedef struct packed {
    logic [31:0] data;
    logic [15:0] user;
    logic [15:0] version;
    logic        pause;
  } ingest_beat_t;
  ingest_beat_t ingest_queue [$];
  bit     ingest_enable;
  int     ingest_gap_percent;
  int     ingest_gap_left;
  longint ingest_transfers;
  longint ingest_stall_cycles;

  // Bench view of ingest
  localparam int ING_IDLE = 0;
  localparam int ING_ACTIVE = 1;
  localparam int ING_DONE = 2;
  localparam int ING_SKIP = 3;
  int ing_state;
  int skip_symbol;
  int ing_symbol;
  int ing_version;
  int ing_count;
  int ing_code;
  int ing_alt;

  // Register shadows, with the edge of their last change
  logic [31:0] ctrl_shadow;
  logic [31:0] width_shadow;
  logic [31:0] width_previous;
  longint      width_change_edge;
  logic [31:0] ctrl_previous;
  longint      ctrl_change_edge;
  int expected_desc_errors;
  int expected_ing_errors;
  int expected_ing_symbols;
  int unsettled_ing_symbols;

  // Descriptor stimulus
  typedef struct packed {
    logic [25:0] data;
    logic        probe;
    logic        replay;
  } desc_item_t;
  desc_item_t desc_queue [$];
  bit     desc_enable;
  int     desc_next_id;
  longint desc_accept_edge [DESC_IDS];
  bit     desc_probe [DESC_IDS];
  bit     desc_replay [DESC_IDS];
  bit     desc_started [DESC_IDS];
  int     desc_cut_rb [DESC_IDS];
  longint desc_cut_edge [DESC_IDS];
  int     desc_order [DESC_IDS];
  longint last_accept_edge;
  longint accepted_descriptors;

  // Expected beats, in order
  typedef struct packed {
    logic [11:0] desc_id;
    logic [3:0]  symbol;
    logic [8:0]  rb;
    logic [3:0]  tag;
    logic        error;
    logic        last;
  } expect_t;
  expect_t expect_queue [$];

  // Gather output
  int     gth_ready_percent;
  longint beats_seen;
  longint max_probe_latency;
  longint probe_count;
  longint replay_first_accept;
  longint replay_last_beat;
  longint replay_previous_beat;
  longint replay_beats;
  longint replay_min_gap;
  longint replay_max_gap;
  int     overlap_old;
  int     overlap_new;
  int     overlap_symbol;
  bit     hold_valid;
  logic [383:0] hold_data;
  logic [17:0]  hold_user;
  logic         hold_last;

  // Register access
  bit          write_request;
  bit          read_request;
  bit          axil_immediate;
  int          response_wait_percent;
  bit          write_response_held;
  bit          read_response_held;
  logic [1:0]  held_bresp;
  logic [33:0] held_read;
  logic [7:0]  write_address;
  logic [31:0] write_data_value;
  logic [3:0]  write_strobe;
  logic [7:0]  read_address;
  bit          write_address_done;
  bit          write_data_done;
  bit          write_done;
  bit          read_address_done;
  bit          read_done;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_value;
  longint      write_transfer_edge;
  longint      read_transfer_edge;
  logic [31:0] pending_read_expect;
  logic [31:0] pending_read_mask;
  logic [7:0]  pending_read_address;
  longint      pending_read_edge;

  // Edge events seen by the monitor, used by the drivers after the edge
  bit ing_taken_now;
  bit desc_taken_now;
  bit reg_edge_now;
  bit aw_taken_now;
  bit w_taken_now;
  bit b_taken_now;
  bit ar_taken_now;
  bit r_taken_now;

  // Reset tracking
  logic [3:0] core_port_history;
  longint     core_release_edge;
  longint     core_reset_count;
  bit         cfg_ready_model;
  bit         cfg_ready_pending;
  longint     cfg_ready_edge;
  longint     ready_rise_edge;
  logic [3:0] reg_port_history;
  bit         reg_logic_reset;
  longint     reg_edges;
  longint     reg_release_edge;
  bit         phase_previous;
  logic [45:0] axil_previous;
  bit         gth_en_shadow;
  longint     gth_en_change_edge;
  bit         reset_acted;
  bit         reset_acted_before;
  bit         reg_reset_acted;
  bit         core_reset_window;
  longint     reg_release_sample_edge;
  bit         phase_before;
  bit         check_read_values;

  // STATUS as the bench predicts it, where a busy state of 2 is not predicted
  bit         ing_sync_model;
  longint     ing_sync_change_edge;
  int         gth_busy_model;
  longint     gth_busy_change_edge;
  bit         cfg_ready_seen;
  longint     cfg_ready_change_edge;
  int         overlap_desc;

  // Step the test to just after the next edge
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk_core);
      #(TEST_DELAY);
    end
  endtask

  // Test-time checks
  task automatic expect_equal(string what, longint got, longint expected);
    if (got != expected) begin
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, got, got, expected, expected));
    end
  endtask

  function automatic longint latest_history_edge(int symbol);
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (int'(history[i].symbol) == symbol) begin
        return longint'(history[i].edge_number);
      end
    end
    return -1;
  endfunction

  function automatic int saturate(int count);
    return count > 16'hFFFF ? 16'hFFFF : count;
  endfunction

  // Versions
  function automatic int new_version(int symbol, int mod_choice);
    int version;
    int previous;
    int pool_index;
    version = version_count;
    version_count++;
    if (version >= ORPHAN_VERSION) begin
      fail("out of symbol versions");
      return 0;
    end
    previous = last_planned[symbol];
    for (int r = 0; r < RBS; r++) begin
      pool_index = random_below(POOL);
      if (previous > 0 && int'(plan_pool[previous][r]) == pool_index) begin
        pool_index = (pool_index + 1 + random_below(POOL - 1)) % POOL;
      end
      plan_pool[version][r] = shortint'(pool_index);
      plan_mod[version][r] = byte'(mod_choice < 0 ? random_below(4) : mod_choice);
      content_pool[version][r] = -1;
      content_code[version][r] = 0;
      content_alt[version][r] = -1;
    end
    version_symbol[version] = symbol;
    last_planned[symbol] = version;
    return version;
  endfunction

  function automatic ingest_beat_t make_beat(int version, int index);
    ingest_beat_t beat;
    int rb;
    int subcarrier;
    rb = index / SUBCARRIERS;
    subcarrier = index % SUBCARRIERS;
    beat.data = pool_input[plan_pool[version][rb]][32 * subcarrier +: 32];
    beat.user = {index == 0, plan_mod[version][rb][1:0], rb[8:0], version_symbol[version][3:0]};
    beat.version = version[15:0];
    beat.pause = 1'b0;
    return beat;
  endfunction

  function automatic void queue_beats(int version, int first_index, int last_index);
    for (int index = first_index; index < last_index; index++) begin
      ingest_queue.push_back(make_beat(version, index));
    end
  endfunction

  function automatic void queue_symbol(int version);
    queue_beats(version, 0, SYMBOL_BEATS);
  endfunction

  // Bench view of the register fields in force at an edge
  function automatic void width_codes(int mod, longint edge_number, output int code, output int alt);
    code = int'((width_shadow >> (2 * mod)) & 3);
    alt = -1;
    if (edge_number > width_change_edge && edge_number <= width_change_edge + REGISTER_REACH) begin
      alt = int'((width_previous >> (2 * mod)) & 3);
      if (alt == code) begin
        alt = -1;
      end
    end
  endfunction

  function automatic bit ingest_enabled_at(longint edge_number);
    if (edge_number >= ctrl_change_edge - 1 && edge_number <= ctrl_change_edge + 4
        && ctrl_previous[0] != ctrl_shadow[0]) begin
      fail("test fault: a symbol starts too close to an ING_EN change");
    end
    return ctrl_shadow[0];
  endfunction

  // A new count for a symbol: a symbol finished this recently may never count in ING_SYMBOLS
  function automatic void supersede(int symbol);
    if (symbol_done_edge[symbol] >= 0 && edge_count - symbol_done_edge[symbol] < COMMIT_SETTLE) begin
      expected_ing_symbols--;
      unsettled_ing_symbols++;
      symbol_done_edge[symbol] = -1;
    end
  endfunction

  // Abandoned attempt: only the RBs that lie wholly in its full words are ever committed
  function automatic void abandon_version(int version);
    int bits;
    int full_bits;
    int final_count;
    bit known;
    bits = 0;
    known = 1'b1;
    for (int r = 0; r < RBS && content_pool[version][r] >= 0; r++) begin
      bits += 4 + 24 * (5 + int'(content_code[version][r]));
      if (content_alt[version][r] >= 0) begin
        known = 1'b0;
      end
    end
    full_bits = bits - bits % 256;
    bits = 0;
    final_count = 0;
    for (int r = 0; r < RBS && content_pool[version][r] >= 0; r++) begin
      bits += 4 + 24 * (5 + int'(content_code[version][r]));
      if (bits > full_bits) begin
        break;
      end
      final_count++;
    end
    version_fault_edge[version] = edge_count;
    version_final[version] = known ? final_count : -1;
  endfunction

  // RB 0 sent without its first-subcarrier bit clears the symbol's count and faults it
  function automatic void orphan_rb0(int symbol);
    int newest;
    newest = newest_in_history(symbol);
    if (newest >= 0 && int'(history[newest].version) == ORPHAN_VERSION) begin
      return;
    end
    supersede(symbol);
    history.push_back({8'(symbol), 16'(ORPHAN_VERSION), 64'(edge_count)});
  endfunction

  // Bench view of ingest, applied to every transfer
  function automatic void ingest_model(ingest_beat_t beat);
    bit first;
    bit early;
    int symbol;
    int rb;
    int mod;
    int expected_rb;
    int subcarrier;
    first = beat.user[15];
    symbol = int'(beat.user[3:0]);
    rb = int'(beat.user[12:4]);
    mod = int'(beat.user[14:13]);
    if (first) begin

      // A first subcarrier inside a symbol abandons it, and the transfer counts once
      early = ing_state == ING_ACTIVE;
      if (early) begin
        abandon_version(ing_version);
      end
      if (!ingest_enabled_at(edge_count)) begin
        if (early) begin
          expected_ing_errors = saturate(expected_ing_errors + 1);
        end
        ing_state = ING_SKIP;
        skip_symbol = symbol;
        return;
      end
      if (early || symbol > SYMBOLS - 1 || rb != 0) begin
        expected_ing_errors = saturate(expected_ing_errors + 1);
      end
      if (symbol > SYMBOLS - 1 || rb != 0) begin
        ing_state = ING_IDLE;
        return;
      end
      supersede(symbol);
      ing_state = ING_ACTIVE;
      ing_symbol = symbol;
      ing_version = int'(beat.version);
      ing_count = 0;
      history.push_back({8'(symbol), 16'(ing_version), 64'(edge_count)});
    end else if (ing_state != ING_ACTIVE || symbol != ing_symbol || rb != ing_count / SUBCARRIERS) begin

      // Discarded transfer: RB 0 without its marker, a transfer too many or a sideband fault
      if (rb == 0 && ctrl_shadow[0] && symbol < SYMBOLS && !(ing_state == ING_SKIP && symbol == skip_symbol)) begin
        orphan_rb0(symbol);
      end
      if (ing_state == ING_DONE || ing_state == ING_ACTIVE) begin
        expected_ing_errors = saturate(expected_ing_errors + 1);
        if (ing_state == ING_ACTIVE) begin
          abandon_version(ing_version);
        end
        ing_state = ING_IDLE;
      end
      return;
    end
    expected_rb = ing_count / SUBCARRIERS;
    subcarrier = ing_count % SUBCARRIERS;
    if (subcarrier == 0) begin
      width_codes(mod, edge_count, ing_code, ing_alt);
    end
    ing_count++;
    if (subcarrier == SUBCARRIERS - 1) begin
      content_pool[ing_version][expected_rb] = plan_pool[ing_version][expected_rb];
      content_code[ing_version][expected_rb] = byte'(ing_code);
      content_alt[ing_version][expected_rb] = byte'(ing_alt);
    end
    if (ing_count == SYMBOL_BEATS) begin
      ing_state = ING_DONE;
      expected_ing_symbols++;
      symbol_done_edge[ing_symbol] = edge_count;
    end
  endfunction

  // Core reset acting on the logic clears the bench view too
  function automatic void core_reset_model();
    if (!core_reset_window) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        history.push_back({8'(s), 16'd0, 64'(edge_count)});
        symbol_done_edge[s] = -1;
      end
    end
    expect_queue.delete();
    ing_state = ING_IDLE;
    expected_desc_errors = 0;
    expected_ing_errors = 0;
    expected_ing_symbols = 0;
    unsettled_ing_symbols = 0;
    hold_valid = 1'b0;
  endfunction

  // Descriptor accepted
  function automatic void accept_descriptor(desc_item_t item);
    int id;
    int symbol;
    int first;
    int count;
    int tag;
    expect_t beat;
    id = desc_next_id;
    desc_next_id = (desc_next_id + 1) % DESC_IDS;
    symbol = int'(item.data[3:0]);
    first = int'(item.data[12:4]);
    count = int'(item.data[21:13]);
    tag = int'(item.data[25:22]);
    desc_accept_edge[id] = edge_count;
    desc_probe[id] = item.probe;
    desc_replay[id] = item.replay;
    desc_started[id] = 1'b0;
    desc_order[id] = 0;
    desc_cut_rb[id] = -1;
    desc_cut_edge[id] = -1;
    last_accept_edge = edge_count;
    accepted_descriptors++;
    if (symbol == overlap_symbol && overlap_desc < 0) begin
      overlap_desc = id;
    end
    if (item.replay && replay_first_accept < 0) begin
      replay_first_accept = edge_count;
    end
    beat.desc_id = 12'(id);
    beat.symbol = item.data[3:0];
    beat.tag = 4'(tag);
    if (count == 0 || first + count > RBS || symbol > SYMBOLS - 1) begin
      expected_desc_errors = saturate(expected_desc_errors + 1);
      beat.rb = 9'(first);
      beat.error = 1'b1;
      beat.last = 1'b1;
      expect_queue.push_back(beat);
    end else begin
      for (int r = first; r < first + count; r++) begin
        beat.rb = 9'(r);
        beat.error = 1'b0;
        beat.last = (r == first + count - 1);
        expect_queue.push_back(beat);
      end
    end
  endfunction

  // Compare one beat with the versions that it may legally return
  function automatic void check_beat_data(expect_t beat);
    int symbol;
    int rb;
    int id;
    longint accept;
    longint next_edge;
    int version;
    int index;
    int newest;
    int newest_version;
    logic [383:0] wanted;
    bit found;
    symbol = int'(beat.symbol);
    rb = int'(beat.rb);
    id = int'(beat.desc_id);
    accept = desc_accept_edge[id];
    found = 1'b0;
    newest = -1;
    for (int i = 0; i < history.size() && !found; i++) begin
      if (int'(history[i].symbol) != symbol || i < desc_order[id]) begin
        continue;
      end
      next_edge = -1;
      for (int j = i + 1; j < history.size(); j++) begin
        if (int'(history[j].symbol) == symbol) begin
          next_edge = longint'(history[j].edge_number);
          break;
        end
      end
      if (next_edge >= 0 && next_edge + CLEAR_DELAY <= accept) begin
        continue;
      end
      version = int'(history[i].version);
      newest = i;
      if (content_pool[version][rb] < 0) begin
        continue;
      end
      index = 4 * int'(content_pool[version][rb]);
      if (gth_tdata == pool_expect[index + int'(content_code[version][rb])]
          || (content_alt[version][rb] >= 0
              && gth_tdata == pool_expect[index + int'(content_alt[version][rb])])) begin
        found = 1'b1;
        if (id == overlap_desc) begin
          if (i == newest_in_history(symbol)) begin
            overlap_new++;
          end else begin
            overlap_old++;
          end
        end
        desc_order[id] = i;
      end
    end
    if (!found) begin
      for (int i = 0; i < history.size(); i++) begin
        version = int'(history[i].version);
        if (int'(history[i].symbol) == symbol && content_pool[version][rb] >= 0
            && gth_tdata == pool_expect[4 * int'(content_pool[version][rb]) + int'(content_code[version][rb])]) begin
          fail($sformatf("symbol %0d RB %0d returned the data of the version taken at edge %0d, no longer current when the descriptor was accepted at edge %0d",
                         symbol, rb, history[i].edge_number, accept));
          return;
        end
      end
      if (newest < 0) begin
        fail($sformatf("symbol %0d RB %0d returned with no committed data behind it", symbol, rb));
        return;
      end
      newest_version = int'(history[newest].version);
      if (content_pool[newest_version][rb] < 0) begin
        fail($sformatf("symbol %0d RB %0d returned before it was ingested (descriptor accepted at edge %0d)",
                       symbol, rb, accept));
        return;
      end
      wanted = pool_expect[4 * int'(content_pool[newest_version][rb]) + int'(content_code[newest_version][rb])];
      for (int k = 0; k < SUBCARRIERS; k++) begin
        if (gth_tdata[32 * k +: 32] != wanted[32 * k +: 32]) begin
          fail($sformatf("symbol %0d RB %0d subcarrier %0d is %h, expected %h (pool %0d width code %0d, descriptor accepted at edge %0d)",
                         symbol, rb, k, gth_tdata[32 * k +: 32], wanted[32 * k +: 32],
                         content_pool[newest_version][rb], content_code[newest_version][rb], accept));
          break;
        end
      end
    end
  endfunction

  function automatic int newest_in_history(int symbol);
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (int'(history[i].symbol) == symbol) begin
        return i;
      end
    end
    return -1;
  endfunction

  // An error beat may end a descriptor at an RB that the attempt it reads can no longer commit
  function automatic bit error_beat_allowed(expect_t beat);
    int symbol;
    int id;
    int version;
    longint next_edge;
    symbol = int'(beat.symbol);
    id = int'(beat.desc_id);
    for (int i = desc_order[id]; i < history.size(); i++) begin
      if (int'(history[i].symbol) != symbol) begin
        continue;
      end
      next_edge = -1;
      for (int j = i + 1; j < history.size(); j++) begin
        if (int'(history[j].symbol) == symbol) begin
          next_edge = longint'(history[j].edge_number);
          break;
        end
      end
      if (next_edge >= 0 && next_edge + CLEAR_DELAY <= desc_accept_edge[id]) begin
        continue;
      end
      version = int'(history[i].version);
      if (version_fault_edge[version] >= 0 && (version_final[version] < 0 || int'(beat.rb) >= version_final[version])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Beat transferred
  function automatic void check_beat();
    expect_t beat;
    logic [17:0] user;
    int id;
    longint latency;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected beat, tuser %h", gth_tuser));
      return;
    end
    beat = expect_queue.pop_front();
    id = int'(beat.desc_id);
    beats_seen++;

    // An error beat in place of data ends the descriptor
    if (gth_tuser[17] && !beat.error) begin
      if (!error_beat_allowed(beat)) begin
        fail($sformatf("error beat for symbol %0d RB %0d, which its attempt can still commit", beat.symbol, beat.rb));
      end
      expected_desc_errors = saturate(expected_desc_errors + 1);
      desc_cut_rb[id] = int'(beat.rb);
      desc_cut_edge[id] = edge_count;
      $display("bench: descriptor %0d ended by an error beat at symbol %0d RB %0d, edge %0d", id, beat.symbol, beat.rb, edge_count);
      beat.error = 1'b1;
      beat.last = 1'b1;
      while (expect_queue.size() > 0 && int'(expect_queue[0].desc_id) == id) begin
        void'(expect_queue.pop_front());
      end
    end
    if ($isunknown({gth_tdata, gth_tuser, gth_tlast})) begin
      fail("unknown value in a beat");
    end
    user = {beat.error, beat.symbol, beat.rb, beat.tag};
    if (gth_tuser != user) begin
      fail($sformatf("beat tuser is %h (error %0d symbol %0d RB %0d tag %0d), expected %h (error %0d symbol %0d RB %0d tag %0d)",
                     gth_tuser, gth_tuser[17], gth_tuser[16:13], gth_tuser[12:4], gth_tuser[3:0],
                     user, beat.error, beat.symbol, beat.rb, beat.tag));
    end
    if (gth_tlast != beat.last) begin
      fail($sformatf("tlast is %0d on symbol %0d RB %0d, expected %0d", gth_tlast, beat.symbol, beat.rb, beat.last));
    end
    if (beat.error) begin
      if (gth_tdata != '0) begin
        fail("error beat carries data");
      end
    end else begin
      check_beat_data(beat);
    end
    if (!desc_started[id]) begin
      desc_started[id] = 1'b1;
      latency = edge_count - desc_accept_edge[id];
      if (desc_probe[id]) begin
        probe_count++;
        if (latency > max_probe_latency) begin
          max_probe_latency = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("uncontended descriptor latency %0d edges, limit %0d (symbol %0d RB %0d)",
                         latency, LATENCY_LIMIT, beat.symbol, beat.rb));
        end
      end
    end
    if (desc_replay[id]) begin
      if (replay_previous_beat >= 0) begin
        if (edge_count - replay_previous_beat < replay_min_gap) begin
          replay_min_gap = edge_count - replay_previous_beat;
        end
        if (edge_count - replay_previous_beat > replay_max_gap) begin
          replay_max_gap = edge_count - replay_previous_beat;
        end
      end
      replay_previous_beat = edge_count;
      replay_last_beat = edge_count;
      replay_beats++;
    end
  endfunction

  // Register access transferred
  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8 * b +: 8] = strobe[b] ? new_value[8 * b +: 8] : old_value[8 * b +: 8];
    end
    return merged;
  endfunction

  function automatic void register_write_model(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address & 8'hFC)
      ADDR_CTRL: begin
        ctrl_previous = ctrl_shadow;
        ctrl_shadow = strobe_merge(ctrl_shadow, data, strobe) & 32'h3;
        ctrl_change_edge = edge_count;
        if (ctrl_previous[1] != ctrl_shadow[1]) begin
          gth_en_shadow = ctrl_shadow[1];
          gth_en_change_edge = edge_count;
        end
      end
      ADDR_WIDTH: begin
        width_previous = width_shadow;
        width_shadow = strobe_merge(width_shadow, data, strobe) & 32'hFF;
        width_change_edge = edge_count;
          end
      default: begin
      end
    endcase
  endfunction

  // Monitor: every check on the ports, at each rising edge
  always @(posedge clk_core) begin
    logic [37:0] axil_outputs;
    bit core_logic_reset;
    bit core_held;
    bit core_running;
    bit reg_held;
    int busy_now;
    edge_count++;
    if (watchdog_edges > 0 && edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: run still going after %0d edges", watchdog_edges));
      $display("BENCH FAIL: watchdog");
      $finish;
    end

    // Core logic is in reset in the cycle just ended when the port was low two edges ago, and
    // outputs are judged from the cycle after that, once the reset has reached the registers.
    core_port_history = {core_port_history[2:0], rst_core_n};
    core_logic_reset = !core_port_history[2];
    core_held = !core_port_history[3];
    core_running = core_port_history == 4'b1111;
    if (core_held && !reset_acted) begin
      $display("bench: core reset acted, ports judged from edge %0d", edge_count);
      reset_acted = 1'b1;
    end
    if (core_port_history[1:0] == 2'b01) begin
      core_release_edge = edge_count;
    end

    // Judge no port before the core reset has acted, and no register access port before the register reset has
    reg_edge_now = reset_acted && axil_phase;
    ing_taken_now = reset_acted && ing_tvalid && ing_tready;
    desc_taken_now = reset_acted && desc_valid && desc_ready;

    // Ports held off while the core logic is in reset
    if (core_held && reset_acted) begin
      if (ing_tready) begin
        fail("ing_tready high while the core is in reset");
      end
      if (desc_ready) begin
        fail("desc_ready high while the core is in reset");
      end
      if (gth_tvalid) begin
        fail("gth_tvalid high while the core is in reset");
      end
      if (axil_phase) begin
        fail("axil_phase high during a core reset");
      end
    end
    if (reset_acted && !cfg_ready_model && (ing_tready || desc_ready)) begin
      fail($sformatf("ing_tready %0d desc_ready %0d before the configuration-ready flag is set", ing_tready, desc_ready));
    end

    // Ingest is never stalled once the flag is set
    if (cfg_ready_model && core_running && edge_count > cfg_ready_edge + 2 && !ing_tready) begin
      if (ing_tvalid) begin
        ingest_stall_cycles++;
      end
      fail("ing_tready low with the core out of reset and the flag set");
    end
    if (reset_acted && ing_tready && ready_rise_edge < 0) begin
      ready_rise_edge = edge_count;
    end

    // Clock enable after a core reset: low, then high in the second cycle, then alternating
    if (core_release_edge >= 0 && core_port_history[2:0] == 3'b111) begin
      if (edge_count == core_release_edge + 2 && axil_phase) begin
        fail("axil_phase high in the first cycle after the core leaves reset");
      end
      if (edge_count == core_release_edge + 3 && !axil_phase) begin
        fail("axil_phase low in the second cycle after the core leaves reset");
      end
      if (edge_count > core_release_edge + 3 && axil_phase == phase_before) begin
        fail("axil_phase does not alternate");
      end
    end
    phase_before = axil_phase;

    // Descriptors stop while GTH_EN is low
    if (!gth_en_shadow && edge_count > gth_en_change_edge + 4 && desc_ready) begin
      fail("desc_ready high while CTRL.GTH_EN is low");
    end

    // Ingest transfer
    if (ing_taken_now) begin
      if (ingest_queue.size() == 0) begin
        fail("ingest transfer with nothing presented");
      end else begin
        ingest_transfers++;
        ingest_model(ingest_queue[0]);
      end
    end

    // Descriptor accepted
    if (desc_taken_now) begin
      if (desc_queue.size() == 0) begin
        fail("descriptor accepted with nothing presented");
      end else begin
        accept_descriptor(desc_queue[0]);
      end
    end

    // Gather beat, held unchanged while not taken
    if (hold_valid && core_port_history[2:0] == 3'b111) begin
      if (!gth_tvalid || gth_tdata != hold_data || gth_tuser != hold_user || gth_tlast != hold_last) begin
        fail($sformatf("beat changed before it was taken (tvalid %0d, tuser %h, was %h)", gth_tvalid, gth_tuser, hold_user));
      end
    end
    hold_valid = reset_acted && gth_tvalid && !gth_tready;
    hold_data = gth_tdata;
    hold_user = gth_tuser;
    hold_last = gth_tlast;
    if (reset_acted && gth_tvalid && gth_tready) begin
      check_beat();
    end

    // Register access outputs change only at clk_reg edges
    // The edge at which the core reset acts may still be a clk_reg edge, so the check starts one edge later.
    axil_outputs = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp, axil_rdata};
    if (reset_acted_before && !phase_previous && axil_outputs != axil_previous[37:0]) begin
      fail($sformatf("register access outputs changed at an edge that is not a clk_reg edge (%h to %h)",
                     axil_previous[37:0], axil_outputs));
    end
    if (reg_reset_acted && axil_awready != axil_wready) begin
      fail("axil_awready and axil_wready differ");
    end
    if (reg_logic_reset && (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid)) begin
      fail("register access ready or valid high while the register logic is in reset");
    end
    axil_previous = 46'(axil_outputs);
    phase_previous = axil_phase;

    // Check that no address is taken while a response is pending
    if (reg_reset_acted && !reg_logic_reset && (axil_awready && axil_bvalid || axil_arready && axil_rvalid)) begin
      fail($sformatf("address ready with a response pending (awready %0d bvalid %0d arready %0d rvalid %0d)",
                     axil_awready, axil_bvalid, axil_arready, axil_rvalid));
    end

    // Responses held unchanged until taken
    if (reg_edge_now && reg_reset_acted && !reg_logic_reset) begin
      if (write_response_held && (!axil_bvalid || axil_bresp != held_bresp)) begin
        fail("write response changed before it was taken");
      end
      if (read_response_held && (!axil_rvalid || {axil_rresp, axil_rdata} != held_read)) begin
        fail("read response changed before it was taken");
      end
      write_response_held = axil_bvalid && !axil_bready;
      read_response_held = axil_rvalid && !axil_rready;
      held_bresp = axil_bresp;
      held_read = {axil_rresp, axil_rdata};
    end

    // Register access handshakes at clk_reg edges
    aw_taken_now = reg_edge_now && reg_reset_acted && axil_awvalid && axil_awready;
    w_taken_now = reg_edge_now && reg_reset_acted && axil_wvalid && axil_wready;
    b_taken_now = reg_edge_now && reg_reset_acted && axil_bvalid && axil_bready;
    ar_taken_now = reg_edge_now && reg_reset_acted && axil_arvalid && axil_arready;
    r_taken_now = reg_edge_now && reg_reset_acted && axil_rvalid && axil_rready;
    if (aw_taken_now != w_taken_now) begin
      fail("write address and data not taken at the same edge");
    end
    // A read taken with a write at one edge returns the value from before the write
    if (ar_taken_now) begin
      read_transfer_edge = edge_count;
      pending_read_expect = register_value(axil_araddr);
      pending_read_address = axil_araddr;
      pending_read_edge = edge_count;
    end
    if (aw_taken_now) begin
      write_transfer_edge = edge_count;
      register_write_model(axil_awaddr, axil_wdata, axil_wstrb);
    end
    if (b_taken_now) begin
      write_response = axil_bresp;
    end
    if (r_taken_now) begin
      read_response = axil_rresp;
      read_value = axil_rdata;
      pending_read_mask = 32'hFFFF_FFFF;
      if ((pending_read_address & 8'hFC) == ADDR_STATUS) begin
        pending_read_mask = status_mask(pending_read_edge);
      end
    end

    // Register reset, judged at clk_reg edges like the core reset
    if (reg_edge_now) begin
      reg_edges++;
      reg_port_history = {reg_port_history[2:0], rst_reg_n};
      if (reg_port_history[1:0] == 2'b01) begin
        reg_release_sample_edge = edge_count;
      end
      reg_held = !reg_port_history[2];

      // No transfer at an edge at which the register logic enters or stays in reset
      if (reg_held && reg_reset_acted && (axil_awready || axil_wready || axil_arready)) begin
        fail($sformatf("register port ready at a clk_reg edge at which its logic is in reset (awready %0d wready %0d arready %0d)",
                       axil_awready, axil_wready, axil_arready));
      end
      if (reg_held && !reg_logic_reset) begin
        width_previous = width_shadow;
        width_change_edge = edge_count;
        width_shadow = WIDTH_RESET;
        ctrl_previous = ctrl_shadow;
        ctrl_change_edge = edge_count;
        if (!ctrl_shadow[1]) begin
          gth_en_change_edge = edge_count;
        end
        ctrl_shadow = CTRL_RESET;
        gth_en_shadow = 1'b1;
      end
      reg_logic_reset = reg_held;
      if (reg_held && !reg_reset_acted) begin
        $display("bench: register reset acted at edge %0d", edge_count);
        reg_reset_acted = 1'b1;
      end
    end

    // Core logic in reset in the cycle just ended: the bench view is cleared
    if (core_logic_reset) begin
      core_reset_model();
      core_reset_window = 1'b1;
      cfg_ready_model = 1'b0;
      cfg_ready_pending = 1'b0;
    end else begin
      core_reset_window = 1'b0;

      // Set the flag one edge after a clk_reg edge that samples rst_reg_n high
      if (cfg_ready_pending && !cfg_ready_model) begin
        cfg_ready_model = 1'b1;
        cfg_ready_edge = edge_count;
      end
      cfg_ready_pending = reg_edge_now && rst_reg_n;
    end

    // Track the STATUS bits and the edge of their last change
    if (cfg_ready_model != cfg_ready_seen) begin
      cfg_ready_seen = cfg_ready_model;
      cfg_ready_change_edge = edge_count;
    end
    if ((ing_state == ING_ACTIVE) != ing_sync_model) begin
      ing_sync_model = ing_state == ING_ACTIVE;
      ing_sync_change_edge = edge_count;
    end
    busy_now = gth_busy_state();
    if (busy_now != gth_busy_model) begin
      gth_busy_model = busy_now;
      gth_busy_change_edge = edge_count;
    end
    reset_acted_before = reset_acted;
  end

  // GTH_BUSY is 0 with nothing accepted or offered, and 1 while the next beat waits for its commit
  function automatic int gth_busy_state();
    expect_t head;
    int newest;
    int version;
    if (expect_queue.size() == 0) begin
      return desc_valid ? 2 : 0;
    end
    head = expect_queue[0];
    if (head.error) begin
      return 2;
    end
    newest = newest_in_history(int'(head.symbol));
    if (newest < 0 || desc_accept_edge[head.desc_id] < longint'(history[newest].edge_number) + CLEAR_DELAY) begin
      return 2;
    end
    version = int'(history[newest].version);
    return content_pool[version][head.rb] < 0 ? 1 : 2;
  endfunction

  // STATUS bits that have held long enough around a read to be judged
  function automatic logic [31:0] status_mask(longint taken_edge);
    logic [31:0] mask;
    mask = 32'hFFFF_FFF8;
    mask[0] = cfg_ready_change_edge < taken_edge - STATUS_MARGIN;
    mask[1] = ing_sync_change_edge < taken_edge - STATUS_MARGIN;
    mask[2] = gth_busy_model != 2 && gth_busy_change_edge < taken_edge - STATUS_MARGIN;
    return mask;
  endfunction

  // Register values as the bench expects them at a read
  function automatic logic [31:0] register_value(logic [7:0] address);
    case (address & 8'hFC)
      ADDR_CTRL: return ctrl_shadow;
      ADDR_WIDTH: return width_shadow;
      ADDR_STATUS: return {29'h0, gth_busy_model == 1, ing_sync_model, cfg_ready_model};
      ADDR_DESC_ERRORS: return 32'(expected_desc_errors);
      ADDR_ING_ERRORS: return 32'(expected_ing_errors);
      ADDR_ING_SYMBOLS: return 32'(expected_ing_symbols);
      default: return 32'h0;
    endcase
  endfunction

  // Drivers, a little after each edge
  always @(posedge clk_core) begin
    #(DRIVE_DELAY);

    // Ingest
    if (ing_taken_now) begin
      if (ingest_queue[0].pause) begin
        ingest_enable = 1'b0;
      end
      void'(ingest_queue.pop_front());
      if (ingest_gap_percent > 0 && random_below(100) < ingest_gap_percent) begin
        ingest_gap_left = 1 + random_below(3);
      end
    end
    if (ing_tvalid && !ing_taken_now) begin
      ing_tvalid = 1'b1;
    end else if (ingest_gap_left > 0) begin
      ingest_gap_left--;
      ing_tvalid = 1'b0;
    end else if (ingest_enable && ingest_queue.size() > 0) begin
      ing_tvalid = 1'b1;
      ing_tdata = ingest_queue[0].data;
      ing_tuser = ingest_queue[0].user;
    end else begin
      ing_tvalid = 1'b0;
    end

    // Descriptors
    if (desc_taken_now) begin
      void'(desc_queue.pop_front());
    end
    if ((desc_valid && !desc_taken_now) || (desc_enable && desc_queue.size() > 0)) begin
      desc_valid = 1'b1;
      desc_data = desc_queue[0].data;
    end else begin
      desc_valid = 1'b0;
    end

    // Gather backpressure
    gth_tready = gth_ready_percent >= 100 || random_below(100) < gth_ready_percent;

    // Register access master, which moves only at clk_reg edges
    if (reg_edge_now) begin
      axil_bready = response_wait_percent == 0 || random_below(100) >= response_wait_percent;
      axil_rready = response_wait_percent == 0 || random_below(100) >= response_wait_percent;
    end
    if (aw_taken_now) begin
      write_address_done = 1'b1;
      write_data_done = 1'b1;
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
    end
    if (b_taken_now) begin
      write_done = 1'b1;
      write_request = 1'b0;
    end
    if (ar_taken_now) begin
      read_address_done = 1'b1;
      axil_arvalid = 1'b0;
    end
    if (r_taken_now) begin
      read_done = 1'b1;
      read_request = 1'b0;
      if (((read_value ^ pending_read_expect) & pending_read_mask) != 0 && check_read_values) begin
        fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                       read_address, read_value, pending_read_expect, pending_read_mask));
      end
    end
    if ((reg_edge_now || axil_immediate) && write_request && !write_address_done && !axil_awvalid) begin
      axil_awvalid = 1'b1;
      axil_wvalid = 1'b1;
      axil_awaddr = write_address;
      axil_wdata = write_data_value;
      axil_wstrb = write_strobe;
    end
    if ((reg_edge_now || axil_immediate) && read_request && !read_address_done && !axil_arvalid) begin
      axil_arvalid = 1'b1;
      axil_araddr = read_address;
    end
  end
  // Register access tasks
  task automatic axil_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                            logic [1:0] response = OKAY);
    longint start;
    write_address = address;
    write_data_value = data;
    write_strobe = strobe;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    write_done = 1'b0;
    write_request = 1'b1;
    start = edge_count;
    while (!write_done) begin
      step();
      if (edge_count - start > 400) begin
        fail($sformatf("write of register 0x%02h not answered", address));
        write_request = 1'b0;
        return;
      end
    end
    if (write_response != response) begin
      fail($sformatf("write of register 0x%02h answered %0d, expected %0d", address, write_response, response));
    end
  endtask

  task automatic axil_read_start(logic [7:0] address);
    read_address = address;
    read_address_done = 1'b0;
    read_done = 1'b0;
    read_request = 1'b1;
  endtask

  task automatic axil_read_wait(output logic [31:0] data, input logic [1:0] response = OKAY);
    longint start;
    start = edge_count;
    while (!read_done) begin
      step();
      if (edge_count - start > 400) begin
        fail($sformatf("read of register 0x%02h not answered", read_address));
        read_request = 1'b0;
        data = 'x;
        return;
      end
    end
    data = read_value;
    if (read_response != response) begin
      fail($sformatf("read of register 0x%02h answered %0d, expected %0d", read_address, read_response, response));
    end
  endtask

  task automatic axil_read(logic [7:0] address, output logic [31:0] data, input logic [1:0] response = OKAY);
    axil_read_start(address);
    axil_read_wait(data, response);
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    check_read_values = 1'b0;
    axil_read(address, data);
    check_read_values = 1'b1;
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
    end else begin
      $display("bench: register 0x%02h reads 0x%08h", address, data);
    end
  endtask

  // Read STATUS and judge the bits that the test expects to be settled
  task automatic expect_status(bit sync, bit busy);
    logic [31:0] data;
    if (ing_sync_model != sync || gth_busy_model != int'(busy) || !cfg_ready_model) begin
      fail($sformatf("test fault: STATUS model is ready %0d sync %0d busy %0d, the test expects 1 %0d %0d",
                     cfg_ready_model, ing_sync_model, gth_busy_model, sync, busy));
    end
    axil_read(ADDR_STATUS, data);
    if (pending_read_mask[2:0] != 3'b111) begin
      fail($sformatf("STATUS bits changed around the read, judged under mask 0x%08h", pending_read_mask));
    end
    $display("bench: STATUS reads 0x%08h, expected 0x%08h", data, pending_read_expect);
  endtask

  // Resets
  task automatic core_reset(int cycles);
    $display("bench: core reset for %0d cycles at edge %0d", cycles, edge_count);
    core_reset_count++;
    rst_core_n = 1'b0;
    step(cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_reg_edge();
    do begin
      step();
    end while (!reg_edge_now);
  endtask

  task automatic power_up();
    int pulses;
    $display("bench: power-up");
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
    wait_ready(50);
  endtask

  task automatic wait_ready(int limit);
    longint start;
    start = edge_count;
    while (!ing_tready || !desc_ready) begin
      step();
      if (edge_count - start > limit) begin
        fail("ing_tready and desc_ready do not rise after reset");
        return;
      end
    end
  endtask

  // Waits
  task automatic wait_ingest_idle(longint limit = 200000);
    longint start;
    start = edge_count;
    while (ingest_queue.size() > 0 || ing_tvalid) begin
      step();
      if (edge_count - start > limit) begin
        fail("ingest does not drain");
        return;
      end
    end
  endtask

  task automatic wait_gather_idle(longint limit = 20000);
    longint start;
    start = edge_count;
    while (desc_queue.size() > 0 || desc_valid || expect_queue.size() > 0) begin
      step();
      if (edge_count - start > limit) begin
        fail($sformatf("gathers do not finish, %0d beats outstanding, next symbol %0d RB %0d",
                       expect_queue.size(), expect_queue.size() > 0 ? expect_queue[0].symbol : 0,
                       expect_queue.size() > 0 ? expect_queue[0].rb : 0));
        return;
      end
    end
  endtask

  task automatic wait_ingest_count(int version, int transfers);
    longint start;
    start = edge_count;
    while (!(ing_state != ING_IDLE && ing_version == version && ing_count >= transfers)) begin
      step();
      if (edge_count - start > 100000) begin
        fail("ingest does not reach the awaited point");
        return;
      end
    end
  endtask

  task automatic wait_transfers(longint count);
    longint target;
    target = ingest_transfers + count;
    while (ingest_transfers < target) begin
      step();
    end
  endtask

  // Descriptors
  function automatic logic [25:0] descriptor(int symbol, int first, int count, int tag);
    return {4'(tag), 9'(count), 9'(first), 4'(symbol)};
  endfunction

  function automatic void gather(int symbol, int first, int count, bit probe = 1'b0, bit replay = 1'b0);
    desc_item_t item;
    item.data = descriptor(symbol, first, count, random_below(16));
    item.probe = probe;
    item.replay = replay;
    desc_queue.push_back(item);
  endfunction

  function automatic void gather_error();
    case (random_below(3))
      0: gather(random_below(16), random_below(512), 0);
      1: gather(14 + random_below(2), random_below(RBS), 1 + random_below(RBS));
      default: gather(random_below(SYMBOLS), 200 + random_below(73), 74 + random_below(100));
    endcase
  endfunction

  function automatic void gather_symbol(int symbol);
    gather(symbol, 0, RBS);
  endfunction

  // Ingest and gather with width and tag checks for the whole symbol
  task automatic preload(int symbols[$], int mod_choice = -1);
    int version;
    foreach (symbols[i]) begin
      version = new_version(symbols[i], mod_choice);
      queue_symbol(version);
    end
    $display("bench: ingesting %0d symbols", symbols.size());
    wait_ingest_idle();
  endtask

  task automatic finish_status();
    wait_gather_idle();
    step(20);
    expect_status(ing_sync_model, 1'b0);
    check_register(ADDR_DESC_ERRORS, 32'(expected_desc_errors));
    check_register(ADDR_ING_ERRORS, 32'(expected_ing_errors));
    check_ing_symbols();
  endtask

  task automatic check_ing_symbols();
    logic [31:0] data;
    check_read_values = 1'b0;
    axil_read(ADDR_ING_SYMBOLS, data);
    check_read_values = 1'b1;
    if (data < expected_ing_symbols || data > expected_ing_symbols + unsettled_ing_symbols) begin
      fail($sformatf("ING_SYMBOLS reads %0d, expected %0d to %0d", data, expected_ing_symbols,
                     expected_ing_symbols + unsettled_ing_symbols));
    end else begin
      $display("bench: ING_SYMBOLS reads %0d, expected %0d to %0d", data, expected_ing_symbols,
               expected_ing_symbols + unsettled_ing_symbols);
    end
  endtask

  // First row word of an RB as ingest stored it, and whether the record runs into the next word
  function automatic void record_place(int version, int rb, output int word, output bit spills);
    int offset;
    int length;
    offset = 0;
    for (int r = 0; r < rb; r++) begin
      offset += 4 + 24 * (5 + int'(content_code[version][r]));
    end
    length = 4 + 24 * (5 + int'(content_code[version][rb]));
    word = offset / 256;
    spills = offset % 256 + length > 256;
  endfunction

  // Words of a whole stored symbol that lie in one bank of one group
  function automatic int words_in_bank(int version, int group, int bank);
    int bits;
    int count;
    bits = 0;
    for (int r = 0; r < RBS; r++) begin
      bits += 4 + 24 * (5 + int'(content_code[version][r]));
    end
    count = 0;
    for (int w = 0; w < (bits + 255) / 256; w++) begin
      if (w % 2 == group && (w / 2) % 6 == bank) begin
        count++;
      end
    end
    return count;
  endfunction

  // Workload: a full slot in while older symbols are gathered, then a full replay
  task automatic test_workload();
    int old_symbols[$];
    int version;
    int target;
    int current;
    bit ingest_running;
    longint idle_since;
    old_symbols = '{11, 12, 13};
    power_up();
    $display("bench: workload, previous slot symbols 11 to 13");
    preload(old_symbols);
    for (int s = 0; s < SYMBOLS; s++) begin
      version = new_version(s, -1);
      queue_symbol(version);
    end
    $display("bench: workload, slot of 14 symbols at one subcarrier per cycle with gathers");
    ingest_running = 1'b1;
    idle_since = edge_count;
    while (ingest_queue.size() > 0) begin
      step();
      current = ing_symbol;
      if (desc_queue.size() == 0 && !desc_valid && expect_queue.size() == 0) begin
        if (edge_count - idle_since > 16) begin
          target = random_below(SYMBOLS);
          if (gatherable(target, current, 200)) begin
            gather(target, random_below(RBS - 4), 1 + random_below(4), 1'b1);
            idle_since = edge_count;
          end
        end
      end else begin
        idle_since = edge_count;
      end
      if (desc_queue.size() == 0 && expect_queue.size() < 40 && random_below(100) < 3) begin
        target = random_below(SYMBOLS);
        if (gatherable(target, current, 20)) begin
          int first;
          int count;
          first = random_below(RBS);
          count = 1 + random_below(RBS - first < 48 ? RBS - first : 48);
          gather(target, first, count);
        end
      end
      if (current == SYMBOLS - 1 && ing_state == ING_ACTIVE && ing_count > SYMBOL_BEATS - 600) begin
        idle_since = edge_count;
      end
    end
    wait_ingest_idle();
    wait_gather_idle();
    step(20);
    $display("bench: workload, replay of the slot on back-to-back descriptors");
    for (int s = 0; s < SYMBOLS; s++) begin
      gather(s, 0, RBS, s == 0, 1'b1);
    end
    wait_gather_idle();
    if (replay_beats != SYMBOLS * RBS) begin
      fail($sformatf("replay gave %0d beats", replay_beats));
    end
    if (replay_min_gap != replay_max_gap) begin
      fail($sformatf("replay beats are %0d to %0d edges apart, not evenly spaced", replay_min_gap, replay_max_gap));
    end
    if (replay_min_gap < 1 || 12 % replay_min_gap != 0) begin
      fail($sformatf("replay beat interval of %0d edges gives no whole lane count", replay_min_gap));
    end
    if (probe_count == 0) begin
      fail("no uncontended descriptor was measured");
    end
    $display("bench: %0d uncontended descriptors measured", probe_count);
    $display("FIGURE replay_cycles %0d", replay_last_beat - replay_first_accept);
    $display("FIGURE unpack_lanes %0d", 12 / (replay_min_gap > 0 ? replay_min_gap : 1));
    $display("FIGURE ingest_stall_cycles %0d", ingest_stall_cycles);
    $display("FIGURE gather_latency_cycles %0d", max_probe_latency);
    finish_status();
  endtask

  // A symbol can be gathered without waiting while the workload ingests `current`
  function automatic bit gatherable(int symbol, int current, int settle);
    if (symbol_done_edge[symbol] < 0 || edge_count - symbol_done_edge[symbol] < settle) begin
      return 1'b0;
    end
    if (symbol == current || symbol == current + 1) begin
      return 1'b0;
    end
    return latest_history_edge(symbol) <= symbol_done_edge[symbol];
  endfunction

  // Random descriptors under random backpressure
  task automatic test_random();
    int symbols[$];
    int version;
    int first;
    int count;
    int choice;
    power_up();
    symbols = '{3, 7};
    $display("bench: random, preloading symbols 3 and 7");
    preload(symbols);

    // Ingest symbol 9 with gaps while it and the others are gathered
    ingest_gap_percent = 10;
    version = new_version(9, -1);
    queue_symbol(version);
    $display("bench: random, ingesting symbol 9 with gaps under random gathers");
    while (ingest_queue.size() > 0) begin
      step();
      if (edge_count % 500 == 0) begin
        gth_ready_percent = random_below(4) == 0 ? 0 : 20 + random_below(81);
      end
      if (desc_queue.size() < 2) begin
        choice = random_below(10);
        first = random_below(RBS);
        count = 1 + random_below(RBS - first < 40 ? RBS - first : 40);
        if (choice == 0) begin
          gather(9, ing_count / SUBCARRIERS > 8 ? ing_count / SUBCARRIERS - 8 : 0, 1 + random_below(12));
        end else if (choice == 1) begin
          gather_error();
        end else begin
          gather(random_below(2) ? 3 : 7, first, count);
        end
      end
    end
    wait_ingest_idle();

    // Gather every committed symbol under random backpressure
    $display("bench: random, gathers of committed symbols only");
    for (int phase = 0; phase < 10; phase++) begin
      gth_ready_percent = phase % 4 == 3 ? 0 : 10 + random_below(91);
      for (int i = 0; i < 400; i++) begin
        step();
        if (desc_queue.size() < 3) begin
          choice = random_below(12);
          first = random_below(RBS);
          count = 1 + random_below(RBS - first < 60 ? RBS - first : 60);
          if (choice == 0) begin
            gather_error();
          end else begin
            gather(choice % 3 == 0 ? 3 : choice % 3 == 1 ? 7 : 9, first, count);
          end
        end
      end
    end
    gth_ready_percent = 100;
    wait_gather_idle();
    finish_status();
  endtask

  // Error descriptors, sideband faults and the counters
  task automatic test_errors();
    int saturating_errors;
    int waiting;
    int symbols[$];
    int version;
    longint first_edge;
    logic [31:0] data;
    power_up();
    symbols = '{0, 1};
    preload(symbols);

    // Run the descriptor cases from the model
    $display("bench: errors, descriptor cases from the model");
    for (int i = 0; i < 32; i++) begin
      desc_item_t item;
      logic [25:0] value;
      bit error_expected;
      if (descriptor_cases[i] == 28'hFFF_FFFF) begin
        break;
      end
      value = descriptor_cases[i][25:0];
      error_expected = descriptor_cases[i][27];
      if (error_expected != (value[21:13] == 0 || int'(value[12:4]) + int'(value[21:13]) > RBS || value[3:0] > 13)) begin
        fail($sformatf("descriptor case %0d disagrees with the model", i));
      end
      item.data = value;
      item.probe = 1'b0;
      item.replay = 1'b0;
      desc_queue.push_back(item);
    end
    wait_gather_idle();
    step(16);

    // Send two error descriptors on consecutive cycles
    $display("bench: errors, two error descriptors on consecutive cycles");
    gather(0, 10, 0);
    gather(15, 0, 1);
    while (desc_queue.size() == 2) begin
      step();
    end
    first_edge = last_accept_edge;
    while (desc_queue.size() == 1) begin
      step();
    end
    if (last_accept_edge != first_edge + 1) begin
      fail($sformatf("error descriptors accepted at edges %0d and %0d, not consecutive", first_edge, last_accept_edge));
    end
    wait_gather_idle();
    step(8);
    check_register(ADDR_DESC_ERRORS, 32'(expected_desc_errors));

    // Start symbols with a bad symbol field and a bad RB field
    $display("bench: errors, ingest sideband faults");
    version = new_version(13, -1);
    queue_beats(version, 0, 24);
    ingest_queue[ingest_queue.size() - 24].user[3:0] = 4'd14;
    version = new_version(2, -1);
    queue_beats(version, 0, 30);
    ingest_queue[ingest_queue.size() - 30].user[12:4] = 9'd1;
    wait_ingest_idle();

    // Change the symbol field at RB 40 of symbol 0
    version = new_version(0, -1);
    queue_beats(version, 0, 40 * SUBCARRIERS + 3);
    queue_beats(version, 40 * SUBCARRIERS + 3, 40 * SUBCARRIERS + 30);
    ingest_queue[ingest_queue.size() - 27].user[3:0] = 4'd1;
    wait_ingest_idle();
    step(40);
    gather(0, 0, 30);
    wait_gather_idle();

    // Gather an RB that the abandoned symbol never committed, then an RB field fault
    waiting = desc_next_id;
    gather(0, 272, 1);
    version = new_version(1, -1);
    queue_beats(version, 0, 10 * SUBCARRIERS + 5);
    queue_beats(version, 10 * SUBCARRIERS + 5, 11 * SUBCARRIERS);
    ingest_queue[ingest_queue.size() - 7].user[12:4] = 9'd11;
    wait_ingest_idle();
    step(1000);
    if (desc_cut_rb[waiting] != 272) begin
      fail("gather of an RB that the abandoned symbol never committed did not end in an error beat");
    end
    expect_status(1'b0, 1'b0);

    // Abandon symbol 4 inside RB 60 with a first subcarrier of symbol 1, which is counted
    $display("bench: errors, a first subcarrier in mid-symbol");
    version = new_version(4, -1);
    queue_beats(version, 0, 60 * SUBCARRIERS + 3);
    ingest_queue[ingest_queue.size() - 1].pause = 1'b1;
    while (ingest_enable) begin
      step();
    end
    step(8);
    expect_status(1'b1, 1'b0);
    version = new_version(1, -1);
    queue_symbol(version);
    ingest_enable = 1'b1;
    wait_ingest_idle();
    gather(4, 0, 40);
    step(60);
    check_register(ADDR_ING_ERRORS, 32'(expected_ing_errors));

    // Faulty symbols with ING_EN low are discarded and never counted
    $display("bench: errors, faulty symbols discarded while ING_EN is low");
    axil_write(ADDR_CTRL, 32'h0000_0002);
    step(8);
    version = new_version(13, -1);
    queue_beats(version, 0, 30);
    ingest_queue[ingest_queue.size() - 30].user[3:0] = 4'd15;
    version = new_version(2, -1);
    queue_beats(version, 0, 30);
    ingest_queue[ingest_queue.size() - 30].user[12:4] = 9'd7;
    version = new_version(3, -1);
    queue_beats(version, 0, 30);
    ingest_queue[ingest_queue.size() - 5].user[3:0] = 4'd6;
    wait_ingest_idle();
    step(8);
    expect_status(1'b0, 1'b0);
    axil_write(ADDR_CTRL, 32'h0000_0003);
    step(8);
    check_register(ADDR_ING_ERRORS, 32'(expected_ing_errors));

    // Send a whole symbol and one transfer too many
    version = new_version(1, -1);
    queue_symbol(version);
    ingest_queue.push_back(make_beat(version, SYMBOL_BEATS - 1));
    wait_ingest_idle();

    // Ingest symbol 0 again, which clears its fault
    $display("bench: errors, symbol 0 taken again");
    version = new_version(0, -1);
    queue_symbol(version);
    wait_ingest_idle();
    wait_gather_idle();
    gather_symbol(0);
    gather_symbol(1);
    finish_status();

    // Drive both error counters into saturation with an error on every cycle
    $display("bench: errors, DESC_ERRORS and ING_ERRORS driven past 0xFFFF");
    for (int i = expected_ing_errors; i < 16'hFFFF + 4; i++) begin
      ingest_beat_t beat;
      beat.data = random_word();
      beat.user = {1'b1, 2'(i), 9'(i % 5), 4'(i % 5 == 0 ? 14 : 15)};
      beat.version = '0;
      beat.pause = 1'b0;
      ingest_queue.push_back(beat);
    end
    saturating_errors = 16'hFFFF + 4 - expected_desc_errors;
    while (saturating_errors > 0 || ingest_queue.size() > 0) begin
      while (saturating_errors > 0 && desc_queue.size() < 4) begin
        gather_error();
        saturating_errors--;
      end
      step();
    end
    wait_ingest_idle();
    wait_gather_idle();
    step(8);
    check_register(ADDR_DESC_ERRORS, 32'hFFFF);
    check_register(ADDR_ING_ERRORS, 32'hFFFF);

    // Clear the counters with a core reset alone
    $display("bench: errors, core reset alone clears the counters");
    core_reset(8);
    wait_ready(20);
    step(4);
    check_register(ADDR_DESC_ERRORS, 32'h0);
    check_register(ADDR_ING_ERRORS, 32'h0);
    check_register(ADDR_ING_SYMBOLS, 32'h0);
    expect_status(1'b0, 1'b0);
  endtask

  // Width table and enables changed in mid-symbol, and the register map
  task automatic test_config();
    int symbols[$];
    int version;
    logic [31:0] data;
    power_up();
    symbols = '{0, 1};
    preload(symbols);

    // Pause symbol 0 inside RB 100 and change the widths
    $display("bench: config, width table changed inside an RB");
    version = new_version(0, -1);
    queue_symbol(version);
    ingest_queue[100 * SUBCARRIERS + 5].pause = 1'b1;
    ingest_enable = 1'b1;
    while (ingest_enable) begin
      step();
    end
    axil_write(ADDR_WIDTH, 32'h0000_001B);
    step(6);
    ingest_enable = 1'b1;

    // Change them again while ingest runs, then stop ingest for the next symbol
    wait_ingest_count(version, 180 * SUBCARRIERS);
    axil_write(ADDR_WIDTH, 32'h0000_00B1);
    wait_ingest_count(version, 230 * SUBCARRIERS);
    $display("bench: config, ING_EN cleared in mid-symbol");
    axil_write(ADDR_CTRL, 32'h0000_0002);
    wait_ingest_idle();

    // Symbol 1 is discarded and keeps its old data
    version = new_version(1, -1);
    queue_symbol(version);
    wait_transfers(1500);
    axil_write(ADDR_CTRL, 32'h0000_0003);
    wait_ingest_idle();
    version = new_version(2, -1);
    queue_symbol(version);
    wait_ingest_idle();
    gather_symbol(0);
    gather_symbol(1);
    gather_symbol(2);
    wait_gather_idle();

    // Clear GTH_EN with descriptors queued
    $display("bench: config, GTH_EN cleared with descriptors queued");
    gth_ready_percent = 30;
    for (int i = 0; i < 12; i++) begin
      gather(i % 3, 0, 40);
    end
    step(10);
    axil_write(ADDR_CTRL, 32'h0000_0001);
    step(200);
    if (desc_queue.size() == 0) begin
      fail("descriptor queue drained while GTH_EN was low");
    end
    axil_write(ADDR_CTRL, 32'h0000_0003);
    gth_ready_percent = 100;
    wait_gather_idle();

    // Register map, with the responses held off at random
    $display("bench: config, register map");
    response_wait_percent = 60;
    check_register(ADDR_CTRL, 32'h3);
    check_register(ADDR_WIDTH, 32'hB1);
    axil_write(ADDR_WIDTH, 32'hFFFF_FF55, 4'b0001);
    check_register(ADDR_WIDTH, 32'h55);
    axil_write(ADDR_WIDTH, 32'hFFFF_FFAA, 4'b1110);
    check_register(ADDR_WIDTH, 32'h55);
    axil_write(ADDR_CTRL, 32'hFFFF_FFFF);
    check_register(ADDR_CTRL, 32'h3);
    axil_write(ADDR_ING_SYMBOLS, 32'h1234);
    axil_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axil_write(8'h18, 32'h1, 4'hF, SLVERR);
    axil_write(8'hFC, 32'h1, 4'hF, SLVERR);
    check_read_values = 1'b0;
    axil_read(8'h18, data, SLVERR);
    expect_equal("read of 0x18", data, 0);
    axil_read(8'h07, data);
    expect_equal("read of 0x07", data, 32'h55);
    check_read_values = 1'b1;

    // Offer a second write and a second read while the first responses are held
    $display("bench: config, requests offered while responses are pending");
    response_wait_percent = 100;
    wait_reg_edge();
    write_address = ADDR_WIDTH;
    write_data_value = 32'h0000_001B;
    write_strobe = 4'hF;
    write_address_done = 1'b0;
    write_done = 1'b0;
    write_request = 1'b1;
    read_address = ADDR_CTRL;
    read_address_done = 1'b0;
    read_done = 1'b0;
    read_request = 1'b1;
    while (!write_address_done || !read_address_done) begin
      step();
    end
    write_data_value = 32'h0000_004E;
    write_address_done = 1'b0;
    read_address = ADDR_WIDTH;
    read_address_done = 1'b0;
    repeat (6) begin
      wait_reg_edge();
    end
    if (write_address_done || read_address_done) begin
      fail("a second request was taken while a response was pending");
    end
    response_wait_percent = 0;
    while (!write_address_done || !read_address_done) begin
      step();
    end
    write_done = 1'b0;
    read_done = 1'b0;
    while (!write_done || !read_done) begin
      step();
    end
    check_register(ADDR_WIDTH, 32'h4E);
    axil_write(ADDR_WIDTH, 32'h0000_0055);

    // Read and write one register at the same edge
    $display("bench: config, read and write of WIDTH at one edge");
    wait_reg_edge();
    write_address = ADDR_WIDTH;
    write_data_value = 32'hE4;
    write_strobe = 4'hF;
    write_address_done = 1'b0;
    write_done = 1'b0;
    read_address = ADDR_WIDTH;
    read_address_done = 1'b0;
    read_done = 1'b0;
    check_read_values = 1'b0;
    write_request = 1'b1;
    read_request = 1'b1;
    axil_read_wait(data);
    while (!write_done) begin
      step();
    end
    check_read_values = 1'b1;
    if (read_transfer_edge == write_transfer_edge) begin
      expect_equal("WIDTH read at the edge of its write", data, 32'h55);
    end else begin
      fail($sformatf("read and write taken at edges %0d and %0d", read_transfer_edge, write_transfer_edge));
    end
    check_register(ADDR_WIDTH, 32'hE4);
    finish_status();
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    int symbols[$];
    int version;
    int version_next;
    logic [31:0] data;
    power_up();
    symbols = '{7, 8};
    preload(symbols);
    axil_write(ADDR_WIDTH, 32'h0000_004E);

    // Reset inside symbol 5 with gathers in flight
    $display("bench: core_reset, reset inside symbol 5 with gathers in flight");
    version = new_version(5, -1);
    queue_symbol(version);
    version_next = new_version(6, -1);
    queue_symbol(version_next);
    gth_ready_percent = 50;
    gather(7, 0, 200);
    gather(8, 10, 100);
    wait_ingest_count(version, 150 * SUBCARRIERS + 4);
    rst_core_n = 1'b0;
    step(10);

    // Present a descriptor, a read and the ingest beat in the first cycle after it
    if (!ing_tvalid) begin
      fail("test fault: no ingest beat held through the reset");
    end
    gather(6, 0, 20);
    gather(7, 0, 5);
    rst_core_n = 1'b1;
    axil_immediate = 1'b1;
    check_read_values = 1'b0;
    axil_read(ADDR_WIDTH, data);
    axil_immediate = 1'b0;
    check_read_values = 1'b1;
    expect_equal("WIDTH after a core reset", data, 32'h4E);
    $display("bench: core_reset, port released at edge %0d, read taken at %0d, first descriptor at %0d",
             core_release_edge, read_transfer_edge, last_accept_edge);
    gth_ready_percent = 100;

    // Symbol 6 is taken, symbol 7 waits until it is ingested again
    wait_ingest_idle();
    step(2000);
    if (expect_queue.size() != 5) begin
      fail($sformatf("%0d beats of symbol 7 outstanding after the reset, expected 5 waiting", expect_queue.size()));
    end
    version = new_version(7, -1);
    queue_symbol(version);
    wait_ingest_idle();
    wait_gather_idle();
    gather_symbol(6);
    gather_symbol(7);
    finish_status();
  endtask

  // Register reset alone in mid-traffic
  task automatic test_reg_reset();
    int symbols[$];
    int version;
    logic [31:0] data;
    power_up();
    symbols = '{3};
    preload(symbols);
    axil_write(ADDR_WIDTH, 32'h0000_001B);
    axil_write(ADDR_CTRL, 32'h0000_0003);

    // Reset the registers inside symbol 4 while symbol 3 is gathered
    version = new_version(4, -1);
    queue_symbol(version);
    gth_ready_percent = 70;
    for (int i = 0; i < 6; i++) begin
      gather(3, 40 * i, 40);
    end
    wait_ingest_count(version, 120 * SUBCARRIERS);
    $display("bench: reg_reset, register reset inside symbol 4");
    wait_reg_edge();
    rst_reg_n = 1'b0;
    repeat (6) begin
      wait_reg_edge();
    end
    rst_reg_n = 1'b1;

    // Read in the first clk_reg cycle after the reset ends
    check_read_values = 1'b0;
    axil_immediate = 1'b1;
    axil_read_start(ADDR_WIDTH);
    step();
    axil_immediate = 1'b0;
    axil_read_wait(data);
    check_read_values = 1'b1;
    expect_equal("WIDTH after a register reset", data, 32'hE4);
    $display("bench: reg_reset, rst_reg_n first sampled high at edge %0d, read taken at edge %0d",
             reg_release_sample_edge, read_transfer_edge);
    // The logic leaves reset at the second clk_reg edge after the release, raises arready there, and takes the read at the next
    if (read_transfer_edge != reg_release_sample_edge + 6) begin
      fail("read after the register reset not taken at the third clk_reg edge after the release");
    end
    check_register(ADDR_CTRL, 32'h3);
    wait_ingest_idle();
    wait_gather_idle();
    gth_ready_percent = 100;
    gather_symbol(4);
    gather_symbol(3);
    reg_reset_held_write();
    finish_status();
  endtask

  // A write held valid across the clk_reg edge at which rst_reg_n is first sampled low
  // With the valid raised before that edge the write may be taken at the next one, before the
  // logic enters reset. Raised after it, the write must wait until the reset has ended.
  task automatic reg_reset_held_write();
    longint start;
    for (int late = 0; late < 2; late++) begin
      if (late) begin
        $display("bench: reg_reset, write of WIDTH raised after the edge that first samples rst_reg_n low");
      end else begin
        $display("bench: reg_reset, write of WIDTH raised before the edge that first samples rst_reg_n low");
      end
      wait_reg_edge();
      rst_reg_n = 1'b0;
      if (late) begin
        wait_reg_edge();
      end
      write_address = ADDR_WIDTH;
      write_data_value = 32'h0000_0039 + late;
      write_strobe = 4'hF;
      write_address_done = 1'b0;
      write_data_done = 1'b0;
      write_done = 1'b0;
      write_request = 1'b1;
      axil_immediate = 1'b1;
      step();
      axil_immediate = 1'b0;
      repeat (6) begin
        wait_reg_edge();
      end
      rst_reg_n = 1'b1;
      wait_reg_edge();
      start = edge_count;
      while (!write_done) begin
        step();
        if (edge_count - start > 100) begin
          fail("write held across the register reset was not answered");
          write_request = 1'b0;
          break;
        end
      end
      $display("bench: reg_reset, write taken at edge %0d, rst_reg_n first sampled high at edge %0d",
               write_transfer_edge, reg_release_sample_edge);
      if (late && write_transfer_edge <= reg_release_sample_edge) begin
        fail("write raised after the reset was sampled was taken before the reset ended");
      end
      check_register(ADDR_WIDTH, late ? 32'h0000_003A : WIDTH_RESET);
    end
  endtask

  // Gathers that trail ingest of the same symbol, at each width
  task automatic test_frontier();
    int symbols[$];
    int version;
    int frontier_delay;
    string pattern;

    // A later start than the default two edges is for diagnosis only
    if (!$value$plusargs("frontier_delay=%d", frontier_delay)) begin
      frontier_delay = 2;
    end
    power_up();
    symbols = '{0, 1, 2, 3};
    preload(symbols);
    for (int code = 0; code < 4; code++) begin
      pattern = code % 2 ? "one descriptor per RB" : "one descriptor for the symbol";
      $display("bench: frontier, symbol %0d at %0d-bit mantissas, %s", code, 5 + code, pattern);
      axil_write(ADDR_WIDTH, {24'h0, {4{2'(code)}}});
      step(8);
      version = new_version(code, -1);
      queue_symbol(version);
      wait_ingest_count(version, frontier_delay);
      if (code % 2) begin
        for (int r = 0; r < RBS; r++) begin
          gather(code, r, 1);
        end
      end else begin
        gather_symbol(code);
      end
      wait_ingest_idle();
      wait_gather_idle();
    end
    abandon_past_word_end();
    finish_status();
  endtask

  // A slot overwrite while the old symbol is gathered
  task automatic test_overwrite();
    int symbols[$];
    int version;
    power_up();
    symbols = '{9};
    preload(symbols);
    $display("bench: overwrite, slow gather of symbol 9 across its overwrite");
    overlap_symbol = 9;
    gth_ready_percent = 6;
    gather_symbol(9);
    step(400);
    version = new_version(9, -1);
    queue_symbol(version);
    wait_ingest_count(version, 1);
    gather(9, 0, 50);
    gather(9, 200, 73);
    step(600);
    gth_ready_percent = 40;
    wait_ingest_idle();
    gth_ready_percent = 100;
    wait_gather_idle();
    $display("bench: overwrite, first descriptor gave %0d old and %0d new RBs", overlap_old, overlap_new);
    if (overlap_old == 0 || overlap_new == 0) begin
      fail("the gather did not straddle the overwrite");
    end

    // Accept one RB 0 descriptor at each edge around the one that takes a new first subcarrier
    for (int offset = -1; offset <= 3; offset++) begin
      int id;
      int previous;
      int current;
      longint first_edge;
      ingest_enable = 1'b0;
      version = new_version(9, -1);
      queue_symbol(version);
      step(2);
      previous = newest_in_history(9);
      id = desc_next_id;
      if (offset < 0) begin
        gather(9, 0, 1);
        step(-offset);
        ingest_enable = 1'b1;
      end else begin
        ingest_enable = 1'b1;
        step(offset);
        gather(9, 0, 1);
      end
      wait_ingest_count(version, 1);
      wait_gather_idle();
      current = newest_in_history(9);
      first_edge = longint'(history[current].edge_number);
      $display("bench: overwrite, first subcarrier taken at edge %0d, RB 0 descriptor accepted at %0d, returned the %s record",
               first_edge, desc_accept_edge[id], desc_order[id] == current ? "new" : "old");
      if (desc_accept_edge[id] != first_edge + offset) begin
        fail($sformatf("test fault: descriptor accepted %0d edges after the first subcarrier, not %0d",
                       desc_accept_edge[id] - first_edge, offset));
      end

      // The first RB is issued at the edge after acceptance, and an RB issued by the clearing edge sees the old count
      if (offset < CLEAR_DELAY && desc_order[id] != previous) begin
        fail($sformatf("RB 0 issued before the commit count was cleared did not return the old record (offset %0d)", offset));
      end
      wait_ingest_idle();
      step(COMMIT_SETTLE);
    end
    finish_status();
  endtask

  // Power-up order and the first cycle after the core reset
  task automatic test_powerup();
    int pulses;
    int version;
    longint reg_release;
    logic [31:0] unused;
    $display("bench: powerup, both resets low");
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    ingest_enable = 1'b0;
    version = new_version(0, -1);
    queue_symbol(version);
    step(6);
    rst_core_n = 1'b1;
    ingest_enable = 1'b1;
    gather(0, 0, 12);
    pulses = 0;
    while (pulses < 4) begin
      step();
      if (reg_edge_now) begin
        pulses++;
      end
      if (ing_tready || desc_ready) begin
        fail("a port is ready before the register reset is released");
      end
      if (edge_count > 200) begin
        fail("no axil_phase pulses after the core reset");
        break;
      end
    end
    $display("bench: powerup, core released, %0d axil_phase pulses seen", pulses);
    rst_reg_n = 1'b1;
    reg_release = edge_count;
    wait_ready(40);
    $display("bench: powerup, rst_reg_n raised after edge %0d, first sampled high at clk_reg edge %0d, flag set at %0d, ready at %0d",
             reg_release, reg_release_sample_edge, cfg_ready_edge, ready_rise_edge);
    if (cfg_ready_edge != reg_release_sample_edge + 1) begin
      fail($sformatf("flag set at edge %0d, rst_reg_n first sampled high at clk_reg edge %0d", cfg_ready_edge, reg_release_sample_edge));
    end
    if (ready_rise_edge != cfg_ready_edge + 1) begin
      fail($sformatf("ing_tready rose at edge %0d, the flag was set at edge %0d", ready_rise_edge, cfg_ready_edge));
    end
    axil_read(ADDR_STATUS, unused);
    if (pending_read_mask[0] != 1'b1) begin
      fail("CFG_READY was not settled at the STATUS read");
    end
    $display("bench: STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h", unused, pending_read_expect, pending_read_mask);
    check_register(ADDR_CTRL, CTRL_RESET);
    check_register(ADDR_WIDTH, WIDTH_RESET);
    wait_ingest_idle();
    wait_gather_idle();
    gather_symbol(0);
    finish_status();
  endtask

  // Resynchronisation after a core reset inside RB 100
  task automatic test_resync();
    int version;
    int version_next;
    power_up();
    $display("bench: resync, core reset after subcarriers 0 to 5 of RB 100");
    version = new_version(2, -1);
    queue_symbol(version);
    version_next = new_version(3, -1);
    queue_symbol(version_next);
    ingest_queue[100 * SUBCARRIERS + 5].pause = 1'b1;
    while (ingest_enable) begin
      step();
    end
    rst_core_n = 1'b0;
    ingest_enable = 1'b1;
    step(6);
    rst_core_n = 1'b1;
    gather(2, 90, 20);
    gather(3, 0, RBS);
    wait_ingest_idle();
    step(200);
    version = new_version(2, -1);
    queue_symbol(version);
    wait_ingest_idle();
    wait_gather_idle();
    gather_symbol(2);
    wait_gather_idle();
    resync_lost_marker();
    resync_early_marker();
    resync_fault_per_symbol();
    resync_word_end_hammer();
    resync_enable_inside_skip();
    resync_early_abandon();
    finish_status();
  endtask

  // Fault each symbol in turn, then check that only its own next start clears the fault
  task automatic resync_fault_per_symbol();
    int version;
    int other;
    int asked;
    $display("bench: resync, each symbol faulted by a lost first subcarrier while the next one starts");
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      other = (symbol + 1) % SYMBOLS;
      queue_beats(new_version(symbol, 3), 0, SUBCARRIERS);
      ingest_queue[ingest_queue.size() - SUBCARRIERS].user[15] = 1'b0;
      queue_beats(new_version(other, 3), 0, 2 * SUBCARRIERS);
      wait_ingest_idle();
      asked = desc_next_id;
      gather(symbol, 100, 1);
      wait_gather_idle(200);
      if (desc_cut_rb[asked] != 100) begin
        fail($sformatf("symbol %0d left its fault at the start of symbol %0d", symbol, other));
      end

      // RB 0 asked for right after the symbol's own start waits for its commit
      version = new_version(symbol, 3);
      queue_beats(version, 0, 2 * SUBCARRIERS);
      wait_ingest_count(version, 1);
      step(CLEAR_DELAY + 2);
      asked = desc_next_id;
      gather(symbol, 0, 1);
      wait_ingest_idle();
      wait_gather_idle(200);
      if (desc_cut_rb[asked] >= 0) begin
        fail($sformatf("symbol %0d kept its fault after its own start", symbol));
      end
    end
  endtask

  // Symbol 3 abandoned after RB 99 by an early first subcarrier of symbol 4, with gathers queued behind it
  task automatic resync_early_marker();
    int version;
    int whole;
    int trailing;
    int skipped;
    $display("bench: resync, symbol 3 abandoned after RB 99 by the first subcarrier of symbol 4");
    version = new_version(3, 3);
    queue_beats(version, 0, 100 * SUBCARRIERS);
    queue_symbol(new_version(4, -1));
    wait_ingest_count(version, 2 * SUBCARRIERS);
    whole = desc_next_id;
    gather(3, 0, RBS);
    gather(4, 0, 20);
    gather(2, 0, 30);
    trailing = whole + 3;
    gather(3, 150, 10);
    wait_ingest_count(version, 100 * SUBCARRIERS);
    wait_transfers(1);
    step(ABANDON_SETTLE);
    if (expect_queue.size() > 0 && int'(expect_queue[0].desc_id) == whole) begin
      fail($sformatf("gather of symbol 3 still waits at RB %0d, %0d edges after the abandon",
                     expect_queue[0].rb, edge_count - version_fault_edge[version]));
    end
    wait_ingest_idle();
    wait_gather_idle(200);
    if (desc_cut_rb[whole] != version_final[version]) begin
      fail($sformatf("descriptor (3, 0, 273) ended at RB %0d, expected an error beat at RB %0d",
                     desc_cut_rb[whole], version_final[version]));
    end else begin
      $display("bench: resync, RBs 0 to %0d of symbol 3 returned, error beat %0d edges after the abandon",
               version_final[version] - 1, desc_cut_edge[whole] - version_fault_edge[version]);
    end
    if (desc_cut_rb[trailing] != 150) begin
      fail("descriptor (3, 150, 10) did not end in an error beat at RB 150");
    end

    // A symbol discarded with ING_EN low leaves the abandoned attempt as it was
    $display("bench: resync, symbol 3 discarded with ING_EN low, then gathered");
    axil_write(ADDR_CTRL, 32'h0000_0002);
    step(8);
    queue_symbol(new_version(3, -1));
    wait_ingest_idle();
    axil_write(ADDR_CTRL, 32'h0000_0003);
    step(8);
    skipped = desc_next_id;
    gather(3, 120, 4);
    gather(3, 0, 5);
    wait_gather_idle(200);
    if (desc_cut_rb[skipped] != 120 || desc_cut_rb[skipped + 1] >= 0) begin
      fail("gathers after the discarded symbol 3 did not keep the abandoned attempt's count");
    end

    // Restart symbol 9 a few transfers after its RB 0, while the first attempt's clear is on its way
    for (int gap = 0; gap < 6; gap++) begin
      int restarted;
      int asked;
      $display("bench: resync, symbol 9 restarted %0d transfers after its RB 0", gap);
      queue_beats(new_version(9, 3), 0, SUBCARRIERS + gap);
      restarted = new_version(9, 3);
      queue_beats(restarted, 0, 2 * SUBCARRIERS);
      wait_ingest_count(restarted, 1);
      step(CLEAR_DELAY + 2);
      asked = desc_next_id;
      gather(9, 0, 1);
      wait_ingest_idle();
      wait_gather_idle(200);
      if (desc_cut_rb[asked] >= 0) begin
        fail($sformatf("RB 0 of symbol 9 restarted %0d transfers after its RB 0 ended in an error beat", gap));
      end
    end
  endtask

  // Symbol 6 sent without its first-subcarrier bit after a full slot
  task automatic resync_lost_marker();
    int symbols[$];
    int version;
    int lost;
    symbols = '{5, 6, 7};
    $display("bench: resync, symbols 5 to 7 of the previous slot");
    preload(symbols);
    $display("bench: resync, symbol 6 of the next slot sent without its first-subcarrier bit");
    queue_symbol(new_version(5, -1));
    version = new_version(6, -1);
    queue_symbol(version);
    ingest_queue[ingest_queue.size() - SYMBOL_BEATS].user[15] = 1'b0;
    queue_symbol(new_version(7, -1));
    wait_ingest_idle();
    step(COMMIT_SETTLE);
    lost = desc_next_id;
    gather(6, 0, RBS);
    gather(6, 200, 10);
    gather(7, 0, 10);
    wait_gather_idle(200);
    if (desc_cut_rb[lost] != 0 || desc_cut_rb[lost + 1] != 200 || desc_cut_rb[lost + 2] >= 0) begin
      fail($sformatf("gathers of symbol 6 ended at RBs %0d and %0d, expected error beats at RBs 0 and 200",
                     desc_cut_rb[lost], desc_cut_rb[lost + 1]));
    end

    // The same loss with ING_EN low keeps the count
    $display("bench: resync, symbol 7 without its first-subcarrier bit while ING_EN is low");
    axil_write(ADDR_CTRL, 32'h0000_0002);
    step(8);
    queue_symbol(new_version(7, -1));
    ingest_queue[ingest_queue.size() - SYMBOL_BEATS].user[15] = 1'b0;
    wait_ingest_idle();
    axil_write(ADDR_CTRL, 32'h0000_0003);
    step(8);
    lost = desc_next_id;
    gather(7, 0, 12);
    wait_gather_idle(200);
    if (desc_cut_rb[lost] >= 0) begin
      fail("symbol 7 was faulted by transfers taken while ING_EN was low");
    end

    // The next taken start of symbol 6 clears its fault
    queue_symbol(new_version(6, -1));
    wait_ingest_idle();
    lost = desc_next_id;
    gather(6, 0, RBS);
    wait_gather_idle(600);
    if (desc_cut_rb[lost] >= 0) begin
      fail("symbol 6 still faulted after it was taken again");
    end
  endtask

  // Hammer a record that ends exactly at the end of its word while symbol 5 is staged
  // Such a record needs only its own word, so the bank of the next word must stay free for the staged writes.
  task automatic resync_word_end_hammer();
    int source;
    int version;
    int hammer_rb;
    int word;
    int next_word;
    int bank;
    int allowed;
    int bubbles;
    bit spills;
    bit next_spills;
    source = new_version(4, 3);
    queue_symbol(source);
    wait_ingest_idle();
    step(COMMIT_SETTLE);

    // Find a record that ends its word
    hammer_rb = -1;
    for (int r = 0; r < RBS - 1 && hammer_rb < 0; r++) begin
      record_place(source, r, word, spills);
      record_place(source, r + 1, next_word, next_spills);
      if (!spills && next_word == word + 1) begin
        hammer_rb = r;
      end
    end
    if (hammer_rb < 0) begin
      fail("test fault: no record of symbol 4 ends at a word boundary");
      return;
    end
    record_place(source, hammer_rb, word, spills);
    bank = (word / 2) % 6;
    $display("bench: resync, symbol 4 RB %0d ends word %0d and is hammered in bank %0d of group %0d while symbol 5 is staged",
             hammer_rb, word, bank, word % 2);
    version = new_version(5, 3);
    queue_symbol(version);
    hammer_while_staged(4, hammer_rb, bubbles);

    // Allow one empty slot per staged word in that bank
    allowed = words_in_bank(version, word % 2, bank);
    $display("bench: resync, %0d empty issue slots, %0d words of symbol 5 in bank %0d of group %0d",
             bubbles, allowed, bank, word % 2);
    if (bubbles > allowed) begin
      fail($sformatf("%0d empty issue slots while hammering symbol 4 RB %0d, which ends word %0d, at most %0d staged words needed its bank",
                     bubbles, hammer_rb, word, allowed));
    end
  endtask

  // Raise ING_EN after the first subcarrier of a discarded symbol 10, then send the rest of its RB 0
  task automatic resync_enable_inside_skip();
    int version;
    int asked;
    $display("bench: resync, ING_EN raised inside symbol 10 discarded with ING_EN low");
    queue_symbol(new_version(10, -1));
    wait_ingest_idle();
    step(COMMIT_SETTLE);

    // Take the first subcarrier with ING_EN low
    axil_write(ADDR_CTRL, 32'h0000_0002);
    step(8);
    version = new_version(10, -1);
    queue_beats(version, 0, SUBCARRIERS);
    ingest_queue[ingest_queue.size() - SUBCARRIERS].pause = 1'b1;
    while (ingest_enable) begin
      step();
    end

    // Send the rest of RB 0 with ING_EN high
    axil_write(ADDR_CTRL, 32'h0000_0003);
    step(8);
    ingest_enable = 1'b1;
    wait_ingest_idle();
    asked = desc_next_id;
    gather(10, 0, 12);
    wait_gather_idle(200);
    if (desc_cut_rb[asked] >= 0) begin
      fail($sformatf("symbol 10 was faulted by its RB 0 sent after ING_EN rose inside the discarded symbol (error beat at RB %0d)",
                     desc_cut_rb[asked]));
    end
  endtask

  // Abandon every symbol inside RB 0, then inside RB 1, by the next first subcarrier, and gather each RB 0
  // The last symbol is closed by a first subcarrier with symbol field 15, which starts nothing.
  task automatic resync_early_abandon();
    int version;
    int asked;
    ingest_beat_t closing;
    for (int sent = SUBCARRIERS / 2; sent < 2 * SUBCARRIERS; sent += SUBCARRIERS) begin
      $display("bench: resync, every symbol abandoned after %0d transfers by the next first subcarrier", sent);
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        version = new_version(symbol, -1);
        queue_beats(version, 0, sent);
      end
      closing = make_beat(version, 0);
      closing.user[3:0] = 4'hF;
      ingest_queue.push_back(closing);
      wait_ingest_idle();

      // Gather RB 0 of each symbol
      asked = desc_next_id;
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        gather(symbol, 0, 1);
      end
      wait_gather_idle(200);
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        if (desc_cut_rb[(asked + symbol) % DESC_IDS] != 0) begin
          fail($sformatf("RB 0 of symbol %0d abandoned after %0d transfers did not end in an error beat", symbol, sent));
        end
      end
    end
  endtask

  // Offer one RB on every cycle until ingest has been idle for 40 edges, and count the empty issue slots
  // An empty slot is a gap between beats beyond the shortest gap, which is 12/N edges.
  task automatic hammer_while_staged(int symbol, int rb, output int bubbles);
    longint last_beats;
    longint last_beat_edge;
    longint gaps[$];
    longint shortest;
    int tail;
    last_beats = beats_seen;
    last_beat_edge = -1;
    tail = 0;
    while (tail < 40) begin
      while (desc_queue.size() < 2) begin
        gather(symbol, rb, 1);
      end
      step();
      if (beats_seen != last_beats) begin
        if (last_beat_edge >= 0) begin
          gaps.push_back(edge_count - last_beat_edge);
        end
        last_beat_edge = edge_count;
      end
      last_beats = beats_seen;
      if (ingest_queue.size() == 0 && !ing_tvalid) begin
        tail++;
      end
    end
    wait_gather_idle();

    // Count the empty issue slots
    shortest = 1000;
    foreach (gaps[i]) begin
      if (gaps[i] < shortest) begin
        shortest = gaps[i];
      end
    end
    bubbles = 0;
    foreach (gaps[i]) begin
      bubbles += int'((gaps[i] - shortest) / shortest);
    end
  endtask

  // Offer one RB on every cycle until ingest of a version reaches a transfer count
  task automatic hammer_until(int symbol, int rb, int version, int transfers);
    while (!(ing_state != ING_IDLE && ing_version == version && ing_count >= transfers)) begin
      while (desc_queue.size() < 2) begin
        gather(symbol, rb, 1);
      end
      step();
    end
  endtask

  // Attempts of symbol 12 abandoned just past a word end whose commit count has bit 3 set
  // Even RBs carry 196-bit and odd RBs 124-bit records, so RB 7 ends exactly at the end of word 4
  // (count 8) and RB 9 runs over the end of word 5 (count 9). A wrong RB field on the next transfer
  // abandons the attempt.
  task automatic abandon_past_word_end();
    int version;
    int asked;
    ingest_beat_t wrong;
    axil_write(ADDR_WIDTH, WIDTH_RESET);
    step(8);
    for (int last = 8; last <= 9; last++) begin
      $display("bench: frontier, symbol 12 abandoned after RB %0d", last);
      version = new_version(12, 0);
      for (int r = 0; r < RBS; r += 2) begin
        plan_mod[version][r] = 3;
      end
      queue_beats(version, 0, (last + 1) * SUBCARRIERS);
      wrong = make_beat(version, (last + 1) * SUBCARRIERS);
      wrong.user[12:4] = 9'(last + 3);
      ingest_queue.push_back(wrong);
      wait_ingest_idle();
      step(ABANDON_SETTLE);

      // Gather up to the abandon
      asked = desc_next_id;
      gather(12, 0, last + 1);
      wait_gather_idle(200);
      if (version_final[version] < 0 || desc_cut_rb[asked] != version_final[version]) begin
        fail($sformatf("gather of symbol 12 abandoned after RB %0d ended at RB %0d, expected an error beat at RB %0d",
                       last, desc_cut_rb[asked], version_final[version]));
      end
    end
  endtask

  // Requests that meet on one index word, one bank or the commit frontier
  task automatic test_ordering();
    int version;
    int target;
    int source;
    int hammer_rb;
    int word;
    int bank;
    int allowed;
    int bubbles;
    int newest;
    int attempts;
    bit spills;
    longint tail;
    power_up();

    // Reread the newest committed RBs while their index word is written
    $display("bench: ordering, gathers on the index word being written");
    version = new_version(0, -1);
    queue_symbol(version);
    while (ingest_queue.size() > 0) begin
      step();
      if (desc_queue.size() < 2 && ing_state == ING_ACTIVE && ing_count > 2 * SUBCARRIERS) begin
        target = ing_count / SUBCARRIERS - 1;
        gather(0, target - target % 3, 1 + target % 3);
      end
    end
    wait_ingest_idle();
    wait_gather_idle();

    // Hammer one RB of symbol 0 while symbol 1 is staged into the banks
    $display("bench: ordering, one bank hammered while words are staged");
    version = new_version(1, -1);
    queue_symbol(version);
    target = 0;
    while (ingest_queue.size() > 0) begin
      step();
      if (desc_queue.size() < 4) begin
        gather(0, target, 1);
      end
      if (edge_count % 400 == 0) begin
        target = random_below(RBS);
      end
    end
    wait_ingest_idle();
    wait_gather_idle();
    gather_symbol(1);
    wait_gather_idle();

    // Trail the overwrite of symbol 1 with one descriptor from its second RB
    $display("bench: ordering, one descriptor at the commit frontier");
    version = new_version(1, -1);
    queue_symbol(version);
    wait_ingest_count(version, 2 * SUBCARRIERS);
    gather(1, 1, RBS - 1);
    wait_ingest_idle();
    wait_gather_idle();

    // Trail ingest of symbol 2 one RB at a time
    $display("bench: ordering, one descriptor per RB at the commit frontier");
    version = new_version(2, -1);
    queue_symbol(version);
    wait_ingest_count(version, 1);
    for (int r = 0; r < RBS; r++) begin
      gather(2, r, 1);
    end
    wait_ingest_idle();
    wait_gather_idle();

    // Restart every symbol after its RB 10, which completes word 7 at 196 bits, and ask for RBs 0 to 3 two edges later
    $display("bench: ordering, every symbol restarted while a word of the last attempt is on its way");
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int attempt = 0; attempt < 2; attempt++) begin
        version = new_version(symbol, 3);
        queue_beats(version, 0, 11 * SUBCARRIERS);
      end
    end
    newest = history.size();
    attempts = 0;
    while (ingest_queue.size() > 0) begin
      step();
      if (history.size() != newest) begin
        newest = history.size();
        attempts++;
        if (attempts % 2 == 0) begin
          gather(int'(history[newest - 1].symbol), 0, 4);
        end
      end
    end
    wait_ingest_idle();
    wait_gather_idle();
    if (attempts != 2 * SYMBOLS) begin
      fail($sformatf("test fault: %0d attempts taken, expected %0d", attempts, 2 * SYMBOLS));
    end

    // Leave the index read address on a word of symbol 13, then ingest that word with no gather
    $display("bench: ordering, symbol 13 ingested under an idle index read address");
    version = new_version(13, -1);
    queue_symbol(version);
    wait_ingest_idle();
    step(COMMIT_SETTLE);
    gather(13, 150, 1);
    wait_gather_idle();
    version = new_version(13, -1);
    queue_symbol(version);
    wait_ingest_idle();
    step(COMMIT_SETTLE);
    gather(13, 150, 3);
    wait_gather_idle();

    // Hammer an RB that needs one odd bank while a symbol is staged, and count the empty issue slots
    source = new_version(5, 3);
    queue_symbol(source);
    wait_ingest_idle();
    step(COMMIT_SETTLE);
    hammer_rb = -1;
    for (int r = 0; r < RBS && hammer_rb < 0; r++) begin
      record_place(source, r, word, spills);
      if (word % 2 == 1 && !spills) begin
        hammer_rb = r;
        bank = (word / 2) % 6;
      end
    end
    $display("bench: ordering, symbol 5 RB %0d hammered in odd bank %0d while symbol 6 is staged", hammer_rb, bank);
    version = new_version(6, 3);
    queue_symbol(version);
    hammer_while_staged(5, hammer_rb, bubbles);

    // Allow one empty issue slot for each staged word whose bank a gather needs
    allowed = words_in_bank(version, 1, bank);
    $display("bench: ordering, %0d empty issue slots, %0d words of symbol 6 in odd bank %0d", bubbles, allowed, bank);
    if (bubbles > allowed) begin
      fail($sformatf("%0d empty issue slots while hammering odd bank %0d, at most %0d staged words needed it",
                     bubbles, bank, allowed));
    end

    // Finish symbol 7 into a hammered bank pair and restart it at once, then pause after its RB 0
    source = new_version(8, 3);
    queue_symbol(source);
    wait_ingest_idle();
    step(COMMIT_SETTLE);
    version = new_version(7, 3);
    queue_symbol(version);
    wait_ingest_idle();
    record_place(version, RBS - 1, word, spills);
    bank = (word / 2) % 6;
    hammer_rb = -1;
    for (int r = 0; r < RBS && hammer_rb < 0; r++) begin
      record_place(source, r, target, spills);
      if (target % 2 == 0 && spills && (target / 2) % 6 == bank) begin
        hammer_rb = r;
      end
    end
    if (word % 2 != 0 || hammer_rb < 0) begin
      fail("test fault: no hammer RB for the last words of symbol 7");
    end
    step(COMMIT_SETTLE);
    $display("bench: ordering, symbol 7 finished and restarted while symbol 8 RB %0d hammers bank %0d of both groups",
             hammer_rb, bank);

    // The flush word waits for its bank across the restart, and the hammer stops at a different edge each time
    // Only one descriptor is kept in reserve, so the banks are free a few edges after the last one is offered.
    for (int stop = 4; stop <= 20; stop++) begin
      version = new_version(7, 3);
      queue_symbol(version);
      source = new_version(7, 3);
      queue_beats(source, 0, SUBCARRIERS + 6);
      ingest_queue[ingest_queue.size() - 1].pause = 1'b1;
      ingest_enable = 1'b1;
      while (ing_state != ING_ACTIVE || ing_version != version || ing_count < SYMBOL_BEATS - 40 * SUBCARRIERS) begin
        step();
      end
      while (!(ing_state == ING_ACTIVE && ing_version == source && edge_count >= latest_history_edge(7) + stop)) begin
        while (desc_queue.size() < 2) begin
          gather(8, hammer_rb, 1);
        end
        step();
      end
      wait_gather_idle();
      step(20);

      // RB 100 of the new attempt is not committed, so its gather must wait
      gather(7, 100, 1);
      step(300);
      if (expect_queue.size() != 1) begin
        fail($sformatf("RB 100 of symbol 7 restarted with the hammer stopped at %0d edges did not wait for its new commit",
                       stop));
      end
    end
    expect_status(1'b1, 1'b1);
    queue_beats(source, SUBCARRIERS + 6, SYMBOL_BEATS);
    ingest_enable = 1'b1;
    wait_ingest_idle();
    wait_gather_idle();
    step(COMMIT_SETTLE);
    ordering_directed();
    late_ready_gathers();
    finish_status();
  endtask

  // Late gth_tready
  // gth_tready may arrive up to 480 ps after the rising edge (Pembina-CSB interface, section "Port
  // timing"), which is past the falling edge in both grades. With late_refusal set, a beat is offered
  // ready from DRIVE_DELAY, refused at LATE_DELAY in its first cycle and taken in its second. The beat
  // behind it then meets a buffer that was empty and free at the falling edge, and must still be pushed.
  localparam real LATE_DELAY = 0.46;
  localparam int LATE_GATHERS = 16;

  bit late_refusal = 1'b0;

  always @(posedge clk_core) begin
    #(LATE_DELAY);
    if (late_refusal && gth_tvalid && !hold_valid) begin
      gth_tready = 1'b0;
    end
  end

  task automatic late_ready_gathers();
    $display("bench: ordering, late gth_tready, %0d gathers of 2 RBs with each beat refused %0.2f ns after its first edge",
             LATE_GATHERS, LATE_DELAY);
    gth_ready_percent = 100;
    step(COMMIT_SETTLE);
    late_refusal = 1'b1;
    for (int i = 0; i < LATE_GATHERS; i++) begin
      gather(0, 17 * i, 2);
      wait_gather_idle();
    end
    late_refusal = 1'b0;
  endtask

  // Directed tests from the counterexamples and scenarios of the memory ordering models
  task automatic ordering_directed();
    int version;
    int previous;
    int bubbles;
    int allowed;
    int hammer_rb;
    int word;
    bit spills;

    // Stale word case, with RBs 0 and 1 asked for before they are committed, in two slots at two widths
    $display("bench: ordering, stale word, symbol 2 at 256QAM and again at QPSK");
    version = new_version(2, 3);
    queue_symbol(version);
    wait_ingest_count(version, 1);
    gather(2, 0, 1);
    gather(2, 1, 1);
    wait_ingest_idle();
    wait_gather_idle();
    step(COMMIT_SETTLE);
    version = new_version(2, 0);
    queue_symbol(version);
    gather(2, 0, 1);
    gather(2, 1, 1);
    wait_ingest_count(version, 1);
    gather(2, 0, 1);
    gather(2, 1, 1);
    wait_ingest_idle();
    wait_gather_idle();

    // Collision hold case, with RB 0 asked for on every cycle until RB 2 of the same index word is committed
    $display("bench: ordering, collision hold, RB 0 of symbol 1 while RBs 1 and 2 are written");
    version = new_version(1, 3);
    queue_symbol(version);
    wait_ingest_count(version, 2 * SUBCARRIERS);
    hammer_until(1, 0, version, 6 * SUBCARRIERS);
    wait_ingest_idle();
    wait_gather_idle();
    step(COMMIT_SETTLE);

    // Write guard and force case, with group 0 bank 0 hammered while symbol 1 writes its words there too
    $display("bench: ordering, write guard and force, symbol 0 RB 0 hammered while symbol 1 is staged");
    version = new_version(0, 3);
    queue_symbol(version);
    wait_ingest_idle();
    step(COMMIT_SETTLE);
    version = new_version(1, 3);
    queue_symbol(version);
    hammer_while_staged(0, 0, bubbles);
    allowed = words_in_bank(version, 0, 0);
    $display("bench: ordering, %0d empty issue slots, %0d words of symbol 1 in even bank 0", bubbles, allowed);
    if (bubbles > allowed) begin
      fail($sformatf("%0d empty issue slots while hammering even bank 0, at most %0d staged words needed it", bubbles, allowed));
    end
    step(COMMIT_SETTLE);
    gather(1, 0, 1);
    wait_gather_idle();

    // Slot overwrite case, with RBs 0 to 2 asked for back to back across a new first subcarrier
    $display("bench: ordering, slot overwrite, symbol 0 at 64QAM then 16QAM under back-to-back RBs 0 to 2");
    version = new_version(0, 2);
    queue_symbol(version);
    wait_ingest_idle();
    step(COMMIT_SETTLE);
    ingest_enable = 1'b0;
    version = new_version(0, 1);
    queue_symbol(version);
    for (int i = 0; i < 20; i++) begin
      while (desc_queue.size() < 2) begin
        gather(0, i % 3, 1);
      end
      step();
    end
    ingest_enable = 1'b1;
    for (int i = 0; !(ing_state != ING_IDLE && ing_version == version && ing_count >= 6 * SUBCARRIERS); i++) begin
      while (desc_queue.size() < 2) begin
        gather(0, i % 3, 1);
      end
      step();
    end
    wait_ingest_idle();
    wait_gather_idle();

    // Commit before write case, with RB 0 of symbol 1 asked for while its word 0 waits behind gathers of the same bank
    $display("bench: ordering, commit before write, symbol 1 RB 0 behind gathers of group 0 bank 0");
    for (int delay = 0; delay <= 12; delay++) begin
      version = new_version(1, 3);
      queue_beats(version, 0, 4 * SUBCARRIERS);
      hammer_until(0, 0, version, 2 * SUBCARRIERS + delay);
      gather(1, 0, 1);
      hammer_until(0, 0, version, 4 * SUBCARRIERS);
      wait_gather_idle();
    end

    // Order across a hold case, with one descriptor for RBs 0 to 2 at each offset around RB 2
    $display("bench: ordering, order across a hold, RBs 0 to 2 of symbol 1 in one descriptor");
    for (int delay = 0; delay <= 24; delay++) begin
      version = new_version(1, 3);
      queue_beats(version, 0, 5 * SUBCARRIERS);
      wait_ingest_count(version, 2 * SUBCARRIERS + delay);
      gather(1, 0, 3);
      wait_gather_idle();
      wait_ingest_idle();
    end

    // Flush word case, with RB 272 alone before a flush word at 16QAM, and completing word 208 at 256QAM
    $display("bench: ordering, flush word, RB 272 of symbol 3 at 16QAM and of symbol 4 at 256QAM");
    version = new_version(3, 1);
    queue_symbol(version);
    version = new_version(4, 3);
    queue_symbol(version);
    wait_ingest_idle();
    step(COMMIT_SETTLE);
    gather(3, 272, 1);
    gather(4, 272, 1);
    wait_gather_idle();

    // Queue depth case, with words 208 and 209 of a 256QAM symbol queued behind gathers of their banks
    previous = last_planned[8];
    record_place(last_planned[4], RBS - 1, word, spills);
    hammer_rb = -1;
    for (int r = 0; r < RBS && hammer_rb < 0; r++) begin
      int first_word;
      record_place(previous, r, first_word, spills);
      if (first_word % 2 == 0 && spills && (first_word / 2) % 6 == (word / 2) % 6) begin
        hammer_rb = r;
      end
    end
    if (hammer_rb < 0) begin
      fail("test fault: no RB of symbol 8 needs the banks of words 208 and 209");
    end
    $display("bench: ordering, queue depth, symbol 8 RB %0d hammered while symbol 9 ends at 256QAM", hammer_rb);
    version = new_version(9, 3);
    queue_symbol(version);
    wait_ingest_count(version, SYMBOL_BEATS - 40 * SUBCARRIERS);
    hammer_while_staged(8, hammer_rb, bubbles);
    allowed = words_in_bank(version, 0, (word / 2) % 6) + words_in_bank(version, 1, (word / 2) % 6);
    if (bubbles > allowed) begin
      fail($sformatf("%0d empty issue slots while hammering bank %0d of both groups, at most %0d staged words needed them",
                     bubbles, (word / 2) % 6, allowed));
    end
    step(COMMIT_SETTLE);
    gather(9, RBS - 2, 2);
    wait_gather_idle();

    // Abandoned slot case, where a fault after RB 5 of a new slot leaves RBs 0 to 4 committed and RBs 5 and 10 in error
    $display("bench: ordering, abandoned slot, symbol 0 at 64QAM, then at 256QAM with a fault after RB 5");
    version = new_version(0, 2);
    queue_symbol(version);
    wait_ingest_idle();
    step(COMMIT_SETTLE);
    version = new_version(0, 3);
    queue_beats(version, 0, 6 * SUBCARRIERS + 1);
    ingest_queue[ingest_queue.size() - 1].user[12:4] = 9'd7;
    wait_ingest_idle();
    step(40);
    previous = desc_next_id;
    gather(0, 0, 5);
    gather(0, 5, 1);
    gather(0, 10, 1);
    step(300);
    if (expect_queue.size() != 0 || desc_cut_rb[previous] >= 0 || desc_cut_rb[previous + 1] != 5
        || desc_cut_rb[previous + 2] != 10) begin
      fail($sformatf("%0d beats outstanding after the abandoned slot, expected RBs 0 to 4 and error beats at RBs 5 and 10",
                     expect_queue.size()));
    end
    version = new_version(0, -1);
    queue_symbol(version);
    wait_ingest_idle();
    wait_gather_idle();
  endtask

  // Run selection
  initial begin
    logic [31:0] unused;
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

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
    void'(random_word());

    // Initial bench state
    edge_count = 0;
    watchdog_edges = 400000;
    error_count = 0;
    version_count = 1;
    for (int s = 0; s < SYMBOLS; s++) begin
      last_planned[s] = 0;
      symbol_done_edge[s] = -1;
    end
    for (int v = 0; v < VERSIONS; v++) begin
      version_symbol[v] = 0;
      for (int r = 0; r < RBS; r++) begin
        plan_pool[v][r] = 0;
        plan_mod[v][r] = 0;
        content_pool[v][r] = -1;
        content_code[v][r] = 0;
        content_alt[v][r] = -1;
      end
    end
    for (int v = 0; v < VERSIONS; v++) begin
      version_fault_edge[v] = -1;
      version_final[v] = 0;
    end
    version_fault_edge[ORPHAN_VERSION] = 0;
    skip_symbol = -1;
    for (int i = 0; i < DESC_IDS; i++) begin
      desc_cut_rb[i] = -1;
      desc_cut_edge[i] = -1;
      desc_accept_edge[i] = -1;
      desc_probe[i] = 1'b0;
      desc_replay[i] = 1'b0;
      desc_started[i] = 1'b0;
      desc_order[i] = 0;
    end
    ingest_enable = 1'b1;
    ingest_gap_percent = 0;
    ingest_gap_left = 0;
    desc_enable = 1'b1;
    desc_next_id = 0;
    gth_ready_percent = 100;
    ctrl_shadow = CTRL_RESET;
    ctrl_previous = CTRL_RESET;
    ctrl_change_edge = -100;
    width_shadow = WIDTH_RESET;
    width_previous = WIDTH_RESET;
    width_change_edge = -100;
    gth_en_shadow = 1'b1;
    gth_en_change_edge = -100;
    core_port_history = '1;
    reg_port_history = '1;
    reg_logic_reset = 1'b0;
    reset_acted = 1'b0;
    reset_acted_before = 1'b0;
    reg_reset_acted = 1'b0;
    core_reset_window = 1'b0;
    reg_release_sample_edge = -1;
    overlap_desc = -1;
    core_release_edge = -1;
    cfg_ready_edge = -1;
    ready_rise_edge = -1;
    replay_first_accept = -1;
    replay_last_beat = -1;
    replay_previous_beat = -1;
    replay_min_gap = 1000000;
    replay_max_gap = 0;
    overlap_symbol = -1;
    overlap_old = 0;
    overlap_new = 0;
    last_accept_edge = -1;
    accepted_descriptors = 0;
    check_read_values = 1'b1;
    ingest_transfers = 0;
    ingest_stall_cycles = 0;
    ing_state = ING_IDLE;
    ing_symbol = -1;
    ing_version = 0;
    ing_count = 0;
    ing_code = 0;
    ing_alt = -1;
    expected_desc_errors = 0;
    expected_ing_errors = 0;
    expected_ing_symbols = 0;
    unsettled_ing_symbols = 0;
    beats_seen = 0;
    max_probe_latency = 0;
    probe_count = 0;
    replay_beats = 0;
    hold_valid = 1'b0;
    hold_data = '0;
    hold_user = '0;
    hold_last = 1'b0;
    write_request = 1'b0;
    read_request = 1'b0;
    write_address = '0;
    write_data_value = '0;
    write_strobe = '0;
    read_address = '0;
    axil_immediate = 1'b0;
    response_wait_percent = 0;
    write_response_held = 1'b0;
    read_response_held = 1'b0;
    held_bresp = '0;
    held_read = '0;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    write_done = 1'b0;
    read_address_done = 1'b0;
    read_done = 1'b0;
    write_response = OKAY;
    read_response = OKAY;
    read_value = '0;
    write_transfer_edge = -1;
    read_transfer_edge = -1;
    pending_read_expect = '0;
    pending_read_mask = '1;
    pending_read_address = '0;
    pending_read_edge = -1;
    ing_sync_model = 1'b0;
    ing_sync_change_edge = -100;
    gth_busy_model = 0;
    gth_busy_change_edge = -100;
    cfg_ready_seen = 1'b0;
    cfg_ready_change_edge = -100;
    ing_taken_now = 1'b0;
    desc_taken_now = 1'b0;
    reg_edge_now = 1'b0;
    aw_taken_now = 1'b0;
    w_taken_now = 1'b0;
    b_taken_now = 1'b0;
    ar_taken_now = 1'b0;
    r_taken_now = 1'b0;
    core_reset_count = 0;
    cfg_ready_model = 1'b0;
    cfg_ready_pending = 1'b0;
    reg_edges = 0;
    reg_release_edge = -1;
    phase_previous = 1'b0;
    phase_before = 1'b0;
    axil_previous = '0;
    history.delete();
    ingest_queue.delete();
    desc_queue.delete();
    expect_queue.delete();

    // Load the model's vectors over a fill of ones, which no last vector equals, so a short file is caught
    for (int i = 0; i < POOL; i++) begin
      pool_input[i] = '1;
    end
    for (int i = 0; i < 4 * POOL; i++) begin
      pool_expect[i] = '1;
    end
    for (int i = 0; i < 32; i++) begin
      descriptor_cases[i] = '0;
    end
    $readmemh("tests/cases/pool_input.hex", pool_input);
    $readmemh("tests/cases/pool_expect.hex", pool_expect);
    $readmemh("tests/cases/descriptors.hex", descriptor_cases);
    if ($isunknown(pool_input[POOL - 1]) || $isunknown(pool_expect[4 * POOL - 1])
        || pool_input[POOL - 1] == '1 || pool_expect[4 * POOL - 1] == '1
        || descriptor_cases[31] != 28'hFFF_FFFF) begin
      fail("reference vectors in tests/cases did not load");
      $display("BENCH FAIL");
      $finish;
    end
    $display("bench: test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "errors": test_errors();
      "config": test_config();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "frontier": test_frontier();
      "overwrite": test_overwrite();
      "powerup": test_powerup();
      "resync": test_resync();
      "ordering": test_ordering();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    step(10);
    if (!reset_acted || !reg_reset_acted) begin
      fail($sformatf("the core reset (%0d) or the register reset (%0d) never acted, so ports went unjudged",
                     reset_acted, reg_reset_acted));
    end
    $display("bench: %0d edges, %0d ingest transfers, %0d beats checked, %0d descriptors",
             edge_count, ingest_transfers, beats_seen, accepted_descriptors);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
