module rename_events
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // wakeup, retire, flush and credit ports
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
  input  logic dsp_credit,

  // registered wakeups to the tiles
  output logic [NUM_LANES-1:0] wk_valid_q,
  output logic [NUM_LANES-1:0] wk_class_q,
  output logic [NUM_LANES*TAG_W-1:0] wk_tag_q,
  output logic [NUM_LANES-1:0] wk_flags_valid_q,
  output logic [NUM_LANES*TAG_W-1:0] wk_flags_tag_q,

  // registered flush and credit
  output logic flush_q,
  output logic credit_q,
  output logic copy_busy,

  // free-list pushes and retire heads
  output logic [NUM_LANES-1:0] int_push_valid,
  output logic [NUM_LANES-1:0] vec_push_valid,
  output logic [NUM_LANES*TAG_W-1:0] dst_push_tag,
  output logic [NUM_LANES-1:0] flags_push_valid,
  output logic [NUM_LANES*TAG_W-1:0] flags_push_tag,
  output logic [3:0] int_retire_count,
  output logic [3:0] vec_retire_count,
  output logic [3:0] flags_retire_count,

  // retirement map writes
  output logic [NUM_LANES-1:0] map_write,
  output logic [NUM_LANES-1:0] map_class,
  output logic [NUM_LANES*INDEX_W-1:0] map_index,
  output logic [NUM_LANES*TAG_W-1:0] map_tag,
  output logic [NUM_LANES-1:0] map_flags_write,
  output logic [NUM_LANES*TAG_W-1:0] map_flags_tag,

  // restore copy
  output logic rs_valid,
  output logic [2:0] rs_beat,

  input  logic err_clear,
  output logic err_retire
);

  logic retire_block;
  logic [NUM_LANES-1:0] retire_take;
  logic [NUM_LANES-1:0] dst_write;
  logic [NUM_LANES-1:0] dst_class_q;
  logic copy_active;
  logic [2:0] beat;

  function automatic logic [3:0] count_ones(logic [NUM_LANES-1:0] bits);
    count_ones = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      count_ones = count_ones + 4'(bits[lane]);
    end
  endfunction

  // wakeups
  always_ff @(posedge clk) begin
    if (rst) begin
      wk_valid_q <= '0;
      wk_flags_valid_q <= '0;
    end else begin
      wk_valid_q <= wk_valid;
      wk_flags_valid_q <= wk_flags_valid;
    end
  end

  always_ff @(posedge clk) begin
    wk_class_q <= wk_class;
    wk_tag_q <= wk_tag;
    wk_flags_tag_q <= wk_flags_tag;
  end

  // flush and credit
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      flush_q <= fl_valid;
      credit_q <= dsp_credit;
    end
  end

  // retire, dropped from the cycle after a flush to the last beat of its copy
  assign retire_block = flush_q | copy_active;
  assign retire_take = rt_valid & ~{NUM_LANES{retire_block}};

  always_ff @(posedge clk) begin
    if (rst) begin
      dst_write <= '0;
      map_flags_write <= '0;
      int_retire_count <= '0;
      vec_retire_count <= '0;
      flags_retire_count <= '0;
      err_retire <= 1'b0;
    end else begin
      dst_write <= retire_take & rt_dst_valid;
      map_flags_write <= retire_take & rt_flags_write;
      int_retire_count <= count_ones(retire_take & rt_dst_valid & ~rt_dst_class);
      vec_retire_count <= count_ones(retire_take & rt_dst_valid & rt_dst_class);
      flags_retire_count <= count_ones(retire_take & rt_flags_write);
      err_retire <= ~err_clear & (err_retire | (retire_block & (|rt_valid)));
    end
  end

  always_ff @(posedge clk) begin
    dst_class_q <= rt_dst_class;
    map_index <= rt_dst_index;
    map_tag <= rt_dst_tag;
    dst_push_tag <= rt_dst_old_tag;
    map_flags_tag <= rt_flags_tag;
    flags_push_tag <= rt_flags_old_tag;
  end

  assign map_write = dst_write;
  assign map_class = dst_class_q;
  assign int_push_valid = dst_write & ~dst_class_q;
  assign vec_push_valid = dst_write & dst_class_q;
  assign flags_push_valid = map_flags_write;

  // restore sequencer: beats 0 to 7 in the cycles after the registered flush, restarted by a new one
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_active <= 1'b0;
      beat <= '0;
    end else if (flush_q) begin
      copy_active <= 1'b1;
      beat <= '0;
    end else if (copy_active) begin
      copy_active <= beat != 3'(RESTORE_BEATS - 1);
      beat <= beat + 3'd1;
    end
  end

  assign rs_valid = copy_active;
  assign rs_beat = beat;

  // a group accepted during the last beat reads the map after that beat is written
  assign copy_busy = copy_active & (beat != 3'(RESTORE_BEATS - 1));

endmodule
