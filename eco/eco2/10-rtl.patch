diff --git a/rtl/top/chert_rf_intake.sv b/rtl/top/chert_rf_intake.sv
index 9de48fd..3c3bfff 100644
--- a/rtl/top/chert_rf_intake.sv
+++ b/rtl/top/chert_rf_intake.sv
@@ -240,18 +240,33 @@ module chert_rf_intake
   assign constant_write_address = staged_address;
   assign constant_write_data = {intake_data, staged_data};
 
+  // Range check of every accepted operation against its group's limit. An index is above the limit
+  // when the limit minus the index borrows, which synthesis maps to fewer cells than the > operator.
+  logic [3:0][8:0] headroom;
+  logic [3:0]      index_above;
+  logic            out_of_range;
+
+  for (genvar s = 0; s < 3; s++) begin : gen_source_range
+    assign headroom[s] = {1'b0, group_limit} - {1'b0, intake_src_index[9 * s +: 8]};
+    assign index_above[s] = !intake_src_const[s] && headroom[s][8];
+  end
+
+  assign headroom[3] = {1'b0, group_limit} - {1'b0, intake_dst_index};
+  assign index_above[3] = intake_dst_mask != 4'd0 && headroom[3][8];
+  assign out_of_range = operation_accept && index_above != 4'd0;
+
   // status
-  logic [4:0] status;
-  logic [4:0] status_events;
+  logic [5:0] status;
+  logic [5:0] status_events;
   logic       status_read;
 
-  assign status_events = {return_overrun, queue_overrun, collector_overrun,
+  assign status_events = {out_of_range, return_overrun, queue_overrun, collector_overrun,
                           packet_misplaced || constant_broken, slot_order};
   assign status_read = register_read && intake_data[7:0] == 8'h00;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      status <= 5'd0;
+      status <= 6'd0;
     end else if (status_read) begin
       status <= status_events;
     end else begin
@@ -266,10 +281,9 @@ module chert_rf_intake
   logic [15:0] response_data;
   logic [15:0] cfg_data_low;
 
-  // bit 5 of STATUS is the spare and reads 0
   always_comb begin
     case (intake_data[7:0])
-      8'h00: read_data = {10'd0, 1'b0, status};
+      8'h00: read_data = {10'd0, status};
       8'h01: read_data = {group_limit, group_base};
       default: read_data = 16'd0;
     endcase
