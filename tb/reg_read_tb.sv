`timescale 1ns/1ps

module reg_read_tb;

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
  localparam logic [11:0] ADDR_STATUS       = 12'h002;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h013;
  localparam logic [11:0] ADDR_HIST_DATA    = 12'h015;
  localparam logic [11:0] ADDR_TYPE_BASE    = 12'h040;
  localparam logic [11:0] ADDR_COEF_BASE    = 12'h100;
  localparam logic [11:0] ADDR_LOG_BASE     = 12'h800;

  localparam int CONTROL_WORDS = 22;
  localparam int TAPS          = 3;      // as the top is built

  localparam logic [31:0] STATUS_MBIST = 32'h0000_0020;
  localparam logic [31:0] MBIST_DONE   = 32'h0001_0000;
  localparam logic [31:0] MARCH_EVEN   = 32'h5555_5555;
  localparam logic [31:0] MARCH_ODD    = 32'hAAAA_AAAA;

  // reset values of 0x000 to 0x015
  function automatic logic [31:0] reset_value(input int address);
    case (address)
      'h000:   return 32'h0DF5_0100;
      'h005:   return 32'd115000;
      'h006:   return 32'd58 + 32'd23 * TAPS;
      'h007:   return 32'd8;
      'h008:   return 32'd53;
      'h009:   return 32'd53;
      'h00A:   return 32'd2048;
      default: return 32'd0;
    endcase
  endfunction

  // unmapped words outside the control block
  function automatic logic [11:0] other_unmapped(input int index);
    case (index)
      0:       return 12'h060;
      1:       return 12'h0FF;
      2:       return 12'h100 + 12'(TAPS);
      3:       return 12'h13F;
      4:       return 12'h140;
      5:       return 12'h7FF;
      6:       return 12'hC00;
      default: return 12'hFFF;
    endcase
  endfunction

  localparam int     REGISTER_ACK_LIMIT = 3;
  localparam int     LOG_ACK_LIMIT      = 41;
  localparam int     HIST_ACK_LIMIT     = 601;
  localparam int     CLEAR_WAIT         = 600;
  localparam int     MBIST_LIMIT        = 25000;
  localparam longint WATCHDOG_CYCLES    = 40000;

  // RUN CONTROL
  real    clk_period_ns = 8.695;
  longint cycle = 0;
  bit     out_of_reset = 1'b0;
  int     failures = 0;
  int     reads = 0;
  string  step = "reset";

  // CHECKS
  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL [%s] cycle %0d: %s", step, cycle, message);
  endtask

  task automatic abort(input string message);
    fail(message);
    $display("BENCH FAIL %0d check(s) failed", failures);
    $finish(0);
    forever
      #1000;
  endtask

  task automatic tick(input int count);
    repeat (count) @(negedge clk);
  endtask

  // REGISTER PORT
  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    int limit;
    int waited;
    if (address >= ADDR_LOG_BASE)
      limit = LOG_ACK_LIMIT;
    else if (address == ADDR_HIST_DATA)
      limit = HIST_ACK_LIMIT;
    else
      limit = REGISTER_ACK_LIMIT;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        abort($sformatf("no reg_ack within %0d cycles at 0x%03h", limit, address));
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    reg_req = 1'b0;
    reads++;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    read_reg(address, data);
    if ($isunknown(data))
      fail($sformatf("0x%03h read unknown value 0x%08h", address, data));
    else if (data !== want)
      fail($sformatf("0x%03h reads 0x%08h, expected 0x%08h", address, data, want));
  endtask

  // Every word of the control block, the unmapped ones included, with STATUS given.
  task automatic check_control_block(input logic [31:0] status);
    for (int address = 0; address < 64; address++)
      if (12'(address) == ADDR_STATUS)
        expect_reg(ADDR_STATUS, status);
      else if (address < CONTROL_WORDS)
        expect_reg(12'(address), reset_value(address));
      else
        expect_reg(12'(address), 32'd0);
  endtask

  // CLOCKS
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever
      #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin : adc_clock
    forever
      #12.5 adc_clk = ~adc_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // WATCHDOG AND OUTPUTS
  always @(negedge clk) begin
    if (cycle > WATCHDOG_CYCLES)
      abort($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    // Icarus 13 can call a concatenation of known bits unknown, so each output is tested alone.
    if (out_of_reset && ($isunknown(reg_ack) || $isunknown(irq) || $isunknown(mbist_done) ||
                         $isunknown(mbist_fail) || $isunknown(scan_out)))
      abort($sformatf("unknown output: reg_ack %b irq %b mbist_done %b mbist_fail %b scan_out %b",
                      reg_ack, irq, mbist_done, mbist_fail, scan_out));
  end

  // SEQUENCE
  initial begin
    $display("BENCH reg_read_tb clk %0.3f ns", clk_period_ns);

    // resets, 16 adc_clk periods
    #400.0;
    @(negedge adc_clk);
    adc_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    tick(2);
    out_of_reset = 1'b1;
    if (irq !== 1'b0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0 || scan_out !== 8'd0)
      fail($sformatf("after reset irq %b mbist_done %b mbist_fail %b scan_out %b",
                     irq, mbist_done, mbist_fail, scan_out));

    // STATUS shows the histogram clear for 512 cycles after reset, so reads wait for it.
    tick(CLEAR_WAIT);

    // RESET VALUES
    step = "reset values";
    check_control_block(32'd0);
    for (int address = 0; address < 32; address++)
      expect_reg(ADDR_TYPE_BASE + 12'(address), 32'd0);
    for (int branch = 0; branch < 8; branch++)
      for (int tap = 0; tap < TAPS; tap++)
        expect_reg(ADDR_COEF_BASE + 12'(8 * branch + tap), 32'd0);

    // Log entries are undefined until written, so the log is read only under and after MBIST.
    step = "unmapped";
    for (int index = 0; index < 8; index++)
      expect_reg(other_unmapped(index), 32'd0);

    // UNDER MBIST
    step = "mbist running";
    @(negedge clk);
    mbist_en = 1'b1;
    tick(4);
    check_control_block(STATUS_MBIST);
    expect_reg(ADDR_LOG_BASE, 32'd0);
    expect_reg(ADDR_LOG_BASE + 12'h3FF, 32'd0);
    expect_reg(ADDR_TYPE_BASE + 12'd7, 32'd0);
    expect_reg(ADDR_TYPE_BASE + 12'd31, 32'd0);
    expect_reg(ADDR_COEF_BASE + 12'd1, 32'd0);
    if (mbist_done !== 1'b0)
      fail("mbist_done high while the March runs");

    step = "mbist done";
    for (int waited = 0; mbist_done !== 1'b1; waited++) begin
      if (waited > MBIST_LIMIT)
        abort($sformatf("no mbist_done within %0d cycles", MBIST_LIMIT));
      tick(1);
    end
    if (mbist_fail !== 1'b0)
      fail($sformatf("mbist_fail is %b on fault-free macros", mbist_fail));
    expect_reg(ADDR_MBIST_STATUS, MBIST_DONE);
    expect_reg(ADDR_HIST_DATA, 32'd0);

    // done falls at the first clk edge with mbist_en low, the fail bits stay
    step = "mbist stopped";
    @(negedge clk);
    mbist_en = 1'b0;
    tick(1);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("after mbist_en falls mbist_done %b mbist_fail %b", mbist_done, mbist_fail));
    expect_reg(ADDR_MBIST_STATUS, 32'd0);

    // AFTER THE RESTART
    // No sample has been taken, so every log entry still holds the March's last background.
    step = "restart";
    tick(CLEAR_WAIT);
    check_control_block(32'd0);
    expect_reg(ADDR_LOG_BASE + 12'd0, MARCH_EVEN);
    expect_reg(ADDR_LOG_BASE + 12'd1, MARCH_EVEN);
    expect_reg(ADDR_LOG_BASE + 12'd2, MARCH_ODD);
    expect_reg(ADDR_LOG_BASE + 12'd3, MARCH_ODD);
    expect_reg(ADDR_LOG_BASE + 12'h3FE, MARCH_ODD);
    expect_reg(ADDR_LOG_BASE + 12'h3FF, MARCH_ODD);

    if (failures == 0) begin
      $display("BENCH %0d reads in %0d cycles", reads, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check(s) failed", failures);
    end
    $finish(0);
  end

endmodule
