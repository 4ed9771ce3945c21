--- a/tb/model/slice_model_pkg.sv
+++ b/tb/model/slice_model_pkg.sv
@@ -6,6 +6,13 @@
   localparam int QUEUE_DEPTH = 8;
   localparam int EVENT_DELAY = 5;
 
+  // re-arm rule of the revision: the hold-off expiry (base) or a hit within one deviation (ECO)
+  typedef enum bit {REARM_ON_EXPIRY, REARM_ON_DEVIATION} rearm_rule_t;
+  localparam rearm_rule_t REARM_RULE = REARM_ON_DEVIATION;
+
+  // where an ECO run places a sample against a flow's mean and deviation
+  typedef enum int {PLACE_NEAR, PLACE_HOLD, PLACE_EDGE, PLACE_INSIDE, PLACE_OUTLIER} placement_t;
+
   // one flow record as the sequential rule sees it
   typedef struct {
     bit          valid;
@@ -76,6 +83,7 @@
     logic [2:0] mean_weight;
     logic [2:0] dev_weight;
     logic [6:0] holdoff_ticks;
+    rearm_rule_t rearm_rule;
 
     logic [8:0] last_epoch;
     bit     captured_before;
@@ -85,11 +93,13 @@
     bit last_hit;
     bit last_exceed;
     bit last_held;
+    bit last_rearm;
     bit last_trip;
     bit last_evict;
 
     longint trips;
     longint evictions;
+    longint rearms;
 
     function new(int sets = 256);
       set_count = sets;
@@ -100,6 +110,7 @@
       mean_weight = 3'd4;
       dev_weight = 3'd4;
       holdoff_ticks = 7'd16;
+      rearm_rule = REARM_RULE;
       reset();
     endfunction
 
@@ -115,6 +126,7 @@
       last_capture = 0;
       trips = 0;
       evictions = 0;
+      rearms = 0;
     endfunction
 
     // out-of-range values act as the registers bring them into range
@@ -186,6 +198,7 @@
       last_hit = 1'b0;
       last_exceed = 1'b0;
       last_held = 1'b0;
+      last_rearm = 1'b0;
       last_trip = 1'b0;
       last_evict = 1'b0;
 
@@ -227,6 +240,7 @@
         longint step_magnitude;
         int p;
         bit exceed;
+        bit near;
         bit held;
 
         // hit update
@@ -239,6 +253,7 @@
         magnitude = (error < 0) ? -error : error;
         threshold = 3 * v + floor_fixed;
         exceed = magnitude > threshold;
+        near = magnitude < v;
         step = (error > threshold) ? threshold : (error < -threshold) ? -threshold : error;
         step_magnitude = (step < 0) ? -step : step;
         m = m + round_shift(step, int'(mean_weight));
@@ -254,19 +269,31 @@
           record.peak = depth;
         end
 
-        // hold-off
-        p = record.hold[coarse_time[7]] ? int'(coarse_time[7]) : int'(!coarse_time[7]);
-        held = record.hold[p] && ((coarse_time[7:0] ^ {p[0], 7'b0}) < (record.expiry ^ {p[0], 7'b0}));
+        // hold-off, by the expiry field's bit 0 alone in the ECO revision
+        if (rearm_rule == REARM_ON_DEVIATION) begin
+          held = record.expiry[0];
+        end else begin
+          p = record.hold[coarse_time[7]] ? int'(coarse_time[7]) : int'(!coarse_time[7]);
+          held = record.hold[p] && ((coarse_time[7:0] ^ {p[0], 7'b0}) < (record.expiry ^ {p[0], 7'b0}));
+        end
 
         last_hit = 1'b1;
         last_exceed = exceed;
         last_held = held;
         if (exceed && !held) begin
-          record.hold[coarse_time[7]] = 1'b1;
-          record.expiry = coarse_time[7:0] + 8'(holdoff_ticks);
+          if (rearm_rule == REARM_ON_DEVIATION) begin
+            record.expiry = 8'd1;
+          end else begin
+            record.hold[coarse_time[7]] = 1'b1;
+            record.expiry = coarse_time[7:0] + 8'(holdoff_ticks);
+          end
           event_data = record_event(record, EV_KIND_TRIP, sample, coarse_time);
           last_trip = 1'b1;
           trips++;
+        end else if (held && near && rearm_rule == REARM_ON_DEVIATION) begin
+          record.expiry = 8'd0;
+          last_rearm = 1'b1;
+          rearms++;
         end
         records[set][way] = record;
         least_recent[set] = !way[0];
@@ -302,6 +329,54 @@
       return last_evict;
     endfunction
 
+    // A whole sample for a report of the given class at a placement against a cached flow's mean and
+    // deviation: within one deviation, just beyond it (spread adds up to 3 units more, inside the
+    // threshold), exactly on it, one sixteenth inside it, or beyond the threshold. Returns 0 when no whole
+    // latency unit gives the placement.
+    function bit place_sample(logic [31:0] hash, logic [2:0] class_id, placement_t place, bit negative, int spread,
+                              output logic [15:0] sample);
+      logic [19:0] mean;
+      logic [19:0] deviation;
+      longint m;
+      longint v;
+      longint threshold;
+      longint target;
+      longint room;
+      sample = '0;
+      if (!lookup(hash, mean, deviation)) begin
+        return 1'b0;
+      end
+      m = longint'(mean);
+      v = longint'(deviation);
+      threshold = 3 * v + (longint'(floor_table[class_id*FLOOR_W +: FLOOR_W]) << FRAC_W);
+      case (place)
+        PLACE_NEAR: target = (m + 8) & ~longint'(15);
+        PLACE_HOLD: begin
+          target = negative ? ((m - v - 1) & ~longint'(15)) : ((m + v) & ~longint'(15)) + 16;
+          room = (threshold - (negative ? m - target : target - m)) >> FRAC_W;
+          room = (room < longint'(spread)) ? room : longint'(spread);
+          target = negative ? target - 16 * room : target + 16 * room;
+        end
+        PLACE_EDGE: target = negative ? m - v : m + v;
+        PLACE_INSIDE: target = negative ? m - v + 1 : m + v - 1;
+        default: target = (m < (longint'(1) << 19)) ? longint'(65535) << FRAC_W : 0;
+      endcase
+      if (target < 0 || target > (longint'(65535) << FRAC_W) || target % 16 != 0) begin
+        return 1'b0;
+      end
+      if (place == PLACE_NEAR && (target - m >= v || m - target >= v)) begin
+        return 1'b0;
+      end
+      if (place == PLACE_INSIDE && v == 0) begin
+        return 1'b0;
+      end
+      if (place == PLACE_OUTLIER && target - m <= threshold && m - target <= threshold) begin
+        return 1'b0;
+      end
+      sample = 16'(target >> FRAC_W);
+      return 1'b1;
+    endfunction
+
     // mean and deviation of a cached flow, for comparisons with the real-number estimate
     function bit lookup(logic [31:0] hash, output logic [19:0] mean, output logic [19:0] deviation);
       int set;
--- a/tb/slice_tb.sv
+++ b/tb/slice_tb.sv
@@ -14,6 +14,10 @@
   localparam int EXPECT_FILL = 5;
   localparam int EXPECT_HIT = 6;
   localparam int EXPECT_UPDATE = 7;
+  localparam int EXPECT_EXCEED = 8;
+  localparam int EXPECT_ARMED_TRIP = 9;
+  localparam int EXPECT_STILL_HELD = 10;
+  localparam int EXPECT_REARM = 11;
 
   localparam int READY_ALWAYS = 0;
   localparam int READY_NEVER = 1;
@@ -115,6 +119,10 @@
       EXPECT_FILL: return "fill";
       EXPECT_HIT: return "hit without event";
       EXPECT_UPDATE: return "hit";
+      EXPECT_EXCEED: return "trip or held";
+      EXPECT_ARMED_TRIP: return "trip";
+      EXPECT_STILL_HELD: return "held without re-arm";
+      EXPECT_REARM: return "re-arm";
       default: return "any";
     endcase
   endfunction
@@ -176,6 +184,10 @@
         EXPECT_FILL: missed = port.model.last_hit || port.made;
         EXPECT_HIT: missed = !port.model.last_hit || port.made;
         EXPECT_UPDATE: missed = !port.model.last_hit;
+        EXPECT_EXCEED: missed = !(port.model.last_hit && port.model.last_exceed);
+        EXPECT_ARMED_TRIP: missed = !trip;
+        EXPECT_STILL_HELD: missed = !(port.model.last_hit && port.model.last_held && !port.model.last_rearm) || port.made;
+        EXPECT_REARM: missed = !(port.model.last_hit && port.model.last_rearm) || port.made;
         default: missed = 1'b0;
       endcase
       if (missed) begin
@@ -210,11 +222,20 @@
 
   // stimulus steps, each driven on a falling edge for one cycle
 
+  // The base runs' hold-off cases expect a trip where the base rule lets the flow re-arm. Under the ECO
+  // rule the flow may still be held there, so such a report need only exceed, and the model decides.
+  function automatic int revision_expectation(int code);
+    if (REARM_RULE == REARM_ON_DEVIATION && (code == EXPECT_TRIP || code == EXPECT_HELD)) begin
+      return EXPECT_EXCEED;
+    end
+    return code;
+  endfunction
+
   task automatic send_report(logic [91:0] report, int expect_for = EXPECT_ANY);
     @(negedge clk);
     rpt_valid = 1'b1;
     rpt_data = report;
-    expect_code = expect_for;
+    expect_code = revision_expectation(expect_for);
   endtask
 
   task automatic send(logic [31:0] hash, logic [2:0] class_id, logic [15:0] sample, logic [15:0] coarse_time,
@@ -959,10 +980,11 @@
     idle(1000);
     send(flow, 3'd4, 16'd60000, 16'h4503, EXPECT_HELD);
 
-    // exactly the silence, with the coarse time 512 epochs on
+    // exactly the silence, with the coarse time 512 epochs on; the ECO rule keeps the flow held
     idle_long(SILENCE_CYCLES);
-    send(flow, 3'd4, 16'd60000, 16'h4503, EXPECT_TRIP);
-    send(flow, 3'd4, 16'd60000, 16'h4504, EXPECT_HELD);
+    send(flow, 3'd4, 16'd60000, 16'h4503, EXPECT_STILL_HELD);
+    send_placed(flow, 3'd4, PLACE_NEAR, 1'b0, 16'h4504, EXPECT_REARM, 1);
+    send_placed(flow, 3'd4, PLACE_OUTLIER, 1'b0, 16'h4504, EXPECT_ARMED_TRIP, 1);
     drain();
     if (longest_silence != SILENCE_CYCLES) begin
       scenario_fail($sformatf("silence of %0d cycles applied, %0d intended", longest_silence, SILENCE_CYCLES));
@@ -1215,6 +1237,235 @@
     end
   endtask
 
+  // ECO re-arm rule
+
+  // a sample placed against a cached flow's mean and deviation as the model holds them now
+  function automatic bit place_sample(logic [31:0] flow, logic [2:0] class_id, placement_t place, bit negative,
+                                      output logic [15:0] sample);
+    return port.model.place_sample(flow, class_id, place, negative, int'(random_below(4)), sample);
+  endfunction
+
+  // drives a report on the falling edge that the caller waited for
+  task automatic drive(logic [31:0] hash, logic [2:0] class_id, logic [15:0] sample, logic [15:0] coarse_time,
+                       int expect_for);
+    rpt_valid = 1'b1;
+    rpt_data = make_report(hash, class_id, sample, 12'(random_below(4096)), 13'(random_below(4097)), coarse_time);
+    expect_code = expect_for;
+  endtask
+
+  // a report gap cycles after the last one, its sample placed on the falling edge where the model has
+  // already applied the report of the cycle before
+  task automatic send_placed(logic [31:0] flow, logic [2:0] class_id, placement_t place, bit negative,
+                             logic [15:0] coarse_time, int expect_for, int gap);
+    logic [15:0] sample;
+    idle(gap - 1);
+    @(negedge clk);
+    if (!place_sample(flow, class_id, place, negative, sample)) begin
+      scenario_fail($sformatf("no sample of flow %08h for placement %0d", flow, place));
+    end
+    drive(flow, class_id, sample, coarse_time, expect_for);
+  endtask
+
+  // Keeps a held flow held with reports just beyond one deviation, of either sign, until a whole sample
+  // lies exactly one deviation off on the given side. That report and an outlier right after it
+  // leave the flow held. The first later sample one sixteenth inside the deviation re-arms it.
+  task automatic hold_then_rearm(logic [31:0] flow, logic [2:0] class_id, bit negative, int gap,
+                                 logic [15:0] coarse_time);
+    bit edge_done;
+    logic [15:0] sample;
+    edge_done = 1'b0;
+    for (int k = 0; k < 400; k++) begin
+      idle(gap - 1);
+      @(negedge clk);
+      if (!edge_done && place_sample(flow, class_id, PLACE_EDGE, negative, sample)) begin
+        drive(flow, class_id, sample, coarse_time, EXPECT_STILL_HELD);
+        send_placed(flow, class_id, PLACE_OUTLIER, 1'b0, coarse_time, EXPECT_STILL_HELD, gap);
+        edge_done = 1'b1;
+      end else if (edge_done && place_sample(flow, class_id, PLACE_INSIDE, negative, sample)) begin
+        drive(flow, class_id, sample, coarse_time, EXPECT_REARM);
+        return;
+      end else if (place_sample(flow, class_id, PLACE_HOLD, random_below(2) == 0, sample)) begin
+        drive(flow, class_id, sample, coarse_time, EXPECT_STILL_HELD);
+      end else begin
+        scenario_fail($sformatf("no sample keeps flow %08h held", flow));
+        return;
+      end
+    end
+    scenario_fail($sformatf("flow %08h: no whole sample met one deviation in 400 reports", flow));
+  endtask
+
+  // a held flow's report one and two cycles behind its trip takes the held bit from U1 and U2, from the
+  // record pipeline model's ECO counterexamples
+  task automatic replay_held_cases();
+    replay_report(0, 32'h00000205, 3'd0, 16'd100, 12'd16, 13'd4, 16'h000a);
+    replay_report(1, 32'h00000105, 3'd0, 16'd100, 12'd16, 13'd4, 16'h000a);
+    replay_report(2, 32'h00000305, 3'd0, 16'd100, 12'd16, 13'd4, 16'h000a);
+    replay_report(3, 32'h00000105, 3'd0, 16'd200, 12'd16, 13'd4, 16'h000a);
+    replay_report(4, 32'h00000105, 3'd0, 16'd102, 12'd16, 13'd4, 16'h000a);
+    replay_report(10, 32'h00000105, 3'd0, 16'd200, 12'd16, 13'd4, 16'h000a);
+    replay_event(8, EV_KIND_EVICT, 32'h00000205, 16'd1);
+    replay_event(9, EV_KIND_TRIP, 32'h00000105, 16'd2);
+    replay_case("eco_model_pipeline_held_one_behind", {8{16'd1}}, 4, 4, 16, 30, 2);
+
+    replay_report(0, 32'h00000105, 3'd0, 16'd100, 12'd16, 13'd4, 16'h000a);
+    replay_report(1, 32'h00000105, 3'd0, 16'd200, 12'd16, 13'd4, 16'h000a);
+    replay_report(2, 32'h00000205, 3'd0, 16'd100, 12'd16, 13'd4, 16'h000a);
+    replay_report(3, 32'h00000105, 3'd0, 16'd102, 12'd16, 13'd4, 16'h000a);
+    replay_report(10, 32'h00000105, 3'd0, 16'd200, 12'd16, 13'd4, 16'h000a);
+    replay_event(7, EV_KIND_TRIP, 32'h00000105, 16'd2);
+    replay_case("eco_model_pipeline_held_two_behind", {8{16'd1}}, 4, 4, 16, 30, 1);
+  endtask
+
+  task automatic run_rearm();
+    logic [15:0] trip_ticks[4];
+    int lengths[2];
+    int index;
+    replay_held_cases();
+
+    // held past the old expiry, across 256-tick wraps and epoch clears, until a report within one deviation
+    trip_ticks = '{16'h1230, 16'h12f8, 16'h107c, 16'hfffa};
+    lengths = '{16, 127};
+    index = 0;
+    foreach (lengths[l]) begin
+      int silences[5];
+      silences = '{lengths[l] - 1, lengths[l] + 1, 250, 264, 300};
+      set_config({8{16'd5}}, 4, 4, lengths[l]);
+      foreach (trip_ticks[t]) begin
+        foreach (silences[s]) begin
+          logic [31:0] flow;
+          logic [15:0] now;
+          int gap;
+          gap = 1 + index % 3;
+          flow = flow_hash(8'(index + 8), 24'h710000 + 24'(index));
+          now = trip_ticks[t];
+          send(flow, 3'd2, 16'd3000, now - 16'd2, EXPECT_FILL);
+          send(flow, 3'd2, 16'd3001, now - 16'd1, EXPECT_QUIET);
+          send(flow, 3'd2, 16'd60000, now, EXPECT_ARMED_TRIP);
+          if (index[0]) begin
+            for (int k = 13; k < silences[s]; k += 13) begin
+              send(flow_hash(8'hf0, 24'h71ffff), 3'd1, 16'd50, now + 16'(k), EXPECT_ANY);
+            end
+          end
+          now = now + 16'(silences[s]);
+          send_placed(flow, 3'd2, PLACE_OUTLIER, 1'b0, now, EXPECT_STILL_HELD, 1);
+          hold_then_rearm(flow, 3'd2, index[1], gap, now);
+          send_placed(flow, 3'd2, PLACE_OUTLIER, 1'b0, now, EXPECT_ARMED_TRIP, gap);
+          idle(2);
+          index++;
+        end
+      end
+    end
+    drain();
+
+    // A held flow is evicted, another flow fills its way, and the flow comes back into the other way.
+    // Each new record takes an outlier 1, 2 or 3 cycles later, and must trip.
+    set_config({8{16'd5}}, 3, 2, 16);
+    tick = 16'h5000;
+    for (int gap = 1; gap <= 3; gap++) begin
+      for (int bank = 0; bank < 2; bank++) begin
+        logic [7:0] set;
+        logic [31:0] x;
+        logic [31:0] y;
+        logic [31:0] z;
+        set = 8'h51 + 8'(gap * 4) + (bank ? 8'h80 : 8'h00);
+        x = flow_hash(set, 24'h720000 + 24'(gap));
+        y = flow_hash(set, 24'h721000 + 24'(gap));
+        z = flow_hash(set, 24'h722000 + 24'(gap));
+        send(x, 3'd3, 16'd3000, tick, EXPECT_FILL);
+        send(y, 3'd4, 16'd3000, tick, EXPECT_FILL);
+        send_placed(x, 3'd3, PLACE_OUTLIER, 1'b0, tick, EXPECT_ARMED_TRIP, 1);
+        send(y, 3'd4, 16'd3000, tick, EXPECT_HIT);
+        idle(gap - 1);
+        send(z, 3'd5, 16'd3000, tick + 16'd1, EXPECT_EVICT);
+        send_placed(z, 3'd5, PLACE_OUTLIER, 1'b0, tick + 16'd1, EXPECT_ARMED_TRIP, gap);
+        idle(gap - 1);
+        send(x, 3'd6, 16'd3000, tick + 16'd2, EXPECT_EVICT);
+        send_placed(x, 3'd6, PLACE_OUTLIER, 1'b0, tick + 16'd2, EXPECT_ARMED_TRIP, gap);
+        send_placed(x, 3'd6, PLACE_OUTLIER, 1'b0, tick + 16'd2, EXPECT_STILL_HELD, gap);
+        idle(8);
+        check_last_event(EV_KIND_TRIP, x, 3'd6, 16'd2);
+        tick = tick + 16'd3;
+      end
+    end
+    drain();
+
+    // back to back around the re-arm, in either way, beside the other way's flow
+    set_config({8{16'd3}}, 2, 3, 100);
+    for (int gap = 1; gap <= 3; gap++) begin
+      for (int order = 0; order < 2; order++) begin
+        logic [7:0] set;
+        logic [31:0] f;
+        logic [31:0] g;
+        set = 8'h61 + 8'(gap * 2 + order);
+        f = flow_hash(set, 24'h730000 + 24'(gap));
+        g = flow_hash(set, 24'h731000 + 24'(gap));
+        send(order ? g : f, 3'd0, 16'd3000, tick, EXPECT_FILL);
+        send(order ? f : g, 3'd0, 16'd3000, tick, EXPECT_FILL);
+        send_placed(f, 3'd0, PLACE_OUTLIER, 1'b0, tick, EXPECT_ARMED_TRIP, gap);
+        send_placed(g, 3'd0, PLACE_OUTLIER, 1'b0, tick, EXPECT_ARMED_TRIP, gap);
+        send_placed(f, 3'd0, PLACE_NEAR, 1'b0, tick, EXPECT_REARM, gap);
+        send_placed(f, 3'd0, PLACE_OUTLIER, 1'b0, tick, EXPECT_ARMED_TRIP, gap);
+        send_placed(f, 3'd0, PLACE_NEAR, 1'b0, tick, EXPECT_REARM, gap);
+        send_placed(g, 3'd0, PLACE_OUTLIER, 1'b0, tick, EXPECT_STILL_HELD, gap);
+        send_placed(f, 3'd0, PLACE_NEAR, 1'b0, tick, EXPECT_QUIET, gap);
+        send_placed(f, 3'd0, PLACE_OUTLIER, 1'b0, tick, EXPECT_ARMED_TRIP, gap);
+        send_placed(f, 3'd0, PLACE_OUTLIER, 1'b0, tick, EXPECT_STILL_HELD, gap);
+        send_placed(g, 3'd0, PLACE_NEAR, 1'b0, tick, EXPECT_REARM, gap);
+        send_placed(g, 3'd0, PLACE_OUTLIER, 1'b0, tick, EXPECT_ARMED_TRIP, gap);
+        send_placed(f, 3'd0, PLACE_NEAR, 1'b0, tick, EXPECT_REARM, gap);
+        idle(4);
+        tick = tick + 16'd1;
+      end
+    end
+    drain();
+  endtask
+
+  // few flows in two sets, each sample placed against the model's state: outliers, reports just beyond,
+  // exactly on and inside one deviation, and plain samples that fill evicted flows
+  task automatic run_rearm_random();
+    for (int segment = 0; segment < 8; segment++) begin
+      logic [31:0] flows[5];
+      logic [2:0] classes[5];
+      set_config({8{16'(1 + random_below(8))}}, 1 + random_below(4), 1 + random_below(4), 1 + random_below(127));
+      for (int f = 0; f < 5; f++) begin
+        flows[f] = flow_hash((f < 3) ? 8'h20 + 8'(segment) : 8'ha0 + 8'(segment), 24'h740000 + 24'(segment * 8 + f));
+        classes[f] = 3'(random_below(8));
+      end
+      for (int k = 0; k < 500; k++) begin
+        int pick;
+        bit plain;
+        placement_t place;
+        logic [15:0] sample;
+        pick = random_below(5);
+        plain = 1'b0;
+        place = PLACE_NEAR;
+        case (random_below(10))
+          0, 1: place = PLACE_OUTLIER;
+          2, 3: place = PLACE_NEAR;
+          4, 5: place = PLACE_HOLD;
+          6: place = PLACE_EDGE;
+          7: place = PLACE_INSIDE;
+          default: plain = 1'b1;
+        endcase
+        if (random_below(8) == 0) begin
+          tick = tick + 16'(1 + random_below(200));
+        end
+        idle(random_below(3));
+        @(negedge clk);
+        if (plain || !place_sample(flows[pick], classes[pick], place, random_below(2) == 0, sample)) begin
+          sample = 16'(3000 + random_below(64));
+        end
+        drive(flows[pick], classes[pick], sample, tick, EXPECT_ANY);
+      end
+      drain();
+    end
+    $display("rearm_random: %0d re-arms, %0d trips, %0d evictions in the model", port.model.rearms, port.model.trips,
+             port.model.evictions);
+    if (port.model.rearms < 100 || port.model.trips < 100) begin
+      scenario_fail("too few re-arms or trips in the random run");
+    end
+  endtask
+
   // run selection
   initial begin
     longint watchdog_cycles;
@@ -1272,6 +1523,8 @@
       "backpressure": run_backpressure();
       "reset": run_reset();
       "random": run_random();
+      "rearm": run_rearm();
+      "rearm_random": run_rearm_random();
       default: scenario_fail($sformatf("unknown run %s", test_name));
     endcase
     drain();
--- a/tb/telemetry_tb.sv
+++ b/tb/telemetry_tb.sv
@@ -625,6 +625,10 @@
       "evict_class": run_evict_class();
       "collectors": run_collectors();
       "holdoff": run_holdoff();
+      "rearm": begin
+        run_holdoff();
+        run_rearm();
+      end
       "random": run_random();
       "apb_short_main_reset": run_apb_short_main_reset();
       "apb_early_error": run_apb_early_error();
@@ -1889,9 +1893,12 @@
     drain_and_check();
   endtask
 
+  int spike_flows = 0;
+
   // a trip, then outliers after chosen silences; each pipe keeps its own time, moving forward
   task automatic spike_after(int pipe, logic [31:0] hash, longint first_tick, int silences [$]);
     longint tick;
+    spike_flows++;
     tick = first_tick;
     push_word(pipe, hash, 8'h02, 1000, 300, tick << 16);
     push_word(pipe, hash, 8'h02, 60000, 300, (tick + 1) << 16);
@@ -1938,7 +1945,14 @@
     spike_after(3, flow_hash(8'h34), 64'h2_0080, silences);
     wait_pipes_empty();
     drain_and_check();
-    if (check.trips < 20) check.fail(cycle, $sformatf("only %0d trips in the hold-off cases", check.trips));
+    if (REARM_RULE == REARM_ON_DEVIATION) begin
+      // no spike comes within one deviation of the flow's mean, so every flow trips once and stays held
+      if (check.trips != spike_flows) begin
+        check.fail(cycle, $sformatf("%0d trips in the hold-off cases of %0d flows", check.trips, spike_flows));
+      end
+    end else if (check.trips < 20) begin
+      check.fail(cycle, $sformatf("only %0d trips in the hold-off cases", check.trips));
+    end
   endtask
 
   // random configuration, flows, time base and loopback stalls
@@ -2141,4 +2155,100 @@
     check_all_registers();
   endtask
 
+  // ECO re-arm rule
+
+  slice_model plan [4];
+  longint     plan_order;
+  int         planned_trips;
+  int         planned_rearms;
+
+  // One word of a planned sequence, after gap idle cycles. A trial model of the pipe's slice places the
+  // sample (or takes level when plain) and applies the word, and its outcome must be the one named:
+  // "fill", "trip", "held", "rearm", "evict" or "quiet".
+  task automatic plan_word(int pipe, logic [31:0] hash, placement_t place, bit plain, int level, longint tick,
+                           int gap, string outcome);
+    logic [15:0]  sample;
+    logic [127:0] word;
+    logic [159:0] event_data;
+    bit           made;
+    bit           matched;
+    sample = 16'(level);
+    if (!plain && !plan[pipe].place_sample(hash, check.regs.class_map[2:0], place, random.chance(500),
+                                           random.below(4), sample)) begin
+      check.fail(cycle, $sformatf("rearm plan: no sample of flow %08h for placement %s", hash, place.name()));
+    end
+    word = make_word(hash, 8'h00, 20'(random.next()), 20'(sample), 16'(random.range(64, 1500)), tick << 16);
+    made = plan[pipe].apply(check.regs.report(word), plan_order, event_data);
+    plan_order++;
+    case (outcome)
+      "fill": matched = !plan[pipe].last_hit && !made;
+      "trip": matched = made && !event_data[127];
+      "held": matched = plan[pipe].last_hit && plan[pipe].last_held && !plan[pipe].last_rearm && !made;
+      "rearm": matched = plan[pipe].last_rearm && !made;
+      "evict": matched = made && event_data[127];
+      default: matched = plan[pipe].last_hit && !plan[pipe].last_exceed && !made;
+    endcase
+    if (!matched) begin
+      check.fail(cycle, $sformatf("rearm plan: %s expected for flow %08h sample %0d on pipe %0d", outcome, hash,
+                                  sample, pipe));
+    end
+    planned_trips += (made && !event_data[127]) ? 1 : 0;
+    planned_rearms += plan[pipe].last_rearm ? 1 : 0;
+    push_gap(pipe, gap);
+    pipe_queue[pipe].push_back('{1'b1, 1'b0, word});
+  endtask
+
+  // Each pipe's flow trips, stays held past its old expiry and across epoch clears, re-arms on a word
+  // within one deviation, trips on the next word and re-arms on the one after. It is then evicted while
+  // held, the flow that takes its way trips, and the flow is refilled and trips. Pipe P's words are
+  // P mod 3 idle cycles apart, so the held bit reaches the next word through U1, U2 or the macros.
+  task automatic run_rearm();
+    int unsigned trips_before;
+    trips_before = check.trips;
+    reg_write(ADDR_HOLDOFF, 32'd16);
+    plan_order = 0;
+    planned_trips = 0;
+    planned_rearms = 0;
+    for (int p = 0; p < 4; p++) begin
+      logic [31:0] f;
+      logic [31:0] g;
+      logic [31:0] h;
+      longint tick;
+      int gap;
+      plan[p] = new(256);
+      plan[p].configure(check.regs.floors(), check.regs.mean_shift, check.regs.dev_shift, check.regs.holdoff);
+      f = flow_hash(8'h70 + 8'(p));
+      g = flow_hash(8'h70 + 8'(p));
+      h = flow_hash(8'h70 + 8'(p));
+      tick = 64'h0300 + 64'd200 * p;
+      gap = p % 3;
+      plan_word(p, f, PLACE_NEAR, 1'b1, 1000, tick, gap, "fill");
+      plan_word(p, f, PLACE_NEAR, 1'b1, 1001, tick, gap, "quiet");
+      plan_word(p, f, PLACE_OUTLIER, 1'b0, 0, tick + 1, gap, "trip");
+      plan_word(p, f, PLACE_OUTLIER, 1'b0, 0, tick + 20, gap, "held");
+      plan_word(p, f, PLACE_OUTLIER, 1'b0, 0, tick + 300, gap, "held");
+      for (int k = 0; k < 4; k++) begin
+        plan_word(p, f, PLACE_HOLD, 1'b0, 0, tick + 300, gap, "held");
+      end
+      plan_word(p, f, PLACE_NEAR, 1'b0, 0, tick + 300, gap, "rearm");
+      plan_word(p, f, PLACE_OUTLIER, 1'b0, 0, tick + 300, gap, "trip");
+      plan_word(p, f, PLACE_NEAR, 1'b0, 0, tick + 301, gap, "rearm");
+      plan_word(p, f, PLACE_OUTLIER, 1'b0, 0, tick + 301, gap, "trip");
+      plan_word(p, f, PLACE_OUTLIER, 1'b0, 0, tick + 301, gap, "held");
+      plan_word(p, g, PLACE_NEAR, 1'b1, 1000, tick + 301, gap, "fill");
+      plan_word(p, g, PLACE_NEAR, 1'b1, 1000, tick + 301, gap, "quiet");
+      plan_word(p, h, PLACE_NEAR, 1'b1, 1000, tick + 302, gap, "evict");
+      plan_word(p, h, PLACE_OUTLIER, 1'b0, 0, tick + 302, gap, "trip");
+      plan_word(p, f, PLACE_NEAR, 1'b1, 1000, tick + 302, gap, "evict");
+      plan_word(p, f, PLACE_OUTLIER, 1'b0, 0, tick + 302, gap, "trip");
+      plan_word(p, f, PLACE_OUTLIER, 1'b0, 0, tick + 302, gap, "held");
+    end
+    wait_pipes_empty();
+    drain_and_check();
+    if (check.trips - trips_before != planned_trips || planned_rearms != 8) begin
+      check.fail(cycle, $sformatf("rearm: %0d trips made, %0d planned, %0d re-arms planned", check.trips - trips_before,
+                                  planned_trips, planned_rearms));
+    end
+  endtask
+
 endmodule
