--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -78,6 +78,8 @@
     phase: float = 0.0
     edge: float = 0.0
     confirmed: bool = True
+    dispersion: tuple = (0.0, 0.0)
+    classified: bool = True
     taps: tuple = ()
 
 
@@ -87,12 +89,15 @@
     settings: model.Settings
     variant: str = "good"
     note: str = ""
+    clamps: bool = False
     tune: object = None
     rng: object = None
 
 
-def make_settings(joint=False, pucch=0, budget=BUDGET_DEFAULT, share=SHARE_THRESHOLD):
+def make_settings(joint=False, pucch=0, budget=BUDGET_DEFAULT, share=SHARE_THRESHOLD, pilot_shift=None):
     ctrl = CTRL_ENABLE | (2 if joint else 0) | (pucch << 8)
+    if pilot_shift is not None:
+        ctrl = (ctrl & ~0xF0000) | (pilot_shift << 16)
     return model.Settings(ctrl, DET_THRESHOLD, share, budget)
 
 
@@ -135,6 +140,11 @@
                 else:
                     value = np.fft.fft(qam(user.order, size, rng, user.edge)) / math.sqrt(size)
                 rotation = np.exp(2j * np.pi * user.offset_hz * symbol * SYMBOL_TIME)
+                if user.dispersion[slot]:
+                    # the delay sweeps over this share of a cyclic-shift window across the allocation
+                    sweep = user.dispersion[slot] * size / 12
+                    n = np.arange(size)
+                    rotation = rotation * np.exp(-1j * np.pi * sweep * n * n / (size * size))
                 if occupied[symbol, lo:hi].any():
                     raise ValueError("users overlap")
                 grid[symbol, lo:hi] = value * gain * rotation
@@ -177,7 +187,7 @@
         s0, s1 = user.starts
         inside = [s is not None and p <= s and s + user.blocks <= model.BLOCKS - p for s in (s0, s1)]
         checked = TRUTH_FIELDS if user.kind != "unmatched" else ("start", "blocks", "single", "slot")
-        if not user.confirmed:
+        if not user.confirmed or not user.classified:
             # at a low signal-to-noise ratio the decided order is not the placed one
             checked = tuple(name for name in checked if name != "mod")
         if s0 is not None and s0 == s1:
@@ -205,6 +215,8 @@
 def evm_bound(user):
     # a symbol on a slicer threshold is half a level spacing off the grid
     edge = 4096 * user.edge / (2 * (model.ORDERS[user.order] ** 2 - 1) / 3) if user.edge else 0
+    if not user.classified:
+        return 255
     return int(4096 * 3 / 10 ** (user.snr_db / 10) + edge) + 4
 
 
@@ -665,6 +677,35 @@
 }
 
 
+def strong_user(rng, start, group, sequence, flat):
+    # Saturated pilots through a channel whose delay sweeps over 0.6 of window 0
+    # put about 2.2e9 into that window's metric in each slot.  A flat channel in
+    # slot 1 gives a single peak of 2^31 instead, so that the first add of the
+    # window crosses full scale, where a swept one crosses it within the window.
+    # The data clip at 10 bits, and a channel that differs between the slots
+    # defeats the frequency correction, so the order and EVM are not checked.
+    return random_user(rng, 25, start, order=0, groups=(group, group), sequences=(sequence, sequence),
+                       shifts=(0, 0), amplitude=400.0, snr_db=40.0, phase=math.pi / 4,
+                       dispersion=(0.6, 0.0 if flat else 0.6), classified=False)
+
+
+def case_eco_saturate(rng):
+    plain = make_settings()
+    strong = make_settings(joint=True, share=0xC0, pilot_shift=6)
+    mixed = [strong_user(rng, 0, 4, 0, True), random_user(rng, 20, 78, order=1, groups=(21, 21), sequences=(1, 1), shifts=(5, 5))]
+    return [Subframe(small_pair(rng), plain, note="two users, no metric near full scale"),
+            Subframe(mixed, strong, clamps=True,
+                     note="joint mode, PILOT_SHIFT 6: a 25-block user whose window 0 clamps, and a 20-block user"),
+            Subframe(small_pair(rng), plain, note="two users after the clamp"),
+            Subframe([strong_user(rng, 40, 12, 1, False)], strong, clamps=True,
+                     note="one 25-block user whose window 0 clamps within the window"),
+            Subframe([strong_user(rng, 60, 23, 0, True)], strong, clamps=True,
+                     note="one 25-block user whose window 0 clamps at its first add in slot 1")]
+
+
+CASES["eco_saturate"] = (120, case_eco_saturate)
+
+
 # writing
 
 def describe_user(user):
@@ -679,6 +720,8 @@
         extra.append("offset %+.0f Hz" % user.offset_hz)
     if user.cover:
         extra.append("cover code [1 -1]")
+    if any(user.dispersion):
+        extra.append("delay sweep %.1f/%.1f of a window" % user.dispersion)
     if user.taps:
         extra.append("three-tap channel, tap phases " + " ".join("%.3f" % v for v in user.taps))
     return "%s, %d blocks, %s, rms %.1f, SNR %.1f dB, phase %.3f%s; %s" % (
@@ -698,6 +741,8 @@
         notes.append("pilots match no base sequence, so the record is unconfirmed")
     if not user.confirmed:
         notes.append("share below SHARE_THRESHOLD, so the record is unconfirmed")
+    if not user.classified:
+        notes.append("clipped data or a channel that differs between the slots, so the order and EVM are not checked")
     return notes
 
 
@@ -747,6 +792,11 @@
         return subframes[n].settings
 
     records, counts, processors = model.run_case(beats, lookup, hold)
+    wrapped = []
+    if any(sub.clamps for sub in subframes):
+        model.CLAMP = False
+        wrapped, _, _ = model.run_case(beats, lookup, hold)
+        model.CLAMP = True
 
     processed = []
     cursor = 0
@@ -755,6 +805,9 @@
         processed.append(records[cursor:cursor + count])
         cursor += count
     expected_subframes = [i for i, sub in enumerate(subframes) if sub.variant in ("good", "long")]
+    clamps = [0] * len(subframes)
+    for position, index in enumerate(expected_subframes[:len(processors)]):
+        clamps[index] = int(processors[position].saturated)
 
     problems = []
     if len(processed) != len(expected_subframes):
@@ -790,16 +843,26 @@
                 for rec in recs:
                     lines.append(record_line(rec))
                 lines.append("prefix searches %d" % proc.prefix_searches)
+                if proc.saturated:
+                    lines.append("metric clamped at full scale")
+                if proc.saturated != sub.clamps:
+                    problems.append("subframe %d: metric clamp %d, expected %d" % (index, proc.saturated, sub.clamps))
         else:
             lines.append("not processed")
     lines.append("")
     lines.append("counts overrun=%d frame_error=%d subframes=%d records=%d" % (
         counts.overrun, counts.frame_error, counts.subframes, counts.records))
+    if wrapped:
+        differ = [n for n, (a, b) in enumerate(zip(records, wrapped)) if a.pack() != b.pack()]
+        for n in differ:
+            lines.append("record %d with wrapping sums %016x" % (n, wrapped[n].pack()))
+        if not differ:
+            problems.append("the clamp changes no record")
     if problems:
         lines.append("")
         lines.extend("mismatch " + p for p in problems)
     return dict(name=name, beats=beats, starts=starts, ends=counts_index, subframes=subframes,
-                records=records, counts=counts, hold=hold, truth=lines, problems=problems)
+                records=records, counts=counts, hold=hold, truth=lines, problems=problems, clamps=clamps)
 
 
 def write_case(result, root):
@@ -825,6 +888,9 @@
         out.write(HEADER + "\n")
         out.write("OVERRUN_COUNT %d\nFRAME_ERROR_COUNT %d\nSUBFRAME_COUNT %d\nRECORD_COUNT %d\n" % (
             counts.overrun, counts.frame_error, counts.subframes, counts.records))
+    with open(os.path.join(folder, "clamps.txt"), "w") as out:
+        out.write(HEADER + "\n")
+        out.write("".join("%d\n" % flag for flag in result["clamps"]))
     hold_path = os.path.join(folder, "ready_hold.txt")
     if result["hold"]:
         with open(hold_path, "w") as out:
--- a/model/sfa_model.py
+++ b/model/sfa_model.py
@@ -446,6 +446,17 @@
 
 # hypothesis search
 
+# The ECO revision clamps every metric sum at full scale. With CLAMP false the
+# sums wrap, as in the base revision.
+CLAMP = True
+
+
+def metric_limit(metrics):
+    if CLAMP:
+        return np.minimum(metrics, MASK32)
+    return metrics & MASK32
+
+
 @dataclass
 class SlotResult:
     group: int = 0
@@ -453,6 +464,7 @@
     shift: int = 0
     share: int = 0
     metrics: object = None
+    clamped: bool = False
 
 
 def pilot_metrics(y_i, y_q, blocks, pilot_shift):
@@ -483,15 +495,18 @@
     hi = lo + 12 * blocks
     ps = settings.pilot_shift
     if len(slots) == 2 and settings.joint:
-        m0 = pilot_metrics(grid_i[3, lo:hi], grid_q[3, lo:hi], blocks, ps) & MASK32
+        m0 = pilot_metrics(grid_i[3, lo:hi], grid_q[3, lo:hi], blocks, ps)
         m1 = pilot_metrics(grid_i[10, lo:hi], grid_q[10, lo:hi], blocks, ps)
-        joint = peak_search((m0 + m1) & MASK32, blocks)
+        clamped = bool((m0 > MASK32).any() or (metric_limit(m0) + m1 > MASK32).any())
+        joint = peak_search(metric_limit(metric_limit(m0) + m1), blocks)
+        joint.clamped = clamped and CLAMP
         return {0: joint, 1: joint}
     result = {}
     for s in slots:
         symbol = PILOT_SYMBOLS[s]
-        metrics = pilot_metrics(grid_i[symbol, lo:hi], grid_q[symbol, lo:hi], blocks, ps) & MASK32
-        result[s] = peak_search(metrics, blocks)
+        metrics = pilot_metrics(grid_i[symbol, lo:hi], grid_q[symbol, lo:hi], blocks, ps)
+        result[s] = peak_search(metric_limit(metrics), blocks)
+        result[s].clamped = bool((metrics > MASK32).any()) and CLAMP
     return result
 
 
@@ -775,6 +790,12 @@
         self.spent = 0
         self.prefix_searches = 0
         self.budget_stopped = False
+        self.saturated = False
+
+    def search(self, grid_i, grid_q, first, blocks, slots):
+        result = search(grid_i, grid_q, first, blocks, slots, self.settings)
+        self.saturated = self.saturated or any(r.clamped for r in result.values())
+        return result
 
     def fits(self, blocks):
         return self.spent + SEARCH_COST[blocks] <= self.settings.budget
@@ -809,7 +830,7 @@
         records = []
         while blocks > 0:
             size = cut_sizes(blocks)[0]
-            result = search(grid_i, grid_q, first, size, slots, self.settings)
+            result = self.search(grid_i, grid_q, first, size, slots)
             ok, _ = self.confirmed(result, slots)
             if ok:
                 records.append(self.record(first, size, result, True, grid_i, grid_q, slots))
@@ -823,7 +844,7 @@
                     break
                 self.prefix_searches += 1
                 self.spent += SEARCH_COST[k]
-                prefix = search(grid_i, grid_q, first, k, slots, self.settings)
+                prefix = self.search(grid_i, grid_q, first, k, slots)
                 if self.confirmed(prefix, slots)[0]:
                     found = (k, prefix)
                     break
@@ -849,7 +870,7 @@
             else:
                 slot = 0 if kind == SLOT0_ONLY else 1
                 for size in cut_sizes(blocks):
-                    result = search(grid_i, grid_q, first, size, (slot,), self.settings)
+                    result = self.search(grid_i, grid_q, first, size, (slot,))
                     ok, _ = self.confirmed(result, (slot,))
                     records.append(self.record(first, size, result, ok, grid_i, grid_q, (slot,)))
                     first += size
--- a/tb/sfa_tb.sv
+++ b/tb/sfa_tb.sv
@@ -959,6 +959,117 @@
       write_settings(0, 1);
     endtask
 
+    // clamp flag
+    bit clamp_expected [MAX_SUBFRAMES];
+    bit flag_expected = 0;
+
+    function void load_clamps(input string name);
+      string line;
+      int fd;
+      int value;
+      int total;
+      total = 0;
+      fd = open_file(name);
+      if (fd == 0) return;
+      while ($fgets(line, fd) != 0) begin
+        if (!data_line(line)) continue;
+        if ($sscanf(line, "%d", value) != 1 || value < 0 || value > 1) fail($sformatf("clamps.txt: unreadable line '%s'", line));
+        else if (total < MAX_SUBFRAMES) clamp_expected[total] = value[0];
+        total++;
+      end
+      $fclose(fd);
+      if (total != subframe_total) fail($sformatf("clamps.txt has %0d lines for %0d subframes", total, subframe_total));
+    endfunction
+
+    task expect_saturated(input string what);
+      apb_expect(STATUS_ADDRESS, SATURATED, flag_expected ? SATURATED : 0, what);
+    endtask
+
+    task saturate_subframe(input int subframe);
+      for (int n = 0; n < subframe_total; n++) selected[n] = n == subframe;
+      partial = 1;
+      run_case();
+      quiesce();
+      flag_expected = flag_expected || clamp_expected[subframe];
+      expect_saturated($sformatf("SATURATED after case subframe %0d", subframe));
+    endtask
+
+    // rst_n falls just before a pclk edge, before the core has cleared the flag,
+    // so the synchronizer still holds it at the third edge, the first at which
+    // CORE_RESET reads 1.  The read's setup phase ends at that edge.
+    task core_reset_edge_read();
+      @(negedge apb_pclk);
+      fork
+        begin
+          #3.5ns;
+          assert_resets(1, 0, 0);
+        end
+        begin
+          @(negedge apb_pclk);
+          #1ns;
+          apb_access(1'b0, STATUS_ADDRESS, '0, 0);
+          if (apb_aborted || apb_error || apb_read_data[0] !== 1'b1)
+            fail($sformatf("STATUS reads 0x%08h at the third pclk edge of a core reset", apb_read_data));
+          else if (apb_read_data[3] !== 1'b0)
+            fail($sformatf("STATUS reads 0x%08h during a core reset", apb_read_data));
+        end
+      join
+    endtask
+
+    // STATUS in the first pclk cycle after a reset
+    task saturate_reset(input bit core, input bit apb_side);
+      string name;
+      int kept [4];
+      name = core && apb_side ? "both resets" : core ? "a core reset" : "an APB reset";
+      quiesce();
+      read_counters(kept);
+      if (core) flag_expected = 0;
+      if (core && !apb_side) core_reset_edge_read();
+      else assert_resets(core, apb_side, random_offset());
+      #40ns;
+      fork
+        begin
+          apb_access(1'b0, STATUS_ADDRESS, '0, 1);
+          if (apb_aborted || apb_error) fail({"STATUS read just after ", name, " failed"});
+          else if ((apb_read_data & SATURATED) != (flag_expected ? SATURATED : 0))
+            fail($sformatf("STATUS reads 0x%08h in the first pclk cycle after %s", apb_read_data, name));
+        end
+        begin
+          while (!apb_armed) @(negedge clk);
+          reset_command(0, core, apb_side, 0);
+          if (core) board.flush();
+        end
+      join
+      recover(core, apb_side, kept);
+      expect_saturated({"SATURATED after ", name});
+    endtask
+
+    // After the register run, the flag must stay clear until the clamp, set
+    // with it, survive later subframes and an APB reset, and clear with the
+    // core reset.  Subframes 3 and 4 of the case each clamp in one way only.
+    task test_saturate();
+      int value [4];
+      test_apb();
+      if (!$value$plusargs("eco_cases=%s", case_root)) fail("+eco_cases names no folder");
+      case_name = "eco_saturate";
+      load_case();
+      load_clamps({case_root, "/", case_name, "/clamps.txt"});
+      if (subframe_total != 5) fail($sformatf("the eco_saturate case has %0d subframes, 5 are expected", subframe_total));
+      if (sfa_tb_log::errors != 0) finish_run();
+      set_counter_base();
+      ready_mode = READY_RANDOM;
+      expect_saturated("SATURATED before the clamp");
+      for (int subframe = 0; subframe < 3; subframe++) saturate_subframe(subframe);
+      if (!flag_expected) fail("the case clamps no metric in its first three subframes");
+      saturate_reset(0, 1);
+      saturate_reset(1, 0);
+      saturate_subframe(3);
+      saturate_reset(1, 1);
+      saturate_subframe(4);
+      read_counters(value);
+      check_reported(value, "saturate");
+    endtask
+
     // tests
     task test_plain(input string default_case, input int ready, input int gaps);
       prepare(default_case, 0);
@@ -1377,6 +1488,7 @@
       else if (test_name == "reset_core" || test_name == "reset_apb" || test_name == "reset_both")
         test_reset(test_name != "reset_apb", test_name != "reset_core");
       else if (test_name == "apb") test_apb();
+      else if (test_name == "saturate") test_saturate();
       else fail($sformatf("unknown test %s", test_name));
       $display("test %s: %0d records checked, %0d mismatches", test_name, board.records_checked, board.mismatches);
       finish_run();
--- a/tests/bench/run.sh
+++ b/tests/bench/run.sh
@@ -4,8 +4,10 @@
 # the runs are the plusargs entries of design.json's bench.
 set -eu
 
-root=$(cd "$(dirname "$0")/../.." && pwd)
+# BENCH_ROOT and BENCH_DESIGN let a patched copy of the bench run from the project's root
+root=${BENCH_ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
 cd "$root"
+design=${BENCH_DESIGN:-design.json}
 jobs=4
 if [ "${1:-}" = "-j" ]; then
   jobs=$2
@@ -16,18 +18,18 @@
 mkdir -p "$build"
 
 # the design, the macro and cell models, then the bench
-python3 - "$build/files.f" <<'EOF'
+python3 - "$build/files.f" "$design" <<'EOF'
 import glob, json, sys
-design = json.load(open("design.json"))
+design = json.load(open(sys.argv[2]))
 files = design["files"] + sorted(glob.glob("rtl/macros/*.sv")) + design["bench"]["files"]
 open(sys.argv[1], "w").write("\n".join(files) + "\n")
 EOF
-period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
-top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
+period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
+top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
 
 runs=()
 if [ $# -eq 0 ]; then
-  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
+  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
 else
   runs=("$@")
 fi
--- a/tests/cases/FORMAT.rst
+++ b/tests/cases/FORMAT.rst
@@ -30,6 +30,10 @@
      - the expected records of the whole case in order of arrival, 16 hex digits a line
    * - ``counts.txt``
      - ``OVERRUN_COUNT``, ``FRAME_ERROR_COUNT``, ``SUBFRAME_COUNT`` and ``RECORD_COUNT`` after the last record, one name and value a line
+   * - ``clamps.txt``
+     - one line per line of ``subframes.txt``: 1 where processing the subframe clamps a metric at full scale
+       (ECO revision), else 0; only the ``eco_saturate`` case, which ``make eco-sources`` writes under
+       ``build/eco/src/tests/cases``, has a clamp
    * - ``ready_hold.txt``
      - only where report backpressure is part of the case: a beat index (see Pacing)
    * - ``truth.txt``
