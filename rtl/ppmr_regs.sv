// Register file with its AHB-Lite slave and the crossings to the smp domain
//
// Transfers complete in their data phase with no wait state; an illegal one
// gets the two-cycle ERROR response and changes nothing. The configuration
// set crosses to smp whole: the hclk side copies the registers into a held
// set, raises a request and keeps the copy until the smp side has captured it
// and acknowledged. Status goes the other way, as a snapshot that the smp
// side holds until the hclk side has acknowledged it.
module ppmr_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic [1:0]  burst_smp,
  output logic [1:0]  burst_dec,

  input  logic        smp_clk,
  input  logic        smp_rst_n,
  output logic        cfg_track_en,
  output logic [15:0] cfg_freq_init,
  output logic [3:0]  cfg_kp_shift,
  output logic [3:0]  cfg_ki_shift,
  output logic [7:0]  cfg_metric_scale,
  output logic [11:0] cfg_lock_thresh,
  output logic        cfg_load_freq,
  input  logic        sts_lock,
  input  logic [15:0] sts_freq_word,
  input  logic [15:0] sts_drop_count
);

  localparam logic [31:0] BLOCK_ID = 32'h5050_4D52;

  // configuration reset values
  localparam logic        TRACK_EN_RESET     = 1'b1;
  localparam logic [15:0] FREQ_INIT_RESET    = 16'h0000;
  localparam logic [3:0]  KP_SHIFT_RESET     = 4'd4;
  localparam logic [3:0]  KI_SHIFT_RESET     = 4'd8;
  localparam logic [7:0]  METRIC_SCALE_RESET = 8'h40;
  localparam logic [11:0] LOCK_THRESH_RESET  = 12'h040;

  // register indices (byte address / 4)
  localparam int ID           = 0;
  localparam int CTRL         = 1;
  localparam int FREQ_INIT    = 2;
  localparam int LOOP_GAIN    = 3;
  localparam int METRIC_SCALE = 4;
  localparam int LOCK_THRESH  = 5;
  localparam int BURST        = 6;
  localparam int STATUS       = 8;
  localparam int FREQ_WORD    = 9;
  localparam int DROP_COUNT   = 10;

  // listed and read-only indices
  localparam logic [15:0] KNOWN_MAP     = 16'b0000_0111_0111_1111;
  localparam logic [15:0] READ_ONLY_MAP = 16'b0000_0111_0000_0001;

  logic        transfer;
  logic [15:0] address_hit;
  logic        address_known;
  logic        read_only;
  logic        size_ok;
  logic        transfer_error;
  logic [15:0] write_next;
  logic [15:0] read_next;
  logic [15:0] write_select;
  logic [15:0] read_select;
  logic        response_wait;
  logic        response_error;

  logic        config_write;
  logic        config_clk;
  logic        burst_clk;
  logic        track_en;
  logic [15:0] freq_init;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [7:0]  metric_scale;
  logic [11:0] lock_thresh;
  logic [3:0]  burst;

  logic        smp_in_reset;
  logic        smp_in_reset_seen;
  logic        smp_restart;
  logic        config_dirty;
  logic        load_pending;
  logic        config_request;
  logic        config_idle;
  logic        config_start;
  logic        held_clk;
  logic        held_track_en;
  logic [15:0] held_freq_init;
  logic [3:0]  held_kp_shift;
  logic [3:0]  held_ki_shift;
  logic [7:0]  held_metric_scale;
  logic [11:0] held_lock_thresh;
  logic        held_load;
  logic        config_busy;

  logic        status_request_sync;
  logic        status_ack;
  logic        status_capture;
  logic        status_clk;
  logic        status_lock;
  logic [15:0] status_freq_word;
  logic [15:0] status_drop_count;

  logic        config_request_sync;
  logic        config_ack;
  logic        config_capture;
  logic        config_clk_smp;
  logic        status_request;
  logic        status_idle;
  logic        status_start;
  logic        snapshot_clk;
  logic        snapshot_lock;
  logic [15:0] snapshot_freq_word;
  logic [15:0] snapshot_drop_count;

  // address phase
  assign transfer = hsel & hready & htrans[1];

  always_comb begin
    address_hit = '0;
    if (haddr[11:6] == 6'd0 && haddr[1:0] == 2'd0) begin
      address_hit[haddr[5:2]] = 1'b1;
    end
  end

  assign address_known = |(address_hit & KNOWN_MAP);
  assign read_only     = |(address_hit & READ_ONLY_MAP);

  assign size_ok        = hsize == 3'b010;
  assign transfer_error = transfer & (~address_known | ~size_ok | (hwrite & read_only));

  // A hit on a listed address already excludes the address errors, so the
  // selects skip the full error term.
  assign write_next = (transfer & hwrite & size_ok) ? address_hit & KNOWN_MAP & ~READ_ONLY_MAP : '0;
  assign read_next  = (transfer & ~hwrite & size_ok) ? address_hit & KNOWN_MAP : '0;

  // data phase and response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_select   <= '0;
      read_select    <= '0;
      response_wait  <= 1'b0;
      response_error <= 1'b0;
    end else begin
      write_select   <= write_next;
      read_select    <= read_next;
      response_wait  <= transfer_error;
      response_error <= transfer_error | response_wait;
    end
  end

  assign hreadyout = ~response_wait;
  assign hresp     = response_error;

  // configuration registers
  assign config_write = write_select[CTRL] | write_select[FREQ_INIT] | write_select[LOOP_GAIN]
                      | write_select[METRIC_SCALE] | write_select[LOCK_THRESH];

  ppmr_clock_gate u_config_gate (
    .clk         (hclk),
    .enable      (config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge hresetn) begin
    if (!hresetn) begin
      track_en     <= TRACK_EN_RESET;
      freq_init    <= FREQ_INIT_RESET;
      kp_shift     <= KP_SHIFT_RESET;
      ki_shift     <= KI_SHIFT_RESET;
      metric_scale <= METRIC_SCALE_RESET;
      lock_thresh  <= LOCK_THRESH_RESET;
    end else begin
      if (write_select[CTRL]) begin
        track_en <= hwdata[0];
      end
      if (write_select[FREQ_INIT]) begin
        freq_init <= hwdata[15:0];
      end
      if (write_select[LOOP_GAIN]) begin
        kp_shift <= hwdata[3:0];
        ki_shift <= hwdata[11:8];
      end
      if (write_select[METRIC_SCALE]) begin
        metric_scale <= hwdata[7:0];
      end
      if (write_select[LOCK_THRESH]) begin
        lock_thresh <= hwdata[11:0];
      end
    end
  end

  // Pulse counts for the clock controllers. They head the hclk scan chain,
  // and scan_en opens their gate so that they shift and then hold in capture.
  ppmr_clock_gate u_burst_gate (
    .clk         (hclk),
    .enable      (write_select[BURST]),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge hresetn) begin
    if (!hresetn) begin
      burst <= 4'd0;
    end else begin
      burst <= hwdata[3:0];
    end
  end

  assign burst_smp = burst[1:0];
  assign burst_dec = burst[3:2];

  // The smp reset release asks for a resend. We watch the reset rather than
  // the release so that hresetn alone never looks like a release.
  ppmr_sync u_smp_in_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (~smp_rst_n),
    .q     (smp_in_reset)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      smp_in_reset_seen <= 1'b0;
    end else begin
      smp_in_reset_seen <= smp_in_reset;
    end
  end

  assign smp_restart = smp_in_reset_seen & ~smp_in_reset;

  // Configuration request. The synchronizer resets to "not idle", so after
  // hresetn we wait until the smp side has dropped an old acknowledge.
  ppmr_sync u_config_idle_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (~config_ack),
    .q     (config_idle)
  );

  assign config_start = config_dirty & ~config_request & config_idle;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_dirty   <= 1'b1;
      load_pending   <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_dirty   <= config_write | smp_restart | (config_dirty & ~config_start);
      load_pending   <= write_select[FREQ_INIT] | smp_restart | (load_pending & ~config_start);
      if (config_start) begin
        config_request <= 1'b1;
      end else if (!config_idle) begin
        config_request <= 1'b0;
      end
    end
  end

  assign config_busy = config_dirty | config_request;

  // held set
  ppmr_clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (config_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge hresetn) begin
    if (!hresetn) begin
      held_track_en     <= TRACK_EN_RESET;
      held_freq_init    <= FREQ_INIT_RESET;
      held_kp_shift     <= KP_SHIFT_RESET;
      held_ki_shift     <= KI_SHIFT_RESET;
      held_metric_scale <= METRIC_SCALE_RESET;
      held_lock_thresh  <= LOCK_THRESH_RESET;
      held_load         <= 1'b0;
    end else begin
      held_track_en     <= track_en;
      held_freq_init    <= freq_init;
      held_kp_shift     <= kp_shift;
      held_ki_shift     <= ki_shift;
      held_metric_scale <= metric_scale;
      held_lock_thresh  <= lock_thresh;
      held_load         <= load_pending;
    end
  end

  // status acknowledge, hclk side
  ppmr_sync u_status_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_request),
    .q     (status_request_sync)
  );

  assign status_capture = status_request_sync & ~status_ack;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_sync;
    end
  end

  // Status reads 0 while the smp domain is in reset.
  ppmr_clock_gate u_status_gate (
    .clk         (hclk),
    .enable      (status_capture | smp_in_reset),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge hresetn) begin
    if (!hresetn) begin
      status_lock       <= 1'b0;
      status_freq_word  <= 16'd0;
      status_drop_count <= 16'd0;
    end else if (smp_in_reset) begin
      status_lock       <= 1'b0;
      status_freq_word  <= 16'd0;
      status_drop_count <= 16'd0;
    end else begin
      status_lock       <= snapshot_lock;
      status_freq_word  <= snapshot_freq_word;
      status_drop_count <= snapshot_drop_count;
    end
  end

  // read data
  always_comb begin
    hrdata = '0;
    if (read_select[ID]) begin
      hrdata = hrdata | BLOCK_ID;
    end
    if (read_select[CTRL]) begin
      hrdata[0] = hrdata[0] | track_en;
    end
    if (read_select[FREQ_INIT]) begin
      hrdata[15:0] = hrdata[15:0] | freq_init;
    end
    if (read_select[LOOP_GAIN]) begin
      hrdata[3:0]  = hrdata[3:0] | kp_shift;
      hrdata[11:8] = hrdata[11:8] | ki_shift;
    end
    if (read_select[METRIC_SCALE]) begin
      hrdata[7:0] = hrdata[7:0] | metric_scale;
    end
    if (read_select[LOCK_THRESH]) begin
      hrdata[11:0] = hrdata[11:0] | lock_thresh;
    end
    if (read_select[BURST]) begin
      hrdata[3:0] = hrdata[3:0] | burst;
    end
    if (read_select[STATUS]) begin
      hrdata[0] = hrdata[0] | status_lock;
      hrdata[1] = hrdata[1] | config_busy;
    end
    if (read_select[FREQ_WORD]) begin
      hrdata[15:0] = hrdata[15:0] | status_freq_word;
    end
    if (read_select[DROP_COUNT]) begin
      hrdata[15:0] = hrdata[15:0] | status_drop_count;
    end
  end

  // configuration capture, smp side
  ppmr_sync u_config_request_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  assign config_capture = config_request_sync & ~config_ack;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      config_ack    <= 1'b0;
      cfg_load_freq <= 1'b0;
    end else begin
      config_ack    <= config_request_sync;
      cfg_load_freq <= config_capture & held_load;
    end
  end

  ppmr_clock_gate u_config_smp_gate (
    .clk         (smp_clk),
    .enable      (config_capture),
    .test_enable (scan_en),
    .gated_clk   (config_clk_smp)
  );

  always_ff @(posedge config_clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      cfg_track_en     <= TRACK_EN_RESET;
      cfg_freq_init    <= FREQ_INIT_RESET;
      cfg_kp_shift     <= KP_SHIFT_RESET;
      cfg_ki_shift     <= KI_SHIFT_RESET;
      cfg_metric_scale <= METRIC_SCALE_RESET;
      cfg_lock_thresh  <= LOCK_THRESH_RESET;
    end else begin
      cfg_track_en     <= held_track_en;
      cfg_freq_init    <= held_freq_init;
      cfg_kp_shift     <= held_kp_shift;
      cfg_ki_shift     <= held_ki_shift;
      cfg_metric_scale <= held_metric_scale;
      cfg_lock_thresh  <= held_lock_thresh;
    end
  end

  // Status snapshot, smp side. As above, the synchronizer resets to "not
  // idle" so that a fresh request never meets an old acknowledge.
  ppmr_sync u_status_idle_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (~status_ack),
    .q     (status_idle)
  );

  assign status_start = ~status_request & status_idle;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (!status_idle) begin
      status_request <= 1'b0;
    end
  end

  ppmr_clock_gate u_snapshot_gate (
    .clk         (smp_clk),
    .enable      (status_start),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      snapshot_lock       <= 1'b0;
      snapshot_freq_word  <= 16'd0;
      snapshot_drop_count <= 16'd0;
    end else begin
      snapshot_lock       <= sts_lock;
      snapshot_freq_word  <= sts_freq_word;
      snapshot_drop_count <= sts_drop_count;
    end
  end

endmodule
