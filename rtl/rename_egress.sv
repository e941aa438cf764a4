module rename_egress
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic scan_en,
  input  logic flush_q,

  // IN register
  input  logic in_valid,
  input  logic [NUM_LANES-1:0] in_lane_valid,
  input  logic [NUM_LANES*NUM_SRCS-1:0] in_src_valid,
  input  logic [NUM_LANES*NUM_SRCS-1:0] in_src_class,
  input  logic [NUM_LANES-1:0] in_flags_read,
  input  logic [NUM_LANES-1:0] in_dst_write,
  input  logic [NUM_LANES-1:0] in_dst_class,
  input  logic [NUM_LANES*INDEX_W-1:0] in_dst_index,
  input  logic [NUM_LANES-1:0] in_flags_write,
  input  logic [NUM_LANES*PAYLOAD_W-1:0] in_payload,

  // new tags and predication of cycle 1
  input  logic [NUM_LANES*TAG_W-1:0] new_dst_tag,
  input  logic [NUM_LANES*TAG_W-1:0] new_flags_tag,
  input  logic [NUM_LANES-1:0] pred,
  input  logic [NUM_LANES*4-1:0] pred_cond,
  input  logic [NUM_LANES-1:0] pred_inv,

  // tile operands of cycle 2
  input  logic [NUM_LANES*NUM_SRCS*TAG_W-1:0] opd_src_tag,
  input  logic [NUM_LANES*NUM_SRCS-1:0] opd_src_ready,
  input  logic [NUM_LANES*TAG_W-1:0] opd_flags_tag,
  input  logic [NUM_LANES-1:0] opd_flags_ready,
  input  logic [NUM_LANES*TAG_W-1:0] opd_old_tag,
  input  logic [NUM_LANES-1:0] opd_old_ready,

  // occupancy, for the credits of a flush
  output logic pl_valid,
  output logic out_valid,

  // dispatch port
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
  output logic [NUM_LANES*PAYLOAD_W-1:0] dsp_payload
);

  localparam int PL_W = 2 * NUM_SRCS + 1 + 1 + 1 + INDEX_W + TAG_W + 1 + TAG_W + 1 + 4 + 1 + PAYLOAD_W;
  localparam int OPD_W = NUM_SRCS * TAG_W + NUM_SRCS + TAG_W + 1 + TAG_W + 1;
  localparam int OUT_W = PL_W + OPD_W;

  logic [NUM_LANES-1:0] pl_lane_valid;
  logic [NUM_LANES-1:0] out_lane_valid;
  logic [NUM_LANES-1:0] lane_mask;

  // valid bits, killed by the registered flush
  always_ff @(posedge clk) begin
    if (rst) begin
      pl_valid <= 1'b0;
      pl_lane_valid <= '0;
      out_valid <= 1'b0;
      out_lane_valid <= '0;
    end else begin
      pl_valid <= in_valid & ~flush_q;
      pl_lane_valid <= {NUM_LANES{in_valid & ~flush_q}} & in_lane_valid;
      out_valid <= pl_valid & ~flush_q;
      out_lane_valid <= {NUM_LANES{pl_valid & ~flush_q}} & pl_lane_valid;
    end
  end

  // the group in OUT during the cycle after a flush is discarded, and rst_n gates before the reset reaches OUT
  assign dsp_valid = out_valid & ~flush_q & run;
  assign lane_mask = {NUM_LANES{dsp_valid}} & out_lane_valid;
  assign dsp_lane_valid = lane_mask;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [PL_W-1:0] pl_d;
    logic [PL_W-1:0] pl_q;
    logic [OUT_W-1:0] out_d;
    logic [OUT_W-1:0] out_q;
    logic [NUM_SRCS-1:0] src_valid;
    logic [NUM_SRCS-1:0] src_class;
    logic flags_read;
    logic dst_valid;
    logic dst_class;
    logic [INDEX_W-1:0] dst_index;
    logic [TAG_W-1:0] dst_tag;
    logic flags_write;
    logic [TAG_W-1:0] flags_new_tag;
    logic lane_pred;
    logic [3:0] lane_pred_cond;
    logic lane_pred_inv;
    logic [PAYLOAD_W-1:0] payload;
    logic [NUM_SRCS*TAG_W-1:0] src_tag;
    logic [NUM_SRCS-1:0] src_ready;
    logic [TAG_W-1:0] flags_tag;
    logic flags_ready;
    logic [TAG_W-1:0] old_tag;
    logic old_ready;

    // PL: tags are 0 where nothing is written, and a predicated op reads the flags
    assign pl_d = {
      in_src_valid[lane*NUM_SRCS +: NUM_SRCS],
      in_src_class[lane*NUM_SRCS +: NUM_SRCS],
      in_flags_read[lane] | pred[lane],
      in_dst_write[lane],
      in_dst_class[lane],
      in_dst_index[lane*INDEX_W +: INDEX_W],
      {TAG_W{in_dst_write[lane]}} & new_dst_tag[lane*TAG_W +: TAG_W],
      in_flags_write[lane],
      {TAG_W{in_flags_write[lane]}} & new_flags_tag[lane*TAG_W +: TAG_W],
      pred[lane],
      pred_cond[lane*4 +: 4],
      pred_inv[lane],
      in_payload[lane*PAYLOAD_W +: PAYLOAD_W]
    };

    stage_register #(
      .WIDTH(PL_W)
    ) u_pl_register (
      .clk(clk),
      .enable(in_lane_valid[lane]),
      .scan_en(scan_en),
      .d(pl_d),
      .q(pl_q)
    );

    // OUT
    assign out_d = {
      pl_q,
      opd_src_tag[lane*NUM_SRCS*TAG_W +: NUM_SRCS*TAG_W],
      opd_src_ready[lane*NUM_SRCS +: NUM_SRCS],
      opd_flags_tag[lane*TAG_W +: TAG_W],
      opd_flags_ready[lane],
      opd_old_tag[lane*TAG_W +: TAG_W],
      opd_old_ready[lane]
    };

    stage_register #(
      .WIDTH(OUT_W)
    ) u_out_register (
      .clk(clk),
      .enable(pl_lane_valid[lane]),
      .scan_en(scan_en),
      .d(out_d),
      .q(out_q)
    );

    assign {
      src_valid,
      src_class,
      flags_read,
      dst_valid,
      dst_class,
      dst_index,
      dst_tag,
      flags_write,
      flags_new_tag,
      lane_pred,
      lane_pred_cond,
      lane_pred_inv,
      payload,
      src_tag,
      src_ready,
      flags_tag,
      flags_ready,
      old_tag,
      old_ready
    } = out_q;

    // every field is 0 outside a presented lane
    assign dsp_src_valid[lane*NUM_SRCS +: NUM_SRCS] = {NUM_SRCS{lane_mask[lane]}} & src_valid;
    assign dsp_src_class[lane*NUM_SRCS +: NUM_SRCS] = {NUM_SRCS{lane_mask[lane]}} & src_class;
    assign dsp_src_tag[lane*NUM_SRCS*TAG_W +: NUM_SRCS*TAG_W] = {NUM_SRCS*TAG_W{lane_mask[lane]}} & src_tag;
    assign dsp_src_ready[lane*NUM_SRCS +: NUM_SRCS] = {NUM_SRCS{lane_mask[lane]}} & src_ready;
    assign dsp_flags_read[lane] = lane_mask[lane] & flags_read;
    assign dsp_flags_tag[lane*TAG_W +: TAG_W] = {TAG_W{lane_mask[lane]}} & flags_tag;
    assign dsp_flags_ready[lane] = lane_mask[lane] & flags_ready;
    assign dsp_dst_valid[lane] = lane_mask[lane] & dst_valid;
    assign dsp_dst_class[lane] = lane_mask[lane] & dst_class;
    assign dsp_dst_index[lane*INDEX_W +: INDEX_W] = {INDEX_W{lane_mask[lane]}} & dst_index;
    assign dsp_dst_tag[lane*TAG_W +: TAG_W] = {TAG_W{lane_mask[lane]}} & dst_tag;
    assign dsp_dst_old_tag[lane*TAG_W +: TAG_W] = {TAG_W{lane_mask[lane]}} & old_tag;
    assign dsp_dst_old_ready[lane] = lane_mask[lane] & old_ready;
    assign dsp_flags_write[lane] = lane_mask[lane] & flags_write;
    assign dsp_flags_new_tag[lane*TAG_W +: TAG_W] = {TAG_W{lane_mask[lane]}} & flags_new_tag;
    assign dsp_pred[lane] = lane_mask[lane] & lane_pred;
    assign dsp_pred_cond[lane*4 +: 4] = {4{lane_mask[lane]}} & lane_pred_cond;
    assign dsp_pred_inv[lane] = lane_mask[lane] & lane_pred_inv;
    assign dsp_payload[lane*PAYLOAD_W +: PAYLOAD_W] = {PAYLOAD_W{lane_mask[lane]}} & payload;
  end

endmodule
