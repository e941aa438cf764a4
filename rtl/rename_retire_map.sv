module rename_retire_map
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // retire writes
  input  logic [NUM_LANES-1:0] wr_valid,
  input  logic [NUM_LANES-1:0] wr_class,
  input  logic [NUM_LANES*INDEX_W-1:0] wr_index,
  input  logic [NUM_LANES*TAG_W-1:0] wr_tag,
  input  logic [NUM_LANES-1:0] wr_flags_valid,
  input  logic [NUM_LANES*TAG_W-1:0] wr_flags_tag,

  // restore copy
  input  logic [2:0] rd_beat,
  output logic [8*TAG_W-1:0] rd_tag,
  output logic [TAG_W-1:0] rd_flags_tag,

  // readout
  input  logic [MAP_INDEX_W-1:0] ro_index,
  output logic [TAG_W-1:0] ro_data
);

  localparam int BEAT_ENTRIES = NUM_MAP_REGS / RESTORE_BEATS;

  logic [NUM_MAP_ENTRIES-1:0] write_valid;
  logic [NUM_MAP_ENTRIES-1:0][TAG_W-1:0] write_tag;
  logic [NUM_MAP_ENTRIES-1:0][TAG_W-1:0] entry_tag;

  rename_map_write u_write (
    .dst_valid(wr_valid),
    .dst_class(wr_class),
    .dst_index(wr_index),
    .dst_tag(wr_tag),
    .flags_valid(wr_flags_valid),
    .flags_tag(wr_flags_tag),
    .write_valid(write_valid),
    .write_tag(write_tag)
  );

  // entries, one clock gate each
  for (genvar e = 0; e < NUM_MAP_ENTRIES; e++) begin : g_entry
    localparam logic [TAG_W-1:0] RESET_TAG = e == FLAGS_ENTRY ? '0 : TAG_W'(e % NUM_LOGICAL);

    logic [TAG_W-1:0] next_tag;
    logic [TAG_W-1:0] stored_tag;
    logic enable;
    logic gated_clk;

    assign next_tag = rst ? RESET_TAG : write_tag[e];
    assign enable = rst || write_valid[e];

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_tag <= next_tag;
    end

    assign entry_tag[e] = stored_tag;
  end

  // restore copy reads
  always_comb begin
    for (int k = 0; k < BEAT_ENTRIES; k++) begin
      rd_tag[k*TAG_W +: TAG_W] = entry_tag[{rd_beat, 3'(k)}];
    end
  end

  assign rd_flags_tag = entry_tag[FLAGS_ENTRY];

  // readout, zero past the flags entry
  assign ro_data = ro_index < MAP_INDEX_W'(NUM_MAP_ENTRIES) ? entry_tag[ro_index] : '0;

endmodule
