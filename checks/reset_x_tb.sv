`timescale 1ns/1ps

module reset_x_tb;
  import rename_pkg::*;

  localparam int GROUPS = 6;
  localparam int CHECK_CYCLES = 48;

  // core clock at 900 MHz, apb at 100 MHz
  logic clk = 0;
  logic apb_pclk = 0;
  always #0.5555 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  logic rst_n = 1;
  logic apb_presetn = 1;

  // decode
  logic dec_valid = 0;
  logic dec_ready;
  logic [NUM_LANES-1:0] dec_lane_valid = 0;
  logic [NUM_LANES*NUM_SRCS-1:0] dec_src_valid = 0;
  logic [NUM_LANES*NUM_SRCS-1:0] dec_src_class = 0;
  logic [NUM_LANES*NUM_SRCS*INDEX_W-1:0] dec_src_index = 0;
  logic [NUM_LANES-1:0] dec_dst_valid = 0;
  logic [NUM_LANES-1:0] dec_dst_class = 0;
  logic [NUM_LANES*INDEX_W-1:0] dec_dst_index = 0;
  logic [NUM_LANES-1:0] dec_flags_read = 0;
  logic [NUM_LANES-1:0] dec_flags_write = 0;
  logic [NUM_LANES-1:0] dec_cb_open = 0;
  logic [NUM_LANES*4-1:0] dec_cb_cond = 0;
  logic [NUM_LANES*2-1:0] dec_cb_len = 0;
  logic [NUM_LANES*3-1:0] dec_cb_else = 0;
  logic [NUM_LANES*PAYLOAD_W-1:0] dec_payload = 0;

  // dispatch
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
  logic dsp_credit = 0;

  // wakeup, retire and flush
  logic [NUM_LANES-1:0] wk_valid = 0;
  logic [NUM_LANES-1:0] wk_class = 0;
  logic [NUM_LANES*TAG_W-1:0] wk_tag = 0;
  logic [NUM_LANES-1:0] wk_flags_valid = 0;
  logic [NUM_LANES*TAG_W-1:0] wk_flags_tag = 0;
  logic [NUM_LANES-1:0] rt_valid = 0;
  logic [NUM_LANES-1:0] rt_dst_valid = 0;
  logic [NUM_LANES-1:0] rt_dst_class = 0;
  logic [NUM_LANES*INDEX_W-1:0] rt_dst_index = 0;
  logic [NUM_LANES*TAG_W-1:0] rt_dst_tag = 0;
  logic [NUM_LANES*TAG_W-1:0] rt_dst_old_tag = 0;
  logic [NUM_LANES-1:0] rt_flags_write = 0;
  logic [NUM_LANES*TAG_W-1:0] rt_flags_tag = 0;
  logic [NUM_LANES*TAG_W-1:0] rt_flags_old_tag = 0;
  logic fl_valid = 0;

  // apb and scan
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [APB_ADDR_W-1:0] apb_paddr = 0;
  logic [APB_DATA_W-1:0] apb_pwdata = 0;
  logic [APB_DATA_W-1:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = 0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rename dut (.*);

  int unknown_samples = 0;
  int samples = 0;
  int accepted = 0;
  int presented = 0;

  task automatic sample(string phase);
    string found;
    found = "";
    if ($isunknown(dec_ready)) found = {found, " dec_ready"};
    if ($isunknown(dsp_valid)) found = {found, " dsp_valid"};
    if ($isunknown(dsp_lane_valid)) found = {found, " dsp_lane_valid"};
    if ($isunknown(apb_pready)) found = {found, " apb_pready"};
    if ($isunknown(apb_pslverr)) found = {found, " apb_pslverr"};
    if ($isunknown(dsp_src_valid)) found = {found, " dsp_src_valid"};
    if ($isunknown(dsp_src_class)) found = {found, " dsp_src_class"};
    if ($isunknown(dsp_src_tag)) found = {found, " dsp_src_tag"};
    if ($isunknown(dsp_src_ready)) found = {found, " dsp_src_ready"};
    if ($isunknown(dsp_flags_read)) found = {found, " dsp_flags_read"};
    if ($isunknown(dsp_flags_tag)) found = {found, " dsp_flags_tag"};
    if ($isunknown(dsp_flags_ready)) found = {found, " dsp_flags_ready"};
    if ($isunknown(dsp_dst_valid)) found = {found, " dsp_dst_valid"};
    if ($isunknown(dsp_dst_class)) found = {found, " dsp_dst_class"};
    if ($isunknown(dsp_dst_index)) found = {found, " dsp_dst_index"};
    if ($isunknown(dsp_dst_tag)) found = {found, " dsp_dst_tag"};
    if ($isunknown(dsp_dst_old_tag)) found = {found, " dsp_dst_old_tag"};
    if ($isunknown(dsp_dst_old_ready)) found = {found, " dsp_dst_old_ready"};
    if ($isunknown(dsp_flags_write)) found = {found, " dsp_flags_write"};
    if ($isunknown(dsp_flags_new_tag)) found = {found, " dsp_flags_new_tag"};
    if ($isunknown(dsp_pred)) found = {found, " dsp_pred"};
    if ($isunknown(dsp_pred_cond)) found = {found, " dsp_pred_cond"};
    if ($isunknown(dsp_pred_inv)) found = {found, " dsp_pred_inv"};
    if ($isunknown(dsp_payload)) found = {found, " dsp_payload"};
    samples++;
    if (found != "") begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("unknown at %.3f ns (%s):%s", $realtime, phase, found);
      end
    end
  endtask

  // a small group with every lane valid, predicated, and known values
  task automatic offer_group(int seed);
    dec_valid = 1;
    dec_lane_valid = '1;
    dec_src_valid = '1;
    dec_src_class = {NUM_LANES{3'b010}};
    for (int i = 0; i < NUM_LANES * NUM_SRCS; i++) begin
      dec_src_index[i*INDEX_W +: INDEX_W] = INDEX_W'(seed + 3 * i);
    end
    dec_dst_valid = '1;
    dec_dst_class = 8'h5a;
    for (int i = 0; i < NUM_LANES; i++) begin
      dec_dst_index[i*INDEX_W +: INDEX_W] = INDEX_W'(seed + i);
      dec_payload[i*PAYLOAD_W +: PAYLOAD_W] = PAYLOAD_W'(seed * 97 + i);
    end
    dec_flags_read = 8'h0f;
    dec_flags_write = 8'h11;
    dec_cb_open = 8'h01;
    dec_cb_cond = 32'h0000_0003;
    dec_cb_len = 16'h0003;
    dec_cb_else = 24'h000002;
  endtask

  initial begin
    // both resets asserted between clock edges, and held for eight apb_pclk periods
    #2.3;
    rst_n = 0;
    apb_presetn = 0;
    repeat (8) @(posedge apb_pclk);
    #1.7;
    rst_n = 1;
    apb_presetn = 1;

    // idle, then a few groups with credits returned, sampled between clock edges
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample("after reset");
      if (cycle >= 16 && accepted < GROUPS && dec_ready === 1'b1) begin
        offer_group(accepted);
        accepted++;
      end else begin
        dec_valid = 0;
      end
      dsp_credit = (dsp_valid === 1'b1);
      presented += (dsp_valid === 1'b1);
    end
    dec_valid = 0;

    if (unknown_samples == 0 && presented == GROUPS) begin
      $display("PASS reset X: %0d unknown of %0d samples of the control and dsp_* outputs after reset, %0d groups renamed",
               unknown_samples, samples, presented);
    end else begin
      $display("FAIL reset X: %0d unknown of %0d samples of the control and dsp_* outputs after reset, %0d of %0d groups renamed",
               unknown_samples, samples, presented, GROUPS);
      $error("outputs unknown after reset");
    end
    $finish;
  end
endmodule
