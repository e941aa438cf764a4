module rename
  import rename_pkg::*;
(
  // core clock and reset
  input  logic clk,
  input  logic rst_n,

  // decode, north edge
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

  // dispatch, south edge
  output logic dsp_valid,
  output logic [NUM_LANES-1:0] dsp_lane_valid,
  output logic [NUM_LANES*NUM_SRCS-1:0] dsp_src_valid,
  output logic [NUM_LANES*NUM_SRCS-1:0] dsp_src_class,
  output logic [NUM_LANES*NUM_SRCS*TAG_W-1:0] dsp_src_tag,
  output logic [NUM_LANES*NUM_SRCS-1:0] dsp_src_ready,
  output logic [NUM_LANES-1:0] dsp_flags_read,
  output logic [NUM_LANES*TAG_W-1:0] dsp_flags_tag,
  output logic [NUM_LANES-1:0] dsp_flags_ready,
  output logic [NUM_LANES-1:0] dsp_dst_valid,
  output logic [NUM_LANES-1:0] dsp_dst_class,
  output logic [NUM_LANES*INDEX_W-1:0] dsp_dst_index,
  output logic [NUM_LANES*TAG_W-1:0] dsp_dst_tag,
  output logic [NUM_LANES*TAG_W-1:0] dsp_dst_old_tag,
  output logic [NUM_LANES-1:0] dsp_dst_old_ready,
  output logic [NUM_LANES-1:0] dsp_flags_write,
  output logic [NUM_LANES*TAG_W-1:0] dsp_flags_new_tag,
  output logic [NUM_LANES-1:0] dsp_pred,
  output logic [NUM_LANES*4-1:0] dsp_pred_cond,
  output logic [NUM_LANES-1:0] dsp_pred_inv,
  output logic [NUM_LANES*PAYLOAD_W-1:0] dsp_payload,
  input  logic dsp_credit,

  // wakeup, east edge
  input  logic [NUM_LANES-1:0] wk_valid,
  input  logic [NUM_LANES-1:0] wk_class,
  input  logic [NUM_LANES*TAG_W-1:0] wk_tag,
  input  logic [NUM_LANES-1:0] wk_flags_valid,
  input  logic [NUM_LANES*TAG_W-1:0] wk_flags_tag,

  // retire, east edge
  input  logic [NUM_LANES-1:0] rt_valid,
  input  logic [NUM_LANES-1:0] rt_dst_valid,
  input  logic [NUM_LANES-1:0] rt_dst_class,
  input  logic [NUM_LANES*INDEX_W-1:0] rt_dst_index,
  input  logic [NUM_LANES*TAG_W-1:0] rt_dst_tag,
  input  logic [NUM_LANES*TAG_W-1:0] rt_dst_old_tag,
  input  logic [NUM_LANES-1:0] rt_flags_write,
  input  logic [NUM_LANES*TAG_W-1:0] rt_flags_tag,
  input  logic [NUM_LANES*TAG_W-1:0] rt_flags_old_tag,

  // flush, east edge
  input  logic fl_valid,

  // apb, west edge
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [APB_ADDR_W-1:0] apb_paddr,
  input  logic [APB_DATA_W-1:0] apb_pwdata,
  output logic [APB_DATA_W-1:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // scan, west edge
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // core reset, control crossings
  logic run;
  logic rst;
  logic apb_hold;
  logic apb_err_clear;
  logic hold;
  logic err_clear;

  // IN register
  logic in_valid;
  logic [NUM_LANES-1:0] in_lane_valid;
  logic [NUM_LANES-1:0] in_dst_write;
  logic [NUM_LANES-1:0] in_flags_write;
  logic [3:0] in_int_count;
  logic [3:0] in_vec_count;
  logic [3:0] in_flags_count;
  logic [NUM_LANES*NUM_LANES-1:0] in_dst_slot;
  logic [NUM_LANES*NUM_LANES-1:0] in_flags_slot;
  logic [NUM_LANES*NUM_SRCS-1:0] in_src_valid;
  logic [NUM_LANES*NUM_SRCS-1:0] in_src_class;
  logic [NUM_LANES*NUM_SRCS*INDEX_W-1:0] in_src_index;
  logic [NUM_LANES-1:0] in_dst_class;
  logic [NUM_LANES*INDEX_W-1:0] in_dst_index;
  logic [NUM_LANES-1:0] in_flags_read;
  logic [NUM_LANES-1:0] in_cb_open;
  logic [NUM_LANES*4-1:0] in_cb_cond;
  logic [NUM_LANES*2-1:0] in_cb_len;
  logic [NUM_LANES*3-1:0] in_cb_else;
  logic [NUM_LANES*PAYLOAD_W-1:0] in_payload;

  // allocation and broadcast
  logic [NUM_LANES*TAG_W-1:0] int_window;
  logic [NUM_LANES*TAG_W-1:0] vec_window;
  logic [NUM_LANES*TAG_W-1:0] flags_window;
  logic [8:0] int_free_count;
  logic [8:0] vec_free_count;
  logic [8:0] flags_free_count;
  logic [3:0] int_alloc_count;
  logic [3:0] vec_alloc_count;
  logic [3:0] flags_alloc_count;
  logic [NUM_LANES-1:0] bc_dst_valid;
  logic [NUM_LANES-1:0] bc_dst_class;
  logic [NUM_LANES*INDEX_W-1:0] bc_dst_index;
  logic [NUM_LANES*TAG_W-1:0] bc_dst_tag;
  logic [NUM_LANES-1:0] bc_flags_valid;
  logic [NUM_LANES*TAG_W-1:0] bc_flags_tag;

  // predication
  logic [NUM_LANES-1:0] pred;
  logic [NUM_LANES*4-1:0] pred_cond;
  logic [NUM_LANES-1:0] pred_inv;

  // tile operands
  logic [NUM_LANES*NUM_SRCS*TAG_W-1:0] opd_src_tag;
  logic [NUM_LANES*NUM_SRCS-1:0] opd_src_ready;
  logic [NUM_LANES*TAG_W-1:0] opd_flags_tag;
  logic [NUM_LANES-1:0] opd_flags_ready;
  logic [NUM_LANES*TAG_W-1:0] opd_old_tag;
  logic [NUM_LANES-1:0] opd_old_ready;
  logic pl_valid;
  logic out_valid;

  // events
  logic [NUM_LANES-1:0] wk_valid_q;
  logic [NUM_LANES-1:0] wk_class_q;
  logic [NUM_LANES*TAG_W-1:0] wk_tag_q;
  logic [NUM_LANES-1:0] wk_flags_valid_q;
  logic [NUM_LANES*TAG_W-1:0] wk_flags_tag_q;
  logic flush_q;
  logic credit_q;
  logic copy_busy;
  logic [NUM_LANES-1:0] int_push_valid;
  logic [NUM_LANES-1:0] vec_push_valid;
  logic [NUM_LANES*TAG_W-1:0] dst_push_tag;
  logic [NUM_LANES-1:0] flags_push_valid;
  logic [NUM_LANES*TAG_W-1:0] flags_push_tag;
  logic [3:0] int_retire_count;
  logic [3:0] vec_retire_count;
  logic [3:0] flags_retire_count;
  logic [NUM_LANES-1:0] map_write;
  logic [NUM_LANES-1:0] map_class;
  logic [NUM_LANES*INDEX_W-1:0] map_index;
  logic [NUM_LANES*TAG_W-1:0] map_tag;
  logic [NUM_LANES-1:0] map_flags_write;
  logic [NUM_LANES*TAG_W-1:0] map_flags_tag;
  logic rs_valid;
  logic [2:0] rs_beat;
  logic [RESTORE_BEATS*TAG_W-1:0] rs_tag;
  logic [TAG_W-1:0] rs_flags_tag;

  // errors
  logic err_open;
  logic err_retire;
  logic err_credit;

  // map readout
  logic map_request;
  logic [3:0] map_tile;
  logic [MAP_INDEX_W-1:0] map_entry;
  logic map_ack;
  logic map_error;
  logic [TAG_W-1:0] map_data;
  logic [MAP_INDEX_W-1:0] ro_index;
  logic [NUM_LANES*TAG_W-1:0] tile_ro_data;
  logic [TAG_W-1:0] retire_ro_data;

  rename_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .rst(rst)
  );

  sync_bit u_hold_sync (
    .clk(clk),
    .d(apb_hold),
    .q(hold)
  );

  sync_bit u_err_clear_sync (
    .clk(clk),
    .d(apb_err_clear),
    .q(err_clear)
  );

  // cycle 0
  rename_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .run(run),
    .scan_en(scan_en),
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
    .hold(hold),
    .fl_valid(fl_valid),
    .flush_q(flush_q),
    .copy_busy(copy_busy),
    .credit_q(credit_q),
    .pl_valid(pl_valid),
    .out_valid(out_valid),
    .int_free_count(int_free_count),
    .vec_free_count(vec_free_count),
    .flags_free_count(flags_free_count),
    .err_clear(err_clear),
    .err_credit(err_credit),
    .err_open(err_open),
    .err_retire(err_retire),
    .in_valid(in_valid),
    .in_lane_valid(in_lane_valid),
    .in_dst_write(in_dst_write),
    .in_flags_write(in_flags_write),
    .in_int_count(in_int_count),
    .in_vec_count(in_vec_count),
    .in_flags_count(in_flags_count),
    .in_dst_slot(in_dst_slot),
    .in_flags_slot(in_flags_slot),
    .in_src_valid(in_src_valid),
    .in_src_class(in_src_class),
    .in_src_index(in_src_index),
    .in_dst_class(in_dst_class),
    .in_dst_index(in_dst_index),
    .in_flags_read(in_flags_read),
    .in_cb_open(in_cb_open),
    .in_cb_cond(in_cb_cond),
    .in_cb_len(in_cb_len),
    .in_cb_else(in_cb_else),
    .in_payload(in_payload)
  );

  // cycle 1
  rename_alloc u_alloc (
    .in_dst_write(in_dst_write),
    .in_dst_class(in_dst_class),
    .in_dst_index(in_dst_index),
    .in_dst_slot(in_dst_slot),
    .in_flags_write(in_flags_write),
    .in_flags_slot(in_flags_slot),
    .in_int_count(in_int_count),
    .in_vec_count(in_vec_count),
    .in_flags_count(in_flags_count),
    .int_window(int_window),
    .vec_window(vec_window),
    .flags_window(flags_window),
    .int_alloc_count(int_alloc_count),
    .vec_alloc_count(vec_alloc_count),
    .flags_alloc_count(flags_alloc_count),
    .bc_dst_valid(bc_dst_valid),
    .bc_dst_class(bc_dst_class),
    .bc_dst_index(bc_dst_index),
    .bc_dst_tag(bc_dst_tag),
    .bc_flags_valid(bc_flags_valid),
    .bc_flags_tag(bc_flags_tag)
  );

  rename_cond_block u_cond_block (
    .clk(clk),
    .rst(rst),
    .flush_q(flush_q),
    .in_lane_valid(in_lane_valid),
    .in_cb_open(in_cb_open),
    .in_cb_cond(in_cb_cond),
    .in_cb_len(in_cb_len),
    .in_cb_else(in_cb_else),
    .pred(pred),
    .pred_cond(pred_cond),
    .pred_inv(pred_inv),
    .err_clear(err_clear),
    .err_open(err_open)
  );

  // free lists
  rename_free_list #(
    .RING(INT_RING),
    .FIRST_TAG(NUM_LOGICAL),
    .NUM_TAGS(NUM_INT_PREGS - NUM_LOGICAL)
  ) u_int_free_list (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .alloc_count(int_alloc_count),
    .push_valid(int_push_valid),
    .push_tag(dst_push_tag),
    .retire_count(int_retire_count),
    .restore(flush_q),
    .window(int_window),
    .free_count(int_free_count)
  );

  rename_free_list #(
    .RING(VEC_RING),
    .FIRST_TAG(NUM_LOGICAL),
    .NUM_TAGS(NUM_VEC_PREGS - NUM_LOGICAL)
  ) u_vec_free_list (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .alloc_count(vec_alloc_count),
    .push_valid(vec_push_valid),
    .push_tag(dst_push_tag),
    .retire_count(vec_retire_count),
    .restore(flush_q),
    .window(vec_window),
    .free_count(vec_free_count)
  );

  rename_free_list #(
    .RING(FLAG_RING),
    .FIRST_TAG(1),
    .NUM_TAGS(NUM_FLAG_PREGS - 1)
  ) u_flags_free_list (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .alloc_count(flags_alloc_count),
    .push_valid(flags_push_valid),
    .push_tag(flags_push_tag),
    .retire_count(flags_retire_count),
    .restore(flush_q),
    .window(flags_window),
    .free_count(flags_free_count)
  );

  // lane tiles
  rename_tile u_tile_0 (
    .clk(clk),
    .rst(rst),
    .lane_id(3'd0),
    .op_src_class(in_src_class[0*NUM_SRCS +: NUM_SRCS]),
    .op_src_index(in_src_index[0*NUM_SRCS*INDEX_W +: NUM_SRCS*INDEX_W]),
    .op_dst_class(in_dst_class[0]),
    .op_dst_index(in_dst_index[0*INDEX_W +: INDEX_W]),
    .bc_dst_valid(bc_dst_valid),
    .bc_dst_class(bc_dst_class),
    .bc_dst_index(bc_dst_index),
    .bc_dst_tag(bc_dst_tag),
    .bc_flags_valid(bc_flags_valid),
    .bc_flags_tag(bc_flags_tag),
    .wk_valid(wk_valid_q),
    .wk_class(wk_class_q),
    .wk_tag(wk_tag_q),
    .wk_flags_valid(wk_flags_valid_q),
    .wk_flags_tag(wk_flags_tag_q),
    .rs_valid(rs_valid),
    .rs_beat(rs_beat),
    .rs_tag(rs_tag),
    .rs_flags_tag(rs_flags_tag),
    .ro_index(ro_index),
    .ro_data(tile_ro_data[0*TAG_W +: TAG_W]),
    .opd_src_tag(opd_src_tag[0*NUM_SRCS*TAG_W +: NUM_SRCS*TAG_W]),
    .opd_src_ready(opd_src_ready[0*NUM_SRCS +: NUM_SRCS]),
    .opd_flags_tag(opd_flags_tag[0*TAG_W +: TAG_W]),
    .opd_flags_ready(opd_flags_ready[0]),
    .opd_old_tag(opd_old_tag[0*TAG_W +: TAG_W]),
    .opd_old_ready(opd_old_ready[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  rename_tile u_tile_1 (
    .clk(clk),
    .rst(rst),
    .lane_id(3'd1),
    .op_src_class(in_src_class[1*NUM_SRCS +: NUM_SRCS]),
    .op_src_index(in_src_index[1*NUM_SRCS*INDEX_W +: NUM_SRCS*INDEX_W]),
    .op_dst_class(in_dst_class[1]),
    .op_dst_index(in_dst_index[1*INDEX_W +: INDEX_W]),
    .bc_dst_valid(bc_dst_valid),
    .bc_dst_class(bc_dst_class),
    .bc_dst_index(bc_dst_index),
    .bc_dst_tag(bc_dst_tag),
    .bc_flags_valid(bc_flags_valid),
    .bc_flags_tag(bc_flags_tag),
    .wk_valid(wk_valid_q),
    .wk_class(wk_class_q),
    .wk_tag(wk_tag_q),
    .wk_flags_valid(wk_flags_valid_q),
    .wk_flags_tag(wk_flags_tag_q),
    .rs_valid(rs_valid),
    .rs_beat(rs_beat),
    .rs_tag(rs_tag),
    .rs_flags_tag(rs_flags_tag),
    .ro_index(ro_index),
    .ro_data(tile_ro_data[1*TAG_W +: TAG_W]),
    .opd_src_tag(opd_src_tag[1*NUM_SRCS*TAG_W +: NUM_SRCS*TAG_W]),
    .opd_src_ready(opd_src_ready[1*NUM_SRCS +: NUM_SRCS]),
    .opd_flags_tag(opd_flags_tag[1*TAG_W +: TAG_W]),
    .opd_flags_ready(opd_flags_ready[1]),
    .opd_old_tag(opd_old_tag[1*TAG_W +: TAG_W]),
    .opd_old_ready(opd_old_ready[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  rename_tile u_tile_2 (
    .clk(clk),
    .rst(rst),
    .lane_id(3'd2),
    .op_src_class(in_src_class[2*NUM_SRCS +: NUM_SRCS]),
    .op_src_index(in_src_index[2*NUM_SRCS*INDEX_W +: NUM_SRCS*INDEX_W]),
    .op_dst_class(in_dst_class[2]),
    .op_dst_index(in_dst_index[2*INDEX_W +: INDEX_W]),
    .bc_dst_valid(bc_dst_valid),
    .bc_dst_class(bc_dst_class),
    .bc_dst_index(bc_dst_index),
    .bc_dst_tag(bc_dst_tag),
    .bc_flags_valid(bc_flags_valid),
    .bc_flags_tag(bc_flags_tag),
    .wk_valid(wk_valid_q),
    .wk_class(wk_class_q),
    .wk_tag(wk_tag_q),
    .wk_flags_valid(wk_flags_valid_q),
    .wk_flags_tag(wk_flags_tag_q),
    .rs_valid(rs_valid),
    .rs_beat(rs_beat),
    .rs_tag(rs_tag),
    .rs_flags_tag(rs_flags_tag),
    .ro_index(ro_index),
    .ro_data(tile_ro_data[2*TAG_W +: TAG_W]),
    .opd_src_tag(opd_src_tag[2*NUM_SRCS*TAG_W +: NUM_SRCS*TAG_W]),
    .opd_src_ready(opd_src_ready[2*NUM_SRCS +: NUM_SRCS]),
    .opd_flags_tag(opd_flags_tag[2*TAG_W +: TAG_W]),
    .opd_flags_ready(opd_flags_ready[2]),
    .opd_old_tag(opd_old_tag[2*TAG_W +: TAG_W]),
    .opd_old_ready(opd_old_ready[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  rename_tile u_tile_3 (
    .clk(clk),
    .rst(rst),
    .lane_id(3'd3),
    .op_src_class(in_src_class[3*NUM_SRCS +: NUM_SRCS]),
    .op_src_index(in_src_index[3*NUM_SRCS*INDEX_W +: NUM_SRCS*INDEX_W]),
    .op_dst_class(in_dst_class[3]),
    .op_dst_index(in_dst_index[3*INDEX_W +: INDEX_W]),
    .bc_dst_valid(bc_dst_valid),
    .bc_dst_class(bc_dst_class),
    .bc_dst_index(bc_dst_index),
    .bc_dst_tag(bc_dst_tag),
    .bc_flags_valid(bc_flags_valid),
    .bc_flags_tag(bc_flags_tag),
    .wk_valid(wk_valid_q),
    .wk_class(wk_class_q),
    .wk_tag(wk_tag_q),
    .wk_flags_valid(wk_flags_valid_q),
    .wk_flags_tag(wk_flags_tag_q),
    .rs_valid(rs_valid),
    .rs_beat(rs_beat),
    .rs_tag(rs_tag),
    .rs_flags_tag(rs_flags_tag),
    .ro_index(ro_index),
    .ro_data(tile_ro_data[3*TAG_W +: TAG_W]),
    .opd_src_tag(opd_src_tag[3*NUM_SRCS*TAG_W +: NUM_SRCS*TAG_W]),
    .opd_src_ready(opd_src_ready[3*NUM_SRCS +: NUM_SRCS]),
    .opd_flags_tag(opd_flags_tag[3*TAG_W +: TAG_W]),
    .opd_flags_ready(opd_flags_ready[3]),
    .opd_old_tag(opd_old_tag[3*TAG_W +: TAG_W]),
    .opd_old_ready(opd_old_ready[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  rename_tile u_tile_4 (
    .clk(clk),
    .rst(rst),
    .lane_id(3'd4),
    .op_src_class(in_src_class[4*NUM_SRCS +: NUM_SRCS]),
    .op_src_index(in_src_index[4*NUM_SRCS*INDEX_W +: NUM_SRCS*INDEX_W]),
    .op_dst_class(in_dst_class[4]),
    .op_dst_index(in_dst_index[4*INDEX_W +: INDEX_W]),
    .bc_dst_valid(bc_dst_valid),
    .bc_dst_class(bc_dst_class),
    .bc_dst_index(bc_dst_index),
    .bc_dst_tag(bc_dst_tag),
    .bc_flags_valid(bc_flags_valid),
    .bc_flags_tag(bc_flags_tag),
    .wk_valid(wk_valid_q),
    .wk_class(wk_class_q),
    .wk_tag(wk_tag_q),
    .wk_flags_valid(wk_flags_valid_q),
    .wk_flags_tag(wk_flags_tag_q),
    .rs_valid(rs_valid),
    .rs_beat(rs_beat),
    .rs_tag(rs_tag),
    .rs_flags_tag(rs_flags_tag),
    .ro_index(ro_index),
    .ro_data(tile_ro_data[4*TAG_W +: TAG_W]),
    .opd_src_tag(opd_src_tag[4*NUM_SRCS*TAG_W +: NUM_SRCS*TAG_W]),
    .opd_src_ready(opd_src_ready[4*NUM_SRCS +: NUM_SRCS]),
    .opd_flags_tag(opd_flags_tag[4*TAG_W +: TAG_W]),
    .opd_flags_ready(opd_flags_ready[4]),
    .opd_old_tag(opd_old_tag[4*TAG_W +: TAG_W]),
    .opd_old_ready(opd_old_ready[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  rename_tile u_tile_5 (
    .clk(clk),
    .rst(rst),
    .lane_id(3'd5),
    .op_src_class(in_src_class[5*NUM_SRCS +: NUM_SRCS]),
    .op_src_index(in_src_index[5*NUM_SRCS*INDEX_W +: NUM_SRCS*INDEX_W]),
    .op_dst_class(in_dst_class[5]),
    .op_dst_index(in_dst_index[5*INDEX_W +: INDEX_W]),
    .bc_dst_valid(bc_dst_valid),
    .bc_dst_class(bc_dst_class),
    .bc_dst_index(bc_dst_index),
    .bc_dst_tag(bc_dst_tag),
    .bc_flags_valid(bc_flags_valid),
    .bc_flags_tag(bc_flags_tag),
    .wk_valid(wk_valid_q),
    .wk_class(wk_class_q),
    .wk_tag(wk_tag_q),
    .wk_flags_valid(wk_flags_valid_q),
    .wk_flags_tag(wk_flags_tag_q),
    .rs_valid(rs_valid),
    .rs_beat(rs_beat),
    .rs_tag(rs_tag),
    .rs_flags_tag(rs_flags_tag),
    .ro_index(ro_index),
    .ro_data(tile_ro_data[5*TAG_W +: TAG_W]),
    .opd_src_tag(opd_src_tag[5*NUM_SRCS*TAG_W +: NUM_SRCS*TAG_W]),
    .opd_src_ready(opd_src_ready[5*NUM_SRCS +: NUM_SRCS]),
    .opd_flags_tag(opd_flags_tag[5*TAG_W +: TAG_W]),
    .opd_flags_ready(opd_flags_ready[5]),
    .opd_old_tag(opd_old_tag[5*TAG_W +: TAG_W]),
    .opd_old_ready(opd_old_ready[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  rename_tile u_tile_6 (
    .clk(clk),
    .rst(rst),
    .lane_id(3'd6),
    .op_src_class(in_src_class[6*NUM_SRCS +: NUM_SRCS]),
    .op_src_index(in_src_index[6*NUM_SRCS*INDEX_W +: NUM_SRCS*INDEX_W]),
    .op_dst_class(in_dst_class[6]),
    .op_dst_index(in_dst_index[6*INDEX_W +: INDEX_W]),
    .bc_dst_valid(bc_dst_valid),
    .bc_dst_class(bc_dst_class),
    .bc_dst_index(bc_dst_index),
    .bc_dst_tag(bc_dst_tag),
    .bc_flags_valid(bc_flags_valid),
    .bc_flags_tag(bc_flags_tag),
    .wk_valid(wk_valid_q),
    .wk_class(wk_class_q),
    .wk_tag(wk_tag_q),
    .wk_flags_valid(wk_flags_valid_q),
    .wk_flags_tag(wk_flags_tag_q),
    .rs_valid(rs_valid),
    .rs_beat(rs_beat),
    .rs_tag(rs_tag),
    .rs_flags_tag(rs_flags_tag),
    .ro_index(ro_index),
    .ro_data(tile_ro_data[6*TAG_W +: TAG_W]),
    .opd_src_tag(opd_src_tag[6*NUM_SRCS*TAG_W +: NUM_SRCS*TAG_W]),
    .opd_src_ready(opd_src_ready[6*NUM_SRCS +: NUM_SRCS]),
    .opd_flags_tag(opd_flags_tag[6*TAG_W +: TAG_W]),
    .opd_flags_ready(opd_flags_ready[6]),
    .opd_old_tag(opd_old_tag[6*TAG_W +: TAG_W]),
    .opd_old_ready(opd_old_ready[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  rename_tile u_tile_7 (
    .clk(clk),
    .rst(rst),
    .lane_id(3'd7),
    .op_src_class(in_src_class[7*NUM_SRCS +: NUM_SRCS]),
    .op_src_index(in_src_index[7*NUM_SRCS*INDEX_W +: NUM_SRCS*INDEX_W]),
    .op_dst_class(in_dst_class[7]),
    .op_dst_index(in_dst_index[7*INDEX_W +: INDEX_W]),
    .bc_dst_valid(bc_dst_valid),
    .bc_dst_class(bc_dst_class),
    .bc_dst_index(bc_dst_index),
    .bc_dst_tag(bc_dst_tag),
    .bc_flags_valid(bc_flags_valid),
    .bc_flags_tag(bc_flags_tag),
    .wk_valid(wk_valid_q),
    .wk_class(wk_class_q),
    .wk_tag(wk_tag_q),
    .wk_flags_valid(wk_flags_valid_q),
    .wk_flags_tag(wk_flags_tag_q),
    .rs_valid(rs_valid),
    .rs_beat(rs_beat),
    .rs_tag(rs_tag),
    .rs_flags_tag(rs_flags_tag),
    .ro_index(ro_index),
    .ro_data(tile_ro_data[7*TAG_W +: TAG_W]),
    .opd_src_tag(opd_src_tag[7*NUM_SRCS*TAG_W +: NUM_SRCS*TAG_W]),
    .opd_src_ready(opd_src_ready[7*NUM_SRCS +: NUM_SRCS]),
    .opd_flags_tag(opd_flags_tag[7*TAG_W +: TAG_W]),
    .opd_flags_ready(opd_flags_ready[7]),
    .opd_old_tag(opd_old_tag[7*TAG_W +: TAG_W]),
    .opd_old_ready(opd_old_ready[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  // cycles 2 and 3
  rename_egress u_egress (
    .clk(clk),
    .rst(rst),
    .run(run),
    .scan_en(scan_en),
    .flush_q(flush_q),
    .in_valid(in_valid),
    .in_lane_valid(in_lane_valid),
    .in_src_valid(in_src_valid),
    .in_src_class(in_src_class),
    .in_flags_read(in_flags_read),
    .in_dst_write(in_dst_write),
    .in_dst_class(in_dst_class),
    .in_dst_index(in_dst_index),
    .in_flags_write(in_flags_write),
    .in_payload(in_payload),
    .new_dst_tag(bc_dst_tag),
    .new_flags_tag(bc_flags_tag),
    .pred(pred),
    .pred_cond(pred_cond),
    .pred_inv(pred_inv),
    .opd_src_tag(opd_src_tag),
    .opd_src_ready(opd_src_ready),
    .opd_flags_tag(opd_flags_tag),
    .opd_flags_ready(opd_flags_ready),
    .opd_old_tag(opd_old_tag),
    .opd_old_ready(opd_old_ready),
    .pl_valid(pl_valid),
    .out_valid(out_valid),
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
    .dsp_payload(dsp_payload)
  );

  // east end: wakeup, retire, flush, credit, restore
  rename_events u_events (
    .clk(clk),
    .rst(rst),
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
    .dsp_credit(dsp_credit),
    .wk_valid_q(wk_valid_q),
    .wk_class_q(wk_class_q),
    .wk_tag_q(wk_tag_q),
    .wk_flags_valid_q(wk_flags_valid_q),
    .wk_flags_tag_q(wk_flags_tag_q),
    .flush_q(flush_q),
    .credit_q(credit_q),
    .copy_busy(copy_busy),
    .int_push_valid(int_push_valid),
    .vec_push_valid(vec_push_valid),
    .dst_push_tag(dst_push_tag),
    .flags_push_valid(flags_push_valid),
    .flags_push_tag(flags_push_tag),
    .int_retire_count(int_retire_count),
    .vec_retire_count(vec_retire_count),
    .flags_retire_count(flags_retire_count),
    .map_write(map_write),
    .map_class(map_class),
    .map_index(map_index),
    .map_tag(map_tag),
    .map_flags_write(map_flags_write),
    .map_flags_tag(map_flags_tag),
    .rs_valid(rs_valid),
    .rs_beat(rs_beat),
    .err_clear(err_clear),
    .err_retire(err_retire)
  );

  rename_retire_map u_retire_map (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .wr_valid(map_write),
    .wr_class(map_class),
    .wr_index(map_index),
    .wr_tag(map_tag),
    .wr_flags_valid(map_flags_write),
    .wr_flags_tag(map_flags_tag),
    .rd_beat(rs_beat),
    .rd_tag(rs_tag),
    .rd_flags_tag(rs_flags_tag),
    .ro_index(ro_index),
    .ro_data(retire_ro_data)
  );

  // map readout and apb
  rename_readout u_readout (
    .clk(clk),
    .rst(rst),
    .map_request(map_request),
    .map_tile(map_tile),
    .map_entry(map_entry),
    .map_ack(map_ack),
    .map_error(map_error),
    .map_data(map_data),
    .ro_index(ro_index),
    .tile_ro_data(tile_ro_data),
    .retire_ro_data(retire_ro_data),
    .int_free_count(int_free_count[TAG_W-1:0]),
    .vec_free_count(vec_free_count[TAG_W-1:0]),
    .flags_free_count(flags_free_count[TAG_W-1:0])
  );

  rename_apb u_apb (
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
    .hold(apb_hold),
    .err_clear(apb_err_clear),
    .map_request(map_request),
    .map_tile(map_tile),
    .map_entry(map_entry),
    .map_ack(map_ack),
    .map_error(map_error),
    .map_data(map_data),
    .core_reset(rst),
    .err_open(err_open),
    .err_retire(err_retire),
    .err_credit(err_credit)
  );

  // top chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:NUM_LANES*TILE_CHAINS] = '0;

endmodule
