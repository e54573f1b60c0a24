// Top level of the DFS radar pulse detector.
module dfs_detector #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        adc_valid,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        tx_active,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // CORE RESET
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // Scan chains are stitched by the flow, so the RTL only ties the outputs.
  logic [7:0] scan_unused;

  assign scan_unused = scan_in;
  assign scan_out = 8'b0;

  // SAMPLE FIFO
  logic        rd_ready;
  logic        rd_valid;
  logic [24:0] rd_word;
  logic        rd_steady;
  logic        sample_read;

  sample_fifo u_fifo (
    .adc_clk    (adc_clk),
    .adc_rst_n  (adc_rst_n),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .adc_valid  (adc_valid),
    .adc_i      (adc_i),
    .adc_q      (adc_q),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .rd_ready   (rd_ready),
    .rd_valid   (rd_valid),
    .rd_word    (rd_word),
    .rd_steady  (rd_steady)
  );

  assign sample_read = rd_valid && rd_ready;

  // FILTER BANK
  logic        coef_write;
  logic [5:0]  coef_address;
  logic [15:0] coef_wdata;
  logic [15:0] coef_rdata;
  logic        branch_valid;
  logic [2:0]  branch_index;
  logic [15:0] branch_re;
  logic [15:0] branch_im;
  logic        frame_valid;
  logic [31:0] frame_timestamp;
  logic        frame_mark;
  logic        last_read;
  logic [31:0] sample_count;

  pfb_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rd_valid        (rd_valid),
    .rd_word         (rd_word),
    .rd_ready        (rd_ready),
    .coef_write      (coef_write),
    .coef_address    (coef_address),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (coef_rdata),
    .branch_valid    (branch_valid),
    .branch_index    (branch_index),
    .branch_re       (branch_re),
    .branch_im       (branch_im),
    .frame_valid     (frame_valid),
    .frame_timestamp (frame_timestamp),
    .frame_mark      (frame_mark),
    .last_read       (last_read),
    .sample_count    (sample_count)
  );

  // FFT
  logic        bin_valid;
  logic        bin_first;
  logic        bin_last;
  logic [2:0]  bin_index;
  logic [19:0] bin_re;
  logic [19:0] bin_im;
  logic [31:0] bin_timestamp;
  logic        bin_mark;

  fft8 u_fft (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .branch_valid    (branch_valid),
    .branch_index    (branch_index),
    .branch_re       (branch_re),
    .branch_im       (branch_im),
    .frame_valid     (frame_valid),
    .frame_timestamp (frame_timestamp),
    .frame_mark      (frame_mark),
    .bin_valid       (bin_valid),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_index       (bin_index),
    .bin_re          (bin_re),
    .bin_im          (bin_im),
    .bin_timestamp   (bin_timestamp),
    .bin_mark        (bin_mark)
  );

  // BIN POWER
  logic        power_valid;
  logic        power_first;
  logic        power_last;
  logic [2:0]  power_bin;
  logic [31:0] power;
  logic [31:0] power_timestamp;
  logic        power_mark;

  bin_power u_power (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bin_valid       (bin_valid),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_index       (bin_index),
    .bin_re          (bin_re),
    .bin_im          (bin_im),
    .bin_timestamp   (bin_timestamp),
    .bin_mark        (bin_mark),
    .power_valid     (power_valid),
    .power_first     (power_first),
    .power_last      (power_last),
    .power_bin       (power_bin),
    .power           (power),
    .power_timestamp (power_timestamp),
    .power_mark      (power_mark)
  );

  // FLOORS AND DECISIONS
  localparam int FLOOR_FRACTION = 19;          // fraction bits of each floor

  logic [3:0]       floor_shift;
  logic [15:0]      guard;
  logic [9:0]       inband_offset;
  logic [9:0]       adj_offset;
  logic [7:0][31+FLOOR_FRACTION:0] floors;
  logic             decision_valid;
  logic             inband_decision;
  logic             adj_decision;
  logic             blank;
  logic             decision_mark;
  logic [31:0]      decision_timestamp;
  logic [9:0]       inband_level;
  logic [2:0]       strongest_bin;
  logic             overlong;

  noise_floor #(
    .FRACTION (FLOOR_FRACTION)
  ) u_floor (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .floor_shift     (floor_shift),
    .power_valid     (power_valid),
    .power_bin       (power_bin),
    .power           (power),
    .decision_valid  (decision_valid),
    .inband_decision (inband_decision),
    .blank           (blank),
    .overlong        (overlong),
    .floors          (floors)
  );

  band_detect #(
    .TAPS     (TAPS),
    .FRACTION (FLOOR_FRACTION)
  ) u_band (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .tx_active          (tx_active),
    .guard              (guard),
    .inband_offset      (inband_offset),
    .adj_offset         (adj_offset),
    .floors             (floors),
    .power_valid        (power_valid),
    .power_first        (power_first),
    .power_last         (power_last),
    .power_bin          (power_bin),
    .power              (power),
    .power_timestamp    (power_timestamp),
    .power_mark         (power_mark),
    .sample_read        (sample_read),
    .last_read          (last_read),
    .decision_valid     (decision_valid),
    .inband_decision    (inband_decision),
    .adj_decision       (adj_decision),
    .blank              (blank),
    .decision_mark      (decision_mark),
    .decision_timestamp (decision_timestamp),
    .inband_level       (inband_level),
    .strongest_bin      (strongest_bin)
  );

  // DECISION LATENCY CHECK
  // A frame whose samples were written without a pause of adc_valid is decided within 64
  // cycles of its first FIFO read. band_detect checks the 42 cycles from the last read on every
  // frame. The frame positions are followed here from the FIFO side, and the first read of
  // each complete frame waits in a short queue for its decision. These registers feed only the
  // assertion and go away with it in synthesis.
  logic [2:0]       read_position;
  logic [2:0]       read_position_q;
  logic [31:0]      cycle_q;
  logic [31:0]      first_read;
  logic [31:0]      first_read_q;
  logic             steady;
  logic             steady_q;
  logic             frame_read;
  logic [3:0][31:0] waiting_first_q;   // oldest at 0
  logic [3:0]       waiting_steady_q;
  logic [2:0]       waiting_count_q;
  logic [2:0]       waiting_slot;

  assign read_position = rd_word[24] ? 3'd0 : read_position_q;
  assign first_read = (read_position == 3'd0) ? cycle_q : first_read_q;
  assign steady = (read_position == 3'd0) || (steady_q && rd_steady);
  assign frame_read = sample_read && (read_position == 3'd7);
  assign waiting_slot = waiting_count_q - 3'(decision_valid);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle_q <= '0;
      read_position_q <= 3'd0;
      first_read_q <= '0;
      steady_q <= 1'b0;
      waiting_first_q <= '0;
      waiting_steady_q <= '0;
      waiting_count_q <= 3'd0;
    end else begin
      cycle_q <= cycle_q + 32'd1;
      if (sample_read) begin
        read_position_q <= read_position + 3'd1;
        first_read_q <= first_read;
        steady_q <= steady;
      end
      if (decision_valid) begin
        waiting_first_q <= {32'd0, waiting_first_q[3:1]};
        waiting_steady_q <= {1'b0, waiting_steady_q[3:1]};
      end
      if (frame_read) begin
        waiting_first_q[waiting_slot] <= first_read;
        waiting_steady_q[waiting_slot] <= steady;
      end
      waiting_count_q <= waiting_count_q + 3'(frame_read) - 3'(decision_valid);
    end
  end

  assert property (@(posedge clk) disable iff (!core_rst_n)
    !decision_valid || (waiting_count_q != 3'd0) && (!waiting_steady_q[0] || (cycle_q - waiting_first_q[0] <= 32'd64)));

  // PULSE DETECTOR
  logic [11:0] max_width;
  logic        log_enable;
  logic        mbist_restart;
  logic        record_valid;
  logic [31:0] record_word0;
  logic [31:0] record_word1;

  pulse_detector u_pulse (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .max_width          (max_width),
    .log_enable         (log_enable),
    .log_restart        (mbist_restart),
    .decision_valid     (decision_valid),
    .inband_decision    (inband_decision),
    .adj_decision       (adj_decision),
    .blank              (blank),
    .decision_mark      (decision_mark),
    .decision_timestamp (decision_timestamp),
    .inband_level       (inband_level),
    .strongest_bin      (strongest_bin),
    .overlong           (overlong),
    .record_valid       (record_valid),
    .record_word0       (record_word0),
    .record_word1       (record_word1)
  );

  // MBIST GROUP BUSES
  logic             mbist_active;
  logic             bist_enable;
  logic             bist_clear;
  logic [2:0]       bist_write;
  logic [2:0]       bist_read;
  logic [2:0][8:0]  bist_address;
  logic [2:0][31:0] bist_wdata;
  logic [2:0]       bist_compare;
  logic [2:0][31:0] bist_expect;
  logic [7:0]       bank_fail;
  logic [1:0]       log_fail;
  logic [9:0]       fail_bits;

  // PULSE LOG
  logic        engine_read;
  logic [8:0]  engine_read_entry;
  logic [63:0] engine_data;
  logic        engine_data_valid;
  logic        log_read;
  logic [9:0]  log_address;
  logic        log_ack;
  logic [31:0] log_rdata;
  logic [8:0]  write_entry;
  logic [15:0] log_count;
  logic        record_written_unused;

  pulse_log u_log (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .mbist_active      (mbist_active),
    .restart           (mbist_restart),
    .record_valid      (record_valid),
    .record_word0      (record_word0),
    .record_word1      (record_word1),
    .engine_read       (engine_read),
    .engine_entry      (engine_read_entry),
    .engine_data       (engine_data),
    .engine_data_valid (engine_data_valid),
    .host_read         (log_read),
    .host_address      (log_address),
    .host_ack          (log_ack),
    .host_rdata        (log_rdata),
    .write_entry       (write_entry),
    .log_count         (log_count),
    .record_written    (record_written_unused),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write[2]),
    .bist_read         (bist_read[2]),
    .bist_address      (bist_address[2]),
    .bist_wdata        (bist_wdata[2]),
    .bist_compare      (bist_compare[2]),
    .bist_expect       (bist_expect[2]),
    .bist_clear        (bist_clear),
    .bist_fail         (log_fail)
  );

  // HISTOGRAM ENGINE
  logic             enable;
  logic [23:0]      search_interval;
  logic [7:0]       bank_read_enable;
  logic [7:0][8:0]  bank_read_address;
  logic [7:0]       bank_increment;
  logic [7:0]       bank_decrement;
  logic             clear_enable;
  logic [8:0]       clear_address;
  logic [7:0][15:0] bank_read_data;
  logic             search_start;
  logic             search_valid;
  logic [8:0]       search_address;
  logic             search_done;
  logic [7:0]       search_match;
  logic [15:0]      search_count;
  logic             clear_running;
  logic             search_running;
  logic             update_running;
  logic [8:0]       engine_entry;
  logic [8:0]       window_count;
  logic [15:0]      restarts;
  logic [7:0]       update_max;
  logic             update_max_clear;
  logic [8:0]       chirp_count;
  logic             hist_read;
  logic [11:0]      hist_index;
  logic             hist_ack;
  logic [15:0]      hist_rdata;

  hist_update u_update (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .enable            (enable),
    .search_interval   (search_interval),
    .mbist_active      (mbist_active),
    .restart           (mbist_restart),
    .write_entry       (write_entry),
    .log_read          (engine_read),
    .log_entry         (engine_read_entry),
    .log_data          (engine_data),
    .log_data_valid    (engine_data_valid),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_increment    (bank_increment),
    .bank_decrement    (bank_decrement),
    .clear_enable      (clear_enable),
    .clear_address     (clear_address),
    .bank_read_data    (bank_read_data),
    .search_start      (search_start),
    .search_valid      (search_valid),
    .search_address    (search_address),
    .search_done       (search_done),
    .clear_running     (clear_running),
    .search_running    (search_running),
    .update_running    (update_running),
    .engine_entry      (engine_entry),
    .window_count      (window_count),
    .restarts          (restarts),
    .update_max        (update_max),
    .update_max_clear  (update_max_clear),
    .chirp_count       (chirp_count),
    .hist_read         (hist_read),
    .hist_index        (hist_index),
    .hist_ack          (hist_ack),
    .hist_rdata        (hist_rdata)
  );

  // HISTOGRAM BANKS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    hist_bank u_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .mbist_active  (mbist_active),
      .read_enable   (bank_read_enable[b]),
      .read_address  (bank_read_address[b]),
      .rmw_increment (bank_increment[b]),
      .rmw_decrement (bank_decrement[b]),
      .clear_enable  (clear_enable),
      .clear_address (clear_address),
      .read_data     (bank_read_data[b]),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write[b / 4]),
      .bist_read     (bist_read[b / 4]),
      .bist_address  (bist_address[b / 4]),
      .bist_wdata    (bist_wdata[b / 4][15:0]),
      .bist_compare  (bist_compare[b / 4]),
      .bist_expect   (bist_expect[b / 4][15:0]),
      .bist_clear    (bist_clear),
      .bist_fail     (bank_fail[b])
    );
  end

  // SEARCH
  logic [7:0][31:0] type_control;
  logic [7:0][31:0] pri_window;
  logic [7:0][31:0] stagger_window;
  logic [7:0][31:0] thresholds;

  hist_search u_search (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .search_start   (search_start),
    .search_valid   (search_valid),
    .search_address (search_address),
    .bank_data      (bank_read_data),
    .type_control   (type_control),
    .pri_window     (pri_window),
    .stagger_window (stagger_window),
    .thresholds     (thresholds),
    .chirp_count    (chirp_count),
    .search_done    (search_done),
    .search_match   (search_match),
    .search_count   (search_count)
  );

  // REGISTERS
  reg_block #(
    .TAPS (TAPS)
  ) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .irq              (irq),
    .enable           (enable),
    .log_enable       (log_enable),
    .search_interval  (search_interval),
    .guard            (guard),
    .floor_shift      (floor_shift),
    .inband_offset    (inband_offset),
    .adj_offset       (adj_offset),
    .max_width        (max_width),
    .type_control     (type_control),
    .pri_window       (pri_window),
    .stagger_window   (stagger_window),
    .thresholds       (thresholds),
    .clear_running    (clear_running),
    .search_running   (search_running),
    .update_running   (update_running),
    .sample_count     (sample_count),
    .write_entry      (write_entry),
    .log_count        (log_count),
    .engine_entry     (engine_entry),
    .window_count     (window_count),
    .restarts         (restarts),
    .update_max       (update_max),
    .update_max_clear (update_max_clear),
    .search_count     (search_count),
    .search_done      (search_done),
    .search_match     (search_match),
    .chirp_count      (chirp_count),
    .mbist_active     (mbist_active),
    .mbist_done       (mbist_done),
    .fail_bits        (fail_bits),
    .log_read         (log_read),
    .log_address      (log_address),
    .log_ack          (log_ack),
    .log_rdata        (log_rdata),
    .hist_read        (hist_read),
    .hist_index       (hist_index),
    .hist_ack         (hist_ack),
    .hist_rdata       (hist_rdata),
    .coef_write       (coef_write),
    .coef_address     (coef_address),
    .coef_wdata       (coef_wdata),
    .coef_rdata       (coef_rdata)
  );

  // MEMORY BIST
  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .mbist_en     (mbist_en),
    .bank_fail    (bank_fail),
    .log_fail     (log_fail),
    .mbist_active (mbist_active),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .restart      (mbist_restart),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_wdata   (bist_wdata),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .fail_bits    (fail_bits),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

endmodule
