--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -654,6 +654,44 @@
 CASES["eco_saturate"] = (120, case_eco_saturate)
 
 
+def single_clamp(gi, gq, sub, rng):
+    # The bench times the STATUS clear against this subframe's one clamping
+    # add, so every other add of the joint search must stay below full scale.
+    user = sub.users[0]
+    lo = 12 * user.starts[0]
+    size = 12 * user.blocks
+    r_i, r_q = model.hypothesis_table(size)
+    energies = []
+    for symbol in model.PILOT_SYMBOLS:
+        y_i = gi[symbol, lo:lo + size]
+        y_q = gq[symbol, lo:lo + size]
+        x_i = model.sat(model.rnd(y_i * r_i + y_q * r_q, sub.settings.pilot_shift), 16)
+        x_q = model.sat(model.rnd(y_q * r_i - y_i * r_q, sub.settings.pilot_shift), 16)
+        z_i, z_q = model.idft(x_i, x_q)
+        energies.append((z_i * z_i + z_q * z_q).reshape(-1, 12, user.blocks))
+    clamps = []
+    stored = energies[0][:, :, 0].astype(object)
+    for slot, energy in enumerate(energies):
+        for sample in range(1 - slot, user.blocks):
+            total = stored + energy[:, :, sample].astype(object)
+            for row, window in zip(*np.nonzero(total > model.MASK32)):
+                clamps.append((slot, int(row), int(window), sample))
+            stored = np.minimum(total, model.MASK32)
+    if len(clamps) != 1:
+        raise ValueError("the subframe clamps at %d adds, one is expected" % len(clamps))
+    slot, row, window, sample = clamps[0]
+    return "; its one clamping add is sample %d of window %d, hypothesis %d, slot %d" % (sample, window, row, slot)
+
+
+def case_metal_clear(rng):
+    strong = make_settings(joint=True, share=0xC0, pilot_shift=6)
+    return [Subframe([strong_user(rng, 0, 0, 0, True)], strong, clamps=True, tune=single_clamp,
+                     note="joint mode, PILOT_SHIFT 6: one 25-block user whose window 0 clamps once, at the first add of slot 1")]
+
+
+CASES["metal_clear"] = (121, case_metal_clear)
+
+
 # writing
 
 def describe_user(user):
--- a/tb/sfa_tb.sv
+++ b/tb/sfa_tb.sv
@@ -38,6 +38,8 @@
   localparam int READY_STRETCH = 2;
   localparam int READY_LOW = 3;
 
+  localparam logic [7:0] REVISION = 8'h02;
+
   localparam int TWIDDLE_WAIT_LIMIT = 20;
   localparam int SNAPSHOT_PCLK = 30;
 
@@ -203,6 +205,13 @@
   always @(posedge clk) cycle <= cycle + 1;
   always @(posedge apb_pclk) pclk_cycle <= pclk_cycle + 1;
 
+  // time of the last rising edge of each clock, in ps, which places future edges
+  longint clk_rise_ps = 0;
+  longint pclk_rise_ps = 0;
+
+  always @(posedge clk) clk_rise_ps = longint'($realtime / 1ps);
+  always @(posedge apb_pclk) pclk_rise_ps = longint'($realtime / 1ps);
+
   // The bench drives the inputs at falling edges and reads what each rising edge
   // samples, which keeps it clear of races with the design's flops.
   logic sampled_pready = 1'b0;
@@ -934,7 +943,7 @@
     task check_reset_values();
       logic [31:0] data;
       apb_read(ID_ADDRESS, data);
-      if (data[31:12] != 20'h5FA00 || data[7:0] != 8'h01 || data[11:8] < 1 || data[11:8] > 3)
+      if (data[31:12] != 20'h5FA00 || data[7:0] != REVISION || data[11:8] < 1 || data[11:8] > 3)
         fail($sformatf("ID reads 0x%08h", data));
       else $display("ID 0x%08h, LANES %0d", data, data[11:8]);
       apb_expect(CTRL_ADDRESS, CTRL_MASK, CTRL_RESET, "CTRL reset value");
@@ -1070,6 +1079,322 @@
       check_reported(value, "saturate");
     endtask
 
+    // STATUS clear
+    longint clamp_offset = -1;
+
+    function longint clk_time(input longint number);
+      return clk_rise_ps + (number - cycle) * period_ps;
+    endfunction
+
+    function longint pclk_time(input longint number);
+      return pclk_rise_ps + (number - pclk_cycle) * 10000;
+    endfunction
+
+    // the pclk edge inside the clk cycle that follows clk edge `number`, at
+    // least 100 ps from either end, or -1
+    function longint pclk_inside(input longint number);
+      longint first;
+      first = pclk_cycle + (clk_time(number) + 100 - pclk_rise_ps + 9999) / 10000;
+      if (pclk_time(first) + 100 < clk_time(number + 1)) return first;
+      return -1;
+    endfunction
+
+    function void probe_set(input int index, input bit write, input logic [31:0] data, input int idle);
+      probe_write[index] = write;
+      probe_data[index] = data;
+      probe_idle[index] = idle;
+      probe_count = index + 1;
+    endfunction
+
+    // the first transfer's access phase ends at pclk edge `last`
+    task probe_run(input longint last, input bit wait_end);
+      if (pclk_cycle >= last - 2) fail($sformatf("STATUS transfer for pclk edge %0d asked at edge %0d", last, pclk_cycle));
+      while (pclk_cycle < last - 2) begin
+        @(posedge apb_pclk);
+        #1ps;
+      end
+      probe_requests++;
+      if (wait_end) probe_wait();
+    endtask
+
+    // Edge counts and times are read 1 ps after an edge, when both clocks'
+    // counters have settled.
+    task probe_wait();
+      while (probe_completions != probe_requests) @(negedge apb_pclk);
+      #1ps;
+      if (probe_fault) fail("a STATUS transfer took a wait state or gave pslverr");
+    endtask
+
+    // The clamp case's subframe, sent after a core reset, clamps once at a
+    // fixed number of clk cycles after its last beat.  With place set it
+    // starts when clk edge `offset` after the last beat is followed by a pclk
+    // edge inside the next cycle, and that pclk edge and its time are returned.
+    task send_clamp(input bit place, input longint offset, input bit expected, output longint pclk_edge,
+                    output longint pclk_edge_ps);
+      longint start;
+      @(negedge clk);
+      #1ps;
+      start = cycle + 8;
+      pclk_edge = -1;
+      if (place) begin
+        for (int tries = 0; tries < 200 && pclk_edge < 0; tries++) begin
+          pclk_edge = pclk_inside(start + ELEMENTS - 1 + offset);
+          if (pclk_edge < 0) start++;
+        end
+        if (pclk_edge < 0) fail("no start of the clamp subframe meets a pclk edge");
+        pclk_edge_ps = pclk_time(pclk_edge);
+      end
+      while (cycle < start) begin
+        @(posedge clk);
+        #1ps;
+      end
+      send_subframe(0, expected ? board.push(group_of[0]) : -1);
+      if (last_beat_cycle != start + ELEMENTS - 1)
+        fail($sformatf("the clamp subframe ended at cycle %0d, %0d was planned", last_beat_cycle, start + ELEMENTS - 1));
+    endtask
+
+    // A core reset ends the subframe before its records, and clears the flag.
+    task abort_clamp();
+      int kept [4];
+      pulse_resets(1, 0, 40.0, 0);
+      recover(1, 0, kept);
+      expect_saturated_now(0, "after the core reset that ends a clamp subframe");
+    endtask
+
+    task expect_saturated_now(input bit value, input string what);
+      flag_expected = value;
+      expect_saturated({"SATURATED ", what});
+    endtask
+
+    // The flag is read through its synchronizer: a read samples it two pclk
+    // edges before its setup phase ends.  Back-to-back reads from the last
+    // beat give the clamp to within two pclk cycles, and each further
+    // subframe halves that with one read placed against a clk edge.
+    task find_clamp();
+      longint pclk_edge;
+      longint zero_edge;
+      longint one_edge;
+      longint low;
+      longint high;
+      longint middle;
+      longint planned_ps;
+      int passes;
+
+      send_clamp(0, 0, 0, pclk_edge, planned_ps);
+      zero_edge = -1;
+      one_edge = -1;
+      while (one_edge < 0 && cycle < last_beat_cycle + 1000000) begin
+        for (int n = 0; n < PROBE_MOST; n++) probe_set(n, 1'b0, '0, 0);
+        probe_run(pclk_cycle + 3, 1);
+        for (int n = 0; n < PROBE_MOST && one_edge < 0; n++) begin
+          if (probe_data[n][3]) one_edge = probe_end[n] - 3;
+          else zero_edge = probe_end[n] - 3;
+        end
+      end
+      if (one_edge < 0 || zero_edge < 0) begin
+        fail("the clamp subframe sets no flag");
+        finish_run();
+      end
+      low = last_beat_cycle + 1;
+      while (clk_time(low) < pclk_time(zero_edge) - 100) low++;
+      high = low;
+      while (clk_time(high + 1) < pclk_time(one_edge) + 100) high++;
+      low -= last_beat_cycle;
+      high -= last_beat_cycle;
+      abort_clamp();
+
+      passes = 1;
+      while (low < high) begin
+        middle = (low + high) / 2;
+        send_clamp(1, middle, 0, pclk_edge, planned_ps);
+        probe_set(0, 1'b0, '0, 0);
+        probe_run(pclk_edge + 3, 1);
+        if (probe_data[0][3]) high = middle;
+        else low = middle + 1;
+        abort_clamp();
+        passes++;
+      end
+      clamp_offset = low;
+      $display("clear: the clamp sets the flag at clk edge %0d after the last beat, found in %0d subframes", clamp_offset, passes);
+    endtask
+
+    // The synchronized clear rises at the second clk edge after the pclk edge
+    // that ends the write's access phase, and clears the flag at the next
+    // one.  The write is placed so that the clamp sets the flag `after` clk
+    // edges after the synchronized clear rises, and the flag is read 3 pclk
+    // cycles after the write.
+    task clear_against_clamp(input int after, input bit expected, output longint write_edge);
+      bit value;
+      longint planned_ps;
+      send_clamp(1, clamp_offset - after - 2, expected, write_edge, planned_ps);
+      probe_set(0, 1'b1, SATURATED, 0);
+      probe_set(1, 1'b0, '0, 4);
+      probe_run(write_edge, 1);
+      if (probe_end_ps[0] != planned_ps)
+        fail($sformatf("the STATUS write ended at %0d ps, %0d ps was planned", probe_end_ps[0], planned_ps));
+      value = probe_data[1][3];
+      if (value != (after != 0))
+        fail($sformatf("SC1: SATURATED reads %0d after a clamp in cycle %0d after the synchronized clear rose", value, after));
+      flag_expected = value;
+    endtask
+
+    // Reads back to back after the write, the first after `idle` pclk cycles.
+    // A read returns 0 when its setup phase ends 3 or more pclk edges after
+    // the write's access phase, and before that the flag as it was.
+    task clear_latency(input int idle);
+      longint write_edge;
+      probe_set(0, 1'b1, 32'hFFFF_FFFF, 0);
+      probe_set(1, 1'b0, '0, idle);
+      probe_set(2, 1'b0, '0, 0);
+      probe_run(pclk_cycle + 3, 1);
+      write_edge = probe_end[0];
+      if (probe_data[1][3] !== 1'b1 || probe_data[2][3] !== 1'b0)
+        fail($sformatf("latency: reads with setup phases ending %0d and %0d pclk edges after the write return SATURATED %0d and %0d",
+                       probe_end[1] - 1 - write_edge, probe_end[2] - 1 - write_edge, probe_data[1][3], probe_data[2][3]));
+      $display("clear: reads whose setup phase ends %0d and %0d pclk edges after the write's access phase return SATURATED %0d and %0d",
+               probe_end[1] - 1 - write_edge, probe_end[2] - 1 - write_edge, probe_data[1][3], probe_data[2][3]);
+      flag_expected = 0;
+    endtask
+
+    // a write without bit 3, then reads 3 and 5 pclk edges after it
+    task write_without_clear();
+      probe_set(0, 1'b1, ~SATURATED, 0);
+      probe_set(1, 1'b0, '0, 2);
+      probe_set(2, 1'b0, '0, 0);
+      probe_run(pclk_cycle + 3, 1);
+      if (probe_data[1][3] !== 1'b1 || probe_data[2][3] !== 1'b1)
+        fail("a STATUS write with bit 3 clear cleared SATURATED");
+    endtask
+
+    // a reset asserted at time `at_ps`, which must be more than a clk cycle away
+    task reset_at(input bit core, input bit apb_side, input longint at_ps);
+      longint now_ps;
+      @(negedge clk);
+      #1ps;
+      now_ps = longint'($realtime / 1ps) - 1;
+      assert_resets(core, apb_side, at_ps - now_ps - period_ps);
+    endtask
+
+    // a core reset, with or without the APB reset, in the pclk cycle after the
+    // write, while the clear crosses into the core
+    task reset_during_clear(input bit apb_side);
+      int kept [4];
+      longint write_edge;
+      string name;
+      name = apb_side ? "both resets" : "a core reset";
+      read_counters(kept);
+      probe_set(0, 1'b1, SATURATED, 0);
+      write_edge = pclk_cycle + 3;
+      probe_run(write_edge, 0);
+      reset_at(1, apb_side, pclk_time(write_edge) + longint'(random_range(100, 9000)));
+      probe_wait();
+      if (probe_aborted) fail({"a STATUS write was cut short by ", name, " that came after it"});
+      if (!apb_side) begin
+        wait_pclk(4);
+        apb_expect(STATUS_ADDRESS, CORE_RESET | SATURATED, CORE_RESET, "STATUS during a core reset after a clear");
+      end
+      #40ns;
+      release_resets(1, apb_side);
+      recover(1, apb_side, kept);
+      expect_saturated_now(0, {"after ", name, " during a clear"});
+    endtask
+
+    // An APB reset alone that cuts the write short leaves the flag set.  One
+    // that falls in the pclk cycle after the write's access phase leaves the
+    // clear to complete.
+    task apb_reset_during_clear();
+      int kept [4];
+      longint write_edge;
+      read_counters(kept);
+      probe_set(0, 1'b1, SATURATED, 0);
+      write_edge = pclk_cycle + 3;
+      probe_run(write_edge, 0);
+      reset_at(0, 1, pclk_time(write_edge) - longint'(random_range(1000, 14000)));
+      probe_wait();
+      if (!probe_aborted) fail("a STATUS write completed across an APB reset that fell before its access phase ended");
+      #40ns;
+      release_resets(0, 1);
+      recover(0, 1, kept);
+      expect_saturated_now(1, "after an APB reset that cut a STATUS write short");
+
+      read_counters(kept);
+      probe_set(0, 1'b1, SATURATED, 0);
+      write_edge = pclk_cycle + 3;
+      probe_run(write_edge, 0);
+      reset_at(0, 1, pclk_time(write_edge) + longint'(random_range(100, 9000)));
+      probe_wait();
+      if (probe_aborted) fail("a STATUS write was cut short by an APB reset that came after it");
+      #40ns;
+      release_resets(0, 1);
+      recover(0, 1, kept);
+      expect_saturated_now(0, "after an APB reset during a clear");
+    endtask
+
+    // Of two writes back to back, the second clears a clamp 12 clk cycles
+    // after the first one's synchronized clear rose.
+    task back_to_back_clears();
+      longint write_edge;
+      longint planned_ps;
+      send_clamp(1, clamp_offset - 14, 0, write_edge, planned_ps);
+      probe_set(0, 1'b1, SATURATED, 0);
+      probe_set(1, 1'b1, SATURATED, 0);
+      probe_set(2, 1'b0, '0, 4);
+      probe_run(write_edge, 1);
+      if (probe_end_ps[0] != planned_ps || probe_end[1] != write_edge + 2)
+        fail("the two STATUS writes did not end at the planned pclk edges");
+      if (probe_data[2][3] !== 1'b0) fail("back to back: the second STATUS write leaves a clamp after the first write set");
+      abort_clamp();
+    endtask
+
+    task test_clear();
+      longint write_edge;
+      int kept [4];
+      bit set;
+      test_saturate();
+      case_name = "metal_clear";
+      load_case();
+      if (subframe_total != 1) fail($sformatf("the metal_clear case has %0d subframes, 1 is expected", subframe_total));
+      if (sfa_tb_log::errors != 0) finish_run();
+      write_settings(0, 1);
+      ready_mode = READY_ALWAYS;
+
+      // a STATUS write during a core reset
+      quiesce();
+      read_counters(kept);
+      assert_resets(1, 0, random_offset());
+      wait_pclk(6);
+      apb_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
+      apb_expect(STATUS_ADDRESS, CORE_RESET | SATURATED, CORE_RESET, "STATUS after a write during a core reset");
+      #40ns;
+      release_resets(1, 0);
+      recover(1, 0, kept);
+      expect_saturated_now(0, "after a core reset with a STATUS write");
+
+      find_clamp();
+
+      // SC1: a clamp in the cycle before the clear and in each of the 12 after
+      // the synchronized clear rises, each followed by one more case while the
+      // flag is set
+      for (int after = 0; after <= 12; after++) begin
+        clear_against_clamp(after, after == 6, write_edge);
+        set = flag_expected;
+        if (set) begin
+          case (after)
+            1: clear_latency(0);
+            2: clear_latency(1);
+            3: write_without_clear();
+            4: reset_during_clear(0);
+            5: reset_during_clear(1);
+            6: apb_reset_during_clear();
+            default: ;
+          endcase
+        end
+        if (!set || (after != 4 && after != 5)) abort_clamp();
+      end
+      $display("clear: 13 clamps placed against the synchronized clear");
+      back_to_back_clears();
+    endtask
+
     // tests
     task test_plain(input string default_case, input int ready, input int gaps);
       prepare(default_case, 0);
@@ -1307,7 +1632,7 @@
 
       // read-only registers keep their values
       apb_access(1'b1, ID_ADDRESS, 32'h0, 0);
-      apb_expect(ID_ADDRESS, 32'hFFFF_F0FF, 32'h5FA0_0001, "ID after a write");
+      apb_expect(ID_ADDRESS, 32'hFFFF_F0FF, {24'h5FA000, REVISION}, "ID after a write");
       apb_access(1'b1, OVERRUN_COUNT_ADDRESS, 32'h1234, 0);
       apb_expect(OVERRUN_COUNT_ADDRESS, 32'hFFFF, 0, "OVERRUN_COUNT after a write");
       apb_access(1'b1, STATUS_ADDRESS, 32'hFFFF_FFFF, 0);
@@ -1488,6 +1813,7 @@
         test_reset(test_name != "reset_apb", test_name != "reset_core");
       else if (test_name == "apb") test_apb();
       else if (test_name == "saturate") test_saturate();
+      else if (test_name == "clear") test_clear();
       else fail($sformatf("unknown test %s", test_name));
       $display("test %s: %0d records checked, %0d mismatches", test_name, board.records_checked, board.mismatches);
       finish_run();
@@ -1547,6 +1873,48 @@
     apb_completions++;
   end
 
+  // STATUS process: up to four STATUS transfers, each after a given number of
+  // idle pclk cycles, for accesses placed on exact pclk edges.  A request made
+  // just after a rising pclk edge starts its setup phase at the next falling
+  // one.
+  localparam int PROBE_MOST = 4;
+
+  int probe_requests = 0;
+  int probe_completions = 0;
+  int probe_count = 0;
+  bit probe_write [PROBE_MOST];
+  logic [31:0] probe_data [PROBE_MOST];
+  int probe_idle [PROBE_MOST];
+  longint probe_end [PROBE_MOST];
+  longint probe_end_ps [PROBE_MOST];
+  bit probe_aborted = 0;
+  bit probe_fault = 0;
+
+  initial forever begin
+    while (probe_requests == probe_completions) @(negedge apb_pclk);
+    probe_aborted = 0;
+    probe_fault = 0;
+    for (int n = 0; n < probe_count && !probe_aborted; n++) begin
+      repeat (probe_idle[n]) @(negedge apb_pclk);
+      apb_psel = apb_presetn;
+      apb_penable = 1'b0;
+      apb_pwrite = probe_write[n];
+      apb_paddr = STATUS_ADDRESS;
+      apb_pwdata = probe_write[n] ? probe_data[n] : random32();
+      @(negedge apb_pclk);
+      apb_penable = apb_presetn;
+      @(negedge apb_pclk);
+      probe_end[n] = pclk_cycle;
+      probe_end_ps[n] = pclk_rise_ps;
+      if (!sampled_presetn) probe_aborted = 1;
+      else if (sampled_pready !== 1'b1 || sampled_pslverr !== 1'b0) probe_fault = 1;
+      else if (!probe_write[n]) probe_data[n] = sampled_prdata;
+      apb_psel = 1'b0;
+      apb_penable = 1'b0;
+    end
+    probe_completions++;
+  end
+
   // Element process, driving at falling clk edges.  Between beats the inputs carry
   // noise, which the design must ignore.
   task automatic drive_idle();
--- a/tests/cases/FORMAT.rst
+++ b/tests/cases/FORMAT.rst
@@ -33,7 +33,9 @@
    * - ``clamps.txt``
      - one line per line of ``subframes.txt``: 1 where processing the subframe clamps a metric at full scale
        (ECO revision), else 0; only the ``eco_saturate`` case, which ``make eco-sources`` writes under
-       ``build/eco/src/tests/cases``, has a clamp
+       ``build/eco/src/tests/cases``, and the ``metal_clear`` case, which ``make metal-sources`` writes with
+       ``eco_saturate`` under ``build/metal/src/tests/cases``, have a clamp.  The one subframe of ``metal_clear``
+       clamps at exactly one add, and the generator fails if it does not.
    * - ``ready_hold.txt``
      - only where report backpressure is part of the case: a beat index (see Pacing)
    * - ``truth.txt``
