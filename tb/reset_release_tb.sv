module reset_release_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rename_pkg::*;

  localparam int SIDES = 2;
  localparam int MAX_SHIFT = 3;
  localparam int RELEASE_CYCLE = 48;
  localparam int TRAFFIC_CYCLES = 700;
  localparam int RETIRE_DELAY = 6;
  localparam int FLUSH_BLOCK = 12;
  localparam int APB_RESET_CYCLES = 5;

  // least movement for a meaningful comparison
  localparam int MIN_GROUPS = 300;
  localparam int MIN_CHANGES = 300;
  localparam int MIN_READS = 8;

  // clk edges fall on even picoseconds and apb_pclk edges on odd ones, so the two never meet
  localparam realtime CLK_HIGH = 0.556;
  localparam realtime CLK_PERIOD = 2 * CLK_HIGH;
  localparam realtime APB_HIGH = 5.0;
  localparam realtime APB_PHASE = 0.317;

  typedef struct packed {
    logic rst_n;
    logic dec_valid;
    logic [NUM_LANES-1:0] dec_lane_valid;
    logic [NUM_LANES*NUM_SRCS-1:0] dec_src_valid;
    logic [NUM_LANES*NUM_SRCS-1:0] dec_src_class;
    logic [NUM_LANES*NUM_SRCS*INDEX_W-1:0] dec_src_index;
    logic [NUM_LANES-1:0] dec_dst_valid;
    logic [NUM_LANES-1:0] dec_dst_class;
    logic [NUM_LANES*INDEX_W-1:0] dec_dst_index;
    logic [NUM_LANES-1:0] dec_flags_read;
    logic [NUM_LANES-1:0] dec_flags_write;
    logic [NUM_LANES-1:0] dec_cb_open;
    logic [NUM_LANES*4-1:0] dec_cb_cond;
    logic [NUM_LANES*2-1:0] dec_cb_len;
    logic [NUM_LANES*3-1:0] dec_cb_else;
    logic [NUM_LANES*PAYLOAD_W-1:0] dec_payload;
    logic dsp_credit;
    logic [NUM_LANES-1:0] wk_valid;
    logic [NUM_LANES-1:0] wk_class;
    logic [NUM_LANES*TAG_W-1:0] wk_tag;
    logic [NUM_LANES-1:0] wk_flags_valid;
    logic [NUM_LANES*TAG_W-1:0] wk_flags_tag;
    logic [NUM_LANES-1:0] rt_valid;
    logic [NUM_LANES-1:0] rt_dst_valid;
    logic [NUM_LANES-1:0] rt_dst_class;
    logic [NUM_LANES*INDEX_W-1:0] rt_dst_index;
    logic [NUM_LANES*TAG_W-1:0] rt_dst_tag;
    logic [NUM_LANES*TAG_W-1:0] rt_dst_old_tag;
    logic [NUM_LANES-1:0] rt_flags_write;
    logic [NUM_LANES*TAG_W-1:0] rt_flags_tag;
    logic [NUM_LANES*TAG_W-1:0] rt_flags_old_tag;
    logic fl_valid;
  } core_inputs_t;

  typedef struct packed {
    logic presetn;
    logic psel;
    logic penable;
    logic pwrite;
    logic [APB_ADDR_W-1:0] paddr;
    logic [APB_DATA_W-1:0] pwdata;
  } apb_inputs_t;

  typedef struct packed {
    logic dec_ready;
    logic dsp_valid;
    logic [NUM_LANES-1:0] dsp_lane_valid;
    logic [NUM_LANES*NUM_SRCS-1:0] dsp_src_valid;
    logic [NUM_LANES*NUM_SRCS-1:0] dsp_src_class;
    logic [NUM_LANES*NUM_SRCS*TAG_W-1:0] dsp_src_tag;
    logic [NUM_LANES*NUM_SRCS-1:0] dsp_src_ready;
    logic [NUM_LANES-1:0] dsp_flags_read;
    logic [NUM_LANES*TAG_W-1:0] dsp_flags_tag;
    logic [NUM_LANES-1:0] dsp_flags_ready;
    logic [NUM_LANES-1:0] dsp_dst_valid;
    logic [NUM_LANES-1:0] dsp_dst_class;
    logic [NUM_LANES*INDEX_W-1:0] dsp_dst_index;
    logic [NUM_LANES*TAG_W-1:0] dsp_dst_tag;
    logic [NUM_LANES*TAG_W-1:0] dsp_dst_old_tag;
    logic [NUM_LANES-1:0] dsp_dst_old_ready;
    logic [NUM_LANES-1:0] dsp_flags_write;
    logic [NUM_LANES*TAG_W-1:0] dsp_flags_new_tag;
    logic [NUM_LANES-1:0] dsp_pred;
    logic [NUM_LANES*4-1:0] dsp_pred_cond;
    logic [NUM_LANES-1:0] dsp_pred_inv;
    logic [NUM_LANES*PAYLOAD_W-1:0] dsp_payload;
    logic [APB_DATA_W-1:0] apb_prdata;
    logic apb_pready;
    logic apb_pslverr;
    logic [SCAN_CHAINS-1:0] scan_out;
  } outputs_t;

  // a presented group as the back end keeps it for wakeup and retire
  typedef struct packed {
    int presented;
    logic [NUM_LANES-1:0] lane_valid;
    logic [NUM_LANES-1:0] dst_valid;
    logic [NUM_LANES-1:0] dst_class;
    logic [NUM_LANES*INDEX_W-1:0] dst_index;
    logic [NUM_LANES*TAG_W-1:0] dst_tag;
    logic [NUM_LANES*TAG_W-1:0] dst_old_tag;
    logic [NUM_LANES-1:0] flags_write;
    logic [NUM_LANES*TAG_W-1:0] flags_new_tag;
    logic [NUM_LANES*TAG_W-1:0] flags_tag;
  } group_t;

  typedef enum logic [1:0] {APB_IDLE, APB_SETUP, APB_ACCESS, APB_DONE} apb_state_t;

  // side A is instance 0, side B instance 1
  logic clk = 0;
  always #(CLK_HIGH) clk = ~clk;

  logic apb_pclk_a = 0;
  logic apb_pclk_b = 0;

  initial begin
    #(APB_PHASE);
    forever begin
      apb_pclk_a = 1;
      #(APB_HIGH);
      apb_pclk_a = 0;
      #(APB_HIGH);
    end
  end

  // side B's apb_pclk runs exactly one core period behind side A's
  initial begin
    #(APB_PHASE + CLK_PERIOD);
    forever begin
      apb_pclk_b = 1;
      #(APB_HIGH);
      apb_pclk_b = 0;
      #(APB_HIGH);
    end
  end

  core_inputs_t core_a = '0;
  core_inputs_t core_b = '0;
  apb_inputs_t apb_a = '0;
  apb_inputs_t apb_b = '0;
  outputs_t seen_a;
  outputs_t seen_b;

  for (genvar side = 0; side < SIDES; side++) begin : g_side
    core_inputs_t core;
    apb_inputs_t apb;
    logic apb_pclk;

    logic dec_ready;
    logic dsp_valid;
    logic [NUM_LANES-1:0] dsp_lane_valid;
    logic [NUM_LANES*NUM_SRCS-1:0] dsp_src_valid;
    logic [NUM_LANES*NUM_SRCS-1:0] dsp_src_class;
    logic [NUM_LANES*NUM_SRCS*TAG_W-1:0] dsp_src_tag;
    logic [NUM_LANES*NUM_SRCS-1:0] dsp_src_ready;
    logic [NUM_LANES-1:0] dsp_flags_read;
    logic [NUM_LANES*TAG_W-1:0] dsp_flags_tag;
    logic [NUM_LANES-1:0] dsp_flags_ready;
    logic [NUM_LANES-1:0] dsp_dst_valid;
    logic [NUM_LANES-1:0] dsp_dst_class;
    logic [NUM_LANES*INDEX_W-1:0] dsp_dst_index;
    logic [NUM_LANES*TAG_W-1:0] dsp_dst_tag;
    logic [NUM_LANES*TAG_W-1:0] dsp_dst_old_tag;
    logic [NUM_LANES-1:0] dsp_dst_old_ready;
    logic [NUM_LANES-1:0] dsp_flags_write;
    logic [NUM_LANES*TAG_W-1:0] dsp_flags_new_tag;
    logic [NUM_LANES-1:0] dsp_pred;
    logic [NUM_LANES*4-1:0] dsp_pred_cond;
    logic [NUM_LANES-1:0] dsp_pred_inv;
    logic [NUM_LANES*PAYLOAD_W-1:0] dsp_payload;
    logic [APB_DATA_W-1:0] apb_prdata;
    logic apb_pready;
    logic apb_pslverr;
    logic [SCAN_CHAINS-1:0] scan_out;
    outputs_t seen;

    if (side == 0) begin : g_a
      assign core = core_a;
      assign apb = apb_a;
      assign apb_pclk = apb_pclk_a;
      assign seen_a = seen;
    end else begin : g_b
      assign core = core_b;
      assign apb = apb_b;
      assign apb_pclk = apb_pclk_b;
      assign seen_b = seen;
    end

    rename u_rename (
      .clk(clk),
      .rst_n(core.rst_n),
      .dec_valid(core.dec_valid),
      .dec_ready(dec_ready),
      .dec_lane_valid(core.dec_lane_valid),
      .dec_src_valid(core.dec_src_valid),
      .dec_src_class(core.dec_src_class),
      .dec_src_index(core.dec_src_index),
      .dec_dst_valid(core.dec_dst_valid),
      .dec_dst_class(core.dec_dst_class),
      .dec_dst_index(core.dec_dst_index),
      .dec_flags_read(core.dec_flags_read),
      .dec_flags_write(core.dec_flags_write),
      .dec_cb_open(core.dec_cb_open),
      .dec_cb_cond(core.dec_cb_cond),
      .dec_cb_len(core.dec_cb_len),
      .dec_cb_else(core.dec_cb_else),
      .dec_payload(core.dec_payload),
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
      .dsp_credit(core.dsp_credit),
      .wk_valid(core.wk_valid),
      .wk_class(core.wk_class),
      .wk_tag(core.wk_tag),
      .wk_flags_valid(core.wk_flags_valid),
      .wk_flags_tag(core.wk_flags_tag),
      .rt_valid(core.rt_valid),
      .rt_dst_valid(core.rt_dst_valid),
      .rt_dst_class(core.rt_dst_class),
      .rt_dst_index(core.rt_dst_index),
      .rt_dst_tag(core.rt_dst_tag),
      .rt_dst_old_tag(core.rt_dst_old_tag),
      .rt_flags_write(core.rt_flags_write),
      .rt_flags_tag(core.rt_flags_tag),
      .rt_flags_old_tag(core.rt_flags_old_tag),
      .fl_valid(core.fl_valid),
      .apb_pclk(apb_pclk),
      .apb_presetn(apb.presetn),
      .apb_psel(apb.psel),
      .apb_penable(apb.penable),
      .apb_pwrite(apb.pwrite),
      .apb_paddr(apb.paddr),
      .apb_pwdata(apb.pwdata),
      .apb_prdata(apb_prdata),
      .apb_pready(apb_pready),
      .apb_pslverr(apb_pslverr),
      .scan_en(1'b0),
      .scan_in('0),
      .scan_out(scan_out)
    );

    assign seen = {dec_ready, dsp_valid, dsp_lane_valid, dsp_src_valid, dsp_src_class, dsp_src_tag, dsp_src_ready,
                   dsp_flags_read, dsp_flags_tag, dsp_flags_ready, dsp_dst_valid, dsp_dst_class, dsp_dst_index,
                   dsp_dst_tag, dsp_dst_old_tag, dsp_dst_old_ready, dsp_flags_write, dsp_flags_new_tag, dsp_pred,
                   dsp_pred_cond, dsp_pred_inv, dsp_payload, apb_prdata, apb_pready, apb_pslverr, scan_out};
  end

  function automatic string differences(outputs_t seen, outputs_t expected);
    string found;
    found = "";
    if (seen.dec_ready !== expected.dec_ready) found = {found, " dec_ready"};
    if (seen.dsp_valid !== expected.dsp_valid) found = {found, " dsp_valid"};
    if (seen.dsp_lane_valid !== expected.dsp_lane_valid) found = {found, " dsp_lane_valid"};
    if (seen.dsp_src_valid !== expected.dsp_src_valid) found = {found, " dsp_src_valid"};
    if (seen.dsp_src_class !== expected.dsp_src_class) found = {found, " dsp_src_class"};
    if (seen.dsp_src_tag !== expected.dsp_src_tag) found = {found, " dsp_src_tag"};
    if (seen.dsp_src_ready !== expected.dsp_src_ready) found = {found, " dsp_src_ready"};
    if (seen.dsp_flags_read !== expected.dsp_flags_read) found = {found, " dsp_flags_read"};
    if (seen.dsp_flags_tag !== expected.dsp_flags_tag) found = {found, " dsp_flags_tag"};
    if (seen.dsp_flags_ready !== expected.dsp_flags_ready) found = {found, " dsp_flags_ready"};
    if (seen.dsp_dst_valid !== expected.dsp_dst_valid) found = {found, " dsp_dst_valid"};
    if (seen.dsp_dst_class !== expected.dsp_dst_class) found = {found, " dsp_dst_class"};
    if (seen.dsp_dst_index !== expected.dsp_dst_index) found = {found, " dsp_dst_index"};
    if (seen.dsp_dst_tag !== expected.dsp_dst_tag) found = {found, " dsp_dst_tag"};
    if (seen.dsp_dst_old_tag !== expected.dsp_dst_old_tag) found = {found, " dsp_dst_old_tag"};
    if (seen.dsp_dst_old_ready !== expected.dsp_dst_old_ready) found = {found, " dsp_dst_old_ready"};
    if (seen.dsp_flags_write !== expected.dsp_flags_write) found = {found, " dsp_flags_write"};
    if (seen.dsp_flags_new_tag !== expected.dsp_flags_new_tag) found = {found, " dsp_flags_new_tag"};
    if (seen.dsp_pred !== expected.dsp_pred) found = {found, " dsp_pred"};
    if (seen.dsp_pred_cond !== expected.dsp_pred_cond) found = {found, " dsp_pred_cond"};
    if (seen.dsp_pred_inv !== expected.dsp_pred_inv) found = {found, " dsp_pred_inv"};
    if (seen.dsp_payload !== expected.dsp_payload) found = {found, " dsp_payload"};
    if (seen.apb_prdata !== expected.apb_prdata) found = {found, " apb_prdata"};
    if (seen.apb_pready !== expected.apb_pready) found = {found, " apb_pready"};
    if (seen.apb_pslverr !== expected.apb_pslverr) found = {found, " apb_pslverr"};
    if (seen.scan_out !== expected.scan_out) found = {found, " scan_out"};
    return found;
  endfunction

  // the cycle distance at which B is compared with A, 1 unless a run asks for another
  int shift = 1;

  initial begin
    void'($value$plusargs("shift=%d", shift));
    if (shift < 0 || shift > MAX_SHIFT) begin
      $display("FAIL reset release: +shift=%0d is outside 0 to %0d", shift, MAX_SHIFT);
      $error("bad shift");
      $finish;
    end
  end

  int cycle = 0;
  int compared = 0;
  int mismatches = 0;
  int changes = 0;
  int groups = 0;
  int flushes = 0;
  int reads = 0;
  int reads_with_data = 0;
  int read_errors = 0;
  outputs_t history [MAX_SHIFT+1];

  // back end of side A
  group_t retire_queue [$];
  group_t wake_group;
  logic wake_pending = 0;
  logic [2:0] presented_line = '0;
  int retire_blocked_until = 0;

  function automatic core_inputs_t decode_group(core_inputs_t inputs);
    int lanes;
    int flags;
    lanes = $urandom_range(3) == 0 ? $urandom_range(NUM_LANES, 1) : NUM_LANES;
    inputs.dec_valid = $urandom_range(99) < 85;
    inputs.dec_lane_valid = NUM_LANES'((1 << lanes) - 1);
    inputs.dec_src_valid = (NUM_LANES*NUM_SRCS)'($urandom);
    inputs.dec_src_class = (NUM_LANES*NUM_SRCS)'($urandom);
    for (int i = 0; i < NUM_LANES * NUM_SRCS; i++) begin
      inputs.dec_src_index[i*INDEX_W +: INDEX_W] = INDEX_W'($urandom);
    end
    inputs.dec_dst_valid = NUM_LANES'($urandom);
    inputs.dec_dst_class = NUM_LANES'($urandom);
    flags = 0;
    for (int i = 0; i < NUM_LANES; i++) begin
      inputs.dec_dst_index[i*INDEX_W +: INDEX_W] = INDEX_W'($urandom);
      inputs.dec_payload[i*PAYLOAD_W +: PAYLOAD_W] = PAYLOAD_W'($urandom);
      inputs.dec_flags_write[i] = flags < 3 && $urandom_range(7) == 0;
      flags += int'(inputs.dec_flags_write[i]);
    end
    inputs.dec_flags_read = NUM_LANES'($urandom);

    // one-op blocks opened in lane 0 alone, so that no opener meets an open block
    inputs.dec_cb_open = NUM_LANES'($urandom_range(15) == 0);
    inputs.dec_cb_cond = (NUM_LANES*4)'($urandom);
    inputs.dec_cb_len = '0;
    inputs.dec_cb_else = '0;
    return inputs;
  endfunction

  task automatic report();
    string movement;
    movement = $sformatf("%0d groups presented, outputs changed in %0d cycles, %0d flushes, %0d APB accesses (%0d with data, %0d with pslverr)",
                         groups, changes, flushes, reads, reads_with_data, read_errors);
    if (mismatches == 0 && groups >= MIN_GROUPS && changes >= MIN_CHANGES && reads >= MIN_READS && reads_with_data > 0) begin
      $display("PASS reset release: B equals A %0d cycle(s) earlier in all %0d cycles compared, %0d after the release; A: %s",
               shift, compared, TRAFFIC_CYCLES, movement);
    end else if (mismatches != 0) begin
      $display("FAIL reset release: B differs from A %0d cycle(s) earlier in %0d of %0d cycles", shift, mismatches, compared);
      $error("outputs differ");
    end else begin
      $display("FAIL reset release: too little movement to compare (at least %0d groups, %0d changes, %0d accesses); A: %s",
               MIN_GROUPS, MIN_CHANGES, MIN_READS, movement);
      $error("outputs did not move");
    end
  endtask

  // outputs are compared between clock edges, and side A's inputs for the cycle are then driven, B taking A's last ones
  always @(negedge clk) begin
    core_inputs_t next;
    group_t group;
    string found;

    // compare
    for (int k = MAX_SHIFT; k > 0; k--) history[k] = history[k-1];
    history[0] = seen_a;
    if (cycle >= MAX_SHIFT) begin
      compared++;
      if (seen_b !== history[shift]) begin
        mismatches++;
        found = differences(seen_b, history[shift]);
        if (mismatches <= 5) $display("cycle %0d: B differs from A %0d cycle(s) earlier in%s", cycle, shift, found);
      end
    end
    if (cycle > RELEASE_CYCLE && seen_a !== history[1]) changes++;

    // reset and decode
    next = core_a;
    next.rst_n = cycle >= RELEASE_CYCLE;
    next = decode_group(next);
    if (cycle <= RELEASE_CYCLE) next.dec_valid = 0;

    // credits two cycles after a group is presented, wakeups one cycle after
    presented_line = {presented_line[1:0], seen_a.dsp_valid === 1'b1};
    next.dsp_credit = presented_line[2];
    next.wk_valid = '0;
    next.wk_flags_valid = '0;
    if (wake_pending) begin
      next.wk_valid = wake_group.lane_valid & wake_group.dst_valid;
      next.wk_class = wake_group.dst_class;
      next.wk_tag = wake_group.dst_tag;
      next.wk_flags_valid = wake_group.lane_valid & wake_group.flags_write;
      next.wk_flags_tag = wake_group.flags_new_tag;
    end
    wake_pending = 0;
    if (seen_a.dsp_valid === 1'b1) begin
      group.presented = cycle;
      group.lane_valid = seen_a.dsp_lane_valid;
      group.dst_valid = seen_a.dsp_dst_valid;
      group.dst_class = seen_a.dsp_dst_class;
      group.dst_index = seen_a.dsp_dst_index;
      group.dst_tag = seen_a.dsp_dst_tag;
      group.dst_old_tag = seen_a.dsp_dst_old_tag;
      group.flags_write = seen_a.dsp_flags_write;
      group.flags_new_tag = seen_a.dsp_flags_new_tag;
      group.flags_tag = seen_a.dsp_flags_tag;
      wake_group = group;
      wake_pending = 1;
      retire_queue.push_back(group);
      groups++;
    end

    // retire one group a cycle, in order
    next.rt_valid = '0;
    if (retire_queue.size() > 0 && retire_queue[0].presented <= cycle - RETIRE_DELAY && cycle > retire_blocked_until) begin
      group = retire_queue.pop_front();
      next.rt_valid = group.lane_valid;
      next.rt_dst_valid = group.lane_valid & group.dst_valid;
      next.rt_dst_class = group.dst_class;
      next.rt_dst_index = group.dst_index;
      next.rt_dst_tag = group.dst_tag;
      next.rt_dst_old_tag = group.dst_old_tag;
      next.rt_flags_write = group.lane_valid & group.flags_write;
      next.rt_flags_tag = group.flags_new_tag;
      next.rt_flags_old_tag = group.flags_tag;
    end

    // two flushes, after which nothing unretired is retired or woken
    next.fl_valid = cycle == RELEASE_CYCLE + 250 || cycle == RELEASE_CYCLE + 480;
    if (next.fl_valid) begin
      retire_queue.delete();
      wake_pending = 0;
      retire_blocked_until = cycle + FLUSH_BLOCK;
      flushes++;
    end

    core_b <= core_a;
    core_a <= next;
    cycle++;
    if (cycle > RELEASE_CYCLE + TRAFFIC_CYCLES) begin
      report();
      $finish;
    end
  end

  // apb master of side A: CTRL writes, STATUS, FREE and map reads, and an unnamed address
  apb_state_t apb_state = APB_IDLE;
  int apb_cycle = 0;
  int apb_gap = 0;
  int apb_step = 0;

  always @(negedge apb_pclk_a) begin
    apb_inputs_t next;
    next = apb_a;
    apb_cycle++;
    next.presetn = apb_cycle > APB_RESET_CYCLES;
    case (apb_state)
      APB_IDLE: begin
        if (next.presetn && apb_gap == 0) begin
          next.psel = 1;
          next.penable = 0;
          next.pwrite = 0;
          next.pwdata = $urandom;
          case (apb_step % 8)
            0: next.paddr = 16'h2200;
            1: next.paddr = APB_ADDR_W'(32'h1000 + 512 * $urandom_range(8) + 4 * $urandom_range(64));
            2: begin
              next.paddr = 16'h0000;
              next.pwrite = 1;
              next.pwdata = 32'h1;
            end
            3: next.paddr = 16'h0004;
            4: begin
              next.paddr = 16'h0000;
              next.pwrite = 1;
              next.pwdata = 32'h0;
            end
            5: next.paddr = 16'h2204;
            6: next.paddr = 16'h3000;
            default: next.paddr = APB_ADDR_W'(32'h1000 + 512 * $urandom_range(8) + 4 * $urandom_range(64));
          endcase
          apb_step++;
          apb_state = APB_SETUP;
        end else if (apb_gap > 0) begin
          apb_gap--;
        end
      end
      APB_SETUP: begin
        next.penable = 1;
        apb_state = APB_ACCESS;
      end
      APB_ACCESS: begin
        if (seen_a.apb_pready === 1'b1) begin
          reads++;
          if (seen_a.apb_pslverr === 1'b1) read_errors++;
          else if (seen_a.apb_prdata !== '0) reads_with_data++;
          apb_state = APB_DONE;
        end
      end
      default: begin
        next.psel = 0;
        next.penable = 0;
        apb_gap = $urandom_range(2);
        apb_state = APB_IDLE;
      end
    endcase
    apb_a <= next;
  end

  always @(negedge apb_pclk_b) apb_b <= apb_a;

endmodule
