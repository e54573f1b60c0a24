`timescale 1ns/1ps

module floor_noise_tb;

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

  localparam int OFFSET = 53;   // reset value of both offsets

  // STREAM PLAN
  // The floors are brought down from all ones at FLOOR_SHIFT 1 and then 4 with the detector
  // disabled, and then follow the noise at the reset value of 8.
  localparam int FAST_FRAMES   = 64;
  localparam int MEDIUM_FRAMES = 192;
  localparam int NOISE_FRAMES  = 4000;
  localparam int NOISE_FIRST   = FAST_FRAMES + MEDIUM_FRAMES;
  localparam int NOISE_END     = NOISE_FIRST + NOISE_FRAMES;
  localparam int INBAND_ROUNDS = 3;
  localparam int INBAND_GAP    = 48;
  localparam int INBAND_BURST  = 8;
  localparam int ADJ_ROUNDS    = 8;
  localparam int ADJ_GAP       = 32;
  localparam int ADJ_BURST     = 3;
  localparam int TAIL_FRAMES   = 48;
  localparam int PROBES        = 2 * INBAND_ROUNDS + 2 * ADJ_ROUNDS;
  localparam int TOTAL_FRAMES  = NOISE_END + 2 * INBAND_ROUNDS * (INBAND_GAP + INBAND_BURST) +
                                 2 * ADJ_ROUNDS * (ADJ_GAP + ADJ_BURST) + TAIL_FRAMES;

  // With the floors at the mean power, noise alone crosses the offset of about 10 dB over the
  // sum of four bins far less often than once in a million frames. Floors that have fallen to
  // zero log about 100 pulses a millisecond, here about 400. At 1 LSB rms the in-band floors
  // sum to about 3.6, so F_in is 3 and a frame needs an S_in of 29, while the largest in
  // 12,000 frames of that noise was 18. Integer parts summed before the cut give an F_in of 0
  // there, and an S_in of 11 then fires about 60 times.
  localparam int NOISE_RECORD_LIMIT = 3;

  // The floor sums must lie within a factor of 1.5 (1.8 dB) of the mean power of their bins.
  // Cutting a sum to an integer takes up to one off it, 5% of the adjacent sum at 3 LSB rms
  // and 19% at 1 LSB rms (1.23 cut to 1). Where that cut alone passes the bound, as for the
  // in-band sum at 0.7 LSB rms (1.96 cut to 1), the probes are skipped.
  localparam real RATIO = 1.5;

  // Bins 0 to 7 are centred on (b - 3.5) x 5 MHz
  localparam int PROBE_BIN   = 4;
  localparam int CARRIER_BIN = 3;
  localparam int ADJ_BIN     = 6;

  // PROBE LEVELS
  // Tone and noise together come a little over the level that a floor at the high bound
  // needs, or under that of a floor at the low bound, so that the noise spreads the frames of
  // each probe across that level. The adjacent flag is an OR over a pulse, so adjacent probes
  // are short and many, and a carrier holds the in-band decision high meanwhile.
  localparam real STRONG_INBAND_LEVEL = 1.1;
  localparam real WEAK_INBAND_LEVEL   = 0.9;
  localparam real STRONG_ADJ_LEVEL    = 1.05;
  localparam real WEAK_ADJ_LEVEL      = 0.92;
  localparam real CARRIER_LEVEL       = 4.0;

  typedef enum int {WEAK_INBAND, STRONG_INBAND, WEAK_ADJACENT, STRONG_ADJACENT} probe_t;

  // RUN CONTROL
  real    clk_period_ns = 8.695;
  real    adc_phase_ns = 0.0;
  int     seed = 1;
  real    noise_rms = 3.0;
  int     sigma = 768;        // noise_rms in 1/256 LSB
  int     taps = 3;
  longint cycle = 0;
  longint watchdog_cycles = 1_000_000;
  bit     clocks_on = 1'b0;
  string  step = "power-on";

  // FILTER
  int coef [8][6];

  // SAMPLE STREAM
  bit     streaming = 1'b0;
  longint driven = 0;
  int     stream_i [];
  int     stream_q [];

  // FRAME POWERS
  longint bin_power [][8];
  longint sum_in [];
  longint sum_adj [];
  real    mean_in = 0.0;     // over the noise stretch
  real    mean_adj = 0.0;
  longint high_in [];        // floor sums before each frame are no higher than these
  longint high_adj [];
  longint low_in [];         // and no lower than these
  longint low_adj [];
  real    tone_gain = 0.0;

  // LOGGED RECORDS
  typedef struct {
    longint timestamp;
    int     width;
    bit     adjacent;
  } record_t;

  record_t records[$];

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

  // NOISE SOURCE
  // xorshift32, and a sum of twelve 16-bit draws for each Gaussian sample
  bit [31:0] random_state;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int gaussian();
    longint sum;
    sum = 0;
    for (int k = 0; k < 12; k++)
      sum += longint'(next_random() >> 16);
    return int'((longint'(sigma) * (sum - 393216) + 64'sh80_0000) >>> 24);
  endfunction

  // Bin centre tones repeat every 16 samples
  function automatic int tone(input longint n, input real amplitude, input int bin, input bit imaginary);
    real phase;
    phase = 2.0 * 3.141592653589793 * real'((((2 * bin - 7) * n) % 16 + 16) % 16) / 16.0;
    return imaginary ? int'(amplitude * $sin(phase)) : int'(amplitude * $cos(phase));
  endfunction

  function automatic int clip(input int value);
    return (value > 2047) ? 2047 : (value < -2048) ? -2048 : value;
  endfunction

  // SPECIFICATION ARITHMETIC
  function automatic int lg(input longint unsigned value);
    int e;
    if (value == 0)
      return 0;
    e = 63;
    while (value[e] == 1'b0)
      e--;
    return 16 * e + int'((e >= 4) ? (value >> (e - 4)) & 64'hF : (value << (4 - e)) & 64'hF);
  endfunction

  function automatic void rotate(inout longint re, inout longint im, input int power);
    longint a;
    longint b;
    a = re;
    b = im;
    case (power)
      1: begin
        re = ((a + b) * 11585) >>> 14;
        im = ((b - a) * 11585) >>> 14;
      end
      2: begin
        re = b;
        im = -a;
      end
      3: begin
        re = ((b - a) * 11585) >>> 14;
        im = ((-a - b) * 11585) >>> 14;
      end
      default: ;
    endcase
  endfunction

  // Bin powers of one frame from its samples and those of the TAPS - 1 frames before it
  // (window[8 * p + n] is sample n of the frame p frames back).
  function automatic void frame_bins(input int window_i [48], input int window_q [48], output longint power [8]);
    int     twiddle_c [8] = '{16384, 15137, 11585, 6270, 0, -6270, -11585, -15137};
    int     twiddle_s [8] = '{0, -6270, -11585, -15137, -16384, -15137, -11585, -6270};
    int     bin_slot [8] = '{6, 2, 4, 0, 7, 3, 5, 1};
    longint v_re;
    longint v_im;
    longint u_re [8];
    longint u_im [8];
    longint a_re [8];
    longint a_im [8];
    longint b_re [8];
    longint b_im [8];
    longint y_re [8];
    longint y_im [8];
    longint square;

    // branch sums and twiddles
    for (int r = 0; r < 8; r++) begin
      v_re = 0;
      v_im = 0;
      for (int p = 0; p < taps; p++) begin
        v_re += longint'((p % 2 == 1) ? -coef[r][p] : coef[r][p]) * window_i[8 * p + 7 - r];
        v_im += longint'((p % 2 == 1) ? -coef[r][p] : coef[r][p]) * window_q[8 * p + 7 - r];
      end
      v_re = v_re >>> 15;
      v_im = v_im >>> 15;
      u_re[r] = (v_re * twiddle_c[r] - v_im * twiddle_s[r]) >>> 14;
      u_im[r] = (v_re * twiddle_s[r] + v_im * twiddle_c[r]) >>> 14;
    end

    // FFT, decimation in frequency
    for (int r = 0; r < 4; r++) begin
      a_re[r] = u_re[r] + u_re[r + 4];
      a_im[r] = u_im[r] + u_im[r + 4];
      a_re[r + 4] = u_re[r] - u_re[r + 4];
      a_im[r + 4] = u_im[r] - u_im[r + 4];
      rotate(a_re[r + 4], a_im[r + 4], r);
    end
    for (int h = 0; h < 8; h += 4) begin
      for (int r = 0; r < 2; r++) begin
        b_re[h + r] = a_re[h + r] + a_re[h + r + 2];
        b_im[h + r] = a_im[h + r] + a_im[h + r + 2];
        b_re[h + r + 2] = a_re[h + r] - a_re[h + r + 2];
        b_im[h + r + 2] = a_im[h + r] - a_im[h + r + 2];
        rotate(b_re[h + r + 2], b_im[h + r + 2], 2 * r);
      end
    end
    for (int k = 0; k < 8; k += 2) begin
      y_re[k] = b_re[k] + b_re[k + 1];
      y_im[k] = b_im[k] + b_im[k + 1];
      y_re[k + 1] = b_re[k] - b_re[k + 1];
      y_im[k + 1] = b_im[k] - b_im[k + 1];
    end

    for (int b = 0; b < 8; b++) begin
      square = (y_re[bin_slot[b]] * y_re[bin_slot[b]] + y_im[bin_slot[b]] * y_im[bin_slot[b]]) >>> 4;
      power[b] = (square > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : square;
    end
  endfunction

  task automatic stream_powers(input int first, input int last);
    int     window_i [48];
    int     window_q [48];
    longint power [8];
    for (int frame = first; frame < last; frame++) begin
      for (int k = 0; k < 48; k++) begin
        window_i[k] = 0;
        window_q[k] = 0;
        if (k < 8 * taps && frame - k / 8 >= 0) begin
          window_i[k] = stream_i[8 * (frame - k / 8) + k % 8];
          window_q[k] = stream_q[8 * (frame - k / 8) + k % 8];
        end
      end
      frame_bins(window_i, window_q, power);
      bin_power[frame] = power;
      sum_in[frame] = power[2] + power[3] + power[4] + power[5];
      sum_adj[frame] = power[0] + power[1] + power[6] + power[7];
    end
  endtask

  // Bin power of a noise-free tone in the middle of its bin, for an amplitude of 1
  task automatic measure_tone_gain();
    int     window_i [48];
    int     window_q [48];
    longint power [8];
    for (int k = 0; k < 48; k++) begin
      window_i[k] = tone(longint'(1000 - 8 * (k / 8) + k % 8), 1000.0, PROBE_BIN, 1'b0);
      window_q[k] = tone(longint'(1000 - 8 * (k / 8) + k % 8), 1000.0, PROBE_BIN, 1'b1);
    end
    frame_bins(window_i, window_q, power);
    tone_gain = real'(power[PROBE_BIN]) / 1.0e6;
  endtask

  // PROTOTYPE FILTER
  // Hann-windowed sinc over 8 x TAPS coefficients with a DC gain of 7.5, as the reference model
  // builds it for every TAPS
  task automatic make_prototype();
    real pi;
    real shape [48];
    real total;
    real offset;
    int  length;
    pi = 3.141592653589793;
    length = 8 * taps;
    total = 0.0;
    for (int n = 0; n < length; n++) begin
      offset = (real'(n) - real'(length - 1) / 2.0) / 8.0;
      shape[n] = $sin(pi * offset) / (pi * offset) * (0.5 - 0.5 * $cos(2.0 * pi * real'(n + 1) / real'(length + 1)));
      total += shape[n];
    end
    for (int r = 0; r < 8; r++)
      for (int p = 0; p < 6; p++)
        coef[r][p] = (p < taps) ? int'(shape[r + 8 * p] / total * 7.5 * 32768.0) : 0;
  endtask

  // STIMULUS
  function automatic real level(input real floor_sum);
    return 2.0 ** (real'(lg(longint'($floor(floor_sum))) + OFFSET) / 16.0);
  endfunction

  // In-band probes, weak and strong in turn, then adjacent ones
  function automatic probe_t probe_kind(input int number);
    if (number < 2 * INBAND_ROUNDS)
      return (number % 2 == 0) ? WEAK_INBAND : STRONG_INBAND;
    return (number % 2 == 0) ? WEAK_ADJACENT : STRONG_ADJACENT;
  endfunction

  function automatic int probe_length(input int number);
    return (number < 2 * INBAND_ROUNDS) ? INBAND_BURST : ADJ_BURST;
  endfunction

  function automatic int probe_first(input int number);
    if (number < 2 * INBAND_ROUNDS)
      return NOISE_END + number * (INBAND_GAP + INBAND_BURST) + INBAND_GAP;
    return NOISE_END + 2 * INBAND_ROUNDS * (INBAND_GAP + INBAND_BURST) +
           (number - 2 * INBAND_ROUNDS) * (ADJ_GAP + ADJ_BURST) + ADJ_GAP;
  endfunction

  function automatic int probe_at(input int frame);
    for (int number = 0; number < PROBES; number++)
      if (frame >= probe_first(number) && frame < probe_first(number) + probe_length(number))
        return number;
    return -1;
  endfunction

  task automatic make_stream();
    real weak_in;
    real strong_in;
    real carrier;
    real weak_adj;
    real strong_adj;
    int  number;
    int  value_i;
    int  value_q;
    longint n;

    stream_i = new[8 * TOTAL_FRAMES];
    stream_q = new[8 * TOTAL_FRAMES];
    bin_power = new[TOTAL_FRAMES];
    sum_in = new[TOTAL_FRAMES];
    sum_adj = new[TOTAL_FRAMES];
    random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;

    for (n = 0; n < 8 * NOISE_END; n++) begin
      stream_i[n] = gaussian();
      stream_q[n] = gaussian();
    end
    stream_powers(0, NOISE_END);

    for (int frame = NOISE_FIRST; frame < NOISE_END; frame++) begin
      mean_in += real'(sum_in[frame]) / NOISE_FRAMES;
      mean_adj += real'(sum_adj[frame]) / NOISE_FRAMES;
    end

    measure_tone_gain();
    strong_in = $sqrt((STRONG_INBAND_LEVEL * level(mean_in * RATIO) - mean_in) / tone_gain);
    weak_in = $sqrt((WEAK_INBAND_LEVEL * level(mean_in / RATIO) - mean_in) / tone_gain);
    carrier = $sqrt(CARRIER_LEVEL * level(mean_in * RATIO) / tone_gain);
    strong_adj = $sqrt((STRONG_ADJ_LEVEL * level(mean_adj * RATIO) - mean_adj) / tone_gain);
    weak_adj = $sqrt((WEAK_ADJ_LEVEL * level(mean_adj / RATIO) - mean_adj) / tone_gain);
    $display("mean power of the noise: in-band %0.2f, adjacent %0.2f", mean_in, mean_adj);
    $display("probe amplitudes: in-band %0.2f and %0.2f, carrier %0.2f, adjacent %0.2f and %0.2f", weak_in, strong_in,
             carrier, weak_adj, strong_adj);

    for (n = 8 * NOISE_END; n < 8 * TOTAL_FRAMES; n++) begin
      value_i = gaussian();
      value_q = gaussian();
      number = probe_at(int'(n / 8));
      if (number >= 0) begin
        case (probe_kind(number))
          WEAK_INBAND: begin
            value_i += tone(n, weak_in, PROBE_BIN, 1'b0);
            value_q += tone(n, weak_in, PROBE_BIN, 1'b1);
          end
          STRONG_INBAND: begin
            value_i += tone(n, strong_in, PROBE_BIN, 1'b0);
            value_q += tone(n, strong_in, PROBE_BIN, 1'b1);
          end
          WEAK_ADJACENT: begin
            value_i += tone(n, carrier, CARRIER_BIN, 1'b0) + tone(n, weak_adj, ADJ_BIN, 1'b0);
            value_q += tone(n, carrier, CARRIER_BIN, 1'b1) + tone(n, weak_adj, ADJ_BIN, 1'b1);
          end
          default: begin
            value_i += tone(n, carrier, CARRIER_BIN, 1'b0) + tone(n, strong_adj, ADJ_BIN, 1'b0);
            value_q += tone(n, carrier, CARRIER_BIN, 1'b1) + tone(n, strong_adj, ADJ_BIN, 1'b1);
          end
        endcase
      end
      stream_i[n] = clip(value_i);
      stream_q[n] = clip(value_q);
    end
    stream_powers(NOISE_END, TOTAL_FRAMES);
    track_floors();
  endtask

  // RUNNING MEAN
  // A floor is an exponential average of its bin's power, with the weight 2^-FLOOR_SHIFT, over
  // the frames that are not detected, so the probes raise it too. The averages start at the
  // means of the noise stretch, which they have forgotten long before the probes. Frames are
  // judged on the floor sum cut to an integer, as the decisions are, since an average that
  // counted the edges of detected bursts would run away from the floors.
  task automatic track_floors();
    real    average [8];
    real    total_in;
    real    total_adj;
    high_in = new[TOTAL_FRAMES];
    high_adj = new[TOTAL_FRAMES];
    low_in = new[TOTAL_FRAMES];
    low_adj = new[TOTAL_FRAMES];
    for (int b = 0; b < 8; b++) begin
      average[b] = 0.0;
      for (int frame = NOISE_FIRST; frame < NOISE_END; frame++)
        average[b] += real'(bin_power[frame][b]) / NOISE_FRAMES;
    end
    for (int frame = NOISE_FIRST; frame < TOTAL_FRAMES; frame++) begin
      total_in = average[2] + average[3] + average[4] + average[5];
      total_adj = average[0] + average[1] + average[6] + average[7];
      high_in[frame] = longint'($floor(total_in * RATIO));
      high_adj[frame] = longint'($floor(total_adj * RATIO));
      low_in[frame] = longint'($ceil(total_in / RATIO));
      low_adj[frame] = longint'($ceil(total_adj / RATIO));
      if (lg(sum_in[frame]) < lg(longint'($floor(total_in))) + OFFSET)
        for (int b = 0; b < 8; b++)
          average[b] += (real'(bin_power[frame][b]) - average[b]) / 256.0;
    end
  endtask

  // FRAME CLASSES
  // A frame must be detected when it clears the offset over the high bound, and must not be
  // when it stays under the offset over the low bound.
  function automatic bit must_detect(input int frame);
    return lg(sum_in[frame]) >= lg(high_in[frame]) + OFFSET;
  endfunction

  function automatic bit must_not_detect(input int frame);
    return lg(sum_in[frame]) < lg(low_in[frame]) + OFFSET;
  endfunction

  function automatic bit must_flag(input int frame);
    return lg(sum_adj[frame]) >= lg(high_adj[frame]) + OFFSET;
  endfunction

  function automatic bit must_not_flag(input int frame);
    return lg(sum_adj[frame]) < lg(low_adj[frame]) + OFFSET;
  endfunction

  // SEQUENCE STEPS
  task automatic check_reset_values();
    logic [31:0] data;
    read_reg(ADDR_GUARD, data);
    if (data < 58 + 23 * 3 || data > 58 + 23 * 6 || (data - 58) % 23 != 0)
      fail($sformatf("GUARD resets to %0d, not 58 + 23 x TAPS", data));
    taps = (int'(data) - 58) / 23;
    expect_reg(ADDR_FLOOR_SHIFT, 32'd8, "FLOOR_SHIFT reset value");
    expect_reg(ADDR_INBAND_OFFSET, 32'(OFFSET), "INBAND_OFFSET reset value");
    expect_reg(ADDR_ADJ_OFFSET, 32'(OFFSET), "ADJ_OFFSET reset value");
    expect_reg(ADDR_MAX_WIDTH, 32'd2048, "MAX_WIDTH reset value");
    expect_reg(ADDR_CTRL, 32'h0, "CTRL reset value");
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

  task automatic wait_frames(input int frames);
    wait (driven >= 8 * longint'(frames));
  endtask

  task automatic read_records(input int first, input int count);
    logic [31:0] word0;
    logic [31:0] word1;
    record_t     found;
    for (int k = first; k < count; k++) begin
      read_reg(ADDR_LOG_BASE + 12'(2 * k), word0);
      read_reg(ADDR_LOG_BASE + 12'(2 * k + 1), word1);
      found.timestamp = longint'(word0);
      found.width = int'(word1[11:0]);
      found.adjacent = word1[30];
      records.push_back(found);
    end
  endtask

  function automatic bit logged(input int frame);
    foreach (records[k])
      if (frame >= records[k].timestamp / 8 && frame < records[k].timestamp / 8 + records[k].width)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_probes();
    int detect_frames;
    int quiet_frames;
    int flagged;
    int unflagged;
    int frame;
    bit any_flag;
    bit all_quiet;

    // in-band floor
    detect_frames = 0;
    quiet_frames = 0;
    for (int number = 0; number < PROBES; number++) begin
      for (int k = -1; k < probe_length(number) + taps; k++) begin
        frame = probe_first(number) + k;
        if (must_detect(frame)) begin
          detect_frames++;
          if (!logged(frame))
            fail($sformatf("frame %0d (S_in %0d, lg %0d) is in no record, so F_in is above %0d (1.5 x running mean)",
                           frame, sum_in[frame], lg(sum_in[frame]), high_in[frame]));
        end
        if (probe_kind(number) == WEAK_INBAND && must_not_detect(frame))
          quiet_frames++;
      end
    end
    foreach (records[k]) begin
      for (int f = 0; f < records[k].width; f++) begin
        frame = int'(records[k].timestamp / 8) + f;
        if (frame < NOISE_END || frame >= TOTAL_FRAMES)
          fail($sformatf("record at %0d width %0d lies outside the probe stretch", records[k].timestamp,
                         records[k].width));
        if (must_not_detect(frame))
          fail($sformatf("record at %0d width %0d holds frame %0d (S_in %0d), so F_in is below %0d (%s)",
                         records[k].timestamp, records[k].width, frame, sum_in[frame], low_in[frame],
                         "running mean / 1.5"));
      end
    end

    if (detect_frames < INBAND_BURST * INBAND_ROUNDS || quiet_frames < INBAND_BURST * INBAND_ROUNDS)
      fail($sformatf("in-band probes too weak: %0d frames to detect, %0d weak frames", detect_frames, quiet_frames));

    // adjacent floor
    // lg(1) equals lg(0), so under a high bound of 2 no probe can tell a trained adjacent floor
    // sum from a collapsed one.
    if ($floor(mean_adj * RATIO) < 2.0) begin
      $display("floor probes: %0d frames to detect logged, %0d weak frames not, %s %0.2f", detect_frames,
               quiet_frames, "adjacent probes skipped as lg cannot resolve a mean floor sum of", mean_adj);
      return;
    end
    flagged = 0;
    unflagged = 0;
    foreach (records[k]) begin
      any_flag = 1'b0;
      all_quiet = 1'b1;
      for (int f = 0; f < records[k].width; f++) begin
        frame = int'(records[k].timestamp / 8) + f;
        any_flag |= must_flag(frame);
        all_quiet &= must_not_flag(frame);
      end
      frame = int'(records[k].timestamp / 8);
      if (any_flag && !records[k].adjacent)
        fail($sformatf("record at %0d has no adjacent flag, so F_adj is above %0d (1.5 x running mean)",
                       records[k].timestamp, high_adj[frame]));
      if (all_quiet && records[k].adjacent)
        fail($sformatf("record at %0d has the adjacent flag, so F_adj is below %0d (running mean / 1.5)",
                       records[k].timestamp, low_adj[frame]));
      flagged += any_flag;
      unflagged += all_quiet;
    end

    if (flagged < ADJ_ROUNDS / 2 || unflagged < ADJ_ROUNDS / 2)
      fail($sformatf("adjacent probes too weak: %0d flagged and %0d unflagged records", flagged, unflagged));
    $display("floor probes: %0d frames to detect logged, %0d weak frames not, %0d records flagged adjacent, %0d not",
             detect_frames, quiet_frames, flagged, unflagged);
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
    adc_valid = streaming && driven < 8 * TOTAL_FRAMES;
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
    logic [31:0] status;
    logic [31:0] count;
    int          noise_records;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.695;
    if (!$value$plusargs("noise_rms=%f", noise_rms))
      noise_rms = 3.0;
    sigma = int'(noise_rms * 256.0);
    void'($urandom(seed));
    adc_phase_ns = real'($urandom_range(24999, 0)) / 1000.0;
    $display("BENCH floor_noise_tb seed %0d noise %0.2f LSB rms clk %0.3f ns adc phase %0.3f ns", seed, noise_rms,
             clk_period_ns, adc_phase_ns);
    clocks_on = 1'b1;

    #(300.0);
    adc_rst_n = 1'b1;
    #(20.0);
    rst_n = 1'b1;
    tick(4);

    step = "configuration";
    check_reset_values();
    make_prototype();
    make_stream();
    for (int r = 0; r < 8; r++)
      for (int p = 0; p < taps; p++)
        write_reg(ADDR_COEF_BASE + 12'(8 * r + p), 32'(coef[r][p]));
    write_reg(ADDR_FLOOR_SHIFT, 32'd1);
    wait_clear();

    step = "training";
    @(posedge adc_clk);
    streaming = 1'b1;
    wait_frames(FAST_FRAMES);
    write_reg(ADDR_FLOOR_SHIFT, 32'd4);
    wait_frames(NOISE_FIRST);
    write_reg(ADDR_FLOOR_SHIFT, 32'd8);
    write_reg(ADDR_CTRL, 32'h1);
    wait_clear();

    step = "noise";
    wait_frames(NOISE_END + 8);
    read_reg(ADDR_LOG_STATUS, count);
    noise_records = int'(count[31:16]);
    if (noise_records > NOISE_RECORD_LIMIT)
      fail($sformatf("%0d records logged over %0d frames of %0.2f LSB rms noise, at most %0d allowed",
                     noise_records, NOISE_FRAMES, noise_rms, NOISE_RECORD_LIMIT));
    $display("noise: %0d records over %0d frames of %0.2f LSB rms noise (at most %0d)", noise_records, NOISE_FRAMES,
             noise_rms, NOISE_RECORD_LIMIT);

    step = "floor probes";
    wait_frames(TOTAL_FRAMES);
    tick(200);
    read_reg(ADDR_STATUS, status);
    if (status[4])
      fail("STATUS.write_ignored is set");
    expect_reg(ADDR_SAMPLE_COUNT, 32'(8 * TOTAL_FRAMES), "SAMPLE_COUNT after the stream");
    read_reg(ADDR_LOG_STATUS, count);
    if (int'(count[31:16]) - noise_records > 4 * PROBES)
      fail($sformatf("%0d records during the probes", int'(count[31:16]) - noise_records));
    read_records(noise_records, int'(count[31:16]));
    if ($floor(mean_in) >= mean_in / RATIO && $floor(mean_adj) >= mean_adj / RATIO)
      check_probes();
    else
      $display("floor probes skipped: the mean floor sums %0.2f and %0.2f lose more than a third when cut to integers",
               mean_in, mean_adj);

    $display("BENCH PASS");
    $finish;
  end

endmodule
