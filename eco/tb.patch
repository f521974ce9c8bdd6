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
@@ -212,6 +212,8 @@
   bit source_hold [NUM_PIPES];
   bit source_hold_eop [NUM_PIPES];
   int inject_mismatch [NUM_PIPES];
+  int flood_left [NUM_PIPES];
+  bit flood_beat [NUM_PIPES];
   bit source_keep_in_reset = 1'b0;
   bit lookup_keep_in_reset = 1'b0;
   longint ingress_accepted = 0;
@@ -267,6 +269,8 @@
       source_hold[pipe] = 1'b0;
       source_hold_eop[pipe] = 1'b0;
       inject_mismatch[pipe] = 0;
+      flood_left[pipe] = 0;
+      flood_beat[pipe] = 1'b0;
       interval_snapshot[pipe] = 0;
       pay_data[pipe] = '0;
       pay_sop[pipe] = 1'b0;
@@ -467,6 +471,15 @@
           fail($sformatf("pay%0d_ready took a beat that the payload source had withdrawn in reset", pipe));
         continue;
       end
+      if (flood_beat[pipe]) begin
+        if (pay_ready[pipe] === 1'b1) begin
+          model.counters.mismatches[pipe]++;
+          flood_left[pipe]--;
+          flood_beat[pipe] = 1'b0;
+          source_driving[pipe] = 1'b0;
+        end
+        continue;
+      end
       head = source_queue[pipe][0];
       if (source_beat[pipe] == 0 && head.first_offer < 0)
         head.first_offer = model.cycle;
@@ -567,6 +580,19 @@
         pay_tag[pipe] <= noise.next();
         continue;
       end
+      // a stray one-byte payload of the flood goes ahead of the copy's own payload
+      if (flood_left[pipe] > 0 && beat == 0) begin
+        source_driving[pipe] = 1'b1;
+        flood_beat[pipe] = 1'b1;
+        source_valid[pipe] <= 1'b1;
+        pay_data[pipe] <= {(DATA_WIDTH / 32){32'(flood_left[pipe])}};
+        pay_sop[pipe] <= 1'b1;
+        pay_eop[pipe] <= 1'b1;
+        pay_empty[pipe] <= EMPTY_WIDTH'(BEAT_BYTES - 1);
+        pay_offset[pipe] <= '0;
+        pay_tag[pipe] <= {1'b1, 23'(noise.next())};
+        continue;
+      end
       source_driving[pipe] = 1'b1;
       source_valid[pipe] <= 1'b1;
       pay_data[pipe] <= head.beats[beat];
@@ -1043,14 +1069,16 @@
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
@@ -1285,6 +1313,29 @@
     drain();
   endtask
 
+  // bit 17 of each partition's MISMATCHES: 2^17 stray one-byte payloads at every pipe ahead of a sent copy's
+  // own, each a mismatch that the bench counts as the partition takes it; the counters are read back with the
+  // others at the end of the run
+  localparam int FLOOD_MISMATCHES = 1 << 17;
+
+  task automatic directed_mismatch_flood();
+    copy_plan_t plan [$];
+    pointer_t pointer;
+    int taken_before [NUM_PIPES];
+    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
+      taken_before[pipe] = model.counters.mismatches[pipe];
+      flood_left[pipe] = FLOOD_MISMATCHES;
+      plan.push_back(plan_copy(pipe, neighbor_pool[0], 1));
+    end
+    watchdog_cycles += 4 * FLOOD_MISMATCHES;
+    pointer = push_packet(plan, 64);
+    drain(4 * FLOOD_MISMATCHES);
+    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
+      if (flood_left[pipe] != 0 || model.counters.mismatches[pipe] - taken_before[pipe] != FLOOD_MISMATCHES)
+        fail($sformatf("mismatch flood: pipe %0d took %0d stray payloads of %0d", pipe,
+                       model.counters.mismatches[pipe] - taken_before[pipe], FLOOD_MISMATCHES));
+  endtask
+
   task automatic directed_free_order();
     pointer_t pointer;
 
@@ -1443,6 +1494,7 @@
     directed_ingress_errors();
     directed_lengths();
     directed_handle_churn();
+    directed_mismatch_flood();
     check_counters(1);
   endtask
 
@@ -1486,14 +1538,18 @@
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
@@ -1523,6 +1579,28 @@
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
