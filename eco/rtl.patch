diff -ru a/rtl/ribble_acquisition.sv b/rtl/ribble_acquisition.sv
--- a/rtl/ribble_acquisition.sv
+++ b/rtl/ribble_acquisition.sv
@@ -25,6 +25,7 @@
   output logic [1:0]  state,
   output logic        wrapped,
   output logic        triggered,
+  output logic        marked,
   output logic [12:0] trigger_address,
   output logic [13:0] record_count,
   output logic [12:0] upload_start_index
@@ -284,4 +285,25 @@
 
   assign upload_start_index = wrapped ? commit_index : 13'd0;
 
+  // ---------------------------------------------------------------------------
+  // Marked trigger (release 2.2)
+  // ---------------------------------------------------------------------------
+
+  // Set by a mark that makes the pending trigger or selects the trigger
+  // record. A slot-1 mark behind a slot-0 record that a forced trigger
+  // takes leaves it clear. The register runs on the free clock and is
+  // cleared synchronously, since it stands in a spare flop without a reset.
+  logic mark_taken;
+
+  assign mark_taken = armed && !stop
+                   && (acquisition_mark[0] || (acquisition_mark[1] && !trigger_slot0));
+
+  always_ff @(posedge clk) begin
+    if (reset || arm || config_clear) begin
+      marked <= 1'b0;
+    end else if (mark_taken) begin
+      marked <= 1'b1;
+    end
+  end
+
 endmodule
diff -ru a/rtl/ribble_registers.sv b/rtl/ribble_registers.sv
--- a/rtl/ribble_registers.sv
+++ b/rtl/ribble_registers.sv
@@ -25,6 +25,7 @@
   input  logic [3:0][1:0]  pod_state,
   input  logic [3:0]       wrapped,
   input  logic [3:0]       triggered,
+  input  logic [3:0]       marked,
   input  logic [3:0][12:0] trigger_address,
   input  logic [3:0][13:0] record_count,
   output logic             upload_start,
@@ -33,7 +34,8 @@
   input  logic [1:0]       upload_busy_pod
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_4345;
+  localparam logic [31:0] ID_VALUE       = 32'h5253_4345;
+  localparam logic [31:0] REVISION_VALUE = 32'd1;
 
   localparam logic [1:0] OP_NONE   = 2'd0;
   localparam logic [1:0] OP_ARM    = 2'd1;
@@ -50,6 +52,7 @@
   logic       select_config;
   logic       select_command;
   logic       select_status;
+  logic       select_revision;
   logic       select_pod_status;
   logic       select_pod_register;
   logic [1:0] status_pod;
@@ -60,6 +63,7 @@
   assign select_config       = (access_address == 16'h0001);
   assign select_command      = (access_address == 16'h0002);
   assign select_status       = (access_address == 16'h0003);
+  assign select_revision     = (access_address == 16'h0004);
   assign select_pod_status   = (access_address[15:6] == 10'b0000_0001_00) && (access_address[3:2] == 2'b00);
   assign select_pod_register = (access_address[15:10] == 6'b0001_00);
   assign status_pod          = access_address[5:4];
@@ -301,9 +305,12 @@
       top_read_data = {30'd0, mode};
     end else if (select_status) begin
       top_read_data = {25'd0, config_refused, arm_refused, upload_refused, 3'd0, upload_busy};
+    end else if (select_revision) begin
+      top_read_data = REVISION_VALUE;
     end else if (select_pod_status) begin
       case (status_register)
-        2'd0:    top_read_data = {28'd0, triggered[status_pod], wrapped[status_pod], pod_state[status_pod]};
+        2'd0:    top_read_data = {27'd0, marked[status_pod], triggered[status_pod], wrapped[status_pod],
+                                  pod_state[status_pod]};
         2'd1:    top_read_data = {19'd0, trigger_address[status_pod]};
         2'd2:    top_read_data = {18'd0, record_count[status_pod]};
         default: top_read_data = {19'd0, post_trigger[status_pod]};
diff -ru a/rtl/ribble_sce.sv b/rtl/ribble_sce.sv
--- a/rtl/ribble_sce.sv
+++ b/rtl/ribble_sce.sv
@@ -228,6 +228,7 @@
   logic [3:0][1:0]  pod_state;
   logic [3:0]       wrapped;
   logic [3:0]       triggered;
+  logic [3:0]       marked;
   logic [3:0][12:0] trigger_address;
   logic [3:0][13:0] record_count;
   logic [3:0][12:0] upload_start_index;
@@ -272,6 +273,7 @@
     .pod_state       (pod_state),
     .wrapped         (wrapped),
     .triggered       (triggered),
+    .marked          (marked),
     .trigger_address (trigger_address),
     .record_count    (record_count),
     .upload_start    (upload_start),
@@ -315,6 +317,7 @@
       .state              (pod_state[pod]),
       .wrapped            (wrapped[pod]),
       .triggered          (triggered[pod]),
+      .marked             (marked[pod]),
       .trigger_address    (trigger_address[pod]),
       .record_count       (record_count[pod]),
       .upload_start_index (upload_start_index[pod])
