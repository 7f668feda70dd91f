Closed-state triggers counted: a trigger on a valid word in the closed state, after a stop and
before the restart that follows, steps the ignored-trigger count, in both segment modes. The RTL
adds one term to the count's step condition, which the spare cells of release 1.4 implement, so no
register is added. The model and the testbench count these triggers too. The testbench's trigger
run gains the closed-state triggers in both segment modes, its trim run single trim bits changed,
and its status watch becomes the first step of the clk_rd process. Applied after lp/pkd-1.3.patch
and lp/pkd-1.4.patch.

diff -ruN a/rtl/pkd_segment_table.sv b/rtl/pkd_segment_table.sv
--- a/rtl/pkd_segment_table.sv
+++ b/rtl/pkd_segment_table.sv
@@ -57,6 +57,7 @@
   logic                    accept;
   logic                    ignore;
   logic                    ignore_full;
+  logic                    closed_trigger;
   logic [5:0]              accepted_count;
   logic [SPACING_BITS-1:0] spacing;
   logic                    aligned;
@@ -112,6 +113,9 @@
     end
   end
 
+  // a trigger in the closed state is ignored as well, and counted
+  assign closed_trigger = state == CLOSED && trigger && !restarting;
+
   // acquisition state
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -163,7 +167,7 @@
         spacing <= spacing + 1'b1;
       end
 
-      if (ignore && ignored_count != 8'hff) begin
+      if ((ignore || closed_trigger) && ignored_count != 8'hff) begin
         ignored_count <= ignored_count + 8'd1;
       end
 
diff -ruN a/model/pkd_model.py b/model/pkd_model.py
--- a/model/pkd_model.py
+++ b/model/pkd_model.py
@@ -373,15 +373,20 @@
 
 
 def run(config, cycles, stop, depth=QUEUE_DEPTH, minimum=MIN_SEGMENT_WORDS,
-        start_counts=NO_START):
+        start_counts=NO_START, closed_cycles=()):
     """One acquisition under a frame loaded before the first cycle.
 
     A cycle is (valid, trig, data). Each level begins at its start count, below 2^32, and at
-    the region position of that count.
+    the region position of that count. The closed cycles come after the stop, which must close
+    a running acquisition: they are taken in the closed state, where the words are corrected and
+    feed nothing, and a trigger on a valid word is ignored and counted (release 1.5; releases
+    1.0 to 1.4 did not count it).
     """
     if start_counts[0] % 4 or any(not 0 <= count < 1 << 32 for count in start_counts):
         raise ValueError(f"start counts {start_counts}: level 0 must start on a group of four, "
                          "and every count must fit in 32 bits")
+    if closed_cycles and not stop:
+        raise ValueError("closed cycles follow a stop")
     ratio = config.ratio
     phase = config.phase
     corrected = []
@@ -426,6 +431,18 @@
             clipped_high |= high
             clipped_low |= low
         valid_index += 1
+
+    # after the stop, which closes the running acquisition: the words of the closed state are
+    # corrected and feed nothing, set no clip flag, and each trigger steps the ignored-trigger
+    # count in either segment mode; a word with smp_valid low carries no trigger
+    if closed_cycles and state != "running":
+        raise ValueError("closed cycles need an acquisition that the stop closes")
+    for valid, trig, data in closed_cycles:
+        if not valid:
+            continue
+        corrected.append(correct_word(data, config.gains, config.offsets))
+        if trig:
+            ignored += 1
     ignored = min(ignored, 255)
 
     # the aligner takes an aligned word when the raw word after it arrives
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -155,6 +155,80 @@
             self.assertGreater(model.trimmed_sum(high + 1, gain, offset), 255)
 
 
+class ClosedTriggers(unittest.TestCase):
+    """Release 1.5: a trigger on a valid word in the closed state is ignored and counted."""
+
+    def acquisition(self, segmented, closed, triggers=(2,), words=40):
+        rng = random.Random(5)
+        cycles = [(1, int(index in triggers), rng.getrandbits(128)) for index in range(words)]
+        config = model.Config(ratio_code=1, phase=3, segmented=segmented)
+        return model.run(config, cycles, stop=True, closed_cycles=closed)
+
+    def closed_words(self, pattern):
+        rng = random.Random(6)
+        return [(valid, trig, rng.getrandbits(128)) for valid, trig in pattern]
+
+    def test_counted_in_both_modes(self):
+        closed = self.closed_words([(1, 1), (1, 0), (0, 1), (1, 1), (0, 1), (1, 1)])
+        for segmented in (False, True):
+            with self.subTest(segmented=segmented):
+                plain = self.acquisition(segmented, ())
+                result = self.acquisition(segmented, closed)
+                self.assertEqual(result.ignored, 3)
+                self.assertEqual(result.status, plain.status | 3 << 24)
+                self.assertEqual(result.status >> 7 & 7, 4)
+                # the words are corrected and feed nothing
+                self.assertEqual(result.counts, plain.counts)
+                self.assertEqual(result.memory, plain.memory)
+                self.assertEqual(result.registers[:0x60], plain.registers[:0x60])
+                self.assertEqual(len(result.corrected), len(plain.corrected) + 4)
+                self.assertEqual(result.corrected[len(plain.corrected):],
+                                 [model.correct_word(data, [128] * model.LANES,
+                                                     [0] * model.LANES)
+                                  for valid, trig, data in closed if valid])
+
+    def test_added_to_running_count(self):
+        # two triggers closer than the minimum spacing while running, then closed ones
+        closed = self.closed_words([(1, 1)] * 5)
+        self.assertEqual(self.acquisition(True, (), triggers=(2, 3, 10, 11)).ignored, 2)
+        self.assertEqual(self.acquisition(True, closed, triggers=(2, 3, 10, 11)).ignored, 7)
+        self.assertEqual(self.acquisition(False, closed, triggers=(2, 3, 10, 11)).ignored, 5)
+
+    def test_saturation(self):
+        for count, expected in ((254, 254), (255, 255), (256, 255), (300, 255)):
+            closed = self.closed_words([(1, 1)] * count)
+            with self.subTest(count=count):
+                result = self.acquisition(False, closed)
+                self.assertEqual(result.ignored, expected)
+                self.assertEqual(result.status >> 24, expected)
+        # running triggers and closed ones share the saturating count
+        closed = self.closed_words([(1, 1)] * 254)
+        self.assertEqual(self.acquisition(True, closed, triggers=(2, 3, 4)).ignored, 255)
+
+    def test_invalid_words(self):
+        closed = self.closed_words([(0, 1)] * 20 + [(1, 0)] * 3)
+        result = self.acquisition(True, closed)
+        self.assertEqual(result.ignored, 0)
+        self.assertEqual(result.status, self.acquisition(True, ()).status)
+
+    def test_no_clip_flags(self):
+        closed = self.closed_words([(1, 1)] * 4)
+        config = model.Config(ratio_code=1, gains=[255] * model.LANES,
+                              offsets=[-128] * model.LANES)
+        cycles = [(1, int(index == 1), model.word_of([100] * model.LANES)) for index in range(8)]
+        result = model.run(config, cycles, stop=True, closed_cycles=closed)
+        self.assertEqual(result.status >> 18 & 3, 0)
+        self.assertEqual(result.ignored, 4)
+
+    def test_needs_a_closed_acquisition(self):
+        closed = self.closed_words([(1, 1)])
+        cycles = [(1, 0, 0)] * 4
+        with self.assertRaises(ValueError):
+            model.run(model.Config(), cycles, stop=True, closed_cycles=closed)
+        with self.assertRaises(ValueError):
+            model.run(model.Config(), [(1, 1, 0)] + cycles, stop=False, closed_cycles=closed)
+
+
 class PyramidRatio2(unittest.TestCase):
     def test_one_word(self):
         samples = [10, 20, 5, 7, 100, 90, 3, 250, 8, 8, 0, 255, 60, 61, 200, 199]
diff -ruN a/tb/pkd_tb.sv b/tb/pkd_tb.sv
--- a/tb/pkd_tb.sv
+++ b/tb/pkd_tb.sv
@@ -164,6 +164,9 @@
   // status on every clk_rd cycle, with the time that each read was accepted
   status_read_t status_reads[$];
   bit watching_status;
+  bit watch_on;
+  int unsigned watch_tags[$];
+  int watch_cycle;
 
   // clip flags: the clk_rd edges that follow each read, the flags of the
   // acquisitions that a restart or reset ends, and the words that a stop in
@@ -182,6 +185,12 @@
   int edge_high[16];
   bit stream_plain;
   bit inject_pending;
+
+  // one trim bit changed at a time: the lanes that the frame on its way
+  // changes, and its trims
+  logic [15:0] trim_bit_lanes;
+  logic [127:0] trim_bit_gain;
+  logic [127:0] trim_bit_offset;
   longint inject_falls;
   int inject_index;
   int inject_count;
@@ -215,6 +224,15 @@
   longint rd_window_cycles;
   bit rd_window_open;
 
+  // closed-state triggers (release 1.5): the time of every clk_acq edge while
+  // recording, and the index of each edge that takes a trigger on a valid word
+  bit closed_record;
+  realtime closed_edges[$];
+  int closed_trigger_edges[$];
+  int closed_free_reads;
+  int closed_free_new;
+  int closed_steps_judged;
+
   // count reads back to back
   bit count_reads_open;
   int unsigned count_reads_first_tag;
@@ -487,6 +505,8 @@
     if (stream_plain)
       return plain_word();
     word = rng.word128();
+    if (trim_bit_lanes != 0)
+      word = trim_bit_word(word);
     if (stream_saturating && rng.below(3) == 0)
       for (int lane = 0; lane < 16; lane++) begin
         pick = rng.below(4);
@@ -633,6 +653,12 @@
       if (smp_trig && record_triggers)
         recorded_triggers.push_back($realtime);
     end
+    // closed-state triggers: every clk_acq edge, and the edges that take a trigger
+    if (closed_record) begin
+      closed_edges.push_back($realtime);
+      if (taken && smp_trig === 1'b1)
+        closed_trigger_edges.push_back(closed_edges.size() - 1);
+    end
   end
 
   // each corrected word uses the old or the new trims of every lane; the
@@ -902,6 +928,33 @@
     return 16'h1068 + 16'(rng.below(32'hEF98));
   endfunction
 
+  // The status watch: a status read on every clk_rd cycle, with the time that
+  // each read was accepted. Every other cycle is left to the background
+  // reads, and the count reads take the status in turn themselves. It is the
+  // first step of the clk_rd process that keeps the port busy, so that the
+  // background reads cannot fill the port before it in any simulator.
+  function automatic void watch_step();
+    int unsigned tag;
+    status_read_t entry;
+    int accept_edge;
+    watch_cycle++;
+    if (watch_on && !background_pointers && (!background || watch_cycle % 2 == 0))
+      while (u_read.pending() < 3)
+        watch_tags.push_back(u_read.post(ADDR_STATUS, 0));
+    while (watch_tags.size() > 0 && u_read.done(watch_tags[0])) begin
+      tag = watch_tags.pop_front();
+      entry.accepted = u_read.accepted_time(tag);
+      accept_edge = u_read.accepted_at(tag);
+      if (u_read.take(tag, entry.status)) begin
+        entry.next_edge = clip.next_edge(entry.accepted);
+        status_reads.push_back(entry);
+        clip.check(entry.status, tag >= resolve_tag, entry.accepted, accept_edge, model, "status watch");
+      end
+    end
+    while (clip.problems.size() > 0)
+      fail(clip.problems.pop_front());
+  endfunction
+
   always @(negedge clk_rd) begin
     int unsigned tag;
     int kind;
@@ -914,6 +967,7 @@
     realtime accepted;
     int accept_edge;
 
+    watch_step();
     if (rd_window_open)
       rd_window_cycles++;
 
@@ -1836,7 +1890,8 @@
     stop_acquisition();
     compare_with_model("segments closed by a stop", 0);
 
-    // a trigger and a stop while closed change nothing
+    // a trigger while closed is counted (release 1.5), and a stop while
+    // closed changes nothing
     stream_on = 1;
     trigger_next = 1;
     acq_cycles(50);
@@ -1993,6 +2048,10 @@
       for (int i = 0; i < k; i++)
         candidate.push(recorded_words[i].data, recorded_words[i].trig, recorded_limits[i], recorded_doubts[i], recorded_set_times[i]);
       candidate.stop();
+      // the words after the cut are taken in the closed state, where a
+      // trigger is counted (release 1.5)
+      for (int i = k; i < recorded_words.size(); i++)
+        candidate.push(recorded_words[i].data, recorded_words[i].trig);
       match = 1;
       for (int level = 0; level < LEVELS; level++)
         if (counts[level] !== 32'(candidate.published(level)))
@@ -2025,7 +2084,7 @@
   // 0, and armed words and invalid cycles with limited samples of both kinds.
   // The first two acquisitions limit the trigger word. A last acquisition
   // limits one word high, stops, and then takes limited words of both kinds
-  // in the closed state, which set nothing.
+  // in the closed state, which set no flag (their triggers are counted).
   task automatic clip_lanes(logic [15:0] control);
     int high_at;
     int low_at;
@@ -2192,6 +2251,427 @@
     clip_summary();
   endtask
 
+  // Closed-state triggers (release 1.5). A trigger on a valid word taken in
+  // the closed state, after a stop and before the restart that follows, is
+  // ignored and steps the ignored-trigger count (status bits 31:24,
+  // saturating at 255), in either segment mode. A counted trigger on the word
+  // sampled at clk_acq edge t steps the published count at edge t + 2, at time
+  // T, and the reads follow the rule of the clip flags: a status read accepted
+  // at clk_rd edge r shows the count without the step when r comes at or
+  // before T and with it when r comes 15 ns or more after T; only a read
+  // accepted in between is free. Triggers are kept well clear of the stop and
+  // of the restart, whose exact edges the specification leaves open.
+  localparam realtime CLOSED_CROSSING_NS = 15.0;
+
+  // the counts that the rule allows for a read accepted at r
+  function automatic void closed_bounds(realtime r, int base, output int low, output int high);
+    realtime step_time;
+    low = base;
+    high = base;
+    foreach (closed_trigger_edges[i]) begin
+      step_time = closed_edges[closed_trigger_edges[i] + 2];
+      if (r > step_time)
+        high++;
+      if (r >= step_time + CLOSED_CROSSING_NS)
+        low++;
+    end
+    if (low > 255)
+      low = 255;
+    if (high > 255)
+      high = 255;
+  endfunction
+
+  // every status read of the watch against the rule, with a read in every
+  // clk_rd cycle from before the first step to after the last
+  task automatic judge_closed_reads(int base, int sent, string where);
+    realtime first_step;
+    realtime last_step;
+    realtime r;
+    int low;
+    int high;
+    int value;
+    int free_reads;
+    int free_new;
+    if (closed_trigger_edges.size() != sent) begin
+      fail($sformatf("%s: %0d triggers taken in the closed state, %0d sent", where, closed_trigger_edges.size(), sent));
+      return;
+    end
+    if (sent == 0 || closed_trigger_edges[sent - 1] + 2 >= closed_edges.size()) begin
+      fail($sformatf("%s: the clk_acq edges after the last trigger were not recorded", where));
+      return;
+    end
+    first_step = closed_edges[closed_trigger_edges[0] + 2];
+    last_step = closed_edges[closed_trigger_edges[sent - 1] + 2];
+    if (status_reads.size() == 0 || status_reads[0].accepted > first_step - 40.0 ||
+        status_reads[status_reads.size() - 1].accepted < last_step + CLOSED_CROSSING_NS + 40.0) begin
+      fail($sformatf("%s: the status reads do not span the steps from %0.3f to %0.3f ns", where, first_step, last_step));
+      return;
+    end
+    free_reads = 0;
+    free_new = 0;
+    foreach (status_reads[i]) begin
+      r = status_reads[i].accepted;
+      if (i > 0 && r >= first_step - 40.0 && status_reads[i - 1].accepted <= last_step + CLOSED_CROSSING_NS + 20.0 &&
+          r - status_reads[i - 1].accepted > 1.5 * rd_period)
+        fail($sformatf("%s: no status read in the clk_rd cycle after %0.3f ns", where, status_reads[i - 1].accepted));
+      if (status_reads[i].status[9:7] !== 3'b100)
+        fail($sformatf("%s: status %h accepted at %0.3f ns does not show the closed state", where, status_reads[i].status, r));
+      closed_bounds(r, base, low, high);
+      value = int'(status_reads[i].status[31:24]);
+      if ($isunknown(status_reads[i].status[31:24]) || value < low || value > high) begin
+        if (low == high)
+          fail($sformatf("%s: status %h accepted at %0.3f ns shows ignored-trigger count %0d, the read rule wants %0d", where, status_reads[i].status, r,
+                         value, low));
+        else
+          fail($sformatf("%s: status %h accepted at %0.3f ns shows ignored-trigger count %0d, the read rule allows %0d to %0d", where, status_reads[i].status,
+                         r, value, low, high));
+      end
+      if (low != high) begin
+        free_reads++;
+        if (value == high)
+          free_new++;
+      end
+    end
+    closed_free_reads += free_reads;
+    closed_free_new += free_new;
+    closed_steps_judged += sent;
+    note($sformatf("%s: %0d closed-state triggers from a count of %0d, %0d status reads judged, %0d of them inside 15 ns of a step (free), %0d of those showing the step",
+                   where, sent, base, status_reads.size(), free_reads, free_new));
+  endtask
+
+  // Triggers in the closed state under a status read in every clk_rd cycle:
+  // first each trigger alone, four clk_acq cycles from the next, with
+  // smp_trig also high on words with smp_valid low, then a trigger on every
+  // valid word, with a few invalid words with smp_trig high among them
+  task automatic closed_burst(int isolated, int dense, string where);
+    logic [31:0] status;
+    int base;
+    int sent;
+    if (model.state != STATE_CLOSED)
+      fail($sformatf("%s: the bench's model is not closed", where));
+    stream_on = 0;
+    wait_samples_sent();
+    base = model.ignored;
+    read_word(ADDR_STATUS, status);
+    if (status[9:7] !== 3'b100 || status[31:24] !== 8'(base))
+      fail($sformatf("%s: status %h before the closed-state triggers, expected closed with an ignored-trigger count of %0d", where, status, base));
+    watch_begin();
+    closed_edges.delete();
+    closed_trigger_edges.delete();
+    closed_record = 1;
+    rd_cycles(6);
+    sent = 0;
+    for (int i = 0; i < isolated; i++) begin
+      queue_word(1, 1, sample_word());
+      queue_word(0, 1, sample_word());
+      queue_word(1, 0, sample_word());
+      queue_word(0, 1, sample_word());
+      queue_word(1, 0, sample_word());
+      sent++;
+    end
+    for (int i = 0; i < dense; i++) begin
+      queue_word(1, 1, sample_word());
+      if (i % 7 == 3)
+        queue_word(0, 1, sample_word());
+      sent++;
+    end
+    wait_samples_sent();
+    acq_cycles(8);
+    rd_cycles(6);
+    closed_record = 0;
+    watch_end();
+    judge_closed_reads(base, sent, where);
+    wait_cor_drained();
+    acq_cycles(4);
+    if (model.ignored != (base + sent > 255 ? 255 : base + sent))
+      fail($sformatf("%s: the bench's model counted %0d, expected %0d", where, model.ignored, base + sent > 255 ? 255 : base + sent));
+  endtask
+
+  // an acquisition with triggers after the first: in segmented mode the two
+  // closer than the minimum spacing are ignored and counted, in unsegmented
+  // mode none is counted; invalid words with smp_trig high among them
+  task automatic closed_acquisition(bit segmented, string where);
+    for (int i = 0; i < 120; i++) begin
+      if (i % 9 == 4)
+        queue_word(0, 1, sample_word());
+      queue_word(1, i == 0 || i == 1 || i == 40 || i == 41 || i == 80, sample_word());
+    end
+    wait_samples_sent();
+    stop_acquisition();
+    if (model.state != STATE_CLOSED || model.entries != (segmented ? 3 : 1) || model.ignored != (segmented ? 2 : 0))
+      fail($sformatf("%s: the bench's model has %0d entries and %0d ignored triggers", where, model.entries, model.ignored));
+  endtask
+
+  // The arm bit in the closed state: triggers on valid words once a read has
+  // shown the restart are not counted, and the count reads either the old
+  // value or zero across the restart, never back, and zero once armed
+  task automatic closed_restart(string where);
+    logic [15:0] control;
+    logic [279:0] frame;
+    logic [31:0] status;
+    realtime fall;
+    realtime last_restarting;
+    int old_count;
+    bit found;
+    bit cleared;
+
+    old_count = model.ignored;
+    read_word(ADDR_STATUS, status);
+    if (status[9:7] !== 3'b100 || status[31:24] !== 8'(old_count) || old_count == 0)
+      fail($sformatf("%s: status %h before the restart, expected closed with a count of %0d above zero", where, status, old_count));
+    control = live_control;
+    control[7] = 1;
+    frame = current_frame(control);
+    stream_on = 0;
+    wait_samples_sent();
+    push_frame_bits(frame);
+    push_ring_idle(12);
+    while (ring_queue.size() > 20)
+      @(negedge clk_ring);
+    fall = -1.0;
+    recorded_triggers.delete();
+    fork
+      watch_status(3000.0);
+      begin
+        wait_frame_end();
+        fall = ring_fall_time;
+        frame_landed(frame, EXPECT_LOAD);
+      end
+      begin
+        found = 0;
+        for (int wait_cycles = 0; wait_cycles < 2000 && !found; wait_cycles++) begin
+          @(negedge clk_acq);
+          foreach (status_reads[i])
+            if (fall >= 0.0 && status_reads[i].accepted > fall && status_reads[i].status[9:7] == 3'b000)
+              found = 1;
+        end
+        // one trigger at once, since the restart may end a few cycles after
+        // the first read that shows it
+        if (found) begin
+          record_triggers = 1;
+          queue_word(1, 1, sample_word());
+          queue_word(0, 1, sample_word());
+          wait_samples_sent();
+          acq_cycles(2);
+          record_triggers = 0;
+        end
+      end
+    join
+    judge_restart_reads(fall, where, last_restarting);
+    if (recorded_triggers.size() != 1)
+      fail($sformatf("%s: %0d triggers taken in the restart, 1 sent", where, recorded_triggers.size()));
+    foreach (recorded_triggers[i])
+      if (recorded_triggers[i] > last_restarting - 3.0 * acq_period)
+        fail($sformatf("%s: trigger taken %0.1f ns after the fall is not shown inside the restart", where, recorded_triggers[i] - fall));
+    cleared = 0;
+    foreach (status_reads[i]) begin
+      if (status_reads[i].accepted <= fall)
+        continue;
+      if (status_reads[i].status[31:24] === 8'd0)
+        cleared = 1;
+      else if (cleared || status_reads[i].status[31:24] !== 8'(old_count) || status_reads[i].status[9:7] == 3'b001)
+        fail($sformatf("%s: status %h read %0.1f ns after the fall shows ignored-trigger count %0d, the old acquisition's is %0d, the new one's 0%s",
+                       where, status_reads[i].status, status_reads[i].accepted - fall, status_reads[i].status[31:24], old_count, cleared ? ", already read" : ""));
+    end
+    if (!cleared)
+      fail($sformatf("%s: no read after the fall showed the count cleared", where));
+    wait_armed();
+    read_word(ADDR_STATUS, status);
+    if (status[9:7] !== 3'b001 || status[31:24] !== 8'd0)
+      fail($sformatf("%s: status %h once armed, expected armed with an ignored-trigger count of 0", where, status));
+  endtask
+
+  // rst_acq_n in the closed state, with a trigger on every other word while
+  // the pin is low: every read accepted from three clk_rd cycles after the
+  // fall shows a count of zero, and so does the armed state after it
+  task automatic closed_acq_reset(string where);
+    logic [31:0] status;
+    realtime fall;
+    realtime rise;
+    int old_count;
+    old_count = model.ignored;
+    stream_on = 0;
+    wait_samples_sent();
+    read_word(ADDR_STATUS, status);
+    if (status[9:7] !== 3'b100 || status[31:24] !== 8'(old_count) || old_count == 0)
+      fail($sformatf("%s: status %h before the reset, expected closed with a count of %0d above zero", where, status, old_count));
+    watch_begin();
+    rd_cycles(6);
+    fall = $realtime;
+    fork
+      reset_pulse(1, 0, 0, 400.0);
+      begin
+        acq_cycles(3);
+        for (int i = 0; i < 10; i++) begin
+          queue_word(1, 1, sample_word());
+          queue_word(0, 1, sample_word());
+        end
+        wait_samples_sent();
+      end
+    join
+    rise = $realtime;
+    acq_cycles(10);
+    rd_cycles(10);
+    watch_end();
+    foreach (status_reads[i])
+      if (status_reads[i].accepted >= fall + 3.0 * rd_period + 5.0 && status_reads[i].status[31:24] !== 8'd0)
+        fail($sformatf("%s: status %h read %0.1f ns after the pin fell (it rose at %0.1f ns) shows ignored-trigger count %0d", where, status_reads[i].status,
+                       status_reads[i].accepted - fall, rise - fall, status_reads[i].status[31:24]));
+    wait_armed();
+    read_word(ADDR_STATUS, status);
+    if (status[9:7] !== 3'b001 || status[31:24] !== 8'd0)
+      fail($sformatf("%s: status %h after the reset, expected armed with an ignored-trigger count of 0", where, status));
+  endtask
+
+  // closed-state triggers in one segment mode, run after the trigger tests
+  task automatic test_closed(string mode);
+    bit segmented;
+    logic [15:0] control;
+    string name;
+
+    segmented = mode == "segmented";
+    name = {"closed triggers, ", mode};
+    start_up();
+    stream_saturating = 0;
+    control = segmented ? 16'h0056 : 16'h0009;
+    configure(control, random_gains(), random_offsets());
+
+    // 40 triggers alone and 280 back to back: 320 in the closed state, up to
+    // and across saturation at 255
+    closed_acquisition(segmented, {name, ", first acquisition"});
+    closed_burst(40, 280, {name, ", up to and across saturation"});
+    if (model.ignored != 255)
+      fail($sformatf("%s: the bench's model counted %0d, not 255", name, model.ignored));
+    compare_with_model({name, ", saturated"}, 0);
+
+    // a restart clears the count and counts nothing; the next acquisition
+    // counts from zero once it is closed
+    closed_restart({name, ", arm bit in the closed state"});
+    closed_acquisition(segmented, {name, ", after the restart"});
+    closed_burst(12, 5, {name, ", after the restart"});
+    compare_with_model({name, ", after the restart"}, 0);
+
+    // rst_acq_n clears the count and counts nothing; it brings the default
+    // settings back, unsegmented
+    closed_acq_reset({name, ", acquisition reset in the closed state"});
+    if (segmented)
+      configure(control, random_gains(), random_offsets());
+    closed_acquisition(segmented, {name, ", after the acquisition reset"});
+    closed_burst(6, 3, {name, ", after the acquisition reset"});
+    compare_with_model({name, ", after the acquisition reset"}, 0);
+    note($sformatf("%s: %0d closed-state triggers judged, %0d free reads, %0d of them showing the step", name, closed_steps_judged, closed_free_reads, closed_free_new));
+  endtask
+
+  // One trim bit changed at a time, with every other trim bit and the control
+  // word kept, in mid-traffic: the corrected samples before and after are
+  // checked word by word, and the new trims must appear within the
+  // specification's four words. Bit 1 of each lane's offset alone, then each
+  // bit of the gain and of the offset of a lane drawn at random, then bit 1 of
+  // every lane's offset at once. While a frame is on its way, the lanes that
+  // it changes carry samples that the old and the new trims correct
+  // differently, so that no word leaves the change in doubt.
+  function automatic logic [127:0] trim_bit_word(logic [127:0] word);
+    logic [7:0] x;
+    for (int lane = 0; lane < 16; lane++) begin
+      if (!trim_bit_lanes[lane] || (trim_bit_gain[8*lane +: 8] === trim_gain[8*lane +: 8] && trim_bit_offset[8*lane +: 8] === trim_offset[8*lane +: 8]))
+        continue;
+      for (int attempt = 0; attempt < 512; attempt++) begin
+        x = attempt < 256 ? 8'(rng.below(256)) : 8'(attempt - 256);
+        if (correct_lane(x, trim_gain[8*lane +: 8], trim_offset[8*lane +: 8]) != correct_lane(x, trim_bit_gain[8*lane +: 8], trim_bit_offset[8*lane +: 8])) begin
+          word[8*lane +: 8] = x;
+          break;
+        end
+      end
+    end
+    return word;
+  endfunction
+
+  task automatic trim_bit_step(logic [127:0] gains, logic [127:0] offsets, logic [15:0] lanes, string what);
+    trim_bit_gain = gains;
+    trim_bit_offset = offsets;
+    trim_bit_lanes = lanes;
+    send_frame(make_frame(live_control, gains, offsets), EXPECT_LOAD);
+    acq_cycles(30);
+    if (trim_pending)
+      fail($sformatf("%s: the new trims never appeared on cor_data", what));
+    else if (trim_gain !== gains || trim_offset !== offsets)
+      fail($sformatf("%s: the bench took the wrong trims", what));
+    trim_bit_lanes = '0;
+  endtask
+
+  task automatic test_trim_bit();
+    logic [127:0] gains;
+    logic [127:0] offsets;
+    logic [127:0] word;
+    logic [7:0] low;
+    logic [7:0] high;
+    int lane;
+    int bit_index;
+
+    start_up();
+    stream_saturating = 0;
+    trim_bit_lanes = '0;
+    gains = random_gains();
+    offsets = random_offsets();
+    send_frame(make_frame(DEFAULT_CONTROL, gains, offsets), EXPECT_LOAD);
+    stream_on = 1;
+    stream_valid_percent = 100;
+    trigger_next = 1;
+    acq_cycles(40);
+    if (trim_pending)
+      fail("the first trims never appeared on cor_data");
+    for (lane = 0; lane < 16; lane++) begin
+      offsets[8*lane + 1] = !offsets[8*lane + 1];
+      stream_valid_percent = lane % 3 == 2 ? 70 : 100;
+      trim_bit_step(gains, offsets, 16'(1) << lane, $sformatf("bit 1 of lane %0d's offset", lane));
+    end
+    for (bit_index = 0; bit_index < 8; bit_index++) begin
+      lane = rng.below(16);
+      gains[8*lane + bit_index] = !gains[8*lane + bit_index];
+      trim_bit_step(gains, offsets, 16'(1) << lane, $sformatf("bit %0d of lane %0d's gain", bit_index, lane));
+      lane = rng.below(16);
+      offsets[8*lane + bit_index] = !offsets[8*lane + bit_index];
+      trim_bit_step(gains, offsets, 16'(1) << lane, $sformatf("bit %0d of lane %0d's offset", bit_index, lane));
+    end
+    for (lane = 0; lane < 16; lane++)
+      offsets[8*lane + 1] = !offsets[8*lane + 1];
+    trim_bit_step(gains, offsets, 16'hFFFF, "bit 1 of every lane's offset");
+    stream_valid_percent = 100;
+    stop_acquisition();
+    compare_with_model("single trim bits", 0);
+
+    // Level words that differ from the word before only in bit 15: at R0 = 2
+    // a level 3 pair takes eight words, and each segment of eight words ends
+    // its pair with a last word whose sample raises the pair's maximum from
+    // below 0x80 to the same value with bit 7 set, the minimum kept. The word
+    // that the next trigger closes, {0x00FF, pair}, then differs from the
+    // level's word of the cycle before in bit 15 alone (the maximum's bit 7),
+    // and so does the open word of levels 4 and 5.
+    configure(16'h0040, UNITY_GAINS, ZERO_OFFSETS);
+    stream_on = 0;
+    for (int segment = 0; segment < 24; segment++) begin
+      low = 8'(rng.below(48));
+      high = 8'(8'h31 + rng.below(32'h4F));
+      for (int w = 0; w < 8; w++) begin
+        word = {16{8'h30}};
+        if (w == 0)
+          word[8*rng.below(16) +: 8] = low;
+        if (w == 3)
+          word[8*rng.below(16) +: 8] = high;
+        if (w == 7)
+          word[8*rng.below(16) +: 8] = high | 8'h80;
+        queue_word(1, w == 0, word);
+      end
+    end
+    for (int w = 0; w < 40; w++)
+      queue_word(1, w == 0, sample_word());
+    wait_samples_sent();
+    stop_acquisition();
+    if (model.entries != 25)
+      fail($sformatf("the bench's model has %0d segments, not 25", model.entries));
+    compare_with_model("level words that differ from the one before in bit 15 alone", 0);
+  endtask
+
   // frames torn by a ring reset, through four channels in series
   task automatic send_chain(logic [279:0] a_part, logic [279:0] dut_part, logic [279:0] b_part, logic [279:0] c_part);
     push_frame_bits(c_part);
@@ -2258,35 +2738,6 @@
       rst_ring_n = 1;
   endtask
 
-  // status on every clk_rd cycle, with the time that each read was accepted
-  // every other cycle is left to the background reads, and the count reads
-  // take the status in turn themselves
-  bit watch_on;
-  int unsigned watch_tags[$];
-  int watch_cycle;
-
-  always @(negedge clk_rd) begin
-    int unsigned tag;
-    status_read_t entry;
-    int accept_edge;
-    watch_cycle++;
-    if (watch_on && !background_pointers && (!background || watch_cycle % 2 == 0))
-      while (u_read.pending() < 3)
-        watch_tags.push_back(u_read.post(ADDR_STATUS, 0));
-    while (watch_tags.size() > 0 && u_read.done(watch_tags[0])) begin
-      tag = watch_tags.pop_front();
-      entry.accepted = u_read.accepted_time(tag);
-      accept_edge = u_read.accepted_at(tag);
-      if (u_read.take(tag, entry.status)) begin
-        entry.next_edge = clip.next_edge(entry.accepted);
-        status_reads.push_back(entry);
-        clip.check(entry.status, tag >= resolve_tag, entry.accepted, accept_edge, model, "status watch");
-      end
-    end
-    while (clip.problems.size() > 0)
-      fail(clip.problems.pop_front());
-  end
-
   task automatic watch_begin();
     status_reads.delete();
     watching_status = 1;
@@ -3366,6 +3817,11 @@
     watching_status = 0;
     clip_doubt_from = -1.0;
     watch_on = 0;
+    closed_record = 0;
+    trim_bit_lanes = '0;
+    closed_free_reads = 0;
+    closed_free_new = 0;
+    closed_steps_judged = 0;
     acq_edge_time = 0.0;
     stream_plain = 0;
     inject_pending = 0;
@@ -3394,9 +3850,16 @@
       "workload": test_workload();
       "cases": test_cases();
       "deposit": test_cases(1);
-      "triggers": test_triggers();
+      "triggers": begin
+        test_triggers();
+        test_closed("unsegmented");
+        test_closed("segmented");
+      end
       "restart": test_restart();
-      "trims": test_trims();
+      "trims": begin
+        test_trims();
+        test_trim_bit();
+      end
       "ring": test_ring();
       "resets": test_resets();
       "sweep": test_sweep();
diff -ruN a/tb/pkd_tb_pkg.sv b/tb/pkd_tb_pkg.sv
--- a/tb/pkd_tb_pkg.sv
+++ b/tb/pkd_tb_pkg.sv
@@ -334,6 +334,13 @@
           previous = data;
         return;
       end
+      // release 1.5: a trigger in the closed state is ignored and counted, in
+      // either segment mode; none is counted while restarting
+      if (state == STATE_CLOSED) begin
+        if (trigger)
+          count_ignored();
+        return;
+      end
       if (state != STATE_RUNNING)
         return;
       clip(limits, doubtful, set_time);
