`timescale 1ns/1ps

module floor_reset_tb;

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
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h001;
  localparam logic [11:0] ADDR_STATUS        = 12'h002;
  localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h003;
  localparam logic [11:0] ADDR_GUARD         = 12'h006;
  localparam logic [11:0] ADDR_FLOOR_SHIFT   = 12'h007;
  localparam logic [11:0] ADDR_INBAND_OFFSET = 12'h008;
  localparam logic [11:0] ADDR_ADJ_OFFSET    = 12'h009;
  localparam logic [11:0] ADDR_MAX_WIDTH     = 12'h00A;
  localparam logic [11:0] ADDR_SAMPLE_COUNT  = 12'h00B;
  localparam logic [11:0] ADDR_LOG_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_COEF_BASE     = 12'h100;
  localparam logic [11:0] ADDR_LOG_BASE      = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h0DF5_0100;
  localparam int          FIRST_TAP = 16384;

  // PATTERN
  localparam int PATTERN_FRAMES = 100;
  localparam int TAIL_FRAMES    = 6;
  localparam int BUSY_FRAMES    = 6;
  localparam int FRAME_NS       = 200;

  // RUN CONTROL
  real    clk_period_ns = 8.0;
  real    adc_phase_ns = 0.0;
  int     seed = 1;
  int     resets = 24;
  int     floor_shift = 2;
  int     inband_offset = 40;
  int     adj_offset = 56;
  int     taps = 3;
  longint cycle = 0;
  longint watchdog_cycles = 400_000;
  bit     clocks_on = 1'b0;
  string  step = "power-on";

  // SAMPLE STREAM
  // Frame k of the pattern carries one sample, at position 7, and zeros elsewhere. With the
  // first tap of every branch at 0.5 that sample reaches branch 0 alone, and every bin then
  // holds the same power.
  bit     streaming = 1'b0;
  bit     busy = 1'b0;
  longint driven = 0;
  int     pattern_i [PATTERN_FRAMES];
  int     pattern_q [PATTERN_FRAMES];

  // EXPECTED RECORDS
  typedef struct {
    int timestamp;
    int width;
    int peak;
    bit adjacent;
    bit break_flag;
  } record_t;

  record_t expected[$];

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

  function automatic longint bin_power(input int i, input int q);
    longint re;
    longint im;
    longint power;
    re = (longint'(i) * FIRST_TAP) >>> 15;
    im = (longint'(q) * FIRST_TAP) >>> 15;
    power = (re * re + im * im) >>> 4;
    return (power > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : power;
  endfunction

  // The floors restart at all ones after every core reset and track the frames that follow.
  // All eight bins see the same power, so one floor stands for the eight.
  task automatic predict();
    longint floor_value;
    longint power;
    bit     inband;
    bit     adjacent;
    bit     open;
    int     blanked;
    record_t pulse;
    expected.delete();
    floor_value = 64'hFFFF_FFFF;
    open = 1'b0;
    // The first 25 reads after the reset are tagged as our own samples, so frames 0 to 3 and
    // the TAPS - 1 frames after them are blanked, which covers the TAPS frames that the
    // discontinuity mark of the FIFO reset blanks.
    blanked = 4 + taps - 1;
    for (int k = 0; k < PATTERN_FRAMES + TAIL_FRAMES; k++) begin
      power = (k < PATTERN_FRAMES) ? bin_power(pattern_i[k], pattern_q[k]) : 0;
      inband = k >= blanked && lg(4 * power) >= lg(4 * floor_value) + inband_offset;
      adjacent = lg(4 * power) >= lg(4 * floor_value) + adj_offset;
      if (inband) begin
        if (!open) begin
          pulse.timestamp = 8 * k;
          pulse.width = 0;
          pulse.peak = 0;
          pulse.adjacent = 1'b0;
          pulse.break_flag = expected.size() == 0;
          open = 1'b1;
        end
        pulse.width++;
        if (lg(4 * power) > pulse.peak)
          pulse.peak = lg(4 * power);
        pulse.adjacent |= adjacent;
      end else begin
        if (open)
          expected.push_back(pulse);
        open = 1'b0;
        if (k >= blanked)
          floor_value = floor_value + ((power - floor_value) >>> ((floor_shift == 0) ? 1 : floor_shift));
      end
    end
  endtask

  // Pulses of one or two frames every five frames, the first in frame 9
  task automatic make_pattern(input int round);
    int amplitudes[4] = '{2047, 1500, 1900, 1200};
    int event_index;
    for (int k = 0; k < PATTERN_FRAMES; k++) begin
      pattern_i[k] = 0;
      pattern_q[k] = 0;
      event_index = k / 5;
      if (k >= 5 && (k % 5 == 4 || (k % 5 == 0 && event_index % 3 == 2))) begin
        pattern_i[k] = amplitudes[(event_index + round) % 4];
        pattern_q[k] = -(pattern_i[k] / 2) - 16 * (event_index % 5);
      end
    end
  endtask

  // SEQUENCE STEPS
  task automatic check_reset_values();
    logic [31:0] data;
    read_reg(ADDR_GUARD, data);
    if (data < 58 + 23 * 3 || data > 58 + 23 * 6 || (data - 58) % 23 != 0)
      fail($sformatf("GUARD resets to %0d, not 58 + 23 x TAPS", data));
    taps = (int'(data) - 58) / 23;
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reg(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    expect_reg(ADDR_STATUS, 32'h0, 32'h0000_003D, "STATUS after reset");
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    expect_reg(ADDR_FLOOR_SHIFT, 32'd8, 32'hFFFF_FFFF, "FLOOR_SHIFT reset value");
    expect_reg(ADDR_INBAND_OFFSET, 32'd53, 32'hFFFF_FFFF, "INBAND_OFFSET reset value");
    expect_reg(ADDR_ADJ_OFFSET, 32'd53, 32'hFFFF_FFFF, "ADJ_OFFSET reset value");
    expect_reg(ADDR_MAX_WIDTH, 32'd2048, 32'hFFFF_FFFF, "MAX_WIDTH reset value");
    expect_reg(ADDR_SAMPLE_COUNT, 32'h0, 32'hFFFF_FFFF, "SAMPLE_COUNT after reset");
    expect_reg(ADDR_LOG_STATUS, 32'h0, 32'hFFFF_FFFF, "LOG_STATUS after reset");
    expect_reg(ADDR_COEF_BASE, 32'h0, 32'hFFFF_FFFF, "coefficient reset value");
  endtask

  task automatic wait_clear(input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      read_reg(ADDR_STATUS, status);
      if (cycle - start > 700)
        fail($sformatf("histogram clear %s still running after 700 cycles", what));
    end while (status[1]);
  endtask

  task automatic configure();
    for (int r = 0; r < 8; r++)
      write_reg(ADDR_COEF_BASE + 12'(8 * r), 32'(FIRST_TAP));
    write_reg(ADDR_FLOOR_SHIFT, 32'(floor_shift));
    write_reg(ADDR_INBAND_OFFSET, 32'(inband_offset));
    write_reg(ADDR_ADJ_OFFSET, 32'(adj_offset));
    wait_clear("after reset");
    write_reg(ADDR_CTRL, 32'h1);
    wait_clear("after CTRL.enable");
  endtask

  task automatic check_records();
    logic [31:0] status;
    logic [31:0] word0;
    logic [31:0] word1;
    record_t e;
    read_reg(ADDR_LOG_STATUS, status);
    if (status[8:0] != 9'(expected.size()) || status[31:16] != 16'(expected.size()))
      fail($sformatf("LOG_STATUS 0x%08h, expected %0d pulses logged from entry 0", status, expected.size()));
    for (int k = 0; k < expected.size(); k++) begin
      e = expected[k];
      read_reg(ADDR_LOG_BASE + 12'(2 * k), word0);
      read_reg(ADDR_LOG_BASE + 12'(2 * k + 1), word1);
      if (word0 != 32'(e.timestamp) || word1[31] != e.break_flag || word1[30] != e.adjacent ||
          word1[29:28] != 2'd0 || word1[27:18] != 10'(e.peak) || word1[17:15] != 3'd0 ||
          word1[14:12] != 3'd0 || word1[11:0] != 12'(e.width))
        fail({$sformatf("entry %0d is ts %0d width %0d peak %0d bins %0d/%0d adjacent %0d break %0d, ",
                        k, word0, word1[11:0], word1[27:18], word1[17:15], word1[14:12], word1[30], word1[31]),
              $sformatf("expected ts %0d width %0d peak %0d bins 0/0 adjacent %0d break %0d",
                        e.timestamp, e.width, e.peak, e.adjacent, e.break_flag)});
    end
  endtask

  // A read presented during reset must wait for the core to leave reset
  task automatic release_with_request();
    longint released;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    tick(2);
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    released = cycle;
    do begin
      @(negedge clk);
      if (reg_ack === 1'b1 && cycle - released < 2)
        fail($sformatf("reg_ack %0d edges after rst_n rose, the core is still in reset", cycle - released));
      if (cycle - released > 8)
        fail("no reg_ack for a read held across the reset release");
    end while (reg_ack !== 1'b1);
    if (reg_rdata !== ID_VALUE)
      fail($sformatf("ID read across the reset release returns 0x%08h", reg_rdata));
    reg_req = 1'b0;
  endtask

  task automatic run_round(input int round);
    step = $sformatf("round %0d", round);
    tick(4);
    check_reset_values();
    configure();
    make_pattern(round);
    predict();
    @(posedge adc_clk);
    driven = 0;
    busy = 1'b0;
    streaming = 1'b1;
    wait (driven >= 8 * (PATTERN_FRAMES + TAIL_FRAMES));
    tick(100);
    check_records();
    $display("round %0d: %0d records as predicted", round, expected.size());
  endtask

  // The reset falls a swept time after a frame boundary, while powers of busy frames
  // are in flight.
  task automatic reset_in_operation(input int round);
    real    offset_ns;
    longint start;
    busy = 1'b1;
    start = driven;
    wait (driven >= start + 8 * BUSY_FRAMES);
    do
      @(posedge adc_clk);
    while (driven % 8 != 0);
    offset_ns = real'(round) * clk_period_ns + real'(seed) * 3.1;
    while (offset_ns >= real'(FRAME_NS))
      offset_ns -= real'(FRAME_NS);
    #(offset_ns);
    rst_n = 1'b0;
    streaming = 1'b0;
    if (irq !== 1'b0)
      fail("irq high in reset");
    #(250.0);
    if (reg_ack !== 1'b0)
      fail("reg_ack high in reset");
    release_with_request();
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
  always @(negedge clk) begin
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE at its reset value of 0");
  end

  // SAMPLE DRIVER
  always @(negedge adc_clk) begin
    int frame;
    adc_valid = streaming;
    adc_i = '0;
    adc_q = '0;
    if (streaming) begin
      frame = int'(driven / 8);
      if (driven % 8 == 7) begin
        if (busy) begin
          adc_i = 12'($urandom_range(300, 0));
          adc_q = 12'(-$urandom_range(300, 0));
        end else if (frame < PATTERN_FRAMES) begin
          adc_i = 12'(pattern_i[frame]);
          adc_q = 12'(pattern_q[frame]);
        end
      end
      driven++;
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("floor_shift=%d", floor_shift))
      floor_shift = 2;
    if (!$value$plusargs("resets=%d", resets))
      resets = 24;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.0;
    void'($urandom(seed));
    adc_phase_ns = real'($urandom_range(24999, 0)) / 1000.0;
    $display("BENCH floor_reset_tb seed %0d floor shift %0d clk %0.3f ns adc phase %0.3f ns", seed, floor_shift,
             clk_period_ns, adc_phase_ns);
    clocks_on = 1'b1;

    #(300.0);
    adc_rst_n = 1'b1;
    #(20.0);
    rst_n = 1'b1;
    run_round(0);

    for (int round = 1; round <= resets; round++) begin
      reset_in_operation(round);
      run_round(round);
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
