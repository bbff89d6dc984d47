--- a/tb/miyako_pcl_tb.sv
+++ b/tb/miyako_pcl_tb.sv
@@ -56,6 +56,7 @@
   localparam logic [31:0] STATUS_FRAME_ERRORS = 32'he;
   localparam logic [31:0] STATUS_BIST_DONE = 32'h10;
   localparam logic [31:0] STATUS_BIST_FAIL = 32'h20;
+  localparam logic [31:0] STATUS_DROPPED = 32'h40;
 
   localparam int CONFIG_REGISTERS = 10;
   localparam logic [13:0] CONFIG_ADDRESS [CONFIG_REGISTERS] = '{
@@ -162,6 +163,10 @@
   bit checks_on;
   int states_per_dye;
   int macros;
+  string release_name;
+  // STATUS.DROPPED exists from release 2.2; dropped_image is its expected value there
+  bit dropped_exists;
+  bit dropped_image;
 
   event core_drive;
   event core_sample;
@@ -298,6 +303,16 @@
     $display("NOTE %s (%0.2f ns)", message, $realtime);
   endtask
 
+  function automatic logic [31:0] status_value(logic [31:0] low_bits);
+    return dropped_exists && dropped_image ? low_bits | STATUS_DROPPED : low_bits;
+  endfunction
+
+  task automatic check_dropped_bit(logic [31:0] status, string what);
+    if (status[6] !== (dropped_exists && dropped_image))
+      fail($sformatf("%s: STATUS %h, DROPPED expected %b in release %s", what, status,
+                     dropped_exists && dropped_image, release_name));
+  endtask
+
   task automatic finish_bench();
     if (notes > 0) $display("%0d notes", notes);
     if (failures == 0) $display("BENCH PASS");
@@ -386,8 +401,10 @@
   task automatic watch_core();
     forever begin
       @(core_sample);
-      if (!core_rst_n) core_low_samples++;
-      else core_low_samples = 0;
+      if (!core_rst_n) begin
+        core_low_samples++;
+        dropped_image = 1'b0;
+      end else core_low_samples = 0;
       pcl_bench_pkg::core_reset_samples = int'(core_low_samples);
       if (checks_on) check_call_port();
       if (core_edge >= watchdog_edge) begin
@@ -861,6 +878,7 @@
     write_okay(REG_CTRL, CTRL_RUN);
     read_register(REG_STATUS, value);
     if (value[0] !== 1'b1) fail($sformatf("RUNNING clear after RUN was set (STATUS %h)", value));
+    check_dropped_bit(value, "start");
   endtask
 
   task automatic stop_run();
@@ -869,6 +887,7 @@
     wait_core_edge(write_response_core_edge + longint'(STOP_LIMIT));
     read_register(REG_STATUS, value);
     if (value[0] !== 1'b0) fail($sformatf("RUNNING still set %0d cycles after RUN was cleared", STOP_LIMIT));
+    check_dropped_bit(value, "stop");
   endtask
 
   // cases
@@ -954,8 +973,10 @@
     check_register(REG_WELL_FRAMES, meta[4], "WELL_FRAMES");
     check_register(REG_CALLS, 32'(expected_calls), "CALLS");
     check_register(REG_DROPS, 32'(expected_drops), "DROPS");
+    if (expected_drops != 0) dropped_image = 1'b1;
     read_register(REG_STATUS, value);
     if (value[3:0] !== 4'b0001) fail($sformatf("STATUS %h at the end of the stream, expected RUNNING only", value));
+    check_dropped_bit(value, "end of the stream");
     read_register(REG_STEP, value);
     $display("STEP %0d, %0d calls taken, %0d uncontended calls timed, %0d from wells 501 to 511",
              value, calls_taken, checked_calls, late_well_calls);
@@ -1252,12 +1273,12 @@
       begin
         wait_core_edge(stream_base_edge + longint'(stream_count) / 2);
         read_register(REG_STATUS, value);
-        if (value !== STATUS_RUNNING) fail($sformatf("STATUS %h while waiting for a start", value));
+        if (value !== status_value(STATUS_RUNNING)) fail($sformatf("STATUS %h while waiting for a start", value));
       end
     join
     core_cycles(64);
     read_register(REG_STATUS, value);
-    if (value !== STATUS_RUNNING) fail($sformatf("STATUS %h after the idle stream", value));
+    if (value !== status_value(STATUS_RUNNING)) fail($sformatf("STATUS %h after the idle stream", value));
     check_register(REG_WELL_FRAMES, 32'h0, "idle WELL_FRAMES");
     check_register(REG_CALLS, 32'h0, "idle CALLS");
     check_register(REG_STEP, 32'h0, "idle STEP");
@@ -1660,6 +1681,10 @@
     return a > b ? a : b;
   endfunction
 
+  function automatic longint larger64(longint a, longint b);
+    return a > b ? a : b;
+  endfunction
+
   // the edge E10 of call i, at which it enters the output register or the queue
   function automatic longint peak_made_edge(int index);
     return stream_base_edge + longint'(calls[index][95:64]) + longint'(LATENCY);
@@ -1894,7 +1919,7 @@
     check_queue_peak("before the back-to-back reads");
     peak = int'(peak_value);
     address[0] = REG_STATUS;
-    expected[0] = STATUS_RUNNING;
+    expected[0] = status_value(STATUS_RUNNING);
     address[1] = REG_ID;
     expected[1] = identity_value();
     address[2] = REG_DROPS;
@@ -1919,7 +1944,8 @@
                        response[1], data[1], peak));
     end
     read_pair(REG_QUEUE_PEAK, REG_STATUS, data, response);
-    if (response[0] !== OKAY || data[0] !== 32'(peak) || response[1] !== OKAY || data[1] !== STATUS_RUNNING)
+    if (response[0] !== OKAY || data[0] !== 32'(peak) || response[1] !== OKAY
+        || data[1] !== status_value(STATUS_RUNNING))
       fail($sformatf("QUEUE_PEAK then STATUS answered %b %h and %b %h", response[0], data[0], response[1], data[1]));
 
     write_okay(REG_QUEUE_PEAK, 32'h0);
@@ -2012,6 +2038,7 @@
         check_queue_peak("17 calls held, call_ready high before an 18th");
         if (peak_value !== 32'(QUEUE_HELD)) fail($sformatf("QUEUE_PEAK %0d with the queue filled", peak_value));
         check_register(REG_DROPS, 32'h0, "DROPS after 17 calls held");
+        check_register(REG_STATUS, status_value(STATUS_RUNNING), "STATUS after 17 calls held");
 
         wait_core_edge(base + peak_call_edge(hold_first - 1) + 1);
         call_ready = 1'b0;
@@ -2063,6 +2090,16 @@
     end
   endtask
 
+  bit write_takes_watched;
+
+  task automatic watch_write_takes_once();
+    if (write_takes_watched) return;
+    write_takes_watched = 1'b1;
+    fork
+      watch_write_takes();
+    join_none
+  endtask
+
   // A start written while a stopped run drains clears QUEUE_PEAK at edge E,
   // as the run's last call enters at E - 1 and leaves at E. The peak was 0
   // since the previous start, so the right peak is 0 and a rise that won over
@@ -2087,9 +2124,7 @@
       fail("workload case has no lone first call for the clear against a rise");
       return;
     end
-    fork
-      watch_write_takes();
-    join_none
+    watch_write_takes_once();
 
     // the core reset cleared the registers, the memories kept their words
     for (int i = 0; i + 1 < write_count; i++)
@@ -2148,7 +2183,7 @@
     check_register(REG_CALLS, 32'h0, {WHAT, ": CALLS"});
     check_register(REG_DROPS, 32'h0, {WHAT, ": DROPS"});
     read_register(REG_STATUS, value);
-    if (value !== STATUS_RUNNING) fail($sformatf("%s: STATUS %h after the start", WHAT, value));
+    if (value !== status_value(STATUS_RUNNING)) fail($sformatf("%s: STATUS %h after the start", WHAT, value));
     $display("%s: stop at edge %0d, start %0d cycles later, call 0 made at %0d and taken at %0d, QUEUE_PEAK %0d",
              WHAT, stop_edge, start_edge - stop_edge, peak_made_edge(0), previous_take_edge, peak_value);
     stop_run();
@@ -2156,9 +2191,224 @@
 
   task automatic peak_backpressure_checks();
     peak_read_pairs();
+    dropped_clear_checks();
     peak_second_run();
     peak_after_resets("back-pressure");
     peak_clear_against_rise();
+    dropped_scenes();
+  endtask
+
+  // dropped-call flag
+
+  // the first run dropped calls, and the stream has ended with call_ready high
+  task automatic dropped_clear_checks();
+    check_register(REG_CTRL, CTRL_RUN, "CTRL after calls were dropped");
+    write_okay(REG_STATUS, 32'h0);
+    check_register(REG_STATUS, status_value(STATUS_RUNNING), "STATUS after writing 0");
+    write_expect(REG_STATUS, STATUS_DROPPED, 4'b1110, OKAY, "DROPPED without strobe 0");
+    check_register(REG_STATUS, status_value(STATUS_RUNNING), "STATUS after a clear without strobe 0");
+    write_okay(REG_STATUS, ~STATUS_DROPPED);
+    check_register(REG_STATUS, status_value(STATUS_RUNNING), "STATUS after writing ones to the other bits");
+    write_expect(REG_STATUS, STATUS_DROPPED, 4'b0001, OKAY, "DROPPED clear");
+    dropped_image = 1'b0;
+    check_register(REG_STATUS, STATUS_RUNNING, "STATUS after the clear of DROPPED");
+    check_register(REG_DROPS, 32'(calls_missing), "DROPS after the clear of DROPPED");
+  endtask
+
+  function automatic int call_ending(int index);
+    return int'(calls[index][95:64]);
+  endfunction
+
+  // edge E10 of a call in a stream presented from base: the drop pulse follows it, and DROPPED and DROPS change
+  // at the edge after
+  function automatic longint call_edge(longint base, int index);
+    return base + longint'(call_ending(index)) + longint'(LATENCY);
+  endfunction
+
+  // the first call from index first on that ends at or after stream cycle earliest, in a cycle of the given
+  // parity, with at least after cycles to the next call
+  function automatic int spaced_call(int first, int earliest, int parity, int after);
+    for (int i = first; i + 1 < call_count; i++)
+      if (call_ending(i) >= earliest && call_ending(i) % 2 == parity && call_ending(i + 1) - call_ending(i) >= after)
+        return i;
+    return -1;
+  endfunction
+
+  longint take_delay;
+
+  // A write presented at an axi_clk edge is taken a fixed number of edges later while the slave is idle, and
+  // the register write falls in the core cycle after the edge that takes it.
+  task automatic write_at(longint take_edge, logic [13:0] address, logic [31:0] data, logic [3:0] strobe,
+                          string what);
+    if (core_edge > take_edge - take_delay)
+      fail($sformatf("%s: write must be presented at edge %0d, now %0d", what, take_edge - take_delay, core_edge));
+    wait_core_edge(take_edge - take_delay);
+    write_expect(address, data, strobe, OKAY, what);
+    if (write_take_edge != take_edge)
+      fail($sformatf("%s: write taken at edge %0d, the scene needs %0d", what, write_take_edge, take_edge));
+  endtask
+
+  task automatic check_before_drop(longint base, int index, string what);
+    if (core_edge > call_edge(base, index))
+      fail($sformatf("%s: answered at edge %0d, after call %0d was dropped at %0d", what, core_edge, index,
+                     call_edge(base, index)));
+  endtask
+
+  // Writes are taken only at axi_clk edges, and each stream starts at one, so a write can meet the drop of a
+  // call only where the call ends in an even stream cycle, and the cycle after it only where it ends in an odd
+  // one. The start that meets a drop follows its stop by 10 cycles, the least that two writes allow.
+  task automatic dropped_scenes();
+    localparam int ROOM = 64;
+    int same_cycle;
+    int cycle_after;
+    int drained;
+    int restart;
+    int taken_before;
+    longint base;
+    longint presented;
+    longint stop_take;
+    longint start_take;
+    longint release_edge;
+    string what;
+
+    same_cycle = spaced_call(QUEUE_HELD + 2, 0, 0, ROOM);
+    cycle_after = -1;
+    if (same_cycle > 0)
+      for (int i = same_cycle + 1; i + 2 < call_count && cycle_after < 0; i++)
+        if (call_ending(i) >= call_ending(same_cycle) + ROOM && call_ending(i) % 2 == 1
+            && call_ending(i + 1) % 2 == 0 && call_ending(i + 1) - call_ending(i) >= 2 * ROOM
+            && call_ending(i + 2) - call_ending(i + 1) >= 2)
+          cycle_after = i;
+    drained = cycle_after + 1;
+    restart = spaced_call(1, call_ending(0) + 2 * ROOM, 0, 2);
+    if (same_cycle < 0 || cycle_after < 0 || restart < 0 || call_ending(0) < WELLS) begin
+      fail("workload case has no calls spaced for the DROPPED scenes");
+      return;
+    end
+    $display("DROPPED scenes: clear in the cycle of drop %0d and after drop %0d, drop %0d after the stop, drop %0d at a start",
+             same_cycle, cycle_after, drained, restart);
+
+    watch_write_takes_once();
+    axi_slot();
+    presented = core_edge;
+    write_take_edge = -1;
+    write_okay(REG_QUEUE_PEAK, 32'h0);
+    take_delay = write_take_edge - presented;
+    if (write_take_edge < 0 || take_delay % 2 != 0)
+      fail($sformatf("write presented at edge %0d taken at %0d", presented, write_take_edge));
+
+    // clears against drops, then a drop in the drain
+    arm_calls(CALLS_IGNORE);
+    call_ready = 1'b0;
+    write_okay(REG_CTRL, CTRL_RUN);
+    axi_slot();
+    base = core_edge;
+    fork
+      present_words(0, call_ending(drained) + 2);
+      begin
+        wait_core_edge(call_edge(base, QUEUE_HELD) + 1);
+        dropped_image = 1'b1;
+        check_register(REG_STATUS, status_value(STATUS_RUNNING), "STATUS after the first drop");
+        check_register(REG_CTRL, CTRL_RUN, "CTRL after the first drop");
+
+        what = "clear in the cycle of a drop";
+        write_at(call_edge(base, same_cycle) - 1, REG_STATUS, STATUS_DROPPED, 4'b0001, what);
+        check_register(REG_STATUS, status_value(STATUS_RUNNING), what);
+        check_before_drop(base, same_cycle + 1, what);
+
+        what = "clear in the cycle after a drop";
+        write_at(call_edge(base, cycle_after), REG_STATUS, STATUS_DROPPED, 4'b0001, what);
+        dropped_image = 1'b0;
+        check_register(REG_STATUS, STATUS_RUNNING, what);
+        check_before_drop(base, drained, what);
+
+        write_at(base + longint'(call_ending(drained)), REG_CTRL, 32'h0, 4'hf, "stop ahead of a drop");
+        stop_take = write_take_edge;
+      end
+    join
+    wait_core_edge(larger64(call_edge(base, drained) + 1, stop_take + 2 + longint'(STOP_LIMIT)));
+    dropped_image = 1'b1;
+    check_register(REG_STATUS, status_value(32'h0), "STATUS after a drop in the drain");
+    check_register(REG_DROPS, 32'(drained + 1 - QUEUE_HELD), "DROPS after a drop in the drain");
+    check_register(REG_CALLS, 32'(drained + 1), "CALLS after a drop in the drain");
+    if (calls_taken != 0) fail($sformatf("%0d calls taken with call_ready low", calls_taken));
+
+    // a start against a drop
+    write_okay(REG_CTRL, CTRL_RUN);
+    axi_slot();
+    base = core_edge;
+    fork
+      present_words(0, call_ending(restart) + 2);
+      begin
+        wait_core_edge(call_edge(base, restart - 1) + 1);
+        write_okay(REG_STATUS, STATUS_DROPPED);
+        dropped_image = 1'b0;
+        check_register(REG_STATUS, STATUS_RUNNING, "STATUS cleared ahead of a start");
+        write_at(base + longint'(call_ending(restart)), REG_CTRL, 32'h0, 4'hf, "stop ahead of a start");
+        stop_take = write_take_edge;
+        write_okay(REG_CTRL, CTRL_RUN);
+        start_take = write_take_edge;
+      end
+    join
+    what = "start in the cycle of a drop";
+    if (start_take - stop_take != 10)
+      fail($sformatf("%s: the start was taken %0d cycles after the stop, the scene needs 10", what,
+                     start_take - stop_take));
+    if (call_edge(base, restart) != start_take + 1)
+      fail($sformatf("%s: call %0d dropped at edge %0d, the start takes effect at %0d", what, restart,
+                     call_edge(base, restart) + 1, start_take + 2));
+    dropped_image = 1'b1;
+    check_register(REG_STATUS, status_value(STATUS_RUNNING), what);
+    check_register(REG_DROPS, 32'h0, {what, ": DROPS"});
+    check_register(REG_CALLS, 32'h0, {what, ": CALLS"});
+
+    // each reset while the held calls leave
+    axi_slot();
+    fork
+      present_words(0, WELLS);
+      begin
+        for (int i = 0; i < 8 * QUEUE_HELD; i++) begin
+          call_ready = i % 8 == 7;
+          @(core_drive);
+        end
+        call_ready = 1'b1;
+      end
+      begin
+        core_cycles(20);
+        fork
+          begin
+            logic [31:0] launched;
+            read_register(REG_DROPS, launched);
+          end
+        join_none
+        core_cycles(2);
+        fall_after_edge(3, 1'b1, 1'b0);
+        core_cycles(16);
+        axi_slot();
+        axi_rst_n = 1'b1;
+        release_edge = axi_edge;
+        what = "first read after an AXI reset";
+        check_register(REG_STATUS, status_value(STATUS_RUNNING), what);
+        if (read_accept_edge - release_edge < 3 || read_accept_edge - release_edge > 8)
+          fail($sformatf("%s taken %0d edges after the release", what, read_accept_edge - release_edge));
+        check_register(REG_DROPS, 32'h0, "DROPS after an AXI reset");
+
+        taken_before = calls_taken;
+        fall_after_edge(1, 1'b0, 1'b1);
+        core_cycles(16);
+        axi_slot();
+        core_rst_n = 1'b1;
+        release_edge = axi_edge;
+        what = "first read after a core reset";
+        check_register(REG_STATUS, 32'h0, what);
+        if (read_accept_edge - release_edge > 5)
+          fail($sformatf("%s taken %0d edges after the release", what, read_accept_edge - release_edge));
+        check_register(REG_DROPS, 32'h0, "DROPS after a core reset");
+      end
+    join
+    $display("DROPPED scenes: %0d of the held calls taken before the core reset", taken_before);
+    if (taken_before == 0 || taken_before >= QUEUE_HELD)
+      fail($sformatf("%0d held calls taken before the core reset, expected some but not all", taken_before));
   endtask
 
   // frame generator for the error and reset runs
@@ -2260,6 +2510,7 @@
     if (value[0] !== 1'b0) fail($sformatf("%s: RUNNING still set %0d cycles after the error", what, STOP_LIMIT));
     if ((value & STATUS_FRAME_ERRORS) !== bit_expected)
       fail($sformatf("%s: STATUS %h, expected error bits %h", what, value, bit_expected));
+    check_dropped_bit(value, what);
     check_register(REG_CTRL, 32'h0, {what, ": RUN after the error"});
     check_register(REG_WELL_FRAMES, 32'(generator_words_before_error), {what, ": words taken before the error"});
     core_cycles(300);
@@ -2268,9 +2519,11 @@
     write_okay(REG_STATUS, 32'h0);
     read_register(REG_STATUS, value);
     if ((value & STATUS_FRAME_ERRORS) !== bit_expected) fail($sformatf("%s: writing 0 changed STATUS to %h", what, value));
+    check_dropped_bit(value, {what, ": after writing 0"});
     write_okay(REG_STATUS, (STATUS_FRAME_ERRORS & ~bit_expected) | STATUS_RUNNING);
     read_register(REG_STATUS, value);
     if ((value & STATUS_FRAME_ERRORS) !== bit_expected) fail($sformatf("%s: clearing other bits gave STATUS %h", what, value));
+    check_dropped_bit(value, {what, ": after clearing other bits"});
     write_okay(REG_STATUS, bit_expected);
     check_register(REG_STATUS, 32'h0, {what, ": STATUS after the clear"});
     generator_on = 1'b0;
@@ -2319,12 +2572,12 @@
     write_okay(REG_CTRL, 32'h0);
     write_okay(REG_CTRL, CTRL_RUN);
     read_register(REG_STATUS, value);
-    if (value !== STATUS_RUNNING) fail($sformatf("STATUS %h after a start during the drain", value));
+    if (value !== status_value(STATUS_RUNNING)) fail($sformatf("STATUS %h after a start during the drain", value));
     while (generator_on) @(core_drive);
     core_cycles(24);
     check_register(REG_WELL_FRAMES, 32'(3 * WELLS), "words taken after a start during the drain");
     read_register(REG_STATUS, value);
-    if (value !== STATUS_RUNNING) fail($sformatf("STATUS %h after frames following a restart", value));
+    if (value !== status_value(STATUS_RUNNING)) fail($sformatf("STATUS %h after frames following a restart", value));
     stop_run();
   endtask
 
@@ -2430,7 +2683,7 @@
     generator_start(int'(next_random() % 64), INJECT_NONE, 0, 0);
     wait_generator(2 + phase, 16);
     read_register(REG_STATUS, status);
-    if (status !== STATUS_RUNNING)
+    if (status !== status_value(STATUS_RUNNING))
       fail($sformatf("run before core reset %0d: STATUS %h, expected RUNNING alone", index, status));
 
     target = 1 + int'(next_random() % (WELLS - 2));
@@ -2871,6 +3124,7 @@
     read_register(REG_STATUS, value);
     if ((value & (STATUS_BIST_DONE | STATUS_BIST_FAIL | STATUS_RUNNING)) !== STATUS_BIST_DONE)
       fail($sformatf("STATUS %h after a passing BIST", value));
+    check_dropped_bit(value, "passing BIST");
     check_register(REG_BIST_FAILS, 32'h0, "BIST_FAILS after a passing BIST");
     write_expect(gain_address(9), 32'h0, 4'hf, SLVERR, "gain write after the BIST");
 
@@ -2883,6 +3137,7 @@
     read_register(REG_STATUS, value);
     if ((value & (STATUS_BIST_DONE | STATUS_BIST_FAIL)) !== (STATUS_BIST_DONE | STATUS_BIST_FAIL))
       fail($sformatf("STATUS %h after the inverted BIST", value));
+    check_dropped_bit(value, "inverted BIST");
     check_register(REG_BIST_FAILS, 32'((64'd1 << macros) - 1), "BIST_FAILS after the inverted BIST");
     write_expect(REG_CTRL, CTRL_RUN | CTRL_BIST_INVERT, 4'hf, SLVERR, "RUN after the BIST");
     check_register(REG_CTRL, CTRL_BIST_INVERT, "CTRL after a refused start");
@@ -2970,6 +3225,8 @@
     axi_low_samples = 0;
     core_low_axi_samples = 0;
     bist_failed_seen = 1'b0;
+    dropped_image = 1'b0;
+    write_takes_watched = 1'b0;
     write_busy = 1'b0;
     read_busy = 1'b0;
     response_delay = 0;
@@ -3005,10 +3262,20 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.7;
     if (!$value$plusargs("cases=%s", cases_folder)) cases_folder = "tests/cases";
+    if (!$value$plusargs("release=%s", release_name)) release_name = "";
     half_ns = period_ns / 2.0;
     random_state = seed * 32'd2654435761 + 32'd1;
     if (random_state == 0) random_state = 1;
-    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
+    $display("test %s, seed %0d, core_clk period %0.3f ns, release %s", test_name, seed, period_ns, release_name);
+    case (release_name)
+      "2.1": dropped_exists = 1'b0;
+      "2.2": dropped_exists = 1'b1;
+      default: begin
+        fail(release_name == "" ? "no +release given, expected +release=2.1 or +release=2.2"
+                                : {"unknown release ", release_name, ", expected +release=2.1 or +release=2.2"});
+        finish_bench();
+      end
+    endcase
 
     fork
       run_clocks();
