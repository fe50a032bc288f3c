--- a/rtl/mac_rx_pipeline.sv
+++ b/rtl/mac_rx_pipeline.sv
@@ -70,6 +70,10 @@
   localparam int SEG_EMPTY = 3;
   localparam int SEG_ERROR = 6;
 
+  // VLAN tag identifiers, first byte in the lower lane
+  localparam logic [15:0] TPID_CUSTOMER = 16'h0081;
+  localparam logic [15:0] TPID_SERVICE  = 16'hA888;
+
   // Window entry with data, start, end, empty, error and counter
   localparam int ENTRY_BITS = 72;
 
@@ -593,6 +597,19 @@
     end
   end
 
+  // Tag compares in every column. Bytes 12 and 13 of a frame fall in lanes
+  // 4 and 5 of a column, bytes 16 and 17 in lanes 0 and 1.
+  logic [3:0] outer_hit;
+  logic [3:0] inner_hit;
+
+  always_comb begin
+    for (int column = 0; column < 4; column++) begin
+      outer_hit[column] = s1_data[64 * column + 32 +: 16] == TPID_CUSTOMER
+                          || s1_data[64 * column + 32 +: 16] == TPID_SERVICE;
+      inner_hit[column] = s1_data[64 * column +: 16] == TPID_CUSTOMER;
+    end
+  end
+
   // Stage 2 registers
   logic [255:0]         s2_data;
   logic [3:0]           s2_open_release;
@@ -613,6 +630,8 @@
   logic                 s2_new_hold;
   logic [4:0]           s2_new_bytes;
   logic [31:0]          s2_new_crc;
+  logic [3:0]           s2_outer_hit;
+  logic [3:0]           s2_inner_hit;
 
   always_ff @(posedge clk_rx_pipe) begin
     s2_data             <= s1_data;
@@ -634,6 +653,8 @@
     s2_new_hold         <= new_hold;
     s2_new_bytes        <= {2'd3 - new_start_column, 3'd0};
     s2_new_crc          <= new_sum ^ START_VALUE[32 * new_start_column +: 32];
+    s2_outer_hit        <= outer_hit;
+    s2_inner_hit        <= inner_hit;
     for (int column = 0; column < 4; column++) begin
       s2_open_mark[column] <= open_mark[column];
       s2_new_mark[column]  <= new_mark[column];
@@ -657,6 +678,8 @@
   logic [31:0] crc_state  [4];
   logic [13:0] byte_count [4];
   logic [63:0] hold_data  [4];
+  logic [3:0]  outer_tag;
+  logic [3:0]  inner_tag;
 
   logic        state_open;
   logic        state_hold;
@@ -673,6 +696,30 @@
   assign state_crc      = crc_state[s2_port];
   assign state_count    = byte_count[s2_port];
 
+  // Tags of the frame in flight. The start word loads them by its start
+  // column, which s2_new_bytes gives, and only the frame's second word, whose
+  // byte count is 0, 8 or 16, may set them, at the columns of that start.
+  logic state_outer;
+  logic state_inner;
+  logic second_word;
+  logic new_outer;
+  logic new_inner;
+  logic open_outer;
+  logic open_inner;
+
+  assign state_outer = outer_tag[s2_port];
+  assign state_inner = inner_tag[s2_port];
+  assign second_word = state_count[13:5] == 9'd0;
+
+  assign new_outer = (s2_new_bytes == 5'd24 && s2_outer_hit[2]) || (s2_new_bytes == 5'd16 && s2_outer_hit[3]);
+  assign new_inner = s2_new_bytes == 5'd24 && s2_inner_hit[3];
+
+  assign open_outer = second_word && ((state_count[4:3] == 2'd0 && s2_outer_hit[1])
+                                      || (state_count[4:3] == 2'd1 && s2_outer_hit[0]));
+  assign open_inner = second_word && ((state_count[4:3] == 2'd0 && s2_inner_hit[2])
+                                      || (state_count[4:3] == 2'd1 && s2_inner_hit[1])
+                                      || (state_count[4:3] == 2'd2 && s2_inner_hit[0]));
+
   always_comb begin
     for (int output_bit = 0; output_bit < 32; output_bit++) begin
       shifted_crc[output_bit] = ^(state_crc & WORD_MATRIX[32 * output_bit +: 32]);
@@ -765,6 +812,8 @@
   logic        next_has_data;
   logic [31:0] next_crc;
   logic [13:0] next_count;
+  logic        next_outer;
+  logic        next_inner;
   logic        write_hold;
 
   always_comb begin
@@ -773,12 +822,16 @@
     next_has_data = state_has_data;
     next_crc      = state_crc;
     next_count    = state_count;
+    next_outer    = state_outer;
+    next_inner    = state_inner;
     write_hold    = 1'b0;
     if (state_open && !s2_open_ends) begin
       next_hold     = 1'b1;
       next_has_data = 1'b1;
       next_crc      = shifted_crc ^ s2_open_sum;
       next_count    = &state_count[13:5] ? state_count : state_count + 14'd32;
+      next_outer    = state_outer || open_outer;
+      next_inner    = state_inner || open_inner;
       write_hold    = 1'b1;
     end else begin
       next_open     = s2_new_open;
@@ -786,6 +839,8 @@
       next_has_data = s2_new_has_data;
       next_crc      = s2_new_crc;
       next_count    = {9'd0, s2_new_bytes};
+      next_outer    = new_outer;
+      next_inner    = new_inner;
       write_hold    = s2_new_hold;
     end
   end
@@ -806,6 +861,8 @@
     if (s2_valid) begin
       crc_state[s2_port]  <= next_crc;
       byte_count[s2_port] <= next_count;
+      outer_tag[s2_port]  <= next_outer;
+      inner_tag[s2_port]  <= next_inner;
       if (write_hold) begin
         hold_data[s2_port] <= s2_data[255:192];
       end
@@ -821,11 +878,15 @@
   logic [4:0]           s3_item_more;
   logic                 s3_crc_match;
   logic [13:0]          s3_length;
+  logic [13:0]          s3_limit;
 
+  // The limit takes the tags stored before the word, which belong to the
+  // frame that the word ends
   always_ff @(posedge clk_rx_pipe) begin
     s3_port             <= s2_port;
     s3_crc_match        <= crc_match;
     s3_length           <= frame_length;
+    s3_limit            <= cfg_max_frame + {10'd0, state_outer && state_inner, state_outer && !state_inner, 2'd0};
     for (int item = 0; item < 5; item++) begin
       s3_item_data[item] <= item_data[item];
       s3_item_mark[item] <= item_mark[item];
@@ -855,7 +916,7 @@
   logic verdict_bad;
 
   assign runt        = s3_length < 14'd64;
-  assign oversize    = s3_length > cfg_max_frame;
+  assign oversize    = s3_length > s3_limit;
   assign verdict_bad = runt || oversize || !s3_crc_match;
 
   // Items with their final error bit and counter
