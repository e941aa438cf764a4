--- a/rtl/rename.sv
+++ b/rtl/rename.sv
@@ -779,7 +779,10 @@
     .map_data(map_data),
     .ro_index(ro_index),
     .tile_ro_data(tile_ro_data),
-    .retire_ro_data(retire_ro_data)
+    .retire_ro_data(retire_ro_data),
+    .int_free_count(int_free_count[TAG_W-1:0]),
+    .vec_free_count(vec_free_count[TAG_W-1:0]),
+    .flags_free_count(flags_free_count[TAG_W-1:0])
   );
 
   rename_apb u_apb (
--- a/rtl/rename_apb.sv
+++ b/rtl/rename_apb.sv
@@ -34,6 +34,9 @@
   localparam logic [APB_ADDR_W-1:0] CTRL_ADDR = 16'h0000;
   localparam logic [APB_ADDR_W-1:0] STATUS_ADDR = 16'h0004;
   localparam logic [APB_ADDR_W-1:0] MAP_BASE = 16'h1000;
+  // release 1.1: table 9 of the map window holds the free counts, one word a free list
+  localparam int FREE_TABLE = NUM_LANES + 1;
+  localparam int FREE_WORDS = 3;
 
   logic apb_rst;
   logic ack;
@@ -114,9 +117,11 @@
   assign map_offset = apb_paddr - MAP_BASE;
   assign map_table = map_offset[APB_ADDR_W-1:9];
   assign map_word = map_offset[8:2];
-  assign map_hit = (apb_paddr >= MAP_BASE) && (map_offset[1:0] == 2'b00) && (map_table <= 7'(NUM_LANES)) && (map_word <= 7'(FLAGS_ENTRY));
+  assign map_hit = (apb_paddr >= MAP_BASE) && (map_offset[1:0] == 2'b00) &&
+                   (((map_table <= 7'(NUM_LANES)) && (map_word <= 7'(FLAGS_ENTRY))) ||
+                    ((map_table == 7'(FREE_TABLE)) && (map_word < 7'(FREE_WORDS))));
 
-  // one 512-byte window a map
+  // one 512-byte window a map, and table 9 for the free counts
   assign read_tile = map_table[3:0];
   assign read_entry = map_word;
 
--- a/rtl/rename_readout.sv
+++ b/rtl/rename_readout.sv
@@ -15,7 +15,12 @@
   // map read ports
   output logic [MAP_INDEX_W-1:0] ro_index,
   input  logic [NUM_LANES*TAG_W-1:0] tile_ro_data,
-  input  logic [TAG_W-1:0] retire_ro_data
+  input  logic [TAG_W-1:0] retire_ro_data,
+
+  // free counts of the integer, vector and flags lists, read as table 9 (release 1.1)
+  input  logic [TAG_W-1:0] int_free_count,
+  input  logic [TAG_W-1:0] vec_free_count,
+  input  logic [TAG_W-1:0] flags_free_count
 );
 
   logic request;
@@ -23,6 +28,7 @@
   logic reading;
   logic [3:0] tile;
   logic [TAG_W-1:0] selected;
+  logic [TAG_W-1:0] free_selected;
 
   sync_bit u_request_sync (
     .clk(clk),
@@ -57,8 +63,17 @@
     end
   end
 
+  // tables 8 and 9 share the branch after the tile terms; tile[0] tells them apart, and word 0 to 2 picks the list
+  always_comb begin
+    case (ro_index[1:0])
+      2'd0: free_selected = int_free_count;
+      2'd1: free_selected = vec_free_count;
+      default: free_selected = flags_free_count;
+    endcase
+  end
+
   always_comb begin
-    selected = retire_ro_data;
+    selected = tile[0] ? free_selected : retire_ro_data;
     for (int lane = 0; lane < NUM_LANES; lane++) begin
       if (tile == 4'(lane)) begin
         selected = tile_ro_data[lane*TAG_W +: TAG_W];
