--- a/rtl/khdr_part_registers.sv
+++ b/rtl/khdr_part_registers.sv
@@ -37,11 +37,15 @@
   logic [31:0] free_count;
   logic        label_select;
   logic        counter_read;
+  logic        revision_select;
+  logic        revision_read;
   logic [31:0] counter_value;
 
   // address decode
   assign label_select = access_address <= PART_REG_LABEL_LAST;
   assign counter_read = !access_write && access_address >= PART_REG_SENT && access_address <= PART_REG_FREES;
+  assign revision_select = access_address == PART_REG_REVISION;
+  assign revision_read = !access_write && revision_select;
 
   assign label_request = access_valid && label_select;
   assign label_write = access_write;
@@ -64,7 +68,7 @@
       access_error <= 1'b0;
     end else begin
       access_done <= label_done || (access_valid && !label_select);
-      access_error <= access_valid && !label_select && !counter_read;
+      access_error <= access_valid && !label_select && !counter_read && !revision_read;
     end
   end
 
@@ -81,6 +85,8 @@
   always_ff @(posedge read_data_gated_clk) begin
     if (label_done) begin
       access_read_data <= {{(32-LABEL_WIDTH){1'b0}}, label_read_data};
+    end else if (access_valid && revision_select) begin
+      access_read_data <= REVISION_VALUE;
     end else if (access_valid) begin
       access_read_data <= counter_value;
     end
--- a/rtl/khdr_pkg.sv
+++ b/rtl/khdr_pkg.sv
@@ -68,6 +68,7 @@
   localparam logic [7:0] TOP_REG_INGRESS_ERRORS = 8'h04;
   localparam logic [7:0] TOP_REG_ID = 8'h05;
   localparam logic [31:0] TOP_ID_VALUE = 32'h4B484452;
+  localparam logic [7:0] TOP_REG_REVISION = 8'h06;
 
   // partition station registers
   localparam logic [7:0] PART_REG_LABEL_LAST = 8'h3F;
@@ -75,5 +76,9 @@
   localparam logic [7:0] PART_REG_DISCARDED = 8'h41;
   localparam logic [7:0] PART_REG_MISMATCHES = 8'h42;
   localparam logic [7:0] PART_REG_FREES = 8'h43;
+  localparam logic [7:0] PART_REG_REVISION = 8'h44;
+
+  // release 1.3, metal revision 1
+  localparam logic [31:0] REVISION_VALUE = 32'h00010301;
 
 endpackage
--- a/rtl/khdr_top_registers.sv
+++ b/rtl/khdr_top_registers.sv
@@ -119,6 +119,7 @@
       TOP_REG_FREES:          read_value = frees_q;
       TOP_REG_INGRESS_ERRORS: read_value = ingress_errors_q;
       TOP_REG_ID:             read_value = TOP_ID_VALUE;
+      TOP_REG_REVISION:       read_value = REVISION_VALUE;
       default:                address_known = 1'b0;
     endcase
   end
