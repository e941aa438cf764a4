module rename_apb
  import rename_pkg::*;
(
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [APB_ADDR_W-1:0] apb_paddr,
  input  logic [APB_DATA_W-1:0] apb_pwdata,
  output logic [APB_DATA_W-1:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // CTRL, synchronized in the core
  output logic hold,
  output logic err_clear,

  // map readout crossing
  output logic map_request,
  output logic [3:0] map_tile,
  output logic [MAP_INDEX_W-1:0] map_entry,
  input  logic map_ack,
  input  logic map_error,
  input  logic [TAG_W-1:0] map_data,

  // core status, synchronized here
  input  logic core_reset,
  input  logic err_open,
  input  logic err_retire,
  input  logic err_credit
);

  localparam logic [APB_ADDR_W-1:0] CTRL_ADDR = 16'h0000;
  localparam logic [APB_ADDR_W-1:0] STATUS_ADDR = 16'h0004;
  localparam logic [APB_ADDR_W-1:0] MAP_BASE = 16'h1000;
  // release 1.1: table 9 of the map window holds the free counts, one word a free list
  localparam int FREE_TABLE = NUM_LANES + 1;
  localparam int FREE_WORDS = 3;

  logic apb_rst;
  logic ack;
  logic core_reset_seen;
  logic err_open_seen;
  logic err_retire_seen;
  logic err_credit_seen;
  logic [1:0] guard;
  logic core_blocked;
  logic pready_q;
  logic pslverr_q;
  logic [APB_DATA_W-1:0] prdata_q;
  logic map_wait;
  logic access;
  logic ctrl_write;
  logic ctrl_hit;
  logic status_hit;
  logic map_hit;
  logic [APB_ADDR_W-1:0] map_offset;
  logic [APB_ADDR_W-10:0] map_table;
  logic [6:0] map_word;
  logic [3:0] read_tile;
  logic [MAP_INDEX_W-1:0] read_entry;
  logic [APB_DATA_W-1:0] status;

  reset_sync u_reset_sync (
    .clk(apb_pclk),
    .rst_n(apb_presetn),
    .rst(apb_rst)
  );

  sync_bit u_ack_sync (
    .clk(apb_pclk),
    .d(map_ack),
    .q(ack)
  );

  sync_bit u_core_reset_sync (
    .clk(apb_pclk),
    .d(core_reset),
    .q(core_reset_seen)
  );

  sync_bit u_err_open_sync (
    .clk(apb_pclk),
    .d(err_open),
    .q(err_open_seen)
  );

  sync_bit u_err_retire_sync (
    .clk(apb_pclk),
    .d(err_retire),
    .q(err_retire_seen)
  );

  sync_bit u_err_credit_sync (
    .clk(apb_pclk),
    .d(err_credit),
    .q(err_credit_seen)
  );

  // map reads are refused during a core reset and for three cycles after it
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      guard <= '0;
    end else if (core_reset_seen) begin
      guard <= 2'd3;
    end else if (guard != 2'd0) begin
      guard <= guard - 2'd1;
    end
  end

  assign core_blocked = core_reset_seen | (guard != 2'd0);

  // address decode
  assign ctrl_hit = apb_paddr == CTRL_ADDR;
  assign status_hit = apb_paddr == STATUS_ADDR;
  assign map_offset = apb_paddr - MAP_BASE;
  assign map_table = map_offset[APB_ADDR_W-1:9];
  assign map_word = map_offset[8:2];
  assign map_hit = (apb_paddr >= MAP_BASE) && (map_offset[1:0] == 2'b00) &&
                   (((map_table <= 7'(NUM_LANES)) && (map_word <= 7'(FLAGS_ENTRY))) ||
                    ((map_table == 7'(FREE_TABLE)) && (map_word < 7'(FREE_WORDS))));

  // one 512-byte window a map, and table 9 for the free counts
  assign read_tile = map_table[3:0];
  assign read_entry = map_word;

  assign status = {25'd0, err_credit_seen, err_retire_seen, err_open_seen, 3'd0, core_reset_seen};

  // access phase, served once, also when it was already pending as the reset ended
  assign access = apb_psel & apb_penable & ~pready_q & ~map_wait;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      map_request <= 1'b0;
      map_wait <= 1'b0;
      map_tile <= '0;
      map_entry <= '0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      if (map_wait) begin
        if (core_blocked) begin
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
          map_request <= 1'b0;
          map_wait <= 1'b0;
        end else if (ack) begin
          pready_q <= 1'b1;
          pslverr_q <= map_error;
          prdata_q <= map_error ? '0 : APB_DATA_W'(map_data);
          map_request <= 1'b0;
          map_wait <= 1'b0;
        end
      end else if (access) begin
        if (ctrl_hit) begin
          pready_q <= 1'b1;
          if (!apb_pwrite) begin
            prdata_q <= {30'd0, err_clear, hold};
          end
        end else if (status_hit && !apb_pwrite) begin
          pready_q <= 1'b1;
          prdata_q <= status;
        end else if (map_hit && !apb_pwrite) begin
          if (core_blocked) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (!ack) begin
            map_request <= 1'b1;
            map_wait <= 1'b1;
            map_tile <= read_tile;
            map_entry <= read_entry;
          end
        end else begin
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
        end
      end
    end
  end

  // CTRL takes a write on the edge that completes the access
  assign ctrl_write = apb_psel & apb_penable & apb_pwrite & pready_q & ctrl_hit;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      hold <= 1'b0;
      err_clear <= 1'b0;
    end else if (ctrl_write) begin
      hold <= apb_pwdata[0];
      err_clear <= apb_pwdata[1];
    end
  end

  assign apb_pready = pready_q & ~apb_rst;
  assign apb_prdata = {APB_DATA_W{apb_pready}} & prdata_q;
  assign apb_pslverr = apb_pready & pslverr_q;

endmodule
