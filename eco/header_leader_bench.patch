diff -ru a/model/test_trigger_model.py b/model/test_trigger_model.py
--- a/model/test_trigger_model.py
+++ b/model/test_trigger_model.py
@@ -178,3 +178,81 @@
     assert tm.partner_status(ended=71, dropped=1) == tm.PARTNER_LATE
     assert tm.partner_status(ended=20, cut=True) == tm.PARTNER_MISSING
     assert tm.partner_status(ended=40, wait=30) == tm.PARTNER_LATE
+
+
+def test_header_leader_bit():
+    own = tm.grid_to_words(single_tower_grid(5, 6, 1000))
+    config = tm.Config(trigger_enable=1, count_leader=1, jet_low=600, jet_high=601, gamma_low=975, gamma_high=976)
+    event = tm.Event(own, [100] * 192, config)
+    flags = 1 << tm.FLAG_STORED | 1 << tm.FLAG_ENABLE
+
+    # Bit 20 follows the leader argument alone; bits 23:21 stay 0
+    follower = event.header_words(3, 4, flags)
+    leader = event.header_words(3, 4, flags, leader=1)
+    assert follower[0] == (3 << 48) | (4 << 32) | (0x41 << 24) | (0b0101 << 16)
+    assert leader[0] == follower[0] | (1 << 20)
+    assert (leader[0] >> 21) & 0x7 == 0
+    assert leader[1] == follower[1]
+    assert event.readout(3, 4, flags, leader=1)[0] == leader[0]
+    assert event.readout(3, 4, flags, leader=1)[2:] == event.readout(3, 4, flags)[2:]
+
+
+def test_header_leader_follows_the_core_not_the_event():
+    # The event took a follower's configuration, but the core is the leader when its header leaves
+    own = tm.grid_to_words(single_tower_grid(5, 6, 1000))
+    event = tm.Event(own, [100] * 192, tm.Config(trigger_enable=1))
+    commits = [(100, tm.Config(count_leader=1))]
+    word0 = event.header_words(0, 0, event.flags(stored=0), leader=tm.header_leader(150, commits))[0]
+    assert (word0 >> 20) & 1 == 1
+    assert (word0 >> 24) & 0xFF == 1 << tm.FLAG_ENABLE
+    assert event.config.count_leader == 0
+
+
+def test_header_leader_at_the_commit_edge():
+    commits = [(100, tm.Config(count_leader=1)), (300, tm.Config(count_leader=0)), (400, tm.Config(count_leader=1))]
+
+    # Reset values until the first commit, then the earlier copy at each commit edge
+    assert tm.header_leader(0, []) == 0
+    assert tm.header_leader(100, commits) == 0
+    assert tm.header_leader(101, commits) == 1
+    assert tm.header_leader(300, commits) == 1
+    assert tm.header_leader(301, commits) == 0
+    assert tm.header_leader(400, commits) == 0
+    assert tm.header_leader(401, commits) == 1
+
+    # A transfer that keeps the bit changes nothing
+    same = [(100, tm.Config(count_leader=1)), (200, tm.Config(count_leader=1, busy_level=5))]
+    assert [tm.header_leader(edge, same) for edge in (100, 101, 200, 201)] == [0, 1, 1, 1]
+    assert tm.core_config(201, same).busy_level == 5
+
+
+def run_stage(ready, offers, commits):
+    """Clock an output stage; offers maps an edge to a header's name. Returns (edge, name, bit) as moved."""
+    stage = tm.OutputStage()
+    moved_words = []
+    pending = []
+    for edge, high in enumerate(ready):
+        if edge in offers:
+            pending.append(offers[edge])
+        offer = (pending[0], tm.header_leader(edge, commits)) if pending else None
+        moved, entered = stage.edge(high, offer)
+        if entered:
+            pending.pop(0)
+        if moved is not None:
+            moved_words.append((edge, moved[0], moved[1]))
+    return moved_words
+
+
+def test_held_header_keeps_its_leader_bit():
+    commits = [(10, tm.Config(count_leader=1))]
+
+    # A enters the output register at edge 2 and B the skid register at edge 3, both before the commit;
+    # both leave after it with the old bit, and C enters at edge 21, after the commit, with the new one
+    ready = [False] * 20 + [True] * 5
+    moved = run_stage(ready, {2: "A", 3: "B", 4: "C"}, commits)
+    assert moved == [(20, "A", 0), (21, "B", 0), (22, "C", 1)]
+
+    # With ro_ready high each header enters where it is offered: at the commit edge, and the edge after
+    ready = [True] * 14
+    moved = run_stage(ready, {10: "D", 11: "E"}, commits)
+    assert moved == [(11, "D", 0), (12, "E", 1)]
diff -ru a/model/trigger_model.py b/model/trigger_model.py
--- a/model/trigger_model.py
+++ b/model/trigger_model.py
@@ -229,10 +229,12 @@
         """Return trg_error of the complete event."""
         return self.partner_status != PARTNER_ON_TIME or long_frame or queue_overflow
 
-    def header_words(self, local_count, pair_count, flags, missing=0, unmatched=0, lost=0):
+    def header_words(self, local_count, pair_count, flags, missing=0, unmatched=0, lost=0, leader=0):
+        """Return the two header words; leader is bit 20, from the core's configuration (header_leader)."""
         word0 = (local_count & 0xFFFF) << 48
         word0 |= (pair_count & 0xFFFF) << 32
         word0 |= (flags & 0xFF) << 24
+        word0 |= (leader & 1) << 20
         word0 |= (self.bits & 0xF) << 16
         word0 |= min(missing, 255) << 8
         word0 |= min(unmatched, 255)
@@ -272,9 +274,9 @@
             out.append(word)
         return out
 
-    def readout(self, local_count, pair_count, flags, missing=0, unmatched=0, lost=0):
+    def readout(self, local_count, pair_count, flags, missing=0, unmatched=0, lost=0, leader=0):
         """Return the readout words of the event."""
-        words = self.header_words(local_count, pair_count, flags, missing, unmatched, lost)
+        words = self.header_words(local_count, pair_count, flags, missing, unmatched, lost, leader)
         if flags & (1 << FLAG_STORED):
             words += self.frame_readout()
             words += self.jet_readout()
@@ -282,6 +284,53 @@
         return words
 
 
+def core_config(edge, commits):
+    """Return the core's configuration in force at a clock edge.
+
+    commits holds (edge, Config) for each ring transfer committed since the core reset, in order. A transfer
+    takes effect after its own edge, so a register loaded at that edge still takes the earlier copy. Before the
+    first commit the core has the reset values.
+    """
+    config = Config()
+    for commit_edge, image in commits:
+        if commit_edge < edge:
+            config = image
+    return config
+
+
+def header_leader(edge, commits):
+    """Return bit 20 of a header word 0 that enters the readout output stage at edge."""
+    return core_config(edge, commits).count_leader
+
+
+class OutputStage:
+    """Readout output register and skid register.
+
+    At each edge the sequencer may offer one word. A word enters the output register when the register is
+    empty or its word moves (ro_ready high), unless the skid register holds an older word, and enters the skid
+    register when the output register holds a word and ro_ready is low. A word keeps what it took on entry.
+    """
+
+    def __init__(self):
+        self.data = None
+        self.skid = None
+
+    def edge(self, ready, offer=None):
+        """Clock one edge; returns (word moved on the link or None, whether the offered word entered)."""
+        moved = self.data if ready else None
+        entered = False
+        if self.data is None or ready:
+            if self.skid is not None:
+                self.data, self.skid = self.skid, None
+            else:
+                self.data = offer
+                entered = offer is not None
+        elif self.skid is None and offer is not None:
+            self.skid = offer
+            entered = True
+        return moved, entered
+
+
 def partner_frame(count, subregions):
     """Return the partner link words: header, then 96 sum words."""
     words = [(PARTNER_MAGIC << 16) | (count & 0xFFFF)]
diff -ru a/tb/trigger_summary_tb.sv b/tb/trigger_summary_tb.sv
--- a/tb/trigger_summary_tb.sv
+++ b/tb/trigger_summary_tb.sv
@@ -598,6 +598,18 @@
   int previous_header_start = -100000;
   int ptx_deadline_reported = -1;
 
+  // Output stage entry of each word: the first edge at which the word on the port waited with ro_ready low,
+  // and the same for the word before it, with the edge at which that word moved
+  int word_stall_from = -1;
+  int previous_stall_from = -1;
+  int previous_moved = -100000;
+
+  // Header leader bit checks: against a settled configuration, inside a transfer window, left open; bits at 1
+  int leader_ones = 0;
+  int leader_settled = 0;
+  int leader_narrowed = 0;
+  int leader_open = 0;
+
   // Expected partner link words from the block
   typedef struct {
     bit [31:0] data;
@@ -910,6 +922,9 @@
     lost_incidents = {};
     last_triggered = null;
     previous_header_start = -100000;
+    word_stall_from = -1;
+    previous_stall_from = -1;
+    previous_moved = -100000;
   endfunction
 
   function automatic void reset_release(int at);
@@ -921,8 +936,7 @@
     transfer = new();
     transfer.image = holding_image;
     transfer.start_cycle = at;
-    transfer.earliest = at + 8;
-    transfer.certain_cycle = at + CFG_WINDOW;
+    transfer.open_window(at + 8, at + CFG_WINDOW);
     transfers.push_back(transfer);
   endfunction
 
@@ -1085,6 +1099,75 @@
     return ro_queue[0].local_count[15:0] != ro_data[63:48];
   endfunction
 
+  // Check bits 23:20 of a header word 0 that entered the output stage between edges low and high. Bit 20 is the
+  // count_leader of the core's configuration at the entry edge, and a transfer that commits at an edge counts
+  // only for words entering after it. The ports do not show the commit edge, so a header inside a transfer's
+  // window bounds that edge, and no edge may be left that fits every header.
+  function automatic void check_leader(int low, int high, bit [3:0] got);
+    transfer_c live[$];
+    transfer_c flip;
+    int first;
+    int last;
+    int changes;
+    bit unsure;
+    bit expected;
+    bit previous;
+    if (got[3:1] !== 3'b000) fail($sformatf("header word 0 bits 23:21 %b, expected 000", got[3:1]));
+    if (got[0] === 1'b1) leader_ones++;
+
+    // Find the latest transfer surely in force from edge low, then the later ones that may be in force by edge high
+    foreach (transfers[i])
+      if (!transfers[i].dropped) live.push_back(transfers[i]);
+    expected = 0;
+    first = 0;
+    foreach (live[i])
+      if (live[i].committed || (!live[i].ambiguous && live[i].commit_high < low)) begin
+        expected = live[i].image[1];
+        first = i + 1;
+      end
+    last = first;
+    while (last < live.size() && live[last].commit_low < high) last++;
+
+    // Count the changes of the bit over the transfers that may have committed
+    changes = 0;
+    unsure = 0;
+    previous = expected;
+    for (int i = first; i < last; i++) begin
+      if (live[i].ambiguous) unsure = 1;
+      if (live[i].image[1] != previous) begin
+        changes++;
+        flip = live[i];
+        previous = live[i].image[1];
+      end
+    end
+    if (changes == 0) begin
+      leader_settled++;
+      if (got[0] !== expected)
+        fail($sformatf("header word 0 bit 20 %b, expected count_leader %b of the core's configuration (entry at edges %0d to %0d)",
+                       got[0], expected, low, high));
+      return;
+    end
+    if (changes > 1 || unsure) begin
+      leader_open++;
+      return;
+    end
+
+    // Narrow the commit edge of the one transfer that flips the bit; every later header then sees it
+    leader_narrowed++;
+    if (got[0] === flip.image[1]) begin
+      if (high - 1 < flip.commit_high) flip.commit_high = high - 1;
+      foreach (live[i]) begin
+        live[i].committed = 1;
+        if (live[i] == flip) break;
+      end
+    end else if (low > flip.commit_low) begin
+      flip.commit_low = low;
+    end
+    if (flip.commit_low > flip.commit_high)
+      fail($sformatf("header word 0 bit 20 %b entering at edges %0d to %0d leaves no commit edge for the update at edge %0d",
+                     got[0], low, high, flip.start_cycle));
+  endfunction
+
   // Check one readout word
   function automatic void check_readout(int at);
     bit [63:0] expected;
@@ -1101,12 +1184,26 @@
       if (ro_data !== 0 || ro_last !== 0) fail($sformatf("ro_data %h or ro_last %b while ro_valid is 0", ro_data, ro_last));
       ro_stalled = 0;
       ro_valid_since = at + 1;
+      word_stall_from = -1;
       return;
     end
     ro_stalled = !ro_ready;
     ro_held_data = ro_data;
     ro_held_last = ro_last;
-    if (!ro_ready) return;
+    if (!ro_ready) begin
+      if (word_stall_from < 0) word_stall_from = at;
+      return;
+    end
+
+    // Bound the edge at which a header word 0 entered the output stage. It was in the output register by the
+    // edge before it showed, and it can have entered the skid register only at an edge at which the word
+    // before it waited with ro_ready low.
+    if (ro_index == 0)
+      check_leader(previous_moved == ro_valid_since - 1 && previous_stall_from >= 0 ? previous_stall_from
+                   : ro_valid_since - 1, ro_valid_since - 1, ro_data[23:20]);
+    previous_moved = at;
+    previous_stall_from = word_stall_from;
+    word_stall_from = -1;
 
     // Identify the event by its header
     if (ro_index == 0) begin
@@ -1146,9 +1243,11 @@
     if (e != null) begin
       expected = e.readout_word(ro_index);
       mask = '1;
-      // Counters are checked by window; a short event carries no configuration, so its enable flag is open
+      // Counters are checked by window; a short event carries no configuration, so its enable flag is open.
+      // Bits 23:20 are checked against the core's configuration.
       if (ro_index == 0) begin
         mask[15:0] = '0;
+        mask[23:20] = '0;
         if (e.closed_short) mask[30] = 0;
       end
       if (ro_index == 1) begin
@@ -1455,8 +1554,7 @@
           transfer = new();
           transfer.image = ring_shift_model;
           transfer.start_cycle = cyc;
-          transfer.earliest = cyc + 1;
-          transfer.certain_cycle = cyc + CFG_WINDOW;
+          transfer.open_window(cyc + 1, cyc + CFG_WINDOW);
           transfers.push_back(transfer);
           holding_image = ring_shift_model;
         end else begin
@@ -1493,6 +1591,9 @@
     if (index == 1) mask[49:42] = '0;
     if ((ro_data & mask) !== (expected & mask))
       fail($sformatf("reference event %0d word %0d: model %h, got %h", e.reference_index, index, expected, ro_data));
+
+    // The bench takes bit 20 from the core's configuration, not from the event
+    if (index == 0) mask[20] = 0;
     if ((e.readout_word(index) & mask) != (expected & mask))
       fail($sformatf("bench: reference event %0d word %0d differs from the model", e.reference_index, index));
   endfunction
@@ -1908,6 +2009,66 @@
     drain(30000);
   endtask
 
+  // Print the commit edges of the latest transfer that the headers left open
+  function automatic void report_commit_window(string name);
+    transfer_c latest;
+    if (transfers.size() == 0) return;
+    latest = transfers[transfers.size()-1];
+    $display("[%0d] %s: headers place the commit of the update at edge %0d between edges %0d and %0d", cyc, name,
+             latest.start_cycle, latest.commit_low, latest.commit_high);
+  endfunction
+
+  // Short frames, each cut by the next tow_sof and accepted within a few cycles, so that a header enters the
+  // output stage every few edges. The partner chip counts them without sending frames.
+  task automatic short_burst(int at, int count, int words, int first_seed);
+    for (int i = 0; i < count; i++) void'(plan_frame(at + words * i, first_seed + i, KIND_SPARSE, words));
+    plan_partner_silent(at, count);
+  endtask
+
+  // Flip count_leader while headers stream out, then while a header waits on the port with ro_ready low
+  task automatic leader_flips();
+    int at;
+    int saved_latency;
+    saved_latency = l1_latency;
+    l1_latency = 12;
+    l1_policy = 1;
+
+    // Commit window inside a stream of headers, one every four edges
+    $display("[%0d] ring: count_leader 1 to 0 while 64 short events read out", cyc);
+    at = cyc + 1500;
+    short_burst(at, 64, 4, 1250);
+    ring_write_near(make_image(1, 0, 2, 70, 5500, 3500, 9000, 5000, '1), at + 60);
+    partner_follower = 0;
+    wait_until(at + 400);
+    drain();
+    report_commit_window("ring");
+
+    // The same with ro_ready high 60% of the time, so that headers also enter the skid register
+    $display("[%0d] ring: count_leader 0 to 1 while 48 short events read out under backpressure", cyc);
+    ready_mode = 1;
+    ready_percent = 60;
+    at = cyc + 1500;
+    short_burst(at, 48, 6, 1320);
+    ring_write_near(make_image(1, 1, 2, 70, 5500, 3500, 9000, 5000, '1), at + 60);
+    partner_follower = 1;
+    wait_until(at + 400);
+    drain();
+    report_commit_window("ring");
+
+    // A header held on the port across the commit keeps the old bit; those after it take the new one
+    $display("[%0d] ring: count_leader 1 to 0 while a header waits with ro_ready low", cyc);
+    ready_mode = 2;
+    at = cyc + 1500;
+    short_burst(at, 3, 4, 1370);
+    ring_write_near(make_image(1, 0, 2, 70, 5500, 3500, 9000, 5000, '1), at + 200);
+    partner_follower = 0;
+    wait_cycles(CFG_WINDOW + 20);
+    ready_mode = 0;
+    drain();
+    l1_latency = saved_latency;
+    l1_policy = 0;
+  endtask
+
   task automatic test_ring();
     tower_plan plan;
     int at;
@@ -1939,25 +2100,31 @@
     end
     drain();
 
-    // Early tow_sof while a complete event waits: A on one image, short B and C on the next
-    $display("[%0d] ring: early tow_sof while an event waits for its partner", cyc);
-    base = standard_image(1);
-    base[13:0] = '1;
-    configure(base);
-    at = cyc + 1500;
-    plan = plan_frame(at, 1200, KIND_CENTRAL);
-    last = last_time(plan);
-    plan_partner_at(at + 10, last + 60, 1201, KIND_CENTRAL);
-    void'(plan_frame(last + 1, 1202, KIND_CENTRAL, 20));
-    plan = plan_frame(last + 21, 1203, KIND_CENTRAL);
-    plan_partner_at(last + 40, last_time(plan) + 10, 1204, KIND_CENTRAL);
-    base = standard_image(1, 60, {165{2'b01}});
-    ring_write_near(base, at + 16);
-    at = last_time(plan) + 1;
-    plan = plan_frame(at, 1205, KIND_CENTRAL);
-    plan_partner_follow(plan, 8, 1206, KIND_CENTRAL);
-    wait_until(last_time(plan));
-    drain();
+    // Early tow_sof while a complete event waits: A on one image, short B and C on the next. B hands its
+    // configuration entry to C, so A takes the other entry in the second round. The partner chip first counts B,
+    // which it never sent, so that the counts of the second round match.
+    for (int round = 0; round < 2; round++) begin
+      $display("[%0d] ring: early tow_sof while an event waits for its partner, round %0d", cyc, round);
+      if (round == 1) plan_partner_silent(cyc + 10);
+      base = standard_image(1);
+      base[13:0] = '1;
+      configure(base);
+      at = cyc + 1500;
+      plan = plan_frame(at, 1200, KIND_CENTRAL);
+      last = last_time(plan);
+      plan_partner_at(at + 10, last + 60, 1201, KIND_CENTRAL);
+      void'(plan_frame(last + 1, 1202, KIND_CENTRAL, 20));
+      plan = plan_frame(last + 21, 1203, KIND_CENTRAL);
+      plan_partner_at(last + 40, last_time(plan) + 10, 1204, KIND_CENTRAL);
+      base = standard_image(1, 60, {165{2'b01}});
+      ring_write_near(base, at + 16);
+      at = last_time(plan) + 1;
+      plan = plan_frame(at, 1205, KIND_CENTRAL);
+      plan_partner_follow(plan, 8, 1206, KIND_CENTRAL);
+      wait_until(last_time(plan));
+      drain();
+    end
+    leader_flips();
   endtask
 
   task automatic test_resets();
@@ -2038,8 +2205,11 @@
       drain();
     end
 
-    // Core reset while the ring side stays in reset, so no transfer can arrive and the reset busy level holds
-    $display("[%0d] resets: core reset with the ring held in reset, seven frames without decisions", cyc);
+    // Core reset while the ring side stays in reset, so no transfer can arrive and the reset busy level holds.
+    // The block was the leader before it, and the reset configuration makes it the follower.
+    configure(standard_image(1));
+    $display("[%0d] resets: core reset of the leader with the ring held in reset, seven frames without decisions",
+             cyc);
     partner_follower = 0;
     #10 ring_rst_n = 0;
     @(posedge ring_clk);
@@ -2056,6 +2226,10 @@
       if (trg_busy !== (8 - k <= 2))
         fail($sformatf("trg_busy %b with %0d free slots before any transfer (reset busy level 2)", trg_busy, 8 - k));
     end
+
+    // Accept the seven while the ring is still in reset; their headers carry the reset count_leader
+    $display("[%0d] resets: seven accepts before any transfer", cyc);
+    for (int k = 0; k < 7; k++) schedule_decision(cyc + 10 + k, 1, 4'(k));
     wait_until(next_at + 100);
     @(negedge ring_clk);
     ring_rst_n = 1;
@@ -2231,6 +2405,8 @@
       $display("readout: ro_valid high %0d of %0d cycles from the first frame to the last trigger, %.1f%% of the run",
                busy_window_high, busy_window_cycles, 100.0 * busy_cycles / cyc);
     end
+    $display("leader: bit 20 of %0d headers checked (%0d at 1), %0d against a settled configuration, %0d inside a transfer window, %0d open",
+             leader_settled + leader_narrowed + leader_open, leader_ones, leader_settled, leader_narrowed, leader_open);
     $display("summary: %0d cycles, %0d triggers, %0d headers (%0d not stored), %0d errors", cyc, trigger_count,
              header_count, not_stored_headers, errors);
     if (errors == 0) $display("BENCH PASS");
diff -ru a/tb/trigger_tb_pkg.sv b/tb/trigger_tb_pkg.sv
--- a/tb/trigger_tb_pkg.sv
+++ b/tb/trigger_tb_pkg.sv
@@ -324,7 +324,8 @@
     int count_add;
   endclass
 
-  // Configuration transfer into the core
+  // Configuration transfer into the core. The readout headers narrow the edges at which it may have committed
+  // (commit_low to commit_high); committed marks one that a header has shown to be in force.
   class transfer_c;
     image_t image;
     int start_cycle;
@@ -332,6 +333,16 @@
     int earliest;
     bit dropped;
     bit ambiguous;
+    int commit_low;
+    int commit_high;
+    bit committed;
+
+    function void open_window(int from, int to);
+      earliest = from;
+      certain_cycle = to;
+      commit_low = from;
+      commit_high = to;
+    endfunction
   endclass
 
   // Counted incident for the header counters
diff -ru a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -42,14 +42,14 @@
     partner_subregions = tm.subregion_sums(tm.frame_grid(partner_seed, partner_kind))
     event = tm.Event(own_words, partner_subregions, config)
 
-    # Read out as event number index, paired on time and stored
+    # Read out as event number index, paired on time and stored, with the case's configuration in the core
     flags = 1 << tm.FLAG_STORED
     flags |= config.trigger_enable << tm.FLAG_ENABLE
     record = [own_seed, own_kind, partner_seed, partner_kind]
     image = config.image()
     record += [(image >> (64 * part)) & ((1 << 64) - 1) for part in range(4)]
     record.append(event.bits | (event.median << 8) | (event.npatches << 32))
-    record += event.readout(index, index, flags)
+    record += event.readout(index, index, flags, leader=config.count_leader)
     assert len(record) == RECORD_WORDS
     return record, event
 
