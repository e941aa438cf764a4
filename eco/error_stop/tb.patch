Release 1.4 testbench: run test=error_stop, and a bench model in which a set error bit holds dec_ready
low from the second cycle after the edge that sets it, until ERR_CLEAR or a core reset clears it.

Two release 1.3 runs make a fault and then expect renaming to go on, and are changed:

* test=apb presents a credit in excess (STATUS 0x60 with the earlier ERR_RETIRE) and then counts the
  credits with eight groups accepted under a credit stall. The bits are now cleared with ERR_CLEAR
  before those groups are offered. ERR_CLEAR leaves the credit count as it is.
* test=reset made its error bit for the core reset to clear before the traffic that opens a block with
  ops in flight. The credit in excess now comes after that traffic, once every credit is back, with
  retire stalled and no group offered in the next cycle, so the block and the ops are still there when
  the reset clears the bit and the stop.

diff -ru a/tb/rename_tb.sv b/tb/rename_tb.sv
--- a/tb/rename_tb.sv
+++ b/tb/rename_tb.sv
@@ -254,6 +254,7 @@
   int resumed_conditions [$];
   longint resumed_checked = 0;
   longint wake_tags_window = 0;
+  longint credits_presented = 0;
 
   // STATUS as the core holds it, with change times
   bit [31:0] status_now = 0;
@@ -282,6 +283,7 @@
   bit job_err = 0;
   int job_waits = 0;
   realtime job_start = 0;
+  realtime job_end = 0;
   bit apb_checks_on = 0;
   bit sweep_on = 0;
   int sweep_next = 0;
@@ -574,6 +576,8 @@
     if (mode_pending && $realtime >= mode_settle_time) begin
       model.hold = mode_target[0];
       model.err_clear = mode_target[1];
+      if (model.err_clear)
+        model.clear_errors(cycle);
       mode_pending = 0;
     end
   endfunction
@@ -792,15 +796,18 @@
       rule = 1;
     end else begin
       rule = model.next_rule;
-      want_ready = rule && !model.hold;
+      want_ready = rule && !model.hold && !model.error_stop(cycle);
     end
 
-    // dec_ready, allowing either mode while HOLD crosses
+    // dec_ready, allowing either mode while HOLD or ERR_CLEAR crosses
     if (mode_pending) begin
-      if (seen_ready != want_ready && seen_ready != (rule && !mode_target[0]))
-        fail($sformatf("field dec_ready: expected %0d or %0d while HOLD crosses, seen %0d", want_ready, rule && !mode_target[0], seen_ready));
+      bit settled;
+      settled = rule && !mode_target[0] && (mode_target[1] || !model.error_stop(cycle));
+      if (seen_ready != want_ready && seen_ready != settled)
+        fail($sformatf("field dec_ready: expected %0d or %0d while CTRL crosses, seen %0d", want_ready, settled, seen_ready));
     end else if (seen_ready != want_ready) begin
-      fail($sformatf("field dec_ready: expected %0d, seen %0d (rule %0d, hold %0d)", want_ready, seen_ready, rule, model.hold));
+      fail($sformatf("field dec_ready: expected %0d, seen %0d (rule %0d, hold %0d, error stop %0d)", want_ready, seen_ready,
+                     rule, model.hold, model.error_stop(cycle)));
     end
     ready_low_run = seen_ready ? 0 : ready_low_run + 1;
 
@@ -897,6 +904,7 @@
       accept_of_serial.delete();
     end
 
+    credits_presented += in.credit ? 1 : 0;
     if (in.credit && outstanding > 0)
       outstanding--;
     if (outstanding > DSP_CREDITS)
@@ -1095,6 +1103,7 @@
     job_err = err;
     job_waits = waits;
     job_start = start_time;
+    job_end = $realtime + 0.1;
     apb_accesses++;
     if (err)
       apb_errors++;
@@ -1575,25 +1584,32 @@
     sweep_slice(6);
     run(300);
 
-    // an error bit for the reset to clear
-    drain();
-    extra_credit = 1;
-    tick();
-    status_check(32'h40);
-
-    // core reset between clock edges, before the falling edge, with a block open and ops in flight
+    // core reset between clock edges, before the falling edge, with a block open, ops in flight and an
+    // error bit for the reset to clear. The bit stops renaming, so it comes last: retire is stalled to
+    // keep the ops, and a credit in excess is presented once every credit is back.
     offer = 1;
     guard = 0;
     do begin
       tick();
       guard++;
     end while (!(model.block_left > 0 && backend.rob.size() > 8) && guard < 500);
+    offer = 0;
+    backend.retire_stall = 1;
+    while (model.credits != DSP_CREDITS || model.credit_prev || model.pipe.size() > 0)
+      tick();
+    credit_fault();
+    tick();
+    offer = 1;
+    status_check(32'h40);
+    if (model.block_left == 0 || backend.rob.size() == 0)
+      fail("bench: no open block or no ops in flight at the core reset");
     sweep_on = 0;
     while (job_pending)
       tick();
     reset_assert = 1;
     reset_junk = 1;
     tick();
+    backend.retire_stall = 0;
     run(CORE_RESET_CYCLES);
     apb(0, 16'h0004, 0, EXPECT_VALUE, 32'h1);
     apb(0, entry_address(random.range(0, 7), random.range(0, 64)), 0, EXPECT_MAP);
@@ -2351,11 +2367,14 @@
     tick();
     status_check(32'h20);
 
-    // a credit in excess is dropped
+    // a credit in excess is dropped. The error bits stop renaming, so they are cleared before the
+    // groups that count the credits, and ERR_CLEAR leaves the count as it is.
     drain();
     extra_credit = 1;
     tick();
     status_check(32'h60);
+    ctrl_write(32'h2);
+    ctrl_write(32'h0);
     backend.credit_stall = 1;
     offer = 1;
     run(40);
@@ -2619,6 +2638,379 @@
     free_idle_check(FREE_RESET, "end");
   endtask
 
+  // error stop (release 1.4)
+
+  longint stop_resumes = 0;
+  real stop_resume_latest = 0.0;
+
+  // lane 1 opens a block inside the block of lane 0, and lane 2 writes a register
+  function automatic dec_lane_t [7:0] nested_group();
+    dec_lane_t [7:0] group;
+    for (int i = 0; i < 8; i++)
+      group[i] = plain_op();
+    group[0].cb_open = 1;
+    group[0].cb_len = 3;
+    group[0].cb_cond = 4'h6;
+    group[0].cb_else = 3'b010;
+    group[1].cb_open = 1;
+    group[1].cb_len = 1;
+    group[1].cb_cond = 4'h9;
+    group[2].dst_valid = 1;
+    group[2].dst_index = 5'd11;
+    return group;
+  endfunction
+
+  function automatic rt_lane_t [7:0] stray_retire();
+    rt_lane_t [7:0] rt;
+    rt = '0;
+    rt[0].valid = 1;
+    rt[0].dst_valid = 1;
+    rt[0].dst_index = 5'd3;
+    rt[0].dst_tag = 8'd200;
+    rt[0].dst_old_tag = 8'd201;
+    return rt;
+  endfunction
+
+  // an entry that the last renamed group wrote, so that a map read sees renaming's own writes
+  function automatic int written_entry();
+    if (model.last_group != null)
+      for (int e = 0; e < 65; e++)
+        if (model.last_group.write_valid[e])
+          return e;
+    return random.range(0, 64);
+  endfunction
+
+  // the back end's own credit waits a cycle, so that the two do not fall together
+  task automatic present_excess_credit();
+    backend.credit_stall = 1;
+    extra_credit = 1;
+    tick();
+    backend.credit_stall = 0;
+  endtask
+
+  // a credit in excess of a full count. No group is offered in the next cycle, since it would take the
+  // credit up, and the task returns in that cycle, two cycles before the stop.
+  task automatic credit_fault();
+    offer = 0;
+    present_excess_credit();
+    tick();
+  endtask
+
+  // called two cycles before the stop with a group offered in every cycle: the group of the next cycle
+  // is accepted, and dec_ready is low in the one after
+  task automatic expect_stop(longint first_low, string what);
+    if (cycle != first_low - 2)
+      fail($sformatf("bench: %s: stop check called in cycle %0d for a stop in %0d", what, cycle, first_low));
+    tick();
+    if (!accepted_now)
+      fail($sformatf("%s: the group offered in cycle %0d, the last before the stop, was not accepted", what, cycle));
+    tick();
+    if (seen_ready)
+      fail($sformatf("%s: dec_ready high in cycle %0d, where the stop begins", what, cycle));
+  endtask
+
+  // the stop holds while the back end goes on, and map reads return the state as it stands
+  task automatic stop_holds(longint first_low, bit [31:0] status, string what);
+    longint wakeups;
+    longint retires;
+    longint credits;
+    int entry;
+    wakeups = wake_tags_window;
+    retires = model.retired_ops;
+    credits = credits_presented;
+    run(3);
+    entry = written_entry();
+    apb(0, entry_address(random.range(0, 7), entry), 0, EXPECT_VALUE, 32'(model.tile_map[entry]));
+    apb(0, entry_address(8, random.range(0, 64)), 0, EXPECT_MAP);
+    apb(0, 16'h0004, 0, EXPECT_VALUE, status);
+    flush_request = 1;
+    tick();
+    run(COPY_END + 6);
+    if (ready_low_run < cycle - first_low + 1)
+      fail($sformatf("%s: dec_ready rose during the stop", what));
+    if (wake_tags_window == wakeups || model.retired_ops == retires || credits_presented == credits)
+      fail($sformatf("bench: %s: back end idle during the stop (%0d wakeups, %0d retires, %0d credits)", what,
+                     wake_tags_window - wakeups, model.retired_ops - retires, credits_presented - credits));
+    $display("%s: dec_ready low from cycle %0d to %0d across %0d wakeups, %0d retires, %0d credits and a flush", what,
+             first_low, cycle, wake_tags_window - wakeups, model.retired_ops - retires, credits_presented - credits);
+  endtask
+
+  // ERR_CLEAR written with a group offered in every cycle: dec_ready rises within five clk cycles of the
+  // apb_pclk edge that completes the write, and the group offered then is accepted
+  task automatic resume_after_clear(string what, bit release_clear = 1);
+    int guard;
+    real delay;
+    while (job_pending)
+      tick();
+    offer = 1;
+    valid_percent = 100;
+    if (seen_ready)
+      fail($sformatf("bench: %s: dec_ready high before ERR_CLEAR", what));
+    apb_start(1, 16'h0000, 32'h2, EXPECT_WRITE, 0, 1);
+    guard = 0;
+    do begin
+      tick();
+      guard++;
+      if (seen_ready && job_pending)
+        fail($sformatf("%s: dec_ready rose before the write of ERR_CLEAR completed", what));
+      if (guard > 100)
+        fail($sformatf("%s: dec_ready still low %0d cycles after ERR_CLEAR was written", what, guard));
+    end while (!seen_ready);
+    if (!accepted_now)
+      fail($sformatf("%s: the group offered in the first cycle of dec_ready after ERR_CLEAR was not accepted", what));
+
+    // dec_ready seen now was launched by the clk edge one period before this sample
+    delay = ($realtime + 0.010 - period_ns - job_end) / period_ns;
+    if (delay > 5.001)
+      fail($sformatf("%s: dec_ready rose %0.2f clk cycles after the apb_pclk edge that completed the write of ERR_CLEAR",
+                     what, delay));
+    stop_resumes++;
+    if (delay > stop_resume_latest)
+      stop_resume_latest = delay;
+    $display("%s: dec_ready rose %0.2f clk cycles after the write of ERR_CLEAR", what, delay);
+    wait_modes();
+    if (release_clear)
+      ctrl_write(32'h0);
+  endtask
+
+  task automatic test_error_stop();
+    longint first;
+    longint groups_before;
+    int guard;
+    stream_defaults();
+    backend_defaults();
+    backend.whole_groups = 1;
+    backend.retire_min = 4;
+    backend.retire_max = 10;
+    backend.retire_percent = 100;
+    backend.wake_max = 4;
+    backend.credit_min = 1;
+    backend.credit_max = 2;
+
+    // ERR_OPEN: a nested opener accepted in traffic in cycle a, dec_ready low from a + 3
+    offer = 1;
+    run(40);
+    offer_forced(nested_group());
+    first = cycle + 3;
+    tick();
+    if (!accepted_now)
+      fail("ERR_OPEN: the group offered in the cycle after the nested opener was not accepted");
+    expect_stop(first, "ERR_OPEN");
+    stop_holds(first, 32'h10, "ERR_OPEN");
+    resume_after_clear("ERR_OPEN");
+
+    // ERR_RETIRE: a retire in the last beat of a copy, cycle r = f + 9, dec_ready high in r + 1 only
+    drain();
+    flush_request = 1;
+    tick();
+    first = cycle + COPY_END + 2;
+    offer = 1;
+    run(COPY_END - 1);
+    forced_rt = stray_retire();
+    forced_rt_valid = 1;
+    tick();
+    expect_stop(first, "ERR_RETIRE");
+    stop_holds(first, 32'h20, "ERR_RETIRE");
+    resume_after_clear("ERR_RETIRE");
+
+    // ERR_CREDIT: a credit in cycle c from a full count, with ops still in flight, dec_ready low from c + 3.
+    // A second credit in excess comes during the stop.
+    drain();
+    backend.retire_min = 12;
+    backend.retire_max = 20;
+    backend.wake_min = 4;
+    backend.wake_max = 14;
+    offer = 1;
+    run(12);
+    offer = 0;
+    while (model.credits != DSP_CREDITS || model.credit_prev || model.pipe.size() > 0)
+      tick();
+    if (backend.rob.size() == 0)
+      fail("bench: no ops in flight for the credit case");
+    credit_fault();
+    first = cycle + 2;
+    offer = 1;
+    expect_stop(first, "ERR_CREDIT");
+    extra_credit = 1;
+    stop_holds(first, 32'h40, "ERR_CREDIT");
+    resume_after_clear("ERR_CREDIT");
+    backend.retire_min = 4;
+    backend.retire_max = 10;
+    backend.wake_min = 1;
+    backend.wake_max = 4;
+
+    // a credit in excess in traffic is taken up by the groups outstanding, and the drain finds it
+    offer = 1;
+    run(30);
+    present_excess_credit();
+    $display("excess credit in traffic in cycle %0d with %0d groups outstanding", cycle, outstanding);
+    groups_before = accepted_groups;
+    run(40);
+    if (accepted_groups < groups_before + 36)
+      fail($sformatf("excess credit in traffic: %0d groups accepted in 40 cycles", accepted_groups - groups_before));
+    apb(0, 16'h0004, 0, EXPECT_VALUE, 32'h0);
+    offer = 0;
+    guard = 0;
+    while (!model.err_credit) begin
+      tick();
+      guard++;
+      if (guard > 60)
+        fail("excess credit in traffic: no ERR_CREDIT after the drain");
+    end
+    if (backend.credit_at.size() > 0 || model.pipe.size() > 0)
+      fail("excess credit in traffic: ERR_CREDIT before the last credit of the drain");
+    $display("excess credit in traffic: ERR_CREDIT from the last credit of the drain, cycle %0d", cycle - 1);
+    offer = 1;
+    expect_stop(cycle + 2, "excess credit at the drain");
+    run(20);
+    apb(0, 16'h0004, 0, EXPECT_VALUE, 32'h40);
+    resume_after_clear("excess credit at the drain");
+
+    // two faults in one cycle: a retire in the last copy beat and a credit in excess the cycle before
+    drain();
+    flush_request = 1;
+    tick();
+    first = cycle + COPY_END + 2;
+    offer = 1;
+    run(COPY_END - 2);
+    extra_credit = 1;
+    tick();
+    forced_rt = stray_retire();
+    forced_rt_valid = 1;
+    tick();
+    expect_stop(first, "ERR_RETIRE and ERR_CREDIT together");
+    run(30);
+    apb(0, 16'h0004, 0, EXPECT_VALUE, 32'h60);
+    resume_after_clear("ERR_RETIRE and ERR_CREDIT together");
+
+    // and a nested opener accepted with a flush, whose retire comes in the next cycle: the stop outlasts
+    // the copy
+    drain();
+    forced_group = nested_group();
+    forced_valid = 1;
+    flush_request = 1;
+    tick();
+    if (!accepted_now || !flushed_now)
+      fail("bench: nested opener not accepted with the flush");
+    first = cycle;
+    forced_rt = stray_retire();
+    forced_rt_valid = 1;
+    offer = 1;
+    run(COPY_END + 20);
+    if (ready_low_run < cycle - first)
+      fail("ERR_OPEN and ERR_RETIRE together: dec_ready rose after the copy");
+    apb(0, 16'h0004, 0, EXPECT_VALUE, 32'h30);
+    resume_after_clear("ERR_OPEN and ERR_RETIRE together");
+
+    // ERR_CLEAR held: the faults set no bit and renaming goes on
+    ctrl_write(32'h2);
+    offer = 1;
+    run(20);
+    offer_forced(nested_group());
+    groups_before = accepted_groups;
+    run(8);
+    if (accepted_groups != groups_before + 8)
+      fail($sformatf("ERR_CLEAR held: %0d groups accepted in the 8 cycles after a nested opener", accepted_groups - groups_before));
+    drain();
+    flush_request = 1;
+    tick();
+    offer = 1;
+    run(COPY_END - 1);
+    forced_rt = stray_retire();
+    forced_rt_valid = 1;
+    tick();
+    groups_before = accepted_groups;
+    run(4);
+    if (accepted_groups != groups_before + 4)
+      fail("ERR_CLEAR held: renaming stopped after a retire in a copy");
+    drain();
+    credit_fault();
+    offer = 1;
+    groups_before = accepted_groups;
+    run(5);
+    if (accepted_groups != groups_before + 5)
+      fail("ERR_CLEAR held: renaming stopped after a credit in excess");
+    status_check(32'h0);
+    ctrl_write(32'h0);
+    groups_before = accepted_groups;
+    run(20);
+    if (accepted_groups < groups_before + 16)
+      fail("ERR_CLEAR released: renaming stopped");
+
+    // a fault under HOLD: clearing HOLD leaves the stop, clearing the bit with HOLD set leaves HOLD
+    drain();
+    ctrl_write(32'h1);
+    credit_fault();
+    first = cycle + 2;
+    run(10);
+    ctrl_write(32'h0);
+    offer = 1;
+    valid_percent = 100;
+    run(20);
+    if (ready_low_run < cycle - first + 1)
+      fail("fault under HOLD: dec_ready rose once HOLD was cleared");
+    resume_after_clear("fault under HOLD");
+    drain();
+    credit_fault();
+    run(10);
+    ctrl_write(32'h3);
+    offer = 1;
+    run(20);
+    if (ready_low_run < 20)
+      fail("fault under HOLD: dec_ready high with HOLD and ERR_CLEAR set");
+    ctrl_write(32'h0);
+    groups_before = accepted_groups;
+    run(20);
+    if (accepted_groups < groups_before + 16)
+      fail("fault under HOLD: renaming did not resume once HOLD and the bit were cleared");
+
+    // a core reset during the stop: the bits clear and dec_ready rises as after any reset
+    drain();
+    credit_fault();
+    offer = 1;
+    run(20);
+    if (ready_low_run < 18)
+      fail("bench: no stop before the core reset");
+    reset_assert = 1;
+    reset_junk = 1;
+    tick();
+    run(CORE_RESET_CYCLES);
+    reset_release = 1;
+    tick();
+    reset_junk = 0;
+    reset_recovery("core reset during the error stop");
+    status_check(32'h0);
+
+    // an APB reset during the stop returns ERR_CLEAR to 0 and leaves the stop; once the bit is cleared,
+    // a second one with ERR_CLEAR set leaves renaming running
+    drain();
+    credit_fault();
+    first = cycle + 2;
+    offer = 1;
+    run(10);
+    apb_reset_assert();
+    run(45);
+    apb_presetn = 1;
+    wait_modes();
+    apb(0, 16'h0000, 0, EXPECT_VALUE, 32'h0, 6);
+    apb(0, 16'h0004, 0, EXPECT_VALUE, 32'h40);
+    if (ready_low_run < cycle - first + 1)
+      fail("APB reset: dec_ready rose during the stop");
+    resume_after_clear("APB reset during the stop", 0);
+    apb_reset_assert();
+    run(45);
+    apb_presetn = 1;
+    wait_modes();
+    apb(0, 16'h0000, 0, EXPECT_VALUE, 32'h0, 6);
+    groups_before = accepted_groups;
+    run(20);
+    if (accepted_groups < groups_before + 16)
+      fail("APB reset with ERR_CLEAR set: renaming stopped");
+
+    $display("error stop: %0d resumes after ERR_CLEAR, the latest %0.2f clk cycles after the write", stop_resumes,
+             stop_resume_latest);
+  endtask
+
   // main
 
   initial begin
@@ -2702,6 +3094,7 @@
       "wakeup": test_wakeup();
       "apb": test_apb();
       "free": test_free();
+      "error_stop": test_error_stop();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ru a/tb/rename_tb_pkg.sv b/tb/rename_tb_pkg.sv
--- a/tb/rename_tb_pkg.sv
+++ b/tb/rename_tb_pkg.sv
@@ -150,6 +150,7 @@
     bit hold;
     bit err_clear;
     longint err_change_cycle;
+    longint err_edge [3];
 
     // timing of events
     longint last_flush;
@@ -317,23 +318,44 @@
         return;
       case (which)
         0: begin
-          if (!err_open)
+          // the core finds a nested opener in the group's cycle 1, one cycle after this model
+          if (!err_open) begin
             err_change_cycle = cycle;
+            err_edge[0] = cycle + 1;
+          end
           err_open = 1;
         end
         1: begin
-          if (!err_retire)
+          if (!err_retire) begin
             err_change_cycle = cycle;
+            err_edge[1] = cycle;
+          end
           err_retire = 1;
         end
         default: begin
-          if (!err_credit)
+          if (!err_credit) begin
             err_change_cycle = cycle;
+            err_edge[2] = cycle;
+          end
           err_credit = 1;
         end
       endcase
     endfunction
 
+    function void clear_errors(longint cycle);
+      if (err_open || err_retire || err_credit)
+        err_change_cycle = cycle;
+      err_open = 0;
+      err_retire = 0;
+      err_credit = 0;
+    endfunction
+
+    // release 1.4: an error bit set at the end of cycle e holds dec_ready low from cycle e + 2
+    function bit error_stop(longint cycle);
+      return (err_open && err_edge[0] <= cycle - 2) || (err_retire && err_edge[1] <= cycle - 2) ||
+             (err_credit && err_edge[2] <= cycle - 2);
+    endfunction
+
     function bit [7:0] pop_tag(int k);
       bit [7:0] tag;
       if (free_count(k) <= 0)
@@ -609,13 +631,8 @@
       for (int k = 0; k < 3; k++)
         pushes_prev[k] = pushes_now[k];
 
-      if (err_clear) begin
-        if (err_open || err_retire || err_credit)
-          err_change_cycle = cycle;
-        err_open = 0;
-        err_retire = 0;
-        err_credit = 0;
-      end
+      if (err_clear)
+        clear_errors(cycle);
 
       // dec_ready for the next cycle, low until nine cycles after the last flush
       next_rule = !in.flush && !in_copy(cycle + 1) && rule_free && rule_credit;
