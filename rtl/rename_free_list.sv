module rename_free_list
  import rename_pkg::*;
#(
  parameter int RING = 160,
  parameter int FIRST_TAG = 32,
  parameter int NUM_TAGS = 160
)
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // pops, pushes and the retire head
  input  logic [3:0] alloc_count,
  input  logic [NUM_LANES-1:0] push_valid,
  input  logic [NUM_LANES*TAG_W-1:0] push_tag,
  input  logic [3:0] retire_count,
  input  logic restore,

  // head window and count
  output logic [NUM_LANES*TAG_W-1:0] window,
  output logic [8:0] free_count
);

  localparam int BANKS = 8;
  localparam int ROWS = RING / BANKS;
  localparam int ROW_W = width_for(ROWS);

  typedef struct packed {
    logic [ROW_W-1:0] row;
    logic [2:0] bank;
  } pointer_t;

  localparam pointer_t TAIL_RESET = '{row: ROW_W'((NUM_TAGS % RING) / BANKS), bank: 3'(NUM_TAGS % BANKS)};

  function automatic int width_for(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  function automatic logic [TAG_W-1:0] slot_reset(input int slot);
    return slot < NUM_TAGS ? TAG_W'(FIRST_TAG + slot) : '0;
  endfunction

  function automatic logic [ROW_W-1:0] next_row(input logic [ROW_W-1:0] row);
    return row == ROW_W'(ROWS - 1) ? '0 : row + 1'b1;
  endfunction

  function automatic pointer_t advance(input pointer_t pointer, input logic [3:0] count);
    logic [3:0] sum;
    pointer_t result;
    sum = {1'b0, pointer.bank} + count;
    result.bank = sum[2:0];
    result.row = sum[3] ? next_row(pointer.row) : pointer.row;
    return result;
  endfunction

  pointer_t head;
  pointer_t tail;
  pointer_t retire_head;
  pointer_t head_next;
  pointer_t tail_next;
  pointer_t retire_next;
  logic [8:0] retire_free;
  logic [8:0] retire_free_next;

  logic [NUM_LANES-1:0][2:0] push_rank;
  logic [3:0] push_count;
  logic [BANKS-1:0][2:0] push_offset;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][ROW_W-1:0] write_row;
  logic [BANKS-1:0][TAG_W-1:0] write_tag;
  logic [BANKS-1:0][ROWS-1:0][TAG_W-1:0] slot_tag;
  logic [BANKS-1:0][ROW_W-1:0] read_row;
  logic [BANKS-1:0][TAG_W-1:0] bank_tag;
  logic [NUM_LANES*TAG_W-1:0] window_next;

  // rank of each push among the set bits
  always_comb begin
    push_count = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      push_rank[lane] = push_count[2:0];
      push_count = push_count + 4'(push_valid[lane]);
    end
  end

  // each bank takes at most one push, rotated by the tail
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      push_offset[bank] = 3'(bank) - tail.bank;
      bank_write[bank] = {1'b0, push_offset[bank]} < push_count;
      write_row[bank] = 3'(bank) >= tail.bank ? tail.row : next_row(tail.row);
      write_tag[bank] = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (push_valid[lane] && push_rank[lane] == push_offset[bank]) begin
          write_tag[bank] = write_tag[bank] | push_tag[lane*TAG_W +: TAG_W];
        end
      end
    end
  end

  // ring slots, one clock gate each
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic [TAG_W-1:0] next_tag;
      logic [TAG_W-1:0] stored_tag;
      logic enable;
      logic gated_clk;

      assign next_tag = rst ? slot_reset(row * BANKS + bank) : write_tag[bank];
      assign enable = rst || (bank_write[bank] && write_row[bank] == ROW_W'(row));

      clock_gate u_clock_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored_tag <= next_tag;
      end

      assign slot_tag[bank][row] = stored_tag;
    end
  end

  // pointers
  assign retire_next = advance(retire_head, retire_count);
  assign tail_next = advance(tail, push_count);
  assign head_next = restore ? retire_next : advance(head, alloc_count);
  assign retire_free_next = retire_free + 9'(push_count) - 9'(retire_count);

  // next window, read from the ring as it stands, since this cycle's pushes lie beyond it
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_row[bank] = 3'(bank) >= head_next.bank ? head_next.row : next_row(head_next.row);
      bank_tag[bank] = slot_tag[bank][read_row[bank]];
    end
    for (int k = 0; k < NUM_LANES; k++) begin
      window_next[k*TAG_W +: TAG_W] = bank_tag[3'(k) + head_next.bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= TAIL_RESET;
      retire_head <= '0;
      retire_free <= 9'(NUM_TAGS);
      free_count <= 9'(NUM_TAGS);
      for (int k = 0; k < NUM_LANES; k++) begin
        window[k*TAG_W +: TAG_W] <= slot_reset(k);
      end
    end else begin
      head <= head_next;
      tail <= tail_next;
      retire_head <= retire_next;
      retire_free <= retire_free_next;
      free_count <= restore ? retire_free_next : free_count - 9'(alloc_count) + 9'(push_count);
      window <= window_next;
    end
  end

endmodule
