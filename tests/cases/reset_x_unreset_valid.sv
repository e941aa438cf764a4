// a stand-in top whose dsp_valid register has no reset, so it stays unknown after reset
module rename
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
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
  input  logic [NUM_LANES-1:0] wk_valid,
  input  logic [NUM_LANES-1:0] wk_class,
  input  logic [NUM_LANES*TAG_W-1:0] wk_tag,
  input  logic [NUM_LANES-1:0] wk_flags_valid,
  input  logic [NUM_LANES*TAG_W-1:0] wk_flags_tag,
  input  logic [NUM_LANES-1:0] rt_valid,
  input  logic [NUM_LANES-1:0] rt_dst_valid,
  input  logic [NUM_LANES-1:0] rt_dst_class,
  input  logic [NUM_LANES*INDEX_W-1:0] rt_dst_index,
  input  logic [NUM_LANES*TAG_W-1:0] rt_dst_tag,
  input  logic [NUM_LANES*TAG_W-1:0] rt_dst_old_tag,
  input  logic [NUM_LANES-1:0] rt_flags_write,
  input  logic [NUM_LANES*TAG_W-1:0] rt_flags_tag,
  input  logic [NUM_LANES*TAG_W-1:0] rt_flags_old_tag,
  input  logic fl_valid,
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
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid && dec_ready) begin
      valid_q <= 1'b1;
    end
  end

  assign dsp_valid = valid_q;
  assign dsp_lane_valid = '0;
  assign dsp_src_valid = '0;
  assign dsp_src_class = '0;
  assign dsp_src_tag = '0;
  assign dsp_src_ready = '0;
  assign dsp_flags_read = '0;
  assign dsp_flags_tag = '0;
  assign dsp_flags_ready = '0;
  assign dsp_dst_valid = '0;
  assign dsp_dst_class = '0;
  assign dsp_dst_index = '0;
  assign dsp_dst_tag = '0;
  assign dsp_dst_old_tag = '0;
  assign dsp_dst_old_ready = '0;
  assign dsp_flags_write = '0;
  assign dsp_flags_new_tag = '0;
  assign dsp_pred = '0;
  assign dsp_pred_cond = '0;
  assign dsp_pred_inv = '0;
  assign dsp_payload = '0;
  assign apb_prdata = '0;
  assign apb_pready = 1'b0;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;

endmodule
