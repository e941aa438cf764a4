module rename_readout
  import rename_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // request from apb_pclk, address held until acknowledged
  input  logic map_request,
  input  logic [3:0] map_tile,
  input  logic [MAP_INDEX_W-1:0] map_entry,
  output logic map_ack,
  output logic map_error,
  output logic [TAG_W-1:0] map_data,

  // map read ports
  output logic [MAP_INDEX_W-1:0] ro_index,
  input  logic [NUM_LANES*TAG_W-1:0] tile_ro_data,
  input  logic [TAG_W-1:0] retire_ro_data,

  // free counts of the integer, vector and flags lists, read as table 9 (release 1.1)
  input  logic [TAG_W-1:0] int_free_count,
  input  logic [TAG_W-1:0] vec_free_count,
  input  logic [TAG_W-1:0] flags_free_count
);

  logic request;
  logic armed;
  logic reading;
  logic [3:0] tile;
  logic [TAG_W-1:0] selected;
  logic [TAG_W-1:0] free_selected;

  sync_bit u_request_sync (
    .clk(clk),
    .d(map_request),
    .q(request)
  );

  // a request still high after a core reset was made before it ended, and is answered with an error
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      reading <= 1'b0;
      map_ack <= 1'b0;
      map_error <= 1'b0;
      tile <= '0;
      ro_index <= '0;
    end else if (!request) begin
      armed <= 1'b1;
      reading <= 1'b0;
      map_ack <= 1'b0;
    end else if (!armed && !map_ack) begin
      map_ack <= 1'b1;
      map_error <= 1'b1;
    end else if (armed && !reading && !map_ack) begin
      reading <= 1'b1;
      map_error <= 1'b0;
      tile <= map_tile;
      ro_index <= map_entry;
    end else if (reading) begin
      reading <= 1'b0;
      map_ack <= 1'b1;
    end
  end

  // tables 8 and 9 share the branch after the tile terms; tile[0] tells them apart, and word 0 to 2 picks the list
  always_comb begin
    case (ro_index[1:0])
      2'd0: free_selected = int_free_count;
      2'd1: free_selected = vec_free_count;
      default: free_selected = flags_free_count;
    endcase
  end

  always_comb begin
    selected = tile[0] ? free_selected : retire_ro_data;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (tile == 4'(lane)) begin
        selected = tile_ro_data[lane*TAG_W +: TAG_W];
      end
    end
  end

  // the data is not reset, so an acknowledge still in flight across a core reset returns a real entry
  always_ff @(posedge clk) begin
    if (reading) begin
      map_data <= selected;
    end
  end

endmodule
