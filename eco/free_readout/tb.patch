--- a/tb/rename_tb.sv
+++ b/tb/rename_tb.sv
@@ -268,6 +268,7 @@
   localparam int EXPECT_MAP = 4;
   localparam int EXPECT_WRITE = 5;
   localparam int EXPECT_ANY = 6;
+  localparam int EXPECT_FREE = 7;
   localparam int MAP_WORDS = 585;
 
   bit job_pending = 0;
@@ -291,6 +292,11 @@
   longint apb_accesses = 0;
   longint apb_errors = 0;
 
+  // free counts by cycle, as the core holds them
+  localparam int FREE_HISTORY = 1024;
+  localparam int FREE_RESET [3] = '{160, 160, 71};
+  int free_history [3][FREE_HISTORY];
+
   // pins
 
   task automatic drive(inputs_t in);
@@ -736,6 +742,7 @@
     end
     reset_assert = 0;
     sample(in);
+    note_free_counts();
   endtask
 
   task automatic sample(inputs_t in);
@@ -950,6 +957,14 @@
     return (data & ~any_one) == 0 && (~data & all_one) == 0;
   endfunction
 
+  // outcome of a core state read around a core reset, by the start of the access phase
+  function automatic void core_reset_outcome(realtime access_time, output bit must_fail, output bit may_fail);
+    must_fail = (!rst_n && reset_fall_time <= access_time) ||
+                (reset_rise_time > reset_fall_time && access_time >= reset_rise_time && access_time < reset_rise_time + 40.0);
+    may_fail = reset_fall_time > access_time ||
+               (reset_rise_time > reset_fall_time && access_time < reset_rise_time + 80.0);
+  endfunction
+
   function automatic void check_map_read(bit [15:0] addr, bit [31:0] data, bit err, longint start_cycle,
                                          realtime access_time);
     int table_number;
@@ -959,11 +974,7 @@
     longint low;
     longint high;
 
-    // outcome around a core reset, by the start of the access phase
-    must_fail = (!rst_n && reset_fall_time <= access_time) ||
-                (reset_rise_time > reset_fall_time && access_time >= reset_rise_time && access_time < reset_rise_time + 40.0);
-    may_fail = reset_fall_time > access_time ||
-               (reset_rise_time > reset_fall_time && access_time < reset_rise_time + 80.0);
+    core_reset_outcome(access_time, must_fail, may_fail);
     if (must_fail) begin
       if (!err)
         fail($sformatf("apb map read 0x%04h, access phase at %0t: expected pslverr around a core reset, seen data 0x%0h",
@@ -991,6 +1002,67 @@
                      addr, table_number, entry, data[7:0], low, high));
   endfunction
 
+  function automatic bit [15:0] free_address(int word);
+    return 16'h2200 + 16'(4 * word);
+  endfunction
+
+  // the model's counts after a cycle are the core's two cycles later
+  function automatic void note_free_counts();
+    for (int k = 0; k < 3; k++)
+      free_history[k][int'((cycle + 2) % longint'(FREE_HISTORY))] = model.free_count(k);
+  endfunction
+
+  function automatic void check_free_read(bit [15:0] addr, bit [31:0] data, bit err, longint start_cycle,
+                                          realtime access_time);
+    int word;
+    bit must_fail;
+    bit may_fail;
+    bit held;
+    int least;
+    int most;
+    longint low;
+    longint high;
+
+    core_reset_outcome(access_time, must_fail, may_fail);
+    if (must_fail) begin
+      if (!err)
+        fail($sformatf("apb FREE read 0x%04h, access phase at %0t: expected pslverr around a core reset, seen data 0x%0h",
+                       addr, access_time, data));
+      return;
+    end
+    if (err) begin
+      if (!may_fail)
+        fail($sformatf("apb FREE read 0x%04h: unexpected pslverr", addr));
+      return;
+    end
+    if (data[31:8] != 0)
+      fail($sformatf("apb FREE read 0x%04h: bits 31 to 8 are 0x%0h", addr, data[31:8]));
+
+    // the count in some cycle of the access
+    word = (int'(addr) - 'h2200) / 4;
+    low = start_cycle - 2;
+    high = cycle + 1;
+    if (may_fail)
+      low = low - 20;
+    if (low < 1)
+      low = 1;
+    if (int'(high - low) >= FREE_HISTORY - 4)
+      fail($sformatf("bench: FREE read 0x%04h spans %0d cycles", addr, high - low + 1));
+    held = 0;
+    least = 255;
+    most = 0;
+    for (longint c = low; c <= high; c++) begin
+      int value;
+      value = free_history[word][int'(c % longint'(FREE_HISTORY))];
+      held |= value == int'(data[7:0]);
+      least = value < least ? value : least;
+      most = value > most ? value : most;
+    end
+    if (!held)
+      fail($sformatf("apb FREE read 0x%04h (word %0d): %0d was not held in cycles %0d to %0d (counts %0d to %0d)",
+                     addr, word, data[7:0], low, high, least, most));
+  endfunction
+
   task automatic apb_transfer(bit write, bit [15:0] addr, bit [31:0] data, int expect_kind, bit [31:0] expect_value,
                               int max_wait);
     longint start_cycle;
@@ -1040,6 +1112,7 @@
       EXPECT_STATUS: if (err || !status_ok(rdata, start_time))
         fail($sformatf("apb read of STATUS: expected 0x%0h, seen 0x%0h pslverr %0d", status_now, rdata, err));
       EXPECT_MAP: check_map_read(addr, rdata, err, start_cycle, start_time);
+      EXPECT_FREE: check_free_read(addr, rdata, err, start_cycle, start_time);
       EXPECT_WRITE: if (err)
         fail($sformatf("apb write to 0x%04h: unexpected pslverr", addr));
       default: ;
@@ -1656,7 +1729,7 @@
 
   // STATUS and map reads in turn across a core reset. A map read that starts within three apb_pclk
   // cycles of a STATUS read still showing CORE_RESET must be refused.
-  task automatic reset_guard_window(int release_delay);
+  task automatic reset_guard_window(int release_delay, bit free_read = 0);
     bit core_reset_seen;
     realtime status_start;
     int polls;
@@ -1681,7 +1754,10 @@
       apb(0, 16'h0004, 0, EXPECT_STATUS);
       core_reset_seen = job_rdata[0];
       status_start = job_start;
-      apb(0, entry_address(random.range(0, 8), random.range(0, 64)), 0, EXPECT_MAP);
+      if (free_read)
+        apb(0, free_address(random.range(0, 2)), 0, EXPECT_FREE);
+      else
+        apb(0, entry_address(random.range(0, 8), random.range(0, 64)), 0, EXPECT_MAP);
       if (core_reset_seen && job_start - status_start < 30.5 && !job_err)
         fail($sformatf("apb map read %0.1f ns after a STATUS read with CORE_RESET set: data 0x%0h, expected pslverr",
                        job_start - status_start, job_rdata));
@@ -2186,9 +2262,9 @@
   task automatic test_apb();
     dec_lane_t [7:0] group;
     dec_lane_t op;
-    bit [15:0] unnamed [20] = '{16'h0008, 16'h000c, 16'h0010, 16'h0100, 16'h0800, 16'h0ffc, 16'h0002, 16'h0005,
-                              16'h1002, 16'h1101, 16'h1104, 16'h13fc, 16'h1f04, 16'h2104, 16'h21fc, 16'h2200,
-                              16'h2a00, 16'h4004, 16'h8000, 16'hfffc};
+    bit [15:0] unnamed [21] = '{16'h0008, 16'h000c, 16'h0010, 16'h0100, 16'h0800, 16'h0ffc, 16'h0002, 16'h0005,
+                              16'h1002, 16'h1101, 16'h1104, 16'h13fc, 16'h1f04, 16'h2104, 16'h21fc, 16'h220c,
+                              16'h2400, 16'h2a00, 16'h4004, 16'h8000, 16'hfffc};
     sweep_slice(7);
     stream_defaults();
     backend_defaults();
@@ -2307,6 +2383,242 @@
     drain();
   endtask
 
+  // free counts (release 1.1)
+
+  // the three counts with the core idle, each beside the retirement map entry of the same index
+  task automatic free_idle_check(int want [3], string what);
+    for (int word = 0; word < 3; word++) begin
+      apb(0, free_address(word), 0, EXPECT_FREE);
+      if (job_err || job_rdata != 32'(want[word]))
+        fail($sformatf("%s: FREE word %0d read 0x%0h pslverr %0d, expected %0d", what, word, job_rdata, job_err,
+                       want[word]));
+      apb(0, entry_address(8, word), 0, EXPECT_VALUE, 32'(model.retire_map[word]));
+    end
+    apb(0, entry_address(8, 64), 0, EXPECT_VALUE, 32'(model.retire_map[64]));
+    apb(0, entry_address(random.range(0, 7), random.range(0, 2)), 0, EXPECT_MAP);
+  endtask
+
+  // new tags held in flight with retire stalled, so that each count takes a value of its own
+  task automatic free_allocate(int int_tags, int vec_tags, int flags_tags, output int want [3]);
+    dec_lane_t [7:0] group;
+    want[0] = model.free_count(INT_CLASS) - int_tags;
+    want[1] = model.free_count(VEC_CLASS) - vec_tags;
+    want[2] = model.free_count(FLAGS_CLASS) - flags_tags;
+    offer = 0;
+    backend.retire_stall = 1;
+    while (int_tags + vec_tags + flags_tags > 0) begin
+      for (int i = 0; i < 8; i++) begin
+        dec_lane_t op;
+        op = plain_op();
+        op.dst_index = 5'(random.range(0, 31));
+        if (int_tags > 0) begin
+          op.dst_valid = 1;
+          op.dst_class = 0;
+          int_tags--;
+        end else if (vec_tags > 0) begin
+          op.dst_valid = 1;
+          op.dst_class = 1;
+          vec_tags--;
+        end
+        if (flags_tags > 0) begin
+          op.flags_write = 1;
+          flags_tags--;
+        end
+        group[i] = op;
+      end
+      offer_forced(group);
+    end
+    run(12);
+    for (int k = 0; k < 3; k++)
+      if (model.free_count(k) != want[k])
+        fail($sformatf("bench: class %0d holds %0d free tags, expected %0d", k, model.free_count(k), want[k]));
+  endtask
+
+  task automatic test_free();
+    bit [15:0] refused [20] = '{16'h220c, 16'h2210, 16'h2220, 16'h2240, 16'h2280, 16'h2300, 16'h23fc, 16'h2201,
+                                16'h2202, 16'h2203, 16'h2206, 16'h220a, 16'h2104, 16'h21fc, 16'h2400, 16'h2404,
+                                16'h2600, 16'h0200, 16'h4200, 16'ha200};
+    int want [3];
+    bit seen_value [3][256];
+    int distinct [3];
+    int least [3];
+    int across_flush;
+    longint groups_before;
+    stream_defaults();
+    backend_defaults();
+
+    // after reset, and the edges of the decode. The checks expect a value, so the reads start past the
+    // window in which a read after the power-up reset may still be refused.
+    while ($realtime < reset_rise_time + 80.0)
+      tick();
+    free_idle_check(FREE_RESET, "after reset");
+    apb(0, entry_address(8, 64), 0, EXPECT_VALUE, 32'(model.retire_map[64]));
+    foreach (refused[n])
+      apb(0, refused[n], 0, EXPECT_ERROR);
+    apb(1, 16'h220c, random.next(), EXPECT_ERROR);
+    apb(1, 16'h2400, random.next(), EXPECT_ERROR);
+    for (int c = 2; c >= 0; c--)
+      apb(1, free_address(c), 32'(random.range(0, 255)), EXPECT_ERROR);
+    free_idle_check(FREE_RESET, "after writes to FREE");
+
+    // counts apart from each other and from their reset values, so that every bit takes both values
+    free_allocate(65, 75, 15, want);
+    free_idle_check(want, "tags held");
+    if (want[0] != 'h5f || want[1] != 'h55 || want[2] != 'h38)
+      fail($sformatf("bench: held counts %0d, %0d and %0d", want[0], want[1], want[2]));
+
+    // a flush returns every held tag
+    flush_request = 1;
+    tick();
+    run(12);
+    free_idle_check(FREE_RESET, "flush with tags held");
+
+    // core reset with tags held: refused during reset and in the first apb_pclk cycle after it
+    free_allocate(52, 22, 27, want);
+    free_idle_check(want, "tags held again");
+    reset_assert = 1;
+    reset_junk = 1;
+    tick();
+    for (int c = 0; c < 3; c++) begin
+      apb(0, free_address(c), 0, EXPECT_FREE);
+      if (!job_err)
+        fail($sformatf("FREE word %0d read during core reset: 0x%0h without pslverr", c, job_rdata));
+    end
+    apb(1, free_address(0), random.next(), EXPECT_ERROR);
+    run(CORE_RESET_CYCLES);
+    reset_release = 1;
+    tick();
+    reset_junk = 0;
+    apb_start(0, free_address(2), 0, EXPECT_FREE, 0, 31);
+    while (job_pending)
+      tick();
+    if (!job_err || job_start - reset_rise_time >= 40.0)
+      fail($sformatf("FREE read %0.1f ns after rst_n rose: 0x%0h pslverr %0d, expected pslverr", job_start - reset_rise_time,
+                     job_rdata, job_err));
+    for (int n = 0; n < 9; n++) begin
+      apb(0, free_address(n % 3), 0, EXPECT_FREE);
+      if (!job_err && job_rdata != 32'(FREE_RESET[n % 3]))
+        fail($sformatf("FREE word %0d after core reset: %0d, expected %0d", n % 3, job_rdata, FREE_RESET[n % 3]));
+    end
+    if (job_err)
+      fail("FREE read still refused long after the core reset");
+    while (in_reset || recovering)
+      tick();
+    backend.retire_stall = 0;
+    free_idle_check(FREE_RESET, "after core reset");
+
+    // a FREE read waiting when rst_n falls completes and does not hang
+    offer = 1;
+    run(100);
+    apb_start(0, free_address(1), 0, EXPECT_FREE, 0, 31);
+    while (!(apb_psel && apb_penable))
+      tick();
+    run(1);
+    reset_assert = 2;
+    reset_junk = 1;
+    tick();
+    run(CORE_RESET_CYCLES);
+    while (job_pending)
+      tick();
+    $display("free: read waiting at core reset completed with pslverr %0d", job_err);
+    reset_release = 1;
+    tick();
+    reset_junk = 0;
+    apb_start(0, free_address(0), 0, EXPECT_FREE, 0, 31);
+    reset_recovery("core reset with a FREE read waiting");
+    while (job_pending)
+      tick();
+    if (!job_err)
+      fail("FREE read in the first apb_pclk cycle after rst_n rose: no pslverr");
+
+    // refused within three apb_pclk cycles of the synchronized reset's end
+    for (int n = 0; n < 3; n++)
+      reset_guard_window(9 * n, 1);
+
+    // apb reset: a read in its access phase is served after the reset, and so is one right after it
+    run(50);
+    apb_reset_assert();
+    run(12);
+    apb_start(0, free_address(2), 0, EXPECT_FREE, 0, 31);
+    run(40);
+    if (job_pending == 0)
+      fail("FREE read completed during the APB reset");
+    apb_presetn = 1;
+    while (job_pending)
+      tick();
+    if (job_err)
+      fail("FREE read in flight across the APB reset: pslverr");
+    wait_modes();
+    apb_reset_assert();
+    run(random.range(40, 60));
+    apb_presetn = 1;
+    apb_start(0, free_address(0), 0, EXPECT_FREE, 0, 31);
+    while (job_pending)
+      tick();
+    if (job_err)
+      fail("FREE read in the first apb_pclk cycle after the APB reset: pslverr");
+    wait_modes();
+    apb(0, 16'h0000, 0, EXPECT_CTRL);
+
+    // sustained traffic with flushes
+    flush_per_mille = 6;
+    run(60);
+    across_flush = 0;
+    for (int k = 0; k < 3; k++) begin
+      distinct[k] = 0;
+      least[k] = 255;
+      for (int v = 0; v < 256; v++)
+        seen_value[k][v] = 0;
+    end
+    for (int n = 0; n < 90; n++) begin
+      int word;
+      longint flushes_before;
+      word = random.range(0, 2);
+      if (n % 4 == 3)
+        apb(0, entry_address(8, random.range(0, 2)), 0, EXPECT_MAP);
+      flushes_before = flushes;
+      apb(0, free_address(word), 0, EXPECT_FREE);
+      across_flush += flushes > flushes_before ? 1 : 0;
+      if (!seen_value[word][job_rdata[7:0]])
+        distinct[word]++;
+      seen_value[word][job_rdata[7:0]] = 1;
+      least[word] = int'(job_rdata[7:0]) < least[word] ? int'(job_rdata[7:0]) : least[word];
+    end
+    flush_per_mille = 0;
+    $display("free: traffic reads saw %0d, %0d and %0d values, least %0d, %0d and %0d, %0d across a flush",
+             distinct[0], distinct[1], distinct[2], least[0], least[1], least[2], across_flush);
+    for (int k = 0; k < 3; k++)
+      if (distinct[k] < 4)
+        fail($sformatf("FREE word %0d read only %0d values under traffic", k, distinct[k]));
+    if (across_flush < 3)
+      fail($sformatf("bench: only %0d FREE reads overlapped a flush", across_flush));
+
+    // drain back to idle: every tag is free again
+    drain();
+    free_idle_check(FREE_RESET, "after drain");
+
+    // HOLD and ERR_CLEAR written after FREE reads
+    offer = 1;
+    run(50);
+    for (int c = 0; c < 3; c++)
+      apb(0, free_address(c), 0, EXPECT_FREE);
+    ctrl_write(32'h1);
+    run(40);
+    if (ready_low_run < 30)
+      fail("HOLD after FREE reads: dec_ready still high");
+    drain();
+    free_idle_check(FREE_RESET, "HOLD");
+    ctrl_write(32'h2);
+    ctrl_write(32'h0);
+    offer = 1;
+    groups_before = accepted_groups;
+    run(60);
+    if (accepted_groups < groups_before + 20)
+      fail("renaming did not resume after HOLD was cleared");
+    drain();
+    free_idle_check(FREE_RESET, "end");
+  endtask
+
   // main
 
   initial begin
@@ -2325,6 +2637,9 @@
     stream_defaults();
     for (int w = 0; w < MAP_WORDS; w++)
       swept[w] = 0;
+    for (int k = 0; k < 3; k++)
+      for (int c = 0; c < FREE_HISTORY; c++)
+        free_history[k][c] = FREE_RESET[k];
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
 
     // clocks: apb_pclk is 10 ns with a phase unrelated to clk
@@ -2386,6 +2701,7 @@
       "envelope": test_envelope();
       "wakeup": test_wakeup();
       "apb": test_apb();
+      "free": test_free();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
