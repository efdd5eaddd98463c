diff -ruN a/rtl/fae_slice.v b/rtl/fae_slice.v
--- a/rtl/fae_slice.v
+++ b/rtl/fae_slice.v
@@ -105,6 +105,12 @@
     wire            merge_epoch_write;
     wire [BINS-1:0] merge_bin_write;
     wire [26:0]     done_epoch;
+    wire            op_visit;
+    wire            visit_done;
+    wire            visit_request;
+    wire            walk_select;
+    wire            walk_read;
+    wire [7:0]      walk_record;
 
     fae_slice_read #(
         .BINS (BINS)
@@ -120,6 +126,10 @@
         .ring_now          (ring_now),
         .epoch_load        (epoch_load),
         .epoch_value       (epoch_value),
+        .visit_request     (visit_request),
+        .walk_record       (walk_record),
+        .op_visit          (op_visit),
+        .visit_done        (visit_done),
         .head_valid        (head_valid),
         .head_record       (head_record),
         .head_fields       (head_fields),
@@ -227,6 +237,7 @@
         .rst                (rst),
         .merge_valid        (merge_valid),
         .op_update          (op_update),
+        .op_visit           (op_visit),
         .op_record          (op_record),
         .op_epoch           (op_epoch),
         .merge_word         (merge_word),
@@ -235,6 +246,8 @@
         .issue_valid        (issue_valid),
         .issue_record       (issue_record),
         .scan_read          (scan_read),
+        .walk_select        (walk_select),
+        .walk_record        (walk_record),
         .scan_record        (scan_record),
         .scan_select        (scan_select),
         .epoch_clear        (epoch_clear),
@@ -287,6 +300,12 @@
         .write_bin_enable   (write_bin_enable),
         .op_active          ((read_valid | merge_valid) & op_update),
         .op_record          (op_record),
+        .in_close           (in_close),
+        .visit_done         (visit_done),
+        .visit_request      (visit_request),
+        .walk_select        (walk_select),
+        .walk_read          (walk_read),
+        .walk_record        (walk_record),
         .queue_count        (queue_count),
         .scan_read          (scan_read),
         .scan_record        (scan_record),
@@ -315,7 +334,7 @@
         .push_epoch      (push_epoch),
         .push_bin        (push_bin),
         .queue_count     (queue_count),
-        .response_load   (merge_valid & ~op_update),
+        .response_load   (merge_valid & ~op_update & ~op_visit),
         .response_record (op_record),
         .response_epoch  (response_epoch),
         .response_kept   (kept),
diff -ruN a/rtl/fae_slice_read.v b/rtl/fae_slice_read.v
--- a/rtl/fae_slice_read.v
+++ b/rtl/fae_slice_read.v
@@ -15,6 +15,11 @@
     input  wire            epoch_load,
     input  wire [26:0]     epoch_value,
 
+    input  wire            visit_request,
+    input  wire [7:0]      walk_record,
+    output reg             op_visit,
+    output wire            visit_done,
+
     input  wire            head_valid,
     input  wire [7:0]      head_record,
     input  wire [61:0]     head_fields,
@@ -52,25 +57,33 @@
     localparam [2:0] RING_SIZE = BINS[2:0];
 
     // RECORD READ REQUEST
+    // A forced visit of the dormant record walk uses the same request, with
+    // the oldest unwritten epoch as its epoch. A record read that arrives
+    // before the visit issues replaces it, and the walk asks again.
     reg        mgmt_pending;
+    reg        request_visit;
     reg [7:0]  request_record;
     reg [2:0]  request_offset;
     reg [26:0] request_epoch;
     reg [2:0]  request_ring;
 
+    wire visit_load = visit_request & ~mgmt_valid & ~mgmt_pending & ~visit_done;
+
     always @(posedge clk_core) begin
         if (rst) begin
             mgmt_pending <= 1'b0;
+            request_visit <= 1'b0;
         end else begin
-            mgmt_pending <= mgmt_valid | (mgmt_pending & ~issue_valid);
+            mgmt_pending <= mgmt_valid | visit_load | (mgmt_pending & ~issue_valid);
+            request_visit <= visit_load | (request_visit & ~mgmt_valid);
         end
     end
 
     always @(posedge clk_core) begin
-        if (mgmt_valid) begin
-            request_record <= mgmt_record;
+        if (mgmt_valid | visit_load) begin
+            request_record <= mgmt_valid ? mgmt_record : walk_record;
             request_offset <= mgmt_offset;
-            request_epoch <= epoch_now;
+            request_epoch <= mgmt_valid ? epoch_now : done_epoch;
             request_ring <= ring_now;
         end
     end
@@ -113,6 +126,7 @@
     always @(posedge op_clk) begin
         if (rst) begin
             op_update <= 1'b0;
+            op_visit <= 1'b0;
             op_record <= 8'd0;
             op_fields <= 62'd0;
             op_epoch <= 27'd0;
@@ -120,6 +134,7 @@
             op_offset <= 3'd0;
         end else begin
             op_update <= issue_update;
+            op_visit <= issue_mgmt & request_visit;
             op_record <= issue_record;
             op_fields <= head_fields;
             op_epoch <= mgmt_pending ? request_epoch : head_epoch;
@@ -164,6 +179,14 @@
     wire [BINS-1:0] new_live = kept_live | current;
     wire            current_live = |(live & current);
     wire            update_read = read_valid & op_update;
+    wire            visit_read = read_valid & op_visit;
+
+    // An update issued after a forced visit was asked for can carry a later
+    // epoch and reach it here by forwarding, so a last epoch ahead of the
+    // visit's, a distance of 2^26 or more, is taken as current.
+    wire            visit_clear = visit_read & far & ~distance[26] & |live;
+
+    assign visit_done = visit_read;
 
     assign clear = op_update ? ~kept_live : ~hit;
     assign add = op_update ? current : {BINS{1'b0}};
@@ -186,7 +209,8 @@
             merge_epoch_write <= 1'b0;
             merge_bin_write <= {BINS{1'b0}};
         end else begin
-            merge_epoch_write <= update_read & ((distance != 27'd0) | ~current_live);
+            merge_epoch_write <= (update_read & ((distance != 27'd0) | ~current_live))
+                               | visit_clear;
             merge_bin_write <= {BINS{update_read}} & (current | (stale & live));
         end
     end
diff -ruN a/rtl/fae_slice_scanner.v b/rtl/fae_slice_scanner.v
--- a/rtl/fae_slice_scanner.v
+++ b/rtl/fae_slice_scanner.v
@@ -24,6 +24,13 @@
     input  wire                op_active,
     input  wire [7:0]          op_record,
 
+    input  wire [4:0]          in_close,
+    input  wire                visit_done,
+    output wire                visit_request,
+    output wire                walk_select,
+    output wire                walk_read,
+    output wire [7:0]          walk_record,
+
     input  wire [2:0]          queue_count,
     output wire                scan_read,
     output wire [7:0]          scan_record,
@@ -63,7 +70,7 @@
 
     wire [26:0] behind = epoch_now - scan_epoch;
     wire [26:0] waiting = done_epoch - scan_epoch;
-    wire        abandon = ~behind[26] & ((behind[25:3] != 23'd0) | (behind[2:0] >= RING_SIZE));
+    wire        abandon = (behind[26:3] != 24'd0) | (behind[2:0] >= RING_SIZE);
     wire        closed = ~waiting[26] & (waiting != 27'd0);
     wire        all_read = scan_index[8];
 
@@ -79,6 +86,7 @@
     // stage, and room for their record in the output queue.
     reg        first_valid;
     reg        capture_valid;
+    reg        capture_walk;
     reg        clear_pending;
     reg        clear_killed;
     reg  [7:0] clear_record;
@@ -112,6 +120,8 @@
     end
 
     // READ CYCLE
+    wire [7:0]     read_record = walk_read ? walk_record : scan_index[7:0];
+    reg            first_walk;
     reg            first_end;
     reg            first_overrun;
     reg            first_killed;
@@ -122,16 +132,18 @@
     always @(posedge clk_core) begin
         if (rst) begin
             first_valid <= 1'b0;
+            first_walk <= 1'b0;
         end else begin
             first_valid <= scan_read | end_issue;
+            first_walk <= walk_read;
         end
     end
 
     always @(posedge clk_core) begin
         first_end <= end_issue;
         first_overrun <= ~all_read;
-        first_killed <= write_valid & (write_record == scan_index[7:0]);
-        first_record <= scan_index[7:0] & {8{~end_issue}};
+        first_killed <= write_valid & (write_record == read_record);
+        first_record <= read_record & {8{~end_issue}};
         first_epoch <= scan_epoch;
         first_select <= scan_select & {BINS{scan_read}};
     end
@@ -159,7 +171,7 @@
 
     fae_clock_gate u_capture_gate (
         .clk       (clk_core),
-        .enable    (first_valid | rst),
+        .enable    (first_valid | first_walk | rst),
         .scan_en   (scan_en),
         .gated_clk (capture_clk)
     );
@@ -189,8 +201,10 @@
     always @(posedge clk_core) begin
         if (rst) begin
             capture_valid <= 1'b0;
+            capture_walk <= 1'b0;
         end else begin
             capture_valid <= first_valid;
+            capture_walk <= first_walk;
         end
     end
 
@@ -215,7 +229,8 @@
     // cannot look current when the epoch number wraps. The clear is dropped
     // when an update of that record is in flight or has written since the
     // read, and a later scan repeats it.
-    wire set_clear = capture_valid & ~capture_end & dormant & ~capture_killed & ~written_now & ~clear_pending;
+    wire clear_allowed = ~capture_killed & ~written_now & ~clear_pending;
+    wire set_clear = ((capture_valid & ~capture_end) | capture_walk) & dormant & clear_allowed;
     wire clear_hazard = clear_killed
                       | (write_valid & (write_record == clear_record))
                       | (op_active & (op_record == clear_record));
@@ -239,6 +254,48 @@
         end
     end
 
+    // DORMANT RECORD WALK
+    // A visit counts only when its record is found not dormant or its clear is
+    // written, so a refused one is repeated. After 4,096 epoch ends without
+    // progress the walk takes a read slot of its own, and a clear of its still
+    // waiting for a free slot is left to the clear's own hazard rules.
+    reg        walk_busy;      // a free-slot visit awaits its outcome
+    reg        clear_walk;     // the pending clear is the walk's
+    reg [7:0]  walk_index;
+    reg [12:0] walk_wait;      // epoch ends since the last progress
+
+    wire walk_force = walk_wait[12];
+    wire walk_clear_done = clear_issue & clear_walk;
+    wire walk_progress = visit_done
+                       | (capture_walk & ~dormant)
+                       | (walk_clear_done & ~clear_hazard);
+    wire walk_refused = (capture_walk & dormant & ~clear_allowed)
+                      | (walk_clear_done & clear_hazard);
+    wire walk_handed = walk_force & (clear_walk | (capture_walk & dormant & clear_allowed));
+
+    // The walk's address ranks below the scanner's, so its select comes from
+    // registers alone and adds no level to the scanner's address path.
+    assign walk_select = ready & ~walk_busy & ~walk_force & epoch_free & ~clear_pending;
+    assign walk_read = walk_select & ~scan_read & ~end_issue;
+    assign walk_record = walk_index;
+    assign visit_request = ready & walk_force & ~walk_busy;
+
+    always @(posedge clk_core) begin
+        if (rst) begin
+            walk_busy <= 1'b0;
+            clear_walk <= 1'b0;
+            walk_index <= 8'd0;
+            walk_wait <= 13'd0;
+        end else begin
+            walk_busy <= walk_read | (walk_busy & ~walk_progress & ~walk_refused & ~walk_handed);
+            clear_walk <= ((set_clear & capture_walk) | (clear_walk & ~clear_issue)) & ~walk_force;
+            walk_index <= walk_index + {7'd0, walk_progress};
+            walk_wait <= walk_progress ? 13'd0
+                       : walk_force ? walk_wait
+                       : walk_wait + {8'd0, in_close};
+        end
+    end
+
     assign epoch_clear = sweeping | (clear_issue & ~clear_hazard);
     assign clear_address = sweeping ? sweep_record : clear_record;
 
diff -ruN a/rtl/fae_slice_write.v b/rtl/fae_slice_write.v
--- a/rtl/fae_slice_write.v
+++ b/rtl/fae_slice_write.v
@@ -7,6 +7,7 @@
 
     input  wire              merge_valid,
     input  wire              op_update,
+    input  wire              op_visit,
     input  wire [7:0]        op_record,
     input  wire [26:0]       op_epoch,
     input  wire [31:0]       merge_word,
@@ -17,6 +18,8 @@
     input  wire [7:0]        issue_record,
 
     input  wire              scan_read,
+    input  wire              walk_select,
+    input  wire [7:0]        walk_record,
     input  wire [7:0]        scan_record,
     input  wire [BINS-1:0]   scan_select,
     input  wire              epoch_clear,
@@ -39,13 +42,18 @@
 );
 
     // WRITE STAGE
+    // A forced visit writes its epoch word with no bin live.
+    reg write_visit;
+
     always @(posedge clk_core) begin
         if (rst) begin
             write_valid <= 1'b0;
+            write_visit <= 1'b0;
             write_epoch_enable <= 1'b0;
             write_bin_enable <= {BINS{1'b0}};
         end else begin
             write_valid <= merge_valid & op_update;
+            write_visit <= merge_valid & op_visit;
             write_epoch_enable <= merge_epoch_write;
             write_bin_enable <= merge_bin_write;
         end
@@ -74,12 +82,13 @@
     endgenerate
 
     // EPOCH PORT
-    assign epoch_enable = issue_valid | write_epoch_enable | scan_read | epoch_clear;
+    assign epoch_enable = issue_valid | write_epoch_enable | scan_read | walk_select | epoch_clear;
     assign epoch_write = write_epoch_enable | epoch_clear;
     assign epoch_address = write_epoch_enable ? write_record
                          : epoch_clear ? clear_record
                          : scan_read ? scan_record
+                         : walk_select ? walk_record
                          : issue_record;
-    assign epoch_write_data = write_epoch_enable ? write_word : 32'd0;
+    assign epoch_write_data = (write_epoch_enable & ~write_visit) ? write_word : 32'd0;
 
 endmodule
