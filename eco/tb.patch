diff --git a/tb/axim_lpm_tb.sv b/tb/axim_lpm_tb.sv
index cf36c3a..383210b 100644
--- a/tb/axim_lpm_tb.sv
+++ b/tb/axim_lpm_tb.sv
@@ -20,6 +20,7 @@ module axim_lpm_tb;
   localparam logic [11:0] REG_RDATA_HI = 12'h024;
   localparam logic [11:0] REG_CORRECTED = 12'h028;
   localparam logic [11:0] REG_UNCORRECTABLE = 12'h02C;
+  localparam logic [11:0] REG_ERROR_SOURCE = 12'h030;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -554,6 +555,98 @@ module axim_lpm_tb;
   event before_reg_edge;
   bit random_low_bits = 1'b1;
 
+  // ERROR_SOURCE reference, built from the uncorrectable reads of the bench's own keys
+  bit source_log_on = 1'b0;
+  longint source_arrival [$];
+  int source_lane [$];
+  int source_stage [$];
+  longint source_zero [$];
+  longint core_reset_edge = 0;
+  longint timed_cycle [2][$];
+  int timed_key [2][$];
+  int lane_focus [2][$];
+
+  // A key driven in cycle c is sampled at edge c+1 and ends the evaluate cycle of west stage g at edge c+6+3g, one
+  // edge later in the east across the channel register. Its event reaches ERROR_SOURCE two edges after that.
+  function automatic int source_delay(input int stage);
+    return 8 + 3 * stage + ((stage >= stages_per_partition) ? 1 : 0);
+  endfunction
+
+  function automatic void source_start();
+    source_arrival.delete();
+    source_lane.delete();
+    source_stage.delete();
+    source_zero.delete();
+    source_zero.push_back(cycle);
+    source_log_on = 1'b1;
+  endfunction
+
+  // the register after edge upto, when it was 0 before edge from
+  function automatic logic [31:0] source_from(input longint from, input longint upto);
+    longint first;
+    int lane;
+    int stage;
+    int together;
+    bit later;
+    first = upto + 1;
+    foreach (source_arrival[i])
+      if (source_arrival[i] >= from && source_arrival[i] < first)
+        first = source_arrival[i];
+    if (first > upto)
+      return '0;
+    lane = 2;
+    stage = MAX_STAGES;
+    together = 0;
+    later = 1'b0;
+    foreach (source_arrival[i]) begin
+      if (source_arrival[i] == first) begin
+        together++;
+        if (source_lane[i] < lane || (source_lane[i] == lane && source_stage[i] < stage)) begin
+          lane = source_lane[i];
+          stage = source_stage[i];
+        end
+      end else if (source_arrival[i] > first && source_arrival[i] <= upto) begin
+        later = 1'b1;
+      end
+    end
+    return {23'd0, together > 1 || later, 4'(stage), 2'd0, 1'(lane), 1'b1};
+  endfunction
+
+  function automatic logic [31:0] source_at(input longint upto);
+    longint from;
+    from = 0;
+    foreach (source_zero[i])
+      if (source_zero[i] <= upto && source_zero[i] > from)
+        from = source_zero[i];
+    return source_from(from, upto);
+  endfunction
+
+  function automatic int source_count(input longint from, input longint upto);
+    int count;
+    count = 0;
+    foreach (source_arrival[i])
+      if (source_arrival[i] >= from && source_arrival[i] <= upto)
+        count++;
+    return count;
+  endfunction
+
+  function automatic string source_text(input logic [31:0] value);
+    return $sformatf("%08h (valid %0d lane %0d stage %0d more %0d)", value, value[0], value[1], value[7:4], value[8]);
+  endfunction
+
+  function automatic void schedule_key(input int lane, input int key, input longint at);
+    int position;
+    position = 0;
+    while (position < timed_cycle[lane].size() && timed_cycle[lane][position] < at)
+      position++;
+    if (at <= cycle || (position < timed_cycle[lane].size() && timed_cycle[lane][position] == at)) begin
+      fail($sformatf("bench: lane %0d cannot take a key timed for cycle %0d", lane, at));
+      return;
+    end
+    timed_cycle[lane].insert(position, at);
+    timed_key[lane].insert(position, key);
+  endfunction
+
   function automatic int expect_size(input int lane);
     return (lane == 0) ? expect_q0.size() : expect_q1.size();
   endfunction
@@ -646,10 +739,18 @@ module axim_lpm_tb;
 
   function automatic int pick_key(input int lane);
     int index;
+    if (timed_cycle[lane].size() != 0 && timed_cycle[lane][0] <= cycle) begin
+      if (timed_cycle[lane][0] < cycle)
+        fail($sformatf("bench: lane %0d sent a key timed for cycle %0d late", lane, timed_cycle[lane][0]));
+      void'(timed_cycle[lane].pop_front());
+      return timed_key[lane].pop_front();
+    end
     if (lane == 0 && directed_q0.size() != 0)
       return directed_q0.pop_front();
     if (lane == 1 && directed_q1.size() != 0)
       return directed_q1.pop_front();
+    if (focus_on[lane] && lane_focus[lane].size() != 0)
+      return lane_focus[lane][$urandom % lane_focus[lane].size()];
     if (focus_on[lane] && focus_keys.size() != 0)
       return focus_keys[$urandom % focus_keys.size()];
     index = int'($urandom % usable_count);
@@ -660,6 +761,7 @@ module axim_lpm_tb;
     bit slot_cycle;
     bit send;
     bit directed;
+    bit timed;
     bit release_key;
     longint release_age;
     int index;
@@ -668,8 +770,10 @@ module axim_lpm_tb;
     // Each of the first three cycles after a core reset carries a key on both lanes, without a slot.
     release_age = cycle - core_release_cycle;
     release_key = release_age >= 0 && release_age < 3;
-    // With the periodic slots off, a lane gets only the slots granted one at a time.
-    if (release_key) begin
+    // With the periodic slots off, a lane gets only the slots granted one at a time. A timed key takes the place of a
+    // slot.
+    timed = timed_cycle[lane].size() != 0 && timed_cycle[lane][0] <= cycle;
+    if (release_key || timed) begin
       slot_cycle = 1'b0;
     end else if (slots_on[lane]) begin
       slot_cycle = (cycle + 1 + slot_phase[lane]) % 32 == 0;
@@ -683,6 +787,8 @@ module axim_lpm_tb;
     if (slot_cycle) begin
       send = misuse_request[lane] || misuse_always[lane];
       misuse_request[lane] = 1'b0;
+    end else if (timed) begin
+      send = 1'b1;
     end else if (directed) begin
       send = (directed_parity < 0) || (((cycle + 1) % 2) == directed_parity);
     end else begin
@@ -743,6 +849,11 @@ module axim_lpm_tb;
         walk(pool_family[index], pool_vrf[index], pool_addr[index]);
         expected_corrected += walk_corrected;
         expected_uncorrectable += walk_uncorrectable;
+        if (source_log_on && walk_uncorrectable != 0) begin
+          source_arrival.push_back(cycle + longint'(source_delay(walk_stage[walk_reads - 1])));
+          source_lane.push_back(lane);
+          source_stage.push_back(walk_stage[walk_reads - 1]);
+        end
         if (event_log_on) begin
           event_sent.push_back(cycle);
           event_corrected.push_back(walk_corrected);
@@ -793,6 +904,19 @@ module axim_lpm_tb;
     enabled = 1'b0;
     quiet_from = cycle + 3;
     quiet_to = 64'h7FFF_FFFF_FFFF_FFFF;
+
+    // ERROR_SOURCE is reset at the edge after the first that samples rst_n low, and no earlier read reaches it
+    core_reset_edge = cycle + 1;
+    if (source_log_on) begin
+      source_zero.push_back(cycle + 2);
+      for (int i = source_arrival.size() - 1; i >= 0; i--) begin
+        if (source_arrival[i] >= cycle + 2) begin
+          source_arrival.delete(i);
+          source_lane.delete(i);
+          source_stage.delete(i);
+        end
+      end
+    end
   endfunction
 
   // no result from the third cycle of a core reset until the key of the third cycle after it
@@ -1556,8 +1680,8 @@ module axim_lpm_tb;
     int waited;
     traffic(MODE_IDLE, MODE_IDLE);
     waited = 0;
-    while ((expect_size(0) != 0 || expect_size(1) != 0 || directed_q0.size() != 0 || directed_q1.size() != 0) &&
-           waited < 4 * latency + 200) begin
+    while ((expect_size(0) != 0 || expect_size(1) != 0 || directed_q0.size() != 0 || directed_q1.size() != 0 ||
+            timed_cycle[0].size() != 0 || timed_cycle[1].size() != 0) && waited < 4 * latency + 200) begin
       @(negedge clk);
       waited++;
     end
@@ -1788,7 +1912,7 @@ module axim_lpm_tb;
   endtask
 
   // core reset alone
-  task automatic after_core_reset(input string what);
+  task automatic after_core_reset(input string what, input logic [11:0] first_read);
     logic [31:0] status;
     logic [31:0] first_status;
     logic [1:0] write_response;
@@ -1796,15 +1920,19 @@ module axim_lpm_tb;
     logic [31:0] word;
     logic [31:0] corrected;
     logic [31:0] uncorrectable;
-    // command and status access in the first register cycle after the reset
+    // command and register read in the first register cycle after the reset
     fork
       axi_write(REG_CMD, command_word(OP_CLEAR, 0, 0, 0, 1'b0, 1'b0), 4'hF, write_response);
-      axi_read(REG_STATUS, first_status, read_response);
+      axi_read(first_read, first_status, read_response);
     join
     if (write_response != SLVERR)
       fail($sformatf("%s: command in the first cycle after the core reset answered %0d, expected SLVERR", what,
                      write_response));
-    if (read_response != OKAY || !first_status[0])
+    if (first_read == REG_ERROR_SOURCE) begin
+      if (read_response != OKAY || first_status != 0)
+        fail($sformatf("%s: ERROR_SOURCE in the first cycle after the core reset reads %s (response %0d), expected 0",
+                       what, source_text(first_status), read_response));
+    end else if (read_response != OKAY || !first_status[0])
       fail($sformatf("%s: STATUS in the first cycle after the core reset reads %08h (response %0d), expected busy",
                      what, first_status, read_response));
     read_register(REG_STATUS, status);
@@ -1910,7 +2038,7 @@ module axim_lpm_tb;
     data_cache_valid = 1'b0;
     parent_cache_valid = 1'b0;
     map_clear();
-    after_core_reset(what);
+    after_core_reset(what, REG_STATUS);
   endtask
 
   task automatic test_core_reset();
@@ -1977,6 +2105,7 @@ module axim_lpm_tb;
       core_reset_checked(length, length - 4, $sformatf("reset of %0d cycles", length), 0, 0);
       do_set_enable(1'b1);
     end
+    source_across_core_reset();
     traffic(MODE_FULL, MODE_FULL);
     wait_cycles(300);
   endtask
@@ -2168,6 +2297,8 @@ module axim_lpm_tb;
     move_listed(index);
     for (int a = 0; a < (1 << move_size[index]); a++)
       do_read(move_stage[index], move_base[index] + a, 1'(a));
+    source_across_register_reset();
+    traffic(MODE_FULL, MODE_FULL);
     wait_cycles(200);
   endtask
 
@@ -2546,10 +2677,11 @@ module axim_lpm_tb;
     traffic(MODE_FULL, MODE_FULL);
 
     // read-only and unmapped registers
-    for (int r = 0; r < 8; r++) begin
+    for (int r = 0; r < 9; r++) begin
       logic [11:0] address;
       address = (r == 0) ? REG_ID : (r == 1) ? REG_CONFIG : (r == 2) ? REG_STATUS : (r == 3) ? REG_RESULT :
-                (r == 4) ? REG_RDATA_LO : (r == 5) ? REG_RDATA_HI : (r == 6) ? REG_CORRECTED : REG_UNCORRECTABLE;
+                (r == 4) ? REG_RDATA_LO : (r == 5) ? REG_RDATA_HI : (r == 6) ? REG_CORRECTED :
+                (r == 7) ? REG_UNCORRECTABLE : REG_ERROR_SOURCE;
       read_register(address, old);
       axi_write(address, 32'h5A5A_A5A5, 4'hF, response);
       if (response != SLVERR)
@@ -2559,7 +2691,7 @@ module axim_lpm_tb;
     end
     for (int r = 0; r < 4; r++) begin
       logic [11:0] address;
-      address = (r == 0) ? 12'h030 : (r == 1) ? 12'h100 : (r == 2) ? 12'h7FC : 12'hFFC;
+      address = (r == 0) ? 12'h034 : (r == 1) ? 12'h100 : (r == 2) ? 12'h7FC : 12'hFFC;
       axi_read(address, data, response);
       if (response != DECERR || data != 0)
         fail($sformatf("read of unmapped %03h: data %08h response %0d, expected 0 and DECERR", address, data,
@@ -3844,6 +3976,540 @@ module axim_lpm_tb;
     wait_cycles(200);
   endtask
 
+  // ERROR_SOURCE checks
+  int stop_key [MAX_STAGES];
+  int stop_address [MAX_STAGES];
+  logic [63:0] stop_clean [MAX_STAGES];
+  bit stop_set [MAX_STAGES];
+
+  // A double error in one entry of each chosen stage. The deepest stage is chosen first, and the entry of a lower stage
+  // must lie on no walk of the keys chosen before it.
+  task automatic corrupt_stages(input logic [MAX_STAGES-1:0] chosen);
+    int address;
+    bit apart;
+    for (int stage = trie_stages - 1; stage >= 0; stage--) begin
+      if (!chosen[stage])
+        continue;
+      stop_key[stage] = -1;
+      for (int i = 0; i < usable_count && stop_key[stage] < 0; i++) begin
+        walk(pool_family[usable[i]], pool_vrf[usable[i]], pool_addr[usable[i]]);
+        if (walk_unknown || walk_reads <= stage)
+          continue;
+        address = walk_address[stage];
+        apart = 1'b1;
+        for (int deeper = stage + 1; deeper < trie_stages && apart; deeper++) begin
+          if (!stop_set[deeper])
+            continue;
+          walk(pool_family[stop_key[deeper]], pool_vrf[stop_key[deeper]], pool_addr[stop_key[deeper]]);
+          apart = !walk_touches(stage, address);
+        end
+        if (apart) begin
+          stop_key[stage] = usable[i];
+          stop_address[stage] = address;
+        end
+      end
+      if (stop_key[stage] < 0) begin
+        fail($sformatf("bench: no key reads stage %0d apart from the walks of the deeper corrupted stages", stage));
+        continue;
+      end
+      stop_clean[stage] = table_word[stage][stop_address[stage]];
+      do_write(stage, stop_address[stage], stop_clean[stage] ^ 64'h0000_0000_0000_0011, 1'b1);
+      stop_set[stage] = 1'b1;
+    end
+    for (int stage = 0; stage < trie_stages; stage++) begin
+      if (!stop_set[stage])
+        continue;
+      walk(pool_family[stop_key[stage]], pool_vrf[stop_key[stage]], pool_addr[stop_key[stage]]);
+      if (walk_uncorrectable == 0 || walk_stage[walk_reads - 1] != stage)
+        fail($sformatf("bench: the key chosen for stage %0d does not stop there", stage));
+    end
+  endtask
+
+  task automatic restore_stages();
+    for (int stage = 0; stage < trie_stages; stage++) begin
+      if (stop_set[stage])
+        do_write(stage, stop_address[stage], stop_clean[stage], 1'b1);
+      stop_set[stage] = 1'b0;
+    end
+  endtask
+
+  // the key of a corrupted stage, timed so that its event reaches ERROR_SOURCE at the given edge
+  function automatic void source_event(input int lane, input int stage, input longint at);
+    schedule_key(lane, stop_key[stage], at - longint'(source_delay(stage)));
+  endfunction
+
+  // CLEAR with no event in flight, after which the reference starts from an empty register
+  task automatic source_clear();
+    traffic(MODE_IDLE, MODE_IDLE);
+    drain();
+    clear_counters();
+    source_start();
+  endtask
+
+  task automatic expect_source(input string what);
+    logic [31:0] value;
+    logic [31:0] expected;
+    read_register(REG_ERROR_SOURCE, value);
+    expected = source_at(read_taken - 1);
+    if (value != expected)
+      fail($sformatf("%s: ERROR_SOURCE reads %s at edge %0d, expected %s", what, source_text(value), read_taken,
+                     source_text(expected)));
+  endtask
+
+  // writes to ERROR_SOURCE are refused, and the words above it are unmapped
+  task automatic source_decode(input string what);
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [1:0] response;
+    axi_write(REG_ERROR_SOURCE, 32'hFFFF_FFFF, 4'hF, response);
+    if (response != SLVERR)
+      fail($sformatf("%s: write to ERROR_SOURCE answered %0d, expected SLVERR", what, response));
+    axi_write(REG_ERROR_SOURCE + 12'h3, 32'h0000_0000, 4'b0001, response);
+    if (response != SLVERR)
+      fail($sformatf("%s: byte write to ERROR_SOURCE answered %0d, expected SLVERR", what, response));
+    for (int r = 0; r < 5; r++) begin
+      address = (r == 0) ? 12'h034 : (r == 1) ? 12'h038 : (r == 2) ? 12'h03C : (r == 3) ? 12'h040 : 12'hFFC;
+      axi_read(address, data, response);
+      if (response != DECERR || data != 0)
+        fail($sformatf("%s: read of unmapped %03h: data %08h response %0d, expected 0 and DECERR", what, address,
+                       data, response));
+      axi_write(address, 32'hFFFF_FFFF, 4'hF, response);
+      if (response != DECERR)
+        fail($sformatf("%s: write to unmapped %03h answered %0d", what, address, response));
+    end
+    expect_source($sformatf("%s, after writes to it and above it", what));
+  endtask
+
+  task automatic test_error_source();
+    logic [MAX_STAGES-1:0] chosen;
+    longint at;
+    int lane;
+    int last;
+    int list [$];
+    int key;
+    int root;
+    logic [63:0] clean;
+    traffic(MODE_IDLE, MODE_IDLE);
+    drain();
+    source_start();
+    expect_source("after the core reset");
+    source_decode("empty register");
+
+    // corrected reads leave the register empty
+    key = usable[0];
+    root = {pool_family[key], pool_vrf[key]};
+    clean = table_word[0][root];
+    void'(keys_through(0, root, 8, list));
+    do_write(0, root, clean ^ 64'h20, 1'b1);
+    source_clear();
+    send_keys(0, list, -1);
+    send_keys(1, list, -1);
+    expect_source("corrected reads");
+    check_counters("corrected reads");
+    do_write(0, root, clean, 1'b1);
+
+    // Every stage code on its own, then an event of the other lane, which sets more and holds the fields. The READ of
+    // the corrupted entry before the first key is a maintenance read, which ERROR_SOURCE must not take.
+    for (int stage = 0; stage < trie_stages; stage++) begin
+      corrupt_stages(MAX_STAGES'(1) << stage);
+      lane = stage % 2;
+      source_clear();
+      do_read(stage, stop_address[stage], 1'(1 - lane));
+      source_event(lane, stage, cycle + 50);
+      drain();
+      expect_source($sformatf("stage %0d alone on lane %0d", stage, lane));
+      check_counters($sformatf("stage %0d alone", stage));
+      if (stage == trie_stages - 1)
+        source_decode("register holding a capture");
+      source_event(1 - lane, stage, cycle + 50);
+      drain();
+      expect_source($sformatf("stage %0d on lane %0d after lane %0d", stage, 1 - lane, lane));
+      restore_stages();
+    end
+
+    // events of several stages and both lanes at one edge
+    last = trie_stages - 1;
+    chosen = '0;
+    chosen[0] = 1'b1;
+    chosen[2] = 1'b1;
+    chosen[stages_per_partition - 1] = 1'b1;
+    chosen[stages_per_partition] = 1'b1;
+    chosen[last - 2] = 1'b1;
+    chosen[last] = 1'b1;
+    corrupt_stages(chosen);
+    $display("cycle %0d: ERROR_SOURCE priority, double errors in stages %b", cycle, chosen);
+    source_clear();
+    at = cycle + 60;
+    source_event(1, last, at);
+    source_event(1, last - 2, at);
+    source_event(1, stages_per_partition, at);
+    source_event(1, 2, at);
+    drain();
+    expect_source("four stages of lane 1 at one edge");
+    source_clear();
+    at = cycle + 60;
+    source_event(0, last, at);
+    source_event(1, 0, at);
+    source_event(1, 2, at);
+    drain();
+    expect_source("the last stage of lane 0 beside lower stages of lane 1");
+    source_clear();
+    at = cycle + 60;
+    source_event(0, stages_per_partition, at);
+    source_event(0, stages_per_partition - 1, at);
+    drain();
+    expect_source("two stages either side of the partition edge");
+    check_counters("two events at one edge");
+    source_clear();
+    at = cycle + 60;
+    source_event(1, last - 2, at);
+    drain();
+    expect_source("one event");
+    at = cycle + 60;
+    source_event(0, 0, at);
+    source_event(1, 2, at);
+    source_event(0, last, at);
+    drain();
+    expect_source("events of both lanes at one edge with valid set");
+    source_clear();
+    at = cycle + 60;
+    source_event(0, 2, at);
+    source_event(0, 2, at + 3);
+    drain();
+    expect_source("the captured table read twice");
+
+    // groups at random, up to two edges apart
+    for (int n = 0; n < 16; n++) begin
+      source_clear();
+      at = cycle + 60;
+      for (int event_lane = 0; event_lane < 2; event_lane++)
+        for (int stage = 0; stage < trie_stages; stage++)
+          if (chosen[stage] && $urandom % 3 == 0)
+            source_event(event_lane, stage, at + longint'($urandom % 3));
+      drain();
+      expect_source($sformatf("random group %0d", n));
+      check_counters($sformatf("random group %0d", n));
+    end
+
+    clear_under_errors();
+    reads_under_single_events();
+    restore_stages();
+    source_log_on = 1'b0;
+    clear_counters();
+    traffic(MODE_FULL, MODE_FULL);
+    wait_cycles(100);
+  endtask
+
+  // CLEAR while uncorrectable reads arrive in nearly every cycle. The traffic stops at another distance from the CMD
+  // write on each pass, so that the edge of the CLEAR falls after all events, among them and before the last ones.
+  // Every edge that the CLEAR can take, from the one after the write to the one before the STATUS read that shows its
+  // end, is tried, and one of them must give both the counter and ERROR_SOURCE.
+  task automatic clear_under_errors();
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] value;
+    longint written;
+    longint ended;
+    longint upto;
+    longint clear_edge;
+    int matched;
+    int stop;
+    int emptied;
+    int kept;
+    int overlapped;
+    int last;
+    last = trie_stages - 1;
+    lane_focus[0].delete();
+    lane_focus[0].push_back(stop_key[0]);
+    lane_focus[0].push_back(stop_key[stages_per_partition - 1]);
+    lane_focus[0].push_back(stop_key[last - 2]);
+    lane_focus[1].delete();
+    lane_focus[1].push_back(stop_key[2]);
+    lane_focus[1].push_back(stop_key[stages_per_partition]);
+    lane_focus[1].push_back(stop_key[last]);
+    focus_on[0] = 1'b1;
+    focus_on[1] = 1'b1;
+    gap_percent = 85;
+    emptied = 0;
+    kept = 0;
+    overlapped = 0;
+    for (int pass = 0; pass < 16; pass++) begin
+      source_clear();
+      traffic(MODE_GAPS, MODE_GAPS);
+      wait_cycles(latency);
+      stop = 3 * pass - 44;
+      if (stop <= 0) begin
+        traffic(MODE_IDLE, MODE_IDLE);
+        wait_cycles(-stop);
+        start_command(OP_CLEAR, 0, 0, 0, 1'b0, 1'b0);
+      end else begin
+        fork
+          start_command(OP_CLEAR, 0, 0, 0, 1'b0, 1'b0);
+          begin
+            wait_cycles(stop);
+            traffic(MODE_IDLE, MODE_IDLE);
+          end
+        join
+      end
+      written = write_taken;
+      wait_idle(status);
+      ended = read_taken;
+      drain();
+      read_register(REG_UNCORRECTABLE, count);
+      read_register(REG_ERROR_SOURCE, value);
+      upto = read_taken - 1;
+      if (value[0] != (count != 0))
+        fail($sformatf("after a CLEAR under uncorrectable reads, ERROR_SOURCE reads %s and UNCORRECTABLE %0d",
+                       source_text(value), count));
+      matched = 0;
+      clear_edge = 0;
+      for (longint edge_cycle = written + 1; edge_cycle < ended; edge_cycle++) begin
+        if (source_count(edge_cycle, upto) == int'(count) && source_from(edge_cycle, upto) == value) begin
+          matched++;
+          clear_edge = edge_cycle;
+        end
+      end
+      if (source_count(written + 1, ended - 1) != 0)
+        overlapped++;
+      if (matched == 0) begin
+        fail($sformatf("CLEAR written at edge %0d and seen ended at %0d under uncorrectable reads: UNCORRECTABLE %0d and ERROR_SOURCE %s fit no edge between",
+                       written, ended, count, source_text(value)));
+        continue;
+      end
+      if (value == 0)
+        emptied++;
+      else
+        kept++;
+
+      // a key sent after the end is captured by an empty register, and only sets more in a full one
+      source_zero.delete();
+      source_zero.push_back(clear_edge);
+      expected_uncorrectable = count;
+      source_event(1, last - 2, cycle + 50);
+      drain();
+      expect_source($sformatf("key sent after a CLEAR that left %s", source_text(value)));
+      check_counters("key sent after a CLEAR under uncorrectable reads");
+    end
+    $display("cycle %0d: CLEAR under uncorrectable reads: %0d passes emptied the register, %0d kept a capture, %0d with events in the window of the CLEAR",
+             cycle, emptied, kept, overlapped);
+    if (emptied == 0 || kept == 0 || overlapped == 0)
+      fail("bench: the CLEAR did not fall both after and among the events");
+    focus_on[0] = 1'b0;
+    focus_on[1] = 1'b0;
+    lane_focus[0].delete();
+    lane_focus[1].delete();
+    gap_percent = 70;
+  endtask
+
+  // ERROR_SOURCE and UNCORRECTABLE are read in turn while single events arrive. The keys move by one cycle against the
+  // reads on each pass, so that over all passes a read of each register falls at every edge around each change.
+  task automatic reads_under_single_events();
+    logic [31:0] value;
+    logic [31:0] captured;
+    longint first;
+    longint second;
+    longint finish;
+    int relative;
+    int source_old;
+    int source_new;
+    int count_old;
+    int count_new;
+    int more_old;
+    int more_new;
+    int counted;
+    source_old = -1000;
+    source_new = 1000;
+    count_old = -1000;
+    count_new = 1000;
+    more_old = -1000;
+    more_new = 1000;
+    captured = {23'd0, 1'b0, 4'(stages_per_partition), 2'd0, 1'b1, 1'b1};
+    for (int pass = 0; pass < 12; pass++) begin
+      source_clear();
+      while (reg_clk)
+        @(negedge clk);
+      first = cycle + 24 + pass;
+      second = first + 24;
+      schedule_key(1, stop_key[stages_per_partition], first);
+      schedule_key(0, stop_key[2], second);
+      finish = second + longint'(source_delay(2)) + 16;
+      while (cycle < finish) begin
+        read_register(REG_ERROR_SOURCE, value);
+        if (value != source_at(read_taken - 1))
+          fail($sformatf("ERROR_SOURCE read at edge %0d under single events: %s, expected %s", read_taken,
+                         source_text(value), source_text(source_at(read_taken - 1))));
+        if (value != 0 && value != captured && value != (captured | 32'h100))
+          fail($sformatf("ERROR_SOURCE read at edge %0d under single events: %s is neither the old nor the new value",
+                         read_taken, source_text(value)));
+        relative = int'(read_taken - first);
+        if (value[0]) begin
+          source_new = (relative < source_new) ? relative : source_new;
+          relative = int'(read_taken - second);
+          if (value[8])
+            more_new = (relative < more_new) ? relative : more_new;
+          else
+            more_old = (relative > more_old) ? relative : more_old;
+        end else begin
+          source_old = (relative > source_old) ? relative : source_old;
+        end
+        read_register(REG_UNCORRECTABLE, value);
+        counted = source_count(0, read_taken - 2);
+        if (value != 32'(counted))
+          fail($sformatf("UNCORRECTABLE read at edge %0d under single events: %0d, expected %0d", read_taken, value,
+                         counted));
+        relative = int'(read_taken - first);
+        if (value != 0)
+          count_new = (relative < count_new) ? relative : count_new;
+        else
+          count_old = (relative > count_old) ? relative : count_old;
+      end
+      drain();
+    end
+    $display("cycle %0d: reads under single events: ERROR_SOURCE valid from %0d cycles after the key, UNCORRECTABLE from %0d, more from %0d after the second key",
+             cycle, source_new, count_new, more_new);
+    if (source_old >= source_new || count_old >= count_new || more_old >= more_new)
+      fail($sformatf("reads under single events went back to the old value: ERROR_SOURCE 0 at %0d and valid at %0d, UNCORRECTABLE 0 at %0d and above 0 at %0d, more 0 at %0d and 1 at %0d",
+                     source_old, source_new, count_old, count_new, more_old, more_new));
+    if (source_new > count_new + 2)
+      fail($sformatf("ERROR_SOURCE first read valid %0d cycles after the key, UNCORRECTABLE above 0 already at %0d",
+                     source_new, count_new));
+    if (source_new - source_old != 1 || count_new - count_old != 1 || more_new - more_old != 1)
+      fail("bench: the reads under single events missed an edge around a change");
+  endtask
+
+  // A stage reports an uncorrectable read of every key on both lanes when a core reset comes in mid-traffic.
+  // ERROR_SOURCE is read throughout the reset, in the first register cycle after it and after the first new event. The
+  // reset is set against a read so that the read is taken at the second edge after rst_n is first sampled low, where
+  // the register must read 0, and on the second pass at the first edge, where it still shows its capture.
+  task automatic source_across_core_reset();
+    int list [$];
+    logic [MAX_STAGES-1:0] chosen;
+    logic [31:0] value;
+    int stage;
+    int in_reset;
+    int done_before;
+    traffic(MODE_IDLE, MODE_IDLE);
+    drain();
+    stage = stages_per_partition + 1;
+    chosen = '0;
+    chosen[stage] = 1'b1;
+    corrupt_stages(chosen);
+    void'(keys_through(stage, stop_address[stage], 16, list));
+    focus_keys = list;
+    for (int pass = 0; pass < 2; pass++) begin
+      source_clear();
+      focus_on[0] = 1'b1;
+      focus_on[1] = 1'b1;
+      traffic(MODE_FULL, MODE_FULL);
+      wait_cycles(latency + 10);
+      expect_source("uncorrectable reads before the core reset");
+      $display("cycle %0d: core reset under uncorrectable reads in stage %0d", cycle, stage);
+      init_allowed = 1'b1;
+      done_before = core_resets_done;
+      core_release_phase = -1;
+
+      // a read issued in the cycle before a register edge is taken three edges later
+      while (reg_clk)
+        @(negedge clk);
+      fork
+        read_register(REG_ERROR_SOURCE, value);
+        begin
+          if (pass == 1)
+            @(negedge clk);
+          #(low_ns / 2.0);
+          rst_n = 1'b0;
+          core_reset_starts();
+          core_reset_cycles = 24;
+          core_reset_active = 1'b1;
+        end
+      join
+      if (read_taken != core_reset_edge + 2 - pass)
+        fail($sformatf("bench: ERROR_SOURCE read taken at edge %0d, aimed at %0d", read_taken,
+                       core_reset_edge + 2 - pass));
+      $display("cycle %0d: ERROR_SOURCE read at the edge %0d after rst_n was first sampled low: %s", cycle,
+               read_taken - core_reset_edge, source_text(value));
+      in_reset = 0;
+      while (1'b1) begin
+        if (value != source_at(read_taken - 1))
+          fail($sformatf("ERROR_SOURCE read at edge %0d in a core reset from edge %0d: %s, expected %s", read_taken,
+                         core_reset_edge, source_text(value), source_text(source_at(read_taken - 1))));
+        if (read_taken >= core_reset_edge + 2)
+          in_reset++;
+        if (core_reset_cycles <= 8)
+          break;
+        read_register(REG_ERROR_SOURCE, value);
+      end
+      focus_on[0] = 1'b0;
+      focus_on[1] = 1'b0;
+      traffic(MODE_IDLE, MODE_IDLE);
+      wait (core_resets_done != done_before);
+      data_cache_valid = 1'b0;
+      parent_cache_valid = 1'b0;
+      map_clear();
+      after_core_reset("reset under uncorrectable reads", REG_ERROR_SOURCE);
+      if (in_reset < 2)
+        fail($sformatf("bench: %0d ERROR_SOURCE reads from the second edge of the core reset", in_reset));
+      rebuild_tables(1'b0);
+      if (table_state[stage][stop_address[stage]] != STATE_UNCORRECTABLE)
+        do_write(stage, stop_address[stage], stop_clean[stage] ^ 64'h0000_0000_0000_0011, 1'b1);
+      expect_source("after the core reset and the rebuild");
+      source_event(1, stage, cycle + 50);
+      drain();
+      expect_source("first event after the core reset");
+      check_counters("first event after the core reset");
+    end
+    focus_keys.delete();
+    restore_stages();
+    source_log_on = 1'b0;
+  endtask
+
+  // ERROR_SOURCE captures through a register reset. The first event arrives inside the reset on the first two passes
+  // and before it on the third, and the first read after the reset must show it.
+  task automatic source_across_register_reset();
+    logic [MAX_STAGES-1:0] chosen;
+    longint start;
+    longint first;
+    int low;
+    int high;
+    low = 3;
+    high = stages_per_partition + 2;
+    traffic(MODE_IDLE, MODE_IDLE);
+    drain();
+    chosen = '0;
+    chosen[low] = 1'b1;
+    chosen[high] = 1'b1;
+    corrupt_stages(chosen);
+    for (int pass = 0; pass < 3; pass++) begin
+      source_clear();
+      start = cycle + 50;
+      case (pass)
+        0: begin
+          source_event(1, high, start + 3);
+          source_event(0, low, start + 7);
+        end
+        1: source_event(0, low, start + 6);
+        default: begin
+          source_event(1, low, start - 2);
+          source_event(0, high, start + 4);
+        end
+      endcase
+      wait_cycles(int'(start - cycle));
+      register_reset(6, "register reset under uncorrectable reads");
+      first = start + 1000;
+      foreach (source_arrival[i])
+        if (source_arrival[i] < first)
+          first = source_arrival[i];
+      if (pass < 2 && (first <= start || first >= cycle))
+        fail($sformatf("bench: the first event at edge %0d missed the register reset from %0d to %0d", first, start,
+                       cycle));
+      expect_source($sformatf("first read after a register reset, first event at edge %0d", first));
+      drain();
+      expect_source("after a register reset under uncorrectable reads");
+      check_counters("after a register reset under uncorrectable reads");
+    end
+    restore_stages();
+    source_log_on = 1'b0;
+  endtask
 
   initial begin
     int limit_cycles;
@@ -3892,6 +4558,7 @@ module axim_lpm_tb;
       "walks": test_walks();
       "banks": test_banks();
       "ecc": test_ecc();
+      "error_source": test_error_source();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
