`timescale 1ns/1ps

module tx_pause_tb;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        adc_clk = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic        adc_valid = 1'b0;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        tx_active = 1'b0;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  dfs_detector dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_clk    (adc_clk),
    .adc_rst_n  (adc_rst_n),
    .adc_valid  (adc_valid),
    .adc_i      (adc_i),
    .adc_q      (adc_q),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tx_active  (tx_active),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL          = 12'h001;
  localparam logic [11:0] ADDR_STATUS        = 12'h002;
  localparam logic [11:0] ADDR_GUARD         = 12'h006;
  localparam logic [11:0] ADDR_FLOOR_SHIFT   = 12'h007;
  localparam logic [11:0] ADDR_INBAND_OFFSET = 12'h008;
  localparam logic [11:0] ADDR_ADJ_OFFSET    = 12'h009;
  localparam logic [11:0] ADDR_MAX_WIDTH     = 12'h00A;
  localparam logic [11:0] ADDR_SAMPLE_COUNT  = 12'h00B;
  localparam logic [11:0] ADDR_LOG_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_COEF_BASE     = 12'h100;
  localparam logic [11:0] ADDR_LOG_BASE      = 12'h800;

  localparam logic [43:0] SETTINGS [4] = '{{ADDR_FLOOR_SHIFT, 32'd4}, {ADDR_INBAND_OFFSET, 32'd53},
                                           {ADDR_ADJ_OFFSET, 32'd53}, {ADDR_MAX_WIDTH, 32'd2048}};

  // STREAM PLAN (samples at 40 MS/s)
  // FLOOR_SHIFT 4 brings a floor from its reset value to within 1/16 of the noise power
  // (250 to 300) in about 300 frames, so 2,000 frames leave a wide margin.
  localparam int TRAIN_SAMPLES = 16000;
  localparam int GAP_SAMPLES   = 1000;   // 25 us before a pulse and after it
  localparam int PULSE_SAMPLES = 40;
  localparam int REACH_BEFORE  = 8;      // one frame before tx_active rises
  localparam int REACH_AFTER   = 400;    // 10 us after the pause ends
  localparam int PULSE_SLACK   = 24;     // three frames either side
  localparam int MAX_LATENCY   = 16;

  localparam int  NOISE_SIGMA = 20 * 256;   // 20 LSB rms in 1/256 LSB
  localparam real AMPLITUDE   = 1500.0;

  typedef enum byte {NOISE, OWN_TX, RADAR} content_t;

  typedef struct {
    int       i;
    int       q;
    content_t content;
  } sample_t;

  // RUN CONTROL
  real    clk_period_ns = 8.695;
  real    adc_phase_ns = 0.0;
  int     seed = 1;
  int     pause_length = 40;
  int     transmissions = 24;
  int     taps = 3;
  longint cycle = 0;
  longint watchdog_cycles = 0;
  bit     clocks_on = 1'b0;
  string  step = "power-on";

  // ADC MODEL
  bit        streaming = 1'b0;
  int        latency = 0;
  sample_t   held [$];
  longint    taken = 0;
  longint    delivered = 0;
  bit        tx_seen = 1'b0;
  int        pause_left = 0;
  bit        resume_pending = 1'b0;
  int        resumes = 0;
  longint    radar_at = -1;           // taken index of the first pulse sample
  int        radar_bin = 3;
  longint    radar_delivered = -1;    // sample index of the first pulse sample
  bit        resumed = 1'b0;          // the stream has gone on after this transmission's pause
  longint    tx_after_pause = 0;      // own samples delivered after a pause, this transmission
  longint    tx_after_total = 0;

  // RESULTS
  int logged = 0;
  int tx_records = 0;
  int radar_records = 0;
  int shortest_latency = MAX_LATENCY;
  int longest_latency = 0;

  // CHECKS
  task automatic fail(input string message);
    $display("BENCH FAIL [%s] at %0.1f ns (cycle %0d): %s", step, $realtime, cycle, message);
    $finish;
    forever
      #1000;
  endtask

  task automatic tick(input int count);
    repeat (count) @(negedge clk);
  endtask

  // REGISTER PORT
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int limit;
    int waited;
    limit = (address >= ADDR_LOG_BASE) ? 40 : 3;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("no reg_ack within %0d cycles at 0x%03h", limit, address));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== want)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, want));
  endtask

  // RANDOM SOURCE
  // xorshift32, and a sum of twelve 16-bit draws for each Gaussian sample
  bit [31:0] noise_state;
  bit [31:0] plan_state;   // kept apart so that the plan does not follow the register timing

  function automatic bit [31:0] next_random(ref bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random(plan_state) % 32'(high - low + 1));
  endfunction

  function automatic int gaussian();
    longint sum;
    sum = 0;
    for (int k = 0; k < 12; k++)
      sum += longint'(next_random(noise_state) >> 16);
    return int'((longint'(NOISE_SIGMA) * (sum - 393216) + 64'sh80_0000) >>> 24);
  endfunction

  // Complex tone at the centre of bin b, (b - 3.5) x 5 MHz, so one turn in 16 samples
  function automatic int tone(input longint n, input int bin, input bit imaginary);
    real phase;
    phase = 2.0 * 3.141592653589793 * real'((((2 * bin - 7) * n) % 16 + 16) % 16) / 16.0;
    return imaginary ? int'(AMPLITUDE * $sin(phase)) : int'(AMPLITUDE * $cos(phase));
  endfunction

  // ADC input
  function automatic sample_t take_sample();
    sample_t s;
    s = '{gaussian(), gaussian(), NOISE};
    if (tx_active) begin
      s.i += tone(taken, 4, 1'b0);
      s.q += tone(taken, 4, 1'b1);
      s.content = OWN_TX;
    end else if (radar_at >= 0 && taken >= radar_at && taken < radar_at + PULSE_SAMPLES) begin
      s.i += tone(taken, radar_bin, 1'b0);
      s.q += tone(taken, radar_bin, 1'b1);
      s.content = RADAR;
    end
    s.i = (s.i > 2047) ? 2047 : (s.i < -2048) ? -2048 : s.i;
    s.q = (s.q > 2047) ? 2047 : (s.q < -2048) ? -2048 : s.q;
    return s;
  endfunction

  // PROTOTYPE FILTER
  // Hann-windowed sinc over 8 x TAPS taps, cut off at half a bin, largest tap 30,000. Tap n
  // counts from the newest sample, so c[r][p] is tap r + 8p and the sign of odd taps is left
  // to the bank.
  int coef [8][6];

  task automatic make_prototype();
    real pi = 3.141592653589793;
    real shape [48];
    real offset;
    real peak = 0.0;
    int  length = 8 * taps;
    for (int n = 0; n < length; n++) begin
      offset = (real'(n) - real'(length - 1) / 2.0) / 8.0;
      shape[n] = $sin(pi * offset) / (pi * offset) * (0.5 - 0.5 * $cos(2.0 * pi * real'(n + 1) / real'(length + 1)));
      if (shape[n] > peak)
        peak = shape[n];
    end
    for (int r = 0; r < 8; r++)
      for (int p = 0; p < 6; p++)
        coef[r][p] = (p < taps) ? int'(30000.0 * shape[r + 8 * p] / peak) : 0;
  endtask

  // CLOCKS
  initial begin : core_clock
    wait (clocks_on);
    forever
      #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin : adc_clock
    wait (clocks_on);
    #(adc_phase_ns);
    forever
      #12.5 adc_clk = ~adc_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // WATCHDOG
  always @(negedge clk)
    if (watchdog_cycles > 0 && cycle > watchdog_cycles)
      fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));

  // SAMPLE DRIVER
  // The ADC holds `latency` samples. A change of latency is made in noise, by padding the
  // queue with noise or dropping its oldest samples, so the stream never stops for it.
  always @(negedge adc_clk) begin
    sample_t s;
    adc_valid = 1'b0;
    adc_i = '0;
    adc_q = '0;
    if (streaming) begin
      if (tx_seen && !tx_active) begin
        pause_left = pause_length;
        resume_pending = 1'b1;
      end
      tx_seen = tx_active;
      if (pause_left > 0)
        pause_left--;
      else begin
        while (held.size() > latency)
          void'(held.pop_front());
        while (held.size() < latency)
          held.push_front('{gaussian(), gaussian(), NOISE});
        if (resume_pending) begin
          resume_pending = 1'b0;
          resumed = pause_length > 0;
          resumes++;
        end
        held.push_back(take_sample());
        taken++;
        s = held.pop_front();
        if (s.content == OWN_TX && resumed)
          tx_after_pause++;
        if (s.content == RADAR && radar_delivered < 0)
          radar_delivered = delivered;
        adc_valid = 1'b1;
        adc_i = 12'(s.i);
        adc_q = 12'(s.q);
        delivered++;
      end
    end
  end

  // LOG CHECK
  // Every record of a period must be the control pulse, starting within three frames of its
  // first sample. A record that starts where our own transmission can reach, or anywhere else,
  // fails the run.
  task automatic judge_period(input int number, input longint reach_first, input longint reach_end, input int length);
    logic [31:0] status;
    logic [31:0] word0;
    logic [31:0] word1;
    int          count;
    int          entry;
    int          hits;
    longint      timestamp;

    read_reg(ADDR_LOG_STATUS, status);
    count = int'(status[31:16]);
    if (int'(status[8:0]) != count % 512)
      fail($sformatf("LOG_STATUS 0x%08h: the next entry does not follow the count", status));
    if (count - logged > 16)
      fail($sformatf("%0d records in the period of transmission %0d", count - logged, number));
    hits = 0;
    for (int k = logged; k < count; k++) begin
      entry = k % 512;
      read_reg(ADDR_LOG_BASE + 12'(2 * entry), word0);
      read_reg(ADDR_LOG_BASE + 12'(2 * entry + 1), word1);
      timestamp = longint'(word0);
      if (timestamp >= reach_first && timestamp < reach_end) begin
        tx_records++;
        fail({$sformatf("record at sample %0d (width %0d, start bin %0d) lies in the reach of transmission %0d, ",
                        timestamp, word1[11:0], word1[17:15], number),
              $sformatf("samples %0d to %0d (tx_active %0d cycles, ADC latency %0d, %0d own samples after the pause)",
                        reach_first, reach_end - 1, length, latency, tx_after_pause)});
      end
      if (timestamp < radar_delivered - PULSE_SLACK || timestamp > radar_delivered + PULSE_SLACK)
        fail({$sformatf("record at sample %0d (width %0d, start bin %0d) in the period of transmission %0d ", timestamp,
                        word1[11:0], word1[17:15], number),
              $sformatf("is not the control pulse at sample %0d", radar_delivered)});
      hits++;
    end
    if (hits != 1)
      fail($sformatf("control pulse at sample %0d (bin %0d) logged %0d times", radar_delivered, radar_bin, hits));
    radar_records++;
    logged = count;
  endtask

  // RUN
  initial begin
    logic [31:0] status;
    longint      reach_first;
    longint      reach_end;
    longint      mark;
    int          length;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pause=%d", pause_length));
    void'($value$plusargs("transmissions=%d", transmissions));
    void'($value$plusargs("taps=%d", taps));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if (taps < 3 || taps > 6 || pause_length < 0 || transmissions < 1)
      fail("plusargs out of range");
    noise_state = (32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9)) | 32'h1;
    plan_state = (32'h6C07_8965 ^ (32'(seed) * 32'h85EB_CA6B)) | 32'h1;
    adc_phase_ns = real'(pick(0, 24999)) / 1000.0;
    // Each period is at most 3,000 cycles of transmission, the pause and about 52 us of stream
    watchdog_cycles = longint'((450_000.0 + real'(transmissions) * (60_000.0 + 25.0 * real'(pause_length))) /
                               clk_period_ns) + 3000 * longint'(transmissions);
    $display("BENCH tx_pause_tb seed %0d taps %0d pause %0d transmissions %0d clk %0.3f ns adc phase %0.3f ns", seed,
             taps, pause_length, transmissions, clk_period_ns, adc_phase_ns);
    clocks_on = 1'b1;

    #(300.0);
    adc_rst_n = 1'b1;
    #(20.0);
    rst_n = 1'b1;
    tick(4);

    step = "configuration";
    expect_reg(ADDR_GUARD, 32'(58 + 23 * taps), $sformatf("GUARD reset value for TAPS %0d", taps));
    make_prototype();
    for (int r = 0; r < 8; r++)
      for (int p = 0; p < taps; p++) begin
        write_reg(ADDR_COEF_BASE + 12'(8 * r + p), 32'(coef[r][p]));
        expect_reg(ADDR_COEF_BASE + 12'(8 * r + p), 32'(coef[r][p]), "coefficient");
      end
    foreach (SETTINGS[k]) begin
      write_reg(SETTINGS[k][43:32], SETTINGS[k][31:0]);
      expect_reg(SETTINGS[k][43:32], SETTINGS[k][31:0], "shaping register");
    end

    step = "training";
    @(posedge adc_clk);
    streaming = 1'b1;
    wait (taken >= TRAIN_SAMPLES);
    write_reg(ADDR_CTRL, 32'h1);
    read_reg(ADDR_LOG_STATUS, status);
    logged = int'(status[31:16]);
    mark = taken;
    wait (taken >= mark + GAP_SAMPLES);

    for (int number = 0; number < transmissions; number++) begin
      step = $sformatf("transmission %0d", number);

      // Latency of 16 and of at most 2 in every run, any in between otherwise
      case (number % 4)
        0: latency = MAX_LATENCY;
        2: latency = pick(0, 2);
        default: latency = pick(0, MAX_LATENCY);
      endcase
      length = (number % 4 == 1) ? pick(13, 60) : pick(13, 3000);
      shortest_latency = (latency < shortest_latency) ? latency : shortest_latency;
      longest_latency = (latency > longest_latency) ? latency : longest_latency;
      radar_bin = (number % 2 == 0) ? 3 : 5;
      radar_delivered = -1;
      resumed = 1'b0;
      tx_after_pause = 0;

      // new latency in place
      mark = taken;
      wait (taken >= mark + 2);

      @(negedge clk);
      tx_active = 1'b1;
      reach_first = delivered - REACH_BEFORE;
      tick(length);
      tx_active = 1'b0;
      wait (resumes == number + 1);
      reach_end = delivered + REACH_AFTER;
      radar_at = taken + GAP_SAMPLES;
      wait (taken >= radar_at + PULSE_SAMPLES + GAP_SAMPLES);
      if (radar_delivered < 0)
        fail("the control pulse was never delivered");

      judge_period(number, reach_first, reach_end, length);
      tx_after_total += tx_after_pause;
    end

    step = "end";
    streaming = 1'b0;
    tick(400);
    expect_reg(ADDR_SAMPLE_COUNT, 32'(delivered), "SAMPLE_COUNT against the samples delivered");
    read_reg(ADDR_STATUS, status);
    if (status[4])
      fail("STATUS.write_ignored is set");
    read_reg(ADDR_LOG_STATUS, status);
    if (int'(status[31:16]) != logged)
      fail($sformatf("LOG_STATUS counts %0d records after the stream, %0d were judged", status[31:16], logged));
    if (pause_length > 0 && tx_after_total == 0)
      fail("no sample of our own transmission was delivered after a pause, so the run proves nothing");

    $display("stimulus: ADC latency %0d to %0d samples, pause %0d periods, %0d own samples delivered after pauses",
             shortest_latency, longest_latency, pause_length, tx_after_total);
    $display("tx_pause_tb: %0d transmissions, %0d records from transmissions, %0d control pulses logged", transmissions,
             tx_records, radar_records);
    $display("BENCH PASS");
    $finish;
  end

endmodule
