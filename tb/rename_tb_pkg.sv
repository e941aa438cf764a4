package rename_tb_pkg;

  import rename_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INT_CLASS = 0;
  localparam int VEC_CLASS = 1;
  localparam int FLAGS_CLASS = 2;
  localparam int NONE = -1000000;

  // last restore beat, in cycles after its flush
  localparam int COPY_END = 9;

  typedef struct packed {
    logic valid;
    logic [2:0] src_valid;
    logic [2:0] src_class;
    logic [2:0][4:0] src_index;
    logic dst_valid;
    logic dst_class;
    logic [4:0] dst_index;
    logic flags_read;
    logic flags_write;
    logic cb_open;
    logic [3:0] cb_cond;
    logic [1:0] cb_len;
    logic [2:0] cb_else;
    logic [15:0] payload;
  } dec_lane_t;

  typedef struct packed {
    logic valid;
    logic [2:0] src_valid;
    logic [2:0] src_class;
    logic [2:0][7:0] src_tag;
    logic [2:0] src_ready;
    logic flags_read;
    logic [7:0] flags_tag;
    logic flags_ready;
    logic dst_valid;
    logic dst_class;
    logic [4:0] dst_index;
    logic [7:0] dst_tag;
    logic [7:0] dst_old_tag;
    logic dst_old_ready;
    logic flags_write;
    logic [7:0] flags_new_tag;
    logic pred;
    logic [3:0] pred_cond;
    logic pred_inv;
    logic [15:0] payload;
  } dsp_lane_t;

  typedef struct packed {
    logic valid;
    logic cls;
    logic [7:0] tag;
    logic flags_valid;
    logic [7:0] flags_tag;
  } wk_port_t;

  typedef struct packed {
    logic valid;
    logic dst_valid;
    logic dst_class;
    logic [4:0] dst_index;
    logic [7:0] dst_tag;
    logic [7:0] dst_old_tag;
    logic flags_write;
    logic [7:0] flags_tag;
    logic [7:0] flags_old_tag;
  } rt_lane_t;

  typedef struct packed {
    logic dec_valid;
    dec_lane_t [7:0] dec;
    wk_port_t [7:0] wk;
    rt_lane_t [7:0] rt;
    logic flush;
    logic credit;
  } inputs_t;

  // one renamed operand, kept until its ready bit is known
  typedef struct packed {
    logic [1:0] cls;
    logic [7:0] tag;
    logic bypassed;
  } operand_t;

  // small xorshift generator, so stimulus does not depend on $urandom seeding
  class prng;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  class group_record;
    int accept;
    bit discarded;
    dsp_lane_t lanes [8];
    operand_t operands [8][5];
    bit [7:0] write_tag [65];
    bit write_valid [65];
    int clear_class [$];
    int clear_tag [$];
  endclass

  class rename_model;

    // renaming state as the decode side sees it
    bit [7:0] map [65];
    bit [7:0] retire_map [65];
    bit ready [3][256];
    bit [7:0] ring [3][256];
    int head [3];
    int retire_head [3];
    int tail [3];
    int credits;
    int block_left;
    int block_pos;
    bit [3:0] block_cond;
    bit [2:0] block_else;

    // error bits and mode inputs
    bit err_open;
    bit err_retire;
    bit err_credit;
    bit hold;
    bit err_clear;
    longint err_change_cycle;
    longint err_edge [3];

    // timing of events
    longint last_flush;
    longint flush_cycles [$];
    int pushes_prev [3];
    bit credit_prev;
    int discard_prev;
    int wakeups_prev [$];
    int wakeups_now [$];
    group_record pipe [$];
    group_record pending;
    bit [7:0] restore_snapshot [65];

    // map copy held in the tiles, with change history for readout checks
    bit [7:0] tile_map [65];
    localparam int HISTORY = 512;
    bit [7:0] history_value [2][65][HISTORY];
    longint history_cycle [2][65][HISTORY];
    int history_count [2][65];

    // predictions for the next cycle
    bit next_rule;
    bit next_dsp_valid;
    dsp_lane_t next_dsp [8];
    bit accepted;
    group_record last_group;

    // statistics
    longint allocations [3];
    longint retired_ops;

    function new();
      for (int t = 0; t < 2; t++)
        for (int e = 0; e < 65; e++)
          history_count[t][e] = 0;
      for (int k = 0; k < 3; k++)
        allocations[k] = 0;
      retired_ops = 0;
      hold = 0;
      err_clear = 0;
      err_open = 0;
      err_retire = 0;
      err_credit = 0;
      err_change_cycle = 0;
      reset(0);
    endfunction

    function void record(int table_index, int entry, bit [7:0] value, longint cycle);
      int slot;
      slot = history_count[table_index][entry] % HISTORY;
      history_value[table_index][entry][slot] = value;
      history_cycle[table_index][entry][slot] = cycle;
      history_count[table_index][entry]++;
    endfunction

    // value held by an entry in some cycle of [low, high]
    function bit value_seen(int table_index, int entry, bit [7:0] value, longint low, longint high);
      int count;
      int first;
      longint best_cycle;
      bit [7:0] best_value;
      bit found;
      count = history_count[table_index][entry];
      first = count > HISTORY ? count - HISTORY : 0;
      found = 0;
      best_cycle = NONE;
      best_value = 0;
      for (int n = first; n < count; n++) begin
        int slot;
        slot = n % HISTORY;
        if (history_cycle[table_index][entry][slot] <= low) begin
          if (!found || history_cycle[table_index][entry][slot] >= best_cycle) begin
            found = 1;
            best_cycle = history_cycle[table_index][entry][slot];
            best_value = history_value[table_index][entry][slot];
          end
        end else if (history_cycle[table_index][entry][slot] <= high) begin
          if (history_value[table_index][entry][slot] == value)
            return 1;
        end
      end
      // the history has wrapped past low, so any value passes
      if (!found && first > 0)
        return 1;
      return found && best_value == value;
    endfunction

    function void reset(longint cycle);
      for (int e = 0; e < 65; e++) begin
        map[e] = e < 64 ? 8'(e % 32) : 8'd0;
        retire_map[e] = map[e];
        tile_map[e] = map[e];
        record(0, e, map[e], cycle);
        record(1, e, retire_map[e], cycle);
      end
      for (int k = 0; k < 3; k++) begin
        for (int t = 0; t < 256; t++)
          ready[k][t] = 1;
        head[k] = 0;
        retire_head[k] = 0;
        pushes_prev[k] = 0;
      end
      for (int t = 0; t < NUM_INT_PREGS - 32; t++)
        ring[INT_CLASS][t] = 8'(32 + t);
      for (int t = 0; t < NUM_VEC_PREGS - 32; t++)
        ring[VEC_CLASS][t] = 8'(32 + t);
      for (int t = 0; t < NUM_FLAG_PREGS - 1; t++)
        ring[FLAGS_CLASS][t] = 8'(1 + t);
      tail[INT_CLASS] = NUM_INT_PREGS - 32;
      tail[VEC_CLASS] = NUM_VEC_PREGS - 32;
      tail[FLAGS_CLASS] = NUM_FLAG_PREGS - 1;
      credits = DSP_CREDITS;
      block_left = 0;
      block_pos = 0;
      block_cond = 0;
      block_else = 0;
      if (err_open || err_retire || err_credit)
        err_change_cycle = cycle;
      err_open = 0;
      err_retire = 0;
      err_credit = 0;
      last_flush = NONE;
      flush_cycles.delete();
      credit_prev = 0;
      discard_prev = 0;
      wakeups_prev.delete();
      wakeups_now.delete();
      pipe.delete();
      pending = null;
      next_rule = 0;
      next_dsp_valid = 0;
      for (int i = 0; i < 8; i++)
        next_dsp[i] = '0;
      accepted = 0;
      last_group = null;
    endfunction

    function int free_count(int k);
      return tail[k] - head[k];
    endfunction

    function int inflight_count(int k);
      return head[k] - retire_head[k];
    endfunction

    function bit in_copy(longint cycle);
      return last_flush != NONE && cycle >= last_flush + 1 && cycle <= last_flush + COPY_END;
    endfunction

    function bit woken(bit now, int cls, bit [7:0] tag);
      if (now) begin
        foreach (wakeups_now[n])
          if (wakeups_now[n] == cls * 256 + int'(tag))
            return 1;
      end else begin
        foreach (wakeups_prev[n])
          if (wakeups_prev[n] == cls * 256 + int'(tag))
            return 1;
      end
      return 0;
    endfunction

    function void set_error(int which, longint cycle);
      if (err_clear)
        return;
      case (which)
        0: begin
          // the core finds a nested opener in the group's cycle 1, one cycle after this model
          if (!err_open) begin
            err_change_cycle = cycle;
            err_edge[0] = cycle + 1;
          end
          err_open = 1;
        end
        1: begin
          if (!err_retire) begin
            err_change_cycle = cycle;
            err_edge[1] = cycle;
          end
          err_retire = 1;
        end
        default: begin
          if (!err_credit) begin
            err_change_cycle = cycle;
            err_edge[2] = cycle;
          end
          err_credit = 1;
        end
      endcase
    endfunction

    function void clear_errors(longint cycle);
      if (err_open || err_retire || err_credit)
        err_change_cycle = cycle;
      err_open = 0;
      err_retire = 0;
      err_credit = 0;
    endfunction

    // release 1.4: an error bit set at the end of cycle e holds dec_ready low from cycle e + 2
    function bit error_stop(longint cycle);
      return (err_open && err_edge[0] <= cycle - 2) || (err_retire && err_edge[1] <= cycle - 2) ||
             (err_credit && err_edge[2] <= cycle - 2);
    endfunction

    function bit [7:0] pop_tag(int k);
      bit [7:0] tag;
      if (free_count(k) <= 0)
        $fatal(1, "model: free list %0d empty", k);
      tag = ring[k][head[k] % 256];
      head[k]++;
      allocations[k]++;
      return tag;
    endfunction

    function operand_t lookup(group_record g, int entry, int cls);
      operand_t operand;
      operand.cls = 2'(cls);
      if (g.write_valid[entry]) begin
        operand.tag = g.write_tag[entry];
        operand.bypassed = 1;
      end else begin
        operand.tag = map[entry];
        operand.bypassed = 0;
      end
      return operand;
    endfunction

    function void rename_group(dec_lane_t [7:0] dec, longint cycle);
      group_record g;
      g = new;
      g.accept = int'(cycle);
      g.discarded = 0;
      for (int e = 0; e < 65; e++)
        g.write_valid[e] = 0;
      for (int i = 0; i < 8; i++) begin
        dec_lane_t op;
        dsp_lane_t out;
        bit pred;
        bit inv;
        bit [3:0] cond;
        int dst_entry;
        op = dec[i];
        out = '0;
        if (!op.valid) begin
          g.lanes[i] = out;
          for (int s = 0; s < 5; s++)
            g.operands[i][s] = '0;
          continue;
        end

        // conditional block
        pred = 0;
        inv = 0;
        cond = 0;
        if (op.cb_open) begin
          if (block_left > 0)
            set_error(0, cycle);
          block_cond = op.cb_cond;
          block_else = op.cb_else;
          block_left = int'(op.cb_len);
          block_pos = 1;
          pred = 1;
          cond = op.cb_cond;
        end else if (block_left > 0) begin
          pred = 1;
          cond = block_cond;
          inv = block_else[block_pos - 1];
          block_pos++;
          block_left--;
        end

        // operand lookup with in-group bypass
        for (int s = 0; s < 3; s++)
          g.operands[i][s] = lookup(g, int'(op.src_class[s]) * 32 + int'(op.src_index[s]), int'(op.src_class[s]));
        g.operands[i][3] = lookup(g, 64, FLAGS_CLASS);
        dst_entry = int'(op.dst_class) * 32 + int'(op.dst_index);
        g.operands[i][4] = lookup(g, dst_entry, int'(op.dst_class));

        out.valid = 1;
        out.src_valid = op.src_valid;
        out.src_class = op.src_class;
        for (int s = 0; s < 3; s++)
          out.src_tag[s] = g.operands[i][s].tag;
        out.flags_read = op.flags_read | pred;
        out.flags_tag = g.operands[i][3].tag;
        out.dst_valid = op.dst_valid;
        out.dst_class = op.dst_class;
        out.dst_index = op.dst_index;
        out.dst_old_tag = g.operands[i][4].tag;
        out.flags_write = op.flags_write;
        out.pred = pred;
        out.pred_cond = pred ? cond : 4'd0;
        out.pred_inv = pred & inv;
        out.payload = op.payload;

        // allocation, youngest writer wins
        if (op.dst_valid) begin
          out.dst_tag = pop_tag(int'(op.dst_class));
          g.write_tag[dst_entry] = out.dst_tag;
          g.write_valid[dst_entry] = 1;
          g.clear_class.push_back(int'(op.dst_class));
          g.clear_tag.push_back(int'(out.dst_tag));
        end
        if (op.flags_write) begin
          out.flags_new_tag = pop_tag(FLAGS_CLASS);
          g.write_tag[64] = out.flags_new_tag;
          g.write_valid[64] = 1;
          g.clear_class.push_back(FLAGS_CLASS);
          g.clear_tag.push_back(int'(out.flags_new_tag));
        end
        g.lanes[i] = out;
      end
      for (int e = 0; e < 65; e++)
        if (g.write_valid[e])
          map[e] = g.write_tag[e];
      pipe.push_back(g);
      last_group = g;
    endfunction

    // ready bits of the group accepted in the previous cycle
    function void finish_ready(group_record g);
      for (int i = 0; i < 8; i++) begin
        bit r [5];
        if (!g.lanes[i].valid)
          continue;
        for (int s = 0; s < 5; s++) begin
          operand_t operand;
          operand = g.operands[i][s];
          if (operand.bypassed)
            r[s] = woken(1, int'(operand.cls), operand.tag);
          else
            r[s] = ready[operand.cls][operand.tag] || woken(0, int'(operand.cls), operand.tag) ||
                   woken(1, int'(operand.cls), operand.tag);
        end
        g.lanes[i].src_ready = {r[2], r[1], r[0]};
        g.lanes[i].flags_ready = r[3];
        g.lanes[i].dst_old_ready = r[4];
      end
    endfunction

    // inputs presented in one cycle, and the prediction for the next
    function void step(inputs_t in, bit ready_seen, longint cycle);
      bit rule_free;
      bit rule_credit;
      int pushes_now [3];
      int discard_now;
      int new_credits;
      group_record previous;

      accepted = in.dec_valid && ready_seen;

      // dec_ready rule terms, from the state during this cycle
      rule_free = 1;
      for (int k = 0; k < 3; k++)
        if (free_count(k) - pushes_prev[k] - (accepted ? 8 : 0) < 8)
          rule_free = 0;
      rule_credit = credits - (accepted ? 1 : 0) + (credit_prev ? 1 : 0) >= 1;

      wakeups_now.delete();
      for (int p = 0; p < 8; p++) begin
        if (in.wk[p].valid)
          wakeups_now.push_back(int'(in.wk[p].cls) * 256 + int'(in.wk[p].tag));
        if (in.wk[p].flags_valid)
          wakeups_now.push_back(FLAGS_CLASS * 256 + int'(in.wk[p].flags_tag));
      end

      previous = pending;
      pending = null;
      if (previous != null)
        finish_ready(previous);

      if (accepted) begin
        rename_group(in.dec, cycle);
        pending = last_group;
      end

      // tile map: group writes one cycle after acceptance, then restore beats
      if (previous != null)
        for (int e = 0; e < 65; e++)
          if (previous.write_valid[e] && tile_map[e] != previous.write_tag[e]) begin
            tile_map[e] = previous.write_tag[e];
            record(0, e, tile_map[e], cycle + 1);
          end
      if (last_flush != NONE && cycle >= last_flush + 2 && cycle <= last_flush + COPY_END) begin
        int beat;
        beat = int'(cycle - last_flush - 2);
        for (int e = beat * 8; e < beat * 8 + 8; e++)
          if (tile_map[e] != restore_snapshot[e]) begin
            tile_map[e] = restore_snapshot[e];
            record(0, e, tile_map[e], cycle + 1);
          end
        if (beat == 0 && tile_map[64] != restore_snapshot[64]) begin
          tile_map[64] = restore_snapshot[64];
          record(0, 64, tile_map[64], cycle + 1);
        end
      end

      // retire, ignored during a restore copy
      for (int k = 0; k < 3; k++)
        pushes_now[k] = 0;
      if (in.rt != '0 && in_copy(cycle)) begin
        bit any;
        any = 0;
        for (int i = 0; i < 8; i++)
          any |= in.rt[i].valid;
        if (any)
          set_error(1, cycle);
      end else begin
        for (int i = 0; i < 8; i++) begin
          rt_lane_t r;
          r = in.rt[i];
          if (!r.valid)
            continue;
          retired_ops++;
          if (r.dst_valid) begin
            int k;
            int e;
            k = int'(r.dst_class);
            e = k * 32 + int'(r.dst_index);
            retire_map[e] = r.dst_tag;
            record(1, e, r.dst_tag, cycle + 1);
            ring[k][tail[k] % 256] = r.dst_old_tag;
            tail[k]++;
            retire_head[k]++;
            pushes_now[k]++;
          end
          if (r.flags_write) begin
            retire_map[64] = r.flags_tag;
            record(1, 64, r.flags_tag, cycle + 1);
            ring[FLAGS_CLASS][tail[FLAGS_CLASS] % 256] = r.flags_old_tag;
            tail[FLAGS_CLASS]++;
            retire_head[FLAGS_CLASS]++;
            pushes_now[FLAGS_CLASS]++;
          end
        end
      end

      // flush, after the retire of this cycle
      discard_now = 0;
      if (in.flush) begin
        foreach (pipe[n])
          if (!pipe[n].discarded && pipe[n].accept >= cycle - 2) begin
            pipe[n].discarded = 1;
            discard_now++;
          end
        for (int k = 0; k < 3; k++)
          head[k] = retire_head[k];
        for (int e = 0; e < 65; e++) begin
          map[e] = retire_map[e];
          restore_snapshot[e] = retire_map[e];
        end
        block_left = 0;
        last_flush = cycle;
        flush_cycles.push_back(cycle);
        if (flush_cycles.size() > 16)
          void'(flush_cycles.pop_front());
      end

      // credits, held at DSP_CREDITS when they would exceed it
      new_credits = credits - (accepted ? 1 : 0) + (credit_prev ? 1 : 0) + discard_prev;
      if (new_credits > DSP_CREDITS) begin
        new_credits = DSP_CREDITS;
        set_error(2, cycle);
      end
      credits = new_credits;
      credit_prev = in.credit;
      discard_prev = discard_now;

      // ready table at the end of this cycle, the clears after the sets
      foreach (wakeups_prev[n])
        ready[wakeups_prev[n] / 256][wakeups_prev[n] % 256] = 1;
      if (previous != null)
        foreach (previous.clear_tag[n])
          ready[previous.clear_class[n]][previous.clear_tag[n]] = 0;
      wakeups_prev = wakeups_now;

      for (int k = 0; k < 3; k++)
        pushes_prev[k] = pushes_now[k];

      if (err_clear)
        clear_errors(cycle);

      // dec_ready for the next cycle, low until nine cycles after the last flush
      next_rule = !in.flush && !in_copy(cycle + 1) && rule_free && rule_credit;

      // dispatch output for the next cycle
      next_dsp_valid = 0;
      for (int i = 0; i < 8; i++)
        next_dsp[i] = '0;
      while (pipe.size() > 0 && pipe[0].accept < cycle - 2)
        void'(pipe.pop_front());
      if (pipe.size() > 0 && pipe[0].accept == cycle - 2 && !pipe[0].discarded) begin
        next_dsp_valid = 1;
        for (int i = 0; i < 8; i++)
          next_dsp[i] = pipe[0].lanes[i];
      end
    endfunction

    function bit next_dec_ready();
      return next_rule && !hold;
    endfunction

    function bit [31:0] status_errors();
      return {25'd0, err_credit, err_retire, err_open, 4'd0};
    endfunction

  endclass

  // one op held by the back end between dispatch and retire
  typedef struct packed {
    int dispatch;
    int wake_at;
    int retire_at;
    int woken_cycle;
    logic held;
    logic dst_valid;
    logic dst_class;
    logic [4:0] dst_index;
    logic [7:0] dst_tag;
    logic [7:0] dst_old_tag;
    logic flags_write;
    logic [7:0] flags_tag;
    logic [7:0] flags_old_tag;
  } backend_op_t;

  class backend_model;
    prng random;
    backend_op_t rob [$];
    int credit_at [$];
    int held [$];

    // settings
    int wake_min = 1;
    int wake_max = 6;
    int retire_min = 2;
    int retire_max = 14;
    int retire_width = 8;
    int retire_percent = 100;
    int credit_min = 1;
    int credit_max = 2;
    bit retire_stall;
    bit credit_stall;
    bit wake_stall;
    bit whole_groups;

    // scoreboard: allocation and wakeup cycles of each tag's current value
    int alloc_cycle [3][256];
    int wake_cycle [3][256];
    bit live [3][256];
    longint wakeups_presented;
    longint flags_wakeups_presented;
    longint port_register [8];
    longint port_flags [8];
    longint port_both [8];

    function new(int seed);
      random = new(seed);
      retire_stall = 0;
      credit_stall = 0;
      wake_stall = 0;
      whole_groups = 0;
      wakeups_presented = 0;
      flags_wakeups_presented = 0;
      for (int p = 0; p < 8; p++) begin
        port_register[p] = 0;
        port_flags[p] = 0;
        port_both[p] = 0;
      end
      reset();
    endfunction

    function void reset();
      rob.delete();
      credit_at.delete();
      held.delete();
      for (int k = 0; k < 3; k++)
        for (int t = 0; t < 256; t++) begin
          alloc_cycle[k][t] = NONE;
          wake_cycle[k][t] = NONE;
          live[k][t] = k == FLAGS_CLASS ? t == 0 : t < 32;
        end
    endfunction

    // value of a tag available by the end of a cycle
    function bit available(int cls, bit [7:0] tag, int cycle);
      if (alloc_cycle[cls][tag] == NONE)
        return 1;
      return wake_cycle[cls][tag] > alloc_cycle[cls][tag] && wake_cycle[cls][tag] <= cycle;
    endfunction

    function int last_retire_at();
      return rob.size() > 0 ? rob[rob.size() - 1].retire_at : NONE;
    endfunction

    // a group presented on dispatch, returning an error message or an empty string
    function string dispatch(dsp_lane_t lanes [8], int cycle, bit check_ready);
      int retire_at;
      int group_retire;
      group_retire = cycle + random.range(retire_min, retire_max);
      if (rob.size() > 0 && rob[rob.size() - 1].retire_at > group_retire)
        group_retire = rob[rob.size() - 1].retire_at;
      for (int i = 0; i < 8; i++) begin
        dsp_lane_t l;
        backend_op_t op;
        l = lanes[i];
        if (!l.valid)
          continue;

        // operand ready bits against the stated window
        if (check_ready) begin
          for (int s = 0; s < 5; s++) begin
            int cls;
            bit [7:0] tag;
            bit seen;
            if (s < 3) begin
              cls = int'(l.src_class[s]);
              tag = l.src_tag[s];
              seen = l.src_ready[s];
            end else if (s == 3) begin
              cls = FLAGS_CLASS;
              tag = l.flags_tag;
              seen = l.flags_ready;
            end else begin
              cls = int'(l.dst_class);
              tag = l.dst_old_tag;
              seen = l.dst_old_ready;
            end
            if (seen != available(cls, tag, cycle - 2))
              return $sformatf("lane %0d operand %0d class %0d tag %0d: ready %0d but value available by p-2 is %0d (allocated %0d, woken %0d)",
                               i, s, cls, tag, seen, available(cls, tag, cycle - 2), alloc_cycle[cls][tag], wake_cycle[cls][tag]);
          end
        end

        // new tags must not be live
        if (l.dst_valid) begin
          if (live[l.dst_class][l.dst_tag])
            return $sformatf("lane %0d allocated live tag %0d of class %0d", i, l.dst_tag, l.dst_class);
          live[l.dst_class][l.dst_tag] = 1;
          alloc_cycle[l.dst_class][l.dst_tag] = cycle - 3;
        end
        if (l.flags_write) begin
          if (live[FLAGS_CLASS][l.flags_new_tag])
            return $sformatf("lane %0d allocated live flags tag %0d", i, l.flags_new_tag);
          live[FLAGS_CLASS][l.flags_new_tag] = 1;
          alloc_cycle[FLAGS_CLASS][l.flags_new_tag] = cycle - 3;
        end

        op.dispatch = cycle;
        op.wake_at = cycle + random.range(wake_min, wake_max);
        retire_at = whole_groups ? group_retire : cycle + random.range(retire_min, retire_max);
        if (rob.size() > 0 && rob[rob.size() - 1].retire_at > retire_at)
          retire_at = rob[rob.size() - 1].retire_at;
        op.retire_at = retire_at;
        op.woken_cycle = (l.dst_valid || l.flags_write) ? NONE : cycle;
        op.held = 0;
        foreach (held[n])
          if ((l.dst_valid && held[n] == int'(l.dst_class) * 256 + int'(l.dst_tag)) ||
              (l.flags_write && held[n] == FLAGS_CLASS * 256 + int'(l.flags_new_tag)))
            op.held = 1;
        op.dst_valid = l.dst_valid;
        op.dst_class = l.dst_class;
        op.dst_index = l.dst_index;
        op.dst_tag = l.dst_tag;
        op.dst_old_tag = l.dst_old_tag;
        op.flags_write = l.flags_write;
        op.flags_tag = l.flags_new_tag;
        op.flags_old_tag = l.flags_tag;
        rob.push_back(op);
      end
      credit_at.push_back(cycle + random.range(credit_min, credit_max));
      return "";
    endfunction

    function void retire(int cycle, bit allowed, output rt_lane_t [7:0] rt);
      int width;
      rt = '0;
      if (!allowed || retire_stall || !random.chance(retire_percent))
        return;
      width = whole_groups ? 8 : random.range(1, retire_width);
      for (int i = 0; i < width; i++) begin
        backend_op_t op;
        if (rob.size() == 0)
          break;
        op = rob[0];
        if (op.retire_at > cycle || op.woken_cycle == NONE || op.woken_cycle >= cycle)
          break;
        rt[i].valid = 1;
        rt[i].dst_valid = op.dst_valid;
        rt[i].dst_class = op.dst_class;
        rt[i].dst_index = op.dst_index;
        rt[i].dst_tag = op.dst_tag;
        rt[i].dst_old_tag = op.dst_old_tag;
        rt[i].flags_write = op.flags_write;
        rt[i].flags_tag = op.flags_tag;
        rt[i].flags_old_tag = op.flags_old_tag;
        if (op.dst_valid)
          live[op.dst_class][op.dst_old_tag] = 0;
        if (op.flags_write)
          live[FLAGS_CLASS][op.flags_old_tag] = 0;
        void'(rob.pop_front());
      end
    endfunction

    // every op not retired is dropped, and its new tags are free again
    function void flush();
      foreach (rob[n]) begin
        if (rob[n].dst_valid)
          live[rob[n].dst_class][rob[n].dst_tag] = 0;
        if (rob[n].flags_write)
          live[FLAGS_CLASS][rob[n].flags_tag] = 0;
      end
      rob.delete();
    endfunction

    function void wake(int cycle, output wk_port_t [7:0] wk);
      int ports [8];
      int used;
      wk = '0;
      if (wake_stall)
        return;
      for (int p = 0; p < 8; p++)
        ports[p] = p;
      for (int p = 7; p > 0; p--) begin
        int q;
        int t;
        q = random.range(0, p);
        t = ports[p];
        ports[p] = ports[q];
        ports[q] = t;
      end
      used = 0;
      foreach (rob[n]) begin
        int p;
        if (used == 8)
          break;
        if (rob[n].woken_cycle != NONE || rob[n].wake_at > cycle || rob[n].held)
          continue;
        p = ports[used];
        used++;
        if (rob[n].dst_valid) begin
          wk[p].valid = 1;
          wk[p].cls = rob[n].dst_class;
          wk[p].tag = rob[n].dst_tag;
          wake_cycle[rob[n].dst_class][rob[n].dst_tag] = cycle;
          wakeups_presented++;
          port_register[p]++;
        end
        if (rob[n].flags_write) begin
          wk[p].flags_valid = 1;
          wk[p].flags_tag = rob[n].flags_tag;
          wake_cycle[FLAGS_CLASS][rob[n].flags_tag] = cycle;
          flags_wakeups_presented++;
          port_flags[p]++;
        end
        if (rob[n].dst_valid && rob[n].flags_write)
          port_both[p]++;
        rob[n].woken_cycle = cycle;
      end
    endfunction

    // a wakeup presented by a directed test for a held op
    function void note_wakeup(int cls, bit [7:0] tag, int cycle);
      wake_cycle[cls][tag] = cycle;
      foreach (rob[n])
        if (rob[n].held && ((cls < 2 && rob[n].dst_valid && int'(rob[n].dst_class) == cls && rob[n].dst_tag == tag) ||
                            (cls == FLAGS_CLASS && rob[n].flags_write && rob[n].flags_tag == tag))) begin
          rob[n].woken_cycle = cycle;
          rob[n].held = 0;
        end
    endfunction

    function bit credit(int cycle);
      if (credit_stall || credit_at.size() == 0 || credit_at[0] > cycle)
        return 0;
      void'(credit_at.pop_front());
      return 1;
    endfunction

  endclass

endpackage
