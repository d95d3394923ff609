diff --git a/tb/rasterizer_assertions.sv b/tb/rasterizer_assertions.sv
index bf35b8d..20b7640 100644
--- a/tb/rasterizer_assertions.sv
+++ b/tb/rasterizer_assertions.sv
@@ -90,6 +90,37 @@ module busy_term_check (
 
 endmodule
 
+// busy, unwritten bands and row buffer slots in use
+//
+// A slot is taken at a band end and freed at the band's last read, so the slots in use are the granted bands
+// not yet written plus the written bands not yet read to the end. Unwritten bands therefore hold a slot, and
+// a slot in use keeps drained low or the feeder busy.
+module busy_pending_check (
+  input logic clk,
+  input logic rst_n,
+  input logic band_open,
+  input logic drained,
+  input logic bands_pending,
+  input logic feeder_busy
+);
+
+  busy_pending_covered: assert property (@(posedge clk) disable iff (!rst_n) !(bands_pending && drained && !feeder_busy))
+    else $error("row buffer slots in use with the stripe drained and the feeder idle");
+
+  busy_unwritten_covered: assert property (@(posedge clk) disable iff (!rst_n) !(!drained && !band_open && !bands_pending))
+    else $error("bands not yet written with no row buffer slot in use");
+
+  longint pending_cycles = 0;
+
+  always @(posedge clk) begin
+    if (rst_n && bands_pending)
+      pending_cycles++;
+  end
+
+  final $display("ASSERT %m: row buffer slots in use in %0d cycles, busy held by a later term in all", pending_cycles);
+
+endmodule
+
 // dose or threshold packet inside a stripe, never taken by the table
 module dropped_config_check (
   input logic       clk,
@@ -284,6 +315,15 @@ bind rasterizer busy_term_check u_busy_check (
   .feeder_busy(feeder_busy)
 );
 
+bind rasterizer busy_pending_check u_pending_check (
+  .clk(clk),
+  .rst_n(rst_sync_n),
+  .band_open(band_open),
+  .drained(drained),
+  .bands_pending(bands_pending),
+  .feeder_busy(feeder_busy)
+);
+
 bind stream_ingest dropped_config_check u_config_check (
   .clk(clk),
   .rst_n(rst_n),
diff --git a/tb/rasterizer_tb.sv b/tb/rasterizer_tb.sv
index 13ee252..cf6b6dd 100644
--- a/tb/rasterizer_tb.sv
+++ b/tb/rasterizer_tb.sv
@@ -268,7 +268,6 @@ module rasterizer_tb;
 
   // stream decode, as the ingest sees it
   int mask_tracked = 'h7f;
-  longint mask_cycle = 0;
   bit stripe_open = 1'b0;
   int stripe_bands = 1;
   int last_band = 0;
@@ -280,6 +279,60 @@ module rasterizer_tb;
   int stripe_words = 0;
   longint done_clear_cycle = -1000;
 
+  // Mask writes that may not have acted yet, oldest first, with the earliest and the latest edge at which each
+  // can act. A write taken at edge t acts at an edge from t + 1 to t + MASK_SETTLE. When the word just before
+  // it is a status clear of an ingest bit that is set, the edge at which that bit falls fixes the edge of the
+  // write: the edge after it, or after the write's own transfer if that comes later.
+  int mask_effective = 'h7f;
+  int mask_pending[$];
+  longint mask_first[$];
+  longint mask_last[$];
+  longint mask_taken[$];
+  bit mask_timed[$];
+
+  longint probe_index = -1;
+  longint probe_from = -1;
+  longint probe_edge = -1;
+  logic [7:0] probe_bits = '0;
+  bit probe_valid = 1'b0;
+  longint last_clear_edge = -1000;
+
+  // a timed write that changes mask bit 13, held against underrun in the cycle of its edge
+  int masks_timed = 0;
+  longint collision_edge = -1;
+  bit collision_bit = 1'b0;
+
+  // the queue's entry is copied first, since Icarus takes no bit select of a queue element
+  function automatic void note_timed_mask(int index, longint edge_number);
+    int earlier;
+    int written;
+    masks_timed++;
+    earlier = index == 0 ? mask_effective : mask_pending[index - 1];
+    written = mask_pending[index];
+    if (written[13] != earlier[13]) begin
+      collision_edge = edge_number;
+      collision_bit = written[13];
+    end
+  endfunction
+
+  // mask bits 7:0 and 13, as the mask packet writes them
+  function automatic int mask_of(logic [63:0] word);
+    return int'(word[7:0]) | int'(word[13]) << 13;
+  endfunction
+
+  function automatic bit irq_rule(logic [15:0] status_then, int mask_then);
+    return |(status_then[7:0] & mask_then[7:0]) || (status_then[13] && mask_then[13]);
+  endfunction
+
+  function automatic void time_mask(int index, longint clear_edge);
+    longint edge_number;
+    edge_number = (clear_edge > mask_taken[index] ? clear_edge : mask_taken[index]) + 1;
+    mask_first[index] = edge_number;
+    mask_last[index] = edge_number;
+    mask_timed[index] = 1'b0;
+    note_timed_mask(index, edge_number);
+  endfunction
+
   function automatic int record_band(logic [63:0] word);
     int band;
     band = last_band + (((int'(word[62:49]) >> 6) - last_band) & 32'hff);
@@ -352,12 +405,28 @@ module rasterizer_tb;
         4'd1: stripe_open = 1'b0;
         4'd2: if (stripe_open && int'(word[15:0]) >= last_band) last_band = int'(word[15:0]);
         4'd5: begin
-          mask_tracked = int'(word[7:0]);
-          mask_cycle = cycle;
+          mask_tracked = mask_of(word);
+          mask_pending.push_back(mask_tracked);
+          mask_first.push_back(cycle + 1);
+          mask_last.push_back(cycle + MASK_SETTLE);
+          mask_taken.push_back(cycle);
+          mask_timed.push_back(probe_valid && probe_index == stream_next - 1);
+          if (probe_valid && probe_index == stream_next - 1 && probe_edge >= 0)
+            time_mask(mask_pending.size() - 1, probe_edge);
         end
         4'd6: begin
           if (word[7])
             done_clear_cycle = cycle;
+          if (word[5:2] != 4'd0) begin
+            foreach (mask_timed[i])
+              mask_timed[i] = 1'b0;
+            probe_index = stream_next;
+            probe_from = cycle + 1;
+            probe_edge = -1;
+            probe_bits = word[7:0] & 8'h3c;
+            probe_valid = cycle - last_clear_edge > MASK_SETTLE;
+          end
+          last_clear_edge = cycle;
           if (word[13]) begin
             clear_from.push_back(cycle + 1);
             clear_deadline.push_back(-1);
@@ -479,8 +548,115 @@ module rasterizer_tb;
   endfunction
 
   // outputs in and after reset, and the interrupt against status and mask
+  //
+  // irq in cycle k is the rule applied to the status and the mask of cycle k - 1. While a mask write may still
+  // be on its way, irq must follow the mask in effect or one of the writes that can have acted, and the mask in
+  // effect only moves on to later writes.
   logic [15:0] status_before = '0;
+  logic [15:0] status_two_before = '0;
   bit status_known = 1'b0;
+  int mask_earlier = 'h7f;
+  bit irq_before = 1'b0;
+  bit history_known = 1'b0;
+  int irq_reports = 0;
+
+  // figures of the interrupt check
+  longint irq_checked = 0;
+  longint underrun_masked_out = 0;
+  longint underrun_raised = 0;
+  int irq_rises_underrun = 0;
+  int irq_falls_clear = 0;
+  int irq_falls_mask = 0;
+  int mask_collisions = 0;
+
+  function automatic void take_mask();
+    mask_effective = mask_pending.pop_front();
+    void'(mask_first.pop_front());
+    void'(mask_last.pop_front());
+    void'(mask_taken.pop_front());
+    void'(mask_timed.pop_front());
+  endfunction
+
+  function automatic void forget_masks();
+    mask_effective = 'h7f;
+    mask_pending.delete();
+    mask_first.delete();
+    mask_last.delete();
+    mask_taken.delete();
+    mask_timed.delete();
+    probe_valid = 1'b0;
+    probe_index = -1;
+    collision_edge = -1;
+    history_known = 1'b0;
+  endfunction
+
+  function automatic void check_irq();
+    longint previous;
+    int match;
+    bit certain;
+    bit alone;
+    previous = cycle - 1;
+    while (mask_pending.size() > 0 && mask_last[0] <= previous)
+      take_mask();
+    match = irq === irq_rule(status_before, mask_effective) ? 0 : -1;
+    for (int i = 0; i < mask_pending.size() && match < 0; i++)
+      if (mask_first[i] <= previous && irq === irq_rule(status_before, mask_pending[i]))
+        match = i + 1;
+    irq_checked++;
+    if (match < 0) begin
+      irq_reports++;
+      if (irq_reports <= report_limit)
+        fail($sformatf("irq %b in cycle %0d, expected %b from status %04h and mask %04h one cycle before (%0d mask writes in flight)",
+                       irq, cycle, irq_rule(status_before, mask_effective), status_before, mask_effective,
+                       mask_pending.size()));
+      else
+        errors++;
+      history_known = 1'b0;
+      return;
+    end
+    repeat (match) take_mask();
+
+    // figures, where the mask of the cycle before is certain
+    certain = mask_pending.size() == 0 || mask_first[0] > previous;
+    alone = (status_before[7:0] & mask_effective[7:0]) == 0;
+    if (certain && status_before[13] && alone) begin
+      if (mask_effective[13]) begin
+        underrun_raised++;
+        if (history_known && !irq_before)
+          irq_rises_underrun++;
+      end else begin
+        underrun_masked_out++;
+      end
+    end
+    if (certain && history_known && irq_before && !irq && alone) begin
+      if (status_two_before[13] && !status_before[13] && mask_effective[13] && mask_earlier[13])
+        irq_falls_clear++;
+      if (status_two_before[13] && status_before[13] && !mask_effective[13] && mask_earlier[13])
+        irq_falls_mask++;
+    end
+    if (collision_edge == previous) begin
+      if (collision_bit && !status_two_before[13] && status_before[13])
+        mask_collisions++;
+      collision_edge = -1;
+    end
+    history_known = certain;
+    mask_earlier = mask_effective;
+    irq_before = irq;
+  endfunction
+
+  // the fall of the clear's bits just ahead of a mask write
+  function automatic void watch_probe();
+    if (!probe_valid || probe_edge >= 0 || cycle < probe_from)
+      return;
+    if ((status_before[7:0] & ~status[7:0] & probe_bits) != 8'd0) begin
+      probe_edge = cycle;
+      foreach (mask_timed[i])
+        if (mask_timed[i])
+          time_mask(i, probe_edge);
+    end else if (cycle > probe_from + MASK_SETTLE) begin
+      probe_valid = 1'b0;
+    end
+  endfunction
 
   always @(negedge clk) begin
     if (in_reset_window()) begin
@@ -491,10 +667,14 @@ module rasterizer_tb;
       if (status[13:0] !== 14'd0 || status[15] !== 1'b0)
         fail($sformatf("status %04h during reset", status));
       mask_tracked = 'h7f;
+      forget_masks();
       status_known = 1'b0;
     end else if (rst_n && edges_high >= 4) begin
-      if (status_known && cycle - mask_cycle > MASK_SETTLE && irq !== |(status_before[7:0] & mask_tracked[7:0]))
-        fail($sformatf("irq %b with status %02h and mask %02h one cycle before", irq, status_before[7:0], mask_tracked));
+      if (status_known) begin
+        check_irq();
+        watch_probe();
+      end
+      status_two_before = status_before;
       status_before = status;
       status_known = 1'b1;
     end
@@ -800,6 +980,14 @@ module rasterizer_tb;
     ready_blocked = 0;
     clear_drops = 0;
     clear_collisions = 0;
+    irq_checked = 0;
+    masks_timed = 0;
+    underrun_masked_out = 0;
+    underrun_raised = 0;
+    irq_rises_underrun = 0;
+    irq_falls_clear = 0;
+    irq_falls_mask = 0;
+    mask_collisions = 0;
     clear_counters();
     words_base = words_taken;
     @(posedge clk);
@@ -860,6 +1048,7 @@ module rasterizer_tb;
              case_name, stream_next, phy_count - mismatches, phy_count, status, irq, ready_falls,
              most_words_after_fall, cycle);
     report_status_high();
+    report_irq();
   endtask
 
   function automatic void report_status_high();
@@ -867,6 +1056,12 @@ module rasterizer_tb;
              case_name, high_checked, joins_seen, most_waiting, underrun_rises, clear_drops, clear_collisions);
   endfunction
 
+  function automatic void report_irq();
+    $display("case %s: irq checked in %0d cycles, %0d mask writes timed to the edge, underrun set with mask bit 13 clear in %0d cycles and set in %0d, irq rose on underrun %0d times, fell after a clear of underrun %0d times and after a mask write %0d times, %0d mask writes met a new underrun",
+             case_name, irq_checked, masks_timed, underrun_masked_out, underrun_raised, irq_rises_underrun,
+             irq_falls_clear, irq_falls_mask, mask_collisions);
+  endfunction
+
   // A case that the next case's reset cuts. Its stream words fill a few entries of the 512-entry edge bucket,
   // and a held stripe start waits only for the drain, which is immediate after reset, so every word must be
   // taken within TAKE_LIMIT cycles. The PHY words of all but the last of its bands are compared first.
@@ -1063,6 +1258,160 @@ module rasterizer_tb;
       fail("underrun run did not reach every rule");
   endtask
 
+  // underrun against mask bit 13
+  //
+  // The steps of the case are its mask writes and clears of underrun between the first stripe's end and the
+  // next stripe's start, each sent with the words before it. A mask write is timed to act at the edge of a new
+  // underrun from lock: lock rises after edge p, the synchronizer shows it in cycle p + 2 and underrun is set
+  // at edge p + 3, at which the mask write acts when its two words ahead are taken at edges p and p + 1.
+  localparam int IRQ_QUIET_CYCLES = 20;
+  localparam int IRQ_STEPS = 8;
+
+  int steps[$];
+  int first_step = 0;
+
+  function automatic bit find_steps();
+    int first_end;
+    logic [4:0] kind;
+    steps.delete();
+    first_end = -1;
+    for (int i = 0; i < stream_count; i++) begin
+      kind = stream_words[i][63:59];
+      if (first_end < 0 && kind == 5'b10001)
+        first_end = i;
+      else if (first_end >= 0 && kind == 5'b10000)
+        break;
+      else if (first_end >= 0 && (kind == 5'b10101 || (kind == 5'b10110 && stream_words[i][13])))
+        steps.push_back(i);
+    end
+    first_step = first_end + 1;
+    if (steps.size() != IRQ_STEPS)
+      fail($sformatf("case %s holds %0d mask writes and clears of underrun after its first stripe, not %0d", case_name,
+                     steps.size(), IRQ_STEPS));
+    return steps.size() == IRQ_STEPS;
+  endfunction
+
+  task automatic send_step(int step);
+    longint start;
+    hold_at = steps[step] + 1;
+    start = cycle;
+    while (stream_next < hold_at && cycle - start < CLEAR_LIMIT)
+      @(negedge clk);
+    if (stream_next < hold_at)
+      fail($sformatf("step %0d of case %s not taken in %0d cycles", step, case_name, CLEAR_LIMIT));
+
+    // the next step's clear must not meet this one's
+    repeat (MASK_SETTLE) @(negedge clk);
+  endtask
+
+  task automatic wait_irq(bit level, longint limit, string message);
+    longint start;
+    start = cycle;
+    while (irq !== level && cycle - start < limit)
+      @(negedge clk);
+    if (irq !== level)
+      fail(message);
+  endtask
+
+  // with the reset mask, underrun alone leaves irq low
+  task automatic irq_reset_mask();
+    wait_underrun(1'b1, PHASE_LIMIT, "underrun never set by the slow bands");
+    repeat (IRQ_QUIET_CYCLES) @(negedge clk);
+    if (underrun_masked_out == 0)
+      fail("no cycle with underrun set under the mask of the reset");
+  endtask
+
+  // the reset clears mask bit 13, underrun and irq, which the next case then checks
+  task automatic irq_underrun_cut();
+    if (!find_steps())
+      return;
+    hold_at = first_step;
+    irq_reset_mask();
+    send_step(0);
+    wait_irq(1'b1, CLEAR_LIMIT, "irq did not rise on underrun once mask bit 13 was set");
+    repeat ($urandom_range(0, 3)) @(negedge clk);
+    if (status[13] !== 1'b1 || irq !== 1'b1)
+      fail($sformatf("status %04h and irq %b before the reset, expected underrun and irq set", status, irq));
+    $display("case %s cut by reset with status %04h and irq %b", case_name, status, irq);
+  endtask
+
+  task automatic irq_underrun_run();
+    longint start;
+    if (!find_steps())
+      return;
+    hold_at = first_step;
+    irq_reset_mask();
+
+    // mask bit 13 set, cleared and set again while underrun is set
+    send_step(0);
+    wait_irq(1'b1, CLEAR_LIMIT, "irq did not rise on underrun once mask bit 13 was set");
+    send_step(1);
+    wait_irq(1'b0, CLEAR_LIMIT, "irq did not fall when mask bit 13 was cleared");
+    if (status[13] !== 1'b1)
+      fail("underrun fell with a mask write");
+    send_step(2);
+    wait_irq(1'b1, CLEAR_LIMIT, "irq did not rise when mask bit 13 was set again");
+
+    // in a gap with lock low, where no new underrun comes, a clear of bad_packet alone and then a clear of
+    // underrun, and mask bit 13 cleared
+    wait_gap("no gap for the clear of underrun under mask bit 13");
+    lock_level = 1'b0;
+    start = cycle;
+    while (status[14] !== 1'b0 && cycle - start < 10)
+      @(negedge clk);
+    @(negedge clk);
+    send_step(3);
+    if (status[13] !== 1'b1 || irq !== 1'b1)
+      fail($sformatf("status %04h and irq %b after a clear of bad_packet alone, expected underrun and irq set", status,
+                     irq));
+    send_step(4);
+    wait_underrun(1'b0, CLEAR_LIMIT, "underrun not cleared in a gap with lock low");
+    wait_irq(1'b0, 2, "irq did not fall one cycle after underrun was cleared");
+    send_step(5);
+    if (status[12:8] != 5'd0 || status[13] !== 1'b0)
+      fail($sformatf("status %04h before the mask write timed with lock, expected no band and no underrun", status));
+
+    // mask bit 13 set at the edge at which lock sets underrun again
+    @(posedge clk);
+    #1;
+    hold_at = steps[6] + 1;
+    @(posedge clk);
+    #1;
+    lock_level = 1'b1;
+    wait_underrun(1'b1, CLEAR_LIMIT, "underrun not set again after lock rose");
+    wait_irq(1'b1, 2, "irq did not rise one cycle after underrun and mask bit 13");
+
+    // clear of underrun in a gap with lock high, where a new underrun keeps the bit and irq
+    wait_gap("no gap for the clear that meets a new underrun under mask bit 13");
+    hold_at = steps[7] + 1;
+    for (int i = 0; i < CLEAR_LIMIT; i++) begin
+      @(negedge clk);
+      if (status[13] !== 1'b1 || irq !== 1'b1)
+        fail($sformatf("status %04h and irq %b after a clear in a gap, where a new underrun keeps both set", status,
+                       irq));
+    end
+    hold_at = STREAM_LIMIT;
+  endtask
+
+  task automatic report_irq_underrun();
+    if (irq_rises_underrun < 3 || irq_falls_mask == 0 || irq_falls_clear == 0 || mask_collisions == 0
+        || masks_timed < 6)
+      fail("irq_underrun run did not reach every rule");
+  endtask
+
+  // mask writes with bits 13:8 clear over the underrun case's stripe, so irq follows status[7:0] alone as in
+  // release 1.3
+  task automatic irq_compatible_run();
+    for (int i = 0; i < stream_count; i++)
+      if (stream_words[i][63:59] == 5'b10101 && stream_words[i][13:8] != 6'd0)
+        fail($sformatf("testbench: mask write %0d of case %s sets bits 13:8", i, case_name));
+    underrun_run();
+    finish_case(0);
+    report_underrun();
+    if (underrun_masked_out == 0)
+      fail("irq_compatible run did not hold underrun under a mask with bit 13 clear");
+  endtask
+
   // lock loss in mid-band: reads stop, words already read still leave
   task automatic lock_drops(int drops);
     longint taken_at_fall;
@@ -1204,7 +1553,7 @@ module rasterizer_tb;
 
     case (test_name)
       "random": names = '{"random", "random"};
-      "packets": names = '{"idle", "packets"};
+      "packets": names = '{"idle", "packets", "irq_compatible"};
       "bands": names = '{"bands", "full"};
       "wide": names = '{"wide"};
       "marker": names = '{"far", "marker"};
@@ -1215,7 +1564,9 @@ module rasterizer_tb;
       "reset": names = '{"random", "survivors", "vertical", "wide", "saturation"};
       "survivors": names = '{"survivors"};
       "workload": names = '{"workload"};
-      "underrun": names = '{"underrun", "underrun"};
+      "underrun": names = '{"underrun", "underrun", "irq_underrun", "irq_underrun"};
+      "irq_underrun": names = '{"irq_underrun", "irq_underrun"};
+      "irq_compatible": names = '{"irq_compatible"};
       "bucket": names = '{"bucket"};
       "idle": names = '{"idle"};
       default: begin
@@ -1293,19 +1644,27 @@ module rasterizer_tb;
           report_workload();
           check_band_switches();
         end
-        "underrun": begin
-          if (i == 0) begin
+        "underrun", "irq_underrun": begin
+          if (names[i] == "underrun" && i % 2 == 0) begin
             underrun_cut();
-          end else begin
+          end else if (names[i] == "underrun") begin
             underrun_run();
             finish_case(1 << 6);
             report_underrun();
+          end else if (i % 2 == 0) begin
+            irq_underrun_cut();
+          end else begin
+            irq_underrun_run();
+            finish_case(1 << 6);
+            report_irq_underrun();
           end
         end
         default: begin
           if (case_name == "idle")
             idle_run();
-          if (meta_cut > 0)
+          if (case_name == "irq_compatible")
+            irq_compatible_run();
+          else if (meta_cut > 0)
             cut_case();
           else
             finish_case(0);
