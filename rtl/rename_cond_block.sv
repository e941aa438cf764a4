module rename_cond_block
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic flush_q,

  // IN register
  input  logic [NUM_LANES-1:0] in_lane_valid,
  input  logic [NUM_LANES-1:0] in_cb_open,
  input  logic [NUM_LANES*4-1:0] in_cb_cond,
  input  logic [NUM_LANES*2-1:0] in_cb_len,
  input  logic [NUM_LANES*3-1:0] in_cb_else,

  // predication of each lane
  output logic [NUM_LANES-1:0] pred,
  output logic [NUM_LANES*4-1:0] pred_cond,
  output logic [NUM_LANES-1:0] pred_inv,

  input  logic err_clear,
  output logic err_open
);

  // open block: ops still to come, its condition, and else bits of the ops to come in order
  logic [1:0] block_left;
  logic [3:0] block_cond;
  logic [2:0] block_else;
  logic [1:0] next_left;
  logic [3:0] next_cond;
  logic [2:0] next_else;
  logic nested;

  always_comb begin
    next_left = block_left;
    next_cond = block_cond;
    next_else = block_else;
    nested = 1'b0;
    pred = '0;
    pred_cond = '0;
    pred_inv = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (in_lane_valid[lane] && in_cb_open[lane]) begin
        nested = nested | (next_left != 2'd0);
        pred[lane] = 1'b1;
        pred_cond[lane*4 +: 4] = in_cb_cond[lane*4 +: 4];
        next_left = in_cb_len[lane*2 +: 2];
        next_cond = in_cb_cond[lane*4 +: 4];
        next_else = in_cb_else[lane*3 +: 3];
      end else if (in_lane_valid[lane] && (next_left != 2'd0)) begin
        pred[lane] = 1'b1;
        pred_cond[lane*4 +: 4] = next_cond;
        pred_inv[lane] = next_else[0];
        next_left = next_left - 2'd1;
        next_else = next_else >> 1;
      end
    end
  end

  // a flush ends the block, and the group renamed beside it is discarded
  always_ff @(posedge clk) begin
    if (rst || flush_q) begin
      block_left <= '0;
      block_cond <= '0;
      block_else <= '0;
    end else begin
      block_left <= next_left;
      block_cond <= next_cond;
      block_else <= next_else;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_open <= 1'b0;
    end else begin
      err_open <= ~err_clear & (err_open | nested);
    end
  end

endmodule
