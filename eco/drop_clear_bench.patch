diff --git a/design.json b/design.json
index 8e090a1..c03b4fd 100644
--- a/design.json
+++ b/design.json
@@ -75,17 +75,18 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=acquisition",
-      "+test=stalls",
-      "+test=smp_reset",
-      "+test=dec_reset",
-      "+test=hclk_reset",
-      "+test=registers",
-      "+test=config_burst",
-      "+test=integrator_limit",
-      "+test=capture_burst",
-      "+test=track_hold"
+      "+test=workload +cases=build/eco/src/tests/cases/",
+      "+test=acquisition +cases=build/eco/src/tests/cases/",
+      "+test=stalls +cases=build/eco/src/tests/cases/",
+      "+test=smp_reset +cases=build/eco/src/tests/cases/",
+      "+test=dec_reset +cases=build/eco/src/tests/cases/",
+      "+test=hclk_reset +cases=build/eco/src/tests/cases/",
+      "+test=registers +cases=build/eco/src/tests/cases/",
+      "+test=config_burst +cases=build/eco/src/tests/cases/",
+      "+test=integrator_limit +cases=build/eco/src/tests/cases/",
+      "+test=capture_burst +cases=build/eco/src/tests/cases/",
+      "+test=track_hold +cases=build/eco/src/tests/cases/",
+      "+test=drop_clear +cases=build/eco/src/tests/cases/"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/ppmr_rx_tb.sv b/tb/ppmr_rx_tb.sv
index 87ec6d4..44a7ba8 100644
--- a/tb/ppmr_rx_tb.sv
+++ b/tb/ppmr_rx_tb.sv
@@ -266,8 +266,11 @@ module ppmr_rx_tb;
 
   task automatic load_case();
     string folder;
+    string cases;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    cases = "tests/cases/";
+    void'($value$plusargs("cases=%s", cases));
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     verbose = $test$plusargs("verbose");
@@ -275,9 +278,14 @@ module ppmr_rx_tb;
       config_memory[i] = '0;
     for (int i = 0; i < EXPECTED_WORDS; i++)
       expected_memory[i] = '0;
-    $readmemh("tests/cases/stream.hex", stream_memory);
-    $readmemh({"tests/cases/", test_name, ".cfg"}, config_memory);
-    $sformat(folder, "tests/cases/seg%0d/", SEGMENTS);
+    $readmemh({cases, "stream.hex"}, stream_memory);
+    // The clear run drives its own symbols and needs the stream alone
+    if (test_name == "drop_clear") begin
+      $display("run %s: SEGMENTS %0d, symbols from %s", test_name, SEGMENTS, cases);
+      return;
+    end
+    $readmemh({cases, test_name, ".cfg"}, config_memory);
+    $sformat(folder, "%sseg%0d/", cases, SEGMENTS);
     $readmemh({folder, test_name, ".exp"}, expected_memory);
     common_length = int'(expected_memory[0][127:96]);
     candidate_count = int'(expected_memory[0][95:64]);
@@ -366,6 +374,9 @@ module ppmr_rx_tb;
   logic transfer_select [0:63];
   logic [31:0] transfer_read [0:63];
   logic transfer_error [0:63];
+  int transfer_waits [0:63];
+  realtime transfer_start [0:63];
+  realtime transfer_end [0:63];
   int transfer_count;
 
   initial begin
@@ -392,6 +403,7 @@ module ppmr_rx_tb;
     transfer_select[transfer_count] = select;
     transfer_read[transfer_count] = 'x;
     transfer_error[transfer_count] = 1'b0;
+    transfer_waits[transfer_count] = 0;
     transfer_count++;
   endfunction
 
@@ -419,13 +431,17 @@ module ppmr_rx_tb;
       #(DRIVE_DELAY);
     end
     present(0);
+    transfer_start[0] = $realtime;
     i = 0;
     while (i <= transfer_count) begin
       @(negedge hclk);
+      if (!hready && i > 0)
+        transfer_waits[i - 1]++;
       if (hready) begin
         if (i > 0) begin
           transfer_read[i - 1] = hrdata;
           transfer_error[i - 1] = hresp;
+          transfer_end[i - 1] = $realtime;
           if (!transfer_write[i - 1] && transfer_select[i - 1] && transfer_kind[i - 1][1] && !hresp
               && $isunknown(hrdata))
             fail($sformatf("hrdata unknown in the read of 0x%03h", transfer_address[i - 1]));
@@ -434,9 +450,10 @@ module ppmr_rx_tb;
         #(DRIVE_DELAY);
         hwdata = (i < transfer_count && transfer_write[i]) ? transfer_data[i] : 32'h0;
         i++;
-        if (i < transfer_count)
+        if (i < transfer_count) begin
           present(i);
-        else
+          transfer_start[i] = $realtime;
+        end else
           present_idle();
       end else begin
         @(posedge hclk);
@@ -666,7 +683,9 @@ module ppmr_rx_tb;
       sampled_record = {met_last, met_decision, met_metrics};
       if (met_valid && met_ready && dec_rst_n && !in_capture) begin
         @(posedge dec_clk);
-        if (dec_rst_n && checks_on)
+        if (dec_rst_n && checks_on && test_name == "drop_clear")
+          count_record(sampled_record[100]);
+        else if (dec_rst_n && checks_on)
           take_record(sampled_record[99:0], sampled_record[100]);
       end
     end
@@ -965,7 +984,8 @@ module ppmr_rx_tb;
       fail("STATUS.CONFIG_BUSY clear right after a configuration write");
     wait_config_idle();
 
-    // ERROR responses, each followed back to back by a good write that must take effect
+    // ERROR responses, each followed back to back by a good write that must take
+    // effect; the DROP_COUNT write is good too and clears a count of 0
     queue_clear();
     queue(1'b1, A_ID, 32'h0);
     queue(1'b1, A_METRIC_SCALE, 32'h11);
@@ -988,9 +1008,11 @@ module ppmr_rx_tb;
     ahb_run();
     for (int n = 0; n < transfer_count; n++) begin
       bit good;
-      good = n == 1 || n == transfer_count - 1;
+      good = n == 1 || n == 4 || n == transfer_count - 1;
       if (transfer_error[n] == good)
         fail($sformatf("transfer %0d to 0x%03h: ERROR %0d", n, transfer_address[n], transfer_error[n]));
+      if (good && transfer_waits[n] != 0)
+        fail($sformatf("transfer %0d to 0x%03h: %0d wait states", n, transfer_address[n], transfer_waits[n]));
     end
     expect_register(A_ID, ID_VALUE);
     expect_register(A_CTRL, 32'h0);
@@ -1070,6 +1092,12 @@ module ppmr_rx_tb;
 
     if (test_name == "registers")
       register_test();
+    if (test_name == "drop_clear") begin
+      stall = 1'b1;
+      program_started = 1'b1;
+      drop_clear_test();
+      finish_clear_run();
+    end
     write_list(0);
     wait_config_idle();
     repeat (20) @(posedge hclk);
@@ -1196,10 +1224,707 @@ module ppmr_rx_tb;
     $finish;
   endtask
 
+  // DROP_COUNT clear run
+
+  // The decoder is stalled from the start, so once both frames and the FIFO
+  // are full every symbol is dropped, and the bench knows each drop to the
+  // symbol. Symbols are sixteen valid slots with no guard slots, the densest
+  // stream that the sample bus takes, which brings 0xFFFF drops within 13 ms.
+  localparam int CLEAR_LINES = 16;
+  localparam int REGULAR_LINES = 20;
+  localparam int REGULAR_COUNT = 1024;
+  // Upper bound on smp_clk cycles from slot 15 of a symbol to its drop
+  localparam int DROP_LATE = 40;
+  localparam int SNAPSHOT_CYCLES = 12;
+  localparam int SATURATION_SYMBOLS = 66200;
+  localparam real CLEAR_WATCHDOG_NS = 20_000_000.0;
+  localparam int SWEEP_TRIALS = 160;
+
+  int feed_remaining;
+  int feed_slot;
+  int fed;
+  realtime slot15_time [$];
+  realtime start_time;
+  int delivered;
+  int record_position;
+  int fill_capacity;
+  int fifo_refill;
+  int largest_delay;
+  int smallest_delay;
+  int busy_longest;
+  int clears_observed;
+  real sweep_counted_latest;
+  real sweep_cleared_earliest;
+  int sweep_counted;
+  int sweep_cleared;
+  int pair_outcomes [0:5];
+  real pair_single_low;
+  real pair_single_high;
+
+  // Clear observation results
+  realtime clear_write_time;
+  realtime clear_idle_time;
+  int clear_before;
+  int clear_first_new;
+
+  // Symbol feeder
+  initial begin
+    feed_remaining = 0;
+    feed_slot = 0;
+    fed = 0;
+    delivered = 0;
+    record_position = 0;
+    wait (program_started);
+    if (test_name == "drop_clear") begin
+      forever begin
+        @(posedge smp_clk);
+        #(DRIVE_DELAY);
+        if (feed_remaining > 0 || feed_slot != 0) begin
+          logic [99:0] line;
+          line = stream_memory[(fed % REGULAR_COUNT) * REGULAR_LINES + feed_slot];
+          sample_data = line[95:0];
+          sample_valid = 1'b1;
+          sample_start = feed_slot == 0;
+          // This line is taken at the next rising edge
+          if (feed_slot == 0)
+            start_time = $realtime - DRIVE_DELAY + 2.0 * smp_half;
+          if (feed_slot == CLEAR_LINES - 1) begin
+            slot15_time.push_back($realtime - DRIVE_DELAY + 2.0 * smp_half);
+            feed_slot = 0;
+            fed++;
+            if (feed_remaining > 0)
+              feed_remaining--;
+          end else begin
+            feed_slot++;
+          end
+        end else begin
+          sample_data = '0;
+          sample_valid = 1'b0;
+          sample_start = 1'b0;
+        end
+      end
+    end
+  end
+
+  task automatic count_record(input logic last);
+    if (last !== (record_position == 255))
+      fail($sformatf("met_last %0d on record %0d of a frame", last, record_position + 1));
+    record_position = (record_position == 255) ? 0 : record_position + 1;
+    delivered++;
+  endtask
+
+  task automatic feed(input int count);
+    feed_remaining = feed_remaining + count;
+  endtask
+
+  task automatic wait_fed();
+    wait (feed_remaining == 0 && feed_slot == 0);
+    @(posedge smp_clk);
+  endtask
+
+  // Ends the feed after the symbol being sent
+  task automatic stop_feed();
+    feed_remaining = 0;
+    wait_fed();
+  endtask
+
+  task automatic wait_symbols(input int count);
+    int target;
+    target = fed + count;
+    wait (fed >= target);
+  endtask
+
+  // Symbols whose slot 15 was taken at or after from and before to
+  function automatic int symbols_in(input realtime from, input realtime to);
+    int count;
+    count = 0;
+    for (int n = slot15_time.size() - 1; n >= 0; n--) begin
+      if (slot15_time[n] < from)
+        break;
+      if (slot15_time[n] < to)
+        count++;
+    end
+    return count;
+  endfunction
+
+  task automatic read_count(output int value);
+    logic [31:0] data;
+    ahb_read(A_DROP_COUNT, data);
+    if (data[31:16] != 0)
+      fail($sformatf("DROP_COUNT reads 0x%08h", data));
+    value = int'(data[15:0]);
+  endtask
+
+  // Waits out the last drop and a fresh status snapshot
+  task automatic settle();
+    wait_fed();
+    repeat (DROP_LATE + 8) @(posedge smp_clk);
+    repeat (3 * SNAPSHOT_CYCLES) @(posedge hclk);
+  endtask
+
+  task automatic expect_count(input int value, input string label);
+    int count;
+    settle();
+    read_count(count);
+    if (count != value)
+      fail($sformatf("%s: DROP_COUNT %0d, expected %0d", label, count, value));
+  endtask
+
+  // After settle
+  task automatic expect_count_range(input int low, input int high, input string label, output int count);
+    read_count(count);
+    if (count < low || count > high)
+      fail($sformatf("%s: DROP_COUNT %0d, expected %0d to %0d", label, count, low, high));
+    if (verbose)
+      $display("%0t: %s: DROP_COUNT %0d, bounds %0d to %0d", $realtime, label, count, low, high);
+  endtask
+
+  // Drops that a clear observed by clear_observed may leave counted, once
+  // the symbols fed since have settled
+  task automatic expect_after_clear(input string label, output int count);
+    int low;
+    int high;
+    settle();
+    low = symbols_in(clear_idle_time, 1.0e12);
+    high = symbols_in(clear_write_time - 2.0 * smp_half * DROP_LATE, 1.0e12);
+    expect_count_range(low, high, label, count);
+  endtask
+
+  // Writes a clear, with lead = 1 a configuration write just before it and
+  // with lead = 2 a second clear just after it, all back to back. Reads then
+  // follow it: DROP_COUNT reads from before the clear never fall, exactly one
+  // read falls to the count after the clear, later ones never fall again, and
+  // every read that starts SNAPSHOT_CYCLES hclk cycles after the data phase of
+  // the first STATUS read with CONFIG_BUSY 0 returns a count after the clear.
+  task automatic clear_observed(input string label, input int lead = 0);
+    int values [$];
+    realtime starts [$];
+    int delays [$];
+    int after_write;
+    int first;
+    int write_index;
+    int polls;
+    bit idle;
+    realtime idle_edge;
+
+    read_count(clear_before);
+
+    // Write, then STATUS and DROP_COUNT at once
+    queue_clear();
+    if (lead == 1)
+      queue(1'b1, A_METRIC_SCALE, 32'h40);
+    write_index = transfer_count;
+    queue(1'b1, A_DROP_COUNT, 32'hC1EA_0000 + clears_observed);
+    if (lead == 2)
+      queue(1'b1, A_DROP_COUNT, 32'h0);
+    queue(1'b0, A_STATUS, 32'h0);
+    queue(1'b0, A_DROP_COUNT, 32'h0);
+    ahb_run();
+    for (int n = 0; n < transfer_count; n++) begin
+      if (transfer_error[n] || transfer_waits[n] != 0)
+        fail($sformatf("%s: transfer %0d to 0x%03h: ERROR %0d, %0d wait states", label, n, transfer_address[n],
+                       transfer_error[n], transfer_waits[n]));
+    end
+    clear_write_time = transfer_end[write_index] + 10.0;
+    if (!transfer_read[transfer_count - 2][1])
+      fail($sformatf("%s: CONFIG_BUSY 0 in the transfer after the clear", label));
+    values.push_back(int'(transfer_read[transfer_count - 1][15:0]));
+    starts.push_back(transfer_start[transfer_count - 1]);
+
+    // Poll until the set is acknowledged
+    idle = 1'b0;
+    polls = 0;
+    while (!idle) begin
+      queue_clear();
+      queue(1'b0, A_STATUS, 32'h0);
+      queue(1'b0, A_DROP_COUNT, 32'h0);
+      ahb_run();
+      if (transfer_error[0] || transfer_error[1])
+        fail($sformatf("%s: ERROR on a STATUS or DROP_COUNT read", label));
+      values.push_back(int'(transfer_read[1][15:0]));
+      starts.push_back(transfer_start[1]);
+      if (!transfer_read[0][1]) begin
+        idle = 1'b1;
+        idle_edge = transfer_end[0] + 10.0;
+        clear_idle_time = idle_edge;
+      end
+      polls++;
+      if (polls > 200) begin
+        fail($sformatf("%s: CONFIG_BUSY stays set after a clear", label));
+        return;
+      end
+    end
+    if (int'((idle_edge - clear_write_time) / 20.0) > busy_longest)
+      busy_longest = int'((idle_edge - clear_write_time) / 20.0);
+
+    // Back-to-back reads past the bound
+    queue_clear();
+    for (int n = 0; n < 2 * SNAPSHOT_CYCLES; n++)
+      queue(1'b0, A_DROP_COUNT, 32'h0);
+    ahb_run();
+    for (int n = 0; n < transfer_count; n++) begin
+      if (transfer_error[n] || transfer_read[n][31:16] != 0)
+        fail($sformatf("%s: DROP_COUNT read 0x%08h, ERROR %0d", label, transfer_read[n], transfer_error[n]));
+      values.push_back(int'(transfer_read[n][15:0]));
+      starts.push_back(transfer_start[n]);
+    end
+    // Address phase start, in hclk cycles after the end of the STATUS data phase
+    foreach (starts[n])
+      delays.push_back(int'((starts[n] - DRIVE_DELAY - idle_edge) / 20.0));
+
+    // One fall, at the first read after the clear
+    first = -1;
+    for (int n = 0; n < values.size(); n++) begin
+      int previous;
+      previous = n == 0 ? clear_before : values[n - 1];
+      if (values[n] < previous) begin
+        if (first >= 0)
+          fail($sformatf("%s: DROP_COUNT falls again, %0d after %0d", label, values[n], previous));
+        first = n;
+      end
+    end
+    if (first < 0) begin
+      fail($sformatf("%s: no DROP_COUNT read after the clear, from %0d, last read %0d", label, clear_before,
+                     values[values.size() - 1]));
+      return;
+    end
+    clear_first_new = values[first];
+    after_write = symbols_in(clear_write_time - 2.0 * smp_half * DROP_LATE, 1.0e12);
+    if (clear_first_new > after_write)
+      fail($sformatf("%s: first count after the clear %0d, only %0d symbols since", label, clear_first_new,
+                     after_write));
+    if (delays[first] > largest_delay)
+      largest_delay = delays[first];
+    for (int n = 0; n < first; n++)
+      if (delays[n] >= SNAPSHOT_CYCLES)
+        fail($sformatf("%s: DROP_COUNT read %0d hclk cycles after CONFIG_BUSY fell returns %0d from before the clear",
+                       label, delays[n], values[n]));
+    if (delays[first] < smallest_delay)
+      smallest_delay = delays[first];
+    clears_observed++;
+    if (verbose)
+      $display("%0t: %s: %0d before, first after %0d, delay %0d hclk cycles, busy %0d hclk cycles", $realtime,
+               label, clear_before, clear_first_new, delays[first], int'((idle_edge - clear_write_time) / 20.0));
+  endtask
+
+  // A clear with no traffic, which must leave exactly 0
+  task automatic clear_quiet(input string label, input int lead = 0);
+    settle();
+    clear_observed(label, lead);
+    expect_count(0, label);
+  endtask
+
+  // One symbol and a clear whose data phase ends about planned ns after
+  // the symbol's slot 15
+  task automatic sweep_trial(input real planned, output real offset, output int count);
+    realtime write_plan;
+    realtime slot15;
+    write_plan = $realtime + 800.0;
+    fork
+      begin
+        while ($realtime + 2.0 * smp_half * (CLEAR_LINES + 1) < write_plan - planned)
+          @(posedge smp_clk);
+        feed(1);
+        wait (feed_slot == 1);
+        slot15 = start_time + 2.0 * smp_half * (CLEAR_LINES - 1);
+      end
+      begin
+        while ($realtime + 60.0 < write_plan)
+          @(posedge hclk);
+        ahb_write(A_DROP_COUNT, 32'h5EE9);
+      end
+    join
+    offset = transfer_end[0] + 10.0 - slot15;
+    settle();
+    read_count(count);
+  endtask
+
+  // Two symbols 16 slots apart, and a set that carries a clear and a
+  // frequency load, written behind a METRIC_SCALE write so that one set
+  // holds both flags, which act on the same edge. In the reference model
+  // the FIFO takes a symbol 26 edges after its slot 15, and a load on the
+  // 12th edge or later discards the symbol's loop update. The second
+  // symbol's update therefore survives exactly up to one edge after the
+  // first symbol's drop, and a clear on that one edge is the only one that
+  // leaves one count with the word moved.
+  task automatic pair_trial(input real planned, input logic [15:0] freq, output real offset, output int count,
+                            output logic [15:0] word);
+    realtime write_plan;
+    realtime slot15;
+    logic [31:0] data;
+    write_plan = $realtime + 800.0;
+    fork
+      begin
+        while ($realtime + 2.0 * smp_half * (CLEAR_LINES + 1) < write_plan - planned)
+          @(posedge smp_clk);
+        feed(2);
+        wait (feed_slot == 1);
+        slot15 = start_time + 2.0 * smp_half * (CLEAR_LINES - 1);
+      end
+      begin
+        while ($realtime + 100.0 < write_plan)
+          @(posedge hclk);
+        queue_clear();
+        queue(1'b1, A_METRIC_SCALE, 32'h40);
+        queue(1'b1, A_FREQ_INIT, {16'h0, freq});
+        queue(1'b1, A_DROP_COUNT, 32'h0);
+        ahb_run();
+        for (int n = 0; n < 3; n++)
+          if (transfer_error[n] || transfer_waits[n] != 0)
+            fail($sformatf("clear with a frequency load: write %0d not OKAY with zero wait states", n));
+      end
+    join
+    offset = transfer_end[2] + 10.0 - slot15;
+    wait_config_idle();
+    settle();
+    read_count(count);
+    ahb_read(A_FREQ_WORD, data);
+    word = data[15:0];
+  endtask
+
+  // A 32-bit write in the first smp_clk cycle after smp_rst_n rises: the
+  // reset is released just after the last smp_clk edge before the end of the
+  // write's data phase.
+  task automatic clear_at_smp_release();
+    realtime data_end;
+    realtime released_at;
+    queue_clear();
+    queue(1'b1, A_DROP_COUNT, 32'h0);
+    queue(1'b0, A_STATUS, 32'h0);
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    data_end = $realtime - DRIVE_DELAY + 40.0;
+    fork
+      ahb_run(1'b1);
+      begin
+        while (1) begin
+          @(posedge smp_clk);
+          if ($realtime + 2.0 * smp_half > data_end)
+            break;
+        end
+        // The edges come at least 0.45 ns apart
+        #(0.2);
+        smp_rst_n = 1'b1;
+        released_at = $realtime;
+      end
+    join
+    if (transfer_end[0] + 10.0 <= released_at || transfer_end[0] + 10.0 > released_at + 2.0 * smp_half)
+      fail($sformatf("clear after smp_rst_n: data phase ends %.1f ns after the release", transfer_end[0] + 10.0 - released_at));
+    if (transfer_error[0] || transfer_waits[0] != 0)
+      fail("clear after smp_rst_n: not OKAY with zero wait states");
+  endtask
+
+  task automatic drop_clear_test();
+    int count;
+    int earlier;
+    int low;
+    int high;
+    real offsets [$];
+    int results [$];
+    realtime release_time;
+
+    largest_delay = -1000;
+    smallest_delay = 1000;
+    busy_longest = 0;
+    clears_observed = 0;
+
+    // Both frames and the FIFO fill, then drops. The feed starts after the
+    // edge at which the case program ends, which also drives the bus.
+    repeat (2) @(posedge smp_clk);
+    feed(530);
+    settle();
+    read_count(count);
+    fill_capacity = 530 - count;
+    if (fill_capacity < 512 || fill_capacity > 520)
+      fail($sformatf("decoder stalled: %0d of 530 symbols kept", fill_capacity));
+    feed(9);
+    expect_count(count + 9, "every symbol dropped");
+
+    // Bad writes to DROP_COUNT, each followed by a STATUS read
+    queue_clear();
+    queue(1'b1, A_DROP_COUNT, 32'h0, 3'b000);
+    queue(1'b0, A_STATUS, 32'h0);
+    queue(1'b1, A_DROP_COUNT, 32'h0, 3'b001);
+    queue(1'b0, A_STATUS, 32'h0);
+    queue(1'b1, A_DROP_COUNT, 32'h0, 3'b011);
+    queue(1'b0, A_STATUS, 32'h0);
+    queue(1'b1, 12'h029, 32'h0);
+    queue(1'b0, A_STATUS, 32'h0);
+    queue(1'b1, 12'h02A, 32'h0);
+    queue(1'b0, A_STATUS, 32'h0);
+    queue(1'b1, 12'h02B, 32'h0);
+    queue(1'b0, A_STATUS, 32'h0);
+    queue(1'b1, 12'h029, 32'h0, 3'b000);
+    queue(1'b0, A_STATUS, 32'h0);
+    ahb_run();
+    for (int n = 0; n < transfer_count; n += 2) begin
+      if (!transfer_error[n])
+        fail($sformatf("DROP_COUNT write to 0x%03h, hsize %0d: OKAY", transfer_address[n], transfer_size[n]));
+      if (transfer_error[n + 1] || transfer_read[n + 1] !== 32'h0)
+        fail($sformatf("STATUS 0x%08h after a bad DROP_COUNT write", transfer_read[n + 1]));
+    end
+    expect_register(A_STATUS, 32'h0);
+    expect_count(count + 9, "bad DROP_COUNT writes");
+
+    // Clear with no traffic, then the count goes on
+    clear_quiet("quiet clear");
+    feed(7);
+    expect_count(7, "count after a clear");
+
+    // A configuration write carries no clear
+    ahb_write(A_METRIC_SCALE, 32'h40);
+    wait_config_idle();
+    expect_count(7, "configuration write");
+
+    // Clear in traffic
+    feed(60);
+    wait_symbols(30);
+    clear_observed("clear in traffic");
+    expect_after_clear("clear in traffic", count);
+
+    // Clear against one drop, swept in time across it
+    sweep_counted = 0;
+    sweep_cleared = 0;
+    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
+      real offset;
+      sweep_trial(-400.0 + 6.0 * trial, offset, count);
+      offsets.push_back(offset);
+      results.push_back(count);
+      if (count > 1)
+        fail($sformatf("one drop against a clear %.1f ns after its slot 15 leaves %0d", offset, count));
+      if (offset < -200.0 && count != 1)
+        fail($sformatf("drop %.1f ns after a clear not counted", -offset));
+      if (offset > 2.0 * smp_half * DROP_LATE && count != 0)
+        fail($sformatf("drop %.1f ns before a clear still counted", offset));
+    end
+    sweep_counted_latest = -1.0e9;
+    sweep_cleared_earliest = 1.0e9;
+    for (int n = 0; n < offsets.size(); n++) begin
+      if (results[n] == 1 && offsets[n] > sweep_counted_latest)
+        sweep_counted_latest = offsets[n];
+      if (results[n] == 0 && offsets[n] < sweep_cleared_earliest)
+        sweep_cleared_earliest = offsets[n];
+      sweep_counted += results[n];
+    end
+    sweep_cleared = offsets.size() - sweep_counted;
+    if (sweep_counted == 0 || sweep_cleared == 0 || sweep_counted_latest > sweep_cleared_earliest)
+      fail($sformatf("sweep: drop counted up to %.1f ns, cleared from %.1f ns, %0d counted, %0d cleared",
+                     sweep_counted_latest, sweep_cleared_earliest, sweep_counted, sweep_cleared));
+
+    // Clear and frequency load in one set, swept across a drop; the word
+    // shows whether the restart came before the next symbol's loop update
+    for (int n = 0; n < 6; n++)
+      pair_outcomes[n] = 0;
+    pair_single_low = 1.0e9;
+    pair_single_high = -1.0e9;
+    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
+      real offset;
+      logic [15:0] freq;
+      logic [15:0] word;
+      bit moved;
+      freq = 16'h4000 + 16'(trial * 64);
+      pair_trial(-500.0 + 6.0 * trial, freq, offset, count, word);
+      moved = word != freq;
+      if (count > 2)
+        fail($sformatf("two drops against a clear leave %0d", count));
+      else
+        pair_outcomes[count * 2 + int'(moved)]++;
+      if (count == 2 && !moved)
+        fail($sformatf("clear %.1f ns after slot 15: both drops counted but the restart discarded the next loop update",
+                       offset));
+      if (count == 1 && moved) begin
+        if (offset < pair_single_low)
+          pair_single_low = offset;
+        if (offset > pair_single_high)
+          pair_single_high = offset;
+      end
+      if (verbose)
+        $display("%0t: pair trial %0d: offset %.1f ns, DROP_COUNT %0d, FREQ_WORD %0d from %0d", $realtime, trial,
+                 offset, count, word, freq);
+    end
+    if (pair_outcomes[5] == 0 || pair_outcomes[2] == 0 || pair_outcomes[3] == 0)
+      fail("clear with a frequency load: sweep misses an outcome");
+    // A drop lost on the clearing edge would add the edge before
+    if (pair_single_high - pair_single_low >= 2.0 * smp_half)
+      fail($sformatf("one count with the word moved for clears from %.1f to %.1f ns after slot 15, more than one edge",
+                     pair_single_low, pair_single_high));
+
+    // Clear while a set is in transit
+    feed(12);
+    clear_quiet("clear behind a configuration write", 1);
+
+    // Two clears back to back, in one set or two
+    feed(12);
+    clear_quiet("two clears back to back", 2);
+
+    // Two clears apart in traffic; the second clears what came after the first
+    feed(60);
+    wait_symbols(15);
+    clear_observed("first of two clears");
+    wait_symbols(15);
+    clear_observed("second of two clears");
+    expect_after_clear("second of two clears", count);
+
+    // hresetn alone in mid-traffic leaves the count
+    settle();
+    read_count(earlier);
+    feed(30);
+    wait_symbols(10);
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b0;
+    repeat (3) @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b1;
+    wait_config_idle();
+    expect_count(earlier + 30, "hresetn alone");
+
+    // Clear in the first hclk cycle after hresetn, in mid-traffic
+    feed(50);
+    wait_symbols(10);
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b0;
+    repeat (3) @(posedge hclk);
+    #(DRIVE_DELAY);
+    queue_clear();
+    queue(1'b1, A_DROP_COUNT, 32'h0);
+    queue(1'b0, A_STATUS, 32'h0);
+    hresetn = 1'b1;
+    ahb_run(1'b1);
+    clear_write_time = transfer_end[0] + 10.0;
+    if (transfer_error[0] || transfer_waits[0] != 0 || !transfer_read[1][1])
+      fail($sformatf("clear after hresetn: ERROR %0d, %0d wait states, STATUS 0x%08h", transfer_error[0],
+                     transfer_waits[0], transfer_read[1]));
+    wait_config_idle();
+    clear_idle_time = $realtime;
+    expect_after_clear("clear after hresetn", count);
+    if (count >= earlier + 30)
+      fail("clear after hresetn: count not cleared");
+
+    // smp_rst_n alone in mid-traffic; the FIFO refills before drops come back
+    feed(40);
+    wait_symbols(10);
+    #(smp_half / 2.0);
+    smp_rst_n = 1'b0;
+    stop_feed();
+    repeat (8) @(posedge hclk);
+    zero_check();
+    #(smp_half / 2.0);
+    smp_rst_n = 1'b1;
+    repeat (10) @(posedge smp_clk);
+    feed(20);
+    settle();
+    read_count(count);
+    fifo_refill = 20 - count;
+    if (fifo_refill < 1 || fifo_refill > 8)
+      fail($sformatf("after smp_rst_n %0d of 20 symbols dropped", count));
+
+    // Clear written while smp_rst_n is low
+    feed(40);
+    wait_symbols(10);
+    #(smp_half / 2.0);
+    smp_rst_n = 1'b0;
+    stop_feed();
+    ahb_write(A_DROP_COUNT, 32'hFFFF_FFFF);
+    if (transfer_waits[0] != 0)
+      fail("clear during smp_rst_n: wait state");
+    repeat (8) @(posedge hclk);
+    expect_register(A_DROP_COUNT, 32'h0);
+    expect_register(A_FREQ_WORD, 32'h0);
+    #(smp_half / 2.0);
+    smp_rst_n = 1'b1;
+    repeat (10) @(posedge smp_clk);
+    feed(20);
+    expect_count(20 - fifo_refill, "clear during smp_rst_n");
+    wait_config_idle();
+
+    // Clear in the first smp_clk cycle after smp_rst_n rises
+    feed(40);
+    wait_symbols(10);
+    #(smp_half / 2.0);
+    smp_rst_n = 1'b0;
+    stop_feed();
+    repeat (8) @(posedge hclk);
+    expect_register(A_DROP_COUNT, 32'h0);
+    clear_at_smp_release();
+    repeat (10) @(posedge smp_clk);
+    feed(20);
+    expect_count(20 - fifo_refill, "clear after smp_rst_n");
+    wait_config_idle();
+    feed(5);
+    expect_count(25 - fifo_refill, "count after the smp_rst_n clear");
+
+    // dec_rst_n alone in mid-traffic, with a clear during it
+    clear_quiet("clear before dec_rst_n");
+    feed(120);
+    wait_symbols(20);
+    #(smp_half / 2.0);
+    dec_rst_n = 1'b0;
+    dec_in_reset = 1'b1;
+    dec_reset_seen = 1'b1;
+    record_position = 0;
+    wait_symbols(10);
+    clear_observed("clear during dec_rst_n");
+    wait_symbols(20);
+    #(smp_half / 2.0);
+    release_time = $realtime;
+    dec_rst_n = 1'b1;
+    dec_in_reset = 1'b0;
+    low = symbols_in(clear_idle_time, release_time - 2.0 * smp_half * DROP_LATE);
+    high = symbols_in(clear_write_time - 2.0 * smp_half * DROP_LATE, release_time + 2.0 * smp_half * 30);
+    settle();
+    expect_count_range(low, high, "clear during dec_rst_n", count);
+    clear_quiet("clear after dec_rst_n");
+
+    // Saturation, then a clear in traffic
+    feed(SATURATION_SYMBOLS);
+    expect_count(32'hFFFF, "saturation");
+    feed(3);
+    expect_count(32'hFFFF, "held at saturation");
+    feed(40);
+    wait_symbols(15);
+    clear_observed("clear at saturation");
+    if (clear_before != 32'hFFFF)
+      fail("clear at saturation: count not saturated");
+    expect_after_clear("clear at saturation", count);
+    feed(3);
+    expect_count(count + 3, "count after the clear at saturation");
+
+    // The decoder takes both frames
+    stall = 1'b0;
+    repeat (1000) @(posedge dec_clk);
+    if (delivered != 512)
+      fail($sformatf("%0d records delivered after the stall, expected 512", delivered));
+    expect_count(count + 3, "after the decoder ran");
+  endtask
+
+  task automatic finish_clear_run();
+    $display("run %s: %0d symbols, %0d kept by the stalled decoder, FIFO refill %0d, %0d records delivered",
+             test_name, fed, fill_capacity, fifo_refill, delivered);
+    $display("run %s: %0d clears followed, first read after the clear %0d to %0d hclk cycles after CONFIG_BUSY fell, CONFIG_BUSY up to %0d hclk cycles",
+             test_name, clears_observed, smallest_delay, largest_delay, busy_longest);
+    $display("run %s: sweep of %0d clears against one drop: counted up to %.1f ns after slot 15, cleared from %.1f ns",
+             test_name, sweep_counted + sweep_cleared, sweep_counted_latest, sweep_cleared_earliest);
+    $display("run %s: clears with a frequency load against two drops: %0d/%0d counted 2 (restart after/before the loop update), %0d/%0d counted 1, %0d/%0d counted 0",
+             test_name, pair_outcomes[4], pair_outcomes[5], pair_outcomes[2], pair_outcomes[3], pair_outcomes[0],
+             pair_outcomes[1]);
+    $display("run %s: one count with the word moved for clears %.1f to %.1f ns after slot 15", test_name,
+             pair_single_low, pair_single_high);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL");
+    $finish;
+  endtask
+
   // Watchdog
   initial begin
     wait (program_started);
-    #(2.0 * smp_half * (real'(param(P_END)) * 1.5) + 200000.0);
+    if (test_name == "drop_clear")
+      #(CLEAR_WATCHDOG_NS);
+    else
+      #(2.0 * smp_half * (real'(param(P_END)) * 1.5) + 200000.0);
     fail("watchdog");
     $display("BENCH FAIL");
     $finish;
