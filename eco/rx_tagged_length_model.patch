diff --git a/model/mac_model_pkg.sv b/model/mac_model_pkg.sv
index e72568f..265ecf9 100644
--- a/model/mac_model_pkg.sv
+++ b/model/mac_model_pkg.sv
@@ -24,6 +24,10 @@ package mac_model_pkg;
 
   localparam int MIN_FRAME     = 64;
   localparam int DEFAULT_MAX   = 1518;
+  localparam int TAG_BYTES     = 4;
+
+  localparam logic [15:0] TPID_CUSTOMER = 16'h8100;
+  localparam logic [15:0] TPID_SERVICE  = 16'h88A8;
   localparam int GAP_NOMINAL   = 12;
   localparam int DEFICIT_LIMIT = 7;
   localparam int GAP_MINIMUM   = 5;
@@ -74,6 +78,33 @@ package mac_model_pkg;
     return crc32_register(data, data.size()) == CRC_RESIDUE;
   endfunction
 
+  // --------------------------------------------------------------------------
+  // VLAN tags and the largest good receive length
+  // --------------------------------------------------------------------------
+
+  // Field of two bytes at a frame offset, first byte in bits 15:8. A frame
+  // too short to hold it carries none, which reads as 0.
+  function automatic logic [15:0] frame_field(input bytes_t data, input int offset);
+    if (data.size() < offset + 2) return 16'h0000;
+    return {data[offset], data[offset + 1]};
+  endfunction
+
+  // Bytes allowed beyond MAX_FRAME. Bytes 16 and 17 count only behind a tag
+  // in bytes 12 and 13, and only as a customer tag.
+  function automatic int tag_allowance(input bytes_t data);
+    logic [15:0] outer;
+    logic [15:0] inner;
+    outer = frame_field(data, 12);
+    inner = frame_field(data, 16);
+    if (outer != TPID_CUSTOMER && outer != TPID_SERVICE) return 0;
+    if (inner == TPID_CUSTOMER) return 2 * TAG_BYTES;
+    return TAG_BYTES;
+  endfunction
+
+  function automatic int largest_good_length(input bytes_t data, input int max_frame);
+    return max_frame + tag_allowance(data);
+  endfunction
+
   // --------------------------------------------------------------------------
   // Frames
   // --------------------------------------------------------------------------
diff --git a/model/mac_traffic_model.sv b/model/mac_traffic_model.sv
index 4aba527..5c6f7d7 100644
--- a/model/mac_traffic_model.sv
+++ b/model/mac_traffic_model.sv
@@ -219,7 +219,7 @@ package mac_traffic_model_pkg;
       if (control_seen[port]) begin
         frame.kind = FRAME_CONTROL_ERROR;
         count(port, 3);
-      end else if (length < MIN_FRAME || length > max_frame) begin
+      end else if (length < MIN_FRAME || length > largest_good_length(frame.data, max_frame)) begin
         frame.kind = FRAME_LENGTH_ERROR;
         count(port, 2);
       end else if (!fcs_good(frame.data)) begin
