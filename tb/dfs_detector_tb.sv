`timescale 1ns/1ps

module dfs_detector_tb;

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

  // PORT DRIVE
  // Class code cannot wake the design's combinational logic in Verilator, so it writes these
  // copies and triggers apply_inputs; the block below moves them onto the ports.
  event        apply_inputs;
  logic        drive_rst_n = 1'b0;
  logic        drive_adc_rst_n = 1'b0;
  logic        drive_tx_active = 1'b0;
  logic        drive_mbist_en = 1'b0;
  logic        drive_test_mode = 1'b0;
  logic        drive_reg_req = 1'b0;
  logic        drive_reg_write = 1'b0;
  logic [11:0] drive_reg_addr = '0;
  logic [31:0] drive_reg_wdata = '0;
  logic        drive_adc_valid = 1'b0;
  logic [11:0] drive_adc_i = '0;
  logic [11:0] drive_adc_q = '0;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CTRL            = 12'h001;
  localparam logic [11:0] ADDR_STATUS          = 12'h002;
  localparam logic [11:0] ADDR_IRQ_STATUS      = 12'h003;
  localparam logic [11:0] ADDR_IRQ_ENABLE      = 12'h004;
  localparam logic [11:0] ADDR_SEARCH_INTERVAL = 12'h005;
  localparam logic [11:0] ADDR_GUARD           = 12'h006;
  localparam logic [11:0] ADDR_FLOOR_SHIFT     = 12'h007;
  localparam logic [11:0] ADDR_INBAND_OFFSET   = 12'h008;
  localparam logic [11:0] ADDR_ADJ_OFFSET      = 12'h009;
  localparam logic [11:0] ADDR_MAX_WIDTH       = 12'h00A;
  localparam logic [11:0] ADDR_SAMPLE_COUNT    = 12'h00B;
  localparam logic [11:0] ADDR_LOG_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_ENGINE_STATUS   = 12'h00D;
  localparam logic [11:0] ADDR_RESTARTS        = 12'h00E;
  localparam logic [11:0] ADDR_UPDATE_MAX      = 12'h00F;
  localparam logic [11:0] ADDR_SEARCH_COUNT    = 12'h010;
  localparam logic [11:0] ADDR_SEARCH_RESULT   = 12'h011;
  localparam logic [11:0] ADDR_CHIRP_COUNT     = 12'h012;
  localparam logic [11:0] ADDR_MBIST_STATUS    = 12'h013;
  localparam logic [11:0] ADDR_HIST_INDEX      = 12'h014;
  localparam logic [11:0] ADDR_HIST_DATA       = 12'h015;
  localparam logic [11:0] ADDR_TYPE_BASE       = 12'h040;
  localparam logic [11:0] ADDR_COEF_BASE       = 12'h100;
  localparam logic [11:0] ADDR_LOG_BASE        = 12'h800;

  localparam logic [31:0] ID_VALUE       = 32'h0DF5_0100;
  localparam int          BREAK_DISTANCE = 204800;
  localparam int          BIN_SAMPLES    = 50;
  localparam int          BINS           = 4096;
  localparam int          LOG_ENTRIES    = 512;
  localparam int          WINDOW         = 256;
  localparam int          PREDECESSORS   = 16;
  localparam int          CASE_SAMPLES   = 262144;
  localparam int          CASE_RECORDS   = 1024;
  localparam int          UPDATE_LIMIT   = 96;
  localparam int          LOG_READ_LIMIT = 40;
  localparam int          HIST_READ_LIMIT = 600;

  localparam int HOLD_FIRST = 41;   // mbist_en offsets from hold_cycle, across the pulse close
  localparam int HOLD_LAST  = 51;

  localparam int FILTER_FIRST_TAP = 0;
  localparam int FILTER_LAST_TAP  = 1;

  // RUN CONTROL
  string  test_name = "";
  int     seed = 1;
  bit     failed = 1'b0;
  string  check = "bring-up";
  int     taps = 3;
  int     guard_reset = 127;

  // CLOCKS
  real    clk_period_ns = 8.695;
  real    clk_measured_ns = 8.695;
  real    adc_phase_ns = 0.0;
  bit     clocks_on = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 0;
  real    negedge_time = -1.0;

  // REGISTER SHADOW
  logic [31:0] shadow [0:4095];
  bit          enabled_shadow = 1'b0;
  longint      irq_enable_written = 0;

  // REGISTER PORT
  bit  port_busy = 1'b0;
  int  access_cycles = 0;
  bit  access_fresh = 1'b0;
  bit  monitor_on = 1'b0;
  bit  req_at_edge = 1'b0;
  bit  ack_before = 1'b0;
  int  edges_after_release = 0;
  bit  mbist_seen = 1'b0;

  // One process drives the port, so the protocol code exists once however many callers there are.
  event        port_requested;
  event        port_served;
  bit          request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] request_rdata = '0;
  int          request_limit = 1;
  int          requests_made = 0;
  int          requests_served = 0;

  // SAMPLE STREAM
  typedef struct {
    longint first;
    int     length;
    real    frequency;
    real    end_frequency;
    real    amplitude;
  } burst_t;

  burst_t      bursts[$];
  bit          stream_on = 1'b0;
  longint      driven = 0;
  int          noise_level = 40;
  bit          case_stream = 1'b0;
  longint      case_first = 0;
  int          case_count = 0;
  logic [24:0] case_samples [0:CASE_SAMPLES-1];

  // SAMPLE INDEX
  longint sync_driven = 0;
  longint sync_count = 0;
  longint frame_base = 0;

  // EXPECTED RECORDS
  typedef struct {
    longint ts_low;
    longint ts_high;
    int     width_low;
    int     width_high;
    int     start_bin;
    int     end_bin;
    int     break_flag;
    int     adjacent;
    int     peak_low;
    int     peak_high;
    bit     required;
    string  label;
  } expect_t;

  expect_t     expected[$];
  bit          break_due = 1'b1;
  bit          break_unsure = 1'b0;
  longint      last_start = 0;
  int          filter_delay = 0;
  longint      last_burst_driven = 0;

  bit          case_records = 1'b0;
  logic [63:0] case_expect [0:CASE_RECORDS];
  int          records_read = 0;
  int          log_next = 0;
  int          log_count = 0;
  bit          log_count_known = 1'b1;

  longint      seq_ts[$];
  bit          seq_break[$];
  bit          seq_chirp[$];

  // HISTOGRAM AND SEARCH MODEL
  int hist_model [0:BINS-1];
  int chirp_model = 0;
  int window_model = 0;

  // RESETS
  longint assert_driven = 0;
  longint release_driven = 0;
  int     used_bins[$];

  // BACKGROUND TRAFFIC
  bit traffic_on = 1'b0;

  // CASE FILES
  typedef struct {
    longint first;
    longint last;
  } window_t;

  window_t     tx_windows[$];
  bit          case_tx = 1'b0;
  longint      case_cycle0 = 0;
  int          case_bins [0:BINS-1];
  logic [31:0] case_result = '0;

  // BLANKING
  real    adc_negedge_time = 0.0;

  // MBIST HOLD-OFF
  longint hold_driven = -1;
  longint hold_cycle = 0;   // first clk edge after the closing frame's last sample is written

  // BENCH PROCEDURES
  class bench;

    static task automatic fail(input string message);
      if (!failed) begin
        failed = 1'b1;
        $display("BENCH FAIL [%s] at %0.1f ns (cycle %0d): %s", check, $realtime, cycle, message);
      end
      $finish;
      // The run ends with this time step, and the caller must not go on until then.
      forever
        #1000;
    endtask

    static task automatic begin_check(input string name);
      check = name;
      $display("CHECK %s at %0.1f ns", name, $realtime);
    endtask

    static task automatic end_check();
      $display("CHECK %s passed at %0.1f ns", check, $realtime);
    endtask

    static task automatic tick(input int count);
      repeat (count) @(negedge clk);
      negedge_time = $realtime;
    endtask

    static function automatic logic [31:0] rw_mask(input logic [11:0] address);
      if (address >= ADDR_TYPE_BASE && address < ADDR_TYPE_BASE + 32) begin
        case (address[1:0])
          2'd0:    return 32'h0001_FF07;
          2'd1:    return 32'h0FFF_0FFF;
          2'd2:    return 32'h0FFF_0FFF;
          default: return 32'hFFFF_FFFF;
        endcase
      end
      if (address >= ADDR_COEF_BASE && address < ADDR_COEF_BASE + 64)
        return (int'(address[2:0]) < taps) ? 32'h0000_FFFF : 32'h0;
      case (address)
        ADDR_CTRL:            return 32'h0000_0001;
        ADDR_IRQ_ENABLE:      return 32'h0000_00FF;
        ADDR_SEARCH_INTERVAL: return 32'h00FF_FFFF;
        ADDR_GUARD:           return 32'h0000_FFFF;
        ADDR_FLOOR_SHIFT:     return 32'h0000_000F;
        ADDR_INBAND_OFFSET:   return 32'h0000_03FF;
        ADDR_ADJ_OFFSET:      return 32'h0000_03FF;
        ADDR_MAX_WIDTH:       return 32'h0000_0FFF;
        ADDR_HIST_INDEX:      return 32'h0000_0FFF;
        default:              return 32'h0;
      endcase
    endfunction

    static function automatic bit is_shaping(input logic [11:0] address);
      return (address >= ADDR_GUARD && address <= ADDR_MAX_WIDTH) ||
             (address >= ADDR_COEF_BASE && address < ADDR_COEF_BASE + 64);
    endfunction

    static function automatic bit is_coef(input logic [11:0] address);
      return address >= ADDR_COEF_BASE && address < ADDR_COEF_BASE + 64;
    endfunction

    static function automatic logic [31:0] reset_value(input logic [11:0] address);
      case (address)
        ADDR_SEARCH_INTERVAL: return 32'd115000;
        ADDR_GUARD:           return 32'(guard_reset);
        ADDR_FLOOR_SHIFT:     return 32'd8;
        ADDR_INBAND_OFFSET:   return 32'd53;
        ADDR_ADJ_OFFSET:      return 32'd53;
        ADDR_MAX_WIDTH:       return 32'd2048;
        default:              return 32'd0;
      endcase
    endfunction

    static function automatic logic [31:0] readback(input logic [11:0] address);
      if (is_coef(address))
        return (rw_mask(address) == 0) ? 32'h0 : {{16{shadow[address][15]}}, shadow[address][15:0]};
      return shadow[address] & rw_mask(address);
    endfunction

    static task automatic reset_shadow();
      for (int address = 0; address < 4096; address++)
        shadow[address] = reset_value(12'(address));
      enabled_shadow = 1'b0;
      irq_enable_written = cycle;
    endtask

    static task automatic note_write(input logic [11:0] address, input logic [31:0] data);
      if (rw_mask(address) == 0)
        return;
      if (is_shaping(address) && enabled_shadow)
        return;
      shadow[address] = data & rw_mask(address);
      if (address == ADDR_CTRL)
        enabled_shadow = data[0];
      if (address == ADDR_IRQ_ENABLE)
        irq_enable_written = cycle;
    endtask

    static function automatic int read_limit(input logic [11:0] address);
      if (address == ADDR_HIST_DATA)
        return HIST_READ_LIMIT;
      if (address >= ADDR_LOG_BASE && address < ADDR_LOG_BASE + 1024)
        return LOG_READ_LIMIT;
      return 3;
    endfunction

    static task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, input int limit);
      while (port_busy)
        tick(1);
      port_busy = 1'b1;
      request_write = write;
      request_address = address;
      request_data = data;
      request_limit = limit;
      requests_made++;
      -> port_requested;
      while (requests_served != requests_made)
        @(port_served);
      rdata = request_rdata;
      port_busy = 1'b0;
    endtask

    // A request presented at a falling edge is first seen at the next rising edge and acknowledged
    // in the cycle after it; one that follows an acknowledge directly may take a cycle more.
    static function automatic bit latency_ok();
      return access_fresh ? access_cycles == 2 : (access_cycles == 2 || access_cycles == 3);
    endfunction

    static task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      int limit;
      limit = read_limit(address);
      access(1'b1, address, data, unused, limit);
      if (limit == 3 && !latency_ok())
        fail($sformatf("write of 0x%03h acknowledged after %0d cycles (%s request)", address, access_cycles,
                       access_fresh ? "fresh" : "back-to-back"));
      note_write(address, data);
    endtask

    static task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
      int limit;
      limit = read_limit(address);
      access(1'b0, address, 32'h0, data, limit);
      if (limit == 3 && !latency_ok())
        fail($sformatf("read of 0x%03h acknowledged after %0d cycles (%s request)", address, access_cycles,
                       access_fresh ? "fresh" : "back-to-back"));
    endtask

    static task automatic expect_reg(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask,
                                input string what);
      logic [31:0] data;
      read_reg(address, data);
      if ((data & mask) !== (want & mask))
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                       want, mask));
    endtask

    static function automatic real bin_frequency(input int bin);
      return (real'(bin) - 3.5) * 5.0e6;
    endfunction

    static function automatic logic [11:0] to_sample(input real value);
      int whole;
      whole = (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
      if (whole > 2047)
        whole = 2047;
      if (whole < -2048)
        whole = -2048;
      return 12'(whole);
    endfunction

    static task automatic drive_sample();
      real    re;
      real    im;
      real    phase;
      real    sweep;
      longint offset;
      logic [23:0] word;
      if (case_stream) begin
        offset = driven - case_first;
        if (offset >= case_count) begin
          stream_on = 1'b0;
          drive_adc_valid = 1'b0;
          -> apply_inputs;
          return;
        end
        word = case_samples[offset][23:0];
      end else begin
        re = real'($urandom_range(2 * noise_level, 0)) - real'(noise_level);
        im = real'($urandom_range(2 * noise_level, 0)) - real'(noise_level);
        while (bursts.size() != 0 && bursts[0].first + bursts[0].length <= driven)
          void'(bursts.pop_front());
        for (int k = 0; k < bursts.size(); k++) begin
          if (bursts[k].first > driven)
            break;
          if (driven < bursts[k].first + bursts[k].length) begin
            offset = driven - bursts[k].first;
            sweep = (bursts[k].end_frequency - bursts[k].frequency) / real'(bursts[k].length);
            phase = 2.0 * 3.141592653589793 * (bursts[k].frequency * real'(offset) +
                    sweep * real'(offset) * real'(offset) / 2.0) / 40.0e6;
            re += bursts[k].amplitude * $cos(phase);
            im += bursts[k].amplitude * $sin(phase);
          end
        end
        word = {to_sample(im), to_sample(re)};
      end
      drive_adc_valid = 1'b1;
      drive_adc_i = word[11:0];
      drive_adc_q = word[23:12];
      -> apply_inputs;
      driven = driven + 1;
    endtask

    static task automatic add_burst(input longint first, input int length, input real frequency,
                               input real end_frequency, input real amplitude);
      burst_t burst;
      int     position;
      if (first <= driven + 1)
        fail($sformatf("bench scheduled a burst at sample %0d with %0d already driven", first, driven));
      burst.first = first;
      burst.length = length;
      burst.frequency = frequency;
      burst.end_frequency = end_frequency;
      burst.amplitude = amplitude;
      position = bursts.size();
      while (position > 0 && bursts[position - 1].first > first)
        position--;
      bursts.insert(position, burst);
    endtask

    static task automatic wait_driven(input longint number);
      while (driven < number)
        @(negedge adc_clk);
    endtask

    static function automatic longint index_of(input longint number);
      return sync_count + number - sync_driven;
    endfunction

    static function automatic longint number_of(input longint index);
      return sync_driven + index - sync_count;
    endfunction

    static function automatic longint frame_at_or_after(input longint index);
      longint offset;
      offset = index - frame_base;
      if (offset <= 0)
        return frame_base;
      return frame_base + ((offset + 7) / 8) * 8;
    endfunction

    static function automatic longint next_frame(input int margin);
      return frame_at_or_after(index_of(driven) + margin);
    endfunction

    static task automatic wait_index(input longint index);
      wait_driven(number_of(index));
    endtask

    static task automatic resync(output longint dropped);
      logic [31:0] first_count;
      logic [31:0] count;
      stream_on = 1'b0;
      @(negedge adc_clk);
      @(negedge adc_clk);
      tick(40);
      read_reg(ADDR_SAMPLE_COUNT, first_count);
      tick(12);
      read_reg(ADDR_SAMPLE_COUNT, count);
      if (count != first_count)
        fail($sformatf("SAMPLE_COUNT moves from %0d to %0d with adc_valid low", first_count, count));
      dropped = (driven - sync_driven) - ((longint'(count) - sync_count) & 64'hFFFF_FFFF);
      sync_driven = driven;
      sync_count = count;
    endtask

    static function automatic int lg(input longint unsigned value);
      int e;
      longint unsigned fraction;
      if (value == 0)
        return 0;
      e = 63;
      while (value[e] == 1'b0)
        e--;
      if (e >= 4)
        fraction = (value >> (e - 4)) & 64'hF;
      else
        fraction = (value << (4 - e)) & 64'hF;
      return 16 * e + int'(fraction);
    endfunction

    static function automatic string record_text(input logic [31:0] word0, input logic [31:0] word1);
      return $sformatf("{ts %0d width %0d start %0d end %0d peak %0d adjacent %0d break %0d}", word0,
                       word1[11:0], word1[17:15], word1[14:12], word1[27:18], word1[30], word1[31]);
    endfunction

    static function automatic string expect_text(input expect_t e);
      return $sformatf("%s {ts %0d..%0d width %0d..%0d start %0d end %0d peak %0d..%0d adjacent %0d break %0d %s}",
                       e.label, e.ts_low, e.ts_high, e.width_low, e.width_high, e.start_bin, e.end_bin,
                       e.peak_low, e.peak_high, e.adjacent, e.break_flag, e.required ? "required" : "optional");
    endfunction

    static function automatic bit fits(input expect_t e, input logic [31:0] word1);
      int width;
      width = int'(word1[11:0]);
      if (width < e.width_low || width > e.width_high)
        return 1'b0;
      if (e.start_bin >= 0 && int'(word1[17:15]) != e.start_bin)
        return 1'b0;
      if (e.end_bin >= 0 && int'(word1[14:12]) != e.end_bin)
        return 1'b0;
      if (e.break_flag >= 0 && int'(word1[31]) != e.break_flag)
        return 1'b0;
      if (e.adjacent >= 0 && int'(word1[30]) != e.adjacent)
        return 1'b0;
      if (e.peak_low >= 0 && (int'(word1[27:18]) < e.peak_low || int'(word1[27:18]) > e.peak_high))
        return 1'b0;
      return 1'b1;
    endfunction

    static function automatic expect_t make_expect(input longint ts, input int width, input int bin,
                                              input int amplitude, input string label);
      expect_t e;
      real     noise_power;
      real     spread;
      e.ts_low = ts;
      e.ts_high = ts;
      e.width_low = width;
      e.width_high = width;
      e.start_bin = bin;
      e.end_bin = bin;
      e.adjacent = 0;
      e.peak_low = -1;
      e.peak_high = -1;
      if (amplitude > 0) begin
        // The bin power of the first-tap filter is A squared; noise adds L squared / 12 per bin
        // and a cross term, allowed here at three standard deviations.
        noise_power = real'(noise_level) * real'(noise_level) / 12.0;
        spread = 6.0 * $sqrt(noise_power) / real'(amplitude) + 8.0 * noise_power / (real'(amplitude) * amplitude);
        e.peak_high = lg(longint'(amplitude) * amplitude) + 2 + $rtoi(16.0 * $ln(1.0 + spread) / $ln(2.0));
        e.peak_low = lg(longint'(amplitude) * amplitude) - 2 -
                     ((spread < 0.9) ? $rtoi(-16.0 * $ln(1.0 - spread) / $ln(2.0)) : 64);
      end
      e.required = 1'b1;
      e.label = label;
      if (break_unsure)
        e.break_flag = -1;
      else
        e.break_flag = (break_due || ts - last_start >= BREAK_DISTANCE) ? 1 : 0;
      return e;
    endfunction

    static task automatic push_expect(input expect_t e);
      expected.push_back(e);
      if (e.required) begin
        break_due = 1'b0;
        break_unsure = 1'b0;
        last_start = e.ts_low;
      end else if (break_due) begin
        break_unsure = 1'b1;
      end
    endtask

    static task automatic take_record(input logic [31:0] word0, input logic [31:0] word1);
      logic [63:0] want;
      if (word1[29:28] != 2'b00)
        fail($sformatf("record %0d has bits 29:28 set: %s", records_read, record_text(word0, word1)));
      if (case_records) begin
        if (records_read >= int'(case_expect[0]))
          fail($sformatf("record %0d %s is beyond the %0d expected", records_read,
                         record_text(word0, word1), case_expect[0]));
        want = case_expect[records_read + 1];
        if ({word1, word0} !== want)
          fail($sformatf("record %0d is %s, expected %s", records_read, record_text(word0, word1),
                         record_text(want[31:0], want[63:32])));
      end else begin
        forever begin
          if (expected.size() == 0)
            fail($sformatf("record %s matches no pulse that was driven", record_text(word0, word1)));
          if (longint'(word0) < expected[0].ts_low)
            fail($sformatf("record %s comes before the next expected %s", record_text(word0, word1),
                           expect_text(expected[0])));
          if (longint'(word0) <= expected[0].ts_high) begin
            if (!fits(expected[0], word1))
              fail($sformatf("record %s does not match %s", record_text(word0, word1),
                             expect_text(expected[0])));
            void'(expected.pop_front());
            break;
          end
          if (expected[0].required)
            fail($sformatf("missing record for %s (next record is %s)", expect_text(expected[0]),
                           record_text(word0, word1)));
          void'(expected.pop_front());
        end
      end
      records_read++;
      seq_ts.push_back(longint'(word0));
      seq_break.push_back(word1[31]);
      seq_chirp.push_back(word1[17:15] != word1[14:12]);
    endtask

    static task automatic collect();
      logic [31:0] status;
      logic [31:0] word0;
      logic [31:0] word1;
      int pointer;
      int count;
      int fresh;
      read_reg(ADDR_LOG_STATUS, status);
      pointer = int'(status[8:0]);
      count = int'(status[31:16]);
      if (log_count_known) begin
        fresh = (count - log_count) & 16'hFFFF;
        if (((log_next + fresh) % LOG_ENTRIES) != pointer)
          fail($sformatf("LOG_STATUS pointer %0d does not follow its count (%0d new after entry %0d)",
                         pointer, fresh, log_next));
      end else begin
        fresh = (pointer - log_next + LOG_ENTRIES) % LOG_ENTRIES;
        log_count_known = 1'b1;
      end
      if (fresh >= LOG_ENTRIES)
        fail($sformatf("%0d records arrived since the last look, more than the log holds", fresh));
      log_count = count;
      repeat (fresh) begin
        read_reg(ADDR_LOG_BASE + 12'(2 * log_next), word0);
        read_reg(ADDR_LOG_BASE + 12'(2 * log_next + 1), word1);
        take_record(word0, word1);
        log_next = (log_next + 1) % LOG_ENTRIES;
      end
    endtask

    static task automatic close_expectations();
      collect();
      while (expected.size() != 0) begin
        if (expected[0].required)
          fail($sformatf("missing record for %s", expect_text(expected[0])));
        void'(expected.pop_front());
      end
    endtask

    static task automatic forget_records();
      seq_ts.delete();
      seq_break.delete();
      seq_chirp.delete();
    endtask

    // Pulses from position first of the record sequence on were handled since the latest clear.
    static task automatic build_model(input int first);
      int total;
      int window_start;
      longint interval;
      for (int b = 0; b < BINS; b++)
        hist_model[b] = 0;
      chirp_model = 0;
      total = seq_ts.size();
      window_model = total - first;
      if (window_model > WINDOW)
        window_model = WINDOW;
      window_start = total - window_model;
      for (int k = window_start; k < total; k++) begin
        if (seq_chirp[k])
          chirp_model++;
        if (!seq_break[k]) begin
          for (int j = 1; j <= PREDECESSORS; j++) begin
            if (k - j < first)
              break;
            interval = (seq_ts[k] - seq_ts[k - j]) & 64'hFFFF_FFFF;
            if (interval / BIN_SAMPLES < BINS)
              hist_model[interval / BIN_SAMPLES]++;
            if (seq_break[k - j])
              break;
          end
        end
      end
    endtask

    static function automatic longint window_sum(input logic [31:0] window);
      longint sum;
      sum = 0;
      for (int b = int'(window[11:0]); b <= int'(window[27:16]); b++)
        sum += hist_model[b];
      return sum;
    endfunction

    static function automatic logic [7:0] search_model();
      logic [7:0] result;
      logic [31:0] control;
      logic [31:0] thresholds;
      bit pass;
      result = '0;
      for (int t = 0; t < 8; t++) begin
        control = shadow[ADDR_TYPE_BASE + 4 * t];
        thresholds = shadow[ADDR_TYPE_BASE + 4 * t + 3];
        if (control[2:0] != 3'b000) begin
          pass = 1'b1;
          if (control[0] && window_sum(shadow[ADDR_TYPE_BASE + 4 * t + 1]) < longint'(thresholds[15:0]))
            pass = 1'b0;
          if (control[1] && window_sum(shadow[ADDR_TYPE_BASE + 4 * t + 2]) < longint'(thresholds[31:16]))
            pass = 1'b0;
          if (control[2] && chirp_model < int'(control[16:8]))
            pass = 1'b0;
          result[t] = pass;
        end
      end
      return result;
    endfunction

    static task automatic read_bin(input int bin, output int count);
      logic [31:0] data;
      write_reg(ADDR_HIST_INDEX, 32'(bin));
      read_reg(ADDR_HIST_DATA, data);
      if (data[31:16] != 16'h0)
        fail($sformatf("HIST_DATA of bin %0d has upper bits set: 0x%08h", bin, data));
      count = int'(data[15:0]);
    endtask

    static task automatic compare_bin(input int bin);
      int count;
      read_bin(bin, count);
      if (count != hist_model[bin])
        fail($sformatf("histogram bin %0d holds %0d, expected %0d", bin, count, hist_model[bin]));
    endtask

    static task automatic check_histogram(input bit full);
      if (full) begin
        for (int b = 0; b < BINS; b++)
          compare_bin(b);
      end else begin
        for (int b = 0; b < BINS; b++) begin
          if (hist_model[b] != 0 || (b > 0 && hist_model[b - 1] != 0) || (b < BINS - 1 && hist_model[b + 1] != 0))
            compare_bin(b);
        end
        repeat (24)
          compare_bin($urandom_range(BINS - 1, 0));
      end
    endtask

    static task automatic wait_engine(input int limit);
      logic [31:0] log_status;
      logic [31:0] engine;
      logic [31:0] status;
      longint start;
      start = cycle;
      forever begin
        read_reg(ADDR_LOG_STATUS, log_status);
        read_reg(ADDR_ENGINE_STATUS, engine);
        read_reg(ADDR_STATUS, status);
        if (engine[8:0] == log_status[8:0] && !status[3] && !status[1])
          break;
        if (cycle - start > limit)
          fail($sformatf("engine still busy after %0d cycles: LOG_STATUS 0x%08h ENGINE_STATUS 0x%08h STATUS 0x%08h",
                         limit, log_status, engine, status));
        tick(16);
      end
    endtask

    static task automatic wait_searches(input int count, input int limit);
      logic [31:0] first;
      logic [31:0] now;
      longint start;
      start = cycle;
      read_reg(ADDR_SEARCH_COUNT, first);
      do begin
        tick(32);
        read_reg(ADDR_SEARCH_COUNT, now);
        if (cycle - start > limit)
          fail($sformatf("SEARCH_COUNT grew from %0d to %0d in %0d cycles, expected %0d more", first[15:0],
                         now[15:0], limit, count));
      end while (((now[15:0] - first[15:0]) & 16'hFFFF) < count);
    endtask

    static task automatic check_engine_state(input int first, input bit full, input bit search);
      logic [31:0] engine;
      logic [31:0] data;
      logic [7:0]  want;
      int interval;
      interval = int'(shadow[ADDR_SEARCH_INTERVAL]);
      wait_engine(4000);
      collect();
      build_model(first);
      read_reg(ADDR_ENGINE_STATUS, engine);
      if (int'(engine[24:16]) != window_model)
        fail($sformatf("ENGINE_STATUS window %0d, expected %0d", engine[24:16], window_model));
      expect_reg(ADDR_CHIRP_COUNT, 32'(chirp_model), 32'h0000_01FF, "chirp count");
      check_histogram(full);
      if (search) begin
        want = search_model();
        wait_searches(2, 3 * interval + 4000);
        read_reg(ADDR_SEARCH_RESULT, data);
        if (data[7:0] != want)
          fail($sformatf("SEARCH_RESULT 0x%02h, expected 0x%02h", data[7:0], want));
      end
    endtask

    // SEARCH WINDOW SUMS
    static task automatic wait_search_idle();
      logic [31:0] status;
      longint start;
      start = cycle;
      tick(4);
      forever begin
        read_reg(ADDR_STATUS, status);
        if (!status[2])
          break;
        if (cycle - start > 1500)
          fail($sformatf("STATUS 0x%08h still shows a search %0d cycles after the timer stopped", status,
                         cycle - start));
        tick(16);
      end
    endtask

    // The timer may start a second search before it is stopped. That one sees the same types and
    // histogram, so its result is the same, and it is let run out before the types change again.
    static task automatic search_once(output logic [7:0] result);
      logic [31:0] earlier;
      logic [31:0] now;
      logic [31:0] data;
      longint start;
      read_reg(ADDR_SEARCH_COUNT, earlier);
      write_reg(ADDR_SEARCH_INTERVAL, 32'd600);
      start = cycle;
      do begin
        tick(8);
        read_reg(ADDR_SEARCH_COUNT, now);
        if (cycle - start > 2500)
          fail($sformatf("no search ended within %0d cycles at SEARCH_INTERVAL 600", cycle - start));
      end while (now[15:0] == earlier[15:0]);
      write_reg(ADDR_SEARCH_INTERVAL, 32'd0);
      read_reg(ADDR_SEARCH_RESULT, data);
      result = data[7:0];
      wait_search_idle();
    endtask

    static function automatic logic [31:0] fixed_window(input int slot, input int low, input int high);
      case (slot)
        0:       return bin_range(0, 0);
        1:       return bin_range(0, BINS - 1);
        2:       return bin_range(BINS - 1, BINS - 1);
        3:       return bin_range(BINS - 8, BINS - 1);
        4:       return bin_range(0, 7);
        5:       return bin_range(7, 8);
        6:       return bin_range(1, 6);
        7:       return bin_range(BINS / 2 - 1, BINS / 2);
        8:       return bin_range(100, 99);
        9:       return bin_range(BINS - 1, 0);
        10:      return bin_range(8, BINS - 9);
        11:      return bin_range(3, BINS - 4);
        12:      return bin_range(low, high);
        13:      return bin_range(low + 1, (high > low) ? high - 1 : low);
        14:      return bin_range(63, 64);
        default: return bin_range(5, 12);
      endcase
    endfunction

    // Windows start near a counted bin so that the part of the first row left out is seldom zero.
    static function automatic logic [31:0] random_window(input int used[$]);
      int first;
      int last;
      int kind;
      if (used.size() != 0)
        first = used[$urandom_range(used.size() - 1, 0)] - $urandom_range(12, 0);
      else
        first = $urandom_range(BINS - 1, 0);
      if (first < 0)
        first = 0;
      kind = $urandom_range(9, 0);
      case (kind)
        0:       last = first - 1 - $urandom_range(6, 0);
        1, 2, 3: last = first + $urandom_range(7, 0);
        4, 5, 6: last = first + $urandom_range(64, 8);
        7, 8:    last = first + $urandom_range(900, 65);
        default: begin
          if ($urandom_range(1, 0) == 0) begin
            last = first + $urandom_range(40, 0);
            first = 0;
          end else begin
            last = BINS - 1;
          end
        end
      endcase
      if (last < 0) begin
        first = 1 + $urandom_range(6, 0);
        last = first - 1;
      end
      if (last > BINS - 1)
        last = BINS - 1;
      return bin_range(first, last);
    endfunction

    // Every type runs a PRI and a stagger window. In three searches each type has both thresholds
    // at its sums once (match) and one of them one above (no match), so every sum is measured exactly.
    static task automatic check_search_sums(input int sets);
      logic [31:0] windows [16];
      int          sums [16];
      int          used[$];
      int          low;
      int          high;
      int          mode;
      int          pri_threshold;
      int          stagger_threshold;
      logic [31:0] control;
      logic [7:0]  want;
      logic [7:0]  result;
      string       detail;

      for (int b = 0; b < BINS; b++)
        if (hist_model[b] != 0)
          used.push_back(b);
      low = (used.size() != 0) ? used[0] : 0;
      high = (used.size() != 0) ? used[$] : BINS - 1;
      write_reg(ADDR_SEARCH_INTERVAL, 32'd0);
      wait_search_idle();
      for (int set = 0; set < sets; set++) begin
        for (int w = 0; w < 16; w++) begin
          windows[w] = (set == 0) ? fixed_window(w, low, high) : random_window(used);
          sums[w] = int'(window_sum(windows[w]));
        end
        for (int round = 0; round < 3; round++) begin
          want = '0;
          for (int t = 0; t < 8; t++) begin
            mode = (t + round + set) % 3;
            pri_threshold = sums[2 * t] + ((mode == 1) ? 1 : 0);
            stagger_threshold = sums[2 * t + 1] + ((mode == 2) ? 1 : 0);
            control = (mode == 0) ? (32'h7 | (32'(chirp_model) << 8)) : 32'h3;
            set_type(t, control, windows[2 * t], windows[2 * t + 1], {16'(stagger_threshold), 16'(pri_threshold)});
            want[t] = (mode == 0);
          end
          if (search_model() != want)
            fail($sformatf("bench window set-up gives 0x%02h, meant 0x%02h", search_model(), want));
          search_once(result);
          if (result != want) begin
            detail = "";
            for (int t = 0; t < 8; t++)
              if (result[t] != want[t])
                detail = {detail, $sformatf(
                          " type %0d PRI %0d..%0d sum %0d, stagger %0d..%0d sum %0d, thresholds 0x%08h;",
                          t, windows[2 * t][11:0], windows[2 * t][27:16], sums[2 * t], windows[2 * t + 1][11:0],
                          windows[2 * t + 1][27:16], sums[2 * t + 1], shadow[ADDR_TYPE_BASE + 4 * t + 3])};
            fail($sformatf("window sums: SEARCH_RESULT 0x%02h, expected 0x%02h:%s", result, want, detail));
          end
        end
      end
      for (int t = 0; t < 8; t++)
        set_type(t, 32'h0, 32'h0, 32'h0, 32'h0);
    endtask

    static task automatic after_core_reset();
      reset_shadow();
      expected.delete();
      bursts.delete();
      forget_records();
      break_due = 1'b1;
      break_unsure = 1'b0;
      log_next = 0;
      log_count = 0;
      log_count_known = 1'b1;
      records_read = 0;
    endtask

    // Holds the chosen resets low for length_ns from now. The stream stops at the release, so the
    // first sample accepted afterwards is the first one driven after the next resync.
    static task automatic pulse_reset(input bit core, input bit adc, input real length_ns);
      assert_driven = driven;
      if (core)
        drive_rst_n = 1'b0;
        -> apply_inputs;
      if (adc)
        drive_adc_rst_n = 1'b0;
        -> apply_inputs;
      #(length_ns);
      stream_on = 1'b0;
      release_driven = driven;
      if (core)
        drive_rst_n = 1'b1;
        -> apply_inputs;
      if (adc)
        drive_adc_rst_n = 1'b1;
        -> apply_inputs;
      bursts.delete();
      if (core)
        after_core_reset();
      for (int k = 0; k < expected.size(); k++) begin
        expected[k].required = 1'b0;
        expected[k].break_flag = -1;
      end
      break_due = 1'b1;
      break_unsure = expected.size() != 0;
    endtask

    static task automatic restart_stream(input bit core);
      longint dropped;
      longint during;
      resync(dropped);
      if (core) begin
        if (sync_count != 0)
          fail($sformatf("SAMPLE_COUNT is %0d after the core reset, expected 0", sync_count));
      end else begin
        during = release_driven - assert_driven;
        if (dropped < during - 1 || dropped > during + 9)
          fail($sformatf("ADC reset dropped %0d samples, %0d were driven while it was low", dropped, during));
        $display("  ADC reset dropped %0d samples (%0d driven while low)", dropped, during);
      end
      frame_base = sync_count;
      stream_on = 1'b1;
    endtask

    static task automatic power_on();
      stream_on = 1'b0;
      drive_tx_active = 1'b0;
      drive_mbist_en = 1'b0;
      -> apply_inputs;
      monitor_on = 1'b0;
      drive_rst_n = 1'b0;
      drive_adc_rst_n = 1'b0;
      -> apply_inputs;
      #(300.0 + real'($urandom_range(100, 0)));
      drive_adc_rst_n = 1'b1;
      -> apply_inputs;
      #(real'($urandom_range(40, 0)));
      drive_rst_n = 1'b1;
      -> apply_inputs;
      after_core_reset();
      tick(6);
      monitor_on = 1'b1;
      sync_driven = driven;
      sync_count = 0;
      frame_base = 0;
    endtask

    static task automatic wait_clear(input int limit);
      logic [31:0] status;
      longint start;
      start = cycle;
      do begin
        read_reg(ADDR_STATUS, status);
        if (cycle - start > limit)
          fail($sformatf("STATUS clear bit still set after %0d cycles", limit));
      end while (status[1]);
    endtask

    static task automatic program_filter(input int kind);
      logic [15:0] value;
      for (int r = 0; r < 8; r++) begin
        for (int p = 0; p < taps; p++) begin
          case (kind)
            FILTER_FIRST_TAP: value = (p == 0) ? 16'd16384 : 16'd0;
            default:          value = (p == taps - 1) ? 16'd16384 : 16'd0;
          endcase
          write_reg(ADDR_COEF_BASE + 12'(8 * r + p), {16'h0, value});
        end
      end
      filter_delay = (kind == FILTER_LAST_TAP) ? taps - 1 : 0;
    endtask

    static task automatic start_detector(input int kind, input int floor_shift);
      if (enabled_shadow) begin
        write_reg(ADDR_CTRL, 32'h0);
        tick(120);
      end
      program_filter(kind);
      // Offsets at their maximum keep every frame undetected, so no frame freezes a floor while
      // the fast tracker brings them down from all ones.
      write_reg(ADDR_INBAND_OFFSET, 32'd1023);
      write_reg(ADDR_ADJ_OFFSET, 32'd1023);
      write_reg(ADDR_FLOOR_SHIFT, 32'd2);
      stream_on = 1'b1;
      wait_driven(driven + 8 * 72);
      write_reg(ADDR_FLOOR_SHIFT, 32'(floor_shift));
      write_reg(ADDR_INBAND_OFFSET, 32'd53);
      write_reg(ADDR_ADJ_OFFSET, 32'd53);
      wait_driven(driven + 8 * 48);
      enable_detector();
    endtask

    static task automatic enable_detector();
      logic [31:0] status;
      collect();
      write_reg(ADDR_CTRL, 32'h1);
      read_reg(ADDR_STATUS, status);
      if (!status[1])
        fail($sformatf("STATUS 0x%08h right after CTRL.enable was set shows no clear running", status));
      wait_clear(700);
      expect_reg(ADDR_STATUS, 32'h1, 32'h0000_0023, "STATUS after the clear");
      forget_records();
    endtask

    static task automatic disable_detector();
      write_reg(ADDR_CTRL, 32'h0);
      tick(150);
    endtask

    static task automatic pulse_at(input longint index, input int frames, input int bin, input int amplitude,
                              input string label);
      expect_t e;
      last_burst_driven = number_of(index);
      add_burst(number_of(index), 8 * frames, bin_frequency(bin), bin_frequency(bin), real'(amplitude));
      e = make_expect(index + 8 * filter_delay, frames, bin, amplitude, label);
      push_expect(e);
    endtask

    static task automatic pulse_train(input longint first, input int count, input int pri, input int frames,
                                 input int bin, input int amplitude, input string label);
      for (int k = 0; k < count; k++)
        pulse_at(first + longint'(k) * pri, frames, bin, amplitude, $sformatf("%s %0d", label, k));
    endtask

    static task automatic settle(input longint index);
      wait_index(index + 8 * (filter_delay + 3));
      tick(200);
    endtask

    static task automatic run_pulses(input longint first, input int count, input int pri, input int frames,
                                input int bin, input int amplitude, input string label);
      pulse_train(first, count, pri, frames, bin, amplitude, label);
      for (int k = 0; k < count; k += 64) begin
        settle(first + longint'(k) * pri);
        collect();
      end
      settle(first + longint'(count) * pri);
      close_expectations();
    endtask

    // REGISTER CHECKS
    static task automatic check_reset_values(input bit samples_flowed);
      logic [31:0] data;
      int address;
      read_reg(ADDR_GUARD, data);
      guard_reset = int'(data);
      if (guard_reset < 58 + 23 * 3 || guard_reset > 58 + 23 * 6 || (guard_reset - 58) % 23 != 0)
        fail($sformatf("GUARD resets to %0d, not 58 + 23 x TAPS for TAPS of 3 to 6", guard_reset));
      taps = (guard_reset - 58) / 23;
      reset_shadow();
      expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      expect_reg(ADDR_STATUS, 32'h0, 32'h0000_003D, "STATUS after reset");
      for (address = ADDR_CTRL; address <= ADDR_HIST_INDEX; address++) begin
        if (address != ADDR_STATUS && !(address == ADDR_SAMPLE_COUNT && samples_flowed))
          expect_reg(12'(address), reset_value(12'(address)), 32'hFFFF_FFFF, "reset value");
      end
      for (address = ADDR_TYPE_BASE; address < ADDR_TYPE_BASE + 32; address++)
        expect_reg(12'(address), 32'h0, 32'hFFFF_FFFF, "type register reset value");
      for (address = ADDR_COEF_BASE; address < ADDR_COEF_BASE + 64; address++)
        expect_reg(12'(address), 32'h0, 32'hFFFF_FFFF, "coefficient reset value");
    endtask

    static task automatic check_kept(input string what);
      for (int address = 0; address < 12'h140; address++) begin
        if (rw_mask(12'(address)) != 0)
          expect_reg(12'(address), readback(12'(address)), 32'hFFFF_FFFF, what);
      end
    endtask

    static task automatic program_types_from_shadow();
      for (int address = ADDR_TYPE_BASE; address < ADDR_TYPE_BASE + 32; address++)
        write_reg(12'(address), shadow[address]);
    endtask

    static task automatic set_type(input int t, input logic [31:0] control, input logic [31:0] pri,
                              input logic [31:0] stagger, input logic [31:0] thresholds);
      write_reg(ADDR_TYPE_BASE + 12'(4 * t), control);
      write_reg(ADDR_TYPE_BASE + 12'(4 * t + 1), pri);
      write_reg(ADDR_TYPE_BASE + 12'(4 * t + 2), stagger);
      write_reg(ADDR_TYPE_BASE + 12'(4 * t + 3), thresholds);
    endtask

    static function automatic logic [31:0] bin_range(input int first, input int last);
      return {4'h0, 12'(last), 4'h0, 12'(first)};
    endfunction

    static task automatic traffic();
      logic [31:0] data;
      logic [11:0] address;
      int pick;
      while (traffic_on) begin
        pick = $urandom_range(6, 0);
        case (pick)
          0:       address = ADDR_ID;
          1:       address = ADDR_STATUS;
          2:       address = ADDR_SAMPLE_COUNT;
          3:       address = ADDR_LOG_STATUS;
          4:       address = ADDR_ENGINE_STATUS;
          5:       address = ADDR_SEARCH_COUNT;
          default: address = ADDR_IRQ_STATUS;
        endcase
        access(1'b0, address, 32'h0, data, 100000);
        if (address == ADDR_ID && data != ID_VALUE)
          fail($sformatf("ID reads 0x%08h during traffic", data));
        tick($urandom_range(24, 1));
      end
    endtask

    static task automatic start_traffic();
      traffic_on = 1'b1;
      fork
        traffic();
      join_none
    endtask

    static task automatic stop_traffic();
      traffic_on = 1'b0;
      tick(1);
      while (port_busy)
        tick(1);
    endtask

    static task automatic load_case(input string name);
      int          last;
      logic [63:0] windows [0:64];
      logic [31:0] bin_lines [0:BINS];
      logic [31:0] result_line [0:0];

      for (int k = 0; k < CASE_SAMPLES; k++)
        case_samples[k] = 25'h100_0000;
      $readmemh({"tests/cases/", name, ".samples.hex"}, case_samples);
      last = -1;
      for (int k = 0; k < CASE_SAMPLES; k++) begin
        if (!case_samples[k][24])
          last = k;
      end
      if (last < 0)
        fail($sformatf("tests/cases/%s.samples.hex holds no samples", name));
      case_count = last + 1;
      for (int k = 0; k < case_count; k++)
        if (case_samples[k][24])
          case_samples[k] = 25'h0;

      for (int k = 0; k <= CASE_RECORDS; k++)
        case_expect[k] = 64'hFFFF_FFFF_FFFF_FFFF;
      $readmemh({"tests/cases/", name, ".expect.hex"}, case_expect);
      if (case_expect[0] > CASE_RECORDS)
        fail($sformatf("tests/cases/%s.expect.hex has no valid record count", name));
      for (int k = 1; k <= int'(case_expect[0]); k++)
        if (case_expect[k] === 64'hFFFF_FFFF_FFFF_FFFF)
          fail($sformatf("tests/cases/%s.expect.hex is missing record %0d", name, k - 1));

      for (int k = 0; k <= BINS; k++)
        bin_lines[k] = 32'hFFFF_FFFF;
      $readmemh({"tests/cases/", name, ".hist.hex"}, bin_lines);
      if (bin_lines[0] > BINS)
        fail($sformatf("tests/cases/%s.hist.hex has no valid bin count", name));
      for (int b = 0; b < BINS; b++)
        case_bins[b] = 0;
      for (int k = 1; k <= int'(bin_lines[0]); k++) begin
        if (bin_lines[k] === 32'hFFFF_FFFF)
          fail($sformatf("tests/cases/%s.hist.hex is missing line %0d", name, k));
        case_bins[bin_lines[k][31:16] % BINS] = int'(bin_lines[k][15:0]);
      end

      result_line[0] = 32'hFFFF_FFFF;
      $readmemh({"tests/cases/", name, ".result.hex"}, result_line);
      if (result_line[0] === 32'hFFFF_FFFF)
        fail($sformatf("tests/cases/%s.result.hex is missing", name));
      case_result = result_line[0];

      for (int k = 0; k <= 64; k++)
        windows[k] = 64'hFFFF_FFFF_FFFF_FFFF;
      $readmemh({"tests/cases/", name, ".tx.hex"}, windows);
      if (windows[0] > 64)
        fail($sformatf("tests/cases/%s.tx.hex has no valid window count", name));
      tx_windows.delete();
      for (int k = 1; k <= int'(windows[0]); k++) begin
        window_t w;
        if (windows[k] === 64'hFFFF_FFFF_FFFF_FFFF)
          fail($sformatf("tests/cases/%s.tx.hex is missing window %0d", name, k - 1));
        w.first = longint'(windows[k][63:32]);
        w.last = longint'(windows[k][31:0]);
        tx_windows.push_back(w);
      end
      $display("  case %s: %0d samples, %0d records, %0d nonzero bins, %0d tx windows", name, case_count,
               case_expect[0], bin_lines[0], windows[0]);
    endtask

    static task automatic program_case_config(input string name);
      int          file;
      int          fields;
      int          lines;
      string       line;
      logic [31:0] address;
      logic [31:0] value;
      file = $fopen({"tests/cases/", name, ".config"}, "r");
      if (file == 0)
        fail($sformatf("cannot open tests/cases/%s.config", name));
      lines = 0;
      while (!$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        if (line.len() > 1) begin
          fields = $sscanf(line, "%h %h", address, value);
          if (fields != 2)
            fail($sformatf("tests/cases/%s.config: cannot read line '%s'", name, line));
          if (address == 32'(ADDR_CTRL) || address > 32'hFFF)
            fail($sformatf("tests/cases/%s.config writes 0x%0h", name, address));
          write_reg(12'(address), value);
          lines++;
        end
      end
      $fclose(file);
      if (lines == 0)
        fail($sformatf("tests/cases/%s.config is empty", name));
    endtask

    static task automatic run_case(input string name, input bit workload);
      logic [31:0] data;
      logic [31:0] engine;
      logic [31:0] searches;
      logic [31:0] later;
      longint      close_index;
      longint      next_look;
      real         from_ns;
      real         to_ns;
      int          dropped;

      begin_check($sformatf("case %s", name));
      load_case(name);
      power_on();
      wait_clear(700);
      program_case_config(name);
      if (workload)
        write_reg(ADDR_SEARCH_INTERVAL, 32'd600);
      enable_detector();
      case_records = 1'b1;
      records_read = 0;
      sync_driven = driven;
      sync_count = 0;

      case_first = driven;
      case_stream = 1'b1;
      stream_on = 1'b1;
      wait_driven(case_first + 1);
      tick(1);
      case_cycle0 = cycle;
      case_tx = 1'b1;

      close_index = -1;
      if (workload && case_expect[0] >= 2)
        close_index = longint'(case_expect[2][31:0]) + 8 * longint'(case_expect[2][43:32]);
      next_look = 2000;
      while (stream_on) begin
        if (close_index >= 0 && driven - case_first >= close_index - 400) begin
          // POWER WINDOW
          wait_driven(case_first + close_index);
          tick(1);
          from_ns = $realtime;
          read_reg(ADDR_ENGINE_STATUS, engine);
          read_reg(ADDR_SEARCH_COUNT, searches);
          if (engine[8:0] != 9'd1)
            fail($sformatf("ENGINE_STATUS 0x%08h at the start of the power window, expected entry 1 next", engine));
          tick(1400);
          to_ns = $realtime;
          read_reg(ADDR_ENGINE_STATUS, engine);
          read_reg(ADDR_SEARCH_COUNT, later);
          if (engine[8:0] != 9'd2)
            fail($sformatf("ENGINE_STATUS 0x%08h at the end of the power window, expected entry 2 next", engine));
          if (((later[15:0] - searches[15:0]) & 16'hFFFF) < 2)
            fail($sformatf("only %0d searches ended in the power window", later[15:0] - searches[15:0]));
          $display("FIGURE power_from_ns %0d", longint'(from_ns));
          $display("FIGURE power_to_ns %0d", longint'(to_ns));
          close_index = -1;
        end
        if (driven - case_first >= next_look && (close_index < 0 || driven - case_first < close_index - 2000)) begin
          collect();
          next_look += 2000;
        end
        tick(64);
      end
      tick(300);
      case_tx = 1'b0;
      drive_tx_active = 1'b0;
      -> apply_inputs;
      collect();
      if (records_read != int'(case_expect[0]))
        fail($sformatf("%0d records logged, expected %0d", records_read, case_expect[0]));

      read_reg(ADDR_SAMPLE_COUNT, data);
      dropped = case_count - int'(data);
      if (dropped != 0)
        fail($sformatf("SAMPLE_COUNT %0d after %0d samples", data, case_count));
      if (workload)
        $display("FIGURE dropped_samples %0d", dropped);

      wait_engine(4000);
      wait_searches(2, 3 * int'(shadow[ADDR_SEARCH_INTERVAL]) + 4000);
      read_reg(ADDR_SEARCH_RESULT, data);
      if (data[7:0] != case_result[23:16])
        fail($sformatf("SEARCH_RESULT 0x%02h, expected 0x%02h", data[7:0], case_result[23:16]));
      expect_reg(ADDR_CHIRP_COUNT, {16'h0, case_result[15:0]}, 32'h0000_FFFF, "CHIRP_COUNT");

      // Searches stop for the histogram scan, since each HIST_DATA read may wait out a search.
      write_reg(ADDR_SEARCH_INTERVAL, 32'h0);
      wait_engine(2000);
      tick(600);
      for (int b = 0; b < BINS; b++) begin
        int count;
        read_bin(b, count);
        if (count != case_bins[b])
          fail($sformatf("histogram bin %0d holds %0d, expected %0d", b, count, case_bins[b]));
      end
      expect_reg(ADDR_RESTARTS, 32'h0, 32'h0000_FFFF, "RESTARTS");
      read_reg(ADDR_UPDATE_MAX, data);
      if (data[7:0] > UPDATE_LIMIT || data[7:0] == 0)
        fail($sformatf("UPDATE_MAX %0d, expected 1 to %0d", data[7:0], UPDATE_LIMIT));
      if (workload)
        $display("FIGURE update_cycles %0d", data[7:0]);

      if (!workload) begin
        for (int b = 0; b < BINS; b++)
          hist_model[b] = case_bins[b];
        chirp_model = int'(case_result[15:0]);
        check_search_sums(4);
      end
      case_records = 1'b0;
      case_stream = 1'b0;
      end_check();
    endtask

    // TEST: UPDATE TIMING AND REGISTERS
    static task automatic test_registers();
      logic [31:0] previous;
      int address;

      begin_check("register masks and read-only registers");
      for (address = 0; address < 12'h140; address++) begin
        if (rw_mask(12'(address)) != 0 && address != ADDR_CTRL) begin
          write_reg(12'(address), 32'hFFFF_FFFF);
          expect_reg(12'(address), readback(12'(address)), 32'hFFFF_FFFF, "all ones written");
          write_reg(12'(address), 32'h0);
          expect_reg(12'(address), 32'h0, 32'hFFFF_FFFF, "zero written");
        end
      end
      write_reg(ADDR_COEF_BASE + 12'd9, 32'h1234_8001);
      expect_reg(ADDR_COEF_BASE + 12'd9, 32'hFFFF_8001, 32'hFFFF_FFFF, "coefficient sign extension");
      write_reg(ADDR_COEF_BASE + 12'd9, 32'h0000_7FFF);
      expect_reg(ADDR_COEF_BASE + 12'd9, 32'h0000_7FFF, 32'hFFFF_FFFF, "coefficient");
      write_reg(ADDR_COEF_BASE + 12'd9, 32'h0);
      for (address = ADDR_GUARD; address <= ADDR_MAX_WIDTH; address++)
        write_reg(12'(address), reset_value(12'(address)));
      write_reg(ADDR_SEARCH_INTERVAL, 32'd115000);
      check_kept("restored register");

      for (address = ADDR_ID; address <= ADDR_HIST_DATA; address++) begin
        if (rw_mask(12'(address)) == 0 && address != ADDR_STATUS && address != ADDR_IRQ_STATUS &&
            address != ADDR_UPDATE_MAX) begin
          read_reg(12'(address), previous);
          write_reg(12'(address), 32'hFFFF_FFFF);
          expect_reg(12'(address), previous, 32'hFFFF_FFFF, "read-only register after a write");
        end
      end
      write_reg(ADDR_STATUS, 32'hFFFF_FFEF);
      expect_reg(ADDR_STATUS, 32'h0, 32'h0000_003F, "STATUS after a write");
      for (int k = 0; k < 24; k++) begin
        case (k % 4)
          0:       address = $urandom_range(12'h03F, 12'h016);
          1:       address = $urandom_range(12'h0FF, 12'h060);
          2:       address = $urandom_range(12'h7FF, 12'h140);
          default: address = $urandom_range(12'hFFF, 12'hC00);
        endcase
        write_reg(12'(address), $urandom);
        expect_reg(12'(address), 32'h0, 32'hFFFF_FFFF, "unmapped address");
      end
      for (int p = taps; p < 8; p++) begin
        write_reg(ADDR_COEF_BASE + 12'(8 * 3 + p), 32'h0000_1234);
        expect_reg(ADDR_COEF_BASE + 12'(8 * 3 + p), 32'h0, 32'hFFFF_FFFF, "coefficient beyond TAPS");
      end
      read_reg(ADDR_LOG_BASE + 12'd6, previous);
      write_reg(ADDR_LOG_BASE + 12'd6, ~previous);
      expect_reg(ADDR_LOG_BASE + 12'd6, previous, 32'hFFFF_FFFF, "log word after a host write");
      write_reg(ADDR_UPDATE_MAX, 32'h5);
      expect_reg(ADDR_UPDATE_MAX, 32'h0, 32'hFFFF_FFFF, "UPDATE_MAX");
      end_check();
    endtask

    static task automatic test_shaping_refused();
      begin_check("shaping registers refused while enabled");
      expect_reg(ADDR_STATUS, 32'h1, 32'h0000_0011, "STATUS enabled");
      write_reg(ADDR_GUARD, 32'd999);
      expect_reg(ADDR_GUARD, readback(ADDR_GUARD), 32'hFFFF_FFFF, "GUARD written while enabled");
      expect_reg(ADDR_STATUS, 32'h11, 32'h0000_0011, "STATUS.write_ignored");
      write_reg(ADDR_STATUS, 32'h0);
      expect_reg(ADDR_STATUS, 32'h11, 32'h0000_0011, "STATUS.write_ignored after writing 0");
      write_reg(ADDR_STATUS, 32'h10);
      expect_reg(ADDR_STATUS, 32'h01, 32'h0000_0011, "STATUS.write_ignored after writing 1");
      write_reg(ADDR_COEF_BASE + 12'd2, 32'h0000_0777);
      expect_reg(ADDR_COEF_BASE + 12'd2, readback(ADDR_COEF_BASE + 12'd2), 32'hFFFF_FFFF,
                 "coefficient written while enabled");
      expect_reg(ADDR_STATUS, 32'h11, 32'h0000_0011, "STATUS.write_ignored after a coefficient");
      write_reg(ADDR_STATUS, 32'h10);
      for (int address = ADDR_FLOOR_SHIFT; address <= ADDR_MAX_WIDTH; address++) begin
        write_reg(12'(address), 32'h3);
        expect_reg(12'(address), readback(12'(address)), 32'hFFFF_FFFF, "shaping register while enabled");
      end
      expect_reg(ADDR_STATUS, 32'h11, 32'h0000_0011, "STATUS.write_ignored");
      write_reg(ADDR_STATUS, 32'h10);
      write_reg(ADDR_HIST_INDEX, 32'h123);
      expect_reg(ADDR_HIST_INDEX, 32'h123, 32'hFFFF_FFFF, "HIST_INDEX while enabled");
      expect_reg(ADDR_STATUS, 32'h01, 32'h0000_0011, "STATUS after a plain write");
      end_check();
    endtask

    static task automatic test_update();
      logic [31:0] data;
      logic [31:0] log_status;
      logic [31:0] engine;
      longint first;
      int update_max;

      begin_check("reset values");
      check_reset_values(1'b0);
      end_check();
      test_registers();

      begin_check("update timing with a full window and no search");
      write_reg(ADDR_SEARCH_INTERVAL, 32'd0);
      start_detector(FILTER_FIRST_TAP, 4);
      test_shaping_refused();
      first = next_frame(32);
      run_pulses(first, 290, 48, 2, 4, 300, "full-window pulse");
      wait_engine(2000);
      expect_reg(ADDR_RESTARTS, 32'h0, 32'h0000_FFFF, "RESTARTS");
      expect_reg(ADDR_SEARCH_COUNT, 32'h0, 32'h0000_FFFF, "SEARCH_COUNT with the timer stopped");
      read_reg(ADDR_UPDATE_MAX, data);
      update_max = int'(data[7:0]);
      $display("FIGURE update_cycles %0d", update_max);
      if (update_max > UPDATE_LIMIT)
        fail($sformatf("UPDATE_MAX %0d cycles, limit %0d", update_max, UPDATE_LIMIT));
      if (update_max < 2 * (PREDECESSORS + 1))
        fail($sformatf("UPDATE_MAX %0d cycles is below the 34 log reads of a full update", update_max));
      write_reg(ADDR_UPDATE_MAX, 32'h0);
      expect_reg(ADDR_UPDATE_MAX, 32'h0, 32'hFFFF_FFFF, "UPDATE_MAX after a write");
      check_engine_state(0, 1'b0, 1'b0);
      end_check();

      begin_check("search window sums over a full window of uneven intervals");
      first = next_frame(32);
      for (int k = 0; k < 48; k++) begin
        pulse_at(first, 2, 4, 300, $sformatf("uneven pulse %0d", k));
        first += 8 * $urandom_range(20, 6);
      end
      settle(first);
      close_expectations();
      check_engine_state(0, 1'b1, 1'b0);
      check_search_sums(5);
      write_reg(ADDR_IRQ_STATUS, 32'hFF);
      end_check();

      begin_check("search result and interrupt");
      set_type(0, 32'h1, bin_range(0, 15), bin_range(1, 0), 32'(window_sum(bin_range(0, 15))));
      set_type(1, 32'h1, bin_range(0, 15), bin_range(1, 0), 32'(window_sum(bin_range(0, 15)) + 1));
      set_type(2, 32'h2, bin_range(1, 0), bin_range(4, 9), {16'(window_sum(bin_range(4, 9))), 16'h0});
      set_type(3, 32'h0000_0104, bin_range(1, 0), bin_range(1, 0), 32'h0);
      set_type(4, 32'h0, bin_range(0, 4095), bin_range(0, 4095), 32'h0);
      set_type(5, 32'h1, bin_range(7, 3), bin_range(1, 0), 32'h0);
      set_type(6, 32'h3, bin_range(2, 2), bin_range(9, 9), {16'(hist_model[9]), 16'(hist_model[2] + 1)});
      set_type(7, 32'h5, bin_range(0, 0), bin_range(1, 0), {16'h0, 16'(hist_model[0])});
      expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS before any search");
      write_reg(ADDR_IRQ_ENABLE, 32'h0000_0002);
      write_reg(ADDR_SEARCH_INTERVAL, 32'd700);
      wait_searches(2, 6000);
      if (search_model() != 8'hA5)
        fail($sformatf("bench type set-up gives 0x%02h", search_model()));
      expect_reg(ADDR_SEARCH_RESULT, 32'hA5, 32'hFFFF_FFFF, "SEARCH_RESULT");
      expect_reg(ADDR_IRQ_STATUS, 32'hA5, 32'hFFFF_FFFF, "IRQ_STATUS");
      tick(3);
      if (irq !== 1'b0)
        fail("irq high with only unmatched types enabled");
      write_reg(ADDR_IRQ_ENABLE, 32'h0000_0024);
      tick(2);
      if (irq !== 1'b1)
        fail("irq low with IRQ_STATUS bit 5 pending and enabled");
      write_reg(ADDR_SEARCH_INTERVAL, 32'd0);
      tick(1400);
      write_reg(ADDR_IRQ_STATUS, 32'h0000_0004);
      tick(2);
      if (irq !== 1'b1)
        fail("irq fell although enabled bit 5 is still pending");
      write_reg(ADDR_IRQ_STATUS, 32'h0000_0020);
      tick(2);
      if (irq !== 1'b0)
        fail("irq still high two cycles after the last enabled bit was cleared");
      expect_reg(ADDR_IRQ_STATUS, 32'h81, 32'hFFFF_FFFF, "IRQ_STATUS after W1C of bits 2 and 5");
      write_reg(ADDR_IRQ_ENABLE, 32'h0000_0080);
      tick(2);
      if (irq !== 1'b1)
        fail("irq low after enabling pending bit 7");
      write_reg(ADDR_IRQ_ENABLE, 32'h0);
      tick(2);
      if (irq !== 1'b0)
        fail("irq high after IRQ_ENABLE was cleared");
      write_reg(ADDR_IRQ_STATUS, 32'hFF);
      expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after W1C");
      end_check();

      begin_check("type writes during searches leave the other types alone");
      write_reg(ADDR_SEARCH_INTERVAL, 32'd600);
      for (int k = 0; k < 40; k++) begin
        write_reg(ADDR_TYPE_BASE + 12'd28 + 12'($urandom_range(3, 0)), $urandom);
        tick($urandom_range(60, 5));
      end
      set_type(7, 32'h0, 32'h0, 32'h0, 32'h0);
      for (int k = 0; k < 3; k++) begin
        wait_searches(1, 4000);
        read_reg(ADDR_SEARCH_RESULT, data);
        if (data[6:0] != 7'h25)
          fail($sformatf("SEARCH_RESULT 0x%02h, types 0 to 6 expected 0x25", data[7:0]));
        write_reg(ADDR_TYPE_BASE + 12'd29, $urandom);
      end
      set_type(7, 32'h0, 32'h0, 32'h0, 32'h0);
      end_check();

      begin_check("pulses while disabled are not logged");
      write_reg(ADDR_SEARCH_INTERVAL, 32'd0);
      tick(1400);
      read_reg(ADDR_LOG_STATUS, log_status);
      disable_detector();
      expect_reg(ADDR_STATUS, 32'h0, 32'h0000_0001, "STATUS.enabled after the disable");
      first = next_frame(16);
      add_burst(number_of(first), 24, bin_frequency(3), bin_frequency(3), 300.0);
      add_burst(number_of(first + 200), 24, bin_frequency(3), bin_frequency(3), 300.0);
      wait_index(first + 300);
      tick(200);
      expect_reg(ADDR_LOG_STATUS, log_status, 32'hFFFF_FFFF, "LOG_STATUS after pulses while disabled");
      end_check();

      begin_check("R8 disable and enable with a full window, then pulses");
      // Old intervals sit in bins 0 to 15; new ones at 17, 35, 52 and 70. A remove of an old pulse
      // after the clear would wrap a cleared bin to 65,535.
      set_type(0, 32'h1, bin_range(0, 16), bin_range(1, 0), 32'h1);
      set_type(1, 32'h2, bin_range(1, 0), bin_range(0, 16), 32'h0001_0000);
      set_type(2, 32'h1, bin_range(17, 17), bin_range(1, 0), 32'h4);
      for (int t = 3; t < 8; t++)
        set_type(t, 32'h0, 32'h0, 32'h0, 32'h0);
      write_reg(ADDR_SEARCH_INTERVAL, 32'd0);
      enable_detector();
      read_reg(ADDR_ENGINE_STATUS, engine);
      if (engine[24:16] != 0)
        fail($sformatf("ENGINE_STATUS window %0d right after the enable", engine[24:16]));
      first = next_frame(32);
      run_pulses(first, 5, 872, 2, 5, 300, "after-clear pulse");
      write_reg(ADDR_SEARCH_INTERVAL, 32'd900);
      check_engine_state(0, 1'b1, 1'b1);
      expect_reg(ADDR_SEARCH_RESULT, 32'h4, 32'hFFFF_FFFF, "SEARCH_RESULT after the clear");
      end_check();

      begin_check("case 4: updates progress with SEARCH_INTERVAL of 512 or less");
      write_reg(ADDR_SEARCH_INTERVAL, 32'd400);
      tick(2000);
      for (int k = 0; k < 5; k++) begin
        longint start;
        read_reg(ADDR_LOG_STATUS, log_status);
        first = next_frame(24);
        pulse_at(first, 2, 2, 300, $sformatf("short-interval pulse %0d", k));
        settle(first);
        start = cycle;
        forever begin
          read_reg(ADDR_LOG_STATUS, data);
          read_reg(ADDR_ENGINE_STATUS, engine);
          if (data[8:0] == log_status[8:0] + 9'd1 && engine[8:0] == data[8:0])
            break;
          if (cycle - start > 3000)
            fail($sformatf("engine does not follow the log: LOG_STATUS 0x%08h ENGINE_STATUS 0x%08h",
                           data, engine));
          tick(8);
        end
        tick($urandom_range(600, 100));
      end
      close_expectations();
      read_reg(ADDR_SEARCH_COUNT, data);
      tick(4000);
      read_reg(ADDR_SEARCH_COUNT, engine);
      if (((engine[15:0] - data[15:0]) & 16'hFFFF) < 5)
        fail($sformatf("only %0d searches in 4,000 cycles at SEARCH_INTERVAL 400", engine[15:0] - data[15:0]));
      check_engine_state(0, 1'b0, 1'b1);
      end_check();
    endtask

    // Raises tx_active at the clk edge after sample index on_index is driven and holds it at least
    // until the clk edge after off_index is driven.
    static task automatic tx_by_index(input longint on_index, input longint off_index);
      wait_driven(number_of(on_index) + 1);
      tick(1);
      drive_tx_active = 1'b1;
      -> apply_inputs;
      wait_driven(number_of(off_index) + 1);
      tick(1);
    endtask

    // Drops tx_active at the time that lets the guard run out 3 cycles before the earliest decision
    // of the returned output frame (its last sample written, 43 cycles of decision latency, no FIFO
    // latency). The frame before it decides at least 8 cycles inside the blank.
    static task automatic drop_tx_for_frame(input int guard, output longint frame);
      longint last_index;
      real    written;
      real    fall;
      last_index = next_frame(8) + 7;
      forever begin
        written = adc_negedge_time + real'(number_of(last_index) - driven + 1) * 25.0 + 12.5;
        fall = written - real'(24 + guard) * clk_measured_ns;
        if (fall >= $realtime + 1.0)
          break;
        last_index += 8;
      end
      #(fall - $realtime);
      drive_tx_active = 1'b0;
      -> apply_inputs;
      frame = last_index - 7;
    endtask

    // A strong burst beside tx_active (ADC latency in samples, mid-frame start and end) must give no
    // record; the same burst placed just after the guard must be logged.
    static task automatic blank_trial(input int latency, input int phase, input int frames, input int end_phase,
                                 input int guard, input string label);
      longint frame;
      longint first;
      longint last;
      longint output_frame;
      int     length;
      int     bin;

      bin = $urandom_range(5, 2);
      frame = next_frame(40 + latency);
      first = frame + phase;
      last = frame + 8 * frames + end_phase;
      length = int'(last - first);
      add_burst(number_of(first), length, bin_frequency(bin), bin_frequency(bin), 1500.0);
      tx_by_index(first - latency, last - 1 - latency);
      drop_tx_for_frame(guard, output_frame);

      // The same burst in whole frames, starting one frame inside the blank.
      add_burst(number_of(output_frame - 8 - 8 * filter_delay), 8 * (frames + 1), bin_frequency(bin),
                bin_frequency(bin), 1500.0);
      push_expect(make_expect(output_frame, frames, bin, 1500, {label, ", the same burst as the guard ends"}));
      settle(output_frame + 8 * frames);
      close_expectations();
    endtask

    static task automatic weak_after_strong(input int guard, input bit logged, input string label);
      longint frame;
      longint first;
      longint last;
      longint output_frame;

      frame = next_frame(40);
      first = frame + 3;
      last = frame + 8 * 30 + 1;
      add_burst(number_of(first), int'(last - first), bin_frequency(4), bin_frequency(4), 1800.0);
      tx_by_index(first - 16, last - 17);
      drop_tx_for_frame(guard, output_frame);
      add_burst(number_of(output_frame - 8 * filter_delay), 32, bin_frequency(3), bin_frequency(3), 130.0);
      if (logged)
        push_expect(make_expect(output_frame, 4, 3, 130, {label, " weak pulse right after the guard"}));
      pulse_at(output_frame + 8 * 40 - 8 * filter_delay, 4, 3, 130, {label, " later weak pulse"});
      settle(output_frame + 8 * 44);
      close_expectations();
    endtask

    static task automatic test_blanking();
      logic [31:0] data;
      longint first;

      begin_check("R7 GUARD reset value");
      read_reg(ADDR_GUARD, data);
      if (int'(data) != 58 + 23 * taps)
        fail($sformatf("GUARD resets to %0d, expected 58 + 23 x %0d", data, taps));
      end_check();

      begin_check("R1 blanking at the start of tx_active, first-tap filter");
      write_reg(ADDR_SEARCH_INTERVAL, 32'd0);
      start_detector(FILTER_FIRST_TAP, 4);
      first = next_frame(16);
      run_pulses(first, 2, 400, 4, 4, 300, "reference pulse");
      blank_trial(0, 7, 6, 3, guard_reset, "latency 0, one sample in the first frame");
      blank_trial(0, 1, 10, 5, guard_reset, "latency 0");
      blank_trial($urandom_range(15, 1), $urandom_range(7, 1), $urandom_range(30, 3), $urandom_range(7, 1),
                  guard_reset, "random latency");
      end_check();

      begin_check("R1 and R7 blanking at the end of tx_active with the guard at its reset value");
      disable_detector();
      start_detector(FILTER_LAST_TAP, 4);
      blank_trial(16, 5, 8, 1, guard_reset, "latency 16, last sample first in its frame");
      blank_trial(16, 2, 20, 1, guard_reset, "latency 16, long burst");
      blank_trial($urandom_range(16, 0), $urandom_range(7, 1), $urandom_range(24, 2), $urandom_range(7, 1),
                  guard_reset, "random latency");
      end_check();

      begin_check("R3 strong own transmission, then a weak radar pulse right after the guard");
      weak_after_strong(guard_reset, 1'b1, "R3");
      weak_after_strong(guard_reset, 1'b1, "R3 repeated");
      end_check();

      begin_check("GUARD lengthened to 400 blanks the pulse that the reset value lets through");
      disable_detector();
      write_reg(ADDR_GUARD, 32'd400);
      enable_detector();
      weak_after_strong(guard_reset, 1'b0, "guard 400");
      weak_after_strong(400, 1'b1, "guard 400");
      disable_detector();
      write_reg(ADDR_GUARD, 32'(guard_reset));
      enable_detector();
      first = next_frame(16);
      run_pulses(first, 2, 400, 4, 4, 300, "closing pulse");
      end_check();
    endtask

    // TEST: SHAPING REGISTERS AT ZERO
    static task automatic cut_bursts(input longint number);
      for (int k = 0; k < bursts.size(); k++)
        if (bursts[k].first < number && bursts[k].first + bursts[k].length > number)
          bursts[k].length = int'(number - bursts[k].first);
    endtask

    // A tone in bin 4 holds the floors at a base power and then rises by a fixed power ratio every
    // frame. Against an offset of 30, a floor that follows with shift 1 lets steps of 3 through from
    // the second step and holds steps of 2 below the threshold. Shift 0 lets neither through, and
    // shift 2 or more lets both through.
    static task automatic floor_trial(input int shift);
      longint first;
      longint rise;
      string  label;
      label = $sformatf("FLOOR_SHIFT %0d", shift);
      if (enabled_shadow)
        disable_detector();
      program_filter(FILTER_FIRST_TAP);
      write_reg(ADDR_INBAND_OFFSET, 32'd1023);
      write_reg(ADDR_ADJ_OFFSET, 32'd1023);
      write_reg(ADDR_FLOOR_SHIFT, 32'(shift));
      first = next_frame(16);
      add_burst(number_of(first), 8 * 4000, bin_frequency(4), bin_frequency(4), 200.0);
      wait_index(first + 8 * 24);
      write_reg(ADDR_INBAND_OFFSET, 32'd30);
      enable_detector();

      rise = next_frame(16);
      cut_bursts(number_of(rise));
      for (int k = 1; k <= 4; k++)
        add_burst(number_of(rise + 8 * (k - 1)), 8, bin_frequency(4), bin_frequency(4), 200.0 * $pow(3.0, k / 2.0));
      push_expect(make_expect(rise + 8, 3, 4, 1800, {label, ", power steps of 3"}));
      add_burst(number_of(rise + 32), 8 * 16, bin_frequency(4), bin_frequency(4), 200.0);

      rise += 32 + 8 * 16;
      for (int k = 1; k <= 6; k++)
        add_burst(number_of(rise + 8 * (k - 1)), 8, bin_frequency(4), bin_frequency(4), 200.0 * $pow(2.0, k / 2.0));
      add_burst(number_of(rise + 48), 8 * 8, bin_frequency(4), bin_frequency(4), 200.0);
      settle(rise + 48 + 64);
      close_expectations();
    endtask

    static task automatic test_zero_shaping();
      longint first;

      begin_check("FLOOR_SHIFT of 0 tracks as 1");
      noise_level = 4;
      floor_trial(1);
      floor_trial(0);
      noise_level = 40;
      start_detector(FILTER_FIRST_TAP, 4);
      end_check();

      begin_check("MAX_WIDTH of 0 discards every pulse as 1 does");
      disable_detector();
      write_reg(ADDR_MAX_WIDTH, 32'd0);
      enable_detector();
      first = next_frame(16);
      add_burst(number_of(first), 8, bin_frequency(4), bin_frequency(4), 300.0);
      add_burst(number_of(first + 8 * 40), 8 * 3, bin_frequency(3), bin_frequency(3), 300.0);
      settle(first + 8 * 43);
      close_expectations();

      disable_detector();
      write_reg(ADDR_MAX_WIDTH, 32'd2);
      enable_detector();
      first = next_frame(16);
      pulse_at(first, 1, 4, 300, "one frame with MAX_WIDTH 2");
      add_burst(number_of(first + 8 * 40), 8 * 2, bin_frequency(3), bin_frequency(3), 300.0);
      pulse_at(first + 8 * 80, 1, 5, 300, "one frame after a discarded pulse");
      settle(first + 8 * 80);
      close_expectations();

      disable_detector();
      write_reg(ADDR_MAX_WIDTH, 32'd2048);
      enable_detector();
      first = next_frame(16);
      run_pulses(first, 2, 400, 4, 4, 300, "MAX_WIDTH restored");
      end_check();
    endtask

    // TEST: RESETS
    static task automatic configure_after_reset(input int kind);
      write_reg(ADDR_SEARCH_INTERVAL, 32'd2000);
      write_reg(ADDR_IRQ_ENABLE, 32'h1);
      set_type(0, 32'h1, bin_range(8, 8), bin_range(1, 0), 32'h1);
      start_detector(kind, 4);
    endtask

    static task automatic adc_reset_checks(input string what);
      logic [31:0] log_status;
      collect();
      read_reg(ADDR_LOG_STATUS, log_status);
      if (log_status[8:0] != 9'(log_next))
        fail($sformatf("%s: LOG_STATUS 0x%08h, log expected to continue at entry %0d", what, log_status, log_next));
      check_kept({what, ": register kept"});
    endtask

    static task automatic pulses_after_reset(input int count, input int pri, input string label);
      longint first;
      first = next_frame(8 * (taps + 2));
      run_pulses(first, count, pri, 3, $urandom_range(5, 2), 300, label);
    endtask

    static task automatic test_resets();
      logic [31:0] data;
      logic [31:0] unused;
      longint first;
      real    delta;
      int     k;
      int     pri;

      check_reset_values(1'b0);
      configure_after_reset(FILTER_FIRST_TAP);

      begin_check("baseline pulses");
      first = next_frame(16);
      run_pulses(first, 4, 400, 3, 4, 300, "baseline");
      check_engine_state(0, 1'b0, 1'b0);
      end_check();

      begin_check("ADC reset alone between pulses in mid-traffic (case 3 at a PRI of 400 samples)");
      start_traffic();
      first = next_frame(16);
      pulse_at(first, 3, 4, 300, "before the ADC reset");
      settle(first);
      wait_index(first + 200);
      stop_traffic();
      pulse_reset(1'b0, 1'b1, 250.0 + real'($urandom_range(200, 0)));
      tick(1);
      read_reg(ADDR_ID, data);
      if (data != ID_VALUE)
        fail($sformatf("ID reads 0x%08h in the first cycle after adc_rst_n rose", data));
      write_reg(ADDR_HIST_INDEX, 32'h0AB);
      expect_reg(ADDR_HIST_INDEX, 32'h0AB, 32'hFFFF_FFFF, "HIST_INDEX after the ADC reset");
      restart_stream(1'b0);
      start_traffic();
      adc_reset_checks("ADC reset");
      // One PRI after the last pulse in samples driven, so the interval across the reset would
      // land in the short bin 7 if it were counted.
      first = frame_at_or_after(index_of(last_burst_driven + 400));
      if (first < frame_base + 8 * (taps + 1))
        fail("bench: the pulse after the ADC reset falls into the blanked frames");
      run_pulses(first, 3, 400, 3, 4, 300, "after the ADC reset");
      stop_traffic();
      check_engine_state(0, 1'b0, 1'b1);
      if (hist_model[7] != 0)
        fail("bench model counts the interval across the ADC reset");
      compare_bin(7);
      end_check();

      begin_check("ADC reset inside a pulse discards it");
      first = next_frame(16);
      add_burst(number_of(first), 8 * 12, bin_frequency(3), bin_frequency(3), 300.0);
      wait_index(first + 40);
      pulse_reset(1'b0, 1'b1, 200.0);
      restart_stream(1'b0);
      adc_reset_checks("ADC reset in a pulse");
      pulses_after_reset(2, 240, "after the ADC reset in a pulse");
      check_engine_state(0, 1'b0, 1'b0);
      end_check();

      begin_check("case 1: ADC reset just before a clk edge with a sample ready");
      for (k = 2; k < 10; k++) begin
        wait_driven(driven + 8);
        @(posedge adc_clk);
        repeat (k) @(posedge clk);
        delta = 0.05 + real'($urandom_range(40, 0)) / 100.0;
        #(clk_measured_ns - delta);
        pulse_reset(1'b0, 1'b1, 200.0);
        restart_stream(1'b0);
        adc_reset_checks($sformatf("ADC reset %0.2f ns before clk edge %0d after a write", delta, k + 1));
        pulses_after_reset(2, 160, $sformatf("after ADC reset %0d", k));
      end
      check_engine_state(0, 1'b0, 1'b0);
      end_check();

      begin_check("core reset alone in mid-traffic with a request made during reset");
      check_engine_state(0, 1'b0, 1'b0);
      used_bins.delete();
      for (int b = 0; b < BINS; b++)
        if (hist_model[b] != 0)
          used_bins.push_back(b);
      start_traffic();
      first = next_frame(16);
      pulse_at(first, 3, 4, 300, "before the core reset");
      settle(first);
      add_burst(number_of(first + 120), 8 * 6, bin_frequency(2), bin_frequency(2), 300.0);
      wait_index(first + 130);
      stop_traffic();
      fork
        pulse_reset(1'b1, 1'b0, 300.0 + real'($urandom_range(300, 0)));
        begin
          #(40.0);
          access(1'b0, ADDR_ID, 32'h0, data, 1000);
          if (data != ID_VALUE)
            fail($sformatf("read made during the core reset returns 0x%08h", data));
          if (edges_after_release < 2)
            fail("read made during the core reset acknowledged before the core left reset");
        end
      join
      read_reg(ADDR_STATUS, data);
      if (!data[1])
        fail($sformatf("STATUS 0x%08h after the core reset shows no clear running", data));
      restart_stream(1'b1);
      wait_clear(700);
      check_reset_values(1'b1);
      expect_reg(ADDR_LOG_STATUS, 32'h0, 32'hFFFF_FFFF, "LOG_STATUS after the core reset");
      build_model(0);
      foreach (used_bins[k])
        compare_bin(used_bins[k]);
      end_check();

      begin_check("test_mode passes the core reset straight through");
      stream_on = 1'b0;
      drive_rst_n = 1'b0;
      drive_adc_rst_n = 1'b0;
      -> apply_inputs;
      #(100.0);
      drive_test_mode = 1'b1;
      -> apply_inputs;
      #(150.0);
      drive_adc_rst_n = 1'b1;
      -> apply_inputs;
      tick(2);
      // Release at a falling edge with a read in the same step, so the first rising edge out of
      // reset registers the request.
      drive_rst_n = 1'b1;
      -> apply_inputs;
      after_core_reset();
      access(1'b0, ADDR_ID, 32'h0, data, 20);
      if (data != ID_VALUE || access_cycles != 2)
        fail($sformatf("in test mode a read made as rst_n rose returned 0x%08h after %0d cycles, expected ID after 2",
                       data, access_cycles));
      restart_stream(1'b1);
      wait_clear(700);
      configure_after_reset(FILTER_FIRST_TAP);
      pulses_after_reset(2, 400, "in test mode");
      check_engine_state(0, 1'b0, 1'b1);
      tick(4);
      if (irq !== 1'b1)
        fail("irq low in test mode with type 0 matched and enabled");
      #(2.0);
      stream_on = 1'b0;
      drive_rst_n = 1'b0;
      -> apply_inputs;
      #(1.0);
      if (irq !== 1'b0)
        fail("irq still high 1 ns after rst_n fell in test mode");
      fork
        access(1'b0, ADDR_IRQ_ENABLE, 32'h0, data, 200);
        begin
          #(250.0);
          tick(1);
          drive_rst_n = 1'b1;
          -> apply_inputs;
          after_core_reset();
        end
      join
      if (edges_after_release != 2)
        fail($sformatf("in test mode a read held through the reset was acknowledged %0d edges after rst_n rose, not 2",
                       edges_after_release));
      if (data != 32'h0)
        fail($sformatf("IRQ_ENABLE reads 0x%08h after a core reset in test mode", data));

      drive_rst_n = 1'b0;
      drive_adc_rst_n = 1'b0;
      -> apply_inputs;
      #(100.0);
      drive_test_mode = 1'b0;
      -> apply_inputs;
      #(150.0);
      drive_adc_rst_n = 1'b1;
      -> apply_inputs;
      tick(2);
      drive_rst_n = 1'b1;
      -> apply_inputs;
      after_core_reset();
      access(1'b0, ADDR_ID, 32'h0, data, 20);
      if (data != ID_VALUE || access_cycles < 3)
        fail($sformatf("with test_mode back at 0 a read made as rst_n rose returned 0x%08h after %0d cycles, %s",
                       data, access_cycles, "ahead of the two synchronizer edges"));
      restart_stream(1'b1);
      wait_clear(700);
      check_reset_values(1'b1);
      end_check();

      begin_check("core reset with an access in the first cycle after rst_n rises");
      configure_after_reset(FILTER_FIRST_TAP);
      pulses_after_reset(2, 400, "after the core reset");
      start_traffic();
      wait_driven(driven + 40);
      stop_traffic();
      @(posedge clk);
      #(1.0);
      assert_driven = driven;
      drive_rst_n = 1'b0;
      -> apply_inputs;
      #(250.0);
      @(posedge clk);
      #(1.0);
      stream_on = 1'b0;
      drive_rst_n = 1'b1;
      -> apply_inputs;
      after_core_reset();
      tick(1);
      access(1'b1, ADDR_IRQ_ENABLE, 32'h0000_005A, unused, 20);
      note_write(ADDR_IRQ_ENABLE, 32'h0000_005A);
      if (edges_after_release < 2)
        fail("write in the first cycle after rst_n rose acknowledged before the core left reset");
      expect_reg(ADDR_IRQ_ENABLE, 32'h0000_005A, 32'hFFFF_FFFF, "IRQ_ENABLE written in the first cycle");
      expect_reg(ADDR_GUARD, 32'(guard_reset), 32'hFFFF_FFFF, "GUARD after the core reset");
      restart_stream(1'b1);
      wait_clear(700);
      write_reg(ADDR_IRQ_ENABLE, 32'h0);
      configure_after_reset(FILTER_FIRST_TAP);
      pulses_after_reset(3, 400, "after the second core reset");
      check_engine_state(0, 1'b0, 1'b1);
      end_check();

      begin_check("both resets together in mid-traffic");
      start_traffic();
      first = next_frame(16);
      add_burst(number_of(first), 8 * 6, bin_frequency(5), bin_frequency(5), 300.0);
      wait_index(first + 20);
      stop_traffic();
      pulse_reset(1'b1, 1'b1, 200.0);
      tick(1);
      access(1'b0, ADDR_ID, 32'h0, data, 20);
      if (data != ID_VALUE)
        fail($sformatf("ID reads 0x%08h after both resets", data));
      restart_stream(1'b1);
      wait_clear(700);
      configure_after_reset(FILTER_FIRST_TAP);
      pulses_after_reset(3, 400, "after both resets");
      check_engine_state(0, 1'b0, 1'b1);
      end_check();

      begin_check("case 3: ADC reset between pulses of a radar");
      pri = 40000;
      first = next_frame(16);
      pulse_at(first, 3, 4, 300, "radar pulse 0");
      settle(first);
      collect();
      wait_index(first + pri / 2);
      pulse_reset(1'b0, 1'b1, 200.0 + real'($urandom_range(100, 0)));
      restart_stream(1'b0);
      first = frame_at_or_after(index_of(last_burst_driven + pri));
      pulse_at(first, 3, 4, 300, "radar pulse 1, first after the ADC reset");
      pulse_at(first + pri, 3, 4, 300, "radar pulse 2");
      settle(first + pri);
      close_expectations();
      check_engine_state(0, 1'b0, 1'b0);
      for (int b = pri / BIN_SAMPLES - 3; b < pri / BIN_SAMPLES; b++) begin
        if (hist_model[b] != 0)
          fail("bench model counts an interval across the ADC reset");
        compare_bin(b);
      end
      end_check();
    endtask

    // TEST: RESET SWEEP
    static task automatic random_traffic(input int cycles);
      longint stop;
      longint first;
      expect_t e;
      int frames;
      int bin;
      stop = cycle + cycles;
      start_traffic();
      while (cycle < stop) begin
        first = next_frame(16 + 8 * $urandom_range(6, 0));
        frames = $urandom_range(8, 1);
        bin = $urandom_range(5, 2);
        add_burst(number_of(first + $urandom_range(3, 0)), 8 * frames - $urandom_range(3, 0), bin_frequency(bin),
                  bin_frequency(bin), real'($urandom_range(600, 100)));
        e = make_expect(first + 8 * filter_delay, 1, -1, 0, "random traffic pulse");
        e.ts_low = first + 8 * filter_delay - 8;
        e.ts_high = first + 8 * filter_delay + 8 * frames;
        e.width_high = frames + 1;
        e.start_bin = -1;
        e.end_bin = -1;
        e.adjacent = -1;
        e.break_flag = -1;
        e.peak_low = -1;
        e.required = 1'b0;
        push_expect(e);
        if ($urandom_range(3, 0) == 0) begin
          tick($urandom_range(40, 1));
          drive_tx_active = 1'b1;
          -> apply_inputs;
          tick($urandom_range(60, 1));
          drive_tx_active = 1'b0;
          -> apply_inputs;
        end
        wait_index(first + 8 * frames + 8 * $urandom_range(4, 1));
      end
      stop_traffic();
    endtask

    static task automatic test_reset_sweep();
      int kind;
      int step;
      int steps;
      int first_kind;
      int last_kind;
      string names [3];
      names[0] = "ADC reset";
      names[1] = "core reset";
      names[2] = "both resets";
      first_kind = 0;
      last_kind = 2;
      steps = 14;

      check_reset_values(1'b0);
      configure_after_reset(FILTER_FIRST_TAP);
      first_kind = 0;
      for (kind = first_kind; kind <= last_kind; kind++) begin
        begin_check($sformatf("R10 %s of 200 ns swept over a FIFO transfer", names[kind]));
        for (step = 0; step < steps; step++) begin
          random_traffic($urandom_range(1200, 200));
          while (!stream_on)
            @(negedge adc_clk);
          @(posedge adc_clk);
          #(real'(step) * clk_measured_ns + real'($urandom_range(800, 0)) / 100.0);
          pulse_reset(kind != 0, kind != 1, 200.0);
          if (kind == 0) begin
            restart_stream(1'b0);
            close_expectations();
            adc_reset_checks($sformatf("%s at step %0d", names[kind], step));
            pulses_after_reset(2, 200, $sformatf("after %s step %0d", names[kind], step));
            check_engine_state(0, 1'b0, 1'b0);
          end else begin
            tick(3);
            restart_stream(1'b1);
            wait_clear(700);
            configure_after_reset(FILTER_FIRST_TAP);
            pulses_after_reset(2, 200, $sformatf("after %s step %0d", names[kind], step));
            check_engine_state(0, 1'b0, 1'b0);
          end
        end
        end_check();
      end
    endtask

    // TEST: MBIST
    static task automatic wait_mbist_done(input int limit);
      longint start;
      start = cycle;
      while (mbist_done !== 1'b1) begin
        tick(1);
        if (cycle - start > limit)
          fail($sformatf("mbist_done not high after %0d cycles", limit));
      end
    endtask

    static task automatic make_optional(input int count);
      for (int k = expected.size() - count; k < expected.size(); k++) begin
        expected[k].required = 1'b0;
        expected[k].break_flag = -1;
      end
    endtask

    static task automatic after_mbist();
      make_optional(expected.size());
      forget_records();
      break_due = 1'b1;
      break_unsure = expected.size() != 0;
      log_next = 0;
      log_count_known = 1'b0;
    endtask

    // A finished March leaves the checkerboard of M5 in every log word until a record is written.
    static task automatic expect_checkerboard(input int first, input int last, input string what);
      logic [31:0] word0;
      logic [31:0] word1;
      logic [31:0] want;
      for (int e = last; e >= first; e--) begin
        want = e[0] ? 32'hAAAA_AAAA : 32'h5555_5555;
        read_reg(ADDR_LOG_BASE + 12'(2 * e), word0);
        read_reg(ADDR_LOG_BASE + 12'(2 * e + 1), word1);
        if (word0 != want || word1 != want)
          fail($sformatf("%s: log entry %0d holds 0x%08h 0x%08h, expected the checkerboard 0x%08h", what, e, word0,
                         word1, want));
      end
    endtask

    static task automatic test_mbist();
      logic [31:0] log_during;
      logic [31:0] data;
      logic [31:0] engine;
      logic [31:0] searches;
      logic [7:0]  want;
      longint first;
      longint start;
      int     length;
      int     march_cycles;
      int     entry;
      int     dropped;
      int     kept;
      bit     counted;

      check_reset_values(1'b0);
      write_reg(ADDR_SEARCH_INTERVAL, 32'd1000);
      set_type(0, 32'h1, bin_range(8, 8), bin_range(1, 0), 32'h1);
      set_type(1, 32'h1, bin_range(200, 4095), bin_range(1, 0), 32'h1);
      set_type(2, 32'h2, bin_range(1, 0), bin_range(0, 7), 32'h0001_0000);
      start_detector(FILTER_FIRST_TAP, 4);
      first = next_frame(16);
      run_pulses(first, 6, 400, 3, 4, 300, "before MBIST");
      check_engine_state(0, 1'b0, 1'b1);
      write_reg(ADDR_IRQ_STATUS, 32'hFF);

      begin_check("R4 MBIST over all ten macros in mid-traffic");
      start_traffic();
      first = next_frame(16);
      pulse_train(first, 12, 400, 3, 3, 300, "during MBIST");
      make_optional(12);
      wait_index(first + 500);
      stop_traffic();
      collect();
      drive_mbist_en = 1'b1;
      -> apply_inputs;
      tick(4);
      start = cycle;
      read_reg(ADDR_LOG_STATUS, log_during);
      start_traffic();
      read_reg(ADDR_SEARCH_COUNT, searches);
      expect_reg(ADDR_STATUS, 32'h20, 32'h0000_0020, "STATUS.mbist running");
      expect_reg(ADDR_LOG_BASE + 12'd2, 32'h0, 32'hFFFF_FFFF, "log read during MBIST");
      expect_reg(ADDR_HIST_DATA, 32'h0, 32'hFFFF_FFFF, "HIST_DATA during MBIST");
      check_kept("register during MBIST");
      expect_reg(ADDR_MBIST_STATUS, 32'h0, 32'h0001_03FF, "MBIST_STATUS while running");
      if (mbist_done !== 1'b0)
        fail("mbist_done high while the March runs");
      stop_traffic();
      wait_mbist_done(200000);
      march_cycles = int'(cycle - start);
      $display("  MBIST took %0d cycles", march_cycles);
      expect_reg(ADDR_MBIST_STATUS, 32'h0001_0000, 32'h0001_03FF, "MBIST_STATUS at the end");
      expect_reg(ADDR_SEARCH_COUNT, searches, 32'h0000_FFFF, "SEARCH_COUNT during MBIST");
      expect_reg(ADDR_LOG_STATUS, log_during, 32'hFFFF_FFFF, "LOG_STATUS with pulses during MBIST");
      expect_reg(ADDR_STATUS, 32'h20, 32'h0000_0020, "STATUS.mbist running at the end");
      for (int k = 0; k < 20; k++) begin
        tick(1);
        if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
          fail("mbist_done fell or mbist_fail rose while mbist_en is high");
      end
      drive_mbist_en = 1'b0;
      -> apply_inputs;
      tick(4);
      after_mbist();
      wait_clear(700);
      write_reg(ADDR_IRQ_STATUS, 32'hFF);
      expect_reg(ADDR_STATUS, 32'h0, 32'h0000_0020, "STATUS.mbist running after MBIST");
      expect_reg(ADDR_LOG_STATUS, 32'h0, 32'h0000_01FF, "LOG_STATUS entry after MBIST");
      expect_reg(ADDR_ENGINE_STATUS, 32'h0, 32'h01FF_01FF, "ENGINE_STATUS after MBIST");
      expect_reg(ADDR_CHIRP_COUNT, 32'h0, 32'h0000_01FF, "CHIRP_COUNT after MBIST");
      expect_reg(ADDR_MBIST_STATUS, 32'h0, 32'h0000_03FF, "MBIST_STATUS fail bits after MBIST");
      check_kept("register after MBIST");
      read_reg(ADDR_LOG_STATUS, data);
      entry = int'(data[8:0]) + 8;
      expect_checkerboard(entry, LOG_ENTRIES - 1, "after MBIST");
      read_reg(ADDR_LOG_STATUS, data);
      if (int'(data[8:0]) > entry)
        fail($sformatf("bench: LOG_STATUS 0x%08h, pulses reached the entries read for the checkerboard", data));
      wait_engine(4000);
      collect();
      build_model(0);
      check_histogram(1'b1);
      end_check();

      begin_check("R4 normal operation after MBIST with no false match");
      first = next_frame(8 * (taps + 2));
      run_pulses(first, 5, 400, 3, 4, 300, "after MBIST");
      check_engine_state(0, 1'b0, 1'b1);
      read_reg(ADDR_IRQ_STATUS, data);
      if (data[1] || data[2])
        fail($sformatf("IRQ_STATUS 0x%02h shows a false match after MBIST", data));
      end_check();

      begin_check("MBIST stopped early restarts the block");
      start_traffic();
      first = next_frame(16);
      pulse_train(first, 6, 400, 3, 5, 300, "around the early stop");
      make_optional(6);
      wait_index(first + 500);
      stop_traffic();
      read_reg(ADDR_LOG_STATUS, data);
      entry = int'(data[8:0]);
      drive_mbist_en = 1'b1;
      -> apply_inputs;
      length = $urandom_range(9000, 300);
      $display("  MBIST stopped after %0d cycles with log entry %0d next", length, entry);
      tick(length);
      drive_mbist_en = 1'b0;
      -> apply_inputs;
      tick(4);
      after_mbist();
      wait_clear(700);
      write_reg(ADDR_IRQ_STATUS, 32'hFF);

      // Pulses of the train that close after the restart may already be logged, from entry 0 on.
      read_reg(ADDR_ENGINE_STATUS, engine);
      read_reg(ADDR_LOG_STATUS, data);
      $display("  LOG_STATUS 0x%08h at the first read after the stop", data);
      if (data[31:16] != 16'(data[8:0]))
        fail($sformatf("LOG_STATUS 0x%08h after the early stop, its count does not restart with the entry", data));
      if (engine[8:0] > data[8:0] || engine[24:16] != engine[8:0])
        fail($sformatf("ENGINE_STATUS 0x%08h after the early stop, not a window from entry 0 (LOG_STATUS 0x%08h)",
                       engine, data));
      collect();
      expect_reg(ADDR_MBIST_STATUS, 32'h0, 32'h0000_03FF, "MBIST_STATUS fail bits after the early stop");

      // Groups run in order with the log pair last, so a stop inside the first two leaves the log
      // as the full March left it. Pulses that closed during the run must not have been written.
      if (length < 2 * march_cycles / 3 - 100) begin
        expect_checkerboard(entry, entry + 3, "after an early stop with pulses closing");
        read_reg(ADDR_LOG_STATUS, data);
        if (int'(data[8:0]) > entry)
          fail($sformatf("bench: LOG_STATUS 0x%08h, pulses after the early stop reached entry %0d", data, entry));
      end
      wait_index(first + 6 * 400 + 40);
      check_engine_state(0, 1'b1, 1'b0);
      first = next_frame(8 * (taps + 2));
      run_pulses(first, 4, 400, 3, 2, 300, "after the early stop");
      check_engine_state(0, 1'b0, 1'b1);
      if (!seq_break[0])
        fail("first record after the early stop has no break flag");

      // Train records logged after the restart give true intervals to the pulses after it.
      want = search_model();
      read_reg(ADDR_IRQ_STATUS, data);
      if ((data[7:0] & ~want) != 8'h0)
        fail($sformatf("IRQ_STATUS 0x%02h shows a false match after the early stop (histogram gives 0x%02h)", data,
                       want));
      end_check();

      begin_check("R4 log held from the first MBIST cycle");
      dropped = 0;
      kept = 0;
      for (int offset = HOLD_FIRST; offset <= HOLD_LAST; offset++) begin
        held_log_trial(offset, counted);
        if (counted)
          kept++;
        else
          dropped++;
      end
      $display("  %0d pulses dropped and %0d logged before the run over offsets %0d to %0d", dropped, kept,
               HOLD_FIRST, HOLD_LAST);
      if (dropped == 0 || kept == 0)
        fail("bench: the offsets do not reach across the close of the pulse");
      end_check();
    endtask

    // The pulse closes a fixed number of cycles after hold_cycle, so stepping the offset moves the
    // rise of mbist_en across the close one cycle at a time. The first read is presented at the
    // same falling edge as mbist_en and is taken in the first MBIST cycle, and LOG_STATUS must not
    // move after it.
    static task automatic held_log_trial(input int offset, output bit counted);
      logic [31:0] previous;
      logic [31:0] early;
      logic [31:0] late;
      longint first;
      first = next_frame(16);
      pulse_at(first, 3, 3, 300, $sformatf("at MBIST offset %0d", offset));
      make_optional(1);
      read_reg(ADDR_LOG_STATUS, previous);
      hold_cycle = 0;
      hold_driven = number_of(first + 8 * (filter_delay + 4));
      do
        tick(1);
      while (hold_cycle == 0 || cycle < hold_cycle + offset);
      if (cycle != hold_cycle + offset)
        fail($sformatf("bench: offset %0d already passed when the trial reached it", offset));
      drive_mbist_en = 1'b1;
      -> apply_inputs;
      read_reg(ADDR_LOG_STATUS, early);
      tick(8);
      read_reg(ADDR_LOG_STATUS, late);
      if (late != early)
        fail($sformatf("LOG_STATUS moves from 0x%08h to 0x%08h after mbist_en rose (offset %0d)", early, late,
                       offset));
      counted = early[31:16] != previous[31:16];
      drive_mbist_en = 1'b0;
      -> apply_inputs;
      tick(4);
      after_mbist();
      wait_clear(700);
    endtask

    // TEST: BURST OF MINIMAL PULSES
    static task automatic test_burst();
      logic [31:0] data;
      logic [31:0] log_status;
      logic [31:0] engine;
      logic [31:0] restarts_before;
      logic [31:0] restarts_after;
      logic [31:0] searches;
      logic [31:0] searches_now;
      logic [31:0] held;
      logic [31:0] old_word1;
      logic [31:0] word0;
      longint first;
      longint start;
      longint next_poll;
      int     count;
      int     interval;
      int     polls;
      int     restarts;
      int     total;
      int     window;
      bit     matched;
      int     entry;
      expect_t e;

      check_reset_values(1'b0);
      interval = 1200;
      write_reg(ADDR_SEARCH_INTERVAL, 32'(interval));
      set_type(0, 32'h1, bin_range(0, 5), bin_range(1, 0), 32'h1);
      set_type(1, 32'h1, bin_range(6, 4095), bin_range(1, 0), 32'h1);
      start_detector(FILTER_FIRST_TAP, 4);

      begin_check("R5 2 ms of minimal pulses, one every 46 cycles");
      count = 5000;
      first = next_frame(32);
      read_reg(ADDR_RESTARTS, restarts_before);
      read_reg(ADDR_SEARCH_COUNT, searches);
      start = cycle;
      next_poll = cycle + 4 * interval;
      polls = 0;
      for (int k = 0; k < count; k++) begin
        pulse_at(first + 16 * k, 1, 4, 300, "minimal pulse");
        if (k % 64 == 63) begin
          wait_index(first + 16 * (k - 256));
          collect();
          if (cycle >= next_poll) begin
            read_reg(ADDR_SEARCH_COUNT, searches_now);
            if (((searches_now[15:0] - searches[15:0]) & 16'hFFFF) < 3)
              fail($sformatf("only %0d searches ended in %0d cycles at SEARCH_INTERVAL %0d",
                             (searches_now[15:0] - searches[15:0]) & 16'hFFFF, cycle - next_poll + 4 * interval,
                             interval));
            searches = searches_now;
            next_poll = cycle + 4 * interval;
            polls++;
          end
        end
      end
      settle(first + 16 * count);
      close_expectations();
      read_reg(ADDR_RESTARTS, restarts_after);
      restarts = int'((restarts_after[15:0] - restarts_before[15:0]) & 16'hFFFF);
      $display("  %0d restarts over %0d pulses in %0d cycles, %0d search polls", restarts, count,
               cycle - start, polls);
      if (count >= 5000 && restarts < 3)
        fail($sformatf("RESTARTS rose by %0d over the burst; the engine cannot keep up, so at least 3 are due",
                       restarts));
      if (restarts > 1 + count / 180)
        fail($sformatf("RESTARTS rose by %0d, more than one per 180 pulses logged", restarts));
      end_check();

      begin_check("case 2: the backlog is worked off and RESTARTS stops rising");
      wait_engine(20000);
      read_reg(ADDR_RESTARTS, restarts_before);
      tick(6000);
      read_reg(ADDR_RESTARTS, restarts_after);
      if (restarts_after != restarts_before)
        fail($sformatf("RESTARTS still rising after the burst: %0d then %0d", restarts_before, restarts_after));
      read_reg(ADDR_ENGINE_STATUS, engine);
      window = int'(engine[24:16]);
      total = seq_ts.size();
      // The window began at a restart whose entry the bench cannot see; any start that explains
      // the window count is tried.
      matched = 1'b0;
      for (int n = window; n <= window + PREDECESSORS && !matched; n++) begin
        if (n <= total && (window == WINDOW || n == window)) begin
          build_model(total - n);
          matched = 1'b1;
          for (int b = 0; b < 8 && matched; b++) begin
            read_bin(b, entry);
            if (entry != hist_model[b])
              matched = 1'b0;
          end
        end
      end
      if (!matched)
        fail($sformatf("histogram bins 0 to 7 match no window of %0d pulses after the last restart", window));
      for (int b = 0; b < BINS; b++) begin
        read_bin(b, entry);
        if (entry != hist_model[b])
          fail($sformatf("histogram bin %0d holds %0d after the burst, expected %0d", b, entry, hist_model[b]));
      end
      wait_searches(2, 3 * interval + 4000);
      read_reg(ADDR_SEARCH_RESULT, data);
      if (data[7:0] != search_model())
        fail($sformatf("SEARCH_RESULT 0x%02h after the burst, expected 0x%02h", data[7:0], search_model()));
      end_check();

      begin_check("R9 word 1 held across an overwrite of its entry");
      write_reg(ADDR_SEARCH_INTERVAL, 32'd0);
      tick(1200);
      read_reg(ADDR_LOG_STATUS, log_status);
      entry = int'(log_status[8:0]);
      read_reg(ADDR_LOG_BASE + 12'(2 * entry + 1), old_word1);
      read_reg(ADDR_LOG_BASE + 12'(2 * entry), word0);
      first = next_frame(16);
      add_burst(number_of(first), 8 * 5, bin_frequency(2), bin_frequency(2), 300.0);
      e = make_expect(first, 5, 2, 300, "overwriting pulse");
      settle(first + 40);
      tick(200);
      read_reg(ADDR_LOG_BASE + 12'(2 * entry + 1), held);
      if (held != old_word1)
        fail($sformatf("word 1 of entry %0d reads 0x%08h after the overwrite, the held word was 0x%08h",
                       entry, held, old_word1));
      read_reg(ADDR_LOG_STATUS, data);
      if (data[8:0] != 9'(entry + 1))
        fail($sformatf("LOG_STATUS 0x%08h, the pulse should have written entry %0d", data, entry));
      read_reg(ADDR_LOG_BASE + 12'(2 * entry), word0);
      read_reg(ADDR_LOG_BASE + 12'(2 * entry + 1), held);
      if (!fits(e, held) || longint'(word0) != e.ts_low)
        fail($sformatf("entry %0d holds %s, expected %s", entry, record_text(word0, held), expect_text(e)));
      end_check();
    endtask

    // REGISTER PORT DRIVER
    static task automatic serve_port();
      int waited;
      forever begin
        while (requests_made == requests_served)
          @(port_requested);
        if ($realtime != negedge_time)
          tick(1);
        access_fresh = !req_at_edge;
        drive_reg_req = 1'b1;
        drive_reg_write = request_write;
        drive_reg_addr = request_address;
        drive_reg_wdata = request_data;
        -> apply_inputs;
        waited = 0;
        do begin
          tick(1);
          waited++;
          if (waited > request_limit)
            fail($sformatf("no reg_ack within %0d cycles for a %s of 0x%03h", request_limit,
                           request_write ? "write" : "read", request_address));
        end while (reg_ack !== 1'b1);
        request_rdata = reg_rdata;
        drive_reg_req = 1'b0;
        drive_reg_write = 1'($urandom);
        drive_reg_addr = 12'($urandom);
        drive_reg_wdata = $urandom;
        -> apply_inputs;
        access_cycles = waited;
        requests_served++;
        -> port_served;
      end
    endtask

    // RUN
    static task automatic run();
      string cases;
      string name;
      int    position;
      if (!$value$plusargs("period_ns=%f", clk_period_ns))
        clk_period_ns = 8.695;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      void'($urandom(seed));
      adc_phase_ns = real'($urandom_range(24999, 0)) / 1000.0;
      $display("BENCH dfs_detector_tb test %s seed %0d clk %0.3f ns adc phase %0.3f ns", test_name, seed,
               clk_period_ns, adc_phase_ns);
      clocks_on = 1'b1;
      watchdog_cycles = 2_000_000;
      begin
        real first_edge;
        @(posedge clk);
        first_edge = $realtime;
        @(posedge clk);
        clk_measured_ns = $realtime - first_edge;
      end
      power_on();

      case (test_name)
        "workload": begin
          watchdog_cycles = 300_000;
          run_case("workload", 1'b1);
        end
        "cases": begin
          watchdog_cycles = 1_500_000;
          if (!$value$plusargs("cases=%s", cases))
            fail("+cases=NAME[,NAME] missing");
          while (cases.len() != 0) begin
            position = 0;
            while (position < cases.len() && cases[position] != ",")
              position++;
            name = cases.substr(0, position - 1);
            cases = (position < cases.len()) ? cases.substr(position + 1, cases.len() - 1) : "";
            run_case(name, 1'b0);
          end
        end
        "update": begin
          watchdog_cycles = 400_000;
          test_update();
        end
        "blanking": begin
          watchdog_cycles = 150_000;
          check_reset_values(1'b0);
          test_blanking();
          test_zero_shaping();
        end
        "resets": begin
          watchdog_cycles = 600_000;
          test_resets();
        end
        "reset_sweep": begin
          watchdog_cycles = 500_000;
          test_reset_sweep();
        end
        "mbist": begin
          watchdog_cycles = 500_000;
          test_mbist();
        end
        "burst": begin
          watchdog_cycles = 700_000;
          test_burst();
        end
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase

      $display("FIGURE cycles %0d", cycle);
      if (!failed)
        $display("BENCH PASS");
      $finish;
    endtask

  endclass

  initial begin : core_clock
    while (!clocks_on)
      #1;
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : adc_clock
    while (!clocks_on)
      #1;
    #(adc_phase_ns);
    forever begin
      #12.5;
      adc_clk = 1'b1;
      #12.5;
      adc_clk = 1'b0;
    end
  end

  // PROCESSES
  always @(apply_inputs) begin
    rst_n = drive_rst_n;
    adc_rst_n = drive_adc_rst_n;
    tx_active = drive_tx_active;
    mbist_en = drive_mbist_en;
    test_mode = drive_test_mode;
    reg_req = drive_reg_req;
    reg_write = drive_reg_write;
    reg_addr = drive_reg_addr;
    reg_wdata = drive_reg_wdata;
    adc_valid = drive_adc_valid;
    adc_i = drive_adc_i;
    adc_q = drive_adc_q;
  end

  initial bench::serve_port();

  initial bench::run();

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (watchdog_cycles != 0 && cycle > watchdog_cycles)
      bench::fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
  end


  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_after_release <= 0;
      mbist_seen <= 1'b0;
    end else if (edges_after_release < 1000) begin
      edges_after_release <= edges_after_release + 1;
    end
  end

  always @(posedge clk) req_at_edge <= reg_req;

  always @(posedge mbist_en) mbist_seen = 1'b1;

  // PORT MONITOR
  always @(negedge clk) begin
    if (monitor_on) begin
      if (reg_ack === 1'b1 && !req_at_edge)
        bench::fail("reg_ack high with no request at the previous edge");
      if (reg_ack === 1'b1 && ack_before)
        bench::fail("reg_ack high in two cycles in a row");
      if (reg_ack === 1'b1 && edges_after_release < 2)
        bench::fail($sformatf("reg_ack while the core is in reset (%0d edges after rst_n rose)", edges_after_release));
      if (mbist_fail !== 1'b0)
        bench::fail("mbist_fail is not low");
      if (mbist_done !== 1'b0 && !mbist_seen)
        bench::fail("mbist_done high with no MBIST run since reset");
      if (irq !== 1'b0 && !rst_n)
        bench::fail("irq high during core reset");
      if (irq !== 1'b0 && shadow[ADDR_IRQ_ENABLE] == 0 && cycle > irq_enable_written + 3)
        bench::fail("irq high with IRQ_ENABLE zero");
      if (reg_ack === 1'bx || irq === 1'bx)
        bench::fail("reg_ack or irq unknown");
    end
    ack_before = (reg_ack === 1'b1);
  end

  always @(posedge adc_clk) begin
    if (driven == hold_driven && hold_cycle == 0)
      hold_cycle = cycle + 1;
  end

  always @(negedge adc_clk) begin
    adc_negedge_time = $realtime;
    if (stream_on) begin
      bench::drive_sample();
    end else begin
      drive_adc_valid = 1'b0;
      drive_adc_i = 12'($urandom);
      drive_adc_q = 12'($urandom);
      adc_valid = drive_adc_valid;
      adc_i = drive_adc_i;
      adc_q = drive_adc_q;
    end
  end

  always @(negedge clk) begin
    if (case_tx) begin
      while (tx_windows.size() != 0 && cycle - case_cycle0 >= tx_windows[0].last)
        void'(tx_windows.pop_front());
      drive_tx_active = tx_windows.size() != 0 && cycle - case_cycle0 >= tx_windows[0].first;
      tx_active = drive_tx_active;
    end
  end


endmodule
