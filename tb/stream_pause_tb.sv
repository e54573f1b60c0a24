`timescale 1ns/1ps

module stream_pause_tb;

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
  localparam logic [11:0] ADDR_SAMPLE_COUNT = 12'h00B;
  localparam logic [11:0] ADDR_LOG_STATUS   = 12'h00C;
  localparam logic [11:0] ADDR_LOG_BASE     = 12'h800;

  localparam int CASE_SAMPLES = 65536;
  localparam int CASE_RECORDS = 512;

  // PAUSES
  // Every other frame has one pause, after one of its first seven words. The positions and
  // lengths step through all 84 pairs.
  localparam int POSITIONS   = 7;
  localparam int LONGEST     = 12;
  localparam int PAIRS       = POSITIONS * LONGEST;

  // RUN CONTROL
  real    clk_period_ns = 8.695;
  real    adc_phase_ns = 0.0;
  int     seed = 1;
  string  case_name = "chirp";
  longint cycle = 0;
  longint watchdog_cycles = 400_000;
  bit     clocks_on = 1'b0;
  string  step = "power-on";

  // CASE
  logic [24:0] case_samples [0:CASE_SAMPLES-1];
  logic [63:0] case_expect [0:CASE_RECORDS];
  int          case_count = 0;

  // SAMPLE STREAM
  bit     streaming = 1'b0;
  longint driven = 0;
  int     pause_left = 0;
  int     pauses = 0;
  int     paused_cycles = 0;
  int     pair_count [PAIRS];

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

  // CASE FILES
  // The model's records of the case hold for the paused stream too, since a pause only delays
  // samples and every timestamp counts samples read. A tx window would move against the
  // samples, so only cases without one are taken.
  task automatic load_case();
    int          last;
    logic [63:0] windows [0:0];

    for (int k = 0; k < CASE_SAMPLES; k++)
      case_samples[k] = 25'h100_0000;
    $readmemh({"tests/cases/", case_name, ".samples.hex"}, case_samples);
    last = -1;
    for (int k = 0; k < CASE_SAMPLES; k++)
      if (!case_samples[k][24])
        last = k;
    if (last < 0)
      fail($sformatf("tests/cases/%s.samples.hex holds no samples", case_name));
    case_count = last + 1;
    for (int k = 0; k < case_count; k++)
      if (case_samples[k][24])
        case_samples[k] = 25'h0;

    for (int k = 0; k <= CASE_RECORDS; k++)
      case_expect[k] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh({"tests/cases/", case_name, ".expect.hex"}, case_expect);
    if (case_expect[0] == 0 || case_expect[0] > CASE_RECORDS)
      fail($sformatf("tests/cases/%s.expect.hex has no valid record count", case_name));
    for (int k = 1; k <= int'(case_expect[0]); k++)
      if (case_expect[k] === 64'hFFFF_FFFF_FFFF_FFFF)
        fail($sformatf("tests/cases/%s.expect.hex is missing record %0d", case_name, k - 1));

    windows[0] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh({"tests/cases/", case_name, ".tx.hex"}, windows);
    if (windows[0] !== 64'h0)
      fail($sformatf("tests/cases/%s.tx.hex does not read as zero tx windows", case_name));
    $display("case %s: %0d samples, %0d records", case_name, case_count, case_expect[0]);
  endtask

  task automatic program_config();
    int          file;
    int          lines;
    string       line;
    logic [31:0] address;
    logic [31:0] value;
    file = $fopen({"tests/cases/", case_name, ".config"}, "r");
    if (file == 0)
      fail($sformatf("cannot open tests/cases/%s.config", case_name));
    lines = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 1) begin
        if ($sscanf(line, "%h %h", address, value) != 2)
          fail($sformatf("tests/cases/%s.config: cannot read line '%s'", case_name, line));
        if (address == 32'(ADDR_CTRL) || address > 32'hFFF)
          fail($sformatf("tests/cases/%s.config writes 0x%0h", case_name, address));
        write_reg(12'(address), value);
        lines++;
      end
    end
    $fclose(file);
    if (lines == 0)
      fail($sformatf("tests/cases/%s.config is empty", case_name));
  endtask

  task automatic check_records();
    logic [31:0] data;
    logic [31:0] word0;
    logic [31:0] word1;
    int          expected;
    expected = int'(case_expect[0]);
    read_reg(ADDR_SAMPLE_COUNT, data);
    if (data != 32'(case_count))
      fail($sformatf("SAMPLE_COUNT %0d after a stream of %0d samples", data, case_count));
    read_reg(ADDR_LOG_STATUS, data);
    if (data[31:16] != 16'(expected) || data[8:0] != 9'(expected))
      fail($sformatf("LOG_STATUS 0x%08h, the model logs %0d records", data, expected));
    for (int k = 0; k < expected; k++) begin
      read_reg(ADDR_LOG_BASE + 12'(2 * k), word0);
      read_reg(ADDR_LOG_BASE + 12'(2 * k + 1), word1);
      if ({word1, word0} !== case_expect[k + 1])
        fail($sformatf("record %0d is ts %0d width %0d word1 0x%08h, the model gives ts %0d width %0d word1 0x%08h",
                       k, word0, word1[11:0], word1, case_expect[k + 1][31:0], case_expect[k + 1][43:32],
                       case_expect[k + 1][63:32]));
    end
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
    int frame;
    int pair;
    adc_valid = 1'b0;
    adc_i = '0;
    adc_q = '0;
    if (pause_left > 0) begin
      pause_left--;
      paused_cycles++;
    end else if (streaming && driven < case_count) begin
      adc_valid = 1'b1;
      adc_i = case_samples[driven][11:0];
      adc_q = case_samples[driven][23:12];
      frame = int'(driven / 8);
      pair = (frame / 2 + 11 * seed) % PAIRS;
      if ((frame + seed) % 2 == 0 && driven % 8 == pair % POSITIONS) begin
        pause_left = 1 + pair / POSITIONS;
        pair_count[pair]++;
        pauses++;
      end
      driven++;
    end
  end

  // RUN
  initial begin
    int least;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "chirp";
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.695;
    void'($urandom(seed));
    adc_phase_ns = real'($urandom_range(24999, 0)) / 1000.0;
    $display("BENCH stream_pause_tb case %s seed %0d clk %0.3f ns adc phase %0.3f ns", case_name, seed, clk_period_ns,
             adc_phase_ns);
    load_case();
    clocks_on = 1'b1;

    #(300.0);
    adc_rst_n = 1'b1;
    #(20.0);
    rst_n = 1'b1;
    tick(4);

    step = "configuration";
    wait_clear();
    program_config();
    write_reg(ADDR_CTRL, 32'h1);
    wait_clear();

    step = "paused stream";
    @(posedge adc_clk);
    streaming = 1'b1;
    wait (driven == case_count);
    tick(300);
    check_records();

    least = pair_count[0];
    foreach (pair_count[k])
      if (pair_count[k] < least)
        least = pair_count[k];
    if (least == 0)
      fail("a pause position and length was never used");
    $display("stream_pause_tb: %0d records as the model gives, %0d pauses (%0d adc_clk periods), %s %0d times",
             case_expect[0], pauses, paused_cycles, "every position 0-6 and length 1-12 at least", least);
    $display("BENCH PASS");
    $finish;
  end

endmodule
