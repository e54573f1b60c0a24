`timescale 1ns/1ps

module width_limit_tb;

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
  localparam logic [11:0] ADDR_CTRL         = 12'h001;
  localparam logic [11:0] ADDR_STATUS       = 12'h002;
  localparam logic [11:0] ADDR_GUARD        = 12'h006;
  localparam logic [11:0] ADDR_FLOOR_SHIFT  = 12'h007;
  localparam logic [11:0] ADDR_MAX_WIDTH    = 12'h00A;
  localparam logic [11:0] ADDR_SAMPLE_COUNT = 12'h00B;
  localparam logic [11:0] ADDR_LOG_STATUS   = 12'h00C;
  localparam logic [11:0] ADDR_COEF_BASE    = 12'h100;
  localparam logic [11:0] ADDR_LOG_BASE     = 12'h800;

  // FRAME PLAN
  // With c[r][0] at 32767 and the other taps at 0 each frame's bins come from its own eight
  // samples. Noise of 30 LSB rms gives about 900 in every bin, a tone of 1200 in the middle of
  // bin 4 about 5.8e6 and a probe of 400 about 6.4e5. The probe clears the offset of 53 (about
  // 10 dB) over trained floors by 12 dB, and stays 5 dB under it once an overlong frame of the
  // tone has raised the floors by a sixteenth of its power. With +scenario=close the tone ends
  // with the open pulse, so the first frame after the limit closes it, and the probe after it
  // is logged like the control probe.
  localparam int SIGMA           = 30;
  localparam int TONE_BIN        = 4;
  localparam int TONE_AMPLITUDE  = 1200;
  localparam int PROBE_AMPLITUDE = 400;
  localparam int CONTROL_FIRST   = 360;   // the same probe over trained floors
  localparam int PROBE_FRAMES    = 4;
  localparam int PULSE_FIRST     = 400;
  localparam int OPEN_FRAMES     = 10;    // before the stream stops
  localparam int MORE_FRAMES     = 2;     // after MAX_WIDTH is lowered
  localparam int NOISE_FRAMES    = 5;
  localparam int LOWERED_WIDTH   = 5;
  localparam int HOLD_FRAME      = PULSE_FIRST + OPEN_FRAMES;
  localparam int PROBE_FIRST     = HOLD_FRAME + MORE_FRAMES + NOISE_FRAMES;
  localparam int TOTAL_FRAMES    = PROBE_FIRST + PROBE_FRAMES + 40;

  // RUN CONTROL
  real    clk_period_ns = 8.695;
  real    adc_phase_ns = 0.0;
  int     seed = 1;
  string  scenario = "extend";
  int     more_frames = MORE_FRAMES;
  int     taps = 3;
  longint cycle = 0;
  longint watchdog_cycles = 200_000;
  bit     clocks_on = 1'b0;
  string  step = "power-on";

  // SAMPLE STREAM
  bit     streaming = 1'b0;
  longint driven = 0;
  longint stop_at = 0;
  int     stream_i [];
  int     stream_q [];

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

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, want & mask));
  endtask

  task automatic wait_clear();
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      read_reg(ADDR_STATUS, status);
      if (cycle - start > 700)
        fail("histogram clear still running after 700 cycles");
    end while (status[1]);
  endtask

  // NOISE SOURCE
  // xorshift32, and a sum of twelve 16-bit draws for each Gaussian sample
  bit [31:0] random_state;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int gaussian(input int sigma);
    longint sum;
    sum = 0;
    for (int k = 0; k < 12; k++)
      sum += longint'(next_random() >> 16);
    return int'((longint'(sigma) * (sum - 393216) + 32768) >>> 16);
  endfunction

  // Bin centre tones repeat every 16 samples
  function automatic int tone(input longint n, input real amplitude, input int bin, input bit imaginary);
    real phase;
    phase = 2.0 * 3.141592653589793 * real'((((2 * bin - 7) * n) % 16 + 16) % 16) / 16.0;
    return imaginary ? int'(amplitude * $sin(phase)) : int'(amplitude * $cos(phase));
  endfunction

  function automatic int tone_amplitude(input int frame);
    if (frame >= CONTROL_FIRST && frame < CONTROL_FIRST + PROBE_FRAMES)
      return PROBE_AMPLITUDE;
    if (frame >= PULSE_FIRST && frame < HOLD_FRAME + more_frames)
      return TONE_AMPLITUDE;
    if (frame >= PROBE_FIRST && frame < PROBE_FIRST + PROBE_FRAMES)
      return PROBE_AMPLITUDE;
    return 0;
  endfunction

  task automatic make_stream();
    int frame;
    stream_i = new[8 * TOTAL_FRAMES];
    stream_q = new[8 * TOTAL_FRAMES];
    random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    for (longint n = 0; n < 8 * TOTAL_FRAMES; n++) begin
      frame = int'(n / 8);
      stream_i[n] = gaussian(SIGMA) + tone(n, real'(tone_amplitude(frame)), TONE_BIN, 1'b0);
      stream_q[n] = gaussian(SIGMA) + tone(n, real'(tone_amplitude(frame)), TONE_BIN, 1'b1);
    end
  endtask

  // RECORD CHECK
  // The control probe alone is logged, and the late probe too when the pulse closes.
  task automatic check_records();
    int          expected;
    logic [31:0] count;
    logic [31:0] word0;
    logic [31:0] word1;
    int          frame;
    int          width;
    expected = (more_frames == 0) ? 2 : 1;
    read_reg(ADDR_LOG_STATUS, count);
    if (count[31:16] > 16'd8)
      fail($sformatf("LOG_STATUS 0x%08h, %0d records logged", count, count[31:16]));
    for (int k = 0; k < int'(count[31:16]); k++) begin
      read_reg(ADDR_LOG_BASE + 12'(2 * k), word0);
      read_reg(ADDR_LOG_BASE + 12'(2 * k + 1), word1);
      frame = int'(word0 / 8);
      width = int'(word1[11:0]);
      if (k == 0 && frame == CONTROL_FIRST) begin
        if (width != PROBE_FRAMES || word0 % 8 != 0)
          fail($sformatf("control probe logged at %0d with width %0d, expected %0d and %0d", word0, width,
                         8 * CONTROL_FIRST, PROBE_FRAMES));
      end else if (frame == PULSE_FIRST && more_frames == 0) begin
        fail($sformatf("pulse at %0d closed in frame %0d and logged with width %0d over MAX_WIDTH %0d", word0,
                       HOLD_FRAME, width, LOWERED_WIDTH));
      end else if (frame == PULSE_FIRST) begin
        fail($sformatf("pulse at %0d logged with width %0d over MAX_WIDTH %0d, not discarded in frame %0d",
                       word0, width, LOWERED_WIDTH, HOLD_FRAME));
      end else if (frame >= HOLD_FRAME && frame < HOLD_FRAME + more_frames) begin
        fail($sformatf("pulse of width %0d opened at frame %0d, where the overlong state should hold", width,
                       frame));
      end else if (frame == PROBE_FIRST && more_frames == 0) begin
        if (width != PROBE_FRAMES || word0 % 8 != 0)
          fail($sformatf("late probe logged at %0d with width %0d, expected %0d and %0d", word0, width,
                         8 * PROBE_FIRST, PROBE_FRAMES));
      end else if (frame >= PROBE_FIRST && frame < PROBE_FIRST + PROBE_FRAMES) begin
        fail($sformatf("probe at %0d logged with width %0d, so the floors did not follow the overlong frames",
                       word0, width));
      end else begin
        fail($sformatf("record %0d at %0d with width %0d was not expected", k, word0, width));
      end
    end
    if (int'(count[31:16]) != expected)
      fail($sformatf("%0d records logged, expected %0d", count[31:16], expected));
  endtask

  // CLOCKS
  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : adc_clock
    wait (clocks_on);
    #(adc_phase_ns);
    forever begin
      #12.5;
      adc_clk = 1'b1;
      #12.5;
      adc_clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // WATCHDOG
  always @(negedge clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));

  // SAMPLE DRIVER
  always @(negedge adc_clk) begin
    adc_valid = streaming && driven < stop_at;
    adc_i = '0;
    adc_q = '0;
    if (adc_valid) begin
      adc_i = 12'(stream_i[driven]);
      adc_q = 12'(stream_q[driven]);
      driven++;
    end
  end

  // RUN
  initial begin
    logic [31:0] data;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.695;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "extend";
    if (scenario == "close")
      more_frames = 0;
    else if (scenario != "extend")
      fail($sformatf("unknown scenario %s, expected extend or close", scenario));
    void'($urandom(seed));
    adc_phase_ns = real'($urandom_range(24999, 0)) / 1000.0;
    $display("BENCH width_limit_tb %s seed %0d clk %0.3f ns adc phase %0.3f ns", scenario, seed, clk_period_ns,
             adc_phase_ns);
    clocks_on = 1'b1;

    #(300.0);
    adc_rst_n = 1'b1;
    #(20.0);
    rst_n = 1'b1;
    tick(4);

    step = "configuration";
    read_reg(ADDR_GUARD, data);
    if (data < 58 + 23 * 3 || data > 58 + 23 * 6 || (data - 58) % 23 != 0)
      fail($sformatf("GUARD resets to %0d, not 58 + 23 x TAPS", data));
    taps = (int'(data) - 58) / 23;
    for (int r = 0; r < 8; r++)
      for (int p = 0; p < taps; p++)
        write_reg(ADDR_COEF_BASE + 12'(8 * r + p), (p == 0) ? 32'd32767 : 32'd0);
    write_reg(ADDR_FLOOR_SHIFT, 32'd4);
    write_reg(ADDR_MAX_WIDTH, 32'd4095);
    wait_clear();
    write_reg(ADDR_CTRL, 32'h1);
    wait_clear();
    make_stream();

    // The stream stops at the frame boundary after ten frames of the tone, and the pulse they
    // opened has decided its last frame well before the writes.
    step = "open pulse";
    stop_at = 8 * HOLD_FRAME;
    @(posedge adc_clk);
    streaming = 1'b1;
    wait (driven == stop_at);
    tick(150);

    step = "lower MAX_WIDTH";
    write_reg(ADDR_CTRL, 32'h0);
    write_reg(ADDR_MAX_WIDTH, 32'(LOWERED_WIDTH));
    write_reg(ADDR_CTRL, 32'h1);
    expect_reg(ADDR_MAX_WIDTH, 32'(LOWERED_WIDTH), 32'hFFFF_FFFF, "MAX_WIDTH after the write");
    expect_reg(ADDR_STATUS, 32'h0, 32'h0000_0010, "STATUS.write_ignored after the writes");
    wait_clear();

    step = "after the limit";
    stop_at = 8 * TOTAL_FRAMES;
    wait (driven == stop_at);
    tick(200);
    expect_reg(ADDR_SAMPLE_COUNT, 32'(8 * TOTAL_FRAMES), 32'hFFFF_FFFF, "SAMPLE_COUNT after the stream");
    check_records();

    if (more_frames == 0)
      $display("width_limit_tb: pulse of %0d frames closed unlogged at MAX_WIDTH %0d, probe at frame %0d logged",
               OPEN_FRAMES, LOWERED_WIDTH, PROBE_FIRST);
    else
      $display("width_limit_tb: open pulse of %0d frames discarded at MAX_WIDTH %0d, probe at frame %0d undetected, %s",
               OPEN_FRAMES, LOWERED_WIDTH, PROBE_FIRST, "control probe alone logged");
    $display("BENCH PASS");
    $finish;
  end

endmodule
