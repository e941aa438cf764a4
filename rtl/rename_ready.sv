module rename_ready
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // allocation clears
  input  logic [NUM_LANES-1:0] alloc_valid,
  input  logic [NUM_LANES-1:0] alloc_class,
  input  logic [NUM_LANES*TAG_W-1:0] alloc_tag,
  input  logic [NUM_LANES-1:0] alloc_flags_valid,
  input  logic [NUM_LANES*TAG_W-1:0] alloc_flags_tag,

  // wakeup sets
  input  logic [NUM_LANES-1:0] wk_valid,
  input  logic [NUM_LANES-1:0] wk_class,
  input  logic [NUM_LANES*TAG_W-1:0] wk_tag,
  input  logic [NUM_LANES-1:0] wk_flags_valid,
  input  logic [NUM_LANES*TAG_W-1:0] wk_flags_tag,

  // read ports: three sources and the old destination, then the flags
  input  logic [NUM_SRCS:0] rd_class,
  input  logic [NUM_SRCS:0][TAG_W-1:0] rd_tag,
  output logic [NUM_SRCS:0] rd_ready,
  input  logic [TAG_W-1:0] rd_flags_tag,
  output logic rd_flags_ready
);

  localparam int HALF_W = TAG_W / 2;
  localparam int LINES = 1 << HALF_W;
  localparam int TAG_SPACE = 1 << TAG_W;

  logic [NUM_LANES-1:0][LINES-1:0] alloc_low;
  logic [NUM_LANES-1:0][LINES-1:0] alloc_int_high;
  logic [NUM_LANES-1:0][LINES-1:0] alloc_vec_high;
  logic [NUM_LANES-1:0][LINES-1:0] alloc_flags_low;
  logic [NUM_LANES-1:0][LINES-1:0] alloc_flags_high;
  logic [NUM_LANES-1:0][LINES-1:0] wake_low;
  logic [NUM_LANES-1:0][LINES-1:0] wake_int_high;
  logic [NUM_LANES-1:0][LINES-1:0] wake_vec_high;
  logic [NUM_LANES-1:0][LINES-1:0] wake_flags_low;
  logic [NUM_LANES-1:0][LINES-1:0] wake_flags_high;

  logic [NUM_INT_PREGS-1:0] ready_int;
  logic [NUM_VEC_PREGS-1:0] ready_vec;
  logic [NUM_FLAG_PREGS-1:0] ready_flags;
  logic [NUM_INT_PREGS-1:0] clear_int;
  logic [NUM_VEC_PREGS-1:0] clear_vec;
  logic [NUM_FLAG_PREGS-1:0] clear_flags;
  logic [NUM_INT_PREGS-1:0] set_int;
  logic [NUM_VEC_PREGS-1:0] set_vec;
  logic [NUM_FLAG_PREGS-1:0] set_flags;
  logic [TAG_SPACE-1:0] visible_int;
  logic [TAG_SPACE-1:0] visible_vec;
  logic [TAG_SPACE-1:0] visible_flags;

  // tag decode in two halves, valid and class folded into the high half
  always_comb begin
    for (int port = 0; port < NUM_LANES; port++) begin
      for (int k = 0; k < LINES; k++) begin
        alloc_low[port][k] = alloc_tag[port*TAG_W +: HALF_W] == HALF_W'(k);
        alloc_int_high[port][k] = alloc_valid[port] && !alloc_class[port] && alloc_tag[port*TAG_W+HALF_W +: HALF_W] == HALF_W'(k);
        alloc_vec_high[port][k] = alloc_valid[port] && alloc_class[port] && alloc_tag[port*TAG_W+HALF_W +: HALF_W] == HALF_W'(k);
        alloc_flags_low[port][k] = alloc_flags_tag[port*TAG_W +: HALF_W] == HALF_W'(k);
        alloc_flags_high[port][k] = alloc_flags_valid[port] && alloc_flags_tag[port*TAG_W+HALF_W +: HALF_W] == HALF_W'(k);
        wake_low[port][k] = wk_tag[port*TAG_W +: HALF_W] == HALF_W'(k);
        wake_int_high[port][k] = wk_valid[port] && !wk_class[port] && wk_tag[port*TAG_W+HALF_W +: HALF_W] == HALF_W'(k);
        wake_vec_high[port][k] = wk_valid[port] && wk_class[port] && wk_tag[port*TAG_W+HALF_W +: HALF_W] == HALF_W'(k);
        wake_flags_low[port][k] = wk_flags_tag[port*TAG_W +: HALF_W] == HALF_W'(k);
        wake_flags_high[port][k] = wk_flags_valid[port] && wk_flags_tag[port*TAG_W+HALF_W +: HALF_W] == HALF_W'(k);
      end
    end
  end

  // clears and sets of every bit
  always_comb begin
    clear_int = '0;
    set_int = '0;
    for (int b = 0; b < NUM_INT_PREGS; b++) begin
      for (int port = 0; port < NUM_LANES; port++) begin
        clear_int[b] = clear_int[b] | (alloc_int_high[port][b / LINES] & alloc_low[port][b % LINES]);
        set_int[b] = set_int[b] | (wake_int_high[port][b / LINES] & wake_low[port][b % LINES]);
      end
    end
  end

  always_comb begin
    clear_vec = '0;
    set_vec = '0;
    for (int b = 0; b < NUM_VEC_PREGS; b++) begin
      for (int port = 0; port < NUM_LANES; port++) begin
        clear_vec[b] = clear_vec[b] | (alloc_vec_high[port][b / LINES] & alloc_low[port][b % LINES]);
        set_vec[b] = set_vec[b] | (wake_vec_high[port][b / LINES] & wake_low[port][b % LINES]);
      end
    end
  end

  always_comb begin
    clear_flags = '0;
    set_flags = '0;
    for (int b = 0; b < NUM_FLAG_PREGS; b++) begin
      for (int port = 0; port < NUM_LANES; port++) begin
        clear_flags[b] = clear_flags[b] | (alloc_flags_high[port][b / LINES] & alloc_flags_low[port][b % LINES]);
        set_flags[b] = set_flags[b] | (wake_flags_high[port][b / LINES] & wake_flags_low[port][b % LINES]);
      end
    end
  end

  // ready bits, the clear wins
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_int <= '1;
      ready_vec <= '1;
      ready_flags <= '1;
    end else begin
      ready_int <= (ready_int | set_int) & ~clear_int;
      ready_vec <= (ready_vec | set_vec) & ~clear_vec;
      ready_flags <= (ready_flags | set_flags) & ~clear_flags;
    end
  end

  // reads see this cycle's wakeups, and tags past the class size read 0
  assign visible_int = TAG_SPACE'(ready_int | set_int);
  assign visible_vec = TAG_SPACE'(ready_vec | set_vec);
  assign visible_flags = TAG_SPACE'(ready_flags | set_flags);

  always_comb begin
    for (int port = 0; port <= NUM_SRCS; port++) begin
      rd_ready[port] = rd_class[port] ? visible_vec[rd_tag[port]] : visible_int[rd_tag[port]];
    end
  end

  assign rd_flags_ready = visible_flags[rd_flags_tag];

endmodule
