--- a/rtl/slice/slice_record_update.sv
+++ b/rtl/slice/slice_record_update.sv
@@ -18,8 +18,11 @@
   input  logic [TAG_W-1:0]     tag,
   input  logic [UNITS_W-1:0]   units,
   input  logic [DEPTH_W-1:0]   depth,
+  /* verilator lint_off UNUSEDSIGNAL */
+  // the hold state lives in the record, so only the flags' parity time_low[7] is still read
   input  logic [7:0]           time_low,
   input  logic [EXPIRY_W-1:0]  expiry_new,
+  /* verilator lint_on UNUSEDSIGNAL */
 
   input  logic [STAT_W-1:0]    sample_fixed,
   input  logic [STAT_W-1:0]    sample_mean_shift,
@@ -114,7 +117,6 @@
   logic [DEPTH_W-1:0]   rec_peak;
   logic [STAT_W-1:0]    mean;
   logic [STAT_W-1:0]    dev;
-  logic [EXPIRY_W-1:0]  rec_expiry;
 
   // forward mux with one-hot selects {read data, U2, U1}
   assign record = ({REC_W{select[0]}} & record_last) | ({REC_W{select[1]}} & record_previous) |
@@ -127,7 +129,6 @@
   assign rec_peak = record[PEAK_LSB +: DEPTH_W];
   assign mean = record[MEAN_LSB +: STAT_W];
   assign dev = record[DEV_LSB +: STAT_W];
-  assign rec_expiry = record[EXPIRY_LSB +: EXPIRY_W];
 
   // lookup
   assign hit = way_valid && (rec_tag == tag);
@@ -358,14 +359,14 @@
 
   assign dev_next = exceed ? dev_clip : dev_in_range;
 
-  // hold-off
-  logic held_now;
-  logic held_before;
+  // hold-off, kept in the expiry field's lowest bit
+  // A held flow re-arms on a hit within one deviation of the mean. The deviation step's two signs
+  // already give that test (sample - mean - dev and mean - sample - dev both negative).
   logic held;
+  logic rearm;
 
-  assign held_now = {1'b0, time_low[6:0]} < (rec_expiry ^ {time_low[7], 7'b0});
-  assign held_before = {1'b1, time_low[6:0]} < (rec_expiry ^ {!time_low[7], 7'b0});
-  assign held = flags[time_low[7]] ? held_now : (flags[!time_low[7]] && held_before);
+  assign held = record[EXPIRY_LSB];
+  assign rearm = dev_pos_neg && dev_neg_neg;
   assign trip = exceed && !held;
 
   always_comb begin
@@ -384,7 +385,7 @@
   assign bytes_sum = {1'b0, rec_bytes} + {{(BYTES_W + 1 - UNITS_W){1'b0}}, units};
   assign bytes_next = bytes_sum[BYTES_W] ? {BYTES_W{1'b1}} : bytes_sum[BYTES_W-1:0];
   assign peak_next = (depth > rec_peak) ? depth : rec_peak;
-  assign expiry_next = trip ? expiry_new : rec_expiry;
+  assign expiry_next = EXPIRY_W'(trip || (held && !rearm));
 
   always_comb begin
     record_next = '0;
