module rename_ingress
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic scan_en,

  // decode port
  input  logic dec_valid,
  output logic dec_ready,
  input  logic [NUM_LANES-1:0] dec_lane_valid,
  input  logic [NUM_LANES*NUM_SRCS-1:0] dec_src_valid,
  input  logic [NUM_LANES*NUM_SRCS-1:0] dec_src_class,
  input  logic [NUM_LANES*NUM_SRCS*INDEX_W-1:0] dec_src_index,
  input  logic [NUM_LANES-1:0] dec_dst_valid,
  input  logic [NUM_LANES-1:0] dec_dst_class,
  input  logic [NUM_LANES*INDEX_W-1:0] dec_dst_index,
  input  logic [NUM_LANES-1:0] dec_flags_read,
  input  logic [NUM_LANES-1:0] dec_flags_write,
  input  logic [NUM_LANES-1:0] dec_cb_open,
  input  logic [NUM_LANES*4-1:0] dec_cb_cond,
  input  logic [NUM_LANES*2-1:0] dec_cb_len,
  input  logic [NUM_LANES*3-1:0] dec_cb_else,
  input  logic [NUM_LANES*PAYLOAD_W-1:0] dec_payload,

  // admission terms
  input  logic hold,
  input  logic fl_valid,
  input  logic flush_q,
  input  logic copy_busy,
  input  logic credit_q,
  input  logic pl_valid,
  input  logic out_valid,
  input  logic [8:0] int_free_count,
  input  logic [8:0] vec_free_count,
  input  logic [8:0] flags_free_count,
  input  logic err_clear,
  output logic err_credit,
  input  logic err_open,
  input  logic err_retire,

  // IN register, group control
  output logic in_valid,
  output logic [NUM_LANES-1:0] in_lane_valid,
  output logic [NUM_LANES-1:0] in_dst_write,
  output logic [NUM_LANES-1:0] in_flags_write,
  output logic [3:0] in_int_count,
  output logic [3:0] in_vec_count,
  output logic [3:0] in_flags_count,
  output logic [NUM_LANES*NUM_LANES-1:0] in_dst_slot,
  output logic [NUM_LANES*NUM_LANES-1:0] in_flags_slot,

  // IN register, lane fields
  output logic [NUM_LANES*NUM_SRCS-1:0] in_src_valid,
  output logic [NUM_LANES*NUM_SRCS-1:0] in_src_class,
  output logic [NUM_LANES*NUM_SRCS*INDEX_W-1:0] in_src_index,
  output logic [NUM_LANES-1:0] in_dst_class,
  output logic [NUM_LANES*INDEX_W-1:0] in_dst_index,
  output logic [NUM_LANES-1:0] in_flags_read,
  output logic [NUM_LANES-1:0] in_cb_open,
  output logic [NUM_LANES*4-1:0] in_cb_cond,
  output logic [NUM_LANES*2-1:0] in_cb_len,
  output logic [NUM_LANES*3-1:0] in_cb_else,
  output logic [NUM_LANES*PAYLOAD_W-1:0] in_payload
);

  // lanes 1 to 7 keep window slots 0 to lane, lane 0 always takes slot 0
  localparam int SLOT_BITS = NUM_LANES * (NUM_LANES + 1) / 2 - 1;
  localparam int LANE_W = NUM_SRCS * (2 + INDEX_W) + 1 + INDEX_W + 1 + 1 + 4 + 2 + 3 + PAYLOAD_W;

  logic dec_ready_q;
  logic accept;
  logic [NUM_LANES-1:0] int_write;
  logic [NUM_LANES-1:0] vec_write;
  logic [NUM_LANES-1:0] flags_write;
  logic [3:0] int_count;
  logic [3:0] vec_count;
  logic [3:0] flags_count;
  logic [2*SLOT_BITS-1:0] slot_d;
  logic [2*SLOT_BITS-1:0] slot_q;
  logic [3:0] credits;
  logic [1:0] returned;
  logic [4:0] credit_sum;
  logic [4:0] credit_total;
  logic allow;
  logic idle_ok;
  logic busy_ok;

  function automatic logic [3:0] count_ones(logic [NUM_LANES-1:0] bits);
    count_ones = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      count_ones = count_ones + 4'(bits[lane]);
    end
  endfunction

  assign dec_ready = dec_ready_q & run;
  assign accept = dec_valid & dec_ready;

  // writers by class
  assign int_write = dec_lane_valid & dec_dst_valid & ~dec_dst_class;
  assign vec_write = dec_lane_valid & dec_dst_valid & dec_dst_class;
  assign flags_write = dec_lane_valid & dec_flags_write;

  assign int_count = count_ones(int_write);
  assign vec_count = count_ones(vec_write);
  assign flags_count = count_ones(flags_write);

  // group control
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_lane_valid <= '0;
      in_dst_write <= '0;
      in_flags_write <= '0;
      in_int_count <= '0;
      in_vec_count <= '0;
      in_flags_count <= '0;
    end else begin
      in_valid <= accept;
      in_lane_valid <= {NUM_LANES{accept}} & dec_lane_valid;
      in_dst_write <= {NUM_LANES{accept}} & dec_lane_valid & dec_dst_valid;
      in_flags_write <= {NUM_LANES{accept}} & flags_write;
      in_int_count <= accept ? int_count : 4'd0;
      in_vec_count <= accept ? vec_count : 4'd0;
      in_flags_count <= accept ? flags_count : 4'd0;
    end
  end

  // window slots, kept one-hot so that cycle 1 only selects
  stage_register #(
    .WIDTH(2 * SLOT_BITS)
  ) u_slot_register (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .d(slot_d),
    .q(slot_q)
  );

  assign in_dst_slot[0 +: NUM_LANES] = NUM_LANES'(1);
  assign in_flags_slot[0 +: NUM_LANES] = NUM_LANES'(1);

  // slot of each lane: the older writers of its class
  for (genvar lane = 1; lane < NUM_LANES; lane++) begin : g_slot
    localparam int BASE = (lane - 1) * (lane + 2) / 2;
    localparam logic [NUM_LANES-1:0] OLDER = NUM_LANES'((1 << lane) - 1);

    logic [3:0] dst_older;
    logic [3:0] flags_older;

    assign dst_older = dec_dst_class[lane] ? count_ones(vec_write & OLDER) : count_ones(int_write & OLDER);
    assign flags_older = count_ones(flags_write & OLDER);

    for (genvar slot = 0; slot <= lane; slot++) begin : g_bit
      assign slot_d[BASE+slot] = dst_older == 4'(slot);
      assign slot_d[SLOT_BITS+BASE+slot] = flags_older == 4'(slot);
    end

    assign in_dst_slot[lane*NUM_LANES +: NUM_LANES] = NUM_LANES'(slot_q[BASE +: lane+1]);
    assign in_flags_slot[lane*NUM_LANES +: NUM_LANES] = NUM_LANES'(slot_q[SLOT_BITS+BASE +: lane+1]);
  end

  // lane fields
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [LANE_W-1:0] lane_d;
    logic [LANE_W-1:0] lane_q;

    assign lane_d = {
      dec_src_valid[lane*NUM_SRCS +: NUM_SRCS],
      dec_src_class[lane*NUM_SRCS +: NUM_SRCS],
      dec_src_index[lane*NUM_SRCS*INDEX_W +: NUM_SRCS*INDEX_W],
      dec_dst_class[lane],
      dec_dst_index[lane*INDEX_W +: INDEX_W],
      dec_flags_read[lane],
      dec_cb_open[lane],
      dec_cb_cond[lane*4 +: 4],
      dec_cb_len[lane*2 +: 2],
      dec_cb_else[lane*3 +: 3],
      dec_payload[lane*PAYLOAD_W +: PAYLOAD_W]
    };

    stage_register #(
      .WIDTH(LANE_W)
    ) u_lane_register (
      .clk(clk),
      .enable(accept & dec_lane_valid[lane]),
      .scan_en(scan_en),
      .d(lane_d),
      .q(lane_q)
    );

    assign {
      in_src_valid[lane*NUM_SRCS +: NUM_SRCS],
      in_src_class[lane*NUM_SRCS +: NUM_SRCS],
      in_src_index[lane*NUM_SRCS*INDEX_W +: NUM_SRCS*INDEX_W],
      in_dst_class[lane],
      in_dst_index[lane*INDEX_W +: INDEX_W],
      in_flags_read[lane],
      in_cb_open[lane],
      in_cb_cond[lane*4 +: 4],
      in_cb_len[lane*2 +: 2],
      in_cb_else[lane*3 +: 3],
      in_payload[lane*PAYLOAD_W +: PAYLOAD_W]
    } = lane_q;
  end

  // dispatch credits
  assign returned = flush_q ? 2'(in_valid) + 2'(pl_valid) + 2'(out_valid) : 2'd0;
  assign credit_sum = {1'b0, credits} + 5'(credit_q);
  assign credit_total = credit_sum + 5'(returned) - 5'(accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(DSP_CREDITS);
      err_credit <= 1'b0;
    end else begin
      if (credit_total > 5'(DSP_CREDITS)) begin
        credits <= 4'(DSP_CREDITS);
      end else begin
        credits <= credit_total[3:0];
      end
      err_credit <= ~err_clear & (err_credit | (credit_total > 5'(DSP_CREDITS)));
    end
  end

  // dec_ready for the next cycle, with and without a group accepted now; a recorded protocol error stops
  // renaming as HOLD does, until ERR_CLEAR or a core reset clears it (release 1.4)
  assign allow = ~hold & ~err_open & ~err_retire & ~err_credit & ~fl_valid & ~flush_q & ~copy_busy;

  assign idle_ok = (int_free_count >= 9'(in_int_count) + 9'(NUM_LANES))
                 & (vec_free_count >= 9'(in_vec_count) + 9'(NUM_LANES))
                 & (flags_free_count >= 9'(in_flags_count) + 9'(NUM_LANES))
                 & (credit_sum >= 5'd1);

  assign busy_ok = (int_free_count >= 9'(in_int_count) + 9'(2 * NUM_LANES))
                 & (vec_free_count >= 9'(in_vec_count) + 9'(2 * NUM_LANES))
                 & (flags_free_count >= 9'(in_flags_count) + 9'(2 * NUM_LANES))
                 & (credit_sum >= 5'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_ready_q <= 1'b0;
    end else begin
      dec_ready_q <= allow & (accept ? busy_ok : idle_ok);
    end
  end

endmodule
