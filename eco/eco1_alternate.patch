ECO 1, class alternation at the outputs: RTL and bench, as git diff against commit ec09e86

diff --git a/rtl/rtr_switch_alloc.sv b/rtl/rtr_switch_alloc.sv
index 200fbdc..7e6351e 100644
--- a/rtl/rtr_switch_alloc.sv
+++ b/rtl/rtr_switch_alloc.sv
@@ -2,8 +2,10 @@
 //
 // Input-first separable allocation: each input port picks one of its VCs round-robin
 // among those with a credit at an output that is not held, and each output then picks
-// round-robin among the input ports that chose it, after a mask by request class. Both
-// pointers are thermometer masks of the positions after the last winner, so the whole
+// round-robin among the input ports that chose it. An output where an escape bid lost to a
+// regular grant is contested for as long as it grants in every cycle, and it offers only
+// the class that did not win last, so the two classes (escape and regular) alternate there.
+// Both pointers are thermometer masks of the positions after the last winner, so the whole
 // decision is two one-hot priority stages with no adders.
 module rtr_switch_alloc
   import rtr_pkg::*;
@@ -60,7 +62,6 @@ module rtr_switch_alloc
   logic [NUM_INPUT_VCS-1:0]         output_open;
   logic [NUM_INPUT_VCS-1:0]         ready;
   logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0] request_to;
-  logic [NUM_INPUT_VCS-1:0]         request_escape;
 
   logic [NUM_PORTS-1:0][NUM_VCS-1:0] input_after;
   logic [NUM_PORTS-1:0][NUM_VCS-1:0] input_after_next;
@@ -70,15 +71,24 @@ module rtr_switch_alloc
 
   logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_after;
   logic [NUM_PORTS-1:0][NUM_PORTS-1:0] bid;
-  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] masked_bid;
   logic [NUM_PORTS-1:0][NUM_PORTS-1:0] out_pick;
   logic [NUM_PORTS-1:0]             escape_pass;
   logic [NUM_PORTS-1:0]             regular_pass;
+  logic [NUM_PORTS-1:0]             escape_bid;
+  logic [NUM_PORTS-1:0]             escape_granted;
+  logic [NUM_PORTS-1:0]             contested;
+  logic [NUM_PORTS-1:0]             contested_next;
   logic [NUM_PORTS-1:0]             advance;
 
-  // credit and hold by output VC
+  // Class turns are registered, so the mask can act on the output VCs ahead of stage 1. A
+  // masked input then picks another of its VCs instead of losing the cycle. An output is
+  // contested while one of its classes is masked.
+  assign contested = ~escape_pass | ~regular_pass;
+
+  // credit, hold and class turn by output VC
   for (genvar o = 0; o < NUM_INPUT_VCS; o++) begin : g_output_vc
-    assign output_open[o] = credit_available[o / NUM_VCS][o % NUM_VCS] & ~hold[o / NUM_VCS];
+    assign output_open[o] = credit_available[o / NUM_VCS][o % NUM_VCS] & ~hold[o / NUM_VCS]
+                          & (o % NUM_VCS == VC_ESCAPE ? escape_pass[o / NUM_VCS] : regular_pass[o / NUM_VCS]);
   end
 
   for (genvar i = 0; i < NUM_INPUT_VCS; i++) begin : g_ready
@@ -97,8 +107,6 @@ module rtr_switch_alloc
     for (genvar q = 0; q < NUM_PORTS; q++) begin : g_target
       assign request_to[i][q] = request_port[i] == 3'(q);
     end
-
-    assign request_escape[i] = request_vc[i] == 2'(VC_ESCAPE);
   end
 
   // stage 1, one VC per input port
@@ -124,25 +132,16 @@ module rtr_switch_alloc
       assign bid[q][p] = |(pick[p] & to_output);
     end
 
-    assign escape_class[p] = |(pick[p] & request_escape[p*NUM_VCS +: NUM_VCS]);
-
+    assign escape_class[p] = pick_out_vc[p][1];
     assign grant_vc[p] = {pick[p][2], pick[p][1]};
     assign grant_tail[p] = |(pick[p] & front_is_tail[p*NUM_VCS +: NUM_VCS]);
   end
 
-  // Both classes pass the mask in this revision, and every grant moves the pointer.
-  assign escape_pass = '1;
-  assign regular_pass = '1;
-  assign advance = out_granted;
-
   // stage 2, one input port per output
   for (genvar q = 0; q < NUM_PORTS; q++) begin : g_output
-    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_mask
-      assign masked_bid[q][p] = bid[q][p] & (escape_class[p] ? escape_pass[q] : regular_pass[q]);
-    end
-
-    assign out_pick[q] = round_robin(masked_bid[q], output_after[q]);
+    assign out_pick[q] = round_robin(bid[q], output_after[q]);
     assign out_granted[q] = |out_pick[q];
+    assign escape_bid[q] = |(bid[q] & escape_class);
 
     always_comb begin
       out_granted_vc[q] = '0;
@@ -160,12 +159,31 @@ module rtr_switch_alloc
     end
   end
 
-  // pointers
+  // An escape grant while contested leaves the output pointer alone. The mask let the escape
+  // request through, and moving the pointer past it would skip the regular inputs behind it.
+  // Any other grant moves the pointer, so an escape request that wins by round-robin cannot
+  // stay ahead of the regular ones.
+  for (genvar q = 0; q < NUM_PORTS; q++) begin : g_class
+    assign escape_granted[q] = out_granted[q] & out_granted_vc[q][1];
+  end
+
+  assign advance = out_granted & ~(escape_granted & contested);
+
+  // Class turns. An output is contested from the cycle after an escape bid lost to a regular
+  // grant there, that is after both classes bid at it in one cycle, for as long as it grants
+  // in every cycle, and then it masks the class that won last. The masks are kept as pass
+  // flags because the kit's flops have only an inverted output, which then drives the mask
+  // without an inverter.
+  assign contested_next = (escape_bid & ~escape_granted) | (contested & out_granted);
+
+  // pointers and the escape mask
   always_ff @(posedge clk) begin
     if (reset) begin
       input_after <= '0;
       output_after <= '0;
+      escape_pass <= '1;
     end else begin
+      escape_pass <= ~(contested_next & escape_granted);
       for (int p = 0; p < NUM_PORTS; p++) begin
         if (grant[p]) begin
           input_after[p] <= input_after_next[p];
@@ -179,4 +197,11 @@ module rtr_switch_alloc
     end
   end
 
+  // The regular mask needs no reset: a router reset lasts at least two cycles and no input
+  // requests from its second cycle on (the VC allocator's owned flags are cleared by its
+  // first), so no output grants then and the mask is clear when the reset ends.
+  always_ff @(posedge clk) begin
+    regular_pass <= ~(contested_next & ~escape_granted);
+  end
+
 endmodule
diff --git a/tb/coquille_rtr_tb.sv b/tb/coquille_rtr_tb.sv
index c6d45ed..c78a52a 100644
--- a/tb/coquille_rtr_tb.sv
+++ b/tb/coquille_rtr_tb.sv
@@ -868,6 +868,106 @@ module coquille_rtr_tb;
 
   // Runs
 
+  // Packets alone in the router take xn to zp in turn on VC 0, VC 2 and VC 0 again. An output that
+  // meets one class at a time must not lose a cycle to the class of a grant long past, so every flit
+  // must leave exactly 8 cycles after it came in.
+  task automatic class_change_alone();
+    int classes[3];
+
+    classes = '{0, VC_ESCAPE, 0};
+    foreach (classes[index]) begin
+      packet item;
+      longint arrivals[$];
+      longint departures[$];
+      string latencies;
+      bit late;
+
+      item = send_via(PORT_XN, classes[index], PORT_ZP, 5);
+      for (int waited = 0; waited < 200 && departures.size() < item.length; waited++) begin
+        step(1);
+        if (in_valid[PORT_XN])
+          arrivals.push_back(cycle);
+        if (out_valid[PORT_ZP])
+          departures.push_back(cycle);
+      end
+      if (departures.size() < item.length)
+        bench_log::error($sformatf("%s leaves %0d of its flits on zp", item.describe(), departures.size()));
+
+      latencies = "";
+      late = 0;
+      foreach (departures[flit]) begin
+        longint latency;
+        latency = flit < arrivals.size() ? departures[flit] - arrivals[flit] : -1;
+        latencies = {latencies, $sformatf(" %0d", latency)};
+        if (latency != 8)
+          late = 1;
+      end
+      if (late)
+        bench_log::error($sformatf("%s takes%s cycles per flit from xn to zp, each must take 8", item.describe(),
+                                   latencies));
+      step(200);
+    end
+  endtask
+
+  // Two packets alone in the router take xn to zp back to back: one class's packet of 1 to 9 flits,
+  // and in the link cycle after its tail the other class's packet of 2 to 9, in both orders. The two
+  // classes never bid at zp in one cycle, so they do not meet there, and every flit must leave
+  // exactly 8 cycles after it came in.
+  task automatic class_change_back_to_back();
+    int orders[2][2];
+    int rounds;
+    int late_rounds;
+
+    orders = '{'{0, VC_ESCAPE}, '{VC_ESCAPE, 0}};
+    rounds = 0;
+    late_rounds = 0;
+    foreach (orders[order])
+      for (int first_length = 1; first_length <= 9; first_length++)
+        for (int second_length = 2; second_length <= 9; second_length++) begin
+          packet first;
+          packet second;
+          longint arrivals[$];
+          longint departures[$];
+          string latencies;
+          bit late;
+
+          first = send_via(PORT_XN, orders[order][0], PORT_ZP, first_length);
+          second = null;
+          for (int waited = 0; waited < 200 && departures.size() < first_length + second_length; waited++) begin
+            step(1);
+            if (in_valid[PORT_XN])
+              arrivals.push_back(cycle);
+            if (out_valid[PORT_ZP])
+              departures.push_back(cycle);
+            // the neighbour has just sent the first packet's tail, so its next beat is the second's head
+            if (second == null && neighbours[PORT_XN].queued() == 0)
+              second = send_via(PORT_XN, orders[order][1], PORT_ZP, second_length);
+          end
+          rounds++;
+
+          latencies = "";
+          late = departures.size() != first_length + second_length;
+          foreach (departures[flit]) begin
+            longint latency;
+            latency = flit < arrivals.size() ? departures[flit] - arrivals[flit] : -1;
+            latencies = {latencies, $sformatf(" %0d", latency)};
+            if (latency != 8)
+              late = 1;
+          end
+          if (late) begin
+            late_rounds++;
+            if (late_rounds <= 4)
+              bench_log::error($sformatf("VC %0d packet of %0d flits, then VC %0d packet of %0d back to back: %0d of %0d flits leave zp, taking%s cycles from xn, each must take 8",
+                                         orders[order][0], first_length, orders[order][1], second_length,
+                                         departures.size(), first_length + second_length, latencies));
+          end
+          step(30);
+        end
+    if (late_rounds > 4)
+      bench_log::error($sformatf("%0d of %0d back-to-back rounds lose a cycle at zp", late_rounds, rounds));
+    bench_log::note($sformatf("back-to-back class changes at zp: %0d rounds, %0d lose a cycle", rounds, late_rounds));
+  endtask
+
   task automatic run_workload();
     int pairs[PORT_COUNT];
     int latency;
@@ -891,6 +991,8 @@ module coquille_rtr_tb;
     $display("FIGURE head_latency_cycles %0d", latency);
     if (latency > 8)
       bench_log::error($sformatf("head latency %0d cycles, the limit is 8", latency));
+    class_change_alone();
+    class_change_back_to_back();
 
     // one flit per cycle on every port, 9-flit and 1-flit packets back to back
     for (int port = 0; port < PORT_COUNT; port++) begin
@@ -3048,6 +3150,63 @@ module coquille_rtr_tb;
     drain(3000);
   endtask
 
+  // Escape and regular streams meet at zp: xn on VC 2, yn on VC 0 and zn on VC 1, so the output
+  // VC tells the source. The classes must alternate, and zn must not wait behind yn (input 5 behind
+  // input 3 with xn as the escape input).
+  task automatic class_turns();
+    int sources[3];
+    int flits[3];
+    int longest_gap[3];
+    int last_seen[3];
+    int previous_vc;
+    int repeats;
+
+    sources = '{PORT_YN, PORT_ZN, PORT_XN};
+    for (int vc = 0; vc < 3; vc++) begin
+      node_t destination;
+      if (!find_destination(sources[vc], vc, PORT_ZP, vc, destination))
+        bench_log::error($sformatf("test setup: no destination takes %s vc %0d to zp vc %0d", port_name(sources[vc]),
+                                   vc, vc));
+      for (int index = 0; index < 40; index++)
+        void'(send_packet(sources[vc], vc, destination, 9));
+    end
+    step(200);
+
+    previous_vc = -1;
+    repeats = 0;
+    for (int vc = 0; vc < 3; vc++) begin
+      flits[vc] = 0;
+      longest_gap[vc] = 0;
+      last_seen[vc] = 0;
+    end
+    for (int window = 1; window <= 400; window++) begin
+      step(1);
+      if (!out_valid[PORT_ZP])
+        continue;
+      flits[out_vc[PORT_ZP]]++;
+      if (window - last_seen[out_vc[PORT_ZP]] > longest_gap[out_vc[PORT_ZP]])
+        longest_gap[out_vc[PORT_ZP]] = window - last_seen[out_vc[PORT_ZP]];
+      last_seen[out_vc[PORT_ZP]] = window;
+      if (previous_vc >= 0 && (previous_vc == VC_ESCAPE) == (out_vc[PORT_ZP] == VC_ESCAPE))
+        repeats++;
+      previous_vc = out_vc[PORT_ZP];
+    end
+    for (int vc = 0; vc < 3; vc++)
+      if (401 - last_seen[vc] > longest_gap[vc])
+        longest_gap[vc] = 401 - last_seen[vc];
+    for (int vc = 0; vc < 3; vc++)
+      if (neighbours[sources[vc]].queued() == 0)
+        bench_log::error($sformatf("test setup: the stream from %s ends inside the window", port_name(sources[vc])));
+    bench_log::note($sformatf("zp in 400 cycles: %0d escape, %0d yn and %0d zn flits, longest zn gap %0d cycles",
+                              flits[2], flits[0], flits[1], longest_gap[1]));
+    if (repeats > 0)
+      bench_log::error($sformatf("escape and regular flits at zp do not alternate (%0d repeats)", repeats));
+    for (int vc = 0; vc < 2; vc++)
+      if (longest_gap[vc] > 8)
+        bench_log::error($sformatf("%s waits %0d cycles for zp", port_name(sources[vc]), longest_gap[vc]));
+    drain(4000);
+  endtask
+
   task automatic run_fairness();
     int worst;
 
@@ -3074,6 +3233,7 @@ module coquille_rtr_tb;
     bench_log::note($sformatf("longest wait of a local packet: %0d cycles", worst));
     drain(3000);
     switch_fairness();
+    class_turns();
     relookup_under_stream();
     check_counters();
     finish_run();
