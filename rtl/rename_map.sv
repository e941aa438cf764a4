module rename_map
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // group writes
  input  logic [NUM_LANES-1:0] bc_dst_valid,
  input  logic [NUM_LANES-1:0] bc_dst_class,
  input  logic [NUM_LANES*INDEX_W-1:0] bc_dst_index,
  input  logic [NUM_LANES*TAG_W-1:0] bc_dst_tag,
  input  logic [NUM_LANES-1:0] bc_flags_valid,
  input  logic [NUM_LANES*TAG_W-1:0] bc_flags_tag,

  // restore beat
  input  logic rs_valid,
  input  logic [2:0] rs_beat,
  input  logic [8*TAG_W-1:0] rs_tag,
  input  logic [TAG_W-1:0] rs_flags_tag,

  // readout
  input  logic [MAP_INDEX_W-1:0] ro_index,
  output logic [TAG_W-1:0] ro_data,

  // contents
  output logic [NUM_MAP_ENTRIES-1:0][TAG_W-1:0] entry_tag
);

  localparam int BEAT_ENTRIES = NUM_MAP_REGS / RESTORE_BEATS;

  logic [NUM_MAP_ENTRIES-1:0] write_valid;
  logic [NUM_MAP_ENTRIES-1:0][TAG_W-1:0] write_tag;
  logic [RESTORE_BEATS-1:0] beat_match;

  rename_map_write u_write (
    .dst_valid(bc_dst_valid),
    .dst_class(bc_dst_class),
    .dst_index(bc_dst_index),
    .dst_tag(bc_dst_tag),
    .flags_valid(bc_flags_valid),
    .flags_tag(bc_flags_tag),
    .write_valid(write_valid),
    .write_tag(write_tag)
  );

  // restore beat decode
  always_comb begin
    for (int beat = 0; beat < RESTORE_BEATS; beat++) begin
      beat_match[beat] = rs_valid && rs_beat == 3'(beat);
    end
  end

  // entries, one clock gate each
  for (genvar e = 0; e < NUM_MAP_ENTRIES; e++) begin : g_entry
    localparam logic [TAG_W-1:0] RESET_TAG = e == FLAGS_ENTRY ? '0 : TAG_W'(e % NUM_LOGICAL);

    logic restore_match;
    logic [TAG_W-1:0] restore_tag;
    logic [TAG_W-1:0] next_tag;
    logic [TAG_W-1:0] stored_tag;
    logic enable;
    logic gated_clk;

    if (e == FLAGS_ENTRY) begin : g_flags
      assign restore_match = beat_match[0];
      assign restore_tag = rs_flags_tag;
    end else begin : g_register
      assign restore_match = beat_match[e / BEAT_ENTRIES];
      assign restore_tag = rs_tag[(e % BEAT_ENTRIES)*TAG_W +: TAG_W];
    end

    // a restore beat never meets a group write, so the two are ored without priority
    assign next_tag = rst ? RESET_TAG : write_tag[e] | ({TAG_W{restore_match}} & restore_tag);
    assign enable = rst || write_valid[e] || restore_match;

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

  // readout, zero past the flags entry
  assign ro_data = ro_index < MAP_INDEX_W'(NUM_MAP_ENTRIES) ? entry_tag[ro_index] : '0;

endmodule
