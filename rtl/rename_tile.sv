module rename_tile
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [2:0] lane_id,

  // own lane's operands, from the IN register
  input  logic [NUM_SRCS-1:0] op_src_class,
  input  logic [NUM_SRCS*INDEX_W-1:0] op_src_index,
  input  logic op_dst_class,
  input  logic [INDEX_W-1:0] op_dst_index,

  // allocation broadcast of all eight lanes
  input  logic [NUM_LANES-1:0] bc_dst_valid,
  input  logic [NUM_LANES-1:0] bc_dst_class,
  input  logic [NUM_LANES*INDEX_W-1:0] bc_dst_index,
  input  logic [NUM_LANES*TAG_W-1:0] bc_dst_tag,
  input  logic [NUM_LANES-1:0] bc_flags_valid,
  input  logic [NUM_LANES*TAG_W-1:0] bc_flags_tag,

  // registered wakeups
  input  logic [NUM_LANES-1:0] wk_valid,
  input  logic [NUM_LANES-1:0] wk_class,
  input  logic [NUM_LANES*TAG_W-1:0] wk_tag,
  input  logic [NUM_LANES-1:0] wk_flags_valid,
  input  logic [NUM_LANES*TAG_W-1:0] wk_flags_tag,

  // restore copy from the retirement map
  input  logic rs_valid,
  input  logic [2:0] rs_beat,
  input  logic [8*TAG_W-1:0] rs_tag,
  input  logic [TAG_W-1:0] rs_flags_tag,

  // map readout
  input  logic [MAP_INDEX_W-1:0] ro_index,
  output logic [TAG_W-1:0] ro_data,

  // renamed operands: sources 0 to 2, flags, old destination
  output logic [NUM_SRCS*TAG_W-1:0] opd_src_tag,
  output logic [NUM_SRCS-1:0] opd_src_ready,
  output logic [TAG_W-1:0] opd_flags_tag,
  output logic opd_flags_ready,
  output logic [TAG_W-1:0] opd_old_tag,
  output logic opd_old_ready,

  // scan
  input  logic scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  logic [NUM_MAP_ENTRIES-1:0][TAG_W-1:0] entry_tag;
  logic [NUM_SRCS:0] read_class;
  logic [NUM_SRCS:0][TAG_W-1:0] read_tag;
  logic [NUM_SRCS:0] read_ready;
  logic [TAG_W-1:0] read_flags_tag;
  logic read_flags_ready;

  rename_map u_map (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .bc_dst_valid(bc_dst_valid),
    .bc_dst_class(bc_dst_class),
    .bc_dst_index(bc_dst_index),
    .bc_dst_tag(bc_dst_tag),
    .bc_flags_valid(bc_flags_valid),
    .bc_flags_tag(bc_flags_tag),
    .rs_valid(rs_valid),
    .rs_beat(rs_beat),
    .rs_tag(rs_tag),
    .rs_flags_tag(rs_flags_tag),
    .ro_index(ro_index),
    .ro_data(ro_data),
    .entry_tag(entry_tag)
  );

  rename_ready u_ready (
    .clk(clk),
    .rst(rst),
    .alloc_valid(bc_dst_valid),
    .alloc_class(bc_dst_class),
    .alloc_tag(bc_dst_tag),
    .alloc_flags_valid(bc_flags_valid),
    .alloc_flags_tag(bc_flags_tag),
    .wk_valid(wk_valid),
    .wk_class(wk_class),
    .wk_tag(wk_tag),
    .wk_flags_valid(wk_flags_valid),
    .wk_flags_tag(wk_flags_tag),
    .rd_class(read_class),
    .rd_tag(read_tag),
    .rd_ready(read_ready),
    .rd_flags_tag(read_flags_tag),
    .rd_flags_ready(read_flags_ready)
  );

  rename_lane u_lane (
    .clk(clk),
    .lane_id(lane_id),
    .op_src_class(op_src_class),
    .op_src_index(op_src_index),
    .op_dst_class(op_dst_class),
    .op_dst_index(op_dst_index),
    .bc_dst_valid(bc_dst_valid),
    .bc_dst_class(bc_dst_class),
    .bc_dst_index(bc_dst_index),
    .bc_dst_tag(bc_dst_tag),
    .bc_flags_valid(bc_flags_valid),
    .bc_flags_tag(bc_flags_tag),
    .wk_valid(wk_valid),
    .wk_class(wk_class),
    .wk_tag(wk_tag),
    .wk_flags_valid(wk_flags_valid),
    .wk_flags_tag(wk_flags_tag),
    .entry_tag(entry_tag),
    .read_class(read_class),
    .read_tag(read_tag),
    .read_ready(read_ready),
    .read_flags_tag(read_flags_tag),
    .read_flags_ready(read_flags_ready),
    .opd_src_tag(opd_src_tag),
    .opd_src_ready(opd_src_ready),
    .opd_flags_tag(opd_flags_tag),
    .opd_flags_ready(opd_flags_ready),
    .opd_old_tag(opd_old_tag),
    .opd_old_ready(opd_old_ready)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
