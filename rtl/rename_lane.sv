module rename_lane
  import rename_pkg::*;
(
  input  logic clk,
  input  logic [2:0] lane_id,

  // own lane's operands
  input  logic [NUM_SRCS-1:0] op_src_class,
  input  logic [NUM_SRCS*INDEX_W-1:0] op_src_index,
  input  logic op_dst_class,
  input  logic [INDEX_W-1:0] op_dst_index,

  // group writes, for the bypass
  input  logic [NUM_LANES-1:0] bc_dst_valid,
  input  logic [NUM_LANES-1:0] bc_dst_class,
  input  logic [NUM_LANES*INDEX_W-1:0] bc_dst_index,
  input  logic [NUM_LANES*TAG_W-1:0] bc_dst_tag,
  input  logic [NUM_LANES-1:0] bc_flags_valid,
  input  logic [NUM_LANES*TAG_W-1:0] bc_flags_tag,

  // wakeups, for the second snoop
  input  logic [NUM_LANES-1:0] wk_valid,
  input  logic [NUM_LANES-1:0] wk_class,
  input  logic [NUM_LANES*TAG_W-1:0] wk_tag,
  input  logic [NUM_LANES-1:0] wk_flags_valid,
  input  logic [NUM_LANES*TAG_W-1:0] wk_flags_tag,

  // map and ready table
  input  logic [NUM_MAP_ENTRIES-1:0][TAG_W-1:0] entry_tag,
  output logic [NUM_SRCS:0] read_class,
  output logic [NUM_SRCS:0][TAG_W-1:0] read_tag,
  input  logic [NUM_SRCS:0] read_ready,
  output logic [TAG_W-1:0] read_flags_tag,
  input  logic read_flags_ready,

  // renamed operands
  output logic [NUM_SRCS*TAG_W-1:0] opd_src_tag,
  output logic [NUM_SRCS-1:0] opd_src_ready,
  output logic [TAG_W-1:0] opd_flags_tag,
  output logic opd_flags_ready,
  output logic [TAG_W-1:0] opd_old_tag,
  output logic opd_old_ready
);

  localparam int OPERANDS = NUM_SRCS + 1;
  localparam int OLD = NUM_SRCS;

  logic [NUM_LANES-1:0] older;
  logic [OPERANDS-1:0] operand_class;
  logic [OPERANDS-1:0][INDEX_W-1:0] operand_index;
  logic [OPERANDS-1:0][TAG_W-1:0] map_tag;
  logic [OPERANDS-1:0][NUM_LANES-1:0] same;
  logic [OPERANDS-1:0][NUM_LANES-1:0] youngest;
  logic [OPERANDS-1:0][TAG_W-1:0] bypass_tag;
  logic [OPERANDS-1:0] bypassed;
  logic [OPERANDS-1:0][TAG_W-1:0] operand_tag;
  logic [OPERANDS-1:0] operand_ready;
  logic [NUM_LANES-1:0] flags_same;
  logic [NUM_LANES-1:0] flags_youngest;
  logic [TAG_W-1:0] flags_bypass_tag;
  logic flags_bypassed;
  logic [TAG_W-1:0] flags_tag;
  logic flags_ready;

  logic [OPERANDS-1:0] rn_class;
  logic [OPERANDS-1:0][TAG_W-1:0] rn_tag;
  logic [OPERANDS-1:0] rn_ready;
  logic [TAG_W-1:0] rn_flags_tag;
  logic rn_flags_ready;
  logic [OPERANDS-1:0] woken;
  logic flags_woken;

  // operands 0 to 2 are the sources, the last is the old destination
  always_comb begin
    for (int s = 0; s < NUM_SRCS; s++) begin
      operand_class[s] = op_src_class[s];
      operand_index[s] = op_src_index[s*INDEX_W +: INDEX_W];
    end
    operand_class[OLD] = op_dst_class;
    operand_index[OLD] = op_dst_index;
  end

  // lanes older than this one
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      older[lane] = 3'(lane) < lane_id;
    end
  end

  // map reads
  always_comb begin
    for (int p = 0; p < OPERANDS; p++) begin
      map_tag[p] = entry_tag[{operand_class[p], operand_index[p]}];
    end
  end

  // in-group bypass from the youngest older writer
  always_comb begin
    for (int p = 0; p < OPERANDS; p++) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        same[p][lane] = older[lane] && bc_dst_valid[lane] && bc_dst_class[lane] == operand_class[p] && bc_dst_index[lane*INDEX_W +: INDEX_W] == operand_index[p];
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        youngest[p][lane] = same[p][lane] && (same[p] >> (lane + 1)) == '0;
      end
      bypass_tag[p] = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        bypass_tag[p] = bypass_tag[p] | ({TAG_W{youngest[p][lane]}} & bc_dst_tag[lane*TAG_W +: TAG_W]);
      end
      bypassed[p] = |same[p];
    end
  end

  always_comb begin
    flags_same = older & bc_flags_valid;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      flags_youngest[lane] = flags_same[lane] && (flags_same >> (lane + 1)) == '0;
    end
    flags_bypass_tag = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      flags_bypass_tag = flags_bypass_tag | ({TAG_W{flags_youngest[lane]}} & bc_flags_tag[lane*TAG_W +: TAG_W]);
    end
    flags_bypassed = |flags_same;
  end

  // ready reads use the map tag, and a bypassed operand is not ready
  assign read_class = operand_class;
  assign read_tag = map_tag;
  assign read_flags_tag = entry_tag[FLAGS_ENTRY];

  always_comb begin
    for (int p = 0; p < OPERANDS; p++) begin
      operand_tag[p] = bypassed[p] ? bypass_tag[p] : map_tag[p];
      operand_ready[p] = read_ready[p] && !bypassed[p];
    end
    flags_tag = flags_bypassed ? flags_bypass_tag : entry_tag[FLAGS_ENTRY];
    flags_ready = read_flags_ready && !flags_bypassed;
  end

  // rn register
  always_ff @(posedge clk) begin
    rn_class <= operand_class;
    rn_tag <= operand_tag;
    rn_ready <= operand_ready;
    rn_flags_tag <= flags_tag;
    rn_flags_ready <= flags_ready;
  end

  // second snoop
  always_comb begin
    for (int p = 0; p < OPERANDS; p++) begin
      woken[p] = 1'b0;
      for (int port = 0; port < NUM_LANES; port++) begin
        woken[p] = woken[p] | (wk_valid[port] && wk_class[port] == rn_class[p] && wk_tag[port*TAG_W +: TAG_W] == rn_tag[p]);
      end
    end
    flags_woken = 1'b0;
    for (int port = 0; port < NUM_LANES; port++) begin
      flags_woken = flags_woken | (wk_flags_valid[port] && wk_flags_tag[port*TAG_W +: TAG_W] == rn_flags_tag);
    end
  end

  // outputs
  always_comb begin
    for (int s = 0; s < NUM_SRCS; s++) begin
      opd_src_tag[s*TAG_W +: TAG_W] = rn_tag[s];
      opd_src_ready[s] = rn_ready[s] || woken[s];
    end
  end

  assign opd_flags_tag = rn_flags_tag;
  assign opd_flags_ready = rn_flags_ready || flags_woken;
  assign opd_old_tag = rn_tag[OLD];
  assign opd_old_ready = rn_ready[OLD] || woken[OLD];

endmodule
