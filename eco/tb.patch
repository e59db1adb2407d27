--- a/tb/eureka_demod_tb.sv
+++ b/tb/eureka_demod_tb.sv
@@ -20,7 +20,12 @@
   localparam logic [11:0] REG_CRC_INIT = 12'h020;
   localparam logic [11:0] REG_CHANNEL = 12'h040;
   localparam logic [11:0] REG_COUNTERS = 12'h080;
-  localparam logic [31:0] ID_VALUE = 32'h4544_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4544_0101;
+
+  // SNAPSHOT write data
+  localparam logic [31:0] SNAPSHOT_TAKE = 32'h1;
+  localparam logic [31:0] SNAPSHOT_CLEAR = 32'h3;
+  localparam logic [31:0] SNAPSHOT_CLEAR_ONLY = 32'h2;
 
   // counter order from REG_COUNTERS
   localparam int CNT_BLE_OK = 0;
@@ -573,10 +578,9 @@
     ahb_release();
   endtask
 
-  task automatic take_snapshot;
+  task automatic wait_snapshot_done;
     logic [31:0] status;
     realtime     give_up;
-    write_and_time(REG_SNAPSHOT, 32'h1, 1, 12);
     give_up = $realtime + 5_000.0;
     forever begin
       reg_read(REG_STATUS, status);
@@ -587,6 +591,10 @@
         break;
       end
     end
+  endtask
+
+  // all counter registers back to back, without a snapshot
+  task automatic read_counters;
     ahb_acquire();
     ahb_queue.delete();
     for (int i = 0; i < COUNTERS; i++)
@@ -597,6 +605,28 @@
     ahb_release();
   endtask
 
+  task automatic take_snapshot(input logic [31:0] data = SNAPSHOT_TAKE);
+    write_and_time(REG_SNAPSHOT, data, 1, 12);
+    wait_snapshot_done();
+    read_counters();
+  endtask
+
+  // SNAPSHOT WRITES ON THE BUS
+  // Each SNAPSHOT data phase is logged with the number of clk_smp edges before
+  // its end, so a run can count the edges between two copy requests.
+  int          smp_edges = 0;
+  bit          snapshot_address = 1'b0;
+  int          snapshot_edge[$];
+
+  always @(posedge clk_smp)
+    smp_edges++;
+
+  always @(posedge hclk) begin
+    if (snapshot_address)
+      snapshot_edge.push_back(smp_edges);
+    snapshot_address = hresetn && hsel && htrans[1] && hwrite && hready && haddr[11:2] == REG_SNAPSHOT[11:2];
+  end
+
   // RESETS SEEN BY THE CHECKS
   realtime reset_start[$];
   realtime reset_end[$];
@@ -1978,6 +2008,277 @@
     scan_clock_run = 1'b0;
   endtask
 
+  // CLEARING SNAPSHOT RUN
+  function automatic int counter_domain(input int index);
+    if (index == CNT_TAG_DROP)
+      return SMP;
+    if (index == CNT_AA_MATCH || index == CNT_SFD)
+      return FE;
+    return TRL;
+  endfunction
+
+  function automatic void expect_counters(input int expected[COUNTERS], input string when);
+    for (int i = 0; i < COUNTERS; i++)
+      if (counter[i] != 32'(expected[i]))
+        fail($sformatf("%s: %s reads %0d, expected %0d", when, counter_name[i], counter[i], expected[i]));
+  endfunction
+
+  // Words with tag 13, and time for their events to reach the counter
+  task automatic drop_tags(input int count);
+    send_words(4'd13, count);
+    repeat (8)
+      @(negedge clk_smp);
+  endtask
+
+  // SNAPSHOT writes back to back, then STATUS in every cycle. Only the first
+  // write can be accepted: STATUS[1] must be high from two cycles after it and
+  // low within 12 when it sets bit 0, and never high when it does not.
+  task automatic snapshot_writes(input logic [31:0] data[$], output int request_edge);
+    int first;
+    int last_high;
+    first = snapshot_edge.size();
+    ahb_acquire();
+    ahb_queue.delete();
+    foreach (data[k])
+      ahb_queue.push_back(op_write(REG_SNAPSHOT, data[k]));
+    for (int k = 0; k < 16; k++)
+      ahb_queue.push_back(op_read(REG_STATUS));
+    ahb_execute();
+    last_high = 0;
+    for (int k = data.size(); k < ahb_queue.size(); k++)
+      if (ahb_result[k][1])
+        last_high = k;
+    if (!data[0][0]) begin
+      if (last_high != 0)
+        fail($sformatf("STATUS reads %08h after a SNAPSHOT write of %0h", ahb_result[last_high], data[0]));
+    end else begin
+      if (!ahb_result[2][1])
+        fail($sformatf("STATUS[1] is not set two cycles after a SNAPSHOT write of %0h", data[0]));
+      if (last_high > 13)
+        fail($sformatf("STATUS[1] stays high for %0d cycles after a SNAPSHOT write of %0h", last_high, data[0]));
+      for (int k = 2; k < last_high; k++)
+        if (!ahb_result[k][1])
+          fail($sformatf("STATUS[1] drops and rises again after a SNAPSHOT write of %0h", data[0]));
+    end
+    ahb_release();
+    request_edge = (snapshot_edge.size() > first) ? snapshot_edge[first] : -1;
+    if (data[0][0]) begin
+      wait_snapshot_done();
+      read_counters();
+    end
+  endtask
+
+  // ONE INTERVAL OF A TAG STREAM
+  // The stream puts one CNT_TAG_DROP event on every clk_smp edge, so every copy
+  // edge carries an event. Each copy edge follows its data phase by the same
+  // number of clk_smp edges, give or take one, so a reading lies within one of
+  // the edges between the data phases of its snapshot and the last clearing one.
+  int stream_clear_edge = -1;                // smp_edges at the last clearing data phase in the stream
+  int stream_previous = 0;
+  int stream_cleared_sum = 0;
+
+  task automatic stream_step(input logic [31:0] data, input int follow = -1, input bit at_once = 1'b0);
+    logic [31:0] writes[$];
+    int          request_edge;
+    int          expected;
+    writes.push_back(data);
+    if (follow >= 0)
+      writes.push_back(32'(follow));
+    if (loose_words.size() < 60)
+      fail("the tag stream ends before its snapshots");
+    if (!at_once)
+      repeat (random_range(0, 20))
+        @(negedge hclk);
+    snapshot_writes(writes, request_edge);
+    if (!data[0])
+      return;
+
+    for (int i = 0; i < COUNTERS; i++)
+      if (i != CNT_TAG_DROP && counter[i] != 0)
+        fail($sformatf("%s reads %0d with only dropped tags on the bus", counter_name[i], counter[i]));
+    if (stream_clear_edge >= 0) begin
+      expected = request_edge - stream_clear_edge;
+      if (int'(counter[CNT_TAG_DROP]) < expected - 1 || int'(counter[CNT_TAG_DROP]) > expected + 1)
+        fail($sformatf("SNAPSHOT %0h: CNT_TAG_DROP reads %0d, %0d clk_smp edges after the last clearing snapshot",
+                       data, counter[CNT_TAG_DROP], expected));
+      if (int'(counter[CNT_TAG_DROP]) < stream_previous)
+        fail($sformatf("CNT_TAG_DROP went back from %0d to %0d without a clearing snapshot", stream_previous,
+                       counter[CNT_TAG_DROP]));
+    end
+    note($sformatf("SNAPSHOT %0h: CNT_TAG_DROP %0d", data, counter[CNT_TAG_DROP]));
+
+    if (data[1]) begin
+      stream_cleared_sum += int'(counter[CNT_TAG_DROP]);
+      stream_clear_edge = request_edge;
+      stream_previous = 0;
+    end else begin
+      stream_previous = int'(counter[CNT_TAG_DROP]);
+    end
+  endtask
+
+  // A radio domain reset right behind a clearing SNAPSHOT write. The reset may
+  // fall before the domain's copy edge or between it and the acknowledge, and
+  // the domain's registers read 0 in both cases once the reset is seen. The
+  // other domains copy and restart. CNT_OVERFLOW is kept at 0 in both halves,
+  // so its reading does not depend on the skipped half.
+  task automatic clear_with_reset(input int domain, input int live[COUNTERS], input int overflow_words);
+    int copied[COUNTERS];
+    ahb_acquire();
+    ahb_queue.delete();
+    ahb_queue.push_back(op_write(REG_SNAPSHOT, SNAPSHOT_CLEAR));
+    ahb_execute();
+    ahb_release();
+    @(posedge hclk);
+    #(real'(random_range(1, 30)));
+    assert_reset(domain);
+    record_reset(domain, $realtime);
+    #(10.0 * SMP_PERIOD);
+    if (overflow_words > 0)
+      send_words(4'd3, overflow_words);
+    release_reset(domain);
+    check_reset_rules(domain);
+    wait_settled(20_000.0);
+
+    for (int i = 0; i < COUNTERS; i++)
+      copied[i] = (counter_domain(i) == domain) ? 0 : live[i];
+    copied[CNT_OVERFLOW] = 0;
+    read_counters();
+    expect_counters(copied, $sformatf("clearing snapshot with a %s reset", domain_name(domain)));
+  endtask
+
+  // The first 802.15.4 packet of the lengths case, on stream 8 alone, gives
+  // counts in every domain, read first by a plain snapshot as in release 1.0.
+  // Then come bit 1 alone, a clearing write while a snapshot is pending, a
+  // clearing snapshot with each radio domain reset in turn, a tag stream under
+  // plain and clearing snapshots, and CNT_TAG_DROP at 0xFFFF.
+  task automatic run_clear;
+    localparam int FIRST_PACKET_TO = 13_400; // bus lines past the end of that packet
+    localparam int STREAM_WORDS = 900;
+    localparam int SATURATE_WORDS = 65_540;
+    int expected[COUNTERS];
+    int request_edge;
+    watchdog_ns = 3_000_000.0;
+    power_up();
+    load_case("lengths");
+    reg_write(REG_CTRL, 32'h0000_0100);
+    wait_settled(20_000.0);
+    ready_mode = READY_ALWAYS;
+
+    note("plain snapshot after one 802.15.4 packet");
+    start_bus(FIRST_PACKET_TO);
+    wait (!bus_playing);
+    #5_000.0;
+    if (words_seen != 2)
+      fail($sformatf("the empty 802.15.4 packet gave %0d words, expected a header and a status word", words_seen));
+    take_snapshot();
+    foreach (expected[i])
+      expected[i] = 0;
+    expected[CNT_SFD] = 1;
+    expected[CNT_ZB_OK] = 1;
+    expected[CNT_TAG_DROP] = int'(counter[CNT_TAG_DROP]);
+    if (int'(counter[CNT_TAG_DROP]) < bus_tag_drops || int'(counter[CNT_TAG_DROP]) > bus_tag_drops + bus_tag_drops_unsure)
+      fail($sformatf("CNT_TAG_DROP is %0d, the bus sent %0d words with tag 12 to 15", counter[CNT_TAG_DROP], bus_tag_drops));
+    expect_counters(expected, "plain snapshot after the packet");
+
+    note("bit 1 alone");
+    snapshot_writes('{SNAPSHOT_CLEAR_ONLY}, request_edge);
+    read_counters();
+    expect_counters(expected, "registers after a SNAPSHOT write of bit 1 alone");
+    take_snapshot();
+    expect_counters(expected, "plain snapshot after a SNAPSHOT write of bit 1 alone");
+
+    note("clearing write while a plain snapshot is pending");
+    snapshot_writes('{SNAPSHOT_TAKE, SNAPSHOT_CLEAR}, request_edge);
+    expect_counters(expected, "plain snapshot with a clearing write behind it");
+    take_snapshot();
+    expect_counters(expected, "plain snapshot after a clearing write that came while one was pending");
+
+    note("clearing snapshot with a clk_smp reset");
+    clear_with_reset(SMP, expected, 0);
+    drop_tags(7);
+    take_snapshot();
+    foreach (expected[i])
+      expected[i] = 0;
+    expected[CNT_TAG_DROP] = 7;
+    expect_counters(expected, "plain snapshot after a clearing one cut by a clk_smp reset");
+
+    note("clearing snapshot with a clk_trl reset");
+    clear_with_reset(TRL, expected, 0);
+    drop_tags(5);
+    take_snapshot();
+    expected[CNT_TAG_DROP] = 5;
+    expect_counters(expected, "plain snapshot after a clearing one cut by a clk_trl reset");
+
+    note("clearing snapshot with a clk_fe reset, tag 3 dropped inside it");
+    clear_with_reset(FE, expected, 12);
+    drop_tags(4);
+    take_snapshot();
+    expected[CNT_TAG_DROP] = 4;
+    expected[CNT_OVERFLOW] = 12;
+    expect_counters(expected, "plain snapshot after a clearing one cut by a clk_fe reset");
+
+    note("clearing snapshot of the sample-FIFO half of CNT_OVERFLOW");
+    ahb_acquire();
+    ahb_queue.delete();
+    ahb_queue.push_back(op_write(REG_SNAPSHOT, SNAPSHOT_CLEAR));
+    ahb_queue.push_back(op_read(REG_SNAPSHOT));
+    ahb_execute();
+    if (ahb_result[1] != 32'h0)
+      fail($sformatf("SNAPSHOT reads %08h right after a clearing write", ahb_result[1]));
+    ahb_release();
+    wait_snapshot_done();
+    read_counters();
+    expect_counters(expected, "clearing snapshot after the clk_fe reset");
+    take_snapshot();
+    foreach (expected[i])
+      expected[i] = 0;
+    expect_counters(expected, "plain snapshot right after a clearing one");
+
+    note("tag stream under plain and clearing snapshots");
+    fork
+      send_words(4'd13, STREAM_WORDS);
+    join_none
+    wait (loose_words.size() > 0);
+    wait (loose_words.size() <= STREAM_WORDS - 30);
+    stream_step(SNAPSHOT_CLEAR);
+    stream_step(SNAPSHOT_TAKE);
+    stream_step(SNAPSHOT_TAKE, SNAPSHOT_CLEAR);
+    stream_step(SNAPSHOT_CLEAR_ONLY);
+    stream_step(SNAPSHOT_TAKE);
+    stream_step(SNAPSHOT_CLEAR, SNAPSHOT_TAKE);
+    stream_step(SNAPSHOT_TAKE);
+    stream_step(SNAPSHOT_CLEAR);
+    stream_step(SNAPSHOT_CLEAR, -1, 1'b1);
+    stream_step(SNAPSHOT_CLEAR, -1, 1'b1);
+    stream_step(SNAPSHOT_TAKE, -1, 1'b1);
+    wait (loose_words.size() == 0);
+    repeat (10)
+      @(negedge clk_smp);
+
+    // The clearing snapshots from the one before the stream to the one after it
+    // add up to the whole stream.
+    take_snapshot(SNAPSHOT_CLEAR);
+    stream_cleared_sum += int'(counter[CNT_TAG_DROP]);
+    note($sformatf("clearing snapshots read %0d of the %0d dropped tags in the stream", stream_cleared_sum, STREAM_WORDS));
+    if (stream_cleared_sum != STREAM_WORDS)
+      fail($sformatf("clearing snapshots over the stream add up to %0d, the bus sent %0d words with tag 13",
+                     stream_cleared_sum, STREAM_WORDS));
+    take_snapshot(SNAPSHOT_CLEAR);
+    expect_counters(expected, "clearing snapshot right after a clearing one");
+
+    note("CNT_TAG_DROP at 0xFFFF");
+    drop_tags(SATURATE_WORDS);
+    take_snapshot();
+    expected[CNT_TAG_DROP] = 'hFFFF;
+    expect_counters(expected, "plain snapshot after 65540 dropped tags");
+    take_snapshot(SNAPSHOT_CLEAR);
+    expect_counters(expected, "clearing snapshot of a saturated counter");
+    drop_tags(3);
+    take_snapshot();
+    expected[CNT_TAG_DROP] = 3;
+    expect_counters(expected, "plain snapshot after restarting a saturated counter");
+  endtask
+
   // TEST MODE
   localparam int LOAD_EDGES = 3;             // edges of its domain that a configuration load needs
   localparam int CHAIN_MOST = 2600;          // scan_clk pulses that flush the longest chain
@@ -2108,7 +2409,8 @@
   // low until the ones reach it and high after. The RTL ties scan_out low, so
   // this passes only on a netlist with chains.
   task automatic check_chains(output bit shifted);
-    int first_one[8];
+    int    first_one[8];
+    string lengths = "";
     scan_in = '0;
     repeat (CHAIN_MOST)
       scan_pulse();
@@ -2127,7 +2429,9 @@
     scan_in = '0;
     if (scan_out !== 8'hFF)
       shifted = 1'b0;
-    note($sformatf("scan_out bits rise after %p pulses of ones", first_one));
+    foreach (first_one[k])
+      lengths = {lengths, $sformatf(" %0d", first_one[k])};
+    note({"pulses of ones until each scan_out bit rises:", lengths});
   endtask
 
   // CAPTURE RUN
@@ -2231,19 +2535,23 @@
     if (words_seen != packet_words)
       fail($sformatf("%0d packet words after shift, with no traffic", words_seen - packet_words));
 
-    if (held_misses > 0) begin
-      note($sformatf("%0d checks missed with scan_en high, so the chains are tried", held_misses));
-      enter_test_mode();
-      check_chains(shifted);
+    if (held_misses == 0) begin
       hold_misses = 1'b0;
-      if (shifted) begin
-        note("every chain shifts from scan_in to scan_out: the held checks do not apply to this netlist");
-      end else begin
-        errors += held_misses;
-        fail($sformatf("%0d checks missed with scan_en high, and no chain shifts in their place", held_misses));
-      end
+      return;
+    end
+    note($sformatf("%0d checks missed with scan_en high, so the chains are tried", held_misses));
+    enter_test_mode();
+    check_chains(shifted);
+    if (shifted) begin
+      // The flush leaves the netlist in a shifted state, so the port is not
+      // judged again before the run ends.
+      judge = 1'b0;
+      note("every chain shifts from scan_in to scan_out: the held checks do not apply to this netlist");
+    end else begin
+      hold_misses = 1'b0;
+      errors += held_misses;
+      fail($sformatf("%0d checks missed with scan_en high, and no chain shifts in their place", held_misses));
     end
-    hold_misses = 1'b0;
   endtask
 
   // FIFO-FULL RUN
@@ -2311,6 +2619,21 @@
     expect_counter(SLOT_BUSY, 0);
     if (words_seen != 0)
       fail($sformatf("%0d packet words after a dropped request", words_seen));
+
+    // Only this run makes the clk_fe half of CNT_OVERFLOW count, so its clearing
+    // is checked here.
+    note("clearing snapshot of the clk_fe half of CNT_OVERFLOW");
+    begin
+      int kept[COUNTERS];
+      foreach (kept[i])
+        kept[i] = int'(counter[i]);
+      take_snapshot(SNAPSHOT_CLEAR);
+      expect_counters(kept, "clearing snapshot after the full FIFO");
+      take_snapshot();
+      foreach (kept[i])
+        kept[i] = 0;
+      expect_counters(kept, "plain snapshot after a clearing one");
+    end
   endtask
 
   // SCAN_EN IN FUNCTIONAL MODE
@@ -2376,6 +2699,7 @@
       "reset_each": run_reset_each();
       "reset_all": run_reset_all();
       "regs": run_regs();
+      "clear": run_clear();
       "capture": run_capture();
       "fifo_full": run_fifo_full();
       "func_scan_en": run_func_scan_en();
