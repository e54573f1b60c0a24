// Pulse start and end detection with the record fields of the pulse log.
module pulse_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] max_width,
  input  logic        log_enable,
  input  logic        log_restart,
  input  logic        decision_valid,
  input  logic        inband_decision,
  input  logic        adj_decision,
  input  logic        blank,
  input  logic        decision_mark,
  input  logic [31:0] decision_timestamp,
  input  logic [9:0]  inband_level,
  input  logic [2:0]  strongest_bin,
  output logic        overlong,
  output logic        record_valid,
  output logic [31:0] record_word0,
  output logic [31:0] record_word1
);

  localparam logic [17:0] BREAK_DISTANCE = 18'd204800;

  logic [11:0] width_limit;
  logic        detect;
  logic        open_q;
  logic        overlong_q;
  logic        break_pending_q;
  logic        open_next;
  logic        overlong_next;
  logic        start;
  logic        extend;
  logic        close;
  logic        logged;
  logic [11:0] width_next;
  logic        long_gap;

  logic        pulse_clk;
  logic [31:0] start_timestamp_q;
  logic [11:0] width_q;
  logic [9:0]  peak_q;
  logic [2:0]  start_bin_q;
  logic [2:0]  end_bin_q;
  logic        adj_seen_q;
  logic [17:0] pulse_distance_q;            // distance from the previous logged start

  logic        distance_clk;
  logic [17:0] distance_q;                  // samples from the previous logged start to this frame
  logic [17:0] distance_next;

  logic        record_clk;
  logic        record_valid_q;
  logic [31:0] record_word0_q;
  logic [31:0] record_word1_q;

  assign width_limit = (max_width == 12'd0) ? 12'd1 : max_width;
  assign detect = inband_decision && !blank;
  assign width_next = width_q + 12'd1;
  assign long_gap = (pulse_distance_q >= BREAK_DISTANCE);

  // RESET OPEN GATES
  // Gates stay open in reset so that the banks load their reset values even
  // in a two-state simulation that starts with the reset already low.
  logic reset_open;

  assign reset_open = !rst_n;

  // PULSE STATE
  always_comb begin
    open_next = open_q;
    overlong_next = overlong_q;
    start = 1'b0;
    extend = 1'b0;
    close = 1'b0;
    if (decision_valid) begin
      if (decision_mark) begin
        open_next = 1'b0;
        overlong_next = 1'b0;
      end else if (open_q) begin
        if (!detect) begin
          // A pulse as wide as a MAX_WIDTH lowered while it was open closes without a record.
          open_next = 1'b0;
          close = (width_q < width_limit);
        end else if (width_next >= width_limit) begin
          open_next = 1'b0;
          overlong_next = 1'b1;
        end else begin
          extend = 1'b1;
        end
      end else if (overlong_q) begin
        if (!detect) begin
          overlong_next = 1'b0;
        end
      end else if (detect) begin
        if (width_limit == 12'd1) begin
          overlong_next = 1'b1;
        end else begin
          open_next = 1'b1;
          start = 1'b1;
        end
      end
    end
  end

  assign logged = close && log_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      overlong_q <= 1'b0;
      break_pending_q <= 1'b1;
    end else begin
      open_q <= open_next;
      overlong_q <= overlong_next;
      if (log_restart || (decision_valid && decision_mark)) begin
        break_pending_q <= 1'b1;
      end else if (logged) begin
        break_pending_q <= 1'b0;
      end
    end
  end

  assign overlong = overlong_q;

  // PULSE FIELDS
  clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (reset_open || start || extend),
    .test_enable (scan_en),
    .gated_clk   (pulse_clk)
  );

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_timestamp_q <= '0;
      width_q <= '0;
      peak_q <= '0;
      start_bin_q <= 3'd0;
      end_bin_q <= 3'd0;
      adj_seen_q <= 1'b0;
      pulse_distance_q <= '0;
    end else begin
      if (start) begin
        start_timestamp_q <= decision_timestamp;
        width_q <= 12'd1;
        peak_q <= inband_level;
        start_bin_q <= strongest_bin;
        end_bin_q <= strongest_bin;
        adj_seen_q <= adj_decision;
        pulse_distance_q <= distance_q;
      end else begin
        width_q <= width_next;
        if (inband_level > peak_q) begin
          peak_q <= inband_level;
        end
        end_bin_q <= strongest_bin;
        adj_seen_q <= adj_seen_q || adj_decision;
      end
    end
  end

  // DISTANCE COUNTER
  // Frames without a mark between them are eight samples apart, and a mark
  // forces the break anyway, so counting frames gives the exact distance.
  always_comb begin
    if (logged) begin
      distance_next = 18'({width_q, 3'b000}) + 18'd8;
    end else if (distance_q >= BREAK_DISTANCE - 18'd8) begin
      distance_next = BREAK_DISTANCE;
    end else begin
      distance_next = distance_q + 18'd8;
    end
  end

  clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (reset_open || decision_valid),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_q <= BREAK_DISTANCE;
    end else begin
      distance_q <= distance_next;
    end
  end

  // RECORD
  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (reset_open || logged),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_word0_q <= '0;
      record_word1_q <= '0;
    end else begin
      record_word0_q <= start_timestamp_q;
      record_word1_q <= {break_pending_q || long_gap, adj_seen_q, 2'b00, peak_q,
                         start_bin_q, end_bin_q, width_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
    end else begin
      record_valid_q <= logged;
    end
  end

  assign record_valid = record_valid_q;
  assign record_word0 = record_word0_q;
  assign record_word1 = record_word1_q;

endmodule
