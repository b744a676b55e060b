// Unit testbench of the status snapshot and the configuration set of ppmr_regs
`timescale 1ns / 1ps

module regs_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;
  // Half the time step, for comparing edge times
  localparam real TIME_SLACK = 0.0005;
  localparam int MAX_TRANSFERS = 64;
  localparam int SYMBOL_EDGES = 20;
  // The smp_clk period runs this much long, so that its phase against hclk
  // slips through every value during the free-running part
  localparam real DRIFT = 1.0e-4;

  localparam logic [11:0] A_FREQ_INIT = 12'h008;
  localparam logic [11:0] A_LOOP_GAIN = 12'h00C;
  localparam logic [11:0] A_LOCK_THRESH = 12'h014;
  localparam logic [11:0] A_STATUS = 12'h020;
  localparam logic [11:0] A_FREQ_WORD = 12'h024;
  localparam logic [11:0] A_DROP_COUNT = 12'h028;

  // Settings
  real smp_period;
  real pulse_low;
  real pulse_spread;
  int free_cycles;
  int consistent_trials;
  int smp_pulses;
  int hreset_pulses;
  int load_trials;
  int seed;

  // Limits of the rule, from the periods that the clocks run at
  real age_low;
  real age_high;
  real fresh_within;
  real resend_within;
  real hreset_first;
  real hreset_again;

  // Clocks
  logic hclk;
  logic smp_clk;

  initial begin
    hclk = 1'b0;
    #1.7;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    smp_clk = 1'b0;
    wait (smp_period > 0.0);
    #3.1;
    forever #(smp_period / 2.0) smp_clk = ~smp_clk;
  end

  // Resets and ports
  logic hresetn;
  logic smp_rst_n;
  logic smp_rst_n_sync;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [1:0] burst_smp;
  logic [1:0] burst_dec;
  logic cfg_track_en;
  logic [15:0] cfg_freq_init;
  logic [3:0] cfg_kp_shift;
  logic [3:0] cfg_ki_shift;
  logic [7:0] cfg_metric_scale;
  logic [11:0] cfg_lock_thresh;
  logic cfg_load_freq;
  logic cfg_clear_drops;
  logic sts_lock;
  logic [15:0] sts_freq_word;
  logic [15:0] sts_drop_count;

  ppmr_reset_sync u_smp_reset_sync (
    .clk        (smp_clk),
    .rst_n      (smp_rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (smp_rst_n_sync)
  );

  ppmr_regs dut (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (1'b0),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hreadyout),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .burst_smp        (burst_smp),
    .burst_dec        (burst_dec),
    .smp_clk          (smp_clk),
    .smp_rst_n        (smp_rst_n_sync),
    .cfg_track_en     (cfg_track_en),
    .cfg_freq_init    (cfg_freq_init),
    .cfg_kp_shift     (cfg_kp_shift),
    .cfg_ki_shift     (cfg_ki_shift),
    .cfg_metric_scale (cfg_metric_scale),
    .cfg_lock_thresh  (cfg_lock_thresh),
    .cfg_load_freq    (cfg_load_freq),
    .cfg_clear_drops  (cfg_clear_drops),
    .sts_lock         (sts_lock),
    .sts_freq_word    (sts_freq_word),
    .sts_drop_count   (sts_drop_count)
  );

  // Status sources. Every smp_clk edge gets a number, which FREQ_WORD and
  // DROP_COUNT carry, so a read names the edge of its snapshot, and LOCK is a
  // fixed function of that number. In tracker mode LOCK and FREQ_WORD come
  // from the frequency tracker instead.
  logic [15:0] edge_number;
  realtime edge_time [0:65535];
  bit tracker_mode;

  function automatic logic lock_of(input logic [15:0] number);
    return ^(number * 16'h9E37);
  endfunction

  initial edge_number = 16'd1;

  always @(posedge smp_clk) begin
    // a snapshot taken on this edge holds the number from before it
    edge_time[edge_number] = $realtime;
    edge_number <= edge_number == 16'hFFFF ? 16'd1 : edge_number + 16'd1;
  end

  // One decided symbol every SYMBOL_EDGES edges, with zero phase error, so
  // the word stays at FREQ_INIT and LOCK rises 8 updates after a restart
  logic [4:0] symbol_edge;
  logic pulse_valid;
  logic [95:0] pulse_sums;
  logic tracker_load;
  logic [15:0] tracker_word;
  logic tracker_lock;

  always @(posedge smp_clk) begin
    symbol_edge <= symbol_edge == SYMBOL_EDGES - 1 ? 5'd0 : symbol_edge + 5'd1;
    pulse_valid <= symbol_edge == 5'd3;
  end

  initial begin
    symbol_edge = 5'd0;
    pulse_valid = 1'b0;
    for (int segment = 0; segment < 4; segment++)
      pulse_sums[24 * segment +: 24] = {12'sd0, 12'sd100};
  end

  ppmr_tracker #(.SEGMENTS(4)) u_tracker (
    .clk             (smp_clk),
    .rst_n           (smp_rst_n_sync),
    .scan_en         (1'b0),
    .pulse_sums      (pulse_sums),
    .pulse_valid     (pulse_valid),
    .cfg_track_en    (cfg_track_en),
    .cfg_freq_init   (cfg_freq_init),
    .cfg_kp_shift    (cfg_kp_shift),
    .cfg_ki_shift    (cfg_ki_shift),
    .cfg_lock_thresh (cfg_lock_thresh),
    .cfg_load_freq   (cfg_load_freq),
    .freq_load       (tracker_load),
    .freq_word       (tracker_word),
    .lock            (tracker_lock)
  );

  assign sts_lock = tracker_mode ? tracker_lock : lock_of(edge_number);
  assign sts_freq_word = tracker_mode ? tracker_word : edge_number;
  assign sts_drop_count = edge_number;

  // Edge at which the tracker takes a load-frequency request
  realtime restart_time;

  initial restart_time = -1.0e9;

  always @(posedge smp_clk)
    if (cfg_load_freq)
      restart_time = $realtime;

  // Results
  int errors;
  int shown;

  task automatic fail(input string part, input string message);
    errors++;
    if (shown < 40) begin
      $display("UNIT FAIL: %s at %.3f ns: %s", part, $realtime, message);
      shown++;
    end
  endtask

  // AHB-Lite master: transfers back to back, each data phase one cycle after
  // its address phase, with no wait states
  logic [11:0] queue_address [0:MAX_TRANSFERS-1];
  logic queue_write [0:MAX_TRANSFERS-1];
  logic [31:0] queue_data [0:MAX_TRANSFERS-1];
  logic [31:0] queue_read [0:MAX_TRANSFERS-1];
  realtime queue_start [0:MAX_TRANSFERS-1];
  realtime queue_phase [0:MAX_TRANSFERS-1];
  int queue_count;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    queue_count = 0;
  end

  function automatic void queue(input logic write, input logic [11:0] address, input logic [31:0] data = 32'h0);
    queue_address[queue_count] = address;
    queue_write[queue_count] = write;
    queue_data[queue_count] = data;
    queue_count++;
  endfunction

  // With now set, the first address phase is the cycle under way
  task automatic run_queue(input bit now = 1'b0);
    int pending;
    pending = -1;
    if (!now)
      @(posedge hclk);
    for (int n = 0; n <= queue_count; n++) begin
      if (n > 0 || !now)
        #(DRIVE_DELAY);
      if (n < queue_count) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = queue_address[n];
        hwrite = queue_write[n];
        queue_start[n] = $realtime - DRIVE_DELAY;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      hwdata = pending >= 0 ? queue_data[pending] : 32'h0;
      #(HCLK_PERIOD - 2.0 * DRIVE_DELAY);
      if (pending >= 0) begin
        queue_read[pending] = hrdata;
        if (hresp || !hreadyout)
          fail("port", $sformatf("transfer to 0x%03h not OKAY", queue_address[pending]));
      end
      @(posedge hclk);
      if (n < queue_count)
        queue_phase[n] = $realtime;
      pending = n < queue_count ? n : -1;
    end
    queue_count = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    queue(1'b1, address, data);
    run_queue();
  endtask

  // Polls STATUS until CONFIG_BUSY reads 0; returns that read's data phase
  task automatic wait_config_idle(output realtime phase);
    for (int n = 0; n < 500; n++) begin
      queue(1'b0, A_STATUS);
      run_queue();
      if (!queue_read[0][1]) begin
        phase = queue_phase[0];
        return;
      end
    end
    fail("configuration", "CONFIG_BUSY stays set");
    phase = $realtime;
  endtask

  task automatic random_delay(input real most);
    #(real'($urandom_range(0, int'(most * 1000.0))) / 1000.0);
  endtask

  // Age of the snapshot that a FREQ_WORD or DROP_COUNT read names
  function automatic real age_of(input logic [15:0] number, input realtime phase);
    return phase - edge_time[number];
  endfunction

  // Free running: every read's snapshot is more than 2 Th and at most
  // 8 Th + 6 Ts old, and never older than the read before it
  real free_youngest;
  real free_oldest;

  task automatic free_running();
    logic [15:0] previous;
    int reads;
    free_youngest = 1.0e9;
    free_oldest = 0.0;
    previous = 0;
    reads = 0;
    while (reads < free_cycles) begin
      for (int n = 0; n < 32; n++)
        queue(1'b0, n % 2 == 0 ? A_FREQ_WORD : A_DROP_COUNT);
      run_queue();
      for (int n = 0; n < 32; n++) begin
        logic [15:0] number;
        real age;
        number = queue_read[n][15:0];
        age = age_of(number, queue_phase[n]);
        if (number == 0 || age <= age_low + TIME_SLACK || age > age_high + TIME_SLACK)
          fail("age", $sformatf("read with data phase from %.3f ns returns the snapshot of %.3f ns, %.3f ns old, outside %.1f to %.3f ns",
                                queue_phase[n], edge_time[number], age, age_low, age_high));
        if (age_of(previous, queue_phase[n]) < age)
          fail("age", $sformatf("read with data phase from %.3f ns returns an older snapshot than the read before it", queue_phase[n]));
        if (age < free_youngest)
          free_youngest = age;
        if (age > free_oldest)
          free_oldest = age;
        previous = number;
      end
      reads += 32;
    end
    $display("free running: %0d reads, snapshot age %.3f to %.3f ns (rule: above %.1f, at most %.3f)", reads,
             free_youngest, free_oldest, age_low, age_high);
  endtask

  // FREQ_WORD, STATUS and FREQ_WORD back to back: with equal words, LOCK is
  // that snapshot's
  task automatic consistent_reads();
    int agreed;
    agreed = 0;
    for (int trial = 0; trial < consistent_trials; trial++) begin
      repeat ($urandom_range(0, 7)) @(posedge hclk);
      queue(1'b0, A_FREQ_WORD);
      queue(1'b0, A_STATUS);
      queue(1'b0, A_FREQ_WORD);
      run_queue();
      if (queue_read[0][15:0] != queue_read[2][15:0])
        continue;
      agreed++;
      if (queue_read[1][0] !== lock_of(queue_read[0][15:0]))
        fail("consistent read", $sformatf("STATUS with data phase from %.3f ns reads LOCK %0d between equal FREQ_WORD reads %0d, whose snapshot has LOCK %0d",
                                          queue_phase[1], queue_read[1][0], queue_read[0][15:0],
                                          lock_of(queue_read[0][15:0])));
    end
    $display("consistent reads: %0d of %0d with equal words, each LOCK judged", agreed, consistent_trials);
  endtask

  // smp_rst_n pulses with reads in every hclk cycle around them. From the
  // fourth hclk edge after the fall the three fields read 0 until the first
  // snapshot after the release arrives, within 5 Ts + 3 Th of the release;
  // the hclk side sends the set again, which restarts the loop within
  // 4 Th + 6 Ts of the release. A pulse that leaves the register or the
  // smp copy of the set as it was has been missed.
  task automatic smp_reset_pulses();
    int missed;
    real latest_fresh;
    real latest_restart;
    missed = 0;
    latest_fresh = 0.0;
    latest_restart = 0.0;
    write_register(A_FREQ_INIT, 32'h1234);
    write_register(A_LOCK_THRESH, 32'h123);
    begin
      realtime idle;
      wait_config_idle(idle);
    end
    for (int pulse = 0; pulse < smp_pulses; pulse++) begin
      realtime fall;
      realtime rise;
      realtime zero_from;
      realtime fresh;
      bit cleared;
      bit stale;
      int first;
      repeat ($urandom_range(8, 20)) @(posedge hclk);
      for (int n = 0; n < 3 * 20; n++)
        queue(1'b0, n % 3 == 0 ? A_STATUS : (n % 3 == 1 ? A_FREQ_WORD : A_DROP_COUNT));
      fork
        run_queue();
        begin
          repeat (4) @(posedge hclk);
          random_delay(HCLK_PERIOD);
          fall = $realtime;
          smp_rst_n = 1'b0;
          #(pulse_low + real'($urandom_range(0, int'(pulse_spread * 1000.0))) / 1000.0);
          smp_rst_n = 1'b1;
          rise = $realtime;
        end
      join
      // Fourth hclk edge after the fall
      zero_from = fall + 1.0e9;
      for (int n = 0; n < 60; n++)
        if (queue_phase[n] > fall) begin
          zero_from = queue_phase[n] + 3.0 * HCLK_PERIOD;
          break;
        end

      // First read of a snapshot taken after the release. A STATUS read
      // just before it that shows that snapshot's LOCK may have come from
      // the same copy, so the copy is then put on that read's edge.
      first = 60;
      for (int n = 0; n < 60; n++)
        if (queue_address[n] != A_STATUS && queue_read[n][15:0] != 0 && edge_time[queue_read[n][15:0]] > rise) begin
          first = n;
          break;
        end
      fresh = -1.0;
      if (first < 60) begin
        fresh = queue_phase[first];
        if (first > 0 && queue_address[first - 1] == A_STATUS
            && queue_read[first - 1][0] == lock_of(queue_read[first][15:0])) begin
          first--;
          fresh = queue_phase[first];
        end
      end

      // Every read before it from the fourth edge on reads 0
      cleared = 1'b0;
      stale = 1'b0;
      for (int n = 0; n < first; n++) begin
        if (queue_phase[n] < zero_from - TIME_SLACK)
          continue;
        if (queue_address[n] == A_STATUS ? queue_read[n][0] : queue_read[n][15:0] != 0)
          stale = 1'b1;
        else
          cleared = 1'b1;
      end
      repeat (40) @(posedge hclk);
      if (stale || cfg_freq_init !== 16'h1234 || cfg_lock_thresh !== 12'h123 || restart_time < rise) begin
        missed++;
        fail("smp_rst_n", $sformatf("pulse %0d of %.3f ns from %.3f ns missed: old value read %0d, smp copy of FREQ_INIT 0x%04h, set sent again %0d",
                                    pulse, rise - fall, fall, stale, cfg_freq_init, restart_time >= rise));
        // the smp copy back to the registers for the next pulse
        write_register(A_FREQ_INIT, 32'h1234);
        write_register(A_LOCK_THRESH, 32'h123);
        begin
          realtime idle;
          wait_config_idle(idle);
        end
        continue;
      end
      if (!cleared)
        fail("smp_rst_n", $sformatf("pulse %0d of %.3f ns from %.3f ns: no read of 0 from the fourth hclk edge", pulse,
                                    rise - fall, fall));
      if (fresh < 0.0 || fresh - rise > fresh_within + TIME_SLACK)
        fail("smp_rst_n", $sformatf("pulse %0d of %.3f ns from %.3f ns: first snapshot after the release read at %.3f ns, later than %.1f ns after it",
                                    pulse, rise - fall, fall, fresh, fresh_within));
      else if (fresh - rise > latest_fresh)
        latest_fresh = fresh - rise;
      if (restart_time - rise > resend_within + TIME_SLACK)
        fail("smp_rst_n", $sformatf("pulse %0d of %.3f ns from %.3f ns: loop restarted at %.3f ns, later than %.1f ns after the release",
                                    pulse, rise - fall, fall, restart_time, resend_within));
      else if (restart_time - rise > latest_restart)
        latest_restart = restart_time - rise;
    end
    $display("smp_rst_n pulses of %.1f to %.1f ns: %0d of %0d missed; first snapshot after the release read within %.3f ns (rule %.1f), loop restarted within %.3f ns (%.1f)",
             pulse_low, pulse_low + pulse_spread, missed, smp_pulses, latest_fresh, fresh_within, latest_restart,
             resend_within);
  endtask

  // hresetn pulses with reads in every hclk cycle after the release: 0, or
  // a snapshot up to the low time plus 8 Th + 6 Ts old until the second
  // copy, which comes within 9 Th + 9 Ts of the release. The first copy
  // needs both stages of the request synchronizer, so reads on the first
  // two hclk edges after the release return 0. Every other pulse is
  // released just after an hclk edge with a read in that cycle.
  task automatic hclk_reset_pulses();
    real worst_first;
    real worst_excess;
    worst_first = 0.0;
    worst_excess = -1.0e9;
    for (int pulse = 0; pulse < hreset_pulses; pulse++) begin
      realtime fall;
      realtime rise;
      realtime first;
      logic [15:0] previous;
      repeat ($urandom_range(8, 20)) @(posedge hclk);
      random_delay(HCLK_PERIOD);
      fall = $realtime;
      hresetn = 1'b0;
      repeat ($urandom_range(3, 12)) @(posedge hclk);
      for (int n = 0; n < 24; n++)
        queue(1'b0, A_FREQ_WORD);
      if (pulse % 2 == 0) begin
        random_delay(HCLK_PERIOD - 2.0);
        hresetn = 1'b1;
        rise = $realtime;
        run_queue();
      end else begin
        #(DRIVE_DELAY);
        hresetn = 1'b1;
        rise = $realtime;
        run_queue(1'b1);
      end
      first = -1.0;
      previous = 0;
      for (int n = 0; n < 24; n++) begin
        logic [15:0] number;
        real age;
        real oldest;
        number = queue_read[n][15:0];
        if (number != 0 && queue_phase[n] < rise + 2.0 * HCLK_PERIOD)
          fail("hresetn", $sformatf("pulse %0d: read with data phase from %.3f ns, on the first two hclk edges after the release, returns %0d",
                                    pulse, queue_phase[n], number));
        if (number == 0) begin
          if (previous != 0 || queue_phase[n] > rise + hreset_first + TIME_SLACK)
            fail("hresetn", $sformatf("pulse %0d: read with data phase from %.3f ns returns 0 after a snapshot or later than %.1f ns after the release",
                                      pulse, queue_phase[n], hreset_first));
          continue;
        end
        if (first < 0.0)
          first = queue_phase[n];
        age = age_of(number, queue_phase[n]);
        oldest = age_high;
        if (queue_phase[n] < rise + hreset_again)
          oldest = rise - fall + age_high + 3.0 * HCLK_PERIOD;
        if (age - (rise - fall) > worst_excess && queue_phase[n] < rise + hreset_again)
          worst_excess = age - (rise - fall);
        if (age <= age_low + TIME_SLACK || age > oldest + TIME_SLACK)
          fail("hresetn", $sformatf("pulse %0d of %.3f ns: read with data phase from %.3f ns, %.3f ns after the release, returns the snapshot of %.3f ns, %.3f ns old, outside %.1f to %.3f ns",
                                    pulse, rise - fall, queue_phase[n], queue_phase[n] - rise, edge_time[number], age,
                                    age_low, oldest));
        if (previous != 0 && edge_time[number] < edge_time[previous])
          fail("hresetn", $sformatf("pulse %0d: read with data phase from %.3f ns returns an older snapshot than the read before it",
                                    pulse, queue_phase[n]));
        previous = number;
      end
      if (first < 0.0 || first - rise > hreset_first + TIME_SLACK)
        fail("hresetn", $sformatf("pulse %0d: first snapshot read at %.3f ns, later than %.1f ns after the release", pulse,
                                  first, hreset_first));
      else if (first - rise > worst_first)
        worst_first = first - rise;
    end
    $display("hresetn pulses: %0d, first snapshot read within %.3f ns of the release (rule %.1f), age until the second copy up to the low time plus %.3f ns (rule %.3f)",
             hreset_pulses, worst_first, hreset_first, worst_excess, age_high + 3.0 * HCLK_PERIOD);
  endtask

  // A set with the load-frequency flag, from a FREQ_INIT write or from the
  // default set after hresetn: LOCK and FREQ_WORD reads whose address phase
  // starts 12 hclk cycles or more after the data phase of the first STATUS
  // read with CONFIG_BUSY 0 show the restarted loop, LOCK 0 and the new word.
  int load_latest;

  task automatic locked(input logic [15:0] word);
    realtime idle;
    write_register(A_FREQ_INIT, {16'h0, word});
    wait_config_idle(idle);
    wait (tracker_lock && tracker_word == word);
    repeat (30) @(posedge hclk);
  endtask

  task automatic restart_reads(input string label, input logic [15:0] word);
    realtime idle;
    realtime idle_end;
    wait_config_idle(idle);
    idle_end = idle + HCLK_PERIOD;
    for (int n = 0; n < 16; n++) begin
      queue(1'b0, A_STATUS);
      queue(1'b0, A_FREQ_WORD);
    end
    run_queue();
    for (int n = 0; n < 32; n++) begin
      int cycles;
      bit old;
      cycles = int'($floor((queue_start[n] - idle_end + TIME_SLACK) / HCLK_PERIOD));
      old = queue_address[n] == A_STATUS ? queue_read[n][0] : queue_read[n][15:0] != word;
      if (old && cycles > load_latest)
        load_latest = cycles;
      if (old && cycles >= 12)
        fail("restart", $sformatf("%s: read of 0x%03h starting %0d hclk cycles after CONFIG_BUSY read 0 returns 0x%08h, from before the restart to 0x%04h",
                                  label, queue_address[n], cycles, queue_read[n], word));
    end
  endtask

  task automatic restarts();
    tracker_mode = 1'b1;
    load_latest = -1;
    write_register(A_LOOP_GAIN, 32'h0F0F);
    for (int trial = 0; trial < load_trials; trial++) begin
      logic [15:0] word;
      word = 16'h4000 + 16'(trial * 16'h0111);
      locked(word ^ 16'h0800);
      random_delay(HCLK_PERIOD);
      write_register(A_FREQ_INIT, {16'h0, word});
      restart_reads("FREQ_INIT write", word);
    end
    for (int trial = 0; trial < load_trials; trial++) begin
      locked(16'h5000 + 16'(trial));
      random_delay(HCLK_PERIOD);
      hresetn = 1'b0;
      repeat ($urandom_range(3, 6)) @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b1;
      restart_reads("default set after hresetn", 16'h0000);
    end
    tracker_mode = 1'b0;
    if (load_latest < 0)
      $display("restarts: %0d FREQ_INIT writes and %0d hresetn pulses, no read after CONFIG_BUSY read 0 returns the loop from before the restart",
               load_trials, load_trials);
    else
      $display("restarts: %0d FREQ_INIT writes and %0d hresetn pulses, loop from before the restart read up to %0d hclk cycles after CONFIG_BUSY read 0 (rule: none from 12)",
               load_trials, load_trials, load_latest);
  endtask

  initial begin
    real grade;
    grade = 12.5;
    void'($value$plusargs("period_ns=%f", grade));
    pulse_low = 60.0;
    void'($value$plusargs("pulse_ns=%f", pulse_low));
    pulse_spread = 60.0;
    void'($value$plusargs("pulse_spread_ns=%f", pulse_spread));
    free_cycles = 10000;
    void'($value$plusargs("free_cycles=%d", free_cycles));
    consistent_trials = 400;
    void'($value$plusargs("consistent=%d", consistent_trials));
    smp_pulses = 100;
    void'($value$plusargs("smp_pulses=%d", smp_pulses));
    hreset_pulses = 100;
    void'($value$plusargs("hreset_pulses=%d", hreset_pulses));
    load_trials = 12;
    void'($value$plusargs("loads=%d", load_trials));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    smp_period = grade * (1.0 + DRIFT);
    age_low = 2.0 * HCLK_PERIOD;
    age_high = 8.0 * HCLK_PERIOD + 6.0 * smp_period;
    fresh_within = 5.0 * smp_period + 3.0 * HCLK_PERIOD;
    resend_within = 4.0 * HCLK_PERIOD + 6.0 * smp_period;
    hreset_first = 3.0 * HCLK_PERIOD + 3.0 * smp_period;
    hreset_again = 9.0 * HCLK_PERIOD + 9.0 * smp_period;
    errors = 0;
    shown = 0;
    tracker_mode = 1'b0;
    $display("ppmr_regs unit bench: smp_clk %.4f ns, hclk %.1f ns", smp_period, HCLK_PERIOD);

    smp_rst_n = 1'b0;
    hresetn = 1'b0;
    #100;
    smp_rst_n = 1'b1;
    #31;
    hresetn = 1'b1;
    repeat (40) @(posedge hclk);

    free_running();
    consistent_reads();
    smp_reset_pulses();
    hclk_reset_pulses();
    restarts();

    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(5.0e6);
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
