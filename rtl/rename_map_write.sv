module rename_map_write
  import rename_pkg::*;
(
  input  logic [NUM_LANES-1:0] dst_valid,
  input  logic [NUM_LANES-1:0] dst_class,
  input  logic [NUM_LANES*INDEX_W-1:0] dst_index,
  input  logic [NUM_LANES*TAG_W-1:0] dst_tag,
  input  logic [NUM_LANES-1:0] flags_valid,
  input  logic [NUM_LANES*TAG_W-1:0] flags_tag,
  output logic [NUM_MAP_ENTRIES-1:0] write_valid,
  output logic [NUM_MAP_ENTRIES-1:0][TAG_W-1:0] write_tag
);

  localparam int ENTRY_W = INDEX_W + 1;
  localparam int LOW_W = 3;
  localparam int HIGH_W = ENTRY_W - LOW_W;
  localparam int LOW_LINES = 1 << LOW_W;
  localparam int HIGH_LINES = 1 << HIGH_W;

  logic [NUM_LANES-1:0][ENTRY_W-1:0] entry;
  logic [NUM_LANES-1:0][LOW_LINES-1:0] low_match;
  logic [NUM_LANES-1:0][HIGH_LINES-1:0] high_match;
  logic [NUM_MAP_ENTRIES-1:0][NUM_LANES-1:0] writer;
  logic [NUM_MAP_ENTRIES-1:0][NUM_LANES-1:0] youngest;

  // entry of each lane, decoded once in two halves
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      entry[lane] = {dst_class[lane], dst_index[lane*INDEX_W +: INDEX_W]};
      for (int k = 0; k < LOW_LINES; k++) begin
        low_match[lane][k] = entry[lane][LOW_W-1:0] == LOW_W'(k);
      end
      for (int k = 0; k < HIGH_LINES; k++) begin
        high_match[lane][k] = dst_valid[lane] && entry[lane][ENTRY_W-1:LOW_W] == HIGH_W'(k);
      end
    end
  end

  // writers of each entry
  always_comb begin
    for (int e = 0; e < NUM_MAP_REGS; e++) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        writer[e][lane] = high_match[lane][e / LOW_LINES] && low_match[lane][e % LOW_LINES];
      end
    end
    writer[FLAGS_ENTRY] = flags_valid;
  end

  // one-hot youngest writer, flat over the younger lanes
  always_comb begin
    for (int e = 0; e < NUM_MAP_ENTRIES; e++) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        youngest[e][lane] = writer[e][lane] && (writer[e] >> (lane + 1)) == '0;
      end
      write_valid[e] = |writer[e];
    end
  end

  // and-or select of the new tag
  always_comb begin
    for (int e = 0; e < NUM_MAP_REGS; e++) begin
      write_tag[e] = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        write_tag[e] = write_tag[e] | ({TAG_W{youngest[e][lane]}} & dst_tag[lane*TAG_W +: TAG_W]);
      end
    end
    write_tag[FLAGS_ENTRY] = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      write_tag[FLAGS_ENTRY] = write_tag[FLAGS_ENTRY] | ({TAG_W{youngest[FLAGS_ENTRY][lane]}} & flags_tag[lane*TAG_W +: TAG_W]);
    end
  end

endmodule
