diff --git a/design.json b/design.json
index f4895f8..aebed80 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=config",
       "+test=resets",
       "+test=stall",
-      "+test=random"
+      "+test=random",
+      "+test=tagged"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/mac_tb_pkg.sv b/tb/mac_tb_pkg.sv
index 2430900..f52067c 100644
--- a/tb/mac_tb_pkg.sv
+++ b/tb/mac_tb_pkg.sv
@@ -1160,6 +1160,22 @@ package mac_tb_pkg;
       rx_frames_queued[port]++;
     endfunction
 
+    // Receive frame bytes with two-byte fields at bytes 12, 16 and 20, first
+    // byte in bits 15:8, and the FCS appended. A field that falls on the FCS
+    // or past the end is left out.
+    function void field_frame(ref bytes_t data, input int length, input logic [15:0] outer,
+                              input logic [15:0] inner, input logic [15:0] third);
+      logic [15:0] fields [3];
+      fields = '{outer, inner, third};
+      rx_random.fill(data, length - 4);
+      for (int field = 0; field < 3; field++) begin
+        for (int index = 0; index < 2; index++) begin
+          if (12 + 4 * field + index < data.size()) data[12 + 4 * field + index] = fields[field][15 - 8 * index -: 8];
+        end
+      end
+      append_fcs(data);
+    endfunction
+
     // Segments of a frame whose start never comes
     function void queue_tx_stray(int port, int segments);
       bytes_t   data;
diff --git a/tb/nisyros_mac_tb.sv b/tb/nisyros_mac_tb.sv
index 828a16c..c6b520e 100644
--- a/tb/nisyros_mac_tb.sv
+++ b/tb/nisyros_mac_tb.sv
@@ -2066,6 +2066,329 @@ module nisyros_mac_tb;
     check_counters("random end");
   endtask
 
+  // --------------------------------------------------------------------------
+  // Tagged receive frames
+  // --------------------------------------------------------------------------
+
+  localparam int FIELD_CUSTOMER = 0;
+  localparam int FIELD_SERVICE  = 1;
+  localparam int FIELD_OTHER    = 2;
+
+  // Values that are no tag: common EtherTypes, the two tag values with their
+  // bytes swapped, and values one bit away from them
+  localparam int          OTHER_TYPES             = 8;
+  localparam logic [15:0] OTHER_TYPE [OTHER_TYPES] = '{16'h0800, 16'h86DD, 16'h0081, 16'hA888,
+                                                       16'h8101, 16'h8900, 16'h88A9, 16'h9100};
+
+  // Field codes at bytes 12, 16 and 20 of each class, and the bytes it may
+  // carry over MAX_FRAME. Untagged classes stand between the tagged ones, so
+  // that a tag left over from one frame shows on the next.
+  localparam int TAG_CLASSES                  = 10;
+  localparam int CLASS_OUTER [TAG_CLASSES]     = '{0, 2, 1, 2, 0, 2, 1, 0, 1, 0};
+  localparam int CLASS_INNER [TAG_CLASSES]     = '{2, 2, 2, 0, 0, 2, 0, 1, 1, 0};
+  localparam int CLASS_THIRD [TAG_CLASSES]     = '{2, 2, 2, 2, 2, 2, 2, 2, 2, 0};
+  localparam int CLASS_ALLOWANCE [TAG_CLASSES] = '{4, 0, 4, 0, 8, 0, 8, 4, 4, 8};
+
+  // Class indices used by name
+  localparam int CLASS_CUSTOMER = 0;
+  localparam int CLASS_UNTAGGED = 1;
+  localparam int CLASS_SERVICE  = 2;
+  localparam int CLASS_DOUBLE   = 4;
+  localparam int CLASS_STACKED  = 6;
+
+  // Control characters cut a frame in its outer field, its inner field and
+  // behind both
+  localparam int CUT_POSITION [4] = '{13, 17, 30, 52};
+
+  // Verdicts the test stated since the last mark
+  int tagged_good [PORTS];
+  int tagged_bad [PORTS];
+  int good_mark [PORTS];
+  int bad_mark [PORTS];
+
+  function automatic logic [15:0] field_value(int field);
+    case (field)
+      FIELD_CUSTOMER: return TPID_CUSTOMER;
+      FIELD_SERVICE:  return TPID_SERVICE;
+      default:        return OTHER_TYPE[random.range(0, OTHER_TYPES - 1)];
+    endcase
+  endfunction
+
+  // Queues a frame with /S/ in the given column (-1 for any) and counts the
+  // verdict that the class and its length give. The model must find the
+  // same largest good length.
+  function automatic void queue_fields(int port, int length, logic [15:0] outer, logic [15:0] inner,
+                                       logic [15:0] third, int allowance, int column = -1,
+                                       frame_end_e ending = END_TERMINATE, int error_position = -1);
+    bytes_t data;
+    int     largest;
+    env.field_frame(data, length, outer, inner, third);
+    largest = rx_model.max_frame + allowance;
+    if (length >= 22 && largest_good_length(data, rx_model.max_frame) != largest) begin
+      report_error($sformatf("model gives %0d bytes as the largest good length with fields %04x %04x %04x, the test expects %0d",
+                             largest_good_length(data, rx_model.max_frame), outer, inner, third, largest));
+    end
+    if (column >= 0) env.rx_sources[port].align_column(column);
+    env.rx_sources[port].add_frame(data, ending, error_position, 0);
+    env.rx_frames_queued[port]++;
+    if (ending == END_TERMINATE && error_position < 0 && length >= MIN_FRAME && length <= largest) begin
+      tagged_good[port]++;
+    end else begin
+      tagged_bad[port]++;
+    end
+  endfunction
+
+  function automatic void queue_class(int port, int class_index, int length, int column = -1,
+                                      frame_end_e ending = END_TERMINATE, int error_position = -1);
+    queue_fields(port, length, field_value(CLASS_OUTER[class_index]), field_value(CLASS_INNER[class_index]),
+                 field_value(CLASS_THIRD[class_index]), CLASS_ALLOWANCE[class_index], column, ending, error_position);
+  endfunction
+
+  function automatic void mark_tagged();
+    for (int port = 0; port < PORTS; port++) begin
+      good_mark[port]   = rx_check[port].good_frames;
+      bad_mark[port]    = rx_check[port].error_frames;
+      tagged_good[port] = 0;
+      tagged_bad[port]  = 0;
+    end
+  endfunction
+
+  // Deliveries since the mark against the stated verdicts
+  task automatic settle_tagged(string where, int timeout);
+    drain(timeout, where);
+    for (int port = 0; port < PORTS; port++) begin
+      int good;
+      int bad;
+      good = rx_check[port].good_frames - good_mark[port];
+      bad  = rx_check[port].error_frames - bad_mark[port];
+      if (good != tagged_good[port] || bad != tagged_bad[port]) begin
+        report_error($sformatf("%s: port %0d delivered %0d good and %0d bad frames, expected %0d good and %0d bad",
+                               where, port, good, bad, tagged_good[port], tagged_bad[port]));
+      end else if (good + bad > 0) begin
+        report_note($sformatf("%s: port %0d delivered %0d good and %0d bad frames as stated", where, port, good, bad));
+      end
+    end
+    mark_tagged();
+  endtask
+
+  // Each class at its largest good length and one byte over, with /S/ in
+  // every column when columns is 4
+  function automatic void class_limits(int port, int columns, int first_column);
+    for (int column = 0; column < columns; column++) begin
+      for (int class_index = 0; class_index < TAG_CLASSES; class_index++) begin
+        int largest;
+        largest = rx_model.max_frame + CLASS_ALLOWANCE[class_index];
+        queue_class(port, class_index, largest + 1, (first_column + column + class_index) % 4);
+        queue_class(port, class_index, largest, (first_column + column) % 4);
+      end
+    end
+  endfunction
+
+  // Tagged frames cut by a control character or by a start without a
+  // terminate, and tagged runts, each followed by an untagged frame of
+  // MAX_FRAME + 1 to + 4 bytes
+  function automatic void cut_rounds(int port);
+    int max_frame;
+    max_frame = rx_model.max_frame;
+    for (int round = 0; round < 4; round++) begin
+      int columns;
+      int tag_class;
+      tag_class = (round % 2) ? CLASS_DOUBLE : (round == 0) ? CLASS_CUSTOMER : CLASS_STACKED;
+
+      queue_class(port, tag_class, (max_frame < 200) ? max_frame + 40 : 300, round, END_TERMINATE,
+                  CUT_POSITION[round]);
+      queue_class(port, CLASS_UNTAGGED, max_frame + 1 + round, (round + 2) % 4);
+
+      // The next /S/ lands in column 3 - round, right behind the cut frame
+      columns = 7 + ((3 - round) - round - 1 - 7 + 16) % 4;
+      queue_class(port, tag_class, 8 * columns - 3, round, END_NONE);
+      queue_class(port, CLASS_UNTAGGED, max_frame + 1 + round);
+
+      queue_class(port, tag_class, 18 + 12 * round, round);
+      queue_class(port, CLASS_UNTAGGED, max_frame + 4 - round, (round + 1) % 4);
+    end
+    queue_class(port, CLASS_UNTAGGED, max_frame);
+  endfunction
+
+  // Untagged frames of MAX_FRAME + 1 to + 4 bytes, then good frames at the
+  // untagged and the single-tag limit
+  function automatic void followers(int port);
+    for (int over = 1; over <= 4; over++) queue_class(port, CLASS_UNTAGGED, rx_model.max_frame + over, over - 1);
+    queue_class(port, CLASS_UNTAGGED, rx_model.max_frame, 2);
+    queue_class(port, CLASS_CUSTOMER, rx_model.max_frame + TAG_BYTES, 3);
+  endfunction
+
+  // Waits until the model holds count bytes of the port's open frame
+  task automatic wait_frame_bytes(int port, int count);
+    for (int waited = 0; waited < 6000; waited++) begin
+      if (rx_model.current[port] != null && rx_model.current[port].data.size() >= count) return;
+      @(posedge core_clk);
+    end
+    report_error($sformatf("port %0d: no open receive frame of %0d bytes", port, count));
+  endtask
+
+  // Receive length limits by VLAN tag, at every port rate and start column,
+  // around frames that are cut, and after a core reset
+  task automatic test_tagged();
+    int cuts_before;
+    int lost_before;
+
+    // Every class at 1518 on port 0 at 200GbE
+    mark_tagged();
+    env.rx_rate[0] = RATE_200G;
+    class_limits(0, 1, 0);
+    for (int index = 0; index < OTHER_TYPES; index++) begin
+      queue_fields(0, DEFAULT_MAX + 1, OTHER_TYPE[index], TPID_CUSTOMER, TPID_CUSTOMER, 0, index % 4);
+    end
+    settle_tagged("tag classes at 1518", 8000);
+    check_counters("tag classes at 1518");
+
+    // MAX_FRAME at its upper bound
+    cfg_write(ADDR_MAX_FRAME, 9600);
+    queue_class(0, CLASS_UNTAGGED, 9601, 0);
+    queue_class(0, CLASS_UNTAGGED, 9600, 1);
+    queue_class(0, CLASS_SERVICE, 9605, 2);
+    queue_class(0, CLASS_CUSTOMER, 9604, 3);
+    queue_class(0, CLASS_DOUBLE, 9609, 1);
+    queue_class(0, CLASS_STACKED, 9608, 2);
+    settle_tagged("tag classes at 9600", 8000);
+
+    // MAX_FRAME at its lower bound: every class in every column at 200GbE,
+    // then cut frames and runts
+    cfg_write(ADDR_MAX_FRAME, 64);
+    class_limits(0, 4, 0);
+    for (int index = 0; index < OTHER_TYPES; index++) begin
+      queue_fields(0, 65, OTHER_TYPE[index], TPID_CUSTOMER, TPID_CUSTOMER, 0, index % 4);
+      queue_fields(0, 69, TPID_SERVICE, OTHER_TYPE[index], TPID_CUSTOMER, 4, (index + 1) % 4);
+    end
+    settle_tagged("tag columns at 200GbE", 4000);
+    cut_rounds(0);
+    settle_tagged("cut frames at 200GbE", 4000);
+
+    // The same at 100, 50, 25 and 10GbE on ports 0 to 3 together, so that
+    // other ports' words fall between the words of each frame
+    for (int port = 0; port < PORTS; port++) begin
+      base_plan[port] = 32 * port;
+      size_plan[port] = 32;
+    end
+    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
+      calendar_plan[slot] = (slot % 2 == 0) ? 3'b100 : (slot % 4 == 1) ? 3'b101 :
+                            (slot % 8 == 3) ? 3'b110 : (slot == 7) ? 3'b111 : 3'b000;
+    end
+    env.rx_rate[0] = 0.0;
+    configure_ports(4'b1111);
+    mark_tagged();
+    env.rx_rate = '{RATE_100G, RATE_50G, RATE_25G, RATE_10G};
+    for (int port = 0; port < PORTS; port++) begin
+      class_limits(port, 4, port);
+      cut_rounds(port);
+    end
+    settle_tagged("tag columns at every rate", 20000);
+    check_counters("tag columns at every rate");
+
+    // MAX_FRAME back at 1518: long frames hold their tag through many
+    // words, and cut frames on the 100GbE port
+    cfg_write(ADDR_MAX_FRAME, DEFAULT_MAX);
+    for (int step = 0; step < 6; step++) begin
+      int class_index;
+      class_index = (step < 4) ? step : (step == 4) ? CLASS_DOUBLE : CLASS_STACKED;
+      queue_class(0, class_index, DEFAULT_MAX + CLASS_ALLOWANCE[class_index], step % 4);
+      queue_class(0, class_index, DEFAULT_MAX + CLASS_ALLOWANCE[class_index] + 1, (step + 1) % 4);
+    end
+    for (int step = 0; step < 3; step++) begin
+      int class_index;
+      class_index = (step == 0) ? CLASS_CUSTOMER : (step == 1) ? CLASS_DOUBLE : CLASS_UNTAGGED;
+      queue_class(1, class_index, DEFAULT_MAX + CLASS_ALLOWANCE[class_index] + step % 2, (step + 1) % 4);
+      queue_class(2, class_index, DEFAULT_MAX + CLASS_ALLOWANCE[class_index] + 1 - step % 2, (step + 2) % 4);
+      queue_class(3, class_index, DEFAULT_MAX + CLASS_ALLOWANCE[class_index] + step % 2, 3 - step);
+    end
+    cut_rounds(0);
+    settle_tagged("long tagged frames at every rate", 20000);
+
+    // Port 2 with a region of two rows at the full word rate, so that its
+    // tagged frames are cut or discarded, then frames at a third of it. A
+    // frame that never arrives was discarded at its start, which
+    // rx_discards must count.
+    env.rx_rate = '{0.0, 0.0, 0.0, 0.0};
+    cfg_write(ADDR_PORT_ENABLE, 32'hB);
+    cfg_write(ADDR_REGION + 8, {16'd0, 8'd2, 1'b0, 7'd64});
+    cfg_write(ADDR_PORT_ENABLE, 32'hF);
+    rx_model.overflow_window[2] = 1;
+    env.rx_region_full[2]       = 1;
+    env.rx_region_frames[2]    += 24;
+    cuts_before                 = rx_check[2].region_cuts;
+    lost_before                 = rx_check[2].lost_optional;
+    env.rx_rate[2]              = 1.0;
+    for (int index = 0; index < 24; index++) begin
+      int class_index;
+      class_index = (index % 3 == 0) ? CLASS_CUSTOMER : (index % 3 == 1) ? CLASS_DOUBLE : CLASS_STACKED;
+      queue_class(2, class_index, random.range(64, 400), index % 4);
+    end
+    drain(6000, "tagged frames into a full region");
+    rx_model.overflow_window[2] = 0;
+    if (rx_check[2].lost_optional > lost_before) env.rx_discard_expected[2] = 1;
+    report_note($sformatf("full rx region: %0d of 24 tagged frames whole, %0d cut, %0d discarded",
+                          rx_check[2].region_good, rx_check[2].region_cuts - cuts_before,
+                          rx_check[2].lost_optional - lost_before));
+    if (rx_check[2].region_cuts == cuts_before) report_error("no tagged frame was cut by a full receive region");
+    mark_tagged();
+    env.rx_rate[2] = 1.0 / 3.0;
+    followers(2);
+    settle_tagged("after a full region", 6000);
+
+    // Port 1 disabled while a tagged frame is open, after its tag. The frames
+    // cut here are one byte over their limit, so they count as bad whether
+    // cut or not.
+    env.rx_rate[1] = RATE_50G;
+    queue_class(1, CLASS_STACKED, DEFAULT_MAX + 9, 2);
+    wait_frame_bytes(1, 48);
+    env.rx_rate[1] = 0.0;
+    env.rx_sources[1].flush();
+    rx_model.disable_port(1, core_cycle);
+    cfg_write(ADDR_PORT_ENABLE, 32'hD);
+    wait_cycles(40);
+    cfg_write(ADDR_PORT_ENABLE, 32'hF);
+    env.rx_rate[1] = RATE_50G;
+    followers(1);
+    settle_tagged("after a disable", 8000);
+
+    // Link down on port 3 at 10GbE while a tagged frame is open. With /S/
+    // in column 3 its tag comes in the port's next word.
+    env.rx_rate = '{RATE_100G, RATE_50G, RATE_25G, RATE_10G};
+    queue_class(3, CLASS_DOUBLE, DEFAULT_MAX + 9, 3);
+    wait_frame_bytes(3, 48);
+    env.rx_rate[3] = 0.0;
+    pcs_link_up[3] = 0;
+    rx_model.drop_link(3, core_cycle);
+    env.rx_sources[3].flush();
+    wait_cycles(40);
+    cfg.link_status = 4'b0111;
+    cfg_read(ADDR_LINK_STATUS);
+    pcs_link_up[3] = 1;
+    wait_cycles(40);
+    rx_model.link_up[3] = 1;
+    cfg.link_status     = 4'b1111;
+    cfg_read(ADDR_LINK_STATUS);
+    env.rx_rate = '{0.0, 0.0, 0.0, 0.5};
+    followers(3);
+    settle_tagged("after a link loss", 8000);
+    check_counters("tagged frames cut in traffic");
+
+    // Core reset while a tagged frame of port 0 is open. The counters were
+    // read just before, because the reset clears them.
+    env.rx_rate = '{RATE_100G, 0.0, 0.0, 0.0};
+    queue_class(0, CLASS_DOUBLE, DEFAULT_MAX + 8, 1);
+    wait_frame_bytes(0, 64);
+    env.rx_rate[0] = 0.0;
+    pulse_reset(1, 0, CORE_RESET_CYCLES, FAB_RESET_CYCLES, 0, 0.4);
+    drain(4000, "after a core reset");
+    mark_tagged();
+    env.rx_rate[0] = RATE_200G;
+    followers(0);
+    settle_tagged("after a core reset", 6000);
+    check_counters("tagged end");
+  endtask
+
   // --------------------------------------------------------------------------
   // Run
   // --------------------------------------------------------------------------
@@ -2161,6 +2484,7 @@ module nisyros_mac_tb;
       "resets":          test_resets();
       "stall":           test_stall();
       "random":          test_random();
+      "tagged":          test_tagged();
       default:           report_error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
