module rename_tb;

  import rename_pkg::*;
  import rename_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // core ports
  logic clk = 0;
  logic rst_n = 0;
  logic dec_valid = 0;
  logic dec_ready;
  logic [7:0] dec_lane_valid = 0;
  logic [23:0] dec_src_valid = 0;
  logic [23:0] dec_src_class = 0;
  logic [119:0] dec_src_index = 0;
  logic [7:0] dec_dst_valid = 0;
  logic [7:0] dec_dst_class = 0;
  logic [39:0] dec_dst_index = 0;
  logic [7:0] dec_flags_read = 0;
  logic [7:0] dec_flags_write = 0;
  logic [7:0] dec_cb_open = 0;
  logic [31:0] dec_cb_cond = 0;
  logic [15:0] dec_cb_len = 0;
  logic [23:0] dec_cb_else = 0;
  logic [127:0] dec_payload = 0;
  logic dsp_valid;
  logic [7:0] dsp_lane_valid;
  logic [23:0] dsp_src_valid;
  logic [23:0] dsp_src_class;
  logic [191:0] dsp_src_tag;
  logic [23:0] dsp_src_ready;
  logic [7:0] dsp_flags_read;
  logic [63:0] dsp_flags_tag;
  logic [7:0] dsp_flags_ready;
  logic [7:0] dsp_dst_valid;
  logic [7:0] dsp_dst_class;
  logic [39:0] dsp_dst_index;
  logic [63:0] dsp_dst_tag;
  logic [63:0] dsp_dst_old_tag;
  logic [7:0] dsp_dst_old_ready;
  logic [7:0] dsp_flags_write;
  logic [63:0] dsp_flags_new_tag;
  logic [7:0] dsp_pred;
  logic [31:0] dsp_pred_cond;
  logic [7:0] dsp_pred_inv;
  logic [127:0] dsp_payload;
  logic dsp_credit = 0;
  logic [7:0] wk_valid = 0;
  logic [7:0] wk_class = 0;
  logic [63:0] wk_tag = 0;
  logic [7:0] wk_flags_valid = 0;
  logic [63:0] wk_flags_tag = 0;
  logic [7:0] rt_valid = 0;
  logic [7:0] rt_dst_valid = 0;
  logic [7:0] rt_dst_class = 0;
  logic [39:0] rt_dst_index = 0;
  logic [63:0] rt_dst_tag = 0;
  logic [63:0] rt_dst_old_tag = 0;
  logic [7:0] rt_flags_write = 0;
  logic [63:0] rt_flags_tag = 0;
  logic [63:0] rt_flags_old_tag = 0;
  logic fl_valid = 0;

  // apb and scan ports
  logic apb_pclk = 0;
  logic apb_presetn = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [15:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = 0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rename dut (
    .clk(clk),
    .rst_n(rst_n),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_lane_valid(dec_lane_valid),
    .dec_src_valid(dec_src_valid),
    .dec_src_class(dec_src_class),
    .dec_src_index(dec_src_index),
    .dec_dst_valid(dec_dst_valid),
    .dec_dst_class(dec_dst_class),
    .dec_dst_index(dec_dst_index),
    .dec_flags_read(dec_flags_read),
    .dec_flags_write(dec_flags_write),
    .dec_cb_open(dec_cb_open),
    .dec_cb_cond(dec_cb_cond),
    .dec_cb_len(dec_cb_len),
    .dec_cb_else(dec_cb_else),
    .dec_payload(dec_payload),
    .dsp_valid(dsp_valid),
    .dsp_lane_valid(dsp_lane_valid),
    .dsp_src_valid(dsp_src_valid),
    .dsp_src_class(dsp_src_class),
    .dsp_src_tag(dsp_src_tag),
    .dsp_src_ready(dsp_src_ready),
    .dsp_flags_read(dsp_flags_read),
    .dsp_flags_tag(dsp_flags_tag),
    .dsp_flags_ready(dsp_flags_ready),
    .dsp_dst_valid(dsp_dst_valid),
    .dsp_dst_class(dsp_dst_class),
    .dsp_dst_index(dsp_dst_index),
    .dsp_dst_tag(dsp_dst_tag),
    .dsp_dst_old_tag(dsp_dst_old_tag),
    .dsp_dst_old_ready(dsp_dst_old_ready),
    .dsp_flags_write(dsp_flags_write),
    .dsp_flags_new_tag(dsp_flags_new_tag),
    .dsp_pred(dsp_pred),
    .dsp_pred_cond(dsp_pred_cond),
    .dsp_pred_inv(dsp_pred_inv),
    .dsp_payload(dsp_payload),
    .dsp_credit(dsp_credit),
    .wk_valid(wk_valid),
    .wk_class(wk_class),
    .wk_tag(wk_tag),
    .wk_flags_valid(wk_flags_valid),
    .wk_flags_tag(wk_flags_tag),
    .rt_valid(rt_valid),
    .rt_dst_valid(rt_dst_valid),
    .rt_dst_class(rt_dst_class),
    .rt_dst_index(rt_dst_index),
    .rt_dst_tag(rt_dst_tag),
    .rt_dst_old_tag(rt_dst_old_tag),
    .rt_flags_write(rt_flags_write),
    .rt_flags_tag(rt_flags_tag),
    .rt_flags_old_tag(rt_flags_old_tag),
    .fl_valid(fl_valid),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed = 1;
  bit trace = 0;
  real period_ns = 1.111;
  localparam real APB_PHASE_NS = 2.718;
  real high_ns = 0.0;
  real low_ns = 0.0;

  rename_model model;
  backend_model backend;
  prng random;
  longint cycle = 0;

  function automatic void fail(string message);
    $display("cycle %0d (%0t): %s", cycle, $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // decode stream settings
  int valid_percent = 0;
  int lane_percent = 0;
  int empty_percent = 0;
  int dst_percent = 0;
  int vec_percent = 0;
  int class_mode = 0;
  int flags_write_percent = 0;
  int flags_write_count = 0;
  int flags_read_percent = 0;
  int src_valid_percent = 0;
  int small_percent = 0;
  int open_percent = 0;
  bit paired_blocks = 0;

  // block state of the stream as decode sees it
  typedef struct packed {
    int left;
    int pos;
    logic [3:0] cond;
    logic [2:0] else_mask;
    logic resume;
  } block_t;

  block_t stream_block = '0;
  block_t candidate_block = '0;
  block_t block_before [$];
  longint block_before_cycle [$];
  dec_lane_t [7:0] candidate = '0;
  bit candidate_valid = 0;
  int serial = 0;

  // per-cycle controls used by the tests
  bit offer = 0;
  bit auto_backend = 1;
  bit check_ready_window = 1;
  bit forced_valid = 0;
  dec_lane_t [7:0] forced_group = '0;
  bit forced_rt_valid = 0;
  rt_lane_t [7:0] forced_rt = '0;
  bit flush_request = 0;
  bit flush_on_retire = 0;
  int flush_per_mille = 0;
  bit extra_credit = 0;
  int manual_wakeups [$];
  int port_wakeup_port [$];
  int port_wakeup_tag [$];
  bit reset_junk = 0;
  int reset_assert = 0;
  bit reset_release = 0;
  bit junk_idle_ports = 0;

  // core state seen by the bench
  bit in_reset = 1;
  bit recovering = 0;
  longint rise_cycle = 0;
  longint first_ready_cycle = 0;
  realtime reset_fall_time = 0;
  realtime reset_rise_time = -1000;
  bit accepted_now = 0;
  bit flushed_now = 0;
  dsp_lane_t seen [8] = '{default: '0};
  dsp_lane_t expected [8] = '{default: '0};
  bit seen_dsp_valid = 0;
  bit seen_ready = 0;
  longint ready_low_run = 0;

  // mode bits: CTRL as written, and when they reach the core
  bit [31:0] ctrl_shadow = 0;
  bit mode_pending = 0;
  bit [1:0] mode_target = 0;
  realtime mode_settle_time = 0.0;

  // statistics
  longint accepted_groups = 0;
  longint accepted_ops = 0;
  longint dispatched_groups = 0;
  longint flushes = 0;
  longint outstanding = 0;
  int max_latency = 0;
  longint accept_of_serial [int];
  int resumed_conditions [$];
  longint resumed_checked = 0;
  longint wake_tags_window = 0;
  longint credits_presented = 0;

  // STATUS as the core holds it, with change times
  bit [31:0] status_now = 0;
  realtime status_time [$];
  bit [31:0] status_value [$];

  // apb agent
  localparam int EXPECT_VALUE = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_CTRL = 2;
  localparam int EXPECT_STATUS = 3;
  localparam int EXPECT_MAP = 4;
  localparam int EXPECT_WRITE = 5;
  localparam int EXPECT_ANY = 6;
  localparam int EXPECT_FREE = 7;
  localparam int MAP_WORDS = 585;

  bit job_pending = 0;
  bit job_write = 0;
  bit [15:0] job_addr = 0;
  bit [31:0] job_data = 0;
  int job_expect = 0;
  bit [31:0] job_value = 0;
  int job_max_wait = 0;
  bit [31:0] job_rdata = 0;
  bit job_err = 0;
  int job_waits = 0;
  realtime job_start = 0;
  realtime job_end = 0;
  bit apb_checks_on = 0;
  bit sweep_on = 0;
  int sweep_next = 0;
  int sweep_first = 0;
  int sweep_last = 0;
  int sweep_reads = 0;
  bit swept [MAP_WORDS] = '{default: 0};
  longint apb_accesses = 0;
  longint apb_errors = 0;

  // free counts by cycle, as the core holds them
  localparam int FREE_HISTORY = 1024;
  localparam int FREE_RESET [3] = '{160, 160, 71};
  int free_history [3][FREE_HISTORY];

  // pins

  task automatic drive(inputs_t in);
    dec_valid = in.dec_valid;
    for (int i = 0; i < 8; i++) begin
      dec_lane_t op;
      op = in.dec[i];
      dec_lane_valid[i] = op.valid;
      dec_src_valid[3*i +: 3] = op.src_valid;
      dec_src_class[3*i +: 3] = op.src_class;
      for (int s = 0; s < 3; s++)
        dec_src_index[(3*i+s)*5 +: 5] = op.src_index[s];
      dec_dst_valid[i] = op.dst_valid;
      dec_dst_class[i] = op.dst_class;
      dec_dst_index[5*i +: 5] = op.dst_index;
      dec_flags_read[i] = op.flags_read;
      dec_flags_write[i] = op.flags_write;
      dec_cb_open[i] = op.cb_open;
      dec_cb_cond[4*i +: 4] = op.cb_cond;
      dec_cb_len[2*i +: 2] = op.cb_len;
      dec_cb_else[3*i +: 3] = op.cb_else;
      dec_payload[16*i +: 16] = op.payload;
      wk_valid[i] = in.wk[i].valid;
      wk_class[i] = in.wk[i].cls;
      wk_tag[8*i +: 8] = in.wk[i].tag;
      wk_flags_valid[i] = in.wk[i].flags_valid;
      wk_flags_tag[8*i +: 8] = in.wk[i].flags_tag;
      rt_valid[i] = in.rt[i].valid;
      rt_dst_valid[i] = in.rt[i].dst_valid;
      rt_dst_class[i] = in.rt[i].dst_class;
      rt_dst_index[5*i +: 5] = in.rt[i].dst_index;
      rt_dst_tag[8*i +: 8] = in.rt[i].dst_tag;
      rt_dst_old_tag[8*i +: 8] = in.rt[i].dst_old_tag;
      rt_flags_write[i] = in.rt[i].flags_write;
      rt_flags_tag[8*i +: 8] = in.rt[i].flags_tag;
      rt_flags_old_tag[8*i +: 8] = in.rt[i].flags_old_tag;
    end
    fl_valid = in.flush;
    dsp_credit = in.credit;
  endtask

  function automatic void read_dispatch();
    seen_dsp_valid = dsp_valid;
    for (int i = 0; i < 8; i++) begin
      dsp_lane_t l;
      l.valid = dsp_lane_valid[i];
      l.src_valid = dsp_src_valid[3*i +: 3];
      l.src_class = dsp_src_class[3*i +: 3];
      for (int s = 0; s < 3; s++)
        l.src_tag[s] = dsp_src_tag[(3*i+s)*8 +: 8];
      l.src_ready = dsp_src_ready[3*i +: 3];
      l.flags_read = dsp_flags_read[i];
      l.flags_tag = dsp_flags_tag[8*i +: 8];
      l.flags_ready = dsp_flags_ready[i];
      l.dst_valid = dsp_dst_valid[i];
      l.dst_class = dsp_dst_class[i];
      l.dst_index = dsp_dst_index[5*i +: 5];
      l.dst_tag = dsp_dst_tag[8*i +: 8];
      l.dst_old_tag = dsp_dst_old_tag[8*i +: 8];
      l.dst_old_ready = dsp_dst_old_ready[i];
      l.flags_write = dsp_flags_write[i];
      l.flags_new_tag = dsp_flags_new_tag[8*i +: 8];
      l.pred = dsp_pred[i];
      l.pred_cond = dsp_pred_cond[4*i +: 4];
      l.pred_inv = dsp_pred_inv[i];
      l.payload = dsp_payload[16*i +: 16];
      seen[i] = l;
    end
  endfunction

  function automatic void check_field(string name, int lane, longint unsigned want, longint unsigned got);
    if (want != got)
      fail($sformatf("lane %0d field %s: expected 0x%0h, seen 0x%0h", lane, name, want, got));
  endfunction

  function automatic void compare_lane(int i, dsp_lane_t e, dsp_lane_t s);
    check_field("dsp_lane_valid", i, e.valid, s.valid);
    check_field("dsp_src_valid", i, e.src_valid, s.src_valid);
    check_field("dsp_src_class", i, e.src_class, s.src_class);
    for (int n = 0; n < 3; n++)
      check_field($sformatf("dsp_src_tag[%0d]", n), i, e.src_tag[n], s.src_tag[n]);
    for (int n = 0; n < 3; n++)
      check_field($sformatf("dsp_src_ready[%0d]", n), i, e.src_ready[n], s.src_ready[n]);
    check_field("dsp_flags_read", i, e.flags_read, s.flags_read);
    check_field("dsp_flags_tag", i, e.flags_tag, s.flags_tag);
    check_field("dsp_flags_ready", i, e.flags_ready, s.flags_ready);
    check_field("dsp_dst_valid", i, e.dst_valid, s.dst_valid);
    check_field("dsp_dst_class", i, e.dst_class, s.dst_class);
    check_field("dsp_dst_index", i, e.dst_index, s.dst_index);
    check_field("dsp_dst_tag", i, e.dst_tag, s.dst_tag);
    check_field("dsp_dst_old_tag", i, e.dst_old_tag, s.dst_old_tag);
    check_field("dsp_dst_old_ready", i, e.dst_old_ready, s.dst_old_ready);
    check_field("dsp_flags_write", i, e.flags_write, s.flags_write);
    check_field("dsp_flags_new_tag", i, e.flags_new_tag, s.flags_new_tag);
    check_field("dsp_pred", i, e.pred, s.pred);
    check_field("dsp_pred_cond", i, e.pred_cond, s.pred_cond);
    check_field("dsp_pred_inv", i, e.pred_inv, s.pred_inv);
    check_field("dsp_payload", i, e.payload, s.payload);
  endfunction

  function automatic void compare_dispatch(bit want_valid);
    if (seen_dsp_valid != want_valid)
      fail($sformatf("field dsp_valid: expected %0d, seen %0d", want_valid, seen_dsp_valid));
    for (int i = 0; i < 8; i++)
      if (seen[i] != expected[i])
        compare_lane(i, expected[i], seen[i]);
  endfunction

  // decode stream

  function automatic int pick_class();
    if (class_mode == 1)
      return 0;
    if (class_mode == 2)
      return 1;
    return random.chance(vec_percent) ? 1 : 0;
  endfunction

  function automatic int pick_index();
    return random.chance(small_percent) ? random.range(0, 3) : random.range(0, 31);
  endfunction

  function automatic dec_lane_t junk_lane();
    dec_lane_t op;
    logic [63:0] bits;
    bits = {random.next(), random.next()};
    op = bits[$bits(dec_lane_t)-1:0];
    op.valid = 0;
    return op;
  endfunction

  function automatic void open_block(inout dec_lane_t op, inout block_t b, input int len);
    op.cb_open = 1;
    op.cb_len = 2'(len);
    b.cond = op.cb_cond;
    b.else_mask = op.cb_else;
    b.left = len;
    b.pos = 1;
  endfunction

  // a new opener for the ops that a flush cut from a block, with the same effective conditions
  function automatic void resume_block(inout dec_lane_t op, inout block_t b);
    bit first_inverse;
    bit [2:0] new_else;
    first_inverse = b.else_mask[b.pos - 1];
    new_else = 0;
    for (int j = 1; j < b.left; j++)
      new_else[j - 1] = b.else_mask[b.pos - 1 + j] ^ first_inverse;
    op.cb_open = 1;
    op.cb_cond = b.cond ^ {3'd0, first_inverse};
    op.cb_len = 2'(b.left - 1);
    op.cb_else = new_else;
    b.cond = op.cb_cond;
    b.else_mask = new_else;
    b.left = b.left - 1;
    b.pos = 1;
    b.resume = 0;
  endfunction

  function automatic void make_candidate();
    block_t b;
    bit [7:0] flag_lanes;
    bit empty;
    b = stream_block;
    flag_lanes = 0;
    if (flags_write_count > 0)
      while ($countones(flag_lanes) < flags_write_count) begin
        int lane;
        lane = random.range(0, 7);
        flag_lanes[lane] = 1;
      end
    empty = random.chance(empty_percent);
    for (int i = 0; i < 8; i++) begin
      dec_lane_t op;
      op = junk_lane();
      op.valid = !empty && (paired_blocks || random.chance(lane_percent));
      if (!op.valid) begin
        candidate[i] = op;
        continue;
      end
      for (int s = 0; s < 3; s++) begin
        op.src_valid[s] = random.chance(src_valid_percent);
        op.src_class[s] = 1'(pick_class());
        op.src_index[s] = 5'(pick_index());
      end
      op.dst_valid = random.chance(dst_percent);
      op.dst_class = 1'(pick_class());
      op.dst_index = 5'(pick_index());
      op.flags_read = random.chance(flags_read_percent);
      op.flags_write = flags_write_count >= 0 ? flag_lanes[i] : random.chance(flags_write_percent);
      op.cb_open = 0;
      if (i == 0)
        op.payload = serial[15:0];
      if (paired_blocks) begin
        if (i == 0 || i == 4)
          open_block(op, b, 3);
        else begin
          b.left--;
          b.pos++;
        end
      end else if (b.resume && b.left > 0) begin
        resume_block(op, b);
      end else if (b.left == 0 && random.chance(open_percent)) begin
        open_block(op, b, random.range(0, 3));
      end else if (b.left > 0) begin
        b.left--;
        b.pos++;
      end
      candidate[i] = op;
    end
    candidate_block = b;
    candidate_valid = 1;
  endfunction

  function automatic void stream_defaults();
    valid_percent = 100;
    lane_percent = 100;
    empty_percent = 0;
    dst_percent = 80;
    vec_percent = 40;
    class_mode = 0;
    flags_write_percent = 20;
    flags_write_count = -1;
    flags_read_percent = 40;
    src_valid_percent = 80;
    small_percent = 40;
    open_percent = 10;
    paired_blocks = 0;
    candidate_valid = 0;
  endfunction

  function automatic void stream_reset();
    stream_block = '0;
    candidate_valid = 0;
    block_before.delete();
    block_before_cycle.delete();
  endfunction

  function automatic void backend_defaults();
    backend.wake_min = 1;
    backend.wake_max = 8;
    backend.retire_min = 2;
    backend.retire_max = 16;
    backend.retire_width = 8;
    backend.retire_percent = 90;
    backend.credit_min = 0;
    backend.credit_max = 3;
    backend.retire_stall = 0;
    backend.credit_stall = 0;
    backend.wake_stall = 0;
    backend.whole_groups = 0;
  endfunction

  // the cycle

  function automatic bit [31:0] status_expected();
    return model.status_errors() | ((in_reset || recovering) ? 32'd1 : 32'd0);
  endfunction

  function automatic void track_status();
    bit [31:0] value;
    value = status_expected();
    if (value != status_now || status_time.size() == 0) begin
      status_now = value;
      status_time.push_back($realtime);
      status_value.push_back(value);
      if (status_time.size() > 32) begin
        void'(status_time.pop_front());
        void'(status_value.pop_front());
      end
    end
  endfunction

  function automatic void settle_modes();
    if (mode_pending && $realtime >= mode_settle_time) begin
      model.hold = mode_target[0];
      model.err_clear = mode_target[1];
      if (model.err_clear)
        model.clear_errors(cycle);
      mode_pending = 0;
    end
  endfunction

  function automatic void place_manual_wakeups(inout inputs_t in);
    foreach (port_wakeup_port[n]) begin
      int port;
      bit [7:0] tag;
      port = port_wakeup_port[n];
      tag = 8'(port_wakeup_tag[n]);
      if (in.wk[port].flags_valid)
        fail($sformatf("bench: wakeup port %0d taken before a directed flags wakeup", port));
      in.wk[port].flags_valid = 1;
      in.wk[port].flags_tag = tag;
      backend.note_wakeup(FLAGS_CLASS, tag, int'(cycle));
    end
    port_wakeup_port.delete();
    port_wakeup_tag.delete();
    foreach (manual_wakeups[n]) begin
      int cls;
      bit [7:0] tag;
      bit placed;
      cls = manual_wakeups[n] / 256;
      tag = 8'(manual_wakeups[n] % 256);
      placed = 0;
      for (int p = 0; p < 8 && !placed; p++) begin
        if (cls < 2 && !in.wk[p].valid) begin
          in.wk[p].valid = 1;
          in.wk[p].cls = 1'(cls);
          in.wk[p].tag = tag;
          placed = 1;
        end else if (cls == FLAGS_CLASS && !in.wk[p].flags_valid) begin
          in.wk[p].flags_valid = 1;
          in.wk[p].flags_tag = tag;
          placed = 1;
        end
      end
      if (!placed)
        fail("bench: no free wakeup port for a directed wakeup");
      backend.note_wakeup(cls, tag, int'(cycle));
    end
    manual_wakeups.delete();
  endfunction

  function automatic void reset_all_state();
    model.reset(cycle);
    backend.reset();
    stream_reset();
    resumed_conditions.delete();
    outstanding = 0;
  endfunction

  // one process does the work of every cycle and tests wait for its end, because the simulator would
  // copy a task of this size into every place that calls it
  event cycle_done;

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic cycle_body();
    inputs_t in;
    bit core_active;
    bit flushing;
    wk_port_t [7:0] wk;
    rt_lane_t [7:0] rt;

    // let the test set its controls for this cycle
    #0.005;
    if (reset_assert == 1) begin
      @(posedge clk);
      #(high_ns / 2);
      rst_n = 0;
      reset_fall_time = $realtime;
    end
    @(negedge clk);
    cycle++;
    settle_modes();
    if (reset_release) begin
      rst_n = 1;
      reset_rise_time = $realtime;
      reset_release = 0;
      rise_cycle = cycle;
    end
    core_active = rst_n && !in_reset && !recovering;
    in = '0;

    // decode side
    if (forced_valid) begin
      in.dec_valid = 1;
      in.dec = forced_group;
    end else if (offer && core_active) begin
      if (!candidate_valid)
        make_candidate();
      in.dec_valid = random.chance(valid_percent);
      in.dec = candidate;
    end else if (offer) begin
      // during reset recovery decode keeps a group offered (the first accepted one goes against the reset state)
      if (!candidate_valid)
        make_candidate();
      in.dec_valid = 1;
      in.dec = candidate;
    end else begin
      for (int i = 0; i < 8; i++)
        in.dec[i] = junk_lane();
    end

    // back end: retire first, then flush, then wakeups of what is left
    if (core_active && auto_backend) begin
      backend.retire(int'(cycle), !model.in_copy(cycle), rt);
      in.rt = rt;
    end
    if (forced_rt_valid) begin
      in.rt = forced_rt;
      forced_rt_valid = 0;
    end
    flushing = flush_request;
    if (core_active && flush_per_mille > 0 && random.range(0, 999) < flush_per_mille)
      flushing = 1;
    if (core_active && flush_on_retire && in.rt[0].valid) begin
      flushing = 1;
      flush_on_retire = 0;
    end
    flush_request = 0;
    in.flush = flushing;
    if (flushing && core_active)
      backend.flush();
    if (core_active && auto_backend) begin
      backend.wake(int'(cycle), wk);
      in.wk = wk;
      in.credit = backend.credit(int'(cycle));
    end
    if (core_active)
      place_manual_wakeups(in);
    if (extra_credit) begin
      in.credit = 1;
      extra_credit = 0;
    end
    if (junk_idle_ports)
      for (int p = 0; p < 8; p++) begin
        if (!in.wk[p].valid) begin
          in.wk[p].cls = 1'(random.next());
          in.wk[p].tag = 8'(random.next());
        end
        if (!in.wk[p].flags_valid)
          in.wk[p].flags_tag = 8'(random.next());
      end
    if (!rst_n && reset_junk) begin
      logic [383:0] bits;
      for (int n = 0; n < 12; n++)
        bits[32*n +: 32] = random.next();
      in.wk = bits[$bits(in.wk)-1:0];
      in.rt = bits[383 -: $bits(in.rt)];
      in.flush = random.chance(30);
      in.credit = random.chance(50);
    end
    drive(in);

    if (reset_assert == 2) begin
      #(low_ns / 2);
      rst_n = 0;
      reset_fall_time = $realtime;
      #(low_ns / 2 - 0.010);
    end else begin
      #(low_ns - 0.010);
    end
    reset_assert = 0;
    sample(in);
    note_free_counts();
  endtask

  task automatic sample(inputs_t in);
    bit want_ready;
    bit rule;
    read_dispatch();
    seen_ready = dec_ready;
    accepted_now = 0;
    flushed_now = 0;

    // core reset: both outputs gated at once, inputs ignored
    if (!rst_n) begin
      if (seen_ready)
        fail("field dec_ready: expected 0 during core reset, seen 1");
      if (seen_dsp_valid)
        fail("field dsp_valid: expected 0 during core reset, seen 1");
      if (cycle > 8) begin
        for (int i = 0; i < 8; i++)
          expected[i] = '0;
        compare_dispatch(0);
      end
      if (!in_reset) begin
        reset_all_state();
        in_reset = 1;
      end
      track_status();
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      recovering = 1;
    end

    if (recovering) begin
      if (!seen_ready) begin
        for (int i = 0; i < 8; i++)
          expected[i] = '0;
        compare_dispatch(0);
        if (cycle - rise_cycle >= 8)
          fail($sformatf("field dec_ready: still low %0d cycles after rst_n rose", cycle - rise_cycle));
        track_status();
        return;
      end
      recovering = 0;
      first_ready_cycle = cycle;
      want_ready = !model.hold;
      rule = 1;
    end else begin
      rule = model.next_rule;
      want_ready = rule && !model.hold && !model.error_stop(cycle);
    end

    // dec_ready, allowing either mode while HOLD or ERR_CLEAR crosses
    if (mode_pending) begin
      bit settled;
      settled = rule && !mode_target[0] && (mode_target[1] || !model.error_stop(cycle));
      if (seen_ready != want_ready && seen_ready != settled)
        fail($sformatf("field dec_ready: expected %0d or %0d while CTRL crosses, seen %0d", want_ready, settled, seen_ready));
    end else if (seen_ready != want_ready) begin
      fail($sformatf("field dec_ready: expected %0d, seen %0d (rule %0d, hold %0d, error stop %0d)", want_ready, seen_ready,
                     rule, model.hold, model.error_stop(cycle)));
    end
    ready_low_run = seen_ready ? 0 : ready_low_run + 1;

    for (int i = 0; i < 8; i++)
      expected[i] = model.next_dsp[i];
    compare_dispatch(model.next_dsp_valid);

    model.step(in, seen_ready, cycle);
    accepted_now = model.accepted;
    if (trace)
      $display("cycle %0d: ready %0d valid %0d accepted %0d dsp %0d flush %0d credit %0d retire %b credits %0d free %0d/%0d/%0d hold %0d pending %0d",
               cycle, seen_ready, in.dec_valid, accepted_now, seen_dsp_valid, in.flush, in.credit,
               {in.rt[7].valid, in.rt[6].valid, in.rt[5].valid, in.rt[4].valid, in.rt[3].valid, in.rt[2].valid, in.rt[1].valid, in.rt[0].valid},
               model.credits, model.free_count(0), model.free_count(1), model.free_count(2), model.hold, mode_pending);
    flushed_now = in.flush;

    // dispatch side
    if (seen_dsp_valid) begin
      string message;
      message = backend.dispatch(seen, int'(cycle), check_ready_window);
      if (message != "")
        fail($sformatf("dispatch check: %s", message));
      dispatched_groups++;
      if (seen[0].valid && accept_of_serial.exists(int'(seen[0].payload))) begin
        int latency;
        latency = int'(cycle - accept_of_serial[int'(seen[0].payload)] + 1);
        accept_of_serial.delete(int'(seen[0].payload));
        if (latency > max_latency)
          max_latency = latency;
      end
      for (int i = 0; i < 8; i++)
        if (seen[i].valid && resumed_conditions.size() > 0) begin
          int want;
          int got;
          want = resumed_conditions.pop_front();
          got = int'(seen[i].pred_cond ^ {3'd0, seen[i].pred_inv});
          if (!seen[i].pred || got != want)
            fail($sformatf("lane %0d: resumed block op has pred %0d, condition %0d, expected predicated on %0d",
                           i, seen[i].pred, got, want));
          resumed_checked++;
        end
    end

    if (accepted_now) begin
      int ops;
      ops = 0;
      for (int i = 0; i < 8; i++)
        ops += in.dec[i].valid ? 1 : 0;
      accepted_groups++;
      accepted_ops += ops;
      outstanding++;
      if (forced_valid) begin
        stream_block.left = model.block_left;
        stream_block.pos = model.block_pos;
        stream_block.cond = model.block_cond;
        stream_block.else_mask = model.block_else;
        stream_block.resume = 0;
        forced_valid = 0;
      end else begin
        block_before.push_back(stream_block);
        block_before_cycle.push_back(cycle);
        if (block_before.size() > 6) begin
          void'(block_before.pop_front());
          void'(block_before_cycle.pop_front());
        end
        stream_block = candidate_block;
        if (!in.flush && !stream_block.resume && stream_block.left != model.block_left)
          fail($sformatf("bench: stream block has %0d ops left, model %0d", stream_block.left, model.block_left));
        candidate_valid = 0;
        if (in.dec[0].valid)
          accept_of_serial[int'(in.dec[0].payload)] = cycle;
        serial++;
      end
    end

    if (in.flush) begin
      flushes++;
      backend.flush();
      outstanding -= model.discard_prev;
      for (int n = 0; n < block_before.size(); n++)
        if (block_before_cycle[n] >= cycle - 2) begin
          stream_block = block_before[n];
          break;
        end
      block_before.delete();
      block_before_cycle.delete();
      candidate_valid = 0;
      resumed_conditions.delete();
      if (stream_block.left > 0) begin
        stream_block.resume = 1;
        for (int k = stream_block.pos; k < stream_block.pos + stream_block.left; k++)
          resumed_conditions.push_back(int'(stream_block.cond ^ {3'd0, stream_block.else_mask[k - 1]}));
      end
      accept_of_serial.delete();
    end

    credits_presented += in.credit ? 1 : 0;
    if (in.credit && outstanding > 0)
      outstanding--;
    if (outstanding > DSP_CREDITS)
      fail($sformatf("%0d groups outstanding against %0d dispatch credits", outstanding, DSP_CREDITS));

    for (int p = 0; p < 8; p++)
      wake_tags_window += (in.wk[p].valid ? 1 : 0) + (in.wk[p].flags_valid ? 1 : 0);
    track_status();
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      tick();
  endtask

  // stop decode and let the back end finish every op and credit
  task automatic drain();
    int guard;
    offer = 0;
    guard = 0;
    while (guard < 400 && (backend.rob.size() > 0 || backend.credit_at.size() > 0 || model.pipe.size() > 0 ||
                           outstanding > 0 || model.in_copy(cycle + 1))) begin
      tick();
      guard++;
    end
    if (guard == 400)
      fail("bench: back end did not drain");
    run(3);
  endtask

  // apb

  function automatic bit [15:0] map_address(int word);
    return 16'h1000 + 16'(512 * (word / 65)) + 16'(4 * (word % 65));
  endfunction

  function automatic bit [15:0] entry_address(int table_number, int entry);
    return 16'h1000 + 16'(512 * table_number) + 16'(4 * entry);
  endfunction

  function automatic bit status_ok(bit [31:0] data, realtime start_time);
    bit [31:0] any_one;
    bit [31:0] all_one;
    bit found;
    any_one = 0;
    all_one = '1;
    found = 0;
    // every value in effect from shortly before the access until now
    for (int n = status_time.size() - 1; n >= 0; n--) begin
      any_one |= status_value[n];
      all_one &= status_value[n];
      found = 1;
      if (status_time[n] <= start_time - 80.0)
        break;
    end
    if (!found)
      return data == status_now;
    return (data & ~any_one) == 0 && (~data & all_one) == 0;
  endfunction

  // outcome of a core state read around a core reset, by the start of the access phase
  function automatic void core_reset_outcome(realtime access_time, output bit must_fail, output bit may_fail);
    must_fail = (!rst_n && reset_fall_time <= access_time) ||
                (reset_rise_time > reset_fall_time && access_time >= reset_rise_time && access_time < reset_rise_time + 40.0);
    may_fail = reset_fall_time > access_time ||
               (reset_rise_time > reset_fall_time && access_time < reset_rise_time + 80.0);
  endfunction

  function automatic void check_map_read(bit [15:0] addr, bit [31:0] data, bit err, longint start_cycle,
                                         realtime access_time);
    int table_number;
    int entry;
    bit must_fail;
    bit may_fail;
    longint low;
    longint high;

    core_reset_outcome(access_time, must_fail, may_fail);
    if (must_fail) begin
      if (!err)
        fail($sformatf("apb map read 0x%04h, access phase at %0t: expected pslverr around a core reset, seen data 0x%0h",
                       addr, access_time, data));
      return;
    end
    if (err) begin
      if (!may_fail)
        fail($sformatf("apb map read 0x%04h: unexpected pslverr", addr));
      return;
    end
    if (data[31:8] != 0)
      fail($sformatf("apb map read 0x%04h: bits 31 to 8 are 0x%0h", addr, data[31:8]));
    low = start_cycle - 2;
    high = cycle + 1;
    foreach (model.flush_cycles[n])
      if (model.flush_cycles[n] + 12 >= low && model.flush_cycles[n] - 1 < low)
        low = model.flush_cycles[n] - 1;
    if (may_fail)
      low = low - 20;
    table_number = (int'(addr) - 'h1000) / 512;
    entry = ((int'(addr) - 'h1000) % 512) / 4;
    if (!model.value_seen(table_number == 8 ? 1 : 0, entry, data[7:0], low, high))
      fail($sformatf("apb map read 0x%04h (table %0d entry %0d): 0x%02h was not held in cycles %0d to %0d",
                     addr, table_number, entry, data[7:0], low, high));
  endfunction

  function automatic bit [15:0] free_address(int word);
    return 16'h2200 + 16'(4 * word);
  endfunction

  // the model's counts after a cycle are the core's two cycles later
  function automatic void note_free_counts();
    for (int k = 0; k < 3; k++)
      free_history[k][int'((cycle + 2) % longint'(FREE_HISTORY))] = model.free_count(k);
  endfunction

  function automatic void check_free_read(bit [15:0] addr, bit [31:0] data, bit err, longint start_cycle,
                                          realtime access_time);
    int word;
    bit must_fail;
    bit may_fail;
    bit held;
    int least;
    int most;
    longint low;
    longint high;

    core_reset_outcome(access_time, must_fail, may_fail);
    if (must_fail) begin
      if (!err)
        fail($sformatf("apb FREE read 0x%04h, access phase at %0t: expected pslverr around a core reset, seen data 0x%0h",
                       addr, access_time, data));
      return;
    end
    if (err) begin
      if (!may_fail)
        fail($sformatf("apb FREE read 0x%04h: unexpected pslverr", addr));
      return;
    end
    if (data[31:8] != 0)
      fail($sformatf("apb FREE read 0x%04h: bits 31 to 8 are 0x%0h", addr, data[31:8]));

    // the count in some cycle of the access
    word = (int'(addr) - 'h2200) / 4;
    low = start_cycle - 2;
    high = cycle + 1;
    if (may_fail)
      low = low - 20;
    if (low < 1)
      low = 1;
    if (int'(high - low) >= FREE_HISTORY - 4)
      fail($sformatf("bench: FREE read 0x%04h spans %0d cycles", addr, high - low + 1));
    held = 0;
    least = 255;
    most = 0;
    for (longint c = low; c <= high; c++) begin
      int value;
      value = free_history[word][int'(c % longint'(FREE_HISTORY))];
      held |= value == int'(data[7:0]);
      least = value < least ? value : least;
      most = value > most ? value : most;
    end
    if (!held)
      fail($sformatf("apb FREE read 0x%04h (word %0d): %0d was not held in cycles %0d to %0d (counts %0d to %0d)",
                     addr, word, data[7:0], low, high, least, most));
  endfunction

  task automatic apb_transfer(bit write, bit [15:0] addr, bit [31:0] data, int expect_kind, bit [31:0] expect_value,
                              int max_wait);
    longint start_cycle;
    realtime start_time;
    int waits;
    bit [31:0] rdata;
    bit err;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? data : random.next();
    start_cycle = cycle;
    @(negedge apb_pclk);
    apb_penable = 1;
    start_time = $realtime;
    waits = 0;
    forever begin
      #4.9;
      if (apb_pready)
        break;
      waits++;
      if (waits > max_wait)
        fail($sformatf("apb access to 0x%04h: no completion after %0d wait cycles", addr, waits));
      @(negedge apb_pclk);
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    job_rdata = rdata;
    job_err = err;
    job_waits = waits;
    job_start = start_time;
    job_end = $realtime + 0.1;
    apb_accesses++;
    if (err)
      apb_errors++;
    if (err && rdata != 0)
      fail($sformatf("apb access to 0x%04h: pslverr with prdata 0x%0h", addr, rdata));
    if (write && rdata != 0)
      fail($sformatf("apb write to 0x%04h: prdata 0x%0h", addr, rdata));
    case (expect_kind)
      EXPECT_VALUE: if (err || rdata != expect_value)
        fail($sformatf("apb access to 0x%04h: expected 0x%0h, seen 0x%0h pslverr %0d", addr, expect_value, rdata, err));
      EXPECT_ERROR: if (!err)
        fail($sformatf("apb access to 0x%04h: expected pslverr, seen 0x%0h", addr, rdata));
      EXPECT_CTRL: if (err || rdata != ctrl_shadow)
        fail($sformatf("apb read of CTRL: expected 0x%0h, seen 0x%0h pslverr %0d", ctrl_shadow, rdata, err));
      EXPECT_STATUS: if (err || !status_ok(rdata, start_time))
        fail($sformatf("apb read of STATUS: expected 0x%0h, seen 0x%0h pslverr %0d", status_now, rdata, err));
      EXPECT_MAP: check_map_read(addr, rdata, err, start_cycle, start_time);
      EXPECT_FREE: check_free_read(addr, rdata, err, start_cycle, start_time);
      EXPECT_WRITE: if (err)
        fail($sformatf("apb write to 0x%04h: unexpected pslverr", addr));
      default: ;
    endcase
    if (trace)
      $display("apb %s 0x%04h data 0x%0h: prdata 0x%0h pslverr %0d after %0d waits, cycles %0d to %0d",
               write ? "write" : "read", addr, data, rdata, err, waits, start_cycle, cycle);
    if (write && addr == 16'h0000 && !err) begin
      ctrl_shadow = data & 32'h3;
      mode_target = ctrl_shadow[1:0];
      mode_pending = 1;
      mode_settle_time = $realtime + 0.1 + 5 * period_ns;
    end
  endtask

  task automatic apb_agent();
    forever begin
      bit write;
      bit [15:0] addr;
      bit [31:0] data;
      int expect_kind;
      bit [31:0] expect_value;
      int max_wait;
      bit from_job;
      bit busy;
      @(negedge apb_pclk);
      busy = 1;
      from_job = 0;
      write = 0;
      data = 0;
      expect_value = 0;
      if (job_pending) begin
        write = job_write;
        addr = job_addr;
        data = job_data;
        expect_kind = job_expect;
        expect_value = job_value;
        max_wait = job_max_wait;
        from_job = 1;
      end else if (sweep_on && apb_presetn && rst_n && !in_reset && !recovering) begin
        if (sweep_reads % 16 == 15) begin
          addr = sweep_reads % 32 == 15 ? 16'h0004 : 16'h0000;
          expect_kind = sweep_reads % 32 == 15 ? EXPECT_STATUS : EXPECT_CTRL;
          max_wait = 1;
        end else begin
          addr = map_address(sweep_next);
          expect_kind = EXPECT_MAP;
          max_wait = 31;
          swept[sweep_next] = 1;
          sweep_next = sweep_next + 1 > sweep_last ? sweep_first : sweep_next + 1;
        end
        sweep_reads++;
      end else begin
        busy = 0;
        apb_psel = 0;
        apb_penable = 0;
        apb_pwrite = 1'(random.next());
        apb_paddr = 16'(random.next());
        apb_pwdata = random.next();
      end
      if (busy) begin
        apb_transfer(write, addr, data, expect_kind, expect_value, max_wait);
        if (from_job)
          job_pending = 0;
      end
    end
  endtask

  task automatic apb_monitor();
    int reset_samples;
    reset_samples = 0;
    forever begin
      @(negedge apb_pclk);
      #4.9;
      reset_samples = apb_presetn ? 0 : reset_samples + 1;
      if (apb_checks_on) begin
        if (!(apb_psel && apb_penable) && (apb_pready || apb_prdata != 0 || apb_pslverr))
          fail($sformatf("apb outside an access phase: pready %0d prdata 0x%0h pslverr %0d", apb_pready, apb_prdata, apb_pslverr));
        if (apb_psel && apb_penable && !apb_pready && (apb_prdata != 0 || apb_pslverr))
          fail($sformatf("apb wait state: prdata 0x%0h pslverr %0d", apb_prdata, apb_pslverr));
        if (reset_samples > 0 && apb_pready)
          fail("apb_pready high during APB reset");
      end
    end
  endtask

  // an access from a test; the core keeps running while it completes
  task automatic apb(bit write, bit [15:0] addr, bit [31:0] data, int expect_kind, bit [31:0] expect_value = 0,
                     int max_wait = -1);
    int guard;
    while (job_pending)
      tick();
    job_write = write;
    job_addr = addr;
    job_data = data;
    job_expect = expect_kind;
    job_value = expect_value;
    if (max_wait >= 0)
      job_max_wait = max_wait;
    else
      job_max_wait = addr < 16'h1000 && (addr == 16'h0000 || addr == 16'h0004) ? 1 : 31;
    job_pending = 1;
    guard = 0;
    while (job_pending) begin
      tick();
      guard++;
      if (guard > 2000)
        fail("bench: apb job never started");
    end
  endtask

  task automatic apb_start(bit write, bit [15:0] addr, bit [31:0] data, int expect_kind, bit [31:0] expect_value,
                           int max_wait);
    job_write = write;
    job_addr = addr;
    job_data = data;
    job_expect = expect_kind;
    job_value = expect_value;
    job_max_wait = max_wait;
    job_pending = 1;
  endtask

  task automatic wait_modes();
    while (mode_pending)
      tick();
  endtask

  task automatic ctrl_write(bit [31:0] value);
    apb(1, 16'h0000, value, EXPECT_WRITE);
    wait_modes();
    apb(0, 16'h0000, 0, EXPECT_CTRL);
  endtask

  task automatic status_check(bit [31:0] want);
    run(80);
    if (status_now != want)
      fail($sformatf("bench: model STATUS 0x%0h, test expects 0x%0h", status_now, want));
    apb(0, 16'h0004, 0, EXPECT_VALUE, want);
  endtask

  // each run reads its own share of the 585 map words, sized to the run's other work
  task automatic sweep_slice(int slice);
    int first [9] = '{0, 86, 172, 256, 340, 424, 508, 528, 585};
    sweep_first = first[slice];
    sweep_last = first[slice + 1] - 1;
    sweep_next = sweep_first;
    sweep_on = 1;
  endtask

  // keep light traffic going until the slice has been read once
  task automatic finish_sweep();
    int guard;
    int done_words;
    done_words = 0;
    for (int w = sweep_first; w <= sweep_last; w++)
      done_words += swept[w] ? 1 : 0;
    $display("map sweep: %0d of %0d words read by cycle %0d", done_words, sweep_last - sweep_first + 1, cycle);
    guard = 0;
    while (guard < 60000) begin
      bit done;
      done = 1;
      for (int w = sweep_first; w <= sweep_last; w++)
        done &= swept[w];
      if (done)
        break;
      if (guard % 500 == 499)
        random_phase();
      tick();
      guard++;
    end
    if (guard == 60000)
      fail("bench: map sweep did not finish");
    sweep_on = 0;
    while (job_pending)
      tick();
    run(20);
  endtask

  function automatic int swept_count();
    int count;
    count = 0;
    for (int w = 0; w < MAP_WORDS; w++)
      count += swept[w] ? 1 : 0;
    return count;
  endfunction

  // directed groups

  function automatic dec_lane_t plain_op();
    dec_lane_t op;
    op = '0;
    op.valid = 1;
    op.payload = 16'(random.next());
    return op;
  endfunction

  task automatic offer_forced(dec_lane_t [7:0] group);
    int guard;
    forced_group = group;
    forced_valid = 1;
    guard = 0;
    while (forced_valid) begin
      tick();
      guard++;
      if (guard > 200)
        fail("bench: directed group never accepted");
    end
  endtask

  // tests

  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint ops_start;
    longint ops_end;
    longint wakes_start;
    real ops_per_cycle;
    stream_defaults();
    paired_blocks = 1;
    dst_percent = 100;
    vec_percent = 50;
    src_valid_percent = 100;
    flags_read_percent = 100;
    flags_write_count = 3;
    small_percent = 25;
    backend.wake_min = 1;
    backend.wake_max = 4;
    backend.whole_groups = 1;
    backend.retire_min = 6;
    backend.retire_max = 14;
    backend.retire_percent = 100;
    backend.credit_min = 1;
    backend.credit_max = 2;
    offer = 1;
    run(60);
    window_start = cycle + 1;
    ops_start = accepted_ops;
    wakes_start = wake_tags_window;
    $display("FIGURE steady_start_ns %0.1f", $realtime);
    run(2000);
    window_end = cycle;
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    ops_end = accepted_ops;
    drain();
    ops_per_cycle = real'(ops_end - ops_start) / real'(window_end - window_start + 1);
    $display("workload: %0d groups, %0d ops, %0d wakeup tags in %0d cycles", accepted_groups, accepted_ops,
             wake_tags_window - wakes_start, window_end - window_start + 1);
    for (int p = 0; p < 8; p++)
      if (backend.port_register[p] == 0 || backend.port_both[p] == 0)
        fail($sformatf("workload: wakeup port %0d unused", p));
    $display("FIGURE ops_per_cycle %0.3f", ops_per_cycle);
    $display("FIGURE max_latency_cycles %0d", max_latency);
    if (ops_per_cycle < 8.0)
      fail($sformatf("workload: %0.3f ops per cycle, expected 8", ops_per_cycle));
    if (max_latency > 4 || max_latency < 1)
      fail($sformatf("workload: latency %0d cycles, expected at most 4", max_latency));
  endtask

  task automatic random_phase();
    stream_defaults();
    valid_percent = random.range(70, 100);
    lane_percent = random.range(60, 100);
    empty_percent = random.range(0, 4);
    dst_percent = random.range(50, 100);
    vec_percent = random.range(10, 90);
    class_mode = random.range(0, 5) > 3 ? random.range(1, 2) : 0;
    flags_write_percent = random.range(0, 60);
    flags_read_percent = random.range(0, 100);
    src_valid_percent = random.range(30, 100);
    small_percent = random.range(20, 90);
    open_percent = random.range(0, 40);
    backend_defaults();
    backend.wake_min = random.range(0, 3);
    backend.wake_max = backend.wake_min + random.range(0, 12);
    backend.retire_min = random.range(1, 6);
    backend.retire_max = backend.retire_min + random.range(0, 10);
    backend.retire_width = random.range(3, 8);
    backend.retire_percent = random.range(70, 100);
    backend.credit_min = random.range(0, 2);
    backend.credit_max = backend.credit_min + random.range(0, 2);
    junk_idle_ports = random.chance(50);
  endtask

  task automatic test_random(int slice);
    sweep_slice(slice);
    for (int phase = 0; phase < 8; phase++) begin
      random_phase();
      flush_per_mille = phase % 3 == 2 ? 4 : 0;
      offer = 1;
      run(500);
    end
    flush_per_mille = 0;
    drain();
    for (int k = 0; k < 3; k++) begin
      int ring_length;
      ring_length = k == FLAGS_CLASS ? NUM_FLAG_PREGS - 1 : (k == 0 ? NUM_INT_PREGS : NUM_VEC_PREGS) - 32;
      $display("class %0d: %0d allocations, ring of %0d tags passed %0d times", k, model.allocations[k], ring_length,
               model.allocations[k] / ring_length);
      if (model.allocations[k] < 3 * ring_length)
        fail($sformatf("class %0d ring passed fewer than three times", k));
    end
    stream_defaults();
    offer = 1;
    finish_sweep();
    drain();
    apb(0, 16'h0004, 0, EXPECT_VALUE, 0);
  endtask

  task automatic expect_ready_low(int cycles, string what);
    for (int n = 0; n < cycles; n++) begin
      tick();
      if (seen_ready)
        fail($sformatf("%s: dec_ready high %0d cycles after the flush", what, n + 1));
    end
  endtask

  task automatic test_flush();
    int guard;
    sweep_slice(2);
    stream_defaults();
    backend_defaults();
    open_percent = 25;
    offer = 1;
    run(80);

    // decode keeps dec_valid high across a flush
    valid_percent = 100;
    run(10);
    flush_request = 1;
    tick();
    expect_ready_low(9, "flush with dec_valid high");
    tick();
    if (!seen_ready || !accepted_now)
      fail("flush with dec_valid high: no group accepted ten cycles after the flush");
    run(40);

    // back-to-back flushes
    flush_request = 1;
    tick();
    flush_request = 1;
    tick();
    flush_request = 1;
    tick();
    expect_ready_low(9, "back-to-back flushes");
    run(40);

    // flush in the last beat of a copy, then on the first ready cycle
    flush_request = 1;
    tick();
    run(8);
    flush_request = 1;
    tick();
    expect_ready_low(9, "flush in the last copy beat");
    flush_request = 1;
    tick();
    expect_ready_low(9, "flush on the first ready cycle");
    run(40);

    // flush in a cycle that retires
    for (int n = 0; n < 4; n++) begin
      run(30);
      flush_on_retire = 1;
      guard = 0;
      while (flush_on_retire && guard < 200) begin
        tick();
        guard++;
      end
      if (flush_on_retire)
        fail("bench: no retire to flush against");
    end
    run(30);

    // flush inside a block, resumed with a new opener; half of the cuts leave the opening group standing
    open_percent = 60;
    lane_percent = 60;
    for (int n = 0; n < 40 && resumed_checked < 16; n++) begin
      guard = 0;
      do begin
        tick();
        guard++;
      end while (!(accepted_now && stream_block.left > 0) && guard < 300);
      if (guard >= 300)
        fail("bench: no open block to flush");
      if (n % 2 == 0) begin
        offer = 0;
        run(3);
      end else begin
        run(random.range(0, 4));
      end
      flush_request = 1;
      tick();
      offer = 1;
      run(30);
    end
    if (resumed_checked < 16)
      fail($sformatf("flush inside a block: only %0d resumed ops checked", resumed_checked));
    $display("flush inside a block: %0d resumed ops checked", resumed_checked);

    // random flushes
    for (int phase = 0; phase < 4; phase++) begin
      random_phase();
      open_percent = 30;
      flush_per_mille = 30;
      offer = 1;
      run(400);
    end

    // flushes among flag writers, so that a discarded allocation meets a restored flags mapping
    random_phase();
    lane_percent = 100;
    valid_percent = 100;
    flags_write_percent = 70;
    flags_read_percent = 100;
    backend.wake_min = 0;
    backend.wake_max = 2;
    backend.retire_min = 1;
    backend.retire_max = 3;
    backend.retire_percent = 100;
    backend.retire_width = 8;
    flush_per_mille = 60;
    run(600);
    flush_per_mille = 0;
    stream_defaults();
    finish_sweep();
    drain();
    $display("flushes: %0d, resumed block ops checked: %0d", flushes, resumed_checked);
  endtask

  task automatic reset_recovery(string what);
    while (in_reset || recovering)
      tick();
    if (!accepted_now)
      fail($sformatf("%s: the group offered in the first cycle of dec_ready was not accepted", what));
    $display("%s: dec_ready rose %0d cycles after rst_n", what, first_ready_cycle - rise_cycle);
  endtask

  // both resets are held for at least four apb_pclk periods
  localparam int CORE_RESET_CYCLES = 37;

  task automatic apb_reset_assert();
    apb_presetn = 0;
    ctrl_shadow = 0;
    mode_target = 0;
    mode_pending = 1;
    // the reset acts at the next apb_pclk edge, and HOLD clears in the core four clk cycles later
    mode_settle_time = APB_PHASE_NS + 10.0 * $ceil(($realtime - APB_PHASE_NS) / 10.0) + 0.1 + 5 * period_ns;
    #0.2;
    if (apb_pready)
      fail("apb_pready high just after apb_presetn fell");
  endtask

  task automatic test_reset();
    int guard;
    stream_defaults();
    backend_defaults();
    open_percent = 30;
    offer = 1;
    valid_percent = 100;
    sweep_slice(6);
    run(300);

    // core reset between clock edges, before the falling edge, with a block open, ops in flight and an
    // error bit for the reset to clear. The bit stops renaming, so it comes last: retire is stalled to
    // keep the ops, and a credit in excess is presented once every credit is back.
    offer = 1;
    guard = 0;
    do begin
      tick();
      guard++;
    end while (!(model.block_left > 0 && backend.rob.size() > 8) && guard < 500);
    offer = 0;
    backend.retire_stall = 1;
    while (model.credits != DSP_CREDITS || model.credit_prev || model.pipe.size() > 0)
      tick();
    credit_fault();
    tick();
    offer = 1;
    status_check(32'h40);
    if (model.block_left == 0 || backend.rob.size() == 0)
      fail("bench: no open block or no ops in flight at the core reset");
    sweep_on = 0;
    while (job_pending)
      tick();
    reset_assert = 1;
    reset_junk = 1;
    tick();
    backend.retire_stall = 0;
    run(CORE_RESET_CYCLES);
    apb(0, 16'h0004, 0, EXPECT_VALUE, 32'h1);
    apb(0, entry_address(random.range(0, 7), random.range(0, 64)), 0, EXPECT_MAP);
    apb(0, entry_address(8, random.range(0, 64)), 0, EXPECT_MAP);
    apb(0, 16'h0000, 0, EXPECT_VALUE, 32'h0);
    run(random.range(0, 9));

    // release, with a map read in the first apb cycle after it
    reset_release = 1;
    tick();
    reset_junk = 0;
    apb_start(0, entry_address(random.range(0, 7), random.range(0, 64)), 0, EXPECT_MAP, 0, 31);
    reset_recovery("core reset");
    while (job_pending)
      tick();
    status_check(32'h0);

    // the credit counter and the retirement map restart from their reset values
    backend.credit_stall = 1;
    run(30);
    if (outstanding != DSP_CREDITS)
      fail($sformatf("reset: %0d groups outstanding with credits stalled", outstanding));
    backend.credit_stall = 0;
    run(20);
    flush_request = 1;
    tick();
    run(60);

    // CTRL survives core resets: one asserted after decode has seen dec_ready high, one during a copy,
    // and one while a map read waits
    ctrl_write(32'h2);
    for (int n = 0; n < 3; n++) begin
      run(random.range(100, 200));
      if (n == 1) begin
        flush_request = 1;
        tick();
        run(3);
      end
      if (n == 2) begin
        apb_start(0, entry_address(random.range(0, 8), random.range(0, 64)), 0, EXPECT_MAP, 0, 31);
        while (!(apb_psel && apb_penable))
          tick();
        run(1);
      end
      reset_assert = 2;
      reset_junk = 1;
      tick();
      if (accepted_now)
        fail("reset: a group was accepted in the cycle that rst_n fell");
      run(CORE_RESET_CYCLES + 4 * n);
      while (job_pending)
        tick();
      reset_release = 1;
      tick();
      reset_junk = 0;
      apb_start(0, entry_address(random.range(0, 8), random.range(0, 64)), 0, EXPECT_MAP, 0, 31);
      reset_recovery($sformatf("core reset %0d", n + 2));
      while (job_pending)
        tick();
      apb(0, 16'h0000, 0, EXPECT_VALUE, 32'h2);
    end

    // map reads from the first apb cycle after a reset on, through the window where either outcome is allowed
    run(100);
    reset_assert = 1;
    tick();
    run(CORE_RESET_CYCLES);
    reset_release = 1;
    tick();
    for (int n = 0; n < 8; n++)
      apb(0, entry_address(random.range(0, 8), random.range(0, 64)), 0, EXPECT_MAP);
    run(200);

    // apb reset alone: renaming goes on, CTRL returns to 0, an access in flight is served
    ctrl_write(32'h2);
    run(50);
    apb_reset_assert();
    run(12);
    apb_start(0, 16'h0000, 0, EXPECT_VALUE, 32'h0, 16);
    run(40);
    if (job_pending == 0)
      fail("apb: access completed during the APB reset");
    apb_presetn = 1;
    while (job_pending)
      tick();
    $display("apb reset: access in flight completed after %0d wait cycles", job_waits);
    apb(0, 16'h0004, 0, EXPECT_STATUS, 0, 6);
    wait_modes();

    // apb reset with HOLD set: renaming stops, then resumes
    ctrl_write(32'h1);
    run(60);
    if (seen_ready)
      fail("HOLD: dec_ready high");
    apb_reset_assert();
    run(random.range(40, 60));
    apb_presetn = 1;
    apb_start(0, 16'h0000, 0, EXPECT_VALUE, 32'h0, 6);
    while (job_pending)
      tick();
    wait_modes();
    begin
      longint groups_before;
      groups_before = accepted_groups;
      run(60);
      if (accepted_groups < groups_before + 20)
        fail("apb reset: renaming did not resume after HOLD was cleared");
    end

    // apb reset while a map read waits: the read is served after the reset
    apb_start(0, entry_address(random.range(0, 8), random.range(0, 64)), 0, EXPECT_MAP, 0, 31);
    while (!(apb_psel && apb_penable))
      tick();
    run(2);
    apb_reset_assert();
    run(random.range(40, 60));
    apb_presetn = 1;
    while (job_pending)
      tick();
    wait_modes();

    // core resets released one apb_pclk period apart against the six-cycle poll
    for (int n = 0; n < 6; n++)
      reset_guard_window(9 * n);

    apb(0, 16'h0004, 0, EXPECT_VALUE, 0);
    sweep_on = 1;
    stream_defaults();
    offer = 1;
    finish_sweep();
    drain();
  endtask

  // STATUS and map reads in turn across a core reset. A map read that starts within three apb_pclk
  // cycles of a STATUS read still showing CORE_RESET must be refused.
  task automatic reset_guard_window(int release_delay, bit free_read = 0);
    bit core_reset_seen;
    realtime status_start;
    int polls;
    while (job_pending)
      tick();
    run(20);
    reset_assert = 1;
    tick();
    run(CORE_RESET_CYCLES);

    // polls start half an apb_pclk cycle after an edge, so the release falls at a known phase
    @(posedge apb_pclk);
    fork
      begin
        repeat (release_delay + 1)
          @(cycle_done);
        reset_release = 1;
      end
    join_none
    polls = 0;
    do begin
      apb(0, 16'h0004, 0, EXPECT_STATUS);
      core_reset_seen = job_rdata[0];
      status_start = job_start;
      if (free_read)
        apb(0, free_address(random.range(0, 2)), 0, EXPECT_FREE);
      else
        apb(0, entry_address(random.range(0, 8), random.range(0, 64)), 0, EXPECT_MAP);
      if (core_reset_seen && job_start - status_start < 30.5 && !job_err)
        fail($sformatf("apb map read %0.1f ns after a STATUS read with CORE_RESET set: data 0x%0h, expected pslverr",
                       job_start - status_start, job_rdata));
      if (trace)
        $display("reset guard %0d: CORE_RESET %0d, map read %0.1f ns later, pslverr %0d, %0.1f ns after rst_n rose",
                 release_delay, core_reset_seen, job_start - status_start, job_err, job_start - reset_rise_time);
      polls++;
      if (polls > 40)
        fail("bench: STATUS still shows CORE_RESET 40 polls into a reset");
    end while (core_reset_seen || !rst_n);
    run(20);
  endtask

  task automatic test_drain();
    int free_before;
    sweep_slice(3);
    stream_defaults();
    backend_defaults();
    backend.credit_min = 0;
    backend.credit_max = 1;
    open_percent = 0;
    dst_percent = 100;
    flags_write_percent = 0;

    // each free list, with retire stalled
    for (int k = 0; k < 3; k++) begin
      drain();
      class_mode = k == FLAGS_CLASS ? 0 : k + 1;
      dst_percent = k == FLAGS_CLASS ? 0 : 100;
      flags_write_percent = k == FLAGS_CLASS ? 100 : 0;
      lane_percent = 100;
      backend.retire_stall = 1;
      free_before = model.free_count(k);
      offer = 1;
      run(60);
      if (ready_low_run < 20)
        fail($sformatf("drain class %0d: dec_ready still high with retire stalled", k));
      $display("drain class %0d: free %0d of %0d, %0d in flight", k, model.free_count(k), free_before, model.inflight_count(k));
      if (model.free_count(k) >= 8)
        fail($sformatf("drain class %0d: %0d tags left free", k, model.free_count(k)));

      // partial groups still reserve a full window
      lane_percent = 30;
      run(30);
      backend.retire_stall = 0;
      run(60);
      backend.retire_stall = 1;
      run(40);
      backend.retire_stall = 0;
      run(30);
    end

    // credits stalled
    drain();
    stream_defaults();
    open_percent = 0;
    backend.credit_stall = 1;
    offer = 1;
    run(40);
    if (outstanding != DSP_CREDITS)
      fail($sformatf("credits: %0d groups outstanding with credits stalled", outstanding));
    backend.credit_stall = 0;
    run(40);

    // both stalled, with flags and registers, released one at a time
    backend.retire_stall = 1;
    backend.credit_stall = 1;
    flags_write_percent = 50;
    run(60);
    backend.credit_stall = 0;
    run(40);
    backend.retire_stall = 0;
    run(60);

    // all-invalid groups take credits
    empty_percent = 100;
    backend.credit_stall = 1;
    run(30);
    backend.credit_stall = 0;
    run(30);
    stream_defaults();

    for (int phase = 0; phase < 4; phase++) begin
      random_phase();
      backend.retire_max = backend.retire_min + random.range(10, 40);
      backend.credit_max = backend.credit_min + random.range(3, 10);
      offer = 1;
      run(400);
    end
    stream_defaults();
    finish_sweep();
    drain();
  endtask

  task automatic envelope_phase(string name, int mode, int retire_delay, bit expect_full);
    longint start_ops;
    longint start_cycle;
    real rate;
    drain();
    stream_defaults();
    dst_percent = 100;
    src_valid_percent = 100;
    open_percent = 10;
    class_mode = mode == 0 ? 1 : (mode == 1 ? 2 : 0);
    case (mode)
      2: flags_write_count = 3;
      3: flags_write_count = 8;
      4: flags_write_count = 4;
      default: flags_write_count = 0;
    endcase
    backend.whole_groups = 1;
    backend.retire_min = retire_delay;
    backend.retire_max = retire_delay;
    backend.retire_percent = 100;
    backend.wake_min = 1;
    backend.wake_max = 5;
    backend.credit_min = 1;
    backend.credit_max = 2;
    offer = 1;
    run(60);
    start_ops = accepted_ops;
    start_cycle = cycle;
    run(240);
    rate = real'(accepted_ops - start_ops) / real'(cycle - start_cycle);
    $display("envelope %s, retire %0d cycles after dispatch: %0.3f ops per cycle", name, retire_delay, rate);
    $display("FIGURE envelope_%s_ops_per_cycle %0.3f", name, rate);
    if (expect_full && rate < 8.0)
      fail($sformatf("envelope %s: %0.3f ops per cycle inside the envelope", name, rate));
    if (!expect_full && (rate >= 8.0 || rate <= 0.5))
      fail($sformatf("envelope %s: %0.3f ops per cycle outside the envelope", name, rate));
  endtask

  task automatic test_envelope();
    sweep_slice(4);
    backend_defaults();
    envelope_phase("integer", 0, 14, 1);
    envelope_phase("vector", 1, 14, 1);
    envelope_phase("flags3", 2, 14, 1);
    envelope_phase("integer_late", 0, 16, 0);
    envelope_phase("flags4", 4, 14, 0);
    envelope_phase("all_flags", 3, 14, 0);
    envelope_phase("all_flags_short", 3, 4, 0);
    drain();
    apb(0, 16'h0004, 0, EXPECT_VALUE, 0);
    backend_defaults();
    stream_defaults();
    offer = 1;
    finish_sweep();
    drain();
  endtask

  task automatic test_wakeup();
    sweep_slice(5);
    backend_defaults();
    stream_defaults();
    offer = 0;
    for (int operand = 0; operand < 3; operand++)
      for (int offset = -3; offset <= 1; offset++)
        wakeup_directed(operand, offset);
    clear_wins();
    clears_stay_on_their_tags();
    flags_wakeup_ports();

    // register and flags results on every port at once, 11 tags a cycle
    drain();
    stream_defaults();
    dst_percent = 100;
    flags_write_count = 3;
    src_valid_percent = 100;
    flags_read_percent = 100;
    small_percent = 70;
    open_percent = 20;
    backend.whole_groups = 1;
    backend.retire_min = 8;
    backend.retire_max = 14;
    backend.retire_percent = 100;
    backend.wake_min = 1;
    backend.wake_max = 3;
    backend.credit_min = 1;
    backend.credit_max = 2;
    offer = 1;
    run(50);
    begin
      longint tags_start;
      longint start_cycle;
      real rate;
      tags_start = wake_tags_window;
      start_cycle = cycle;
      run(600);
      rate = real'(wake_tags_window - tags_start) / real'(cycle - start_cycle);
      $display("FIGURE wakeup_tags_per_cycle %0.2f", rate);
      if (rate < 10.5)
        fail($sformatf("wakeups: %0.2f tags per cycle, expected 11", rate));
    end
    for (int p = 0; p < 8; p++)
      if (backend.port_both[p] == 0)
        fail($sformatf("wakeups: port %0d never woke a register and a flags result together", p));

    // long random latencies
    backend_defaults();
    stream_defaults();
    backend.wake_min = 0;
    backend.wake_max = 20;
    backend.retire_max = 30;
    junk_idle_ports = 1;
    offer = 1;
    run(800);
    junk_idle_ports = 0;
    stream_defaults();
    finish_sweep();
    drain();
  endtask

  // wakeup in cycle p+offset for a source, the flags or the old destination of one op
  task automatic wakeup_directed(int operand, int offset);
    dec_lane_t [7:0] group;
    dec_lane_t op;
    int cls;
    bit [7:0] tag;
    longint accept;
    bit want;
    bit got;
    drain();
    for (int i = 0; i < 8; i++)
      group[i] = junk_lane();

    // producer of the tag
    op = plain_op();
    cls = operand == 0 ? INT_CLASS : (operand == 1 ? FLAGS_CLASS : VEC_CLASS);
    if (cls == FLAGS_CLASS)
      op.flags_write = 1;
    else begin
      op.dst_valid = 1;
      op.dst_class = 1'(cls);
      op.dst_index = 5'd9;
    end
    group[0] = op;
    forced_group = group;
    forced_valid = 1;
    tick();
    if (!accepted_now)
      fail("bench: producer not accepted");
    tag = cls == FLAGS_CLASS ? model.last_group.lanes[0].flags_new_tag : model.last_group.lanes[0].dst_tag;
    backend.held.push_back(cls * 256 + int'(tag));
    run(6);

    // reader: int r9 as source 0, the flags, and vector r9 as old destination
    op = plain_op();
    op.src_valid = 3'b001;
    op.src_class = 3'b000;
    op.src_index[0] = 5'd9;
    op.src_index[1] = 5'(random.range(0, 31));
    op.src_index[2] = 5'(random.range(0, 31));
    op.dst_valid = 0;
    op.dst_class = 1;
    op.dst_index = 5'd9;
    op.flags_read = 1;
    group[0] = op;
    forced_group = group;
    forced_valid = 1;
    if (!model.next_rule || model.hold)
      fail("bench: dec_ready low before a wakeup case");
    accept = cycle + 1;
    for (int n = 0; n <= 3; n++) begin
      if (n == 3 + offset)
        manual_wakeups.push_back(cls * 256 + int'(tag));
      tick();
    end
    if (cycle != accept + 3 || !seen_dsp_valid)
      fail("bench: wakeup case lost its timing");
    want = offset <= -2;
    got = operand == 0 ? seen[0].src_ready[0] : (operand == 1 ? seen[0].flags_ready : seen[0].dst_old_ready);
    if (got != want)
      fail($sformatf("wakeup window: operand %0d woken in p%0s%0d, ready %0d, expected %0d", operand,
                     offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, got, want));
    if (offset > 0)
      manual_wakeups.push_back(cls * 256 + int'(tag));
    tick();
    backend.held.delete();
    run(4);
  endtask

  // a wakeup and an allocation clear on one tag at one edge: the clear wins
  task automatic clear_wins();
    dec_lane_t [7:0] group;
    dec_lane_t op;
    bit [7:0] tag;
    for (int variant = 0; variant < 3; variant++) begin
      drain();
      check_ready_window = 0;
      for (int i = 0; i < 8; i++)
        group[i] = junk_lane();
      tag = model.ring[INT_CLASS][model.head[INT_CLASS] % 256];
      op = plain_op();
      op.dst_valid = 1;
      op.dst_index = 5'd12;
      group[0] = op;
      op = plain_op();
      op.src_index[0] = 5'd12;
      op.src_valid = 3'b001;
      group[1] = op;
      backend.held.push_back(INT_CLASS * 256 + int'(tag));
      forced_group = group;
      forced_valid = 1;
      if (variant == 0)
        manual_wakeups.push_back(INT_CLASS * 256 + int'(tag));
      tick();
      if (!accepted_now || model.last_group.lanes[0].dst_tag != tag)
        fail("bench: clear-wins case not set up");
      if (variant == 1)
        manual_wakeups.push_back(INT_CLASS * 256 + int'(tag));
      tick();
      if (variant == 2)
        manual_wakeups.push_back(INT_CLASS * 256 + int'(tag));
      tick();

      // a later reader of r12, not bypassed
      group[0] = junk_lane();
      group[1] = junk_lane();
      op = plain_op();
      op.src_index[0] = 5'd12;
      op.src_valid = 3'b001;
      group[0] = op;
      offer_forced(group);
      run(4);
      manual_wakeups.push_back(INT_CLASS * 256 + int'(tag));
      backend.held.delete();
      run(4);
      check_ready_window = 1;
    end
  endtask

  // allocations clear only their own tags: after a flush of unwoken ops, every restored mapping reads ready
  task automatic clears_stay_on_their_tags();
    dec_lane_t [7:0] group;
    backend_defaults();
    backend.wake_min = 0;
    backend.wake_max = 1;
    backend.retire_min = 1;
    backend.retire_max = 2;
    backend.retire_percent = 100;
    backend.credit_min = 0;
    backend.credit_max = 1;
    for (int trial = 0; trial < 40; trial++) begin
      // new architectural mappings, the flags included
      stream_defaults();
      lane_percent = random.range(40, 100);
      dst_percent = 100;
      open_percent = 0;
      class_mode = trial % 3;
      flags_write_percent = random.range(20, 100);
      offer = 1;
      run(random.range(1, 3));
      drain();
      lane_percent = 100;

      // allocations that are never woken, then discarded
      if (trace)
        $display("clear trial %0d: flags mapping %0d", trial, model.retire_map[64]);
      backend.wake_stall = 1;
      flags_write_percent = trial % 2 == 0 ? 100 : 60;
      offer = 1;
      run(random.range(6, 9));
      offer = 0;
      run(random.range(0, 2));
      flush_request = 1;
      tick();
      run(9);
      backend.wake_stall = 0;

      // a third of the registers and the flags, from every lane
      for (int i = 0; i < 8; i++) begin
        dec_lane_t op;
        op = plain_op();
        op.flags_read = 1;
        for (int s = 0; s < 3; s++) begin
          int reg_number;
          reg_number = ((trial % 3) * 24 + i * 3 + s) % 64;
          op.src_valid[s] = 1;
          op.src_class[s] = 1'(reg_number / 32);
          op.src_index[s] = 5'(reg_number % 32);
        end
        op.dst_class = 1'(i % 2);
        op.dst_index = 5'(random.range(0, 31));
        group[i] = op;
      end
      offer_forced(group);
      run(3);
      if (!seen_dsp_valid)
        fail("bench: reading group not presented three cycles after acceptance");
      for (int i = 0; i < 8; i++)
        if (seen[i].src_ready != 3'b111 || !seen[i].flags_ready || !seen[i].dst_old_ready)
          fail($sformatf("lane %0d: a restored mapping reads not ready after a flush of unwoken allocations", i));
    end
    backend_defaults();
  endtask

  function automatic bit flags_tag_free(int tag);
    for (int n = model.head[FLAGS_CLASS]; n < model.tail[FLAGS_CLASS]; n++)
      if (model.ring[FLAGS_CLASS][n % 256] == 8'(tag))
        return 1;
    return 0;
  endfunction

  // a free flags tag that shares the high or the low half of a tag's bits, or -1
  function automatic int flags_neighbour(bit [7:0] tag, bit same_high, int start);
    for (int n = 0; n < 16; n++) begin
      int other;
      if (same_high)
        other = int'(tag & 8'hf0) + (start + n) % 16;
      else
        other = ((start + n) % 5) * 16 + int'(tag & 8'h0f);
      if (other != int'(tag) && other < NUM_FLAG_PREGS && flags_tag_free(other))
        return other;
    end
    return -1;
  endfunction

  // each flags tag is woken on every port while its bit is clear, and every lane reads it back. Free
  // tags sharing its high or its low half are woken first and must leave it not ready. Free tags are
  // used so that no result in flight is woken early.
  task automatic flags_wakeup_ports();
    dec_lane_t [7:0] writer;
    dec_lane_t [7:0] probe;
    int previous;
    drain();
    backend_defaults();
    backend.retire_min = 1;
    backend.retire_max = 2;
    backend.retire_percent = 100;
    backend.credit_min = 0;
    backend.credit_max = 1;
    previous = -1;
    for (int step = 0; step < 8 * NUM_FLAG_PREGS; step++) begin
      int port;
      int near_high;
      int near_low;
      bit [7:0] tag;
      port = (step + step / NUM_FLAG_PREGS) % 8;

      // every lane reads the previous tag, and lane 7 takes the next
      for (int i = 0; i < 8; i++) begin
        writer[i] = plain_op();
        writer[i].flags_read = 1;
        probe[i] = plain_op();
        probe[i].flags_read = 1;
      end
      writer[7].flags_write = 1;
      forced_group = writer;
      forced_valid = 1;
      tick();
      if (!accepted_now)
        fail("bench: flags writer not accepted");
      tag = model.last_group.lanes[7].flags_new_tag;
      backend.held.push_back(FLAGS_CLASS * 256 + int'(tag));

      // other tags woken as the probe is accepted
      near_high = flags_neighbour(tag, 1, step);
      near_low = flags_neighbour(tag, 0, step);
      if (near_high < 0 || near_low < 0)
        fail($sformatf("bench: no free flags tag beside %0d", tag));
      port_wakeup_port.push_back((port + 3) % 8);
      port_wakeup_tag.push_back(near_high);
      port_wakeup_port.push_back((port + 5) % 8);
      port_wakeup_tag.push_back(near_low);
      forced_group = probe;
      forced_valid = 1;
      tick();
      if (!accepted_now)
        fail("bench: flags probe not accepted");
      run(2);
      if (!seen_dsp_valid || seen[7].flags_new_tag != tag)
        fail("bench: flags writer not presented three cycles after acceptance");
      for (int i = 0; i < 8 && previous >= 0; i++)
        if (seen[i].flags_tag != 8'(previous) || !seen[i].flags_ready)
          fail($sformatf("lane %0d: flags tag %0d woken on port %0d reads as tag %0d, ready %0d", i, previous,
                         (step - 1 + (step - 1) / NUM_FLAG_PREGS) % 8, seen[i].flags_tag, seen[i].flags_ready));

      // the tag's own wakeup after the probe's window, in the next writer's cycle on even steps
      if (step % 2 == 1) begin
        port_wakeup_port.push_back(port);
        port_wakeup_tag.push_back(int'(tag));
      end
      tick();
      if (!seen_dsp_valid)
        fail("bench: flags probe not presented three cycles after acceptance");
      for (int i = 0; i < 8; i++)
        if (seen[i].flags_tag != tag || seen[i].flags_ready)
          fail($sformatf("lane %0d: flags tag %0d reads as tag %0d, ready %0d, after wakeups of tags %0d on port %0d and %0d on port %0d",
                         i, tag, seen[i].flags_tag, seen[i].flags_ready, near_high, (port + 3) % 8, near_low, (port + 5) % 8));
      if (step % 2 == 0) begin
        port_wakeup_port.push_back(port);
        port_wakeup_tag.push_back(int'(tag));
      end
      backend.held.delete();
      previous = int'(tag);
    end
    tick();
    backend_defaults();
  endtask

  task automatic test_apb();
    dec_lane_t [7:0] group;
    dec_lane_t op;
    bit [15:0] unnamed [21] = '{16'h0008, 16'h000c, 16'h0010, 16'h0100, 16'h0800, 16'h0ffc, 16'h0002, 16'h0005,
                              16'h1002, 16'h1101, 16'h1104, 16'h13fc, 16'h1f04, 16'h2104, 16'h21fc, 16'h220c,
                              16'h2400, 16'h2a00, 16'h4004, 16'h8000, 16'hfffc};
    sweep_slice(7);
    stream_defaults();
    backend_defaults();
    offer = 1;
    run(100);

    // CTRL: only HOLD and ERR_CLEAR are kept
    apb(0, 16'h0000, 0, EXPECT_VALUE, 0);
    apb(0, 16'h0004, 0, EXPECT_VALUE, 0);
    ctrl_write(32'hffff_fffc);
    ctrl_write(32'hffff_ffff);
    run(40);
    if (ready_low_run < 30)
      fail("HOLD: dec_ready still high");
    apb(0, 16'h0004, 0, EXPECT_VALUE, 0);
    ctrl_write(32'h0);
    run(40);
    ctrl_write(32'h1);
    run(20);
    ctrl_write(32'h0);

    // read-only and unnamed addresses
    apb(1, 16'h0004, 32'hffff_ffff, EXPECT_ERROR);
    apb(1, entry_address(0, 0), 32'h0000_00ff, EXPECT_ERROR);
    apb(1, entry_address(8, random.range(0, 64)), 32'h0000_0012, EXPECT_ERROR);
    apb(1, entry_address(random.range(1, 7), 64), 32'h0000_0034, EXPECT_ERROR);
    foreach (unnamed[n]) begin
      apb(0, unnamed[n], 0, EXPECT_ERROR);
      apb(1, unnamed[n], random.next(), EXPECT_ERROR);
    end
    apb(0, 16'h0000, 0, EXPECT_VALUE, 0);
    apb(0, 16'h0004, 0, EXPECT_VALUE, 0);

    // an opener inside an open block
    drain();
    for (int i = 0; i < 8; i++)
      group[i] = junk_lane();
    op = plain_op();
    op.cb_open = 1;
    op.cb_len = 3;
    op.cb_cond = 4'ha;
    op.cb_else = 3'b101;
    group[0] = op;
    op = plain_op();
    group[1] = op;
    op = plain_op();
    op.cb_open = 1;
    op.cb_len = 1;
    op.cb_cond = 4'h3;
    op.cb_else = 3'b011;
    group[2] = op;
    op = plain_op();
    op.dst_valid = 1;
    op.dst_index = 5'd7;
    group[4] = op;
    offer_forced(group);
    run(8);
    status_check(32'h10);

    // ERR_CLEAR holds the bits clear, also against a new error
    ctrl_write(32'h2);
    status_check(32'h0);
    offer_forced(group);
    run(8);
    status_check(32'h0);
    ctrl_write(32'h0);
    status_check(32'h0);

    // retire during a restore copy
    drain();
    flush_request = 1;
    tick();
    run(2);
    forced_rt = '0;
    forced_rt[0].valid = 1;
    forced_rt[0].dst_valid = 1;
    forced_rt[0].dst_index = 5'd3;
    forced_rt[0].dst_tag = 8'd200;
    forced_rt[0].dst_old_tag = 8'd201;
    forced_rt[0].flags_write = 1;
    forced_rt[0].flags_tag = 8'd90;
    forced_rt[0].flags_old_tag = 8'd91;
    forced_rt_valid = 1;
    tick();
    status_check(32'h20);

    // a credit in excess is dropped. The error bits stop renaming, so they are cleared before the
    // groups that count the credits, and ERR_CLEAR leaves the count as it is.
    drain();
    extra_credit = 1;
    tick();
    status_check(32'h60);
    ctrl_write(32'h2);
    ctrl_write(32'h0);
    backend.credit_stall = 1;
    offer = 1;
    run(40);
    if (outstanding != DSP_CREDITS)
      fail("excess credit: counter went above DSP_CREDITS");
    backend.credit_stall = 0;
    drain();
    ctrl_write(32'h2);
    status_check(32'h0);
    ctrl_write(32'h0);
    offer_forced(group);
    run(8);
    status_check(32'h10);
    ctrl_write(32'h2);
    ctrl_write(32'h0);

    // map readout while renaming runs, with HOLD set part of the time
    stream_defaults();
    offer = 1;
    run(100);
    ctrl_write(32'h1);
    run(100);
    ctrl_write(32'h0);
    finish_sweep();
    drain();
  endtask

  // free counts (release 1.1)

  // the three counts with the core idle, each beside the retirement map entry of the same index
  task automatic free_idle_check(int want [3], string what);
    for (int word = 0; word < 3; word++) begin
      apb(0, free_address(word), 0, EXPECT_FREE);
      if (job_err || job_rdata != 32'(want[word]))
        fail($sformatf("%s: FREE word %0d read 0x%0h pslverr %0d, expected %0d", what, word, job_rdata, job_err,
                       want[word]));
      apb(0, entry_address(8, word), 0, EXPECT_VALUE, 32'(model.retire_map[word]));
    end
    apb(0, entry_address(8, 64), 0, EXPECT_VALUE, 32'(model.retire_map[64]));
    apb(0, entry_address(random.range(0, 7), random.range(0, 2)), 0, EXPECT_MAP);
  endtask

  // new tags held in flight with retire stalled, so that each count takes a value of its own
  task automatic free_allocate(int int_tags, int vec_tags, int flags_tags, output int want [3]);
    dec_lane_t [7:0] group;
    want[0] = model.free_count(INT_CLASS) - int_tags;
    want[1] = model.free_count(VEC_CLASS) - vec_tags;
    want[2] = model.free_count(FLAGS_CLASS) - flags_tags;
    offer = 0;
    backend.retire_stall = 1;
    while (int_tags + vec_tags + flags_tags > 0) begin
      for (int i = 0; i < 8; i++) begin
        dec_lane_t op;
        op = plain_op();
        op.dst_index = 5'(random.range(0, 31));
        if (int_tags > 0) begin
          op.dst_valid = 1;
          op.dst_class = 0;
          int_tags--;
        end else if (vec_tags > 0) begin
          op.dst_valid = 1;
          op.dst_class = 1;
          vec_tags--;
        end
        if (flags_tags > 0) begin
          op.flags_write = 1;
          flags_tags--;
        end
        group[i] = op;
      end
      offer_forced(group);
    end
    run(12);
    for (int k = 0; k < 3; k++)
      if (model.free_count(k) != want[k])
        fail($sformatf("bench: class %0d holds %0d free tags, expected %0d", k, model.free_count(k), want[k]));
  endtask

  task automatic test_free();
    bit [15:0] refused [20] = '{16'h220c, 16'h2210, 16'h2220, 16'h2240, 16'h2280, 16'h2300, 16'h23fc, 16'h2201,
                                16'h2202, 16'h2203, 16'h2206, 16'h220a, 16'h2104, 16'h21fc, 16'h2400, 16'h2404,
                                16'h2600, 16'h0200, 16'h4200, 16'ha200};
    int want [3];
    bit seen_value [3][256];
    int distinct [3];
    int least [3];
    int across_flush;
    longint groups_before;
    stream_defaults();
    backend_defaults();

    // after reset, and the edges of the decode. The checks expect a value, so the reads start past the
    // window in which a read after the power-up reset may still be refused.
    while ($realtime < reset_rise_time + 80.0)
      tick();
    free_idle_check(FREE_RESET, "after reset");
    apb(0, entry_address(8, 64), 0, EXPECT_VALUE, 32'(model.retire_map[64]));
    foreach (refused[n])
      apb(0, refused[n], 0, EXPECT_ERROR);
    apb(1, 16'h220c, random.next(), EXPECT_ERROR);
    apb(1, 16'h2400, random.next(), EXPECT_ERROR);
    for (int c = 2; c >= 0; c--)
      apb(1, free_address(c), 32'(random.range(0, 255)), EXPECT_ERROR);
    free_idle_check(FREE_RESET, "after writes to FREE");

    // counts apart from each other and from their reset values, so that every bit takes both values
    free_allocate(65, 75, 15, want);
    free_idle_check(want, "tags held");
    if (want[0] != 'h5f || want[1] != 'h55 || want[2] != 'h38)
      fail($sformatf("bench: held counts %0d, %0d and %0d", want[0], want[1], want[2]));

    // a flush returns every held tag
    flush_request = 1;
    tick();
    run(12);
    free_idle_check(FREE_RESET, "flush with tags held");

    // core reset with tags held: refused during reset and in the first apb_pclk cycle after it
    free_allocate(52, 22, 27, want);
    free_idle_check(want, "tags held again");
    reset_assert = 1;
    reset_junk = 1;
    tick();
    for (int c = 0; c < 3; c++) begin
      apb(0, free_address(c), 0, EXPECT_FREE);
      if (!job_err)
        fail($sformatf("FREE word %0d read during core reset: 0x%0h without pslverr", c, job_rdata));
    end
    apb(1, free_address(0), random.next(), EXPECT_ERROR);
    run(CORE_RESET_CYCLES);
    reset_release = 1;
    tick();
    reset_junk = 0;
    apb_start(0, free_address(2), 0, EXPECT_FREE, 0, 31);
    while (job_pending)
      tick();
    if (!job_err || job_start - reset_rise_time >= 40.0)
      fail($sformatf("FREE read %0.1f ns after rst_n rose: 0x%0h pslverr %0d, expected pslverr", job_start - reset_rise_time,
                     job_rdata, job_err));
    for (int n = 0; n < 9; n++) begin
      apb(0, free_address(n % 3), 0, EXPECT_FREE);
      if (!job_err && job_rdata != 32'(FREE_RESET[n % 3]))
        fail($sformatf("FREE word %0d after core reset: %0d, expected %0d", n % 3, job_rdata, FREE_RESET[n % 3]));
    end
    if (job_err)
      fail("FREE read still refused long after the core reset");
    while (in_reset || recovering)
      tick();
    backend.retire_stall = 0;
    free_idle_check(FREE_RESET, "after core reset");

    // a FREE read waiting when rst_n falls completes and does not hang
    offer = 1;
    run(100);
    apb_start(0, free_address(1), 0, EXPECT_FREE, 0, 31);
    while (!(apb_psel && apb_penable))
      tick();
    run(1);
    reset_assert = 2;
    reset_junk = 1;
    tick();
    run(CORE_RESET_CYCLES);
    while (job_pending)
      tick();
    $display("free: read waiting at core reset completed with pslverr %0d", job_err);
    reset_release = 1;
    tick();
    reset_junk = 0;
    apb_start(0, free_address(0), 0, EXPECT_FREE, 0, 31);
    reset_recovery("core reset with a FREE read waiting");
    while (job_pending)
      tick();
    if (!job_err)
      fail("FREE read in the first apb_pclk cycle after rst_n rose: no pslverr");

    // refused within three apb_pclk cycles of the synchronized reset's end
    for (int n = 0; n < 3; n++)
      reset_guard_window(9 * n, 1);

    // apb reset: a read in its access phase is served after the reset, and so is one right after it
    run(50);
    apb_reset_assert();
    run(12);
    apb_start(0, free_address(2), 0, EXPECT_FREE, 0, 31);
    run(40);
    if (job_pending == 0)
      fail("FREE read completed during the APB reset");
    apb_presetn = 1;
    while (job_pending)
      tick();
    if (job_err)
      fail("FREE read in flight across the APB reset: pslverr");
    wait_modes();
    apb_reset_assert();
    run(random.range(40, 60));
    apb_presetn = 1;
    apb_start(0, free_address(0), 0, EXPECT_FREE, 0, 31);
    while (job_pending)
      tick();
    if (job_err)
      fail("FREE read in the first apb_pclk cycle after the APB reset: pslverr");
    wait_modes();
    apb(0, 16'h0000, 0, EXPECT_CTRL);

    // sustained traffic with flushes
    flush_per_mille = 6;
    run(60);
    across_flush = 0;
    for (int k = 0; k < 3; k++) begin
      distinct[k] = 0;
      least[k] = 255;
      for (int v = 0; v < 256; v++)
        seen_value[k][v] = 0;
    end
    for (int n = 0; n < 90; n++) begin
      int word;
      longint flushes_before;
      word = random.range(0, 2);
      if (n % 4 == 3)
        apb(0, entry_address(8, random.range(0, 2)), 0, EXPECT_MAP);
      flushes_before = flushes;
      apb(0, free_address(word), 0, EXPECT_FREE);
      across_flush += flushes > flushes_before ? 1 : 0;
      if (!seen_value[word][job_rdata[7:0]])
        distinct[word]++;
      seen_value[word][job_rdata[7:0]] = 1;
      least[word] = int'(job_rdata[7:0]) < least[word] ? int'(job_rdata[7:0]) : least[word];
    end
    flush_per_mille = 0;
    $display("free: traffic reads saw %0d, %0d and %0d values, least %0d, %0d and %0d, %0d across a flush",
             distinct[0], distinct[1], distinct[2], least[0], least[1], least[2], across_flush);
    for (int k = 0; k < 3; k++)
      if (distinct[k] < 4)
        fail($sformatf("FREE word %0d read only %0d values under traffic", k, distinct[k]));
    if (across_flush < 3)
      fail($sformatf("bench: only %0d FREE reads overlapped a flush", across_flush));

    // drain back to idle: every tag is free again
    drain();
    free_idle_check(FREE_RESET, "after drain");

    // HOLD and ERR_CLEAR written after FREE reads
    offer = 1;
    run(50);
    for (int c = 0; c < 3; c++)
      apb(0, free_address(c), 0, EXPECT_FREE);
    ctrl_write(32'h1);
    run(40);
    if (ready_low_run < 30)
      fail("HOLD after FREE reads: dec_ready still high");
    drain();
    free_idle_check(FREE_RESET, "HOLD");
    ctrl_write(32'h2);
    ctrl_write(32'h0);
    offer = 1;
    groups_before = accepted_groups;
    run(60);
    if (accepted_groups < groups_before + 20)
      fail("renaming did not resume after HOLD was cleared");
    drain();
    free_idle_check(FREE_RESET, "end");
  endtask

  // error stop (release 1.4)

  longint stop_resumes = 0;
  real stop_resume_latest = 0.0;

  // lane 1 opens a block inside the block of lane 0, and lane 2 writes a register
  function automatic dec_lane_t [7:0] nested_group();
    dec_lane_t [7:0] group;
    for (int i = 0; i < 8; i++)
      group[i] = plain_op();
    group[0].cb_open = 1;
    group[0].cb_len = 3;
    group[0].cb_cond = 4'h6;
    group[0].cb_else = 3'b010;
    group[1].cb_open = 1;
    group[1].cb_len = 1;
    group[1].cb_cond = 4'h9;
    group[2].dst_valid = 1;
    group[2].dst_index = 5'd11;
    return group;
  endfunction

  function automatic rt_lane_t [7:0] stray_retire();
    rt_lane_t [7:0] rt;
    rt = '0;
    rt[0].valid = 1;
    rt[0].dst_valid = 1;
    rt[0].dst_index = 5'd3;
    rt[0].dst_tag = 8'd200;
    rt[0].dst_old_tag = 8'd201;
    return rt;
  endfunction

  // an entry that the last renamed group wrote, so that a map read sees renaming's own writes
  function automatic int written_entry();
    if (model.last_group != null)
      for (int e = 0; e < 65; e++)
        if (model.last_group.write_valid[e])
          return e;
    return random.range(0, 64);
  endfunction

  // the back end's own credit waits a cycle, so that the two do not fall together
  task automatic present_excess_credit();
    backend.credit_stall = 1;
    extra_credit = 1;
    tick();
    backend.credit_stall = 0;
  endtask

  // a credit in excess of a full count. No group is offered in the next cycle, since it would take the
  // credit up, and the task returns in that cycle, two cycles before the stop.
  task automatic credit_fault();
    offer = 0;
    present_excess_credit();
    tick();
  endtask

  // called two cycles before the stop with a group offered in every cycle: the group of the next cycle
  // is accepted, and dec_ready is low in the one after
  task automatic expect_stop(longint first_low, string what);
    if (cycle != first_low - 2)
      fail($sformatf("bench: %s: stop check called in cycle %0d for a stop in %0d", what, cycle, first_low));
    tick();
    if (!accepted_now)
      fail($sformatf("%s: the group offered in cycle %0d, the last before the stop, was not accepted", what, cycle));
    tick();
    if (seen_ready)
      fail($sformatf("%s: dec_ready high in cycle %0d, where the stop begins", what, cycle));
  endtask

  // the stop holds while the back end goes on, and map reads return the state as it stands
  task automatic stop_holds(longint first_low, bit [31:0] status, string what);
    longint wakeups;
    longint retires;
    longint credits;
    int entry;
    wakeups = wake_tags_window;
    retires = model.retired_ops;
    credits = credits_presented;
    run(3);
    entry = written_entry();
    apb(0, entry_address(random.range(0, 7), entry), 0, EXPECT_VALUE, 32'(model.tile_map[entry]));
    apb(0, entry_address(8, random.range(0, 64)), 0, EXPECT_MAP);
    apb(0, 16'h0004, 0, EXPECT_VALUE, status);
    flush_request = 1;
    tick();
    run(COPY_END + 6);
    if (ready_low_run < cycle - first_low + 1)
      fail($sformatf("%s: dec_ready rose during the stop", what));
    if (wake_tags_window == wakeups || model.retired_ops == retires || credits_presented == credits)
      fail($sformatf("bench: %s: back end idle during the stop (%0d wakeups, %0d retires, %0d credits)", what,
                     wake_tags_window - wakeups, model.retired_ops - retires, credits_presented - credits));
    $display("%s: dec_ready low from cycle %0d to %0d across %0d wakeups, %0d retires, %0d credits and a flush", what,
             first_low, cycle, wake_tags_window - wakeups, model.retired_ops - retires, credits_presented - credits);
  endtask

  // ERR_CLEAR written with a group offered in every cycle: dec_ready rises within five clk cycles of the
  // apb_pclk edge that completes the write, and the group offered then is accepted
  task automatic resume_after_clear(string what, bit release_clear = 1);
    int guard;
    real delay;
    while (job_pending)
      tick();
    offer = 1;
    valid_percent = 100;
    if (seen_ready)
      fail($sformatf("bench: %s: dec_ready high before ERR_CLEAR", what));
    apb_start(1, 16'h0000, 32'h2, EXPECT_WRITE, 0, 1);
    guard = 0;
    do begin
      tick();
      guard++;
      if (seen_ready && job_pending)
        fail($sformatf("%s: dec_ready rose before the write of ERR_CLEAR completed", what));
      if (guard > 100)
        fail($sformatf("%s: dec_ready still low %0d cycles after ERR_CLEAR was written", what, guard));
    end while (!seen_ready);
    if (!accepted_now)
      fail($sformatf("%s: the group offered in the first cycle of dec_ready after ERR_CLEAR was not accepted", what));

    // dec_ready seen now was launched by the clk edge one period before this sample
    delay = ($realtime + 0.010 - period_ns - job_end) / period_ns;
    if (delay > 5.001)
      fail($sformatf("%s: dec_ready rose %0.2f clk cycles after the apb_pclk edge that completed the write of ERR_CLEAR",
                     what, delay));
    stop_resumes++;
    if (delay > stop_resume_latest)
      stop_resume_latest = delay;
    $display("%s: dec_ready rose %0.2f clk cycles after the write of ERR_CLEAR", what, delay);
    wait_modes();
    if (release_clear)
      ctrl_write(32'h0);
  endtask

  task automatic test_error_stop();
    longint first;
    longint groups_before;
    int guard;
    stream_defaults();
    backend_defaults();
    backend.whole_groups = 1;
    backend.retire_min = 4;
    backend.retire_max = 10;
    backend.retire_percent = 100;
    backend.wake_max = 4;
    backend.credit_min = 1;
    backend.credit_max = 2;

    // ERR_OPEN: a nested opener accepted in traffic in cycle a, dec_ready low from a + 3
    offer = 1;
    run(40);
    offer_forced(nested_group());
    first = cycle + 3;
    tick();
    if (!accepted_now)
      fail("ERR_OPEN: the group offered in the cycle after the nested opener was not accepted");
    expect_stop(first, "ERR_OPEN");
    stop_holds(first, 32'h10, "ERR_OPEN");
    resume_after_clear("ERR_OPEN");

    // ERR_RETIRE: a retire in the last beat of a copy, cycle r = f + 9, dec_ready high in r + 1 only
    drain();
    flush_request = 1;
    tick();
    first = cycle + COPY_END + 2;
    offer = 1;
    run(COPY_END - 1);
    forced_rt = stray_retire();
    forced_rt_valid = 1;
    tick();
    expect_stop(first, "ERR_RETIRE");
    stop_holds(first, 32'h20, "ERR_RETIRE");
    resume_after_clear("ERR_RETIRE");

    // ERR_CREDIT: a credit in cycle c from a full count, with ops still in flight, dec_ready low from c + 3.
    // A second credit in excess comes during the stop.
    drain();
    backend.retire_min = 12;
    backend.retire_max = 20;
    backend.wake_min = 4;
    backend.wake_max = 14;
    offer = 1;
    run(12);
    offer = 0;
    while (model.credits != DSP_CREDITS || model.credit_prev || model.pipe.size() > 0)
      tick();
    if (backend.rob.size() == 0)
      fail("bench: no ops in flight for the credit case");
    credit_fault();
    first = cycle + 2;
    offer = 1;
    expect_stop(first, "ERR_CREDIT");
    extra_credit = 1;
    stop_holds(first, 32'h40, "ERR_CREDIT");
    resume_after_clear("ERR_CREDIT");
    backend.retire_min = 4;
    backend.retire_max = 10;
    backend.wake_min = 1;
    backend.wake_max = 4;

    // a credit in excess in traffic is taken up by the groups outstanding, and the drain finds it
    offer = 1;
    run(30);
    present_excess_credit();
    $display("excess credit in traffic in cycle %0d with %0d groups outstanding", cycle, outstanding);
    groups_before = accepted_groups;
    run(40);
    if (accepted_groups < groups_before + 36)
      fail($sformatf("excess credit in traffic: %0d groups accepted in 40 cycles", accepted_groups - groups_before));
    apb(0, 16'h0004, 0, EXPECT_VALUE, 32'h0);
    offer = 0;
    guard = 0;
    while (!model.err_credit) begin
      tick();
      guard++;
      if (guard > 60)
        fail("excess credit in traffic: no ERR_CREDIT after the drain");
    end
    if (backend.credit_at.size() > 0 || model.pipe.size() > 0)
      fail("excess credit in traffic: ERR_CREDIT before the last credit of the drain");
    $display("excess credit in traffic: ERR_CREDIT from the last credit of the drain, cycle %0d", cycle - 1);
    offer = 1;
    expect_stop(cycle + 2, "excess credit at the drain");
    run(20);
    apb(0, 16'h0004, 0, EXPECT_VALUE, 32'h40);
    resume_after_clear("excess credit at the drain");

    // two faults in one cycle: a retire in the last copy beat and a credit in excess the cycle before
    drain();
    flush_request = 1;
    tick();
    first = cycle + COPY_END + 2;
    offer = 1;
    run(COPY_END - 2);
    extra_credit = 1;
    tick();
    forced_rt = stray_retire();
    forced_rt_valid = 1;
    tick();
    expect_stop(first, "ERR_RETIRE and ERR_CREDIT together");
    run(30);
    apb(0, 16'h0004, 0, EXPECT_VALUE, 32'h60);
    resume_after_clear("ERR_RETIRE and ERR_CREDIT together");

    // and a nested opener accepted with a flush, whose retire comes in the next cycle: the stop outlasts
    // the copy
    drain();
    forced_group = nested_group();
    forced_valid = 1;
    flush_request = 1;
    tick();
    if (!accepted_now || !flushed_now)
      fail("bench: nested opener not accepted with the flush");
    first = cycle;
    forced_rt = stray_retire();
    forced_rt_valid = 1;
    offer = 1;
    run(COPY_END + 20);
    if (ready_low_run < cycle - first)
      fail("ERR_OPEN and ERR_RETIRE together: dec_ready rose after the copy");
    apb(0, 16'h0004, 0, EXPECT_VALUE, 32'h30);
    resume_after_clear("ERR_OPEN and ERR_RETIRE together");

    // ERR_CLEAR held: the faults set no bit and renaming goes on
    ctrl_write(32'h2);
    offer = 1;
    run(20);
    offer_forced(nested_group());
    groups_before = accepted_groups;
    run(8);
    if (accepted_groups != groups_before + 8)
      fail($sformatf("ERR_CLEAR held: %0d groups accepted in the 8 cycles after a nested opener", accepted_groups - groups_before));
    drain();
    flush_request = 1;
    tick();
    offer = 1;
    run(COPY_END - 1);
    forced_rt = stray_retire();
    forced_rt_valid = 1;
    tick();
    groups_before = accepted_groups;
    run(4);
    if (accepted_groups != groups_before + 4)
      fail("ERR_CLEAR held: renaming stopped after a retire in a copy");
    drain();
    credit_fault();
    offer = 1;
    groups_before = accepted_groups;
    run(5);
    if (accepted_groups != groups_before + 5)
      fail("ERR_CLEAR held: renaming stopped after a credit in excess");
    status_check(32'h0);
    ctrl_write(32'h0);
    groups_before = accepted_groups;
    run(20);
    if (accepted_groups < groups_before + 16)
      fail("ERR_CLEAR released: renaming stopped");

    // a fault under HOLD: clearing HOLD leaves the stop, clearing the bit with HOLD set leaves HOLD
    drain();
    ctrl_write(32'h1);
    credit_fault();
    first = cycle + 2;
    run(10);
    ctrl_write(32'h0);
    offer = 1;
    valid_percent = 100;
    run(20);
    if (ready_low_run < cycle - first + 1)
      fail("fault under HOLD: dec_ready rose once HOLD was cleared");
    resume_after_clear("fault under HOLD");
    drain();
    credit_fault();
    run(10);
    ctrl_write(32'h3);
    offer = 1;
    run(20);
    if (ready_low_run < 20)
      fail("fault under HOLD: dec_ready high with HOLD and ERR_CLEAR set");
    ctrl_write(32'h0);
    groups_before = accepted_groups;
    run(20);
    if (accepted_groups < groups_before + 16)
      fail("fault under HOLD: renaming did not resume once HOLD and the bit were cleared");

    // a core reset during the stop: the bits clear and dec_ready rises as after any reset
    drain();
    credit_fault();
    offer = 1;
    run(20);
    if (ready_low_run < 18)
      fail("bench: no stop before the core reset");
    reset_assert = 1;
    reset_junk = 1;
    tick();
    run(CORE_RESET_CYCLES);
    reset_release = 1;
    tick();
    reset_junk = 0;
    reset_recovery("core reset during the error stop");
    status_check(32'h0);

    // an APB reset during the stop returns ERR_CLEAR to 0 and leaves the stop; once the bit is cleared,
    // a second one with ERR_CLEAR set leaves renaming running
    drain();
    credit_fault();
    first = cycle + 2;
    offer = 1;
    run(10);
    apb_reset_assert();
    run(45);
    apb_presetn = 1;
    wait_modes();
    apb(0, 16'h0000, 0, EXPECT_VALUE, 32'h0, 6);
    apb(0, 16'h0004, 0, EXPECT_VALUE, 32'h40);
    if (ready_low_run < cycle - first + 1)
      fail("APB reset: dec_ready rose during the stop");
    resume_after_clear("APB reset during the stop", 0);
    apb_reset_assert();
    run(45);
    apb_presetn = 1;
    wait_modes();
    apb(0, 16'h0000, 0, EXPECT_VALUE, 32'h0, 6);
    groups_before = accepted_groups;
    run(20);
    if (accepted_groups < groups_before + 16)
      fail("APB reset with ERR_CLEAR set: renaming stopped");

    $display("error stop: %0d resumes after ERR_CLEAR, the latest %0.2f clk cycles after the write", stop_resumes,
             stop_resume_latest);
  endtask

  // main

  initial begin
    int limit_cycles;
    realtime phase_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    random = new(seed * 7 + test_name.len());
    model = new;
    backend = new(seed * 13 + 5);
    stream_defaults();
    for (int w = 0; w < MAP_WORDS; w++)
      swept[w] = 0;
    for (int k = 0; k < 3; k++)
      for (int c = 0; c < FREE_HISTORY; c++)
        free_history[k][c] = FREE_RESET[k];
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // clocks: apb_pclk is 10 ns with a phase unrelated to clk
    fork
      forever begin
        clk = 1;
        #(high_ns);
        clk = 0;
        #(low_ns);
      end
      begin
        #(APB_PHASE_NS);
        forever begin
          apb_pclk = 1;
          #5.0;
          apb_pclk = 0;
          #5.0;
        end
      end
      apb_agent();
      apb_monitor();
      forever begin
        cycle_body();
        ->cycle_done;
      end
      begin
        #25.0;
        apb_checks_on = 1;
      end
    join_none

    limit_cycles = test_name == "workload" ? 6000 : 60000;
    fork
      begin
        #(limit_cycles * period_ns + 1000.0);
        fail($sformatf("watchdog: test %s still running", test_name));
      end
    join_none

    // power-up reset of both domains
    rst_n = 0;
    apb_presetn = 0;
    reset_junk = 0;
    run(40);
    apb_presetn = 1;
    run(2);
    reset_release = 1;
    tick();
    while (in_reset || recovering)
      tick();
    run(20);

    case (test_name)
      "workload": test_workload();
      "random": test_random(seed == 1 ? 0 : 1);
      "flush": test_flush();
      "reset": test_reset();
      "drain": test_drain();
      "envelope": test_envelope();
      "wakeup": test_wakeup();
      "apb": test_apb();
      "free": test_free();
      "error_stop": test_error_stop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    $display("%0d cycles, %0d groups accepted, %0d ops, %0d dispatched, %0d flushes, %0d apb accesses (%0d pslverr), %0d map words read",
             cycle, accepted_groups, accepted_ops, dispatched_groups, flushes, apb_accesses, apb_errors, swept_count());
    $display("BENCH PASS");
    $finish;
  end

endmodule
