--- a/tb/khdr_model_pkg.sv
+++ b/tb/khdr_model_pkg.sv
@@ -805,12 +805,13 @@
 
       // address map
       if (station == 0) begin
-        if (frame.write() || address > TOP_REG_ID) begin
+        if (frame.write() || (address > TOP_REG_ID && address != TOP_REG_REVISION)) begin
           if (status != STATUS_ADDRESS_ERROR)
             return $sformatf("top station access %h expected status 3 got %0d", request, status);
           return "";
         end
-      end else if (address > PART_REG_FREES || (frame.write() && address > PART_REG_LABEL_LAST)) begin
+      end else if ((address > PART_REG_FREES && address != PART_REG_REVISION) ||
+                   (frame.write() && address > PART_REG_LABEL_LAST)) begin
         if (status != STATUS_ADDRESS_ERROR)
           return $sformatf("pipe %0d station access %h expected status 3 got %0d", station - 1, request, status);
         return "";
@@ -823,6 +824,12 @@
           return $sformatf("ID read %h expected %h", data, TOP_ID_VALUE);
         return "";
       end
+      if (address == (station == 0 ? TOP_REG_REVISION : PART_REG_REVISION)) begin
+        if (data != REVISION_VALUE)
+          return $sformatf("%s REVISION read %h expected %h", station == 0 ? "top" : $sformatf("pipe %0d", station - 1),
+                           data, REVISION_VALUE);
+        return "";
+      end
       if (station != 0 && address <= PART_REG_LABEL_LAST) begin
         khdr_label label;
         label = labels[station - 1][address];
--- a/tb/khdr_tb.sv
+++ b/tb/khdr_tb.sv
@@ -1043,14 +1043,16 @@
                          ring_noise.next());
     else if (choice < 80)
       request = frame_of(0, 1'b0, TOP_REG_ID, ring_noise.next());
+    else if (choice < 83)
+      request = frame_of(station, 1'b0, station == 0 ? TOP_REG_REVISION : PART_REG_REVISION, ring_noise.next());
     else if (choice < 92) begin
       bit write;
       int address;
       write = ring_noise.below(2);
       if (station == 0)
-        address = write ? ring_noise.below(256) : ring_noise.range(6, 255);
+        address = write ? ring_noise.below(256) : ring_noise.range(7, 255);
       else
-        address = write ? ring_noise.range('h40, 255) : ring_noise.range('h44, 255);
+        address = write ? ring_noise.range('h40, 255) : ring_noise.range('h45, 255);
       request = frame_of(station, write, address, ring_noise.next());
     end else begin
       request = frame_of(ring_noise.range(RING_STATIONS, 15), ring_noise.below(2), ring_noise.below(256), ring_noise.next());
@@ -1486,14 +1488,18 @@
     // addresses that answer with status 3 and change nothing
     for (int address = TOP_REG_PACKETS; address <= TOP_REG_ID; address++)
       ring_access(frame_of(0, 1'b1, address, ring_noise.next()), frame);
-    ring_access(frame_of(0, 1'b0, 8'h06, 0), frame);
+    ring_access(frame_of(0, 1'b0, 8'h07, 0), frame);
     ring_access(frame_of(0, 1'b0, 8'hff, 0), frame);
     for (int address = PART_REG_SENT; address <= PART_REG_FREES; address++)
       ring_access(frame_of(1, 1'b1, address, ring_noise.next()), frame);
-    ring_access(frame_of(1, 1'b0, 8'h44, 0), frame);
+    ring_access(frame_of(1, 1'b0, 8'h45, 0), frame);
     ring_access(frame_of(8, 1'b1, 8'h80, ring_noise.next()), frame);
     ring_access(frame_of(8, 1'b0, 8'hff, 0), frame);
 
+    // REVISION at every station, unchanged by a write
+    for (int station = 0; station < RING_STATIONS; station++)
+      check_revision(station);
+
     // frames that address no station, and answers passing through
     for (int hop = RING_STATIONS; hop < 16; hop++)
       ring_access(frame_of(hop, ring_noise.below(2), ring_noise.below(256), ring_noise.next()), frame);
@@ -1523,6 +1529,28 @@
     check_counters(1);
   endtask
 
+  task automatic check_revision(int station);
+    khdr_frame frame;
+    bit [7:0] address;
+    bit [31:0] data;
+    bit [1:0] status;
+    string name;
+    name = station == 0 ? "top" : $sformatf("pipe %0d", station - 1);
+    address = station == 0 ? TOP_REG_REVISION : PART_REG_REVISION;
+    read_register(station, address, data, status);
+    if (status != STATUS_DONE || data != REVISION_VALUE)
+      fail($sformatf("%s REVISION read %h with status %0d, expected %h with status 1", name, data, status,
+                     REVISION_VALUE));
+    ring_access(frame_of(station, 1'b1, address, ~REVISION_VALUE), frame);
+    status = frame.answer[RING_STATUS_MSB:RING_STATUS_LSB];
+    if (frame.lost || status != STATUS_ADDRESS_ERROR)
+      fail($sformatf("%s REVISION write answered with status %0d, expected 3", name, status));
+    read_register(station, address, data, status);
+    if (status != STATUS_DONE || data != REVISION_VALUE)
+      fail($sformatf("%s REVISION read %h with status %0d after a write, expected %h with status 1", name, data,
+                     status, REVISION_VALUE));
+  endtask
+
   // a second frame for the same station follows the first by one ring cycle less to one more than the
   // hold limit; it is lost only if it reaches the station before the first one's answer has left it
   task automatic ring_back_to_back();
