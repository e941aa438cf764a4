module rename_alloc
  import rename_pkg::*;
(
  // IN register
  input  logic [NUM_LANES-1:0] in_dst_write,
  input  logic [NUM_LANES-1:0] in_dst_class,
  input  logic [NUM_LANES*INDEX_W-1:0] in_dst_index,
  input  logic [NUM_LANES*NUM_LANES-1:0] in_dst_slot,
  input  logic [NUM_LANES-1:0] in_flags_write,
  input  logic [NUM_LANES*NUM_LANES-1:0] in_flags_slot,
  input  logic [3:0] in_int_count,
  input  logic [3:0] in_vec_count,
  input  logic [3:0] in_flags_count,

  // free-list head windows
  input  logic [NUM_LANES*TAG_W-1:0] int_window,
  input  logic [NUM_LANES*TAG_W-1:0] vec_window,
  input  logic [NUM_LANES*TAG_W-1:0] flags_window,
  output logic [3:0] int_alloc_count,
  output logic [3:0] vec_alloc_count,
  output logic [3:0] flags_alloc_count,

  // broadcast to the tiles
  output logic [NUM_LANES-1:0] bc_dst_valid,
  output logic [NUM_LANES-1:0] bc_dst_class,
  output logic [NUM_LANES*INDEX_W-1:0] bc_dst_index,
  output logic [NUM_LANES*TAG_W-1:0] bc_dst_tag,
  output logic [NUM_LANES-1:0] bc_flags_valid,
  output logic [NUM_LANES*TAG_W-1:0] bc_flags_tag
);

  // the map-update loop starts at IN, so only a one-hot select and a class select sit here
  always_comb begin
    logic [TAG_W-1:0] int_tag;
    logic [TAG_W-1:0] vec_tag;
    logic [TAG_W-1:0] flags_tag;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      int_tag = '0;
      vec_tag = '0;
      flags_tag = '0;
      for (int slot = 0; slot < NUM_LANES; slot++) begin
        int_tag = int_tag | ({TAG_W{in_dst_slot[lane*NUM_LANES+slot]}} & int_window[slot*TAG_W +: TAG_W]);
        vec_tag = vec_tag | ({TAG_W{in_dst_slot[lane*NUM_LANES+slot]}} & vec_window[slot*TAG_W +: TAG_W]);
        flags_tag = flags_tag | ({TAG_W{in_flags_slot[lane*NUM_LANES+slot]}} & flags_window[slot*TAG_W +: TAG_W]);
      end
      bc_dst_tag[lane*TAG_W +: TAG_W] = in_dst_class[lane] ? vec_tag : int_tag;
      bc_flags_tag[lane*TAG_W +: TAG_W] = flags_tag;
    end
  end

  assign bc_dst_valid = in_dst_write;
  assign bc_dst_class = in_dst_class;
  assign bc_dst_index = in_dst_index;
  assign bc_flags_valid = in_flags_write;

  assign int_alloc_count = in_int_count;
  assign vec_alloc_count = in_vec_count;
  assign flags_alloc_count = in_flags_count;

endmodule
