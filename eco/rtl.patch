--- a/rtl/ribble_acquisition.sv
+++ b/rtl/ribble_acquisition.sv
@@ -9,6 +9,7 @@
   input  logic [1:0]  mode,
   input  logic        arm,
   input  logic        stop,
+  input  logic        force_trigger,
   input  logic        config_clear,
   input  logic [12:0] post_trigger,
   input  logic [1:0]  rec_valid,
@@ -228,7 +229,8 @@
           state <= TRIGGERED;
         end
       end else if (armed) begin
-        pending <= pending || acquisition_mark[0] || acquisition_mark[1];
+        // A forced trigger acts as a mark on a skipped state (release 1.2).
+        pending <= pending || acquisition_mark[0] || acquisition_mark[1] || force_trigger;
       end
     end
   end
--- a/rtl/ribble_registers.sv
+++ b/rtl/ribble_registers.sv
@@ -20,6 +20,7 @@
   output logic [3:0][12:0] post_trigger,
   output logic [3:0]       arm,
   output logic [3:0]       stop,
+  output logic [3:0]       force_trigger,
   output logic             config_clear,
   input  logic [3:0][1:0]  pod_state,
   input  logic [3:0]       wrapped,
@@ -34,6 +35,7 @@
 
   localparam logic [31:0] ID_VALUE = 32'h5253_4345;
 
+  localparam logic [1:0] OP_NONE   = 2'd0;
   localparam logic [1:0] OP_ARM    = 2'd1;
   localparam logic [1:0] OP_STOP   = 2'd2;
   localparam logic [1:0] OP_UPLOAD = 2'd3;
@@ -111,6 +113,15 @@
 
   assign config_accepted = pods_stopped && !upload_busy && (access_wdata[1:0] != 2'd3);
 
+  // Forced trigger (release 1.2): a COMMAND write with OP 0 and TRIGGER
+  // ([4]) set, decoded in the cycle of the access itself. The pod's
+  // acquisition takes it only while ARMED, so no status bit is needed, and a
+  // write with OP 1 to 3 ignores bit 4.
+  logic force_write;
+
+  assign force_write   = command_write && (command_op == OP_NONE) && access_wdata[4];
+  assign force_trigger = {4{force_write}} & (4'b0001 << command_pod);
+
   // Commands, status bits, the pod write strobes, the read wait and the read
   // data change only in an access and in the cycle that completes it. Every
   // strobe is set by a write, which completes in the next cycle, so
--- a/rtl/ribble_sce.sv
+++ b/rtl/ribble_sce.sv
@@ -217,6 +217,7 @@
   logic [1:0]       mode;
   logic [3:0][12:0] post_trigger;
   logic [3:0]       arm;
+  logic [3:0]       force_trigger;
   logic [3:0]       stop;
   logic             config_clear;
   logic             upload_start;
@@ -266,6 +267,7 @@
     .post_trigger    (post_trigger),
     .arm             (arm),
     .stop            (stop),
+    .force_trigger   (force_trigger),
     .config_clear    (config_clear),
     .pod_state       (pod_state),
     .wrapped         (wrapped),
@@ -297,6 +299,7 @@
       .mode               (mode),
       .arm                (arm[pod]),
       .stop               (stop[pod]),
+      .force_trigger      (force_trigger[pod]),
       .config_clear       (config_clear),
       .post_trigger       (post_trigger[pod]),
       .rec_valid          (rec_valid[pod]),
