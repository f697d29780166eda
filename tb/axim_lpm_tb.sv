module axim_lpm_tb;

  localparam int MAX_STAGES = 12;
  localparam int POOL_ENTRIES = 512;
  localparam int FILE_WORDS = 8192;
  localparam int MAX_POOL = 10240;
  localparam int MAX_BLOCKS = 4096;
  int max_failures = 10;
  bit verbose = 1'b0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_DATA_LO = 12'h008;
  localparam logic [11:0] REG_DATA_HI = 12'h00C;
  localparam logic [11:0] REG_PARENT = 12'h010;
  localparam logic [11:0] REG_CMD = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_RESULT = 12'h01C;
  localparam logic [11:0] REG_RDATA_LO = 12'h020;
  localparam logic [11:0] REG_RDATA_HI = 12'h024;
  localparam logic [11:0] REG_CORRECTED = 12'h028;
  localparam logic [11:0] REG_UNCORRECTABLE = 12'h02C;
  localparam logic [11:0] REG_ERROR_SOURCE = 12'h030;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [3:0] OP_ALLOC = 4'd1;
  localparam logic [3:0] OP_FREE = 4'd2;
  localparam logic [3:0] OP_WRITE = 4'd3;
  localparam logic [3:0] OP_WRITE_RAW = 4'd4;
  localparam logic [3:0] OP_READ = 4'd5;
  localparam logic [3:0] OP_MOVE = 4'd6;
  localparam logic [3:0] OP_SET_ENABLE = 4'd7;
  localparam logic [3:0] OP_CLEAR = 4'd8;

  localparam logic [3:0] RES_OK = 4'd0;
  localparam logic [3:0] RES_NO_SPACE = 4'd1;
  localparam logic [3:0] RES_INVALID = 4'd2;
  localparam logic [3:0] RES_UNCORRECTABLE = 4'd3;
  localparam logic [3:0] RES_CORRECTED = 4'd4;

  localparam int STATE_CLEAN = 0;
  localparam int STATE_CORRECTED = 1;
  localparam int STATE_UNCORRECTABLE = 2;

  localparam int MODE_IDLE = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_GAPS = 2;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real period_ns = 0.8889;
  real high_ns;
  real low_ns;
  longint cycle = 0;

  // key and result lanes
  logic key_valid [2];
  logic [9:0] key_handle [2];
  logic key_family [2];
  logic [7:0] key_vrf [2];
  logic [63:0] key_addr [2];
  logic key_slot [2];
  logic res0_valid;
  logic [9:0] res0_handle;
  logic res0_hit;
  logic [17:0] res0_nexthop;
  logic [6:0] res0_length;
  logic res1_valid;
  logic [9:0] res1_handle;
  logic res1_hit;
  logic [17:0] res1_nexthop;
  logic [6:0] res1_length;

  // register interface
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  axim_lpm dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .key0_valid(key_valid[0]),
    .key0_handle(key_handle[0]),
    .key0_family(key_family[0]),
    .key0_vrf(key_vrf[0]),
    .key0_addr(key_addr[0]),
    .key0_slot(key_slot[0]),
    .key1_valid(key_valid[1]),
    .key1_handle(key_handle[1]),
    .key1_family(key_family[1]),
    .key1_vrf(key_vrf[1]),
    .key1_addr(key_addr[1]),
    .key1_slot(key_slot[1]),
    .res0_valid(res0_valid),
    .res0_handle(res0_handle),
    .res0_hit(res0_hit),
    .res0_nexthop(res0_nexthop),
    .res0_length(res0_length),
    .res1_valid(res1_valid),
    .res1_handle(res1_handle),
    .res1_hit(res1_hit),
    .res1_nexthop(res1_nexthop),
    .res1_length(res1_length),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  string set_name = "basic";
  int failures = 0;
  bit checking = 1'b0;
  int stages_per_partition = 0;
  int trie_stages = 0;
  int latency = 0;
  int max_latency = 0;
  bit workload_run = 1'b0;
  real lookups_per_cycle = 0.0;

  function automatic void finish_bench();
    if (workload_run)
      $display("FIGURE lookups_per_cycle %0.4f", lookups_per_cycle);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE stages_per_partition %0d", stages_per_partition);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endfunction

  bit stop_now = 1'b0;

  function automatic void fail(input string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
    if (failures >= max_failures)
      stop_now = 1'b1;
  endfunction

  initial begin : stop_on_failures
    wait (stop_now);
    $display("stopping after %0d failures", failures);
    finish_bench();
  end

  // case files
  logic [127:0] program_words [FILE_WORDS];
  logic [127:0] prefix_words [FILE_WORDS];
  logic [127:0] key_words [FILE_WORDS];
  logic [127:0] move_words [FILE_WORDS];
  logic [127:0] entry_words [FILE_WORDS];
  int program_count;
  int prefix_count;
  int key_count;
  int move_count;
  int entry_count;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_words(input string file, output int count, input bit required);
    string path;
    path = $sformatf("tests/cases/%s/%s", set_name, file);
    count = 0;
    if (!file_exists(path)) begin
      if (required)
        fail($sformatf("case file %s is missing", path));
      return;
    end
    case (file)
      "program.hex": begin
        for (int i = 0; i < FILE_WORDS; i++) program_words[i] = '1;
        $readmemh(path, program_words);
        while (count < FILE_WORDS && program_words[count] !== '1) count++;
      end
      "prefixes.hex": begin
        for (int i = 0; i < FILE_WORDS; i++) prefix_words[i] = '1;
        $readmemh(path, prefix_words);
        while (count < FILE_WORDS && prefix_words[count] !== '1) count++;
      end
      "keys.hex": begin
        for (int i = 0; i < FILE_WORDS; i++) key_words[i] = '1;
        $readmemh(path, key_words);
        while (count < FILE_WORDS && key_words[count] !== '1) count++;
      end
      "moves.hex": begin
        for (int i = 0; i < FILE_WORDS; i++) move_words[i] = '1;
        $readmemh(path, move_words);
        while (count < FILE_WORDS && move_words[count] !== '1) count++;
      end
      default: begin
        for (int i = 0; i < FILE_WORDS; i++) entry_words[i] = '1;
        $readmemh(path, entry_words);
        while (count < FILE_WORDS && entry_words[count] !== '1) count++;
      end
    endcase
    if (count >= FILE_WORDS)
      fail($sformatf("%s has no terminator within %0d words", path, FILE_WORDS));
  endtask

  // secded (64,57)
  int data_position [57];
  int position_data [64];
  logic [56:0] check_mask [6];

  function automatic void secded_setup();
    int index;
    index = 0;
    for (int position = 0; position < 64; position++)
      position_data[position] = -1;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        data_position[index] = position;
        position_data[position] = index;
        for (int i = 0; i < 6; i++)
          check_mask[i][index] = position[i];
        index++;
      end
    end
  endfunction

  function automatic logic [5:0] check_bits(input logic [56:0] data);
    return {^(data & check_mask[5]), ^(data & check_mask[4]), ^(data & check_mask[3]), ^(data & check_mask[2]),
            ^(data & check_mask[1]), ^(data & check_mask[0])};
  endfunction

  function automatic logic [63:0] secded_encode(input logic [56:0] data);
    logic [63:0] word;
    word[56:0] = data;
    word[62:57] = check_bits(data);
    word[63] = ^word[62:0];
    return word;
  endfunction

  function automatic void secded_decode(input logic [63:0] word, output logic [56:0] data, output int state);
    logic [5:0] syndrome;
    data = word[56:0];
    syndrome = word[62:57] ^ check_bits(word[56:0]);
    if (^word == 1'b0) begin
      state = (syndrome == 0) ? STATE_CLEAN : STATE_UNCORRECTABLE;
    end else begin
      state = STATE_CORRECTED;
      if (syndrome != 0 && (syndrome & (syndrome - 6'd1)) != 0)
        data[position_data[syndrome]] = ~data[position_data[syndrome]];
    end
  endfunction

  // table image as written through the command interface
  logic [63:0] table_word [MAX_STAGES][POOL_ENTRIES];
  logic [56:0] table_data [MAX_STAGES][POOL_ENTRIES];
  int table_state [MAX_STAGES][POOL_ENTRIES];
  bit table_known [MAX_STAGES][POOL_ENTRIES];
  int error_entries = 0;

  function automatic void table_store(input int stage, input int address, input logic [63:0] word);
    logic [56:0] data;
    int state;
    if (table_known[stage][address] && table_state[stage][address] != STATE_CLEAN)
      error_entries--;
    secded_decode(word, data, state);
    table_word[stage][address] = word;
    table_data[stage][address] = data;
    table_state[stage][address] = state;
    table_known[stage][address] = 1'b1;
    if (state != STATE_CLEAN)
      error_entries++;
  endfunction

  // free map image
  bit map_used [MAX_STAGES][POOL_ENTRIES];

  function automatic void map_clear();
    for (int k = 0; k < MAX_STAGES; k++)
      for (int a = 0; a < POOL_ENTRIES; a++)
        map_used[k][a] = 1'b0;
  endfunction

  function automatic int map_find(input int stage, input int size_log2);
    int size;
    bit taken;
    size = 1 << size_log2;
    for (int base = 0; base < POOL_ENTRIES; base += size) begin
      taken = 1'b0;
      for (int i = 0; i < size; i++)
        taken |= map_used[stage][base + i];
      if (!taken)
        return base;
    end
    return -1;
  endfunction

  function automatic void map_set(input int stage, input int size_log2, input int base, input bit value);
    for (int i = 0; i < (1 << size_log2); i++)
      map_used[stage][base + i] = value;
  endfunction

  // trie walk over the table image
  int walk_reads;
  int walk_stage [MAX_STAGES];
  int walk_address [MAX_STAGES];
  logic walk_hit;
  logic [17:0] walk_nexthop;
  logic [6:0] walk_length;
  int walk_corrected;
  int walk_uncorrectable;
  bit walk_unknown;

  function automatic bit walk_read(input int stage, input int address);
    walk_stage[walk_reads] = stage;
    walk_address[walk_reads] = address;
    walk_reads++;
    if (!table_known[stage][address]) begin
      walk_unknown = 1'b1;
      return 1'b0;
    end
    if (table_state[stage][address] == STATE_CORRECTED)
      walk_corrected++;
    if (table_state[stage][address] == STATE_UNCORRECTABLE) begin
      walk_uncorrectable++;
      walk_hit = 1'b0;
      walk_nexthop = '0;
      walk_length = '0;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void walk(input logic family, input logic [7:0] vrf, input logic [63:0] address);
    logic [63:0] key;
    logic [8:0] node;
    logic [8:0] entry;
    logic [56:0] data;
    logic [3:0] plan [MAX_STAGES];
    int stride;
    walk_reads = 0;
    walk_hit = 1'b0;
    walk_nexthop = '0;
    walk_length = '0;
    walk_corrected = 0;
    walk_uncorrectable = 0;
    walk_unknown = 1'b0;
    key = address;
    node = {family, vrf};
    if (!walk_read(0, int'(node)))
      return;
    data = table_data[0][node];
    for (int g = 1; g < trie_stages; g++)
      plan[g] = data[9 + 4 * (g - 1) +: 4];
    node = data[8:0];
    for (int g = 1; g < trie_stages; g++) begin
      stride = int'(plan[g]);
      if (stride == 0)
        break;
      entry = node + 9'(key[63:56] >> (8 - stride));
      if (!walk_read(g, int'(entry)))
        return;
      data = table_data[g][entry];
      if (data[10]) begin
        walk_hit = 1'b1;
        walk_nexthop = data[28:11];
        walk_length = data[35:29];
      end
      if (!data[9])
        break;
      node = data[8:0];
      key = key << stride;
    end
  endfunction

  function automatic bit walk_touches(input int stage, input int address);
    for (int i = 0; i < walk_reads; i++)
      if (walk_stage[i] == stage && walk_address[i] == address)
        return 1'b1;
    return 1'b0;
  endfunction

  // route set and longest match
  logic pf_family [FILE_WORDS];
  logic [7:0] pf_vrf [FILE_WORDS];
  logic [63:0] pf_prefix [FILE_WORDS];
  int pf_length [FILE_WORDS];
  logic [17:0] pf_nexthop [FILE_WORDS];
  int pf_next [FILE_WORDS];
  int pf_head [POOL_ENTRIES];

  function automatic void prefixes_setup();
    for (int r = 0; r < POOL_ENTRIES; r++)
      pf_head[r] = -1;
    for (int i = prefix_count - 1; i >= 0; i--) begin
      pf_family[i] = prefix_words[i][127];
      pf_vrf[i] = prefix_words[i][126:119];
      pf_prefix[i] = prefix_words[i][118:55];
      pf_length[i] = int'(prefix_words[i][54:48]);
      pf_nexthop[i] = prefix_words[i][47:30];
      pf_next[i] = pf_head[{pf_family[i], pf_vrf[i]}];
      pf_head[{pf_family[i], pf_vrf[i]}] = i;
    end
  endfunction

  function automatic void longest_match(input logic family, input logic [7:0] vrf, input logic [63:0] address,
                                        output logic hit, output logic [17:0] nexthop, output logic [6:0] length);
    int best;
    logic [63:0] mask;
    best = -1;
    hit = 1'b0;
    nexthop = '0;
    length = '0;
    for (int i = pf_head[{family, vrf}]; i >= 0; i = pf_next[i]) begin
      mask = ~(64'hFFFF_FFFF_FFFF_FFFF >> pf_length[i]);
      if ((address & mask) == pf_prefix[i] && pf_length[i] > best) begin
        best = pf_length[i];
        hit = 1'b1;
        nexthop = pf_nexthop[i];
        length = 7'(pf_length[i]);
      end
    end
  endfunction

  // key pool from keys.hex and the route set
  logic pool_family [MAX_POOL];
  logic [7:0] pool_vrf [MAX_POOL];
  logic [63:0] pool_addr [MAX_POOL];
  logic pool_hit [MAX_POOL];
  logic [17:0] pool_nexthop [MAX_POOL];
  logic [6:0] pool_length [MAX_POOL];
  int pool_end [MAX_POOL];
  int pool_count = 0;
  int usable [MAX_POOL];
  int usable_count = 0;

  function automatic void pool_add(input logic family, input logic [7:0] vrf, input logic [63:0] address);
    if (pool_count >= MAX_POOL)
      return;
    pool_family[pool_count] = family;
    pool_vrf[pool_count] = vrf;
    pool_addr[pool_count] = family ? address : {address[63:32], 32'd0};
    longest_match(family, vrf, pool_addr[pool_count], pool_hit[pool_count], pool_nexthop[pool_count],
                  pool_length[pool_count]);
    pool_count++;
  endfunction

  // scoreboard
  typedef struct packed {
    logic [9:0] handle;
    logic hit;
    logic [17:0] nexthop;
    logic [6:0] length;
    logic loose;
    logic optional;
    logic first_taken;
    logic alternative;
    logic alt_hit;
    logic [17:0] alt_nexthop;
    logic [6:0] alt_length;
    longint sent;
    longint due;
  } expect_t;

  expect_t expect_q0 [$];
  expect_t expect_q1 [$];
  longint expected_corrected = 0;
  longint expected_uncorrectable = 0;
  bit enabled = 1'b0;
  bit enable_changing = 1'b0;
  bit enable_target = 1'b0;
  bit enable_switched [2];
  bit image_expect = 1'b0;
  bit switch_on = 1'b0;
  int switch_stage;
  int switch_address;
  logic [63:0] switch_word;
  bit entry_switched [2];
  bit event_log_on = 1'b0;
  longint event_sent [$];
  int event_corrected [$];
  int event_uncorrectable [$];
  longint window_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint window_to = 64'h7FFF_FFFF_FFFF_FFFF;
  longint window_results = 0;
  longint results_seen = 0;
  int lane_mode [2];
  int gap_percent = 70;
  bit slots_on [2];
  int slot_phase [2];
  int slot_grant [2];
  int focus_keys [$];
  bit focus_on [2];
  bit misuse_request [2];
  bit misuse_always [2];
  int directed_q0 [$];
  int directed_q1 [$];
  int directed_parity = -1;
  logic [9:0] next_handle [2];
  int core_reset_cycles = 0;
  int core_release_phase = -1;
  bit core_reset_active = 1'b0;
  int core_resets_done = 0;
  longint core_release_cycle = -100;
  longint quiet_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint quiet_to = 64'h7FFF_FFFF_FFFF_FFFF;
  longint dropped_due [2][$];
  logic [9:0] dropped_handle [2][$];
  int early_results = 0;
  event before_reg_edge;
  bit random_low_bits = 1'b1;

  // ERROR_SOURCE reference, built from the uncorrectable reads of the bench's own keys
  bit source_log_on = 1'b0;
  longint source_arrival [$];
  int source_lane [$];
  int source_stage [$];
  longint source_zero [$];
  longint core_reset_edge = 0;
  longint timed_cycle [2][$];
  int timed_key [2][$];
  int lane_focus [2][$];

  // A key driven in cycle c is sampled at edge c+1 and ends the evaluate cycle of west stage g at edge c+6+3g, one
  // edge later in the east across the channel register. Its event reaches ERROR_SOURCE two edges after that.
  function automatic int source_delay(input int stage);
    return 8 + 3 * stage + ((stage >= stages_per_partition) ? 1 : 0);
  endfunction

  function automatic void source_start();
    source_arrival.delete();
    source_lane.delete();
    source_stage.delete();
    source_zero.delete();
    source_zero.push_back(cycle);
    source_log_on = 1'b1;
  endfunction

  // the register after edge upto, when it was 0 before edge from
  function automatic logic [31:0] source_from(input longint from, input longint upto);
    longint first;
    int lane;
    int stage;
    int together;
    bit later;
    first = upto + 1;
    foreach (source_arrival[i])
      if (source_arrival[i] >= from && source_arrival[i] < first)
        first = source_arrival[i];
    if (first > upto)
      return '0;
    lane = 2;
    stage = MAX_STAGES;
    together = 0;
    later = 1'b0;
    foreach (source_arrival[i]) begin
      if (source_arrival[i] == first) begin
        together++;
        if (source_lane[i] < lane || (source_lane[i] == lane && source_stage[i] < stage)) begin
          lane = source_lane[i];
          stage = source_stage[i];
        end
      end else if (source_arrival[i] > first && source_arrival[i] <= upto) begin
        later = 1'b1;
      end
    end
    return {23'd0, together > 1 || later, 4'(stage), 2'd0, 1'(lane), 1'b1};
  endfunction

  function automatic logic [31:0] source_at(input longint upto);
    longint from;
    from = 0;
    foreach (source_zero[i])
      if (source_zero[i] <= upto && source_zero[i] > from)
        from = source_zero[i];
    return source_from(from, upto);
  endfunction

  function automatic int source_count(input longint from, input longint upto);
    int count;
    count = 0;
    foreach (source_arrival[i])
      if (source_arrival[i] >= from && source_arrival[i] <= upto)
        count++;
    return count;
  endfunction

  function automatic string source_text(input logic [31:0] value);
    return $sformatf("%08h (valid %0d lane %0d stage %0d more %0d)", value, value[0], value[1], value[7:4], value[8]);
  endfunction

  function automatic void schedule_key(input int lane, input int key, input longint at);
    int position;
    position = 0;
    while (position < timed_cycle[lane].size() && timed_cycle[lane][position] < at)
      position++;
    if (at <= cycle || (position < timed_cycle[lane].size() && timed_cycle[lane][position] == at)) begin
      fail($sformatf("bench: lane %0d cannot take a key timed for cycle %0d", lane, at));
      return;
    end
    timed_cycle[lane].insert(position, at);
    timed_key[lane].insert(position, key);
  endfunction

  function automatic int expect_size(input int lane);
    return (lane == 0) ? expect_q0.size() : expect_q1.size();
  endfunction

  function automatic void check_result(input int lane, input logic valid, input logic [9:0] handle,
                                       input logic hit, input logic [17:0] nexthop, input logic [6:0] length);
    expect_t item;
    bit have;
    int seen_latency;
    have = (lane == 0) ? (expect_q0.size() != 0) : (expect_q1.size() != 0);
    if (have)
      item = (lane == 0) ? expect_q0[0] : expect_q1[0];
    if (valid) begin
      results_seen++;
      if (cycle >= window_from && cycle < window_to)
        window_results++;
      if (!have || item.due > cycle) begin
        fail($sformatf("lane %0d: unexpected result handle %0d", lane, handle));
        return;
      end
    end
    if (!have || item.due > cycle)
      return;
    if (lane == 0)
      void'(expect_q0.pop_front());
    else
      void'(expect_q1.pop_front());
    if (!valid) begin
      if (item.first_taken)
        fail($sformatf("lane %0d: the key of the third cycle after the core reset (handle %0d) was not taken", lane,
                       item.handle));
      else if (!item.optional)
        fail($sformatf("lane %0d: result of handle %0d missing %0d cycles after its key", lane, item.handle,
                       item.due - item.sent - 1));
      return;
    end
    if (item.optional)
      early_results++;
    seen_latency = int'(cycle - item.sent - 1);
    if (seen_latency > max_latency)
      max_latency = seen_latency;
    if (handle != item.handle) begin
      fail($sformatf("lane %0d: handle %0d returned where %0d was due", lane, handle, item.handle));
      return;
    end

    // an entry rewritten under this key: once a key of the lane has read the new word, no later one reads the old
    if (item.alternative && hit == item.alt_hit && nexthop == item.alt_nexthop && length == item.alt_length) begin
      entry_switched[lane] = 1'b1;
      return;
    end
    if (item.alternative && entry_switched[lane] && hit == item.hit && nexthop == item.nexthop &&
        length == item.length) begin
      fail($sformatf("lane %0d handle %0d: the old entry was read after an earlier key had read the new one", lane,
                     handle));
      return;
    end

    // the same for the enable, when it changes under a key that has a match
    if (item.loose && item.hit && ((!hit && nexthop == 0 && length == 0) ||
                                   (hit == item.hit && nexthop == item.nexthop && length == item.length))) begin
      if (hit == enable_target)
        enable_switched[lane] = 1'b1;
      else if (enable_switched[lane])
        fail($sformatf("lane %0d handle %0d: the old enable was used after an earlier key had used the new one", lane,
                       handle));
      return;
    end
    if (item.loose && !hit && nexthop == 0 && length == 0)
      return;
    if (hit != item.hit || nexthop != item.nexthop || length != item.length)
      fail($sformatf("lane %0d handle %0d sent at %0d: hit %0d nexthop %0h length %0d, expected hit %0d nexthop %0h length %0d",
                     lane, handle, item.sent, hit, nexthop, length, item.hit, item.nexthop, item.length));
  endfunction

  // results that never came
  function automatic void expire_results(input int lane);
    expect_t item;
    while (expect_size(lane) != 0) begin
      item = (lane == 0) ? expect_q0[0] : expect_q1[0];
      if (item.due >= cycle)
        break;
      if (lane == 0)
        void'(expect_q0.pop_front());
      else
        void'(expect_q1.pop_front());
      fail($sformatf("lane %0d: result of handle %0d never came", lane, item.handle));
    end
  endfunction

  function automatic int pick_key(input int lane);
    int index;
    if (timed_cycle[lane].size() != 0 && timed_cycle[lane][0] <= cycle) begin
      if (timed_cycle[lane][0] < cycle)
        fail($sformatf("bench: lane %0d sent a key timed for cycle %0d late", lane, timed_cycle[lane][0]));
      void'(timed_cycle[lane].pop_front());
      return timed_key[lane].pop_front();
    end
    if (lane == 0 && directed_q0.size() != 0)
      return directed_q0.pop_front();
    if (lane == 1 && directed_q1.size() != 0)
      return directed_q1.pop_front();
    if (focus_on[lane] && lane_focus[lane].size() != 0)
      return lane_focus[lane][$urandom % lane_focus[lane].size()];
    if (focus_on[lane] && focus_keys.size() != 0)
      return focus_keys[$urandom % focus_keys.size()];
    index = int'($urandom % usable_count);
    return usable[index];
  endfunction

  function automatic void drive_lane(input int lane);
    bit slot_cycle;
    bit send;
    bit directed;
    bit timed;
    bit release_key;
    longint release_age;
    int index;
    logic [63:0] kept;
    expect_t item;
    // Each of the first three cycles after a core reset carries a key on both lanes, without a slot.
    release_age = cycle - core_release_cycle;
    release_key = release_age >= 0 && release_age < 3;
    // With the periodic slots off, a lane gets only the slots granted one at a time. A timed key takes the place of a
    // slot.
    timed = timed_cycle[lane].size() != 0 && timed_cycle[lane][0] <= cycle;
    if (release_key || timed) begin
      slot_cycle = 1'b0;
    end else if (slots_on[lane]) begin
      slot_cycle = (cycle + 1 + slot_phase[lane]) % 32 == 0;
    end else begin
      slot_cycle = slot_grant[lane] > 0;
      if (slot_cycle)
        slot_grant[lane]--;
    end
    directed = (lane == 0) ? (directed_q0.size() != 0) : (directed_q1.size() != 0);
    send = 1'b0;
    if (slot_cycle) begin
      send = misuse_request[lane] || misuse_always[lane];
      misuse_request[lane] = 1'b0;
    end else if (timed) begin
      send = 1'b1;
    end else if (directed) begin
      send = (directed_parity < 0) || (((cycle + 1) % 2) == directed_parity);
    end else begin
      case (lane_mode[lane])
        MODE_FULL: send = 1'b1;
        MODE_GAPS: send = ($urandom % 100) < gap_percent;
        default: send = 1'b0;
      endcase
    end
    if (release_key)
      send = 1'b1;
    if (usable_count == 0)
      send = 1'b0;
    key_slot[lane] = slot_cycle;
    key_valid[lane] = send;
    if (!send) begin
      key_handle[lane] = 10'($urandom);
      key_family[lane] = 1'($urandom);
      key_vrf[lane] = 8'($urandom);
      key_addr[lane] = {$urandom, $urandom};
      return;
    end
    index = pick_key(lane);
    key_handle[lane] = next_handle[lane];
    next_handle[lane] = next_handle[lane] + 10'd1;
    key_family[lane] = pool_family[index];
    key_vrf[lane] = pool_vrf[index];
    key_addr[lane] = pool_addr[index];
    if (!pool_family[index] && random_low_bits)
      key_addr[lane][31:0] = $urandom;
    if (!rst_n || core_reset_cycles > 0)
      return;

    // keys of the first two cycles after the release are dropped
    if (release_key && release_age < 2) begin
      dropped_due[lane].push_back(cycle + 1 + longint'(latency));
      dropped_handle[lane].push_back(key_handle[lane]);
      return;
    end
    item.handle = key_handle[lane];
    item.loose = enable_changing;
    item.optional = 1'b0;
    item.first_taken = release_key;
    item.alternative = 1'b0;
    item.alt_hit = 1'b0;
    item.alt_nexthop = '0;
    item.alt_length = '0;
    item.sent = cycle;
    item.due = cycle + 1 + longint'(latency);
    item.hit = 1'b0;
    item.nexthop = '0;
    item.length = '0;
    if (enabled || enable_changing) begin
      item.hit = pool_hit[index];
      item.nexthop = pool_nexthop[index];
      item.length = pool_length[index];
      if (error_entries != 0 || image_expect) begin
        walk(pool_family[index], pool_vrf[index], pool_addr[index]);
        expected_corrected += walk_corrected;
        expected_uncorrectable += walk_uncorrectable;
        if (source_log_on && walk_uncorrectable != 0) begin
          source_arrival.push_back(cycle + longint'(source_delay(walk_stage[walk_reads - 1])));
          source_lane.push_back(lane);
          source_stage.push_back(walk_stage[walk_reads - 1]);
        end
        if (event_log_on) begin
          event_sent.push_back(cycle);
          event_corrected.push_back(walk_corrected);
          event_uncorrectable.push_back(walk_uncorrectable);
        end
        item.hit = walk_hit;
        item.nexthop = walk_nexthop;
        item.length = walk_length;
      end

      // result of the same key once the word under rewrite is in place
      if (switch_on) begin
        kept = table_word[switch_stage][switch_address];
        table_store(switch_stage, switch_address, switch_word);
        walk(pool_family[index], pool_vrf[index], pool_addr[index]);
        table_store(switch_stage, switch_address, kept);
        item.alternative = walk_hit != item.hit || walk_nexthop != item.nexthop || walk_length != item.length;
        item.alt_hit = walk_hit;
        item.alt_nexthop = walk_nexthop;
        item.alt_length = walk_length;
      end
    end
    if (lane == 0)
      expect_q0.push_back(item);
    else
      expect_q1.push_back(item);
  endfunction

  // Results due in the first two cycles of a core reset may still come out, and none may come after them.
  function automatic void core_reset_starts();
    int keep;
    keep = 0;
    while (keep < expect_q0.size() && expect_q0[keep].due <= cycle + 2) begin
      expect_q0[keep].optional = 1'b1;
      keep++;
    end
    while (expect_q0.size() > keep)
      void'(expect_q0.pop_back());
    keep = 0;
    while (keep < expect_q1.size() && expect_q1[keep].due <= cycle + 2) begin
      expect_q1[keep].optional = 1'b1;
      keep++;
    end
    while (expect_q1.size() > keep)
      void'(expect_q1.pop_back());
    expected_corrected = 0;
    expected_uncorrectable = 0;
    enabled = 1'b0;
    quiet_from = cycle + 3;
    quiet_to = 64'h7FFF_FFFF_FFFF_FFFF;

    // ERROR_SOURCE is reset at the edge after the first that samples rst_n low, and no earlier read reaches it
    core_reset_edge = cycle + 1;
    if (source_log_on) begin
      source_zero.push_back(cycle + 2);
      for (int i = source_arrival.size() - 1; i >= 0; i--) begin
        if (source_arrival[i] >= cycle + 2) begin
          source_arrival.delete(i);
          source_lane.delete(i);
          source_stage.delete(i);
        end
      end
    end
  endfunction

  // no result from the third cycle of a core reset until the key of the third cycle after it
  function automatic void check_quiet(input int lane, input logic valid, input logic [9:0] handle);
    if (valid && cycle >= quiet_from && cycle <= quiet_to)
      fail($sformatf("lane %0d: result handle %0d in cycle %0d from the start of the core reset, where none may come",
                     lane, handle, cycle - quiet_from + 3));
    while (dropped_due[lane].size() != 0 && dropped_due[lane][0] <= cycle) begin
      if (dropped_due[lane][0] == cycle && valid)
        fail($sformatf("lane %0d: key of the first two cycles after the core reset (handle %0d) gave a result",
                       lane, dropped_handle[lane][0]));
      void'(dropped_due[lane].pop_front());
      void'(dropped_handle[lane].pop_front());
    end
  endfunction

  // reg_clk is clk divided by two, with rising edges aligned
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (!reg_clk) begin
      #(low_ns / 2.0);
      ->before_reg_edge;
    end
  end

  // Results are checked and keys driven at the falling edge of clk.
  always @(negedge clk) begin
    if (checking) begin
      check_quiet(0, res0_valid, res0_handle);
      check_quiet(1, res1_valid, res1_handle);
      check_result(0, res0_valid, res0_handle, res0_hit, res0_nexthop, res0_length);
      check_result(1, res1_valid, res1_handle, res1_hit, res1_nexthop, res1_length);
      expire_results(0);
      expire_results(1);
    end
    if (core_reset_cycles > 0) begin
      if (rst_n)
        core_reset_starts();
      rst_n = 1'b0;
      core_reset_cycles--;
    end else if (core_reset_active && (core_release_phase < 0 || int'(reg_clk) == core_release_phase)) begin
      rst_n = 1'b1;
      core_reset_active = 1'b0;
      core_resets_done++;
      core_release_cycle = cycle;
      quiet_to = cycle + 2 + longint'(latency);
    end
    drive_lane(0);
    drive_lane(1);
  end

  // register interface
  int axi_timeout = 4000;

  // Each channel runs in one process to keep the build small, because every call of a task is inlined.
  bit write_request = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] write_response;
  longint write_taken = 0;
  bit read_request = 1'b0;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_response;
  longint read_taken = 0;

  initial begin : write_channel
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int waited;
    forever begin
      wait (write_request);
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = write_address;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strobe;
      address_done = 1'b0;
      data_done = 1'b0;
      write_response = 2'b01;
      waited = 0;
      while (!(address_done && data_done) && waited <= axi_timeout) begin
        @(before_reg_edge);
        address_now = s_axil_awvalid && s_axil_awready;
        data_now = s_axil_wvalid && s_axil_wready;
        @(negedge clk);
        // The address stays and the data changes after the transfer, which the slave must ignore with valid low.
        if (address_now) begin
          address_done = 1'b1;
          s_axil_awvalid = 1'b0;
          write_taken = cycle;
        end
        if (data_now) begin
          data_done = 1'b1;
          s_axil_wvalid = 1'b0;
          s_axil_wdata = ~write_data;
          s_axil_wstrb = 4'hF;
        end
        waited++;
      end
      if (!(address_done && data_done)) begin
        fail($sformatf("write to %03h not accepted", write_address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end else begin
        waited = 0;
        forever begin
          @(before_reg_edge);
          if (s_axil_bvalid && s_axil_bready) begin
            write_response = s_axil_bresp;
            break;
          end
          if (++waited > axi_timeout) begin
            fail($sformatf("no write response from %03h", write_address));
            break;
          end
        end
        @(negedge clk);
      end
      write_request = 1'b0;
    end
  end

  initial begin : read_channel
    bit address_now;
    int waited;
    forever begin
      wait (read_request);
      s_axil_arvalid = 1'b1;
      s_axil_araddr = read_address;
      read_data = '0;
      read_response = 2'b01;
      waited = 0;
      address_now = 1'b0;
      while (!address_now && waited <= axi_timeout) begin
        @(before_reg_edge);
        address_now = s_axil_arvalid && s_axil_arready;
        @(negedge clk);
        if (address_now) begin
          s_axil_arvalid = 1'b0;
          s_axil_araddr = 12'($urandom);
          read_taken = cycle;
        end
        waited++;
      end
      if (!address_now) begin
        fail($sformatf("read of %03h not accepted", read_address));
        s_axil_arvalid = 1'b0;
      end else begin
        waited = 0;
        forever begin
          @(before_reg_edge);
          if (s_axil_rvalid && s_axil_rready) begin
            read_data = s_axil_rdata;
            read_response = s_axil_rresp;
            break;
          end
          if (++waited > axi_timeout) begin
            fail($sformatf("no read data from %03h", read_address));
            break;
          end
        end
        @(negedge clk);
      end
      read_request = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    response = read_response;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response != OKAY)
      fail($sformatf("write of %08h to %03h answered %0d", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %03h answered %0d", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value,
                     mask));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // command interface
  logic [63:0] data_cache;
  bit data_cache_valid = 1'b0;
  logic [8:0] parent_cache;
  bit parent_cache_valid = 1'b0;
  int command_timeout = 40000;

  task automatic set_data(input logic [63:0] data);
    if (!data_cache_valid || data_cache[31:0] != data[31:0])
      write_register(REG_DATA_LO, data[31:0]);
    if (!data_cache_valid || data_cache[63:32] != data[63:32])
      write_register(REG_DATA_HI, data[63:32]);
    data_cache = data;
    data_cache_valid = 1'b1;
  endtask

  task automatic set_parent(input logic [8:0] parent);
    if (!parent_cache_valid || parent_cache != parent)
      write_register(REG_PARENT, {23'd0, parent});
    parent_cache = parent;
    parent_cache_valid = 1'b1;
  endtask

  function automatic logic [31:0] command_word(input logic [3:0] opcode, input int stage, input int size_log2,
                                               input int address, input logic lane, input logic enable_value);
    logic [31:0] word;
    word = '0;
    word[3:0] = opcode;
    word[7:4] = 4'(stage);
    word[11:8] = 4'(size_log2);
    word[12] = lane;
    word[13] = enable_value;
    word[24:16] = 9'(address);
    return word;
  endfunction

  // init reads 1 only during and after a core reset
  bit init_allowed = 1'b1;

  task automatic wait_idle(output logic [31:0] status);
    int polls;
    polls = 0;
    forever begin
      read_register(REG_STATUS, status);
      if (status[31:12] != 0 || (status[1] && !init_allowed))
        fail($sformatf("STATUS reads %08h while a command runs", status));
      if (!status[0])
        break;
      if (++polls > command_timeout) begin
        fail("engine stays busy");
        break;
      end
    end
  endtask

  bit command_request = 1'b0;
  logic [31:0] command_issue;
  logic [3:0] command_code;
  logic [8:0] command_result;
  logic [22:0] command_result_high;

  initial begin : command_channel
    logic [31:0] status;
    logic [31:0] word;
    logic [1:0] response;
    forever begin
      wait (command_request);
      axi_write(REG_CMD, command_issue, 4'hF, response);
      if (response != OKAY)
        fail($sformatf("command %08h answered %0d", command_issue, response));
      wait_idle(status);
      command_code = status[11:8];
      command_result = '0;
      if (command_issue[3:0] == OP_ALLOC || command_issue[3:0] == OP_MOVE) begin
        read_register(REG_RESULT, word);
        command_result = word[8:0];
        command_result_high = word[31:9];
      end
      command_request = 1'b0;
    end
  end

  task automatic command(input logic [3:0] opcode, input int stage, input int size_log2, input int address,
                         input logic lane, input logic enable_value, output logic [3:0] code,
                         output logic [8:0] result);
    command_issue = command_word(opcode, stage, size_log2, address, lane, enable_value);
    command_request = 1'b1;
    wait (!command_request);
    code = command_code;
    result = command_result;
  endtask

  function automatic bit command_valid(input logic [3:0] opcode, input int stage, input int size_log2,
                                       input int address);
    case (opcode)
      OP_ALLOC: return stage >= 1 && stage < trie_stages && size_log2 >= 1 && size_log2 <= 8;
      OP_FREE, OP_MOVE:
        return stage >= 1 && stage < trie_stages && size_log2 >= 1 && size_log2 <= 8 &&
               (address % (1 << size_log2)) == 0;
      OP_WRITE, OP_WRITE_RAW, OP_READ: return stage >= 0 && stage < trie_stages;
      OP_SET_ENABLE, OP_CLEAR: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // commands and their expected outcome
  int last_result = 0;

  task automatic run_alloc(input int stage, input int size_log2, output int base);
    logic [3:0] code;
    logic [8:0] result;
    int predicted;
    predicted = command_valid(OP_ALLOC, stage, size_log2, 0) ? map_find(stage, size_log2) : -2;
    command(OP_ALLOC, stage, size_log2, 0, 1'b0, 1'b0, code, result);
    base = -1;
    if (predicted == -2) begin
      if (code != RES_INVALID)
        fail($sformatf("alloc stage %0d size %0d: result %0d, expected INVALID", stage, size_log2, code));
    end else if (predicted < 0) begin
      if (code != RES_NO_SPACE)
        fail($sformatf("alloc stage %0d size %0d: result %0d, expected NO_SPACE", stage, size_log2, code));
    end else if (code != RES_OK || int'(result) != predicted) begin
      fail($sformatf("alloc stage %0d size %0d: result %0d base %0d, expected OK base %0d", stage, size_log2, code,
                     result, predicted));
    end else begin
      map_set(stage, size_log2, predicted, 1'b1);
      base = predicted;
      last_result = predicted;
    end
    if (int'(result) != last_result || command_result_high != 0)
      fail($sformatf("RESULT reads %0d after an alloc, expected %0d", result, last_result));
  endtask

  task automatic run_free(input int stage, input int size_log2, input int base);
    logic [3:0] code;
    logic [8:0] result;
    bit valid;
    valid = command_valid(OP_FREE, stage, size_log2, base);
    command(OP_FREE, stage, size_log2, base, 1'b0, 1'b0, code, result);
    if (code != (valid ? RES_OK : RES_INVALID))
      fail($sformatf("free stage %0d size %0d base %0d: result %0d", stage, size_log2, base, code));
    if (valid)
      map_set(stage, size_log2, base, 1'b0);
  endtask

  task automatic run_write(input int stage, input int address, input logic [63:0] data, input bit raw);
    logic [3:0] code;
    logic [8:0] result;
    bit valid;
    valid = command_valid(OP_WRITE, stage, 0, address);
    set_data(raw ? data : {7'd0, data[56:0]});
    command(raw ? OP_WRITE_RAW : OP_WRITE, stage, 0, address, 1'b0, 1'b0, code, result);
    if (code != (valid ? RES_OK : RES_INVALID))
      fail($sformatf("write stage %0d address %0d: result %0d", stage, address, code));
    if (valid)
      table_store(stage, address, raw ? data : secded_encode(data[56:0]));
  endtask

  task automatic run_read(input int stage, input int address, input logic lane);
    logic [3:0] code;
    logic [8:0] result;
    logic [3:0] expected;
    logic [31:0] low;
    logic [31:0] high;
    command(OP_READ, stage, 0, address, lane, 1'b0, code, result);
    if (!command_valid(OP_READ, stage, 0, address)) begin
      if (code != RES_INVALID)
        fail($sformatf("read stage %0d: result %0d, expected INVALID", stage, code));
      return;
    end
    if (!table_known[stage][address])
      return;
    case (table_state[stage][address])
      STATE_CLEAN: expected = RES_OK;
      STATE_CORRECTED: expected = RES_CORRECTED;
      default: expected = RES_UNCORRECTABLE;
    endcase
    if (code != expected)
      fail($sformatf("read stage %0d address %0d lane %0d: result %0d, expected %0d", stage, address, lane, code,
                     expected));
    read_register(REG_RDATA_LO, low);
    read_register(REG_RDATA_HI, high);
    if ({high[24:0], low} != table_data[stage][address] || high[31:25] != 0)
      fail($sformatf("read stage %0d address %0d lane %0d: data %015h, expected %015h", stage, address, lane,
                     {high[24:0], low}, table_data[stage][address]));
  endtask

  // move, stopped by the first uncorrectable read
  task automatic run_move(input int stage, input int size_log2, input int base, input int parent,
                         output int new_base, output logic [3:0] code);
    logic [8:0] result;
    int predicted;
    int stop;
    logic [3:0] expected;
    logic [56:0] data;
    predicted = map_find(stage, size_log2);
    stop = -1;
    expected = RES_OK;
    if (!command_valid(OP_MOVE, stage, size_log2, base))
      expected = RES_INVALID;
    else if (predicted < 0)
      expected = RES_NO_SPACE;
    else begin
      for (int i = 0; i < (1 << size_log2); i++)
        if (stop < 0 && table_state[stage][base + i] == STATE_UNCORRECTABLE)
          stop = i;
      if (stop >= 0 || table_state[stage - 1][parent] == STATE_UNCORRECTABLE)
        expected = RES_UNCORRECTABLE;
    end
    set_parent(9'(parent));
    command(OP_MOVE, stage, size_log2, base, 1'b0, 1'b0, code, result);
    new_base = base;
    if (expected != RES_OK && int'(result) != last_result)
      fail($sformatf("RESULT reads %0d after a move that ended %0d, expected %0d", result, code, last_result));
    if (code != expected) begin
      fail($sformatf("move stage %0d size %0d base %0d: result %0d, expected %0d", stage, size_log2, base, code,
                     expected));
      return;
    end
    if (expected == RES_INVALID || expected == RES_NO_SPACE)
      return;
    for (int i = 0; i < (1 << size_log2) && (stop < 0 || i < stop); i++)
      if (table_known[stage][base + i])
        table_store(stage, predicted + i, secded_encode(table_data[stage][base + i]));
    if (expected == RES_UNCORRECTABLE)
      return;
    if (int'(result) != predicted)
      fail($sformatf("move stage %0d base %0d: new base %0d, expected %0d", stage, base, result, predicted));
    data = table_data[stage - 1][parent];
    data[8:0] = 9'(predicted);
    table_store(stage - 1, parent, secded_encode(data));
    map_set(stage, size_log2, predicted, 1'b1);
    map_set(stage, size_log2, base, 1'b0);
    new_base = predicted;
    last_result = predicted;
  endtask

  task automatic run_set_enable(input logic value);
    logic [3:0] code;
    logic [8:0] result;
    enable_target = value;
    enable_switched[0] = 1'b0;
    enable_switched[1] = 1'b0;
    enable_changing = 1'b1;
    $display("cycle %0d: set enable %0d", cycle, value);
    command(OP_SET_ENABLE, 0, 0, 0, 1'b0, value, code, result);
    if (code != RES_OK)
      fail($sformatf("set enable %0d: result %0d", value, code));
    enabled = value;
    wait_cycles(2);
    enable_changing = 1'b0;
  endtask

  task automatic run_clear();
    logic [3:0] code;
    logic [8:0] result;
    command(OP_CLEAR, 0, 0, 0, 1'b0, 1'b0, code, result);
    if (code != RES_OK)
      fail($sformatf("clear: result %0d", code));
  endtask

  // table commands, run by one process for the same reason
  int operation_kind = 0;
  bit operation_request = 1'b0;
  int operation_stage;
  int operation_size;
  int operation_address;
  int operation_parent;
  logic [63:0] operation_data;
  bit operation_flag;
  int operation_base;
  logic [3:0] operation_code;

  initial begin : operation_channel
    forever begin
      wait (operation_request);
      case (operation_kind)
        1: run_alloc(operation_stage, operation_size, operation_base);
        2: run_free(operation_stage, operation_size, operation_address);
        3: run_write(operation_stage, operation_address, operation_data, operation_flag);
        4: run_read(operation_stage, operation_address, operation_flag);
        5: run_move(operation_stage, operation_size, operation_address, operation_parent, operation_base,
                    operation_code);
        6: run_set_enable(operation_flag);
        default: run_clear();
      endcase
      operation_request = 1'b0;
    end
  end

  task automatic operation(input int kind);
    operation_kind = kind;
    operation_request = 1'b1;
    wait (!operation_request);
  endtask

  task automatic do_alloc(input int stage, input int size_log2, output int base);
    operation_stage = stage;
    operation_size = size_log2;
    operation(1);
    base = operation_base;
  endtask

  task automatic do_free(input int stage, input int size_log2, input int base);
    operation_stage = stage;
    operation_size = size_log2;
    operation_address = base;
    operation(2);
  endtask

  task automatic do_write(input int stage, input int address, input logic [63:0] data, input bit raw);
    operation_stage = stage;
    operation_address = address;
    operation_data = data;
    operation_flag = raw;
    operation(3);
  endtask

  task automatic do_read(input int stage, input int address, input logic lane);
    operation_stage = stage;
    operation_address = address;
    operation_flag = lane;
    operation(4);
  endtask

  task automatic do_move(input int stage, input int size_log2, input int base, input int parent,
                         output int new_base, output logic [3:0] code);
    operation_stage = stage;
    operation_size = size_log2;
    operation_address = base;
    operation_parent = parent;
    operation(5);
    new_base = operation_base;
    code = operation_code;
  endtask

  task automatic do_set_enable(input logic value);
    operation_flag = value;
    operation(6);
  endtask

  task automatic do_clear();
    operation(7);
  endtask

  // table build from the command program
  // A reset that left the tables intact needs only the commands that set the free map and the enable.
  task automatic run_program(input bit map_only);
    logic [127:0] word;
    logic [3:0] opcode;
    int stage;
    int size_log2;
    int address;
    logic [3:0] expected;
    int base;
    logic [3:0] code;
    logic [8:0] result;
    for (int n = 0; n < program_count; n++) begin
      word = program_words[n];
      opcode = word[127:124];
      stage = int'(word[123:120]);
      size_log2 = int'(word[119:116]);
      address = int'(word[115:107]);
      expected = word[33:30];
      if (map_only && opcode != OP_ALLOC && opcode != OP_FREE && opcode != OP_SET_ENABLE)
        continue;
      case (opcode)
        OP_ALLOC: begin
          do_alloc(stage, size_log2, base);
          if (expected == RES_OK && base != int'(word[29:21]))
            fail($sformatf("program line %0d: alloc gave %0d, the program expects %0d", n + 1, base, word[29:21]));
          if (expected != RES_OK && base >= 0)
            fail($sformatf("program line %0d: alloc succeeded, the program expects %0d", n + 1, expected));
        end
        OP_FREE: do_free(stage, size_log2, address);
        OP_WRITE: do_write(stage, address, word[97:34], 1'b0);
        OP_WRITE_RAW: do_write(stage, address, word[97:34], 1'b1);
        OP_READ: do_read(stage, address, word[20]);
        OP_MOVE: begin
          do_move(stage, size_log2, address, int'(word[106:98]), base, code);
          if (code != expected)
            fail($sformatf("program line %0d: move result %0d, the program expects %0d", n + 1, code, expected));
        end
        OP_SET_ENABLE: do_set_enable(word[19]);
        OP_CLEAR: do_clear();
        default: begin
          command(opcode, stage, size_log2, address, word[20], word[19], code, result);
          if (code != expected)
            fail($sformatf("program line %0d: result %0d, the program expects %0d", n + 1, code, expected));
        end
      endcase
    end
  endtask

  // pool of usable keys, each checked against the walk of the built table
  int walk_end_count [MAX_STAGES][2];

  task automatic build_pool();
    logic [63:0] address;
    logic [63:0] mask;
    int length;
    int unknown;
    pool_count = 0;
    for (int i = 0; i < key_count; i++) begin
      pool_add(key_words[i][127], key_words[i][126:119], key_words[i][118:55]);
      if (pool_hit[i] != key_words[i][54] || (key_words[i][54] &&
          (pool_nexthop[i] != key_words[i][53:36] || pool_length[i] != key_words[i][35:29])))
        fail($sformatf("keys.hex line %0d: the route set gives hit %0d nexthop %0h length %0d, the file %0d %0h %0d",
                       i + 1, pool_hit[i], pool_nexthop[i], pool_length[i], key_words[i][54], key_words[i][53:36],
                       key_words[i][35:29]));
    end
    for (int i = 0; i < prefix_count; i++) begin
      length = pf_length[i];
      mask = 64'hFFFF_FFFF_FFFF_FFFF >> length;
      address = pf_prefix[i] | ({$urandom, $urandom} & mask);
      pool_add(pf_family[i], pf_vrf[i], address);
      pool_add(pf_family[i], pf_vrf[i], pf_prefix[i] | mask);
    end
    usable_count = 0;
    unknown = 0;
    for (int k = 0; k < MAX_STAGES; k++) begin
      walk_end_count[k][0] = 0;
      walk_end_count[k][1] = 0;
    end
    for (int i = 0; i < pool_count; i++) begin
      walk(pool_family[i], pool_vrf[i], pool_addr[i]);
      pool_end[i] = walk_stage[walk_reads - 1];
      if (walk_unknown) begin
        unknown++;
        continue;
      end
      if (walk_hit != pool_hit[i] || walk_nexthop != pool_nexthop[i] || walk_length != pool_length[i])
        fail($sformatf("key %0d/%0d/%016h: the table gives hit %0d nexthop %0h length %0d, the route set %0d %0h %0d",
                       pool_family[i], pool_vrf[i], pool_addr[i], walk_hit, walk_nexthop, walk_length, pool_hit[i],
                       pool_nexthop[i], pool_length[i]));
      walk_end_count[pool_end[i]][pool_family[i]]++;
      usable[usable_count++] = i;
    end
    $display("key pool: %0d keys, %0d usable, %0d reach an entry that was never written", pool_count, usable_count,
             unknown);
    if (usable_count == 0)
      fail("no usable key");
  endtask

  // table image against the route set
  task automatic check_image();
    int wrong;
    wrong = 0;
    for (int i = 0; i < usable_count; i++) begin
      walk(pool_family[usable[i]], pool_vrf[usable[i]], pool_addr[usable[i]]);
      if (walk_unknown || walk_hit != pool_hit[usable[i]] || walk_nexthop != pool_nexthop[usable[i]] ||
          walk_length != pool_length[usable[i]])
        wrong++;
    end
    if (wrong != 0 || error_entries != 0)
      fail($sformatf("bench: the table image left %0d keys with another answer and %0d entries with errors", wrong,
                     error_entries));
  endtask

  // blocks of the built trie with their parents
  int block_stage [MAX_BLOCKS];
  int block_size [MAX_BLOCKS];
  int block_base [MAX_BLOCKS];
  int block_parent [MAX_BLOCKS];
  int block_root [MAX_BLOCKS];
  int block_count = 0;

  function automatic logic [3:0] root_stride(input int root, input int stage);
    return table_data[0][root][9 + 4 * (stage - 1) +: 4];
  endfunction

  function automatic void find_blocks();
    int next;
    int stage;
    int base;
    int child;
    logic [56:0] data;
    block_count = 0;
    for (int root = 0; root < POOL_ENTRIES; root++) begin
      if (!table_known[0][root] || table_state[0][root] != STATE_CLEAN || root_stride(root, 1) == 0)
        continue;
      if (block_count >= MAX_BLOCKS)
        break;
      block_stage[block_count] = 1;
      block_size[block_count] = int'(root_stride(root, 1));
      block_base[block_count] = int'(table_data[0][root][8:0]);
      block_parent[block_count] = root;
      block_root[block_count] = root;
      block_count++;
    end
    next = 0;
    while (next < block_count) begin
      stage = block_stage[next];
      base = block_base[next];
      if (stage + 1 < trie_stages && root_stride(block_root[next], stage + 1) != 0) begin
        for (int i = 0; i < (1 << block_size[next]); i++) begin
          child = base + i;
          if (child >= POOL_ENTRIES || !table_known[stage][child])
            continue;
          data = table_data[stage][child];
          if (!data[9] || block_count >= MAX_BLOCKS)
            continue;
          block_stage[block_count] = stage + 1;
          block_size[block_count] = int'(root_stride(block_root[next], stage + 1));
          block_base[block_count] = int'(data[8:0]);
          block_parent[block_count] = child;
          block_root[block_count] = block_root[next];
          block_count++;
        end
      end
      next++;
    end
  endfunction

  function automatic bit block_written(input int index);
    for (int i = 0; i < (1 << block_size[index]); i++)
      if (!table_known[block_stage[index]][block_base[index] + i])
        return 1'b0;
    return 1'b1;
  endfunction

  // traffic control
  task automatic traffic(input int mode0, input int mode1);
    lane_mode[0] = mode0;
    lane_mode[1] = mode1;
  endtask

  task automatic drain();
    int waited;
    traffic(MODE_IDLE, MODE_IDLE);
    waited = 0;
    while ((expect_size(0) != 0 || expect_size(1) != 0 || directed_q0.size() != 0 || directed_q1.size() != 0 ||
            timed_cycle[0].size() != 0 || timed_cycle[1].size() != 0) && waited < 4 * latency + 200) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(4);
  endtask

  task automatic start_up();
    logic [31:0] data;
    logic [31:0] status;
    for (int lane = 0; lane < 2; lane++) begin
      lane_mode[lane] = MODE_IDLE;
      slots_on[lane] = 1'b1;
      slot_phase[lane] = lane * 11;
      slot_grant[lane] = 0;
      focus_on[lane] = 1'b0;
      misuse_request[lane] = 1'b0;
      misuse_always[lane] = 1'b0;
      next_handle[lane] = 10'(lane * 512);
      key_valid[lane] = 1'b0;
      key_slot[lane] = 1'b0;
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    while (reg_clk)
      @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    @(negedge clk);
    read_register(REG_ID, data);
    if (data != 32'h4C50_4D01)
      fail($sformatf("ID reads %08h", data));
    read_register(REG_CONFIG, data);
    stages_per_partition = int'(data[3:0]);
    trie_stages = int'(data[8:4]);
    latency = int'(data[15:9]);
    $display("config: %0d stages a partition, %0d trie stages, latency %0d", stages_per_partition, trie_stages,
             latency);
    if (stages_per_partition < 5 || stages_per_partition > 6 || trie_stages != 2 * stages_per_partition ||
        latency != 6 * stages_per_partition + 5 || data[31:16] != 0) begin
      fail($sformatf("CONFIG reads %08h", data));
      stages_per_partition = 5;
      trie_stages = 10;
      latency = 35;
    end
    wait_idle(status);
    init_allowed = 1'b0;
    if (status[2] || !status[3])
      fail($sformatf("STATUS after reset reads %08h, expected enable 0 and rebuild 1", status));
  endtask

  task automatic build_tables();
    logic [31:0] status;
    map_clear();
    for (int k = 0; k < MAX_STAGES; k++)
      for (int a = 0; a < POOL_ENTRIES; a++) begin
        table_known[k][a] = 1'b0;
        table_state[k][a] = STATE_CLEAN;
      end
    error_entries = 0;
    run_program(1'b0);
    read_register(REG_STATUS, status);
    if (!status[2] || status[3])
      fail($sformatf("STATUS after the program reads %08h, expected enable 1 and rebuild 0", status));
  endtask

  // The table image is kept across a core reset, because the SRAMs keep their contents.
  task automatic rebuild_tables(input bit full);
    logic [31:0] status;
    bit moves;
    moves = 1'b0;
    for (int n = 0; n < program_count; n++)
      moves |= program_words[n][127:124] == OP_MOVE;
    map_clear();
    run_program(!full && !moves);
    read_register(REG_STATUS, status);
    if (!status[2] || status[3])
      fail($sformatf("STATUS after the rebuild reads %08h, expected enable 1 and rebuild 0", status));
  endtask

  task automatic check_counters(input string what);
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    read_register(REG_CORRECTED, corrected);
    read_register(REG_UNCORRECTABLE, uncorrectable);
    if (corrected != 32'(expected_corrected) || uncorrectable != 32'(expected_uncorrectable))
      fail($sformatf("%s: counters read %0d corrected and %0d uncorrectable, expected %0d and %0d", what, corrected,
                     uncorrectable, expected_corrected, expected_uncorrectable));
  endtask

  task automatic clear_counters();
    do_clear();
    expected_corrected = 0;
    expected_uncorrectable = 0;
  endtask

  // listed moves
  int move_stage [FILE_WORDS];
  int move_size [FILE_WORDS];
  int move_base [FILE_WORDS];
  int move_parent [FILE_WORDS];

  function automatic void moves_setup();
    for (int i = 0; i < move_count; i++) begin
      move_stage[i] = int'(move_words[i][127:124]);
      move_size[i] = int'(move_words[i][123:120]);
      move_base[i] = int'(move_words[i][119:111]);
      move_parent[i] = int'(move_words[i][110:102]);
    end
  endfunction

  task automatic move_listed(input int index);
    int new_base;
    logic [3:0] code;
    do_move(move_stage[index], move_size[index], move_base[index], move_parent[index], new_base, code);
    if (code == RES_OK)
      move_base[index] = new_base;
  endtask

  // entries.hex against the table image
  task automatic check_entries();
    int stage;
    int address;
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < entry_count; i++) begin
      stage = int'(entry_words[i][127:124]);
      address = int'(entry_words[i][123:115]);
      if (!table_known[stage][address] || table_word[stage][address] != entry_words[i][114:51]) begin
        if (mismatches < 3)
          fail($sformatf("entries.hex line %0d: stage %0d address %0d holds %016h after the program, the file %016h",
                         i + 1, stage, address, table_word[stage][address], entry_words[i][114:51]));
        mismatches++;
      end
    end
  endtask

  task automatic start_command(input logic [3:0] opcode, input int stage, input int size_log2, input int address,
                               input logic lane, input logic enable_value);
    logic [1:0] response;
    axi_write(REG_CMD, command_word(opcode, stage, size_log2, address, lane, enable_value), 4'hF, response);
    if (response != OKAY)
      fail($sformatf("command %0d answered %0d", opcode, response));
  endtask

  function automatic int keys_through(input int stage, input int address, input int limit, ref int list [$]);
    list.delete();
    for (int i = 0; i < usable_count && list.size() < limit; i++) begin
      walk(pool_family[usable[i]], pool_vrf[usable[i]], pool_addr[usable[i]]);
      if (walk_touches(stage, address))
        list.push_back(usable[i]);
    end
    return list.size();
  endfunction

  task automatic send_keys(input int lane, ref int list [$], input int parity);
    directed_parity = parity;
    foreach (list[i]) begin
      if (lane == 0)
        directed_q0.push_back(list[i]);
      else
        directed_q1.push_back(list[i]);
    end
    drain();
    directed_parity = -1;
  endtask

  // Traffic is quiet around the raw writes, so that every counted event is known.
  task automatic load_counters();
    int list [$];
    int root;
    logic [63:0] clean;
    int mode0;
    int mode1;
    mode0 = lane_mode[0];
    mode1 = lane_mode[1];
    drain();
    root = {pool_family[usable[usable_count - 1]], pool_vrf[usable[usable_count - 1]]};
    clean = table_word[0][root];
    void'(keys_through(0, root, 6, list));
    do_write(0, root, clean ^ 64'h80, 1'b1);
    send_keys(0, list, -1);
    do_write(0, root, clean ^ 64'h180, 1'b1);
    send_keys(1, list, -1);
    do_write(0, root, clean, 1'b1);
    check_counters("counters loaded");
    if (expected_corrected == 0 || expected_uncorrectable == 0)
      fail("bench: counters not loaded");
    traffic(mode0, mode1);
  endtask

  // full-rate traffic with moves
  task automatic test_workload();
    longint from;
    int rounds;
    int moves_done;
    workload_run = 1'b1;
    traffic(MODE_FULL, MODE_FULL);
    wait_cycles(latency + 8);
    while ((cycle + 1) % 32 != 0)
      @(negedge clk);
    from = cycle + 1;
    window_from = from;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    rounds = 2;
    if ($value$plusargs("rounds=%d", rounds)) begin
    end
    moves_done = 0;
    if (move_count == 0)
      fail("the workload set lists no block to move");
    for (int r = 0; r < rounds; r++)
      for (int i = 0; i < move_count; i++) begin
        move_listed(i);
        moves_done++;
      end
    window_to = from + ((cycle + 64 - from) / 32) * 32;
    while (cycle <= window_to)
      @(negedge clk);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    lookups_per_cycle = real'(window_results) / real'(window_to - window_from);
    $display("workload: %0d moves, %0d results in %0d cycles", moves_done, window_results, window_to - window_from);
    if (window_results * 32 != (window_to - window_from) * 62)
      fail($sformatf("%0d results in %0d cycles, expected 62 in every 32", window_results, window_to - window_from));
    for (int i = 0; i < move_count; i++)
      for (int a = 0; a < (1 << move_size[i]); a++)
        do_read(move_stage[i], move_base[i] + a, 1'(a));
  endtask

  // core reset alone
  task automatic after_core_reset(input string what, input logic [11:0] first_read);
    logic [31:0] status;
    logic [31:0] first_status;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] word;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    // command and register read in the first register cycle after the reset
    fork
      axi_write(REG_CMD, command_word(OP_CLEAR, 0, 0, 0, 1'b0, 1'b0), 4'hF, write_response);
      axi_read(first_read, first_status, read_response);
    join
    if (write_response != SLVERR)
      fail($sformatf("%s: command in the first cycle after the core reset answered %0d, expected SLVERR", what,
                     write_response));
    if (first_read == REG_ERROR_SOURCE) begin
      if (read_response != OKAY || first_status != 0)
        fail($sformatf("%s: ERROR_SOURCE in the first cycle after the core reset reads %s (response %0d), expected 0",
                       what, source_text(first_status), read_response));
    end else if (read_response != OKAY || !first_status[0] || !first_status[1])
      fail($sformatf("%s: STATUS in the first cycle after the core reset reads %08h (response %0d), expected busy and init",
                     what, first_status, read_response));
    read_register(REG_STATUS, status);
    if (!status[0] || !status[1])
      fail($sformatf("%s: STATUS reads %08h during the map clear, expected busy and init", what, status));
    axi_write(REG_CMD, command_word(OP_CLEAR, 0, 0, 0, 1'b0, 1'b0), 4'hF, write_response);
    if (write_response != SLVERR)
      fail($sformatf("%s: command during the map clear answered %0d, expected SLVERR", what, write_response));
    wait_idle(status);
    init_allowed = 1'b0;
    if (status[1] || status[2] || !status[3] || status[7:4] != 0 || status[11:8] != RES_OK)
      fail($sformatf("%s: STATUS after the map clear reads %08h, expected enable 0, rebuild 1, no flags, result OK",
                     what, status));
    read_register(REG_CORRECTED, corrected);
    read_register(REG_UNCORRECTABLE, uncorrectable);
    if (corrected != 0 || uncorrectable != 0)
      fail($sformatf("%s: counters read %0d and %0d after the core reset", what, corrected, uncorrectable));
    last_result = 0;
    expect_register(REG_RESULT, 32'd0, '1, $sformatf("%s: RESULT", what));
    expect_register(REG_RDATA_LO, 32'd0, '1, $sformatf("%s: RDATA_LO", what));
    expect_register(REG_RDATA_HI, 32'd0, '1, $sformatf("%s: RDATA_HI", what));
  endtask

  // The register domain takes the command at the first edge of the core reset (mode 1), one cycle before it (mode 2),
  // or at the register edge after it, where the reset starts on the edge between two register edges (mode 3).
  task automatic raise_into_reset(input logic [31:0] word, input int length, input int mode, input string what);
    int waited;
    logic [1:0] expected;
    string when;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_CMD;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = word;
    s_axil_wstrb = 4'hF;
    waited = 0;
    forever begin
      if (mode == 3) begin
        // awready seen in the clk cycle after a register edge means that the write is taken at the next one
        @(negedge clk);
        #(low_ns / 2.0);
        if (reg_clk && s_axil_awready && s_axil_wready) begin
          rst_n = 1'b0;
          core_reset_starts();
          core_reset_cycles = length;
          core_reset_active = 1'b1;
          @(before_reg_edge);
          if (core_reset_edge != cycle)
            fail($sformatf("bench: %s: core reset from edge %0d, write aimed at edge %0d", what, core_reset_edge,
                           cycle + 1));
          @(negedge clk);
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          break;
        end
      end else begin
        @(before_reg_edge);
        if (s_axil_awready && s_axil_wready) begin
          if (mode == 1) begin
            if (!rst_n)
              fail($sformatf("bench: %s: core reset already under way", what));
            rst_n = 1'b0;
            core_reset_starts();
            core_reset_cycles = length;
            core_reset_active = 1'b1;
          end
          @(negedge clk);
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          if (mode == 2) begin
            core_reset_cycles = length;
            core_reset_active = 1'b1;
          end
          break;
        end
        @(negedge clk);
      end
      if (++waited > axi_timeout) begin
        fail($sformatf("%s: command before the core reset not accepted", what));
        break;
      end
    end
    waited = 0;
    forever begin
      @(before_reg_edge);
      if (s_axil_bvalid)
        break;
      if (++waited > axi_timeout) begin
        fail($sformatf("%s: no response to the command raised into the core reset", what));
        break;
      end
    end

    // the gate closes at the edge after the first that samples rst_n low
    expected = OKAY;
    when = "in the cycle before the core reset";
    if (mode == 1)
      when = "at the first edge of the core reset";
    if (mode == 3) begin
      expected = SLVERR;
      when = "at the second edge of the core reset";
    end
    if (s_axil_bresp != expected)
      fail($sformatf("%s: command taken %s answered %0d, expected %0d", what, when, s_axil_bresp, expected));
    @(negedge clk);
  endtask

  // CMD write and STATUS read taken together at the first edge that samples rst_n high, a register edge
  task automatic command_at_release(input string what);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] status;
    wait (core_reset_cycles == 0);
    @(before_reg_edge);
    core_release_phase = 0;
    fork
      axi_write(REG_CMD, command_word(OP_SET_ENABLE, 0, 0, 0, 1'b0, 1'b1), 4'hF, write_response);
      axi_read(REG_STATUS, status, read_response);
    join
    if (write_taken != core_release_cycle + 1 || read_taken != core_release_cycle + 1)
      fail($sformatf("bench: %s: CMD and STATUS taken at edges %0d and %0d, aimed at the release edge %0d", what,
                     write_taken, read_taken, core_release_cycle + 1));
    if (write_response != SLVERR)
      fail($sformatf("%s: command at the first edge after the core reset answered %0d, expected SLVERR", what,
                     write_response));
    if (read_response != OKAY || !status[0] || !status[1])
      fail($sformatf("%s: STATUS at the first edge after the core reset reads %08h (response %0d), expected busy and init",
                     what, status, read_response));
  endtask

  task automatic core_reset_checked(input int length, input int release_phase, input string what,
                                    input int raise_mode, input logic [31:0] raise_word);
    int done_before;
    int early_before;
    $display("cycle %0d: core %s", cycle, what);
    init_allowed = 1'b1;
    done_before = core_resets_done;
    early_before = early_results;
    core_release_phase = release_phase;
    if (raise_mode == 0) begin
      core_reset_cycles = length;
      core_reset_active = 1'b1;
    end else begin
      raise_into_reset(raise_word, length, raise_mode, what);
    end
    if (length >= 16) begin
      logic [1:0] response;
      logic [31:0] status;
      while (rst_n)
        @(negedge clk);
      wait_cycles(2);
      axi_write(REG_CMD, command_word(OP_CLEAR, 0, 0, 0, 1'b0, 1'b0), 4'hF, response);
      if (response != SLVERR)
        fail($sformatf("%s: command during the core reset answered %0d, expected SLVERR", what, response));
      read_register(REG_STATUS, status);
      if (!status[0] || !status[1])
        fail($sformatf("%s: STATUS reads %08h during the core reset, expected busy and init", what, status));
      if (rst_n)
        fail($sformatf("%s: core reset ended before the checks inside it", what));
    end
    // Phase 2 matches no reg_clk level, so the reset is held until the accesses are aimed at its release.
    if (release_phase == 2)
      command_at_release(what);
    wait (core_resets_done != done_before);
    $display("cycle %0d: released, %0d results came in the first two cycles of the reset", cycle,
             early_results - early_before);
    data_cache_valid = 1'b0;
    parent_cache_valid = 1'b0;
    map_clear();
    after_core_reset(what, REG_STATUS);
  endtask

  task automatic test_core_reset();
    int base;
    int root;
    logic [1:0] response;
    logic [31:0] status;
    logic [31:0] corrected;
    traffic(MODE_FULL, MODE_FULL);
    wait_cycles(100);

    // counters made nonzero, then cleared by the reset
    root = {pool_family[usable[0]], pool_vrf[usable[0]]};
    do_write(0, root, table_word[0][root] ^ 64'h10, 1'b1);
    wait_cycles(100);
    read_register(REG_CORRECTED, corrected);
    if (corrected == 0)
      fail("no corrected event counted before the core reset");

    // reset in mid-traffic at the edge where an alloc is raised
    core_reset_checked(24, 0, "reset after a raised command", 1,
                       command_word(OP_ALLOC, trie_stages - 1, 1, 0, 1'b0, 1'b0));
    do_alloc(trie_stages - 1, 8, base);
    if (base != 0)
      fail($sformatf("first 256-entry block after the core reset at %0d", base));
    do_alloc(trie_stages - 1, 8, base);
    do_alloc(trie_stages - 1, 8, base);
    do_free(trie_stages - 1, 8, 0);
    do_free(trie_stages - 1, 8, 256);
    $display("cycle %0d: free map rebuild", cycle);
    rebuild_tables(1'b0);
    wait_cycles(200);

    // table write raised at the first edge of a reset, with accesses at the first edge after it
    set_data({7'd0, table_data[0][root] ^ 57'h100});
    core_reset_checked(24, 2, "reset at a raised table write", 1, command_word(OP_WRITE, 0, 0, root, 1'b0, 1'b0));
    do_read(0, root, 1'b0);
    do_read(0, root, 1'b1);
    rebuild_tables(1'b0);
    wait_cycles(200);

    // reset in mid-move
    set_parent(9'(move_parent[0]));
    start_command(OP_MOVE, move_stage[0], move_size[0], move_base[0], 1'b0, 1'b0);
    wait_cycles(150);
    read_register(REG_STATUS, status);
    if (!status[0])
      fail("move finished before the core reset could hit it");
    for (int i = 0; i < (1 << move_size[0]); i++)
      table_known[move_stage[0]][map_find(move_stage[0], move_size[0]) + i] = 1'b0;
    core_reset_checked(17, 1, "reset in mid-move", 0, 0);
    $display("cycle %0d: table rebuild", cycle);
    rebuild_tables(1'b1);
    wait_cycles(200);

    // reset with gaps in traffic, just after an enable was raised
    traffic(MODE_GAPS, MODE_IDLE);
    do_set_enable(1'b0);
    core_reset_checked(40, -1, "reset after a raised enable", 2,
                       command_word(OP_SET_ENABLE, 0, 0, 0, 1'b0, 1'b1));
    traffic(MODE_FULL, MODE_GAPS);
    wait_cycles(2 * latency);
    read_register(REG_STATUS, status);
    if (status[2])
      fail("the enable raised before the core reset was executed after it");
    rebuild_tables(1'b0);

    // resets of the minimum length let no stale key through
    for (int length = 4; length <= 5; length++) begin
      traffic(MODE_FULL, MODE_FULL);
      wait_cycles(200);
      core_reset_checked(length, length - 4, $sformatf("reset of %0d cycles", length), length == 5 ? 3 : 0,
                         command_word(OP_SET_ENABLE, 0, 0, 0, 1'b0, 1'b1));
      do_set_enable(1'b1);
    end
    source_across_core_reset();
    traffic(MODE_FULL, MODE_FULL);
    wait_cycles(300);
  endtask

  // register reset alone
  task automatic register_reset(input int length, input string what);
    logic [31:0] data;
    reg_rst_n = 1'b0;
    for (int n = 0; n < length; n++) begin
      @(before_reg_edge);
      if (n >= 1 && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail($sformatf("%s: register interface not quiet in reset (aw %0d w %0d ar %0d b %0d r %0d)", what,
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      @(negedge clk);
    end
    data_cache_valid = 1'b0;
    parent_cache_valid = 1'b0;
    reg_rst_n = 1'b1;
  endtask

  // The reset is sampled at the first register edge after the one that takes the CMD write, which is the first edge
  // at which the register file could see the acknowledge.
  task automatic command_into_register_reset(input logic [31:0] word, input string what);
    int waited;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_CMD;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = word;
    s_axil_wstrb = 4'hF;
    waited = 0;
    forever begin
      @(before_reg_edge);
      if (s_axil_awready && s_axil_wready)
        break;
      @(negedge clk);
      if (++waited > axi_timeout) begin
        fail($sformatf("%s: command not accepted", what));
        break;
      end
    end
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (s_axil_bvalid && s_axil_bresp != OKAY)
      fail($sformatf("%s: command answered %0d", what, s_axil_bresp));
    register_reset(2, what);
  endtask

  // CMD write and STATUS read offered together in the first register cycle after the reset
  task automatic command_after_register_reset(input logic [31:0] word, input string what, output bit accepted,
                                              output bit busy_seen);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] status;
    fork
      axi_write(REG_CMD, word, 4'hF, write_response);
      axi_read(REG_STATUS, status, read_response);
    join
    if (write_taken != read_taken)
      fail($sformatf("%s: CMD write and STATUS read taken %0d cycles apart", what, write_taken - read_taken));
    if (read_response != OKAY)
      fail($sformatf("%s: STATUS read in the first cycle answered %0d", what, read_response));
    busy_seen = status[0];
    accepted = write_response == OKAY;
    $display("cycle %0d: %s: STATUS %08h, CMD answered %0d", cycle, what, status, write_response);
    if (write_response != (busy_seen ? SLVERR : OKAY))
      fail($sformatf("%s: CMD in the first cycle answered %0d with STATUS.busy %0d", what, write_response,
                     busy_seen));
  endtask

  task automatic test_reg_reset();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    logic [8:0] result;
    int index;
    int predicted;
    logic [56:0] parent_data;
    int stage;
    int first;
    int second;
    int block;
    bit accepted;
    bit busy_seen;
    logic [31:0] word;
    traffic(MODE_FULL, MODE_FULL);
    wait_cycles(100);

    // reset in mid-move
    index = 0;
    for (int i = 0; i < move_count; i++)
      if (move_size[i] > move_size[index])
        index = i;
    predicted = map_find(move_stage[index], move_size[index]);
    set_parent(9'(move_parent[index]));
    start_command(OP_MOVE, move_stage[index], move_size[index], move_base[index], 1'b0, 1'b0);
    wait_cycles(120);
    register_reset(12, "reset in mid-move");
    axi_read(REG_STATUS, status, response);
    expect_register(REG_DATA_LO, 32'd0, '1, "DATA_LO after the register reset");
    expect_register(REG_DATA_HI, 32'd0, '1, "DATA_HI after the register reset");
    expect_register(REG_PARENT, 32'd0, '1, "PARENT after the register reset");
    expect_register(REG_CMD, 32'd0, '1, "CMD after the register reset");
    if (response != OKAY)
      fail($sformatf("STATUS read in the first cycle after the register reset answered %0d", response));
    if (!status[0])
      fail("the move was not running after the register reset; it is too short for this test");
    wait_idle(status);
    read_register(REG_RESULT, data);
    if (status[11:8] != RES_OK || int'(data[8:0]) != predicted)
      fail($sformatf("move across the register reset: result %0d base %0d, expected OK base %0d", status[11:8],
                     data[8:0], predicted));
    for (int i = 0; i < (1 << move_size[index]); i++)
      table_store(move_stage[index], predicted + i,
                  secded_encode(table_data[move_stage[index]][move_base[index] + i]));
    parent_data = table_data[move_stage[index] - 1][move_parent[index]];
    parent_data[8:0] = 9'(predicted);
    table_store(move_stage[index] - 1, move_parent[index], secded_encode(parent_data));
    map_set(move_stage[index], move_size[index], predicted, 1'b1);
    map_set(move_stage[index], move_size[index], move_base[index], 1'b0);
    move_base[index] = predicted;
    last_result = predicted;
    wait_cycles(100);

    // reset while idle, with a write in the first cycle after it
    register_reset(5, "reset while idle");
    axi_write(REG_DATA_LO, 32'hC0DE_5EED, 4'hF, response);
    if (response != OKAY)
      fail($sformatf("write in the first cycle after the register reset answered %0d", response));
    expect_register(REG_DATA_LO, 32'hC0DE_5EED, '1, "DATA_LO after the register reset");
    expect_register(REG_ID, 32'h4C50_4D01, '1, "ID after the register reset");
    read_register(REG_STATUS, status);
    if (!status[2] || status[3])
      fail($sformatf("STATUS after the register reset reads %08h", status));

    // reset at the acknowledge of an alloc, another alloc in the first cycle after it
    stage = trie_stages - 1;
    word = command_word(OP_ALLOC, stage, 1, 0, 1'b0, 1'b0);
    first = map_find(stage, 1);
    map_set(stage, 1, first, 1'b1);
    second = map_find(stage, 1);
    map_set(stage, 1, first, 1'b0);
    wait_idle(status);
    command_into_register_reset(word, "reset at the acknowledge of an alloc");
    command_after_register_reset(word, "alloc after the reset at the acknowledge", accepted, busy_seen);
    wait_idle(status);
    map_set(stage, 1, first, 1'b1);
    last_result = first;
    if (accepted) begin
      map_set(stage, 1, second, 1'b1);
      last_result = second;
    end
    read_register(REG_RESULT, data);
    if (status[11:8] != RES_OK || data != 32'(last_result))
      fail($sformatf("alloc across the register reset: result %0d base %0d, expected OK base %0d", status[11:8],
                     data, last_result));
    expect_register(REG_CMD, accepted ? word : 32'd0, '1, "CMD after the alloc across the register reset");
    do_alloc(stage, 1, block);
    do_free(stage, 1, first);
    if (accepted)
      do_free(stage, 1, second);
    if (block >= 0)
      do_free(stage, 1, block);

    // A free waits the drain time, so the engine is still busy in the first cycle after the reset.
    do_alloc(stage, 2, block);
    command_into_register_reset(command_word(OP_FREE, stage, 2, block, 1'b0, 1'b0),
                                "reset at the acknowledge of a free");
    command_after_register_reset(word, "alloc after the reset at the acknowledge of a free", accepted, busy_seen);
    if (!busy_seen || accepted)
      fail($sformatf("alloc in the first cycle after the reset, within the drain of a free: busy %0d, accepted %0d",
                     busy_seen, accepted));
    wait_idle(status);
    map_set(stage, 2, block, 1'b0);
    if (accepted) begin
      last_result = map_find(stage, 1);
      map_set(stage, 1, last_result, 1'b1);
    end
    if (status[11:8] != RES_OK)
      fail($sformatf("free across the register reset: result %0d", status[11:8]));
    expect_register(REG_CMD, accepted ? word : 32'd0, '1, "CMD after the free across the register reset");
    do_alloc(stage, 2, second);
    if (second != block)
      fail($sformatf("block freed across the register reset not given again: %0d, expected %0d", second, block));
    if (second >= 0)
      do_free(stage, 2, second);

    // move back under traffic
    move_listed(index);
    for (int a = 0; a < (1 << move_size[index]); a++)
      do_read(move_stage[index], move_base[index] + a, 1'(a));
    source_across_register_reset();
    traffic(MODE_FULL, MODE_FULL);
    wait_cycles(200);
  endtask

  // slot markers
  task automatic test_slots();
    logic [31:0] status;
    int root;
    longint from;
    int free_entry;

    // idle gaps and marked slots while writes complete
    for (int pass = 0; pass < 3; pass++) begin
      gap_percent = (pass == 0) ? 90 : (pass == 1) ? 40 : 5;
      traffic(MODE_GAPS, MODE_GAPS);
      for (int i = 0; i < 4; i++) begin
        root = {pool_family[usable[i * 7 % usable_count]], pool_vrf[usable[i * 7 % usable_count]]};
        do_write(0, root, {7'd0, table_data[0][root]}, 1'b0);
      end
      traffic(MODE_IDLE, MODE_GAPS);
      wait_cycles(150);
      traffic(MODE_FULL, MODE_IDLE);
      wait_cycles(100);
    end

    // valid and slot together on lane 0, then lane 1
    traffic(MODE_FULL, MODE_FULL);
    clear_counters();
    misuse_request[0] = 1'b1;
    wait_cycles(80);
    read_register(REG_STATUS, status);
    if (!status[6] || status[7])
      fail($sformatf("STATUS after a misused slot on lane 0 reads %08h", status));
    clear_counters();
    read_register(REG_STATUS, status);
    if (status[6] || status[7])
      fail($sformatf("STATUS after CLEAR reads %08h", status));
    misuse_request[1] = 1'b1;
    wait_cycles(80);
    read_register(REG_STATUS, status);
    if (status[6] || !status[7])
      fail($sformatf("STATUS after a misused slot on lane 1 reads %08h", status));

    // a misused slot carries no maintenance access
    free_entry = map_find(1, 1);
    misuse_always[1] = 1'b1;
    wait_cycles(40);
    set_data(64'h1234_5678);
    start_command(OP_WRITE, 1, 0, free_entry, 1'b0, 1'b0);
    wait_cycles(300);
    read_register(REG_STATUS, status);
    if (!status[0])
      fail("a write completed with only misused slots on lane 1");
    misuse_always[1] = 1'b0;
    wait_idle(status);
    if (status[11:8] != RES_OK)
      fail($sformatf("write after misused slots: result %0d", status[11:8]));
    table_store(1, free_entry, secded_encode(57'h1234_5678));
    do_read(1, free_entry, 1'b0);
    do_read(1, free_entry, 1'b1);
    clear_counters();

    // starvation of lane 1 under full traffic, then of lane 0 while idle
    slots_on[1] = 1'b0;
    from = cycle;
    set_data(64'h0ABC_DEF0);
    start_command(OP_WRITE, 1, 0, free_entry, 1'b0, 1'b0);
    while (cycle < from + 850)
      @(negedge clk);
    read_register(REG_STATUS, status);
    if (!status[0] || status[4] || status[5])
      fail($sformatf("STATUS 850 cycles into starvation reads %08h, expected busy and no starve flag", status));
    while (cycle < from + 1200)
      @(negedge clk);
    read_register(REG_STATUS, status);
    if (!status[0] || status[4] || !status[5])
      fail($sformatf("STATUS 1200 cycles into starvation of lane 1 reads %08h, expected busy and starve1", status));
    slots_on[1] = 1'b1;
    wait_idle(status);
    if (status[11:8] != RES_OK || !status[5])
      fail($sformatf("STATUS after starvation reads %08h, expected OK with starve1 kept", status));
    table_store(1, free_entry, secded_encode(57'h0ABC_DEF0));
    do_read(1, free_entry, 1'b1);
    clear_counters();
    read_register(REG_STATUS, status);
    if (status[5] || status[4])
      fail($sformatf("STATUS after CLEAR reads %08h", status));
    traffic(MODE_IDLE, MODE_GAPS);
    slots_on[0] = 1'b0;
    from = cycle;
    start_command(OP_READ, 1, 0, free_entry, 1'b0, 1'b0);
    while (cycle < from + 1200)
      @(negedge clk);
    read_register(REG_STATUS, status);
    if (!status[0] || !status[4] || status[5])
      fail($sformatf("STATUS 1200 cycles into starvation of lane 0 reads %08h, expected busy and starve0", status));
    slots_on[0] = 1'b1;
    wait_idle(status);
    if (status[11:8] != RES_OK)
      fail($sformatf("read after starvation: result %0d", status[11:8]));
    expect_register(REG_RDATA_LO, 32'h0ABC_DEF0, '1, "read after starvation");
    clear_counters();
    data_cache_valid = 1'b0;
    move_lane1_gaps();
    write_under_lookups();
    free_under_lookups();
    traffic(MODE_FULL, MODE_FULL);
    wait_cycles(200);
  endtask

  // Lane 1 gets one marked slot for each copy and then none for a while, so the parent write waits there after lane 0
  // has made it. The move needs 2^s + 1 lane 1 slots and cannot end before the last one.
  task automatic move_lane1_gaps();
    int list [$];
    int block;
    int stage;
    int size_log2;
    int old_base;
    int new_base;
    int parent;
    int base;
    bit reused;
    bit ended;
    longint from;
    logic [1:0] response;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] move_word;
    logic [56:0] entry;

    // a small block whose old base is the first fit once the move has freed it
    find_blocks();
    block = -1;
    reused = 1'b0;
    for (int i = 0; i < block_count && !reused; i++) begin
      if (block_stage[i] < 2 || block_size[i] > 2 || !block_written(i) ||
          keys_through(block_stage[i] - 1, block_parent[i], 16, list) == 0)
        continue;
      new_base = map_find(block_stage[i], block_size[i]);
      if (new_base < 0)
        continue;
      map_set(block_stage[i], block_size[i], new_base, 1'b1);
      map_set(block_stage[i], block_size[i], block_base[i], 1'b0);
      reused = map_find(block_stage[i], block_size[i]) == block_base[i];
      map_set(block_stage[i], block_size[i], block_base[i], 1'b1);
      map_set(block_stage[i], block_size[i], new_base, 1'b0);
      if (block < 0 || reused)
        block = i;
    end
    if (block < 0) begin
      fail("no block of at most four entries to move with lane 1 short of slots");
      return;
    end
    stage = block_stage[block];
    size_log2 = block_size[block];
    old_base = block_base[block];
    parent = block_parent[block];
    new_base = map_find(stage, size_log2);
    void'(keys_through(stage - 1, parent, 16, list));
    focus_keys = list;
    focus_on[1] = 1'b1;
    traffic(MODE_FULL, MODE_FULL);
    wait_cycles(latency + 32);

    // lane 1 gets one slot for each copy
    $display("cycle %0d: move of stage %0d block %0d (%0d entries) with lane 1 given one slot at a time, %0d keys",
             cycle, stage, old_base, 1 << size_log2, list.size());
    slots_on[1] = 1'b0;
    set_parent(9'(parent));
    move_word = command_word(OP_MOVE, stage, size_log2, old_base, 1'b0, 1'b0);
    start_command(OP_MOVE, stage, size_log2, old_base, 1'b0, 1'b0);
    for (int n = 0; n < (1 << size_log2); n++) begin
      wait_cycles(250);
      slot_grant[1] = 1;
    end

    // no lane 1 slot for the parent write: lane 0 goes on, and the old block stays in use
    from = cycle;
    axi_write(REG_CMD, command_word(OP_ALLOC, stage, size_log2, 0, 1'b0, 1'b0), 4'hF, response);
    if (response != SLVERR)
      fail($sformatf("alloc while the parent write waits for a lane 1 slot answered %0d", response));
    ended = 1'b0;
    while (cycle < from + 600 && !ended) begin
      read_register(REG_STATUS, status);
      read_register(REG_RESULT, data);
      ended = !status[0] || data != 32'(last_result);
    end
    if (ended)
      fail($sformatf("move ended without a lane 1 slot for its parent write: STATUS %08h, RESULT %0d", status, data));
    expect_register(REG_CMD, move_word, '1, "CMD after an alloc refused during the move");

    // slots back
    from = cycle;
    slots_on[1] = 1'b1;
    wait_idle(status);
    $display("cycle %0d: move ended %0d cycles after lane 1's slots returned", cycle, cycle - from);
    read_register(REG_RESULT, data);
    if (status[11:8] != RES_OK || data != 32'(new_base))
      fail($sformatf("move with lane 1 short of slots: result %0d base %0d, expected OK base %0d", status[11:8],
                     data, new_base));
    for (int i = 0; i < (1 << size_log2); i++)
      table_store(stage, new_base + i, secded_encode(table_data[stage][old_base + i]));
    entry = table_data[stage - 1][parent];
    entry[8:0] = 9'(new_base);
    table_store(stage - 1, parent, secded_encode(entry));
    map_set(stage, size_log2, new_base, 1'b1);
    map_set(stage, size_log2, old_base, 1'b0);
    block_base[block] = new_base;
    last_result = new_base;

    // old block reused with other data under the same keys
    do_alloc(stage, size_log2, base);
    if (reused && base != old_base)
      fail($sformatf("alloc after the move gave %0d, expected the freed old block %0d", base, old_base));
    if (base >= 0) begin
      for (int i = 0; i < (1 << size_log2); i++) begin
        entry = '0;
        entry[10] = 1'b1;
        entry[28:11] = 18'h3FFFF;
        entry[35:29] = 7'd127;
        do_write(stage, base + i, {7'd0, entry}, 1'b0);
      end
      wait_cycles(300);
      do_free(stage, size_log2, base);
    end
    focus_on[1] = 1'b0;
  endtask

  // A node entry with a match is rewritten twice, its next hop inverted and back, under full traffic of the keys
  // that read it. Keys ahead of the marked slot that carries the write read the old word and keys behind it the
  // new one, so each lane changes over once.
  task automatic write_under_lookups();
    int list [$];
    int key;
    int last;
    int stage;
    int address;
    logic [56:0] data;
    logic [31:0] status;
    key = -1;
    for (int i = 0; i < usable_count && key < 0; i++) begin
      walk(pool_family[usable[i]], pool_vrf[usable[i]], pool_addr[usable[i]]);
      last = walk_reads - 1;
      if (walk_stage[last] >= 1 && table_data[walk_stage[last]][walk_address[last]][10] &&
          table_state[walk_stage[last]][walk_address[last]] == STATE_CLEAN)
        key = usable[i];
    end
    if (key < 0) begin
      fail("no key ends its walk on a node entry with a match");
      return;
    end
    walk(pool_family[key], pool_vrf[key], pool_addr[key]);
    stage = walk_stage[walk_reads - 1];
    address = walk_address[walk_reads - 1];
    void'(keys_through(stage, address, 16, list));
    focus_keys = list;
    focus_on[0] = 1'b1;
    focus_on[1] = 1'b1;
    traffic(MODE_FULL, MODE_FULL);
    image_expect = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      data = table_data[stage][address];
      data[28:11] = ~data[28:11];
      switch_stage = stage;
      switch_address = address;
      switch_word = secded_encode(data);
      entry_switched[0] = 1'b0;
      entry_switched[1] = 1'b0;
      switch_on = 1'b1;

      // keys sent a latency ahead of the command may already be behind the slot that carries it
      wait_cycles(latency + 8);
      set_data({7'd0, data});
      start_command(OP_WRITE, stage, 0, address, 1'b0, 1'b0);
      wait_idle(status);
      if (status[11:8] != RES_OK)
        fail($sformatf("write under lookups: result %0d", status[11:8]));
      table_store(stage, address, switch_word);
      switch_on = 1'b0;
      wait_cycles(latency + 8);
      $display("cycle %0d: stage %0d entry %0d rewritten under %0d keys, new word seen on lanes %0d %0d", cycle,
               stage, address, list.size(), entry_switched[0], entry_switched[1]);
    end
    drain();
    image_expect = 1'b0;
    focus_on[0] = 1'b0;
    focus_on[1] = 1'b0;
  endtask

  // A block is copied by software, its parent repointed, and the old block freed at once while keys that read the
  // old parent are still on their way to it. The free must hold the engine busy for the drain time, after which the
  // old block is allocated again and filled with traps.
  task automatic free_under_lookups();
    int list [$];
    int block;
    int stage;
    int size_log2;
    int old_base;
    int new_base;
    int base;
    int parent;
    longint taken;
    logic [56:0] entry;
    logic [31:0] status;
    find_blocks();
    block = -1;
    for (int i = 0; i < block_count && block < 0; i++)
      if (block_stage[i] >= 2 && block_size[i] <= 2 && block_written(i) &&
          keys_through(block_stage[i] - 1, block_parent[i], 16, list) != 0)
        block = i;
    if (block < 0) begin
      fail("no block of at most four entries with keys through it to free");
      return;
    end
    stage = block_stage[block];
    size_log2 = block_size[block];
    old_base = block_base[block];
    parent = block_parent[block];
    void'(keys_through(stage - 1, parent, 16, list));
    focus_keys = list;
    focus_on[0] = 1'b1;
    focus_on[1] = 1'b1;
    traffic(MODE_FULL, MODE_FULL);

    // copy and repoint
    do_alloc(stage, size_log2, new_base);
    if (new_base < 0) begin
      fail("no room to copy a block before freeing it");
      return;
    end
    for (int i = 0; i < (1 << size_log2); i++)
      do_write(stage, new_base + i, {7'd0, table_data[stage][old_base + i]}, 1'b0);
    entry = table_data[stage - 1][parent];
    entry[8:0] = 9'(new_base);
    do_write(stage - 1, parent, {7'd0, entry}, 1'b0);

    // free with keys in flight
    $display("cycle %0d: stage %0d block %0d freed under %0d keys", cycle, stage, old_base, list.size());
    start_command(OP_FREE, stage, size_log2, old_base, 1'b0, 1'b0);
    taken = write_taken;
    wait_idle(status);
    if (status[11:8] != RES_OK)
      fail($sformatf("free under lookups: result %0d", status[11:8]));
    if (read_taken < taken + longint'(latency))
      fail($sformatf("free ended within %0d cycles of its CMD write, inside the drain of %0d", read_taken - taken,
                     latency));
    map_set(stage, size_log2, old_base, 1'b0);

    // the freed block again, filled with traps at once
    do_alloc(stage, size_log2, base);
    for (int i = 0; i < (1 << size_log2) && base >= 0; i++) begin
      entry = '0;
      entry[10] = 1'b1;
      entry[28:11] = 18'h3FFFF;
      entry[35:29] = 7'd127;
      do_write(stage, base + i, {7'd0, entry}, 1'b0);
    end
    wait_cycles(2 * latency);
    if (base >= 0)
      do_free(stage, size_log2, base);
    focus_on[0] = 1'b0;
    focus_on[1] = 1'b0;
  endtask

  // invalid and refused commands, register interface corners
  task automatic test_commands();
    logic [31:0] data;
    logic [31:0] old;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [3:0] code;
    logic [8:0] result;
    logic [31:0] status;
    int base;
    int bases [$];
    int stage;
    traffic(MODE_FULL, MODE_FULL);

    // read-only and unmapped registers
    for (int r = 0; r < 9; r++) begin
      logic [11:0] address;
      address = (r == 0) ? REG_ID : (r == 1) ? REG_CONFIG : (r == 2) ? REG_STATUS : (r == 3) ? REG_RESULT :
                (r == 4) ? REG_RDATA_LO : (r == 5) ? REG_RDATA_HI : (r == 6) ? REG_CORRECTED :
                (r == 7) ? REG_UNCORRECTABLE : REG_ERROR_SOURCE;
      read_register(address, old);
      axi_write(address, 32'h5A5A_A5A5, 4'hF, response);
      if (response != SLVERR)
        fail($sformatf("write to read-only %03h answered %0d", address, response));
      if (r < 2 || r == 3)
        expect_register(address, old, '1, "read-only register after a write");
    end
    for (int r = 0; r < 4; r++) begin
      logic [11:0] address;
      address = (r == 0) ? 12'h034 : (r == 1) ? 12'h100 : (r == 2) ? 12'h7FC : 12'hFFC;
      axi_read(address, data, response);
      if (response != DECERR || data != 0)
        fail($sformatf("read of unmapped %03h: data %08h response %0d, expected 0 and DECERR", address, data,
                       response));
      axi_write(address, 32'hFFFF_FFFF, 4'hF, response);
      if (response != DECERR)
        fail($sformatf("write to unmapped %03h answered %0d", address, response));
    end

    // byte strobes and a read beside a write in the same cycle
    write_register(REG_DATA_LO, 32'h1122_3344);
    axi_write(REG_DATA_LO, 32'hAABB_CCDD, 4'b0101, response);
    expect_register(REG_DATA_LO, 32'h11BB_33DD, '1, "DATA_LO after a strobed write");
    write_register(REG_DATA_HI, 32'h0000_0001);
    fork
      axi_write(REG_DATA_HI, 32'h0000_0002, 4'hF, response);
      axi_read(REG_DATA_HI, data, read_response);
    join
    if (write_taken != read_taken)
      fail($sformatf("bench: write and read of DATA_HI taken %0d cycles apart", write_taken - read_taken));
    if (response != OKAY || read_response != OKAY || data != 32'h0000_0001)
      fail($sformatf("read beside a write of DATA_HI: %08h (responses %0d %0d), expected the old 00000001", data,
                     response, read_response));
    expect_register(REG_DATA_HI, 32'h0000_0002, '1, "DATA_HI after the write");
    fork
      axi_write(REG_PARENT, 32'hABCD_E123, 4'hF, response);
      axi_read(REG_STATUS, data, read_response);
    join
    if (response != OKAY || read_response != OKAY)
      fail("write of PARENT beside a read of STATUS not answered OKAY");
    // only the parent address bits are stored
    expect_register(REG_PARENT, 32'h0000_0123, '1, "PARENT");
    data_cache_valid = 1'b0;
    parent_cache_valid = 1'b0;

    // responses held until ready, address and data apart
    hold_responses();
    split_write(REG_DATA_LO, 32'h0F1E_2D3C, 1'b1);
    expect_register(REG_DATA_LO, 32'h0F1E_2D3C, '1, "DATA_LO after a write with the address first");
    split_write(REG_DATA_LO, 32'h4B5A_6978, 1'b0);
    expect_register(REG_DATA_LO, 32'h4B5A_6978, '1, "DATA_LO after a write with the data first");

    // invalid commands leave counters and flags as they were
    load_counters();
    misuse_request[0] = 1'b1;
    wait_cycles(80);
    do_alloc(0, 1, base);
    do_alloc(trie_stages, 1, base);
    do_alloc(15, 1, base);
    do_alloc(1, 0, base);
    do_alloc(1, 9, base);
    do_free(2, 2, 2);
    do_free(2, 0, 4);
    do_free(0, 1, 0);
    do_write(trie_stages, 3, 64'h1, 1'b0);
    do_write(15, 3, 64'h1, 1'b1);
    do_read(trie_stages + 1, 0, 1'b0);
    for (int op = 0; op < 16; op += 1) begin
      if (op >= 1 && op <= 8)
        continue;
      command(4'(op), 1, 1, 0, 1'b0, 1'b0, code, result);
      if (code != RES_INVALID)
        fail($sformatf("opcode %0d: result %0d, expected INVALID", op, code));
    end
    if (move_count != 0) begin
      int new_base;
      do_move(move_stage[0], move_size[0], move_base[0] + 1, move_parent[0], new_base, code);
      do_move(0, 1, 0, 0, new_base, code);
    end
    check_counters("after invalid commands");
    read_register(REG_STATUS, status);
    if (!status[6] || status[11:8] != RES_INVALID)
      fail($sformatf("STATUS after invalid commands reads %08h, expected slot_misuse0 and INVALID", status));

    // CMD without all byte strobes is refused
    axi_write(REG_CMD, command_word(OP_ALLOC, 1, 1, 0, 1'b0, 1'b0), 4'b0111, response);
    if (response != SLVERR)
      fail($sformatf("CMD with strobes 0111 answered %0d", response));
    read_register(REG_STATUS, status);
    if (status[0] || status[11:8] != RES_INVALID)
      fail($sformatf("STATUS after a refused CMD reads %08h", status));

    // command while busy is refused
    if (move_count != 0) begin
      int predicted;
      logic [56:0] parent_data;
      logic [31:0] move_word;
      predicted = map_find(move_stage[0], move_size[0]);
      set_parent(9'(move_parent[0]));
      move_word = command_word(OP_MOVE, move_stage[0], move_size[0], move_base[0], 1'b0, 1'b0);
      start_command(OP_MOVE, move_stage[0], move_size[0], move_base[0], 1'b0, 1'b0);
      axi_write(REG_CMD, command_word(OP_ALLOC, move_stage[0], 1, 0, 1'b0, 1'b0), 4'hF, response);
      if (response != SLVERR)
        fail($sformatf("CMD during a move answered %0d, expected SLVERR", response));
      axi_write(REG_CMD, command_word(OP_CLEAR, 0, 0, 0, 1'b0, 1'b0), 4'hF, response);
      if (response != SLVERR)
        fail($sformatf("second CMD during a move answered %0d, expected SLVERR", response));
      wait_idle(status);
      read_register(REG_RESULT, data);
      if (status[11:8] != RES_OK || int'(data[8:0]) != predicted)
        fail($sformatf("move with refused commands: result %0d base %0d, expected OK %0d", status[11:8], data[8:0],
                       predicted));
      for (int i = 0; i < (1 << move_size[0]); i++)
        table_store(move_stage[0], predicted + i, secded_encode(table_data[move_stage[0]][move_base[0] + i]));
      parent_data = table_data[move_stage[0] - 1][move_parent[0]];
      parent_data[8:0] = 9'(predicted);
      table_store(move_stage[0] - 1, move_parent[0], secded_encode(parent_data));
      map_set(move_stage[0], move_size[0], predicted, 1'b1);
      map_set(move_stage[0], move_size[0], move_base[0], 1'b0);
      move_base[0] = predicted;
      last_result = predicted;
      expect_register(REG_CMD, move_word, '1, "CMD after refused writes");
    end

    // PARENT and DATA written while a move runs: the move keeps its own copies
    if (move_count != 0) begin
      int predicted;
      logic [56:0] parent_data;
      logic [8:0] other_parent;
      predicted = map_find(move_stage[0], move_size[0]);
      other_parent = 9'(move_parent[0]) ^ 9'h1FF;
      set_parent(9'(move_parent[0]));
      start_command(OP_MOVE, move_stage[0], move_size[0], move_base[0], 1'b0, 1'b0);
      write_register(REG_PARENT, {23'd0, other_parent});
      write_register(REG_DATA_LO, 32'hDEAD_BEEF);
      write_register(REG_DATA_HI, 32'h0123_4567);
      read_register(REG_STATUS, status);
      if (!status[0])
        fail("bench: the move ended before the register writes");
      wait_idle(status);
      read_register(REG_RESULT, data);
      if (status[11:8] != RES_OK || int'(data[8:0]) != predicted)
        fail($sformatf("move with PARENT and DATA written under it: result %0d base %0d, expected OK %0d",
                       status[11:8], data[8:0], predicted));
      for (int i = 0; i < (1 << move_size[0]); i++)
        table_store(move_stage[0], predicted + i, secded_encode(table_data[move_stage[0]][move_base[0] + i]));
      parent_data = table_data[move_stage[0] - 1][move_parent[0]];
      parent_data[8:0] = 9'(predicted);
      table_store(move_stage[0] - 1, move_parent[0], secded_encode(parent_data));
      map_set(move_stage[0], move_size[0], predicted, 1'b1);
      map_set(move_stage[0], move_size[0], move_base[0], 1'b0);
      move_base[0] = predicted;
      last_result = predicted;
      expect_register(REG_PARENT, {23'd0, other_parent}, '1, "PARENT written during a move");
      expect_register(REG_DATA_LO, 32'hDEAD_BEEF, '1, "DATA_LO written during a move");
      expect_register(REG_DATA_HI, 32'h0123_4567, '1, "DATA_HI written during a move");
      data_cache_valid = 1'b0;
      parent_cache_valid = 1'b0;
      do_read(move_stage[0] - 1, move_parent[0], 1'b0);
      do_read(move_stage[0] - 1, move_parent[0], 1'b1);
    end

    // DATA written while a write waits for a lane 1 slot
    begin
      int entry;
      logic [56:0] first;
      stage = trie_stages - 1;
      entry = map_find(stage, 1);
      first = 57'h1_3579_BDF0_2468_AC;
      slots_on[1] = 1'b0;
      set_data({7'd0, first});
      start_command(OP_WRITE, stage, 0, entry, 1'b0, 1'b0);
      write_register(REG_DATA_LO, ~first[31:0]);
      write_register(REG_DATA_HI, ~{7'd0, first[56:32]});
      wait_cycles(100);
      read_register(REG_STATUS, status);
      if (!status[0])
        fail("bench: the write ended without a lane 1 slot");
      slots_on[1] = 1'b1;
      wait_idle(status);
      if (status[11:8] != RES_OK)
        fail($sformatf("write with DATA written under it: result %0d", status[11:8]));
      table_store(stage, entry, secded_encode(first));
      data_cache_valid = 1'b0;
      do_read(stage, entry, 1'b0);
      do_read(stage, entry, 1'b1);
    end

    // CMD beside a STATUS read in the cycles around the end of a free, one register cycle later on each pass
    stage = trie_stages - 1;
    for (int pass = 0; pass < 8; pass++) begin
      int block;
      int next;
      int tries;
      bit accepted;
      logic [31:0] alloc_word;
      alloc_word = command_word(OP_ALLOC, stage, 1, 0, 1'b0, 1'b0);
      do_alloc(stage, 1, block);
      start_command(OP_FREE, stage, 1, block, 1'b0, 1'b0);
      wait_cycles(latency - 12 + 2 * pass);
      accepted = 1'b0;
      tries = 0;
      while (!accepted && tries < 40) begin
        fork
          axi_write(REG_CMD, alloc_word, 4'hF, response);
          axi_read(REG_STATUS, status, read_response);
        join
        if (write_taken != read_taken)
          fail($sformatf("bench: CMD write and STATUS read taken %0d cycles apart", write_taken - read_taken));
        if (read_response != OKAY || response != (status[0] ? SLVERR : OKAY))
          fail($sformatf("CMD beside STATUS %08h at the end of a free answered %0d", status, response));
        accepted = response == OKAY;
        tries++;
      end
      if (!accepted) begin
        fail("CMD never accepted after a free");
        break;
      end
      map_set(stage, 1, block, 1'b0);
      next = map_find(stage, 1);
      wait_idle(status);
      read_register(REG_RESULT, data);
      if (status[11:8] != RES_OK || int'(data) != next)
        fail($sformatf("alloc written at the end of a free: result %0d base %0d, expected OK %0d", status[11:8],
                       data, next));
      map_set(stage, 1, next, 1'b1);
      last_result = next;
      do_free(stage, 1, next);
    end

    // each command runs once
    stage = trie_stages - 1;
    for (int i = 0; i < 6; i++) begin
      do_alloc(stage, 1, base);
      if (base >= 0)
        bases.push_back(base);
    end
    foreach (bases[i])
      do_free(stage, 1, bases[i]);
    bases.delete();
    for (int i = 0; i < 3; i++) begin
      do_alloc(stage, 8, base);
      if (base >= 0)
        bases.push_back(base);
    end
    foreach (bases[i])
      do_free(stage, 8, bases[i]);
    for (int size_log2 = 5; size_log2 <= 7; size_log2++) begin
      do_alloc(stage, size_log2, base);
      if (base >= 0)
        do_free(stage, size_log2, base);
    end

    // a move with no room
    if (move_count != 0) begin
      int index;
      int new_base;
      index = 0;
      for (int i = 0; i < move_count; i++)
        if (move_size[i] > move_size[index])
          index = i;
      bases.delete();
      do begin
        do_alloc(move_stage[index], move_size[index], base);
        if (base >= 0)
          bases.push_back(base);
      end while (base >= 0 && bases.size() < 64);
      do_move(move_stage[index], move_size[index], move_base[index], move_parent[index], new_base, code);
      if (code != RES_NO_SPACE)
        fail("bench: the move found room");
      foreach (bases[i])
        do_free(move_stage[index], move_size[index], bases[i]);
    end
    axi_write(REG_CMD, command_word(OP_CLEAR, 0, 0, 0, 1'b0, 1'b0), 4'hF, response);
    wait_idle(status);
    expect_register(REG_CMD, command_word(OP_CLEAR, 0, 0, 0, 1'b0, 1'b0), '1, "CMD read back");

    // diagnostic reads of both lanes
    for (int i = 0; i < 8; i++) begin
      walk(pool_family[usable[i % usable_count]], pool_vrf[usable[i % usable_count]],
           pool_addr[usable[i % usable_count]]);
      do_read(walk_stage[walk_reads - 1], walk_address[walk_reads - 1], 1'(i));
    end
    wait_cycles(100);
  endtask

  // write address and data offered in different cycles
  task automatic split_write(input logic [11:0] address, input logic [31:0] data, input bit address_first);
    bit address_taken;
    bit data_taken;
    int waited;
    if (address_first) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = address;
    end else begin
      s_axil_wvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
    end
    for (int n = 0; n < 3; n++) begin
      @(before_reg_edge);
      if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready))
        fail("write address or data taken alone");
      @(negedge clk);
    end
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!address_taken && waited < 20) begin
      @(before_reg_edge);
      address_taken = s_axil_awready;
      data_taken = s_axil_wready;
      waited++;
      @(negedge clk);
    end
    if (!address_taken || !data_taken)
      fail("write address and data not taken together");
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    while (waited < 20) begin
      @(before_reg_edge);
      waited++;
      if (s_axil_bvalid)
        break;
    end
    if (!s_axil_bvalid || s_axil_bresp != OKAY)
      fail("no OKAY response to a split write");
    @(negedge clk);
  endtask

  // Each response is held for several cycles, and an access of the same channel waits behind it. The waiting access
  // must be taken exactly two register edges after the edge that takes the response.
  task automatic hold_responses();
    int waited;
    int taken_at;
    s_axil_bready = 1'b0;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_DATA_LO;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h600D_F00D;
    s_axil_wstrb = 4'hF;
    waited = 0;
    while (s_axil_awvalid && waited < 20) begin
      @(before_reg_edge);
      waited++;
      if (s_axil_awready && s_axil_wready) begin
        @(negedge clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
    end
    if (s_axil_awvalid)
      fail("write for the held response not accepted");
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (2)
      @(before_reg_edge);
    for (int n = 0; n < 6; n++) begin
      @(before_reg_edge);
      if (!s_axil_bvalid || s_axil_bresp != OKAY)
        fail("write response not held while bready is low");
    end

    // a write behind the held response
    @(negedge clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_DATA_HI;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h7E57_BE11;
    s_axil_wstrb = 4'hF;
    for (int n = 0; n < 4; n++) begin
      @(before_reg_edge);
      if (s_axil_awready || s_axil_wready)
        fail("write taken while the response of the write before is held");
      if (!s_axil_bvalid)
        fail("write response not held while bready is low");
    end
    @(negedge clk);
    s_axil_bready = 1'b1;
    taken_at = -1;
    for (int n = 0; n < 8 && taken_at < 0; n++) begin
      @(before_reg_edge);
      if (n == 0 && !s_axil_bvalid)
        fail("bench: the held write response was gone before bready rose");
      if (n == 1 && s_axil_bvalid)
        fail("write response still valid after it was taken");
      if (s_axil_awready != s_axil_wready)
        fail($sformatf("awready %0d and wready %0d apart for the write behind a held response", s_axil_awready,
                       s_axil_wready));
      if (s_axil_awready && s_axil_wready)
        taken_at = n;
      @(negedge clk);
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    $display("cycle %0d: write behind a held response taken at register edge %0d after the response", cycle,
             taken_at);
    if (taken_at != 2)
      fail($sformatf("write behind a held response taken at register edge %0d after the response, expected 2",
                     taken_at));
    waited = 0;
    while (waited < 20) begin
      @(before_reg_edge);
      waited++;
      if (s_axil_bvalid)
        break;
    end
    if (!s_axil_bvalid || s_axil_bresp != OKAY)
      fail("no OKAY response to the write behind a held response");
    @(negedge clk);
    @(before_reg_edge);
    if (s_axil_bvalid)
      fail("write response still valid after it was taken");
    @(negedge clk);

    s_axil_rready = 1'b0;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_DATA_LO;
    waited = 0;
    while (s_axil_arvalid && waited < 20) begin
      @(before_reg_edge);
      waited++;
      if (s_axil_arready) begin
        @(negedge clk);
        s_axil_arvalid = 1'b0;
      end
    end
    s_axil_arvalid = 1'b0;
    repeat (2)
      @(before_reg_edge);
    for (int n = 0; n < 6; n++) begin
      @(before_reg_edge);
      if (!s_axil_rvalid || s_axil_rresp != OKAY || s_axil_rdata != 32'h600D_F00D)
        fail("read data not held while rready is low");
    end

    // a read behind the held read data
    @(negedge clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_DATA_HI;
    for (int n = 0; n < 4; n++) begin
      @(before_reg_edge);
      if (s_axil_arready)
        fail("read taken while the data of the read before is held");
      if (!s_axil_rvalid || s_axil_rdata != 32'h600D_F00D)
        fail("read data not held while rready is low");
    end
    @(negedge clk);
    s_axil_rready = 1'b1;
    taken_at = -1;
    for (int n = 0; n < 8 && taken_at < 0; n++) begin
      @(before_reg_edge);
      if (n == 0 && !s_axil_rvalid)
        fail("bench: the held read data was gone before rready rose");
      if (n == 1 && s_axil_rvalid)
        fail("read data still valid after it was taken");
      if (s_axil_arready)
        taken_at = n;
      @(negedge clk);
    end
    s_axil_arvalid = 1'b0;
    $display("cycle %0d: read behind held read data taken at register edge %0d after the data", cycle, taken_at);
    if (taken_at != 2)
      fail($sformatf("read behind held read data taken at register edge %0d after the data, expected 2", taken_at));
    waited = 0;
    while (waited < 20) begin
      @(before_reg_edge);
      waited++;
      if (s_axil_rvalid)
        break;
    end
    if (!s_axil_rvalid || s_axil_rresp != OKAY || s_axil_rdata != 32'h7E57_BE11)
      fail($sformatf("read behind held read data: %08h response %0d, expected 7E57BE11 OKAY", s_axil_rdata,
                     s_axil_rresp));
    @(negedge clk);
    @(before_reg_edge);
    if (s_axil_rvalid)
      fail("read data still valid after it was taken");
    @(negedge clk);
  endtask

  // single and double errors written raw
  task automatic test_errors();
    int list [$];
    int root;
    int key;
    int stage;
    int address;
    int block;
    int new_base;
    int base;
    logic [3:0] code;
    logic [63:0] clean;
    int flips [4] = '{3, 40, 59, 63};

    traffic(MODE_IDLE, MODE_IDLE);
    clear_counters();
    key = usable[0];
    root = {pool_family[key], pool_vrf[key]};
    clean = table_word[0][root];
    void'(keys_through(0, root, 24, list));

    // single errors in the root entry, with events in both register clock phases
    foreach (flips[f]) begin
      $display("cycle %0d: single error at bit %0d of root entry %0d", cycle, flips[f], root);
      do_write(0, root, clean ^ (64'd1 << flips[f]), 1'b1);
      send_keys(0, list, 1);
      send_keys(1, list, 0);
      send_keys(0, list, 0);
      send_keys(1, list, 1);
      directed_parity = -1;
      foreach (list[i]) begin
        directed_q0.push_back(list[i]);
        directed_q1.push_back(list[i]);
      end
      drain();
      check_counters($sformatf("single error at bit %0d", flips[f]));
      do_read(0, root, 1'b0);
      do_read(0, root, 1'b1);
    end
    if (expected_corrected == 0)
      fail("no key reads the corrupted root entry");
    do_write(0, root, clean, 1'b1);

    // double error in a node entry
    key = -1;
    for (int i = 0; i < usable_count && key < 0; i++) begin
      walk(pool_family[usable[i]], pool_vrf[usable[i]], pool_addr[usable[i]]);
      if (walk_reads >= 3 && pool_hit[usable[i]])
        key = usable[i];
    end
    if (key < 0) begin
      fail("no key walks three stages");
      return;
    end
    walk(pool_family[key], pool_vrf[key], pool_addr[key]);
    stage = walk_stage[1];
    address = walk_address[1];
    clean = table_word[stage][address];
    $display("cycle %0d: double error in stage %0d entry %0d", cycle, stage, address);
    do_write(stage, address, clean ^ 64'h0010_0020, 1'b1);
    void'(keys_through(stage, address, 24, list));
    send_keys(0, list, 1);
    send_keys(1, list, 0);
    traffic(MODE_FULL, MODE_FULL);
    wait_cycles(300);
    drain();
    check_counters("double error in a node entry");
    if (expected_uncorrectable == 0)
      fail("no key reads the entry with a double error");
    do_read(stage, address, 1'b0);
    do_read(stage, address, 1'b1);
    do_write(stage, address, clean, 1'b1);
    walk(pool_family[key], pool_vrf[key], pool_addr[key]);
    if (walk_uncorrectable != 0)
      fail("bench: entry not restored");

    // single, then double error in the east half
    key = -1;
    for (int i = 0; i < usable_count && key < 0; i++) begin
      walk(pool_family[usable[i]], pool_vrf[usable[i]], pool_addr[usable[i]]);
      if (walk_reads >= stages_per_partition + 2)
        key = usable[i];
    end
    if (key < 0) begin
      fail("no key walks into the east half");
    end else begin
      walk(pool_family[key], pool_vrf[key], pool_addr[key]);
      stage = walk_stage[stages_per_partition];
      address = walk_address[stages_per_partition];
      clean = table_word[stage][address];
      void'(keys_through(stage, address, 24, list));
      $display("cycle %0d: single and double error in stage %0d entry %0d, %0d keys", cycle, stage, address,
               list.size());
      do_write(stage, address, clean ^ (64'd1 << 20), 1'b1);
      send_keys(1, list, 1);
      send_keys(0, list, 0);
      check_counters("single error in the east half");
      do_read(stage, address, 1'b1);
      do_write(stage, address, clean ^ 64'h0000_0000_0000_0003, 1'b1);
      send_keys(1, list, -1);
      send_keys(0, list, 1);
      check_counters("double error in the east half");
      do_read(stage, address, 1'b1);
      do_write(stage, address, clean, 1'b1);
    end

    // double error in a root entry
    key = usable[usable_count / 2];
    root = {pool_family[key], pool_vrf[key]};
    clean = table_word[0][root];
    void'(keys_through(0, root, 16, list));
    do_write(0, root, clean ^ 64'h0000_0400_0000_0080, 1'b1);
    send_keys(0, list, -1);
    send_keys(1, list, 0);
    check_counters("double error in a root entry");
    do_write(0, root, clean, 1'b1);

    // a move over a double error stops and frees its new block
    find_blocks();
    block = -1;
    for (int i = 0; i < block_count && block < 0; i++)
      if (block_size[i] >= 2 && block_stage[i] >= 2 && block_written(i))
        block = i;
    if (block < 0) begin
      fail("no block of four entries or more to move");
      return;
    end
    stage = block_stage[block];
    address = block_base[block] + (1 << block_size[block]) / 2;
    clean = table_word[stage][address];
    $display("cycle %0d: move over a double error in stage %0d entry %0d", cycle, stage, address);
    do_write(stage, address, clean ^ 64'h8000_0000_0000_0001, 1'b1);
    traffic(MODE_FULL, MODE_FULL);
    base = map_find(stage, block_size[block]);
    do_move(stage, block_size[block], block_base[block], block_parent[block], new_base, code);
    do_read(stage - 1, block_parent[block], 1'b0);
    do_read(stage - 1, block_parent[block], 1'b1);
    do_alloc(stage, block_size[block], new_base);
    if (new_base != base)
      fail($sformatf("block after an aborted move at %0d, expected the freed %0d", new_base, base));
    if (new_base >= 0)
      do_free(stage, block_size[block], new_base);
    drain();
    check_counters("move over a double error");
    do_write(stage, address, clean, 1'b1);

    // a move whose parent holds a double error
    clean = table_word[stage - 1][block_parent[block]];
    traffic(MODE_IDLE, MODE_IDLE);
    do_write(stage - 1, block_parent[block], clean ^ 64'h0000_0300_0000_0000, 1'b1);
    do_move(stage, block_size[block], block_base[block], block_parent[block], new_base, code);
    do_write(stage - 1, block_parent[block], clean, 1'b1);
    do_move(stage, block_size[block], block_base[block], block_parent[block], new_base, code);
    traffic(MODE_FULL, MODE_FULL);
    wait_cycles(200);
    drain();
    check_counters("after the error tests");
    clear_under_events();
    counter_reads_under_events();
    events_in_many_stages();
    traffic(MODE_FULL, MODE_FULL);
  endtask

  // Many stages of one partition count in the same cycle. A key with a single error in every entry of its walk gives
  // an event in each of its stages at once. Keys that stop at a double error in stages 0 to 3 are sent in a repeating
  // order, for every stage spacing from 1 to 6 cycles, so that at one spacing four stages read their errors together.
  task automatic events_in_many_stages();
    int longest;
    int reads;
    int stages [MAX_STAGES];
    int addresses [MAX_STAGES];
    logic [63:0] clean [MAX_STAGES];
    int stops [4];
    logic [63:0] stop_clean [4];
    int position;
    int key;
    bit apart;

    traffic(MODE_IDLE, MODE_IDLE);
    drain();
    clear_counters();

    // single errors along the longest walk
    longest = -1;
    reads = 0;
    for (int i = 0; i < usable_count; i++) begin
      walk(pool_family[usable[i]], pool_vrf[usable[i]], pool_addr[usable[i]]);
      if (walk_reads > reads) begin
        longest = usable[i];
        reads = walk_reads;
      end
    end
    if (reads < 4) begin
      fail("bench: no key walks four stages");
      return;
    end
    walk(pool_family[longest], pool_vrf[longest], pool_addr[longest]);
    for (int r = 0; r < reads; r++) begin
      stages[r] = walk_stage[r];
      addresses[r] = walk_address[r];
    end
    for (int r = 0; r < reads; r++) begin
      clean[r] = table_word[stages[r]][addresses[r]];
      do_write(stages[r], addresses[r], clean[r] ^ 64'h4, 1'b1);
    end
    $display("cycle %0d: a single error in each of the %0d entries of one walk", cycle, reads);
    for (int n = 0; n < 64; n++) begin
      directed_q0.push_back(longest);
      directed_q1.push_back(longest);
    end
    drain();
    check_counters("a single error in every entry of one walk");
    for (int r = 0; r < reads; r++)
      do_write(stages[r], addresses[r], clean[r], 1'b1);

    // a key for each stage 0 to 3 that reads none of the earlier keys' stops
    for (int s = 0; s < 4; s++) begin
      stops[s] = -1;
      for (int i = 0; i < usable_count && stops[s] < 0; i++) begin
        walk(pool_family[usable[i]], pool_vrf[usable[i]], pool_addr[usable[i]]);
        apart = walk_reads > s;
        for (int t = 0; t < s && apart; t++)
          if (walk_address[t] == addresses[t])
            apart = 1'b0;
        if (apart) begin
          stops[s] = usable[i];
          addresses[s] = walk_address[s];
        end
      end
      if (stops[s] < 0) begin
        fail($sformatf("bench: no key to stop at stage %0d", s));
        return;
      end
    end
    for (int s = 0; s < 4; s++) begin
      stop_clean[s] = table_word[s][addresses[s]];
      do_write(s, addresses[s], stop_clean[s] ^ 64'h11, 1'b1);
      if (table_state[s][addresses[s]] != STATE_UNCORRECTABLE)
        fail($sformatf("bench: stage %0d entry %0d not corrupted as intended", s, addresses[s]));
    end

    // The key sent spacing * s cycles before another is in stage s when that one is in stage 0.
    $display("cycle %0d: double errors in stages 0 to 3, keys sent for stage spacings 1 to 6", cycle);
    for (int spacing = 1; spacing <= 6; spacing++) begin
      for (int n = 0; n < 16 * spacing; n++) begin
        position = n % (4 * spacing);
        key = stops[0];
        if (position % spacing == 0)
          key = stops[(4 - position / spacing) % 4];
        directed_q0.push_back(key);
        directed_q1.push_back(key);
      end
    end
    drain();
    check_counters("keys stopping at double errors in stages 0 to 3");
    for (int s = 0; s < 4; s++)
      do_write(s, addresses[s], stop_clean[s], 1'b1);
    clear_counters();
  endtask

  // CLEAR while both lanes count a corrected read in nearly every cycle. Afterwards the counter holds no event of a
  // key sent well before the CMD write, and every event of a key sent after STATUS showed the end.
  task automatic clear_under_events();
    int list [$];
    int root;
    logic [63:0] clean;
    longint written;
    longint ended;
    longint low;
    longint high;
    logic [31:0] status;
    logic [31:0] corrected;
    traffic(MODE_IDLE, MODE_IDLE);
    drain();
    root = {pool_family[usable[0]], pool_vrf[usable[0]]};
    clean = table_word[0][root];
    void'(keys_through(0, root, 16, list));
    do_write(0, root, clean ^ 64'h40, 1'b1);
    focus_keys = list;
    focus_on[0] = 1'b1;
    focus_on[1] = 1'b1;
    event_sent.delete();
    event_corrected.delete();
    event_uncorrectable.delete();
    event_log_on = 1'b1;
    traffic(MODE_FULL, MODE_FULL);
    wait_cycles(latency);
    start_command(OP_CLEAR, 0, 0, 0, 1'b0, 1'b0);
    written = write_taken;
    wait_idle(status);
    ended = read_taken;
    wait_cycles(64);
    traffic(MODE_IDLE, MODE_IDLE);
    drain();
    event_log_on = 1'b0;

    // a key's corrected read reaches the counter within 16 cycles of the key
    low = 0;
    high = 0;
    foreach (event_sent[i]) begin
      if (event_sent[i] >= ended + 4)
        low += event_corrected[i];
      if (event_sent[i] >= written - 16)
        high += event_corrected[i];
    end
    read_register(REG_CORRECTED, corrected);
    $display("cycle %0d: CLEAR under events: CORRECTED %0d, expected %0d to %0d", cycle, corrected, low, high);
    if (low == 0 || longint'(corrected) < low || longint'(corrected) > high)
      fail($sformatf("CORRECTED reads %0d after a CLEAR under traffic, expected %0d to %0d", corrected, low, high));
    do_write(0, root, clean, 1'b1);
    focus_on[0] = 1'b0;
    focus_on[1] = 1'b0;
    clear_counters();
    check_counters("after CLEAR under events");
  endtask

  // running sums of the logged events, one entry a cycle from sums_from on
  longint sums_from = 0;
  int sums_index = 0;
  longint sum_corrected [$];
  longint sum_uncorrectable [$];
  longint counter_read_edge [$];
  int counter_read_which [$];
  logic [31:0] counter_read_value [$];

  function automatic void sums_extend(input longint upto);
    longint corrected;
    longint uncorrectable;
    longint now;
    while (sums_from + longint'(sum_corrected.size()) <= upto) begin
      now = sums_from + longint'(sum_corrected.size());
      corrected = (sum_corrected.size() != 0) ? sum_corrected[$] : 0;
      uncorrectable = (sum_uncorrectable.size() != 0) ? sum_uncorrectable[$] : 0;
      while (sums_index < event_sent.size() && event_sent[sums_index] <= now) begin
        corrected += event_corrected[sums_index];
        uncorrectable += event_uncorrectable[sums_index];
        sums_index++;
      end
      sum_corrected.push_back(corrected);
      sum_uncorrectable.push_back(uncorrectable);
    end
  endfunction

  // a counter at an edge, when every event reaches it delay cycles after its key
  function automatic longint counted(input int which, input longint edge_cycle, input int delay);
    longint index;
    index = edge_cycle - longint'(delay) - sums_from;
    if (index < 0 || sum_corrected.size() == 0)
      return 0;
    if (index >= sum_corrected.size())
      index = sum_corrected.size() - 1;
    return (which == 0) ? sum_corrected[index] : sum_uncorrectable[index];
  endfunction

  function automatic int read_misses(input int delay);
    int misses;
    misses = 0;
    foreach (counter_read_edge[i])
      if (counter_read_value[i] != 32'(counted(counter_read_which[i], counter_read_edge[i], delay)))
        misses++;
    return misses;
  endfunction

  function automatic bit read_at_carry(input int index, input int delay, input int bit_index);
    longint earlier;
    longint at;
    longint later;
    earlier = counted(counter_read_which[index], counter_read_edge[index] - 2, delay);
    at = counted(counter_read_which[index], counter_read_edge[index], delay);
    later = counted(counter_read_which[index], counter_read_edge[index] + 2, delay);
    return (earlier >> bit_index) != (at >> bit_index) || (at >> bit_index) != (later >> bit_index);
  endfunction

  // Both counters count in nearly every cycle, CORRECTED from keys through a root entry with a single error and
  // UNCORRECTABLE from keys through one with a double error. Every event of a root read reaches its counter a fixed
  // number of cycles after its key, so each read must equal the count at its own edge for one delay common to all
  // reads. The reads are aimed at the edges where a count crosses a multiple of 256, up to and past 2^16, where a
  // read that takes its bits from two edges is off by 256 or more.
  task automatic counter_reads_under_events();
    int list [$];
    int lists [2][$];
    int roots [2];
    logic [63:0] clean [2];
    logic [31:0] value;
    longint issued;
    longint edge_cycle;
    longint lead [2];
    longint target [2];
    longint earlier;
    longint at;
    longint later;
    int delay;
    int fits;
    int misses;
    int best;
    int best_misses;
    int aimed;
    int carries;
    int shown;
    bit read_now;
    bit wide_carry [2];
    longint count_end;
    string name;

    traffic(MODE_IDLE, MODE_IDLE);
    drain();
    roots[0] = {pool_family[usable[0]], pool_vrf[usable[0]]};
    roots[1] = -1;
    for (int i = 1; i < usable_count && roots[1] < 0; i++)
      if ({pool_family[usable[i]], pool_vrf[usable[i]]} != roots[0])
        roots[1] = {pool_family[usable[i]], pool_vrf[usable[i]]};
    if (roots[1] < 0) begin
      fail("bench: every usable key has the same root entry");
      return;
    end
    for (int r = 0; r < 2; r++) begin
      void'(keys_through(0, roots[r], 16, list));
      lists[r] = list;
      clean[r] = table_word[0][roots[r]];
    end
    focus_keys.delete();
    for (int i = 0; i < 16; i++)
      for (int r = 0; r < 2; r++)
        focus_keys.push_back(lists[r][i % lists[r].size()]);
    do_write(0, roots[0], clean[0] ^ 64'h0000_0000_0400_0000, 1'b1);
    do_write(0, roots[1], clean[1] ^ 64'h0000_0201_0000_0000, 1'b1);
    if (table_state[0][roots[0]] != STATE_CORRECTED || table_state[0][roots[1]] != STATE_UNCORRECTABLE ||
        error_entries != 2)
      fail("bench: root entries not corrupted as intended");
    clear_counters();

    // event log from a quiet start with both counters at 0
    event_sent.delete();
    event_corrected.delete();
    event_uncorrectable.delete();
    sum_corrected.delete();
    sum_uncorrectable.delete();
    counter_read_edge.delete();
    counter_read_which.delete();
    counter_read_value.delete();
    sums_index = 0;
    sums_from = cycle;
    event_log_on = 1'b1;
    focus_on[0] = 1'b1;
    focus_on[1] = 1'b1;
    traffic(MODE_FULL, MODE_FULL);
    wait_cycles(latency);

    // reads at random edges give the delay and the read's lead from request to edge
    lead[0] = 3;
    lead[1] = 3;
    for (int n = 0; n < 24; n++) begin
      wait_cycles(1 + $urandom % 3);
      issued = cycle;
      read_register((n % 2 == 0) ? REG_CORRECTED : REG_UNCORRECTABLE, value);
      lead[issued % 2] = read_taken - issued;
      counter_read_edge.push_back(read_taken);
      counter_read_which.push_back(n % 2);
      counter_read_value.push_back(value);
    end
    sums_extend(cycle - 1);
    delay = 0;
    best_misses = counter_read_edge.size() + 1;
    for (int d = 0; d <= 2 * latency; d++) begin
      misses = read_misses(d);
      if (misses < best_misses) begin
        delay = d;
        best_misses = misses;
      end
    end

    // Reads alternate between an edge where the count has just crossed and the edge before a crossing.
    count_end = 64'h1_0200;
    for (int w = 0; w < 2; w++)
      target[w] = ((counted(w, cycle - 1, delay) >> 8) + 1) << 8;
    aimed = 0;
    while ((target[0] <= count_end || target[1] <= count_end) && cycle < sums_from + 200000) begin
      @(negedge clk);
      sums_extend(cycle - 1);
      edge_cycle = cycle + lead[cycle % 2];
      for (int w = 0; w < 2; w++) begin
        earlier = counted(w, edge_cycle - 2, delay);
        at = counted(w, edge_cycle, delay);
        later = counted(w, edge_cycle + 2, delay);
        if (earlier >= target[w]) begin
          target[w] = ((earlier >> 8) + 1) << 8;
          continue;
        end
        if (((target[w] >> 8) % 2) == 0)
          read_now = at >= target[w];
        else
          read_now = at < target[w] && later >= target[w];
        if (read_now) begin
          read_register((w == 0) ? REG_CORRECTED : REG_UNCORRECTABLE, value);
          if (read_taken == edge_cycle)
            aimed++;
          counter_read_edge.push_back(read_taken);
          counter_read_which.push_back(w);
          counter_read_value.push_back(value);
          target[w] += 256;
          break;
        end
      end
    end
    traffic(MODE_IDLE, MODE_IDLE);
    drain();
    event_log_on = 1'b0;
    focus_on[0] = 1'b0;
    focus_on[1] = 1'b0;
    sums_extend(cycle);

    // one delay must fit every read
    fits = 0;
    best = -1;
    best_misses = counter_read_edge.size() + 1;
    for (int d = 0; d <= 2 * latency; d++) begin
      misses = read_misses(d);
      if (misses == 0)
        fits++;
      if (misses < best_misses) begin
        best = d;
        best_misses = misses;
      end
    end
    carries = 0;
    wide_carry[0] = 1'b0;
    wide_carry[1] = 1'b0;
    foreach (counter_read_edge[i]) begin
      if (read_at_carry(i, best, 8))
        carries++;
      if (read_at_carry(i, best, 16))
        wide_carry[counter_read_which[i]] = 1'b1;
    end
    $display("cycle %0d: %0d counter reads under events, %0d at the aimed edge and %0d at a carry of bit 8 or above",
             cycle, counter_read_edge.size(), aimed, carries);
    $display("cycle %0d: CORRECTED %0d and UNCORRECTABLE %0d at the end, %0d delays fit, best %0d with %0d reads off",
             cycle, sum_corrected[$], sum_uncorrectable[$], fits, best, best_misses);
    if (fits == 0) begin
      shown = 0;
      foreach (counter_read_edge[i]) begin
        value = 32'(counted(counter_read_which[i], counter_read_edge[i], best));
        if (counter_read_value[i] != value && shown < 3) begin
          name = (counter_read_which[i] == 0) ? "CORRECTED" : "UNCORRECTABLE";
          fail($sformatf("%s read at cycle %0d under events: %08h, the count at that edge is %08h (delay %0d)", name,
                         counter_read_edge[i], counter_read_value[i], value, best));
          shown++;
        end
      end
    end
    if (!wide_carry[0] || !wide_carry[1])
      fail("bench: no counter read at the edge where a count crosses 2^16");
    check_counters("after counter reads under events");
    do_write(0, roots[0], clean[0], 1'b1);
    do_write(0, roots[1], clean[1], 1'b1);
    focus_keys.delete();
    clear_counters();
  endtask

  // Both banks of every stage are used by copying a block into the upper half and pointing its parent there.
  task automatic test_banks();
    int chosen [MAX_STAGES];
    int old_base [MAX_STAGES];
    int base;
    int size;
    int index;
    int roots [$];
    logic [56:0] data;
    traffic(MODE_FULL, MODE_FULL);
    find_blocks();
    for (int k = 1; k < trie_stages; k++) begin
      chosen[k] = -1;
      for (int i = 0; i < block_count && chosen[k] < 0; i++)
        if (block_stage[i] == k && block_base[i] != 0 && block_base[i] < 256 && block_size[i] <= 4 &&
            block_written(i))
          chosen[k] = i;
      if (chosen[k] < 0) begin
        $display("stage %0d: no block to copy into the upper bank", k);
        continue;
      end
      if (map_find(k, 8) != 256) begin
        $display("stage %0d: upper bank in use", k);
        chosen[k] = -1;
        continue;
      end
      index = chosen[k];
      size = 1 << block_size[index];
      do_alloc(k, 8, base);
      for (int j = 0; j < size; j++)
        do_write(k, 256 + j, {7'd0, table_data[k][block_base[index] + j]}, 1'b0);
      data = table_data[k - 1][block_parent[index]];
      data[8:0] = 9'd256;
      do_write(k - 1, block_parent[index], {7'd0, data}, 1'b0);
      old_base[k] = block_base[index];
      block_base[index] = 256;
      for (int j = 0; j < size; j++)
        if (table_known[k][j])
          do_write(k, j, {7'd0, table_data[k][j]}, 1'b0);
    end

    // root entries in both banks, rewritten as they are
    for (int i = 0; i < usable_count && roots.size() < 24; i++) begin
      index = {pool_family[usable[i]], pool_vrf[usable[i]]};
      if (!(index inside {roots}))
        roots.push_back(index);
    end
    foreach (roots[i])
      do_write(0, roots[i], {7'd0, table_data[0][roots[i]]}, 1'b0);
    every_key();

    // parents back, upper halves freed
    for (int k = 1; k < trie_stages; k++) begin
      if (chosen[k] < 0)
        continue;
      index = chosen[k];
      data = table_data[k - 1][block_parent[index]];
      data[8:0] = 9'(old_base[k]);
      do_write(k - 1, block_parent[index], {7'd0, data}, 1'b0);
      block_base[index] = old_base[k];
      do_free(k, 8, 256);
    end
    every_key();
    traffic(MODE_FULL, MODE_FULL);
    wait_cycles(100);
  endtask

  task automatic every_key();
    for (int i = 0; i < usable_count; i++) begin
      directed_q0.push_back(usable[i]);
      directed_q1.push_back(usable[usable_count - 1 - i]);
    end
    drain();
  endtask

  // single errors in every used bit, with and without a match
  task automatic test_ecc();
    int list [$];
    int stage;
    int address;
    int bits;
    int found;
    logic [63:0] clean;
    traffic(MODE_IDLE, MODE_IDLE);
    clear_counters();
    for (int k = 0; k < trie_stages; k++) begin
      for (int match = 1; match >= 0; match--) begin
        found = -1;
        for (int i = 0; i < usable_count && found < 0; i++) begin
          walk(pool_family[usable[i]], pool_vrf[usable[i]], pool_addr[usable[i]]);
          if (walk_reads > k && (k == 0 ? pool_family[usable[i]] == 1'(match) :
                                 table_data[k][walk_address[k]][10] == 1'(match)))
            found = usable[i];
        end
        if (found < 0) begin
          $display("stage %0d: no key reads an entry with match %0d", k, match);
          continue;
        end
        walk(pool_family[found], pool_vrf[found], pool_addr[found]);
        stage = walk_stage[k];
        address = walk_address[k];
        clean = table_word[stage][address];
        void'(keys_through(stage, address, 12, list));
        bits = (k == 0) ? 9 + 4 * (trie_stages - 1) : 36;
        $display("cycle %0d: single errors in stage %0d entry %0d, %0d keys", cycle, stage, address, list.size());
        for (int b = 0; b < 64; b++) begin
          logic [56:0] data;
          if (b >= bits && b < 57)
            continue;

          // a fresh next hop and length under each error, so that the other bits of the word vary
          data = table_data[stage][address];
          if (k != 0 && match == 1) begin
            data[28:11] = 18'($urandom);
            data[35:29] = 7'($urandom);
          end
          do_write(stage, address, secded_encode(data) ^ (64'd1 << b), 1'b1);
          if (verbose)
            $display("cycle %0d: bit %0d", cycle, b);
          foreach (list[i]) begin
            directed_q0.push_back(list[i]);
            directed_q1.push_back(list[list.size() - 1 - i]);
          end
          drain();
        end
        do_write(stage, address, clean ^ 64'h0000_0000_0000_0011, 1'b1);
        foreach (list[i]) begin
          directed_q0.push_back(list[i]);
          directed_q1.push_back(list[i]);
        end
        drain();
        do_write(stage, address, clean, 1'b1);
        check_counters($sformatf("errors in stage %0d entry %0d", stage, address));
      end
    end
    traffic(MODE_FULL, MODE_FULL);
    wait_cycles(100);
  endtask

  task automatic set_traps();
    logic [63:0] key;
    logic [8:0] node;
    logic [8:0] entry;
    logic [56:0] data;
    logic [56:0] last;
    logic [8:0] root;
    logic [3:0] stride;
    int end_stage;
    int traps;
    traps = 0;
    for (int i = 0; i < usable_count && traps < 160; i++) begin
      walk(pool_family[usable[i]], pool_vrf[usable[i]], pool_addr[usable[i]]);
      end_stage = walk_stage[walk_reads - 1];
      if (end_stage == 0 || end_stage >= trie_stages - 1)
        continue;
      root = {pool_family[usable[i]], pool_vrf[usable[i]]};
      key = pool_addr[usable[i]];
      for (int r = 1; r < end_stage; r++)
        key = key << root_stride(int'(root), r);
      node = table_data[walk_stage[walk_reads - 2]][walk_address[walk_reads - 2]][8:0];
      last = table_data[end_stage][walk_address[walk_reads - 1]];
      if (last[9]) begin
        node = last[8:0];
        key = key << root_stride(int'(root), end_stage);
      end
      for (int g = end_stage + 1; g < trie_stages && traps < 160; g++) begin
        stride = root_stride(int'(root), g);
        entry = node + ((stride == 0) ? 9'd0 : 9'(key[63:56] >> (8 - stride)));
        if (!table_known[g][entry] && !map_used[g][entry]) begin
          data = '0;
          data[10] = 1'b1;
          data[28:11] = 18'h3FFFF;
          data[35:29] = 7'd127;
          do_write(g, int'(entry), {7'd0, data}, 1'b0);
          traps++;
        end
        if (stride == 0)
          break;
      end
    end
    $display("%0d trap entries written where a finished walk would read", traps);
  endtask

  // early walks and matching parents
  task automatic test_walks();
    int west;
    int east;
    int block;
    int new_base;
    logic [3:0] code;
    int tried;
    for (int family = 0; family < 2; family++) begin
      west = 0;
      east = 0;
      for (int k = 1; k < trie_stages - 1; k++) begin
        if (k < stages_per_partition)
          west += walk_end_count[k][family];
        else
          east += walk_end_count[k][family];
      end
      $display("family %0d: %0d walks end in the west half, %0d in the east half before the last stage, %0d at it",
               family, west, east, walk_end_count[trie_stages - 1][family]);
      if (west == 0 || east == 0)
        fail($sformatf("the key set has no family %0d walk ending early in the %s half", family,
                       west == 0 ? "west" : "east"));
    end

    // Free entries that a finished walk would reach hold a match, so that a stray read changes the result.
    set_traps();

    // every usable key on both lanes, back to back
    for (int i = 0; i < usable_count; i++) begin
      directed_q0.push_back(usable[i]);
      directed_q1.push_back(usable[usable_count - 1 - i]);
    end
    drain();

    // moves of blocks whose parent holds a match, under traffic
    traffic(MODE_FULL, MODE_FULL);
    find_blocks();
    tried = 0;
    for (int i = 0; i < block_count && tried < 3; i++) begin
      if (!table_data[block_stage[i] - 1][block_parent[i]][10] || block_stage[i] < 2 || !block_written(i))
        continue;
      block = i;
      do_move(block_stage[i], block_size[i], block_base[i], block_parent[i], new_base, code);
      if (code == RES_OK) begin
        do_read(block_stage[i] - 1, block_parent[i], 1'b0);
        do_read(block_stage[i] - 1, block_parent[i], 1'b1);
        do_move(block_stage[i], block_size[i], new_base, block_parent[i], new_base, code);
        block_base[i] = new_base;
      end
      tried++;
    end
    if (tried == 0)
      fail("no block with a matching parent to move");

    // a first-stage block, whose parent is a root entry
    for (int i = 0; i < block_count; i++) begin
      if (block_stage[i] != 1 || !block_written(i))
        continue;
      do_move(1, block_size[i], block_base[i], block_parent[i], new_base, code);
      do_read(0, block_parent[i], 1'b0);
      do_read(0, block_parent[i], 1'b1);
      break;
    end
    wait_cycles(200);
  endtask

  // ERROR_SOURCE checks
  int stop_key [MAX_STAGES];
  int stop_address [MAX_STAGES];
  logic [63:0] stop_clean [MAX_STAGES];
  bit stop_set [MAX_STAGES];

  // A double error in one entry of each chosen stage. The deepest stage is chosen first, and the entry of a lower stage
  // must lie on no walk of the keys chosen before it.
  task automatic corrupt_stages(input logic [MAX_STAGES-1:0] chosen);
    int address;
    bit apart;
    for (int stage = trie_stages - 1; stage >= 0; stage--) begin
      if (!chosen[stage])
        continue;
      stop_key[stage] = -1;
      for (int i = 0; i < usable_count && stop_key[stage] < 0; i++) begin
        walk(pool_family[usable[i]], pool_vrf[usable[i]], pool_addr[usable[i]]);
        if (walk_unknown || walk_reads <= stage)
          continue;
        address = walk_address[stage];
        apart = 1'b1;
        for (int deeper = stage + 1; deeper < trie_stages && apart; deeper++) begin
          if (!stop_set[deeper])
            continue;
          walk(pool_family[stop_key[deeper]], pool_vrf[stop_key[deeper]], pool_addr[stop_key[deeper]]);
          apart = !walk_touches(stage, address);
        end
        if (apart) begin
          stop_key[stage] = usable[i];
          stop_address[stage] = address;
        end
      end
      if (stop_key[stage] < 0) begin
        fail($sformatf("bench: no key reads stage %0d apart from the walks of the deeper corrupted stages", stage));
        continue;
      end
      stop_clean[stage] = table_word[stage][stop_address[stage]];
      do_write(stage, stop_address[stage], stop_clean[stage] ^ 64'h0000_0000_0000_0011, 1'b1);
      stop_set[stage] = 1'b1;
    end
    for (int stage = 0; stage < trie_stages; stage++) begin
      if (!stop_set[stage])
        continue;
      walk(pool_family[stop_key[stage]], pool_vrf[stop_key[stage]], pool_addr[stop_key[stage]]);
      if (walk_uncorrectable == 0 || walk_stage[walk_reads - 1] != stage)
        fail($sformatf("bench: the key chosen for stage %0d does not stop there", stage));
    end
  endtask

  task automatic restore_stages();
    for (int stage = 0; stage < trie_stages; stage++) begin
      if (stop_set[stage])
        do_write(stage, stop_address[stage], stop_clean[stage], 1'b1);
      stop_set[stage] = 1'b0;
    end
  endtask

  // the key of a corrupted stage, timed so that its event reaches ERROR_SOURCE at the given edge
  function automatic void source_event(input int lane, input int stage, input longint at);
    schedule_key(lane, stop_key[stage], at - longint'(source_delay(stage)));
  endfunction

  // CLEAR with no event in flight, after which the reference starts from an empty register
  task automatic source_clear();
    traffic(MODE_IDLE, MODE_IDLE);
    drain();
    clear_counters();
    source_start();
  endtask

  task automatic expect_source(input string what);
    logic [31:0] value;
    logic [31:0] expected;
    read_register(REG_ERROR_SOURCE, value);
    expected = source_at(read_taken - 1);
    if (value != expected)
      fail($sformatf("%s: ERROR_SOURCE reads %s at edge %0d, expected %s", what, source_text(value), read_taken,
                     source_text(expected)));
  endtask

  // writes to ERROR_SOURCE are refused, and the words above it are unmapped
  task automatic source_decode(input string what);
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] response;
    axi_write(REG_ERROR_SOURCE, 32'hFFFF_FFFF, 4'hF, response);
    if (response != SLVERR)
      fail($sformatf("%s: write to ERROR_SOURCE answered %0d, expected SLVERR", what, response));
    axi_write(REG_ERROR_SOURCE + 12'h3, 32'h0000_0000, 4'b0001, response);
    if (response != SLVERR)
      fail($sformatf("%s: byte write to ERROR_SOURCE answered %0d, expected SLVERR", what, response));
    for (int r = 0; r < 5; r++) begin
      address = (r == 0) ? 12'h034 : (r == 1) ? 12'h038 : (r == 2) ? 12'h03C : (r == 3) ? 12'h040 : 12'hFFC;
      axi_read(address, data, response);
      if (response != DECERR || data != 0)
        fail($sformatf("%s: read of unmapped %03h: data %08h response %0d, expected 0 and DECERR", what, address,
                       data, response));
      axi_write(address, 32'hFFFF_FFFF, 4'hF, response);
      if (response != DECERR)
        fail($sformatf("%s: write to unmapped %03h answered %0d", what, address, response));
    end
    expect_source($sformatf("%s, after writes to it and above it", what));
  endtask

  task automatic test_error_source();
    logic [MAX_STAGES-1:0] chosen;
    longint at;
    int lane;
    int last;
    int list [$];
    int key;
    int root;
    logic [63:0] clean;
    traffic(MODE_IDLE, MODE_IDLE);
    drain();
    source_start();
    expect_source("after the core reset");
    source_decode("empty register");

    // corrected reads leave the register empty
    key = usable[0];
    root = {pool_family[key], pool_vrf[key]};
    clean = table_word[0][root];
    void'(keys_through(0, root, 8, list));
    do_write(0, root, clean ^ 64'h20, 1'b1);
    source_clear();
    send_keys(0, list, -1);
    send_keys(1, list, -1);
    expect_source("corrected reads");
    check_counters("corrected reads");
    do_write(0, root, clean, 1'b1);

    // Every stage code on its own, then an event of the other lane, which sets more and holds the fields. The READ of
    // the corrupted entry before the first key is a maintenance read, which ERROR_SOURCE must not take.
    for (int stage = 0; stage < trie_stages; stage++) begin
      corrupt_stages(MAX_STAGES'(1) << stage);
      lane = stage % 2;
      source_clear();
      do_read(stage, stop_address[stage], 1'(1 - lane));
      source_event(lane, stage, cycle + 50);
      drain();
      expect_source($sformatf("stage %0d alone on lane %0d", stage, lane));
      check_counters($sformatf("stage %0d alone", stage));
      if (stage == trie_stages - 1)
        source_decode("register holding a capture");
      source_event(1 - lane, stage, cycle + 50);
      drain();
      expect_source($sformatf("stage %0d on lane %0d after lane %0d", stage, 1 - lane, lane));
      restore_stages();
    end

    // events of several stages and both lanes at one edge
    last = trie_stages - 1;
    chosen = '0;
    chosen[0] = 1'b1;
    chosen[2] = 1'b1;
    chosen[stages_per_partition - 1] = 1'b1;
    chosen[stages_per_partition] = 1'b1;
    chosen[last - 2] = 1'b1;
    chosen[last] = 1'b1;
    corrupt_stages(chosen);
    $display("cycle %0d: ERROR_SOURCE priority, double errors in stages %b", cycle, chosen);
    source_clear();
    at = cycle + 60;
    source_event(1, last, at);
    source_event(1, last - 2, at);
    source_event(1, stages_per_partition, at);
    source_event(1, 2, at);
    drain();
    expect_source("four stages of lane 1 at one edge");
    source_clear();
    at = cycle + 60;
    source_event(0, last, at);
    source_event(1, 0, at);
    source_event(1, 2, at);
    drain();
    expect_source("the last stage of lane 0 beside lower stages of lane 1");
    source_clear();
    at = cycle + 60;
    source_event(0, stages_per_partition, at);
    source_event(0, stages_per_partition - 1, at);
    drain();
    expect_source("two stages either side of the partition edge");
    check_counters("two events at one edge");
    source_clear();
    at = cycle + 60;
    source_event(1, last - 2, at);
    drain();
    expect_source("one event");
    at = cycle + 60;
    source_event(0, 0, at);
    source_event(1, 2, at);
    source_event(0, last, at);
    drain();
    expect_source("events of both lanes at one edge with valid set");
    source_clear();
    at = cycle + 60;
    source_event(0, 2, at);
    source_event(0, 2, at + 3);
    drain();
    expect_source("the captured table read twice");

    // groups at random, up to two edges apart
    for (int n = 0; n < 16; n++) begin
      source_clear();
      at = cycle + 60;
      for (int event_lane = 0; event_lane < 2; event_lane++)
        for (int stage = 0; stage < trie_stages; stage++)
          if (chosen[stage] && $urandom % 3 == 0)
            source_event(event_lane, stage, at + longint'($urandom % 3));
      drain();
      expect_source($sformatf("random group %0d", n));
      check_counters($sformatf("random group %0d", n));
    end

    clear_under_errors();
    reads_under_single_events();
    restore_stages();
    source_log_on = 1'b0;
    clear_counters();
    traffic(MODE_FULL, MODE_FULL);
    wait_cycles(100);
  endtask

  // CLEAR while uncorrectable reads arrive in nearly every cycle. The traffic stops at another distance from the CMD
  // write on each pass, so that the edge of the CLEAR falls after all events, among them and before the last ones.
  // Every edge that the CLEAR can take, from the one after the write to the one before the STATUS read that shows its
  // end, is tried, and one of them must give both the counter and ERROR_SOURCE.
  task automatic clear_under_errors();
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] value;
    longint written;
    longint ended;
    longint upto;
    longint clear_edge;
    int matched;
    int stop;
    int emptied;
    int kept;
    int overlapped;
    int last;
    last = trie_stages - 1;
    lane_focus[0].delete();
    lane_focus[0].push_back(stop_key[0]);
    lane_focus[0].push_back(stop_key[stages_per_partition - 1]);
    lane_focus[0].push_back(stop_key[last - 2]);
    lane_focus[1].delete();
    lane_focus[1].push_back(stop_key[2]);
    lane_focus[1].push_back(stop_key[stages_per_partition]);
    lane_focus[1].push_back(stop_key[last]);
    focus_on[0] = 1'b1;
    focus_on[1] = 1'b1;
    gap_percent = 85;
    emptied = 0;
    kept = 0;
    overlapped = 0;
    for (int pass = 0; pass < 16; pass++) begin
      source_clear();
      traffic(MODE_GAPS, MODE_GAPS);
      wait_cycles(latency);
      stop = 3 * pass - 44;
      if (stop <= 0) begin
        traffic(MODE_IDLE, MODE_IDLE);
        wait_cycles(-stop);
        start_command(OP_CLEAR, 0, 0, 0, 1'b0, 1'b0);
      end else begin
        fork
          start_command(OP_CLEAR, 0, 0, 0, 1'b0, 1'b0);
          begin
            wait_cycles(stop);
            traffic(MODE_IDLE, MODE_IDLE);
          end
        join
      end
      written = write_taken;
      wait_idle(status);
      ended = read_taken;
      drain();
      read_register(REG_UNCORRECTABLE, count);
      read_register(REG_ERROR_SOURCE, value);
      upto = read_taken - 1;
      if (value[0] != (count != 0))
        fail($sformatf("after a CLEAR under uncorrectable reads, ERROR_SOURCE reads %s and UNCORRECTABLE %0d",
                       source_text(value), count));
      matched = 0;
      clear_edge = 0;
      for (longint edge_cycle = written + 1; edge_cycle < ended; edge_cycle++) begin
        if (source_count(edge_cycle, upto) == int'(count) && source_from(edge_cycle, upto) == value) begin
          matched++;
          clear_edge = edge_cycle;
        end
      end
      if (source_count(written + 1, ended - 1) != 0)
        overlapped++;
      if (matched == 0) begin
        fail($sformatf("CLEAR written at edge %0d and seen ended at %0d under uncorrectable reads: UNCORRECTABLE %0d and ERROR_SOURCE %s fit no edge between",
                       written, ended, count, source_text(value)));
        continue;
      end
      if (value == 0)
        emptied++;
      else
        kept++;

      // a key sent after the end is captured by an empty register, and only sets more in a full one
      source_zero.delete();
      source_zero.push_back(clear_edge);
      expected_uncorrectable = count;
      source_event(1, last - 2, cycle + 50);
      drain();
      expect_source($sformatf("key sent after a CLEAR that left %s", source_text(value)));
      check_counters("key sent after a CLEAR under uncorrectable reads");
    end
    $display("cycle %0d: CLEAR under uncorrectable reads: %0d passes emptied the register, %0d kept a capture, %0d with events in the window of the CLEAR",
             cycle, emptied, kept, overlapped);
    if (emptied == 0 || kept == 0 || overlapped == 0)
      fail("bench: the CLEAR did not fall both after and among the events");
    focus_on[0] = 1'b0;
    focus_on[1] = 1'b0;
    lane_focus[0].delete();
    lane_focus[1].delete();
    gap_percent = 70;
  endtask

  // ERROR_SOURCE and UNCORRECTABLE are read in turn while single events arrive. The keys move by one cycle against the
  // reads on each pass, so that over all passes a read of each register falls at every edge around each change.
  task automatic reads_under_single_events();
    logic [31:0] value;
    logic [31:0] captured;
    longint first;
    longint second;
    longint finish;
    int relative;
    int source_old;
    int source_new;
    int count_old;
    int count_new;
    int more_old;
    int more_new;
    int counted;
    source_old = -1000;
    source_new = 1000;
    count_old = -1000;
    count_new = 1000;
    more_old = -1000;
    more_new = 1000;
    captured = {23'd0, 1'b0, 4'(stages_per_partition), 2'd0, 1'b1, 1'b1};
    for (int pass = 0; pass < 12; pass++) begin
      source_clear();
      while (reg_clk)
        @(negedge clk);
      first = cycle + 24 + pass;
      second = first + 24;
      schedule_key(1, stop_key[stages_per_partition], first);
      schedule_key(0, stop_key[2], second);
      finish = second + longint'(source_delay(2)) + 16;
      while (cycle < finish) begin
        read_register(REG_ERROR_SOURCE, value);
        if (value != source_at(read_taken - 1))
          fail($sformatf("ERROR_SOURCE read at edge %0d under single events: %s, expected %s", read_taken,
                         source_text(value), source_text(source_at(read_taken - 1))));
        if (value != 0 && value != captured && value != (captured | 32'h100))
          fail($sformatf("ERROR_SOURCE read at edge %0d under single events: %s is neither the old nor the new value",
                         read_taken, source_text(value)));
        relative = int'(read_taken - first);
        if (value[0]) begin
          source_new = (relative < source_new) ? relative : source_new;
          relative = int'(read_taken - second);
          if (value[8])
            more_new = (relative < more_new) ? relative : more_new;
          else
            more_old = (relative > more_old) ? relative : more_old;
        end else begin
          source_old = (relative > source_old) ? relative : source_old;
        end
        read_register(REG_UNCORRECTABLE, value);
        counted = source_count(0, read_taken - 2);
        if (value != 32'(counted))
          fail($sformatf("UNCORRECTABLE read at edge %0d under single events: %0d, expected %0d", read_taken, value,
                         counted));
        relative = int'(read_taken - first);
        if (value != 0)
          count_new = (relative < count_new) ? relative : count_new;
        else
          count_old = (relative > count_old) ? relative : count_old;
      end
      drain();
    end
    $display("cycle %0d: reads under single events: ERROR_SOURCE valid from %0d cycles after the key, UNCORRECTABLE from %0d, more from %0d after the second key",
             cycle, source_new, count_new, more_new);
    if (source_old >= source_new || count_old >= count_new || more_old >= more_new)
      fail($sformatf("reads under single events went back to the old value: ERROR_SOURCE 0 at %0d and valid at %0d, UNCORRECTABLE 0 at %0d and above 0 at %0d, more 0 at %0d and 1 at %0d",
                     source_old, source_new, count_old, count_new, more_old, more_new));
    if (source_new > count_new + 2)
      fail($sformatf("ERROR_SOURCE first read valid %0d cycles after the key, UNCORRECTABLE above 0 already at %0d",
                     source_new, count_new));
    if (source_new - source_old != 1 || count_new - count_old != 1 || more_new - more_old != 1)
      fail("bench: the reads under single events missed an edge around a change");
  endtask

  // A stage reports an uncorrectable read of every key on both lanes when a core reset comes in mid-traffic.
  // ERROR_SOURCE is read throughout the reset, in the first register cycle after it and after the first new event. The
  // reset is set against a read so that the read is taken at the second edge after rst_n is first sampled low, where
  // the register must read 0, and on the second pass at the first edge, where it still shows its capture.
  task automatic source_across_core_reset();
    int list [$];
    logic [MAX_STAGES-1:0] chosen;
    logic [31:0] value;
    int stage;
    int in_reset;
    int done_before;
    traffic(MODE_IDLE, MODE_IDLE);
    drain();
    stage = stages_per_partition + 1;
    chosen = '0;
    chosen[stage] = 1'b1;
    corrupt_stages(chosen);
    void'(keys_through(stage, stop_address[stage], 16, list));
    focus_keys = list;
    for (int pass = 0; pass < 2; pass++) begin
      source_clear();
      focus_on[0] = 1'b1;
      focus_on[1] = 1'b1;
      traffic(MODE_FULL, MODE_FULL);
      wait_cycles(latency + 10);
      expect_source("uncorrectable reads before the core reset");
      $display("cycle %0d: core reset under uncorrectable reads in stage %0d", cycle, stage);
      init_allowed = 1'b1;
      done_before = core_resets_done;
      core_release_phase = -1;

      // a read issued in the cycle before a register edge is taken three edges later
      while (reg_clk)
        @(negedge clk);
      fork
        read_register(REG_ERROR_SOURCE, value);
        begin
          if (pass == 1)
            @(negedge clk);
          #(low_ns / 2.0);
          rst_n = 1'b0;
          core_reset_starts();
          core_reset_cycles = 24;
          core_reset_active = 1'b1;
        end
      join
      if (read_taken != core_reset_edge + 2 - pass)
        fail($sformatf("bench: ERROR_SOURCE read taken at edge %0d, aimed at %0d", read_taken,
                       core_reset_edge + 2 - pass));
      $display("cycle %0d: ERROR_SOURCE read at the edge %0d after rst_n was first sampled low: %s", cycle,
               read_taken - core_reset_edge, source_text(value));
      in_reset = 0;
      while (1'b1) begin
        if (value != source_at(read_taken - 1))
          fail($sformatf("ERROR_SOURCE read at edge %0d in a core reset from edge %0d: %s, expected %s", read_taken,
                         core_reset_edge, source_text(value), source_text(source_at(read_taken - 1))));
        if (read_taken >= core_reset_edge + 2)
          in_reset++;
        if (core_reset_cycles <= 8)
          break;
        read_register(REG_ERROR_SOURCE, value);
      end
      focus_on[0] = 1'b0;
      focus_on[1] = 1'b0;
      traffic(MODE_IDLE, MODE_IDLE);
      wait (core_resets_done != done_before);
      data_cache_valid = 1'b0;
      parent_cache_valid = 1'b0;
      map_clear();
      after_core_reset("reset under uncorrectable reads", REG_ERROR_SOURCE);
      if (in_reset < 2)
        fail($sformatf("bench: %0d ERROR_SOURCE reads from the second edge of the core reset", in_reset));
      rebuild_tables(1'b0);
      if (table_state[stage][stop_address[stage]] != STATE_UNCORRECTABLE)
        do_write(stage, stop_address[stage], stop_clean[stage] ^ 64'h0000_0000_0000_0011, 1'b1);
      expect_source("after the core reset and the rebuild");
      source_event(1, stage, cycle + 50);
      drain();
      expect_source("first event after the core reset");
      check_counters("first event after the core reset");
    end
    focus_keys.delete();
    restore_stages();
    source_log_on = 1'b0;
  endtask

  // ERROR_SOURCE captures through a register reset. The first event arrives inside the reset on the first two passes
  // and before it on the third, and the first read after the reset must show it.
  task automatic source_across_register_reset();
    logic [MAX_STAGES-1:0] chosen;
    longint start;
    longint first;
    int low;
    int high;
    low = 3;
    high = stages_per_partition + 2;
    traffic(MODE_IDLE, MODE_IDLE);
    drain();
    chosen = '0;
    chosen[low] = 1'b1;
    chosen[high] = 1'b1;
    corrupt_stages(chosen);
    for (int pass = 0; pass < 3; pass++) begin
      source_clear();
      start = cycle + 50;
      case (pass)
        0: begin
          source_event(1, high, start + 3);
          source_event(0, low, start + 7);
        end
        1: source_event(0, low, start + 6);
        default: begin
          source_event(1, low, start - 2);
          source_event(0, high, start + 4);
        end
      endcase
      wait_cycles(int'(start - cycle));
      register_reset(6, "register reset under uncorrectable reads");
      first = start + 1000;
      foreach (source_arrival[i])
        if (source_arrival[i] < first)
          first = source_arrival[i];
      if (pass < 2 && (first <= start || first >= cycle))
        fail($sformatf("bench: the first event at edge %0d missed the register reset from %0d to %0d", first, start,
                       cycle));
      expect_source($sformatf("first read after a register reset, first event at edge %0d", first));
      drain();
      expect_source("after a register reset under uncorrectable reads");
      check_counters("after a register reset under uncorrectable reads");
    end
    restore_stages();
    source_log_on = 1'b0;
  endtask

  initial begin
    int limit_cycles;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("set=%s", set_name)) begin
    end
    if ($value$plusargs("max_failures=%d", max_failures)) begin
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    limit_cycles = 400000;
    if ($value$plusargs("limit_cycles=%d", limit_cycles)) begin
    end
    fork
      begin
        #(real'(limit_cycles) * period_ns);
        fail($sformatf("watchdog: %s did not finish within %0d cycles", test_name, limit_cycles));
        finish_bench();
      end
    join_none
    secded_setup();
    load_words("program.hex", program_count, 1'b1);
    load_words("prefixes.hex", prefix_count, 1'b1);
    load_words("keys.hex", key_count, 1'b1);
    load_words("moves.hex", move_count, 1'b0);
    load_words("entries.hex", entry_count, 1'b0);
    prefixes_setup();
    moves_setup();
    start_up();
    build_tables();
    check_entries();
    build_pool();
    for (int i = 0; i < move_count; i++)
      for (int a = 0; a < (1 << move_size[i]); a++)
        if (!table_known[move_stage[i]][move_base[i] + a])
          fail($sformatf("moves.hex line %0d: entry %0d of the block was never written", i + 1, a));
    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "slots": test_slots();
      "commands": test_commands();
      "errors": test_errors();
      "walks": test_walks();
      "banks": test_banks();
      "ecc": test_ecc();
      "error_source": test_error_source();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (expect_size(0) != 0 || expect_size(1) != 0)
      fail("results still outstanding at the end");
    check_image();
    if (results_seen == 0)
      fail("no result was seen");
    finish_bench();
  end

endmodule
