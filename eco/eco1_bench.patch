--- a/model/counters.py
+++ b/model/counters.py
@@ -0,0 +1,101 @@
+"""Status counters and CTRL.CNTCLR of release 1.1, cycle by cycle on both sides of the crossing."""
+
+from dataclasses import dataclass, field
+
+from model.tumen_model import NUM_PATHS
+
+RELEASE = 2
+COUNTER_MAX = 0xFFFF
+
+# In register order. STROBE_DROPS and ALIGN_LOSSES count one core cycle after their events.
+COUNTERS = ("subfields", "strobe_drops", "report_drops", "report_truncs", "align_losses")
+LAGGED = ("strobe_drops", "align_losses")
+
+
+def id_value(num_paths=NUM_PATHS):
+    """The ID register of release 1.1."""
+    return (0x5442 << 16) | (RELEASE << 8) | num_paths
+
+
+def cntclr_requested(address, data):
+    """True for a CTRL write with CNTCLR set."""
+    return address == 0x004 and bool(data & 0x8)
+
+
+@dataclass
+class CounterBank:
+    """The five counters in the core. One call of cycle() is one core cycle."""
+    values: dict = field(default_factory=lambda: {name: 0 for name in COUNTERS})
+    registered: dict = field(default_factory=lambda: {name: 0 for name in LAGGED})
+
+    def core_reset(self):
+        self.values = {name: 0 for name in COUNTERS}
+        self.registered = {name: 0 for name in LAGGED}
+
+    def cycle(self, events=None, clear=False):
+        """Count the events of this cycle; in the clear cycle each counter loads them instead."""
+        events = events or {}
+        for name in COUNTERS:
+            if name in LAGGED:
+                counted = self.registered[name]
+                self.registered[name] = events.get(name, 0)
+            else:
+                counted = events.get(name, 0)
+            base = 0 if clear else self.values[name]
+            self.values[name] = min(base + counted, COUNTER_MAX)
+        return dict(self.values)
+
+
+@dataclass
+class ClearSender:
+    """hclk side: the toggle in the master copy and the rules that keep every write."""
+    toggle: int = 0
+    request: bool = False
+    unsent_flip: bool = False
+    resync_next: bool = True
+
+    def ahb_reset(self):
+        """The next transfer only resynchronizes, and the toggle returns to 0."""
+        self.toggle = 0
+        self.request = False
+        self.unsent_flip = False
+        self.resync_next = True
+
+    def core_reset_seen(self):
+        """From here until the first transfer after the core reset the flip waits."""
+        self.resync_next = True
+
+    def write(self):
+        """A CNTCLR write. It is served by a flip that has not left yet."""
+        if not self.unsent_flip:
+            self.request = True
+
+    def cycle(self):
+        """One hclk cycle after the write: the flip, unless it has to wait."""
+        if self.request and not self.resync_next:
+            self.toggle ^= 1
+            self.request = False
+            self.unsent_flip = True
+
+    def launch(self):
+        """A transfer leaves; returns the toggle and whether the core only resynchronizes on it."""
+        carried = (self.toggle, self.resync_next)
+        self.unsent_flip = False
+        self.resync_next = False
+        return carried
+
+
+@dataclass
+class ClearReceiver:
+    """core side: a transfer whose toggle changed asks for a clear in the next core cycle."""
+    last: int = 0
+    known: bool = False
+
+    def core_reset(self):
+        self.known = False
+
+    def take(self, toggle, resync):
+        clear = self.known and not resync and toggle != self.last
+        self.last = toggle
+        self.known = True
+        return clear
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -1,4 +1,4 @@
-"""Self-test of the reference model: Golay pair, correlator structure, single path, divider."""
+"""Self-test of the reference model: Golay pair, correlator structure, single path, divider, counters."""
 
 import argparse
 import cmath
@@ -8,6 +8,7 @@
 
 import numpy as np
 
+from model import counters as cnt
 from model import tumen_model as tm
 
 
@@ -113,6 +114,118 @@
     return None
 
 
+class LossyBank(cnt.CounterBank):
+    """A counter bank that loses the events of the clear cycle, for --inject."""
+
+    def cycle(self, events=None, clear=False):
+        if clear:
+            events = {}
+            self.registered = {name: 0 for name in cnt.LAGGED}
+        return super().cycle(events, clear)
+
+
+class GreedySender(cnt.ClearSender):
+    """A sender whose waiting flip does not absorb later writes, for --inject."""
+
+    def write(self):
+        self.request = True
+
+
+def clears_of(sender, receiver, steps):
+    """Play hclk-side steps against the core side and count the clears the core makes."""
+    clears = 0
+    for step in steps:
+        if step == "write":
+            sender.write()
+        elif step == "cycle":
+            sender.cycle()
+        elif step == "launch":
+            clears += receiver.take(*sender.launch())
+        elif step == "ahb_reset":
+            sender.ahb_reset()
+        elif step == "core_reset":
+            sender.core_reset_seen()
+            receiver.core_reset()
+    return clears
+
+
+def check_counters(inject):
+    """Counters and CNTCLR against the rules of the interface document (release 1.1)."""
+    bank_type = LossyBank if inject else cnt.CounterBank
+    sender_type = GreedySender if inject else cnt.ClearSender
+
+    if cnt.id_value(2) != 0x5442_0202:
+        return f"ID 0x{cnt.id_value(2):08x}, 0x54420202 expected"
+
+    # an event in the clear cycle counts after the clear, one in the cycle before does not
+    bank = bank_type()
+    for _ in range(5):
+        bank.cycle({"subfields": 1})
+    if bank.cycle({"subfields": 1}, clear=True)["subfields"] != 1:
+        return "SUBFIELDS is not 1 after an event in the clear cycle"
+    bank.cycle({"report_truncs": 1})
+    if bank.cycle({}, clear=True)["report_truncs"] != 0:
+        return "REPORT_TRUNCS keeps an event of the cycle before the clear"
+
+    # the lagged counters take the event of the cycle before the clear cycle
+    bank = bank_type()
+    bank.cycle({"strobe_drops": 2, "align_losses": 1})
+    values = bank.cycle({}, clear=True)
+    if values["strobe_drops"] != 2 or values["align_losses"] != 1:
+        return f"a dropped and a discarded strobe before the clear cycle give {values['strobe_drops']}, 2 expected"
+    bank.cycle({"strobe_drops": 1})
+    bank.cycle({})
+    if bank.cycle({}, clear=True)["strobe_drops"] != 0:
+        return "STROBE_DROPS keeps an event two cycles before the clear"
+
+    # every event once, before or after the clear
+    rng = random.Random(7)
+    for trial in range(200):
+        bank = bank_type()
+        length = 60
+        when = rng.randint(2, length - 2)
+        stream = [{name: rng.randint(0, 1) for name in cnt.COUNTERS} for _ in range(length)]
+        for n, events in enumerate(stream):
+            values = bank.cycle(events, clear=n == when)
+            if n == when - 1:
+                before = dict(values)
+        after = bank.cycle({})
+        for name in cnt.COUNTERS:
+            total = sum(events[name] for events in stream)
+            if before[name] + after[name] != total:
+                return (f"trial {trial}: {name} counts {before[name]} before and {after[name]} after a clear "
+                        f"in cycle {when}, {total} events")
+
+    # saturation, and a fresh start after the clear
+    bank = bank_type()
+    for _ in range(cnt.COUNTER_MAX + 3):
+        bank.cycle({"report_drops": 1})
+    if bank.values["report_drops"] != cnt.COUNTER_MAX:
+        return "REPORT_DROPS does not saturate at 0xFFFF"
+    bank.cycle({"report_drops": 1}, clear=True)
+    if bank.values["report_drops"] != 1:
+        return "REPORT_DROPS does not start again after a clear at saturation"
+
+    # the toggle: one clear for each write, two writes before the flip leaves give one clear
+    cases = [
+        ("write", 1, ["launch", "write", "cycle", "launch"]),
+        ("two writes before the flip leaves", 1,
+         ["launch", "write", "cycle", "write", "cycle", "launch", "launch"]),
+        ("write after an AHB reset", 1, ["launch", "ahb_reset", "write", "cycle", "launch", "cycle", "launch"]),
+        ("write during a core reset", 1,
+         ["launch", "core_reset", "write", "cycle", "cycle", "launch", "cycle", "launch"]),
+        ("flip not sent before a core reset", 0, ["launch", "write", "cycle", "core_reset", "launch", "launch"]),
+        ("AHB reset after a clear", 1, ["launch", "write", "cycle", "launch", "ahb_reset", "launch", "launch"]),
+    ]
+    for name, expected, steps in cases:
+        receiver = cnt.ClearReceiver()
+        sender = sender_type()
+        clears = clears_of(sender, receiver, steps)
+        if clears != expected:
+            return f"{name}: {clears} clears, {expected} expected"
+    return None
+
+
 def main():
     """Run every check; returns the exit status."""
     parser = argparse.ArgumentParser()
@@ -121,7 +234,7 @@
     arguments = parser.parse_args()
 
     checks = [("golay", check_golay), ("correlator", check_correlator),
-              ("single_path", check_single_path), ("divider", check_divider)]
+              ("single_path", check_single_path), ("divider", check_divider), ("counters", check_counters)]
     failures = 0
     for name, check in checks:
         error = check(arguments.inject)
--- a/tb/tumen_btp_tb.sv
+++ b/tb/tumen_btp_tb.sv
@@ -204,7 +204,7 @@
   logic [31:0] expect_track;
 
   function automatic logic [31:0] id_value();
-    return {16'h5442, 8'h01, 5'b0, 3'(num_paths)};
+    return {16'h5442, 8'h02, 5'b0, 3'(num_paths)};
   endfunction
 
   function automatic logic [31:0] register_mask(input logic [11:0] addr);
@@ -274,6 +274,7 @@
   int  lock_low_to    [4];
   int  reset_at_line  [4];
   real lane_drive_at  [4];
+  real lock_fell_at   [4];
   int  tail_marker_line;
 
   // lanes.hex line 0 goes out on this stream line, so that a second case can follow the first
@@ -332,6 +333,7 @@
 
     line = lane_next[k];
     lock = !(line >= lock_low_from[k] && line < lock_low_to[k]);
+    if (!lock && lane_lock[k] === 1'b1) lock_fell_at[k] = $realtime;
     lane_lock[k] = lock;
     lane_data[k] = lock ? line_word(line, k) : noise_word();
     lane_next[k] = line + 1;
@@ -400,6 +402,8 @@
   // the reset step that came before each subfield of the steps case
   string after_step [int];
 
+  `include "tumen_btp_tb_counters.svh"
+
   function automatic string step_context(input int r);
     int i;
     i = report_strobe[r];
@@ -474,6 +478,7 @@
       if (found < 0)
         fail($sformatf("report %0d word 0: expected %s, seen %s%s", rpt_index, word_text(expect_word), word_text(seen),
                        step_context(rpt_index)));
+      for (int d = rpt_index; d < found; d++) log_expiry(CNT_REPORT_DROPS, d);
       reports_dropped += found - rpt_index;
       epoch_dropped += found - rpt_index;
       rpt_index = found;
@@ -490,6 +495,7 @@
         rpt_pos = 0;
       end
     end else if (backpressure && rpt_pos > 0 && seen === truncated_status(rpt_index, rpt_pos)) begin
+      log_expiry(CNT_REPORT_TRUNCS, rpt_index);
       reports_truncated++;
       epoch_truncated++;
       rpt_index++;
@@ -607,6 +613,7 @@
   logic [31:0] op_mask   [16];
   string       op_note   [16];
   logic [31:0] op_result [16];
+  real         op_at     [16];
 
   task automatic ahb_lock();
     while (ahb_busy) @(negedge hclk);
@@ -657,15 +664,21 @@
         ahb_haddr  = op_addr[i];
         ahb_hwrite = op_write[i];
         ahb_hsize  = op_size[i];
+        op_at[i]   = $realtime;
       end else begin
         drive_idle();
       end
       if (i > 0)
         ahb_hwdata = op_write[i - 1] ? op_data[i - 1] : rand32();
       @(negedge hclk);
+      if (i < op_count && op_write[i] && op_addr[i] == ADDR_CTRL && op_size[i] == 3'd2 && op_data[i][3])
+        cntclr_written(op_at[i], op_at[i] + 1.5 * hclk_period);
       if (i < op_count && !op_write[i]) begin
         op_result[i] = ahb_hrdata;
-        if (op_check[i] && (ahb_hrdata & op_mask[i]) !== (op_expect[i] & op_mask[i]))
+        if (op_check[i] && cntclr_epoch && counter_of(op_addr[i]) >= 0 && op_mask[i] == 32'hFFFF_FFFF)
+          judge_counter(counter_of(op_addr[i]), ahb_hrdata, op_at[i] + 1.5 * hclk_period,
+                        $sformatf("AHB read of 0x%03h (%s)", op_addr[i], op_note[i]));
+        else if (op_check[i] && (ahb_hrdata & op_mask[i]) !== (op_expect[i] & op_mask[i]))
           fail($sformatf("AHB read of 0x%03h (%s): expected 0x%08h, seen 0x%08h",
                          op_addr[i], op_note[i], op_expect[i] & op_mask[i], ahb_hrdata));
       end
@@ -852,6 +865,7 @@
     tmg_sf_valid = 1'b1;
     tmg_sf_awv   = 6'(awv);
     tmg_sf_start = 16'(start);
+    strobe_driven_at = $realtime;
     @(negedge core_clk);
     if (min_done() > high)
       fail($sformatf("%s sampled after every lane had driven line %0d", what, high - 1));
@@ -863,6 +877,8 @@
 
   task automatic send_strobe(input int i, input bit next_cycle);
     send_strobe_at(strobe_line[i], strobe_awv[i], strobe_start[i], next_cycle, $sformatf("strobe %0d", i));
+    if (strobe_flags[i] & 1)
+      log_event(CNT_STROBE_DROPS, strobe_driven_at, strobe_driven_at + DROP_SPAN * core_period);
     if ((strobe_flags[i] & 3) == 0) begin
       strobes_expected_out++;
       status_stable = 1;
@@ -908,6 +924,7 @@
         tmg_sf_start = 16'(late_start + 8);
         @(negedge core_clk);
         tmg_sf_start = 16'(late_start + 16);
+        log_event(CNT_STROBE_DROPS, $realtime, $realtime + DROP_SPAN * core_period);
         @(negedge core_clk);
         tmg_sf_valid = 1'b0;
         tmg_sf_start = 16'(rand32());
@@ -1033,6 +1050,7 @@
   `include "tumen_btp_tb_case.svh"
   `include "tumen_btp_tb_tail.svh"
   `include "tumen_btp_tb_steps.svh"
+  `include "tumen_btp_tb_cntclr.svh"
 
   // Case files, clocks and the first resets are handled in a block of their own. Verilator splits
   // the long main sequence into C++ functions, and a fork that straddles a split does not compile.
@@ -1213,6 +1231,7 @@
                      reports_truncated, reports_dropped));
     check_counters();
     run_figures();
+    cntclr_after_case();
 
     if (disturbance == DISTURB_ALL_RST)
       final_resets();
@@ -1232,6 +1251,12 @@
     traffic_writes();
   end
 
+  initial begin : cntclr_traffic
+    #1.0;
+    wait (stream_go);
+    cntclr_in_traffic();
+  end
+
   initial begin : overflow
     #1.0;
     wait (stream_go);
--- a/tb/tumen_btp_tb_case.svh
+++ b/tb/tumen_btp_tb_case.svh
@@ -282,6 +282,7 @@
     status_stable = 0;
     disturbances++;
     epoch_losses++;
+    log_event(CNT_ALIGN_LOSSES, $realtime, $realtime + EVENT_SPAN);
     return;
   end
   line = rand_range(first + 20, first + 76);
@@ -318,12 +319,14 @@
 // final check counts from that value.
 task automatic overflow_stretch(input int i);
   int from_line;
+  real stretch_at;
   logic [31:0] losses;
   from_line = prev_start_line(i) + 100;
   while (min_done() < from_line) @(negedge core_clk);
   wait_outputs_before(i, strobe_line[i] - 200, $sformatf("overflow before strobe %0d", i));
 
   status_stable = 0;
+  stretch_at = $realtime;
   $display("overflow: core_clk at twice its period for 600 ns from line %0d", min_done());
   core_slow = 1;
   #600.0;
@@ -340,6 +343,7 @@
   ahb_run();
   losses = op_result[1];
   ahb_unlock();
+  log_event(CNT_ALIGN_LOSSES, stretch_at, $realtime, int'(losses) - epoch_losses, int'(losses) - epoch_losses);
   if (losses <= epoch_losses || losses > epoch_losses + 20)
     fail($sformatf("overflow: ALIGN_LOSSES is %0d, from %0d before the stretch", losses, epoch_losses));
   $display("overflow: %0d alignment losses, realigned at line %0d", losses - epoch_losses, min_done());
--- a/tb/tumen_btp_tb_cntclr.svh
+++ b/tb/tumen_btp_tb_cntclr.svh
@@ -0,0 +1,356 @@
+// CNTCLR writes of release 1.1 in traffic, around counted events and around the reset steps
+
+// one CNTCLR write that keeps the configuration; done is the end of its data phase
+task automatic cntclr_write(output real done);
+  ahb_lock();
+  @(negedge hclk);
+  op_clear();
+  op_add(1, ADDR_CTRL, expect_ctrl | 32'h8, 2, 0, 0, "");
+  ahb_run();
+  done = op_at[0] + 1.5 * hclk_period;
+  ahb_unlock();
+endtask
+
+// A CNTCLR write driven by hand inside a sequence that already holds the bus. The address and
+// data go out together, and the bus is left idle one cycle later.
+task automatic cntclr_drive(input logic [31:0] ctrl);
+  real at;
+  @(negedge hclk);
+  at = $realtime;
+  ahb_hsel   = 1'b1;
+  ahb_htrans = 2'b10;
+  ahb_haddr  = ADDR_CTRL;
+  ahb_hwrite = 1'b1;
+  ahb_hsize  = 3'd2;
+  ahb_hwdata = ctrl | 32'h8;
+  @(negedge hclk);
+  drive_idle();
+  cntclr_written(at, at + 1.5 * hclk_period);
+  if ($test$plusargs("counters_verbose"))
+    $display("%0.3f ns: CNTCLR write sampled at %0.3f, core reset from %0.3f to %0.3f", $realtime, at + 0.5 * hclk_period,
+             core_fell_at, core_rose_at);
+endtask
+
+// the five counters, read once the 40-cycle bound after the write has passed
+task automatic cntclr_read_all(input real done, input string when, output int values [5]);
+  wait_until(done + 80.0 + 2.0 * rand_range(0, 8));
+  ahb_lock();
+  @(negedge hclk);
+  op_clear();
+  for (int k = 0; k < 5; k++) op_add(0, ADDR_SUBFIELDS + 12'(4 * k), 0, 2, 0, 0, "");
+  ahb_run();
+  for (int k = 0; k < 5; k++) begin
+    values[k] = int'(op_result[k]);
+    judge_counter(k, op_result[k], op_at[k] + 1.5 * hclk_period, {counter_name[k], " ", when});
+  end
+  ahb_unlock();
+endtask
+
+// a strobe whose start has long left the deskew, dropped and counted
+task automatic late_strobe();
+  @(negedge core_clk);
+  tmg_sf_valid = 1'b1;
+  tmg_sf_awv   = 6'(rand32());
+  tmg_sf_start = 16'((8 * index_of_line(max_done() - 1) - 20000) & 16'hFFFF);
+  log_event(CNT_STROBE_DROPS, $realtime, $realtime + DROP_SPAN * core_period);
+  @(negedge core_clk);
+  tmg_sf_valid = 1'b0;
+  tmg_sf_start = 16'(rand32());
+endtask
+
+// Writes at random points of subfields during the case, and writes aimed at the completion of a
+// subfield. A subfield is picked only when no reset or disturbance follows it. In the
+// back-pressure run the writes are aimed at the expiry of the stalled reports instead.
+task automatic cntclr_in_traffic();
+  int  lines [4];
+  int  i;
+  int  count;
+  int  stalled;
+  int  values [5];
+  real done;
+
+  if (backpressure) begin
+    repeat (2) begin
+      while (stall_until_line == 0 && !passed && !failed) @(negedge core_clk);
+      stalled = rpt_index;
+      for (int n = 2; n <= 3 && stalled + n < num_reports; n++) begin
+        lines[0] = strobe_first[report_strobe[stalled + n]] + 16 + rand_range(-6, 1);
+        while (min_done() < lines[0]) @(negedge core_clk);
+        cntclr_write(done);
+        cntclr_read_all(done, $sformatf("after a CNTCLR at the expiry of report %0d", stalled + n - 2), values);
+      end
+      while (stall_until_line != 0) @(negedge core_clk);
+    end
+    return;
+  end
+
+  if (overflow_run)
+    while (!overflow_done) @(negedge core_clk);
+  count = 0;
+  for (int n = 0; n < 12 && count < 4; n++) begin
+    i = rand_range(1, num_strobes - 1);
+    if ((strobe_flags[i] & 3) != 0 || (i + 1 < num_strobes && (strobe_flags[i + 1] & ~1) != 0)) continue;
+    if (test_name == "ahb_reset" && i == num_strobes / 4) continue;
+    if (strobe_first[i] < min_done() + 20) continue;
+    lines[count] = strobe_first[i] + (count % 2 == 0 ? rand_range(10, 60) : rand_range(86, 97));
+    count++;
+  end
+  for (int a = 0; a < count; a++)
+    for (int b = a + 1; b < count; b++)
+      if (lines[b] < lines[a]) begin
+        i = lines[a];
+        lines[a] = lines[b];
+        lines[b] = i;
+      end
+  for (int n = 0; n < count; n++) begin
+    if (min_done() >= lines[n]) continue;
+    while (min_done() < lines[n]) @(negedge core_clk);
+    cntclr_write(done);
+    cntclr_read_all(done, $sformatf("after a CNTCLR on line %0d", lines[n]), values);
+  end
+endtask
+
+// A late strobe at a moving distance from the write, so that the clear falls before, in and
+// after the cycle that counts the drop. The distance follows the outcome, one core cycle and
+// a random fraction at a time, and so stays around the edge.
+task automatic sweep_strobe_drops(input int trials);
+  real offset;
+  real done;
+  int  values [5];
+  offset = 12.0;
+  for (int t = 0; t < trials; t++) begin
+    ahb_lock();
+    @(negedge hclk);
+    done = $realtime + 1.5 * hclk_period;
+    fork
+      begin
+        op_clear();
+        op_add(1, ADDR_CTRL, expect_ctrl | 32'h8, 2, 0, 0, "");
+        ahb_run();
+      end
+      begin
+        wait_until(done + offset);
+        late_strobe();
+      end
+    join
+    ahb_unlock();
+    cntclr_read_all(done, $sformatf("after a drop %0.1f ns after the CNTCLR", offset), values);
+    $display("cntclr: drop %0.1f ns after the write, counted %0s the clear", offset,
+             values[CNT_STROBE_DROPS] > 0 ? "after" : "before");
+    offset += (values[CNT_STROBE_DROPS] > 0 ? -1.0 : 1.0) * core_period * (1.0 + rand_real());
+    if (offset < -6.0) offset = -6.0;
+    if (offset > 40.0) offset = 40.0;
+  end
+endtask
+
+// Pairs of writes, one right after a SIGNS write (in the cycle of the launch that it starts) and
+// one later, before or after the core has taken it. A drop made before the pair must be cleared.
+// If the second write flipped the toggle back, the core would see no change. The config run
+// ends with two writes in consecutive cycles.
+task automatic cntclr_pairs(input int count, input bit back_to_back);
+  real done;
+  int  gap;
+  bit  signs;
+  int  values [5];
+  string what;
+  for (int p = 0; p < count; p++) begin
+    late_strobe();
+    #20.0;
+    gap = back_to_back && p == count - 1 ? 1 : rand_range(2, 24);
+    signs = p % 2 == 1 && gap > 1;
+    ahb_lock();
+    @(negedge hclk);
+    op_clear();
+    if (signs) op_add(1, ADDR_SIGNS, expect_signs, 2, 0, 0, "");
+    op_add(1, ADDR_CTRL, expect_ctrl | 32'h8, 2, 0, 0, "");
+    for (int k = 1; k < gap; k++) op_add(0, ADDR_ID, 0, 2, 1, id_value(), "ID between CNTCLR writes");
+    op_add(1, ADDR_CTRL, expect_ctrl | 32'h8, 2, 0, 0, "");
+    ahb_run();
+    done = op_at[op_count - 1] + 1.5 * hclk_period;
+    ahb_unlock();
+    what = $sformatf("after two CNTCLR writes %0d cycles apart", gap);
+    if (signs) what = {what, " behind a SIGNS write"};
+    cntclr_read_all(done, what, values);
+  end
+endtask
+
+// Alignment loss with a pending strobe, which the loss discards. Both count in the cycle after
+// the loss, so a clear puts both before it or both after it. The write moves against the lock
+// loss with the outcome, as in the drop sweep, and a marker realigns the lanes each time.
+task automatic sweep_alignment_losses(input int trials);
+  real offset;
+  real fall_at;
+  real done;
+  int  lane;
+  int  line;
+  int  values [5];
+  offset = -10.0;
+  for (int t = 0; t < trials; t++) begin
+    lane = rand_range(0, 3);
+
+    // pending strobe, far ahead of the deskew
+    @(negedge core_clk);
+    tmg_sf_valid = 1'b1;
+    tmg_sf_awv   = 6'(rand32());
+    tmg_sf_start = 16'((8 * index_of_line(max_done()) + 4000) & 16'hFFFF);
+    @(negedge core_clk);
+    tmg_sf_valid = 1'b0;
+    tmg_sf_start = 16'(rand32());
+    #20.0;
+
+    // lock low for four cycles, and the write around the loss
+    line = lane_done[lane] + 8;
+    fall_at = lane_drive_at[lane] + (line - lane_done[lane] + 1) * lane_period[lane];
+    lock_low_from[lane] = line;
+    lock_low_to[lane] = line + 4;
+    wait_until(fall_at + offset - 1.5 * hclk_period);
+    cntclr_write(done);
+    while (lane_done[lane] <= line) @(negedge core_clk);
+    log_event(CNT_ALIGN_LOSSES, lock_fell_at[lane], lock_fell_at[lane] + EVENT_SPAN);
+    log_event(CNT_STROBE_DROPS, lock_fell_at[lane], lock_fell_at[lane] + EVENT_SPAN);
+    cntclr_read_all(done, $sformatf("after a lock loss on lane %0d %0.1f ns after a CNTCLR", lane, lock_fell_at[lane] - done),
+                    values);
+    if (values[CNT_ALIGN_LOSSES] != values[CNT_STROBE_DROPS])
+      fail($sformatf("lock loss %0.1f ns after a CNTCLR: ALIGN_LOSSES %0d and STROBE_DROPS %0d, so the loss and its discarded strobe fell on different sides of the clear",
+                     lock_fell_at[lane] - done, values[CNT_ALIGN_LOSSES], values[CNT_STROBE_DROPS]));
+    $display("cntclr: lock loss on lane %0d %0.1f ns after the write, loss and discard counted %0s the clear",
+             lane, lock_fell_at[lane] - done, values[CNT_ALIGN_LOSSES] > 0 ? "after" : "before");
+    offset += (values[CNT_ALIGN_LOSSES] > 0 ? 1.0 : -1.0) * hclk_period * (0.5 + rand_real());
+    if (offset < -60.0) offset = -60.0;
+    if (offset > 30.0) offset = 30.0;
+
+    // realign on a marker after 16 cycles of lock
+    tail_marker_line = max_done() + 12;
+    if (tail_marker_line < line + 26) tail_marker_line = line + 26;
+    while (min_done() < tail_marker_line + 20) @(negedge core_clk);
+    repeat (80) @(negedge core_clk);
+    lock_low_from[lane] = -1;
+    lock_low_to[lane] = -1;
+    ahb_check(ADDR_STATUS, status_running(), "STATUS after the realignment of a CNTCLR trial");
+  end
+endtask
+
+// STROBE_DROPS to saturation with a late strobe in every cycle, then a clear and a fresh count.
+// Each start is taken from the current line, because the sample index wraps in 64 us.
+task automatic saturate_strobe_drops();
+  real from;
+  real done;
+  int  values [5];
+  watchdog_at += 80000.0;
+  @(negedge core_clk);
+  from = $realtime;
+  tmg_sf_valid = 1'b1;
+  for (int k = 0; k < 65540; k++) begin
+    tmg_sf_awv   = 6'(k);
+    tmg_sf_start = 16'((8 * index_of_line(max_done() - 1) - 20000) & 16'hFFFF);
+    @(negedge core_clk);
+  end
+  tmg_sf_valid = 1'b0;
+  log_event(CNT_STROBE_DROPS, from, $realtime + DROP_SPAN * core_period, 65540, 65540);
+  repeat (100) @(negedge core_clk);
+  ahb_check(ADDR_STROBE_DROPS, 32'hFFFF, "STROBE_DROPS after 65540 drops");
+  cntclr_write(done);
+  cntclr_read_all(done, "after a CNTCLR at saturation", values);
+  repeat (3) late_strobe();
+  repeat (100) @(negedge core_clk);
+  ahb_check(ADDR_STROBE_DROPS, 32'h3, "STROBE_DROPS after three drops that follow a clear at saturation");
+endtask
+
+// after the case and its counter checks
+task automatic cntclr_after_case();
+  int values [5];
+  real done;
+  status_stable = 0;
+  sweep_strobe_drops(12);
+  if (test_name == "config" || test_name == "workload" || test_name == "skew")
+    cntclr_pairs(test_name == "config" ? 16 : 6, test_name == "config");
+  if (test_name == "lockloss")
+    sweep_alignment_losses(16);
+  if (test_name == "lane_reset")
+    sweep_alignment_losses(8);
+  if (test_name == "strobes")
+    saturate_strobe_drops();
+
+  // the counts since the last clear, once every event has settled
+  repeat (200) @(negedge core_clk);
+  ahb_lock();
+  @(negedge hclk);
+  op_clear();
+  for (int k = 0; k < 5; k++) op_add(0, ADDR_SUBFIELDS + 12'(4 * k), 0, 2, 1, 0, {counter_name[k], " after the CNTCLR trials"});
+  ahb_run();
+  ahb_unlock();
+  status_stable = 1;
+  $display("cntclr: %0d CNTCLR writes, %0d counter reads judged", cntclr_writes, counter_reads);
+endtask
+
+// Reset steps: a CNTCLR write before, during or just after each step's reset. The offsets
+// are in ns from the slot time, and codes from 101 place the write in the first cycles after
+// an AHB reset, in the sequence that checks SUBFIELDS there.
+real cntclr_core_offsets [13] = '{-8.0, -3.0, 0.0, 2.0, 4.0, 7.0, 10.0, 13.0, 16.0, 18.0, 20.0, 24.0, 30.0};
+real cntclr_both_offsets [12] = '{-8.0, -3.0, 0.0, 2.0, 4.0, 7.0, 10.0, 11.0, 12.0, 103.0, 104.0, 111.0};
+real cntclr_ahb_offsets  [12] = '{-6.0, -2.0, 0.0, 3.0, 5.0, 101.0, 102.0, 103.0, 103.0, 103.0, 104.0, 111.0};
+int  cntclr_order [64];
+int  cntclr_order_size;
+int  cntclr_steps_done;
+
+task automatic step_reset_and_cntclr(input real at, input bit after_writes);
+  real offset;
+  int  n;
+  if (cntclr_order_size == 0) begin
+    cntclr_order_size = step_kind == STEP_CORE ? 13 : 12;
+    for (int k = 0; k < cntclr_order_size; k++) cntclr_order[k] = k;
+    shuffle(cntclr_order, cntclr_order_size);
+  end
+  n = cntclr_order[cntclr_steps_done % cntclr_order_size];
+  cntclr_steps_done++;
+  case (step_kind)
+    STEP_CORE: offset = cntclr_core_offsets[n];
+    STEP_BOTH: offset = cntclr_both_offsets[n];
+    default:   offset = cntclr_ahb_offsets[n];
+  endcase
+  if (offset > 100.0) begin
+    cntclr_after_ahb = int'(offset);
+    step_reset_at(at);
+    return;
+  end
+  fork
+    step_reset_at(at);
+    begin
+      while (after_writes && !step_bus_free) @(negedge hclk);
+      wait_until(at + offset);
+      cntclr_drive(step_kind == STEP_CORE ? expect_ctrl : 32'h1);
+    end
+    if (step_kind != STEP_AHB) drops_after_core_reset();
+  join
+endtask
+
+// When a CNTCLR write came just before or during the core reset, late strobes are dropped from
+// the first cycle that takes a strobe. The first drops come before a clear can act. A flip
+// that the core takes after the reset as its resynchronizing transfer must not clear them, and
+// one that waited through the reset must.
+task automatic drops_after_core_reset();
+  @(negedge core_rst_n);
+  @(posedge core_rst_n);
+  repeat (2) @(negedge core_clk);
+  if (cntclr_held_until != core_rose_at && !(cntclr_taken_at > core_fell_at - 12.0 && cntclr_taken_at < core_rose_at))
+    return;
+  cntclr_epoch = 1;
+  for (int k = 0; k < 12; k++) begin
+    tmg_sf_valid = 1'b1;
+    tmg_sf_awv   = 6'(rand32());
+    tmg_sf_start = 16'((8 * index_of_line(max_done() - 1) - 20000) & 16'hFFFF);
+    log_event(CNT_STROBE_DROPS, $realtime, $realtime + DROP_SPAN * core_period);
+    @(negedge core_clk);
+  end
+  tmg_sf_valid = 1'b0;
+  tmg_sf_start = 16'(rand32());
+  $display("%0.3f ns: 12 late strobes after the %s, with a CNTCLR written before or during it", $realtime, step_text);
+endtask
+
+// the alignment loss on the steps case's first marker
+task automatic first_marker_loss();
+  real from;
+  from = core_rise_at;
+  while (min_done() < line_base + 1) @(negedge core_clk);
+  log_event(CNT_ALIGN_LOSSES, from, $realtime + EVENT_SPAN);
+endtask
--- a/tb/tumen_btp_tb_counters.svh
+++ b/tb/tumen_btp_tb_counters.svh
@@ -0,0 +1,323 @@
+// Expected counter ranges of tumen_btp_tb from an event log, for release 1.1's CTRL.CNTCLR
+
+localparam int CNT_SUBFIELDS     = 0;
+localparam int CNT_STROBE_DROPS  = 1;
+localparam int CNT_REPORT_DROPS  = 2;
+localparam int CNT_REPORT_TRUNCS = 3;
+localparam int CNT_ALIGN_LOSSES  = 4;
+
+// The clear acts at most 31 ns after the write's data phase. A snapshot is taken to be at most
+// 40 ns old, and a clear that waits for the resynchronizing transfer after a reset is taken to
+// act within 100 ns of the reset's end. A subfield completion, an expiry or an alignment loss is
+// counted within 150 ns of the line or lane edge that the testbench sees.
+localparam real CLEAR_DELAY   = 31.0;
+localparam real SNAPSHOT_AGE  = 40.0;
+localparam real RESYNC_WINDOW = 100.0;
+localparam real EVENT_SPAN    = 150.0;
+
+// After a core reset the hclk side has to see the reset end, and the core has to take and
+// acknowledge the resynchronizing transfer, before the flip can go. Each step takes two hclk
+// edges at least, so such a clear cannot act in the first 8 ns.
+localparam real RESYNC_EARLIEST = 8.0;
+
+// A strobe driven on a falling edge is registered, checked in the next cycle and counted in
+// the cycle after that, so a drop counts within four core cycles.
+localparam real DROP_SPAN = 4.0;
+
+localparam int MAX_EVENTS = 16384;
+localparam int MAX_MARKS  = 8192;
+
+localparam int MARK_ZERO   = 0;
+localparam int MARK_CLEAR  = 1;
+localparam int MARK_MAYBE  = 2;
+localparam int MARK_ANCHOR = 3;
+
+string counter_name [5] = '{"SUBFIELDS", "STROBE_DROPS", "REPORT_DROPS", "REPORT_TRUNCS", "ALIGN_LOSSES"};
+
+// events, each somewhere in [lo, hi] and worth least to most counts
+int  event_count;
+int  event_counter [MAX_EVENTS];
+real event_lo      [MAX_EVENTS];
+real event_hi      [MAX_EVENTS];
+int  event_least   [MAX_EVENTS];
+int  event_most    [MAX_EVENTS];
+
+// zeroing points and read values; counter -1 stands for all five
+int  mark_count;
+int  mark_kind    [MAX_MARKS];
+int  mark_counter [MAX_MARKS];
+real mark_lo      [MAX_MARKS];
+real mark_hi      [MAX_MARKS];
+int  mark_value   [MAX_MARKS];
+
+// a CNTCLR write since the last core reset
+bit  cntclr_epoch;
+int  cntclr_writes;
+int  counter_reads;
+int  cntclr_after_core;
+real cntclr_held_until;
+real cntclr_taken_at;
+real strobe_driven_at;
+real core_fell_at;
+real core_rose_at;
+real ahb_fell_at;
+real ahb_rose_at;
+
+// every lane has driven line n - 1 at reached_at[n]
+localparam int MAX_REACHED = 131072;
+real reached_at [MAX_REACHED];
+int  reached_count;
+int  subfields_logged;
+real subfield_done_at [MAX_REPORTS];
+
+function automatic int counter_of(input logic [11:0] addr);
+  case (addr)
+    ADDR_SUBFIELDS:     return CNT_SUBFIELDS;
+    ADDR_STROBE_DROPS:  return CNT_STROBE_DROPS;
+    ADDR_REPORT_DROPS:  return CNT_REPORT_DROPS;
+    ADDR_REPORT_TRUNCS: return CNT_REPORT_TRUNCS;
+    ADDR_ALIGN_LOSSES:  return CNT_ALIGN_LOSSES;
+    default:            return -1;
+  endcase
+endfunction
+
+task automatic log_event(input int counter, input real lo, input real hi, input int least = 1, input int most = 1);
+  if (event_count >= MAX_EVENTS) fail("counter log full");
+  event_counter[event_count] = counter;
+  event_lo[event_count] = lo;
+  event_hi[event_count] = hi;
+  event_least[event_count] = least;
+  event_most[event_count] = most;
+  event_count++;
+endtask
+
+task automatic add_mark(input int kind, input int counter, input real lo, input real hi, input int value);
+  if (mark_count >= MAX_MARKS) fail("counter marks full");
+  mark_kind[mark_count] = kind;
+  mark_counter[mark_count] = counter;
+  mark_lo[mark_count] = lo;
+  mark_hi[mark_count] = hi;
+  mark_value[mark_count] = value;
+  mark_count++;
+endtask
+
+function automatic bit low_at(input real fell, input real rose, input real at);
+  return fell <= at && !(rose > fell && rose <= at);
+endfunction
+
+// range of counter k from mark m, for a snapshot taken in [a, b]
+function automatic void mark_range(input int m, input int k, input real a, input real b, output int least, output int most);
+  least = mark_value[m];
+  most = mark_value[m];
+  for (int e = 0; e < event_count; e++) begin
+    if (event_counter[e] != k) continue;
+    if (event_lo[e] >= mark_hi[m] && event_hi[e] <= a) least += event_least[e];
+    if (event_hi[e] >= mark_lo[m] && event_lo[e] <= b) most += event_most[e];
+  end
+  if (least > 65535) least = 65535;
+  if (most > 65535) most = 65535;
+endfunction
+
+// A mark counts for certain when it is done before the earliest snapshot time. Later marks, and
+// clears that may or may not act, widen the range.
+function automatic void counter_range(input int k, input real a, input real b, output int least, output int most);
+  int last;
+  int low;
+  int high;
+  last = -1;
+  for (int m = mark_count - 1; m >= 0 && last < 0; m--)
+    if ((mark_counter[m] < 0 || mark_counter[m] == k) && mark_kind[m] != MARK_MAYBE && mark_hi[m] <= a)
+      last = m;
+  least = 0;
+  most = 65535;
+  if (last < 0) return;
+  mark_range(last, k, a, b, least, most);
+  for (int m = last + 1; m < mark_count; m++) begin
+    if (!(mark_counter[m] < 0 || mark_counter[m] == k) || mark_lo[m] > b) continue;
+    mark_range(m, k, a, b, low, high);
+    if (low < least) least = low;
+    if (high > most) most = high;
+  end
+endfunction
+
+// A read whose data phase ends at b shows a snapshot from up to SNAPSHOT_AGE before it. The
+// status registers keep the last snapshot through a core reset, and a snapshot request waits
+// through an AHB reset.
+function automatic void snapshot_window(input real b_in, output real a, output real b);
+  b = b_in;
+  a = b - SNAPSHOT_AGE - 1.5 * hclk_period;
+  if (low_at(core_fell_at, core_rose_at, b)) begin
+    b = core_fell_at + 3.0 * core_period;
+    a = core_fell_at - SNAPSHOT_AGE;
+  end else if (b < core_rose_at + RESYNC_WINDOW && core_fell_at - SNAPSHOT_AGE < a) begin
+    a = core_fell_at - SNAPSHOT_AGE;
+  end
+  if (b < ahb_rose_at + RESYNC_WINDOW && ahb_fell_at - SNAPSHOT_AGE < a)
+    a = ahb_fell_at - SNAPSHOT_AGE;
+endfunction
+
+// Judges one counter read and keeps its value for later reads. A value is kept only when no
+// clear can still be on its way, since the snapshot may come from either side of it.
+task automatic judge_counter(input int k, input logic [31:0] value, input real data_end, input string when);
+  real a;
+  real b;
+  int  least;
+  int  most;
+  bit  settled;
+  snapshot_window(data_end, a, b);
+  counter_range(k, a, b, least, most);
+  counter_reads++;
+  if ($test$plusargs("counters_verbose"))
+    $display("%0.3f ns: %s = %0d, range %0d to %0d (snapshot %0.1f to %0.1f)", $realtime, when, value, least, most, a, b);
+  if (value[31:16] !== 16'h0 || int'(value) < least || int'(value) > most)
+    fail($sformatf("%s is %0d, %0d to %0d expected since the last CNTCLR", when, value, least, most));
+  settled = 1;
+  for (int m = 0; m < mark_count; m++)
+    if (mark_kind[m] != MARK_ANCHOR && mark_hi[m] > a) settled = 0;
+  if (settled) add_mark(MARK_ANCHOR, k, a, b, int'(value));
+endtask
+
+// A CNTCLR write, sampled at at + hclk/2, with its data phase ending at done
+task automatic cntclr_written(input real at, input real done);
+  real sampled;
+  real earliest;
+  real latest;
+  sampled = at + 0.5 * hclk_period;
+  cntclr_writes++;
+
+  // AHB reset: the first two edges after the port falls may still take the write
+  if (low_at(ahb_fell_at, ahb_rose_at, sampled) || sampled <= ahb_rose_at + 2.0 * hclk_period + 0.01) begin
+    if (sampled <= ahb_fell_at + 2.0 * hclk_period + 0.01)
+      add_mark(MARK_MAYBE, -1, at, done + CLEAR_DELAY, 0);
+    return;
+  end
+
+  cntclr_taken_at = sampled;
+
+  // core reset: a write in its first three hclk cycles may be taken as the resynchronizing
+  // transfer, a later one clears once after the reset
+  if (low_at(core_fell_at, core_rose_at, sampled)) begin
+    if (sampled <= core_fell_at + 3.0 * hclk_period + 0.01) begin
+      if (cntclr_after_core == 0) cntclr_after_core = 1;
+    end else begin
+      cntclr_after_core = 2;
+    end
+    if (core_rose_at > sampled) begin
+      add_mark(cntclr_after_core == 2 ? MARK_CLEAR : MARK_MAYBE, -1, core_rose_at + RESYNC_EARLIEST,
+               core_rose_at + RESYNC_WINDOW, 0);
+      cntclr_epoch = 1;
+      cntclr_after_core = 0;
+    end
+    return;
+  end
+
+  cntclr_epoch = 1;
+  earliest = at;
+  if (earliest < core_rose_at + RESYNC_EARLIEST) earliest = core_rose_at + RESYNC_EARLIEST;
+  latest = done + CLEAR_DELAY;
+  if (sampled < core_rose_at + RESYNC_WINDOW && core_rose_at + RESYNC_WINDOW > latest)
+    latest = core_rose_at + RESYNC_WINDOW;
+  if (sampled < ahb_rose_at + RESYNC_WINDOW && ahb_rose_at + RESYNC_WINDOW > latest)
+    latest = ahb_rose_at + RESYNC_WINDOW;
+  add_mark(ahb_fell_at > sampled ? MARK_MAYBE : MARK_CLEAR, -1, earliest, latest, 0);
+
+  // a reset that began between the sampling edge and now
+  if (core_fell_at > sampled) begin
+    if (core_rose_at > core_fell_at)
+      add_mark(MARK_MAYBE, -1, core_rose_at + RESYNC_EARLIEST, core_rose_at + RESYNC_WINDOW, 0);
+    else if (cntclr_after_core == 0)
+      cntclr_after_core = 1;
+  end
+endtask
+
+// resets at the ports
+// A flip still on its way when the core reset acts may leave behind the write's own transfer,
+// with the old toggle. The core then resynchronizes on that one and clears on the flip after
+// the reset, so such a write may clear once after the reset.
+always @(core_rst_n) begin
+  if (core_rst_n === 1'b0) begin
+    core_fell_at = $realtime;
+    for (int m = 0; m < mark_count; m++)
+      if (mark_kind[m] == MARK_CLEAR && mark_hi[m] > $realtime && cntclr_after_core == 0) cntclr_after_core = 1;
+  end else if (core_rst_n === 1'b1) begin
+    core_rose_at = $realtime;
+    add_mark(MARK_ZERO, -1, core_fell_at, $realtime + 3.0 * core_period, 0);
+    cntclr_epoch = 0;
+    if (cntclr_after_core > 0) begin
+      add_mark(cntclr_after_core == 2 ? MARK_CLEAR : MARK_MAYBE, -1, $realtime + RESYNC_EARLIEST,
+               $realtime + RESYNC_WINDOW, 0);
+      cntclr_epoch = 1;
+      cntclr_held_until = $realtime;
+    end
+    cntclr_after_core = 0;
+  end
+end
+
+// A clear that may still be on its way when the AHB reset acts may be lost
+always @(ahb_hresetn) begin
+  if (ahb_hresetn === 1'b0) begin
+    ahb_fell_at = $realtime;
+    for (int m = 0; m < mark_count; m++)
+      if (mark_kind[m] == MARK_CLEAR && mark_hi[m] > $realtime) mark_kind[m] = MARK_MAYBE;
+  end else if (ahb_hresetn === 1'b1) begin
+    ahb_rose_at = $realtime;
+  end
+end
+
+// Lines reached by every lane, and the subfields that complete there. A subfield is complete
+// when the deskew releases its last sample, which is on line start + 95 or start + 96.
+always @(negedge core_clk) begin
+  while (reached_count < min_done() && reached_count + 1 < MAX_REACHED) begin
+    reached_count++;
+    reached_at[reached_count] = $realtime;
+  end
+  while (!free_mode && subfields_logged < num_reports &&
+         min_done() >= line_base + strobe_first[report_strobe[subfields_logged]] + 96) begin
+    subfield_done_at[subfields_logged] = $realtime;
+    log_event(CNT_SUBFIELDS, $realtime, $realtime + EVENT_SPAN);
+    subfields_logged++;
+  end
+end
+
+function automatic real reached(input int line);
+  if (line <= 0) return 0.0;
+  if (line > reached_count) return 1.0e12;
+  return reached_at[line];
+endfunction
+
+// A report expires when the subfield after next writes its first block 1 word, on its start
+// line + 16. Without that subfield in the case the window runs from the report's own subfield
+// to the moment the testbench saw the outcome.
+task automatic log_expiry(input int counter, input int r);
+  real lo;
+  real hi;
+  lo = subfield_done_at[r];
+  hi = $realtime;
+  if (r + 2 < num_reports && report_epoch[r + 2] == report_epoch[r] &&
+      reached(line_base + strobe_first[report_strobe[r + 2]] + 17) <= $realtime) begin
+    lo = reached(line_base + strobe_first[report_strobe[r + 2]] + 16);
+    hi = reached(line_base + strobe_first[report_strobe[r + 2]] + 17) + EVENT_SPAN;
+  end
+  log_event(counter, lo, hi);
+endtask
+
+initial begin
+  event_count = 0;
+  mark_count = 0;
+  cntclr_epoch = 0;
+  cntclr_writes = 0;
+  counter_reads = 0;
+  cntclr_after_core = 0;
+  core_fell_at = 0.0;
+  core_rose_at = -1.0e9;
+  ahb_fell_at = 0.0;
+  ahb_rose_at = -1.0e9;
+  reached_count = 0;
+  cntclr_held_until = -1.0;
+  cntclr_taken_at = -1.0e9;
+  subfields_logged = 0;
+end
+
+// CNTCLR writes that the reset steps place around their resets
+int  cntclr_after_ahb;
+bit  step_bus_free = 1;
--- a/tb/tumen_btp_tb_steps.svh
+++ b/tb/tumen_btp_tb_steps.svh
@@ -153,22 +153,49 @@
 // testbench reads SUBFIELDS in eight cycles from that first one, and the configuration, which is
 // back at its reset values.
 task automatic check_after_ahb_reset(input real released_at, input bit core_too);
-  int subfields;
+  int  subfields;
+  int  code;
+  real at;
   subfields = core_too ? 0 : rpt_index - reports_at_reset;
-  wait_until(released_at + 2.0 * hclk_period);
-  @(negedge hclk);
+  code = cntclr_after_ahb;
+  cntclr_after_ahb = 0;
+
+  // A CNTCLR write in the first or second cycle after the reset is ignored, and one in the
+  // third cycle or later is taken (release 1.1).
+  if (code == 101) begin
+    wait_until(released_at);
+  end else if (code == 102) begin
+    wait_until(released_at + hclk_period);
+    @(negedge hclk);
+  end else begin
+    wait_until(released_at + 2.0 * hclk_period);
+    @(negedge hclk);
+  end
   op_clear();
-  for (int k = 0; k < 8; k++)
+  if (code == 101 || code == 102 || code == 103)
+    op_add(1, ADDR_CTRL, 32'h9, 2, 0, 0, "");
+  if (code == 101)
+    op_add(0, ADDR_ID, 0, 2, 1, 32'h0, {"ID read in the second hclk cycle after the ", step_text});
+  for (int k = 0; k < 8; k++) begin
     op_add(0, ADDR_SUBFIELDS, 0, 2, 0, 0, "");
+    if ((code == 104 && k == 0) || (code == 111 && k == 7))
+      op_add(1, ADDR_CTRL, 32'h9, 2, 0, 0, "");
+  end
   op_add(0, ADDR_CTRL, 0, 2, 1, 32'h1, {"CTRL after the ", step_text});
   op_add(0, ADDR_SIGNS, 0, 2, 1, 32'h0, {"SIGNS after the ", step_text});
   op_add(0, ADDR_FOLD, 0, 2, 1, 32'h3, {"FOLD after the ", step_text});
   op_add(0, ADDR_TRACK, 0, 2, 1, 32'h242, {"TRACK after the ", step_text});
   ahb_run();
-  for (int k = 0; k < 8; k++)
-    if (op_result[k] !== 32'(subfields))
+  for (int k = 0; k < op_count; k++) begin
+    if (op_write[k] || op_addr[k] != ADDR_SUBFIELDS) continue;
+    at = op_at[k] + 1.5 * hclk_period;
+    if (cntclr_epoch)
+      judge_counter(CNT_SUBFIELDS, op_result[k], at,
+                    $sformatf("SUBFIELDS read %0.0f ns after the %s", at - released_at, step_text));
+    else if (op_result[k] !== 32'(subfields))
       fail($sformatf("SUBFIELDS read %0d hclk cycles after the %s is 0x%08h, %0d expected",
-                     k + 3, step_text, op_result[k], subfields));
+                     int'((op_at[k] - released_at) / hclk_period) + 1, step_text, op_result[k], subfields));
+  end
   set_defaults();
 endtask
 
@@ -191,7 +218,9 @@
   ahb_run();
   losses = op_result[4];
   ahb_unlock();
-  if (losses < expect_losses || losses > expect_losses + maybe_losses)
+  if (cntclr_epoch)
+    judge_counter(CNT_ALIGN_LOSSES, losses, op_at[4] + 1.5 * hclk_period, {"ALIGN_LOSSES ", when});
+  else if (losses < expect_losses || losses > expect_losses + maybe_losses)
     fail($sformatf("ALIGN_LOSSES %s is %0d, %0d expected%s", when, losses, expect_losses,
                    maybe_losses > 0 ? $sformatf(" (or %0d)", expect_losses + maybe_losses) : ""));
   expect_losses = int'(losses);
@@ -241,16 +270,18 @@
   // restart, new configuration and the step
   restart_at = 0.0;
   ahb_lock();
+  step_bus_free = 0;
   fork
     begin
       restart_crossings(1, 0.0, restart_at);
       op_clear();
       queue_step_writes(i);
       ahb_run();
+      step_bus_free = 1;
     end
     begin
       wait (restart_at > 0.0);
-      step_reset_at(restart_at + TRANSFER_CORE_AT + slot * core_period);
+      step_reset_and_cntclr(restart_at + TRANSFER_CORE_AT + slot * core_period, 1);
     end
   join
   if (step_kind == STEP_BOTH)
@@ -289,7 +320,7 @@
   op_clear();
   queue_step_writes(i);
   ahb_run();
-  ahb_reset_at(restart_at + hclk_period * (TRANSFER_HCLK_AT + slot) - 0.5 * hclk_period);
+  step_reset_and_cntclr(restart_at + hclk_period * (TRANSFER_HCLK_AT + slot) - 0.5 * hclk_period, 0);
   check_after_ahb_reset(ahb_released_at, 0);
   ahb_unlock();
   if (min_done() >= line_base + strobe_line[i])
@@ -326,6 +357,7 @@
   // counters with the lane out
   while (lane_done[lane] < line_base + marker - 16) @(negedge core_clk);
   expect_losses++;
+  log_event(CNT_ALIGN_LOSSES, lock_fell_at[lane], lock_fell_at[lane] + EVENT_SPAN);
   check_step_counters($sformatf("before step %0d", step_count), 32'h3C & ~(32'h4 << lane));
 
   // the step
@@ -333,9 +365,9 @@
   ready_at = lane_drive_at[lane] + (line_base + marker - (lane_done[lane] - 1) + 0.5) * lane_period[lane];
   ahb_lock();
   if (step_kind == STEP_AHB)
-    step_reset_at(ready_at + 2.0 * slot - 0.5 * hclk_period);
+    step_reset_and_cntclr(ready_at + 2.0 * slot - 0.5 * hclk_period, 0);
   else
-    step_reset_at(ready_at + slot * core_period - 0.5 * core_period);
+    step_reset_and_cntclr(ready_at + slot * core_period - 0.5 * core_period, 0);
   if (step_kind != STEP_CORE)
     check_after_ahb_reset(ahb_released_at, step_kind == STEP_BOTH);
   ahb_unlock();
@@ -371,6 +403,7 @@
   // counters with the lane out
   while (lane_done[lane] < line_base + marker - 16) @(negedge core_clk);
   expect_losses++;
+  log_event(CNT_ALIGN_LOSSES, lock_fell_at[lane], lock_fell_at[lane] + EVENT_SPAN);
   check_step_counters($sformatf("before step %0d", step_count), 32'h3C & ~(32'h4 << lane));
 
   // restart and new configuration; the lane resets itself on its slot line
@@ -387,8 +420,10 @@
   // head and the other lanes have discarded at least 13 older words, one a cycle, so a lane reset
   // seen before then costs no alignment loss. One seen later may or may not end the alignment.
   lost_at = ready_at + (slot + 2) * lane_period[lane] + 2.0 * core_period;
-  if (lost_at > ready_at + 3.0 * lane_period[lane] + 15.0 * core_period)
+  if (lost_at > ready_at + 3.0 * lane_period[lane] + 15.0 * core_period) begin
     maybe_losses = 1;
+    log_event(CNT_ALIGN_LOSSES, ready_at + (slot - 1) * lane_period[lane], lost_at + EVENT_SPAN, 0, 1);
+  end
 endtask
 
 // All steps of the run's kind, after the run's own case
@@ -419,6 +454,7 @@
   load_case();
   derive_case();
   tail_marker_line = -1;
+  subfields_logged = 0;
 
   // clear core and the case's configuration
   @(negedge core_clk);
@@ -426,6 +462,9 @@
   repeat (CORE_RESET_CYCLES) @(negedge core_clk);
   core_rst_n = 1'b1;
   core_rise_at = $realtime;
+  fork
+    first_marker_loss();
+  join_none
   repeat (40) @(negedge hclk);
   write_config();
   watchdog_at = $realtime + (num_lines + 2500) * 4.6 + 40000.0;
@@ -505,4 +544,5 @@
   #40.0;
   check_step_counters("after the last step");
   $display("steps: %0d steps of the %s, %0d subfields checked", step_count, step_kind_text(), num_reports);
+  $display("cntclr: %0d CNTCLR writes, %0d counter reads judged", cntclr_writes, counter_reads);
 endtask
