`timescale 1ns/1ps

module xprop_tb;

  localparam int SIGNALS = 4;
  localparam int ACK_LIMIT = 8;
  localparam logic [31:0] ID_VALUE = 32'h0DF5_0100;

  // PORTS
  logic        clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         irq;
  wire  [7:0]  scan_out;
  wire         mbist_done;
  wire         mbist_fail;

  dfs_detector dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_clk    (adc_clk),
    .adc_rst_n  (adc_rst_n),
    .adc_valid  (1'b0),
    .adc_i      (12'd0),
    .adc_q      (12'd0),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tx_active  (1'b0),
    .irq        (irq),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .mbist_en   (1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // CLOCKS
  always begin
    #4.347 clk = 1'b1;
    #4.348 clk = 1'b0;
  end

  always #12.5 adc_clk = ~adc_clk;

  // CONTROL OUTPUTS
  // scan_out is left out: in functional mode it shows the last flop of each chain, which is
  // a data register, which can hold histogram data loaded from unwritten macros. Which chain
  // ends where follows each layout's stitching.
  wire [SIGNALS-1:0] control = {mbist_fail, mbist_done, irq, reg_ack};
  string             names [0:SIGNALS-1];
  int                unknown [0:SIGNALS-1];
  realtime           first [0:SIGNALS-1];
  int                samples = 0;
  int                watched_cycles = 0;
  bit                watch = 1'b0;

  initial begin
    names[0] = "reg_ack";
    names[1] = "irq";
    names[2] = "mbist_done";
    names[3] = "mbist_fail";
    for (int s = 0; s < SIGNALS; s++) begin
      unknown[s] = 0;
      first[s] = 0.0;
    end
  end

  task automatic sample();
    samples++;
    for (int s = 0; s < SIGNALS; s++)
      if (control[s] !== 1'b0 && control[s] !== 1'b1) begin
        if (unknown[s] == 0)
          first[s] = $realtime;
        unknown[s]++;
      end
  endtask

  always @(negedge clk)
    if (watch) begin
      sample();
      watched_cycles++;
    end

  always @(negedge adc_clk)
    if (watch)
      sample();

  // REGISTER PORT
  int    reads = 0;
  int    read_problems = 0;
  string read_notes = "";

  task automatic read_register(input logic [11:0] address, input string name);
    int cycles;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    reads++;
    if (reg_ack !== 1'b1) begin
      read_problems++;
      read_notes = {read_notes, $sformatf(" %s not acknowledged within %0d cycles;", name, ACK_LIMIT)};
    end else if (^reg_rdata === 1'bx) begin
      read_problems++;
      read_notes = {read_notes, $sformatf(" %s reads 0x%08h;", name, reg_rdata)};
    end else if (address == 12'h000 && reg_rdata !== ID_VALUE) begin
      read_problems++;
      read_notes = {read_notes, $sformatf(" ID reads 0x%08h;", reg_rdata)};
    end
    $display("read %s (0x%03h) = 0x%08h after %0d cycles", name, address, reg_rdata, cycles);
    reg_req = 1'b0;
    reg_addr = '0;
    @(negedge clk);
  endtask

  task automatic read_all();
    read_register(12'h000, "ID");
    read_register(12'h002, "STATUS");
    read_register(12'h003, "IRQ_STATUS");
    read_register(12'h005, "SEARCH_INTERVAL");
    read_register(12'h013, "MBIST_STATUS");
  endtask

  initial begin
    int    cycles;
    bit    failed;
    string notes;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;

    // RESET
    // Both resets are low for the first 200 ns. Checking starts four adc_clk edges after release.
    #200;
    rst_n = 1'b1;
    adc_rst_n = 1'b1;
    repeat (4) @(posedge adc_clk);
    @(negedge clk);
    watch = 1'b1;

    // IDLE WITH READS
    repeat (500) @(negedge clk);
    read_all();
    repeat (1000) @(negedge clk);
    read_all();
    while (watched_cycles < cycles)
      @(negedge clk);
    watch = 1'b0;

    // RESULT
    failed = read_problems != 0;
    notes = read_notes;
    for (int s = 0; s < SIGNALS; s++) begin
      if (unknown[s] != 0) begin
        failed = 1'b1;
        notes = {notes, $sformatf(" %s unknown in %0d of %0d samples, first at %0.1f ns;", names[s], unknown[s],
                                  samples, first[s])};
      end
    end
    $display("sampled %0d times over %0d clk cycles, %0d register reads", samples, watched_cycles, reads);
    if (failed)
      $display("XPROP FAIL:%s", notes);
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
