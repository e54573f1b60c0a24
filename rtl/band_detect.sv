// In-band and adjacent power against the floors, transmit blanking and the decision timing.
module band_detect #(
  parameter int TAPS = 3,
  parameter int FRACTION = 19
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             tx_active,
  input  logic [15:0]      guard,
  input  logic [9:0]       inband_offset,
  input  logic [9:0]       adj_offset,
  input  logic [7:0][31+FRACTION:0] floors,
  input  logic             power_valid,
  input  logic             power_first,
  input  logic             power_last,
  input  logic [2:0]       power_bin,
  input  logic [31:0]      power,
  input  logic [31:0]      power_timestamp,
  input  logic             power_mark,
  input  logic             sample_read,
  input  logic             last_read,
  output logic             decision_valid,
  output logic             inband_decision,
  output logic             adj_decision,
  output logic             blank,
  output logic             decision_mark,
  output logic [31:0]      decision_timestamp,
  output logic [9:0]       inband_level,
  output logic [2:0]       strongest_bin
);

  // Cycles from the last power of a frame to its decision. With the filter and
  // the FFT this puts the decision 42 cycles after the read of the frame's last sample.
  localparam int FINISH_STAGES = 5;

  logic                     inband_bin;
  logic                     inband_clk;
  logic                     adj_clk;
  logic                     peak_clk;
  logic                     stamp_clk;
  logic [33:0]              inband_sum_q;
  logic [33:0]              adj_sum_q;
  logic [31:0]              peak_power_q;
  logic [2:0]               peak_bin_q;
  logic                     stronger;
  logic [31:0]              timestamp_q;
  logic                     mark_q;

  logic [9:0]               inband_level_q;
  logic [9:0]               adj_level_q;
  logic                     inband_decision_q;
  logic                     adj_decision_q;
  logic [FINISH_STAGES-1:0] finish_q;

  logic [33+FRACTION:0]     inband_floor_sum;
  logic [33+FRACTION:0]     adj_floor_sum;
  logic [33:0]              inband_floor_q;
  logic [33:0]              adj_floor_q;
  logic [9:0]               inband_floor_level_q;
  logic [9:0]               adj_floor_level_q;
  logic [10:0]              inband_threshold_q;
  logic [10:0]              adj_threshold_q;

  logic [63:0]              tx_q;                // tx_q[k] is tap k + 1
  logic [63:0]              tx_next;
  logic [15:0]              guard_q;
  logic [15:0]              guard_next;
  logic                     tx_blank_q;
  logic [2:0]               mark_count_q;        // frames still blanked after a mark

  logic [4:0]               own_reads_q;         // reads still tagged after tx_active
  logic                     own_read;
  logic                     own_push;
  logic                     frame_own_q;
  logic                     own_clk;
  logic [41:0]              own_history_q;       // own flag of each frame, last read to decision
  logic [2:0]               own_count_q;         // frames still blanked after an own frame

  // lg(x) = 16 e + f
  function automatic logic [9:0] level_of(input logic [33:0] x);
    logic [33:0] above;
    logic [5:0]  exponent;
    logic [3:0]  fraction;
    logic [37:0] padded;
    above[33] = 1'b0;
    for (int i = 32; i >= 0; i--) begin
      above[i] = above[i+1] | x[i+1];
    end
    padded = {x, 4'b0000};
    exponent = '0;
    fraction = '0;
    for (int i = 0; i < 34; i++) begin
      if (x[i] && !above[i]) begin
        exponent = exponent | 6'(i);
        fraction = fraction | padded[i +: 4];
      end
    end
    level_of = {exponent, fraction};
  endfunction

  // RESET OPEN GATES
  // Gates stay open in reset so that the banks load their reset values even
  // in a two-state simulation that starts with the reset already low.
  logic reset_open;

  assign reset_open = !rst_n;

  // BAND SUMS AND STRONGEST BIN
  assign inband_bin = power_bin[2] ^ power_bin[1];
  assign stronger = (power > peak_power_q) || ((power == peak_power_q) && (power_bin < peak_bin_q));

  clock_gate u_inband_gate (
    .clk         (clk),
    .enable      (reset_open || power_valid && (power_first || inband_bin)),
    .test_enable (scan_en),
    .gated_clk   (inband_clk)
  );

  always_ff @(posedge inband_clk or negedge rst_n) begin
    if (!rst_n) begin
      inband_sum_q <= '0;
    end else begin
      if (power_first) begin
        inband_sum_q <= inband_bin ? 34'(power) : 34'd0;
      end else begin
        inband_sum_q <= inband_sum_q + 34'(power);
      end
    end
  end

  clock_gate u_adj_gate (
    .clk         (clk),
    .enable      (reset_open || power_valid && (power_first || !inband_bin)),
    .test_enable (scan_en),
    .gated_clk   (adj_clk)
  );

  always_ff @(posedge adj_clk or negedge rst_n) begin
    if (!rst_n) begin
      adj_sum_q <= '0;
    end else begin
      if (power_first) begin
        adj_sum_q <= inband_bin ? 34'd0 : 34'(power);
      end else begin
        adj_sum_q <= adj_sum_q + 34'(power);
      end
    end
  end

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (reset_open || power_valid && (power_first || stronger)),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_power_q <= '0;
      peak_bin_q <= 3'd0;
    end else begin
      peak_power_q <= power;
      peak_bin_q <= power_bin;
    end
  end

  clock_gate u_stamp_gate (
    .clk         (clk),
    .enable      (reset_open || power_valid && power_last),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp_q <= '0;
      mark_q <= 1'b0;
    end else begin
      timestamp_q <= power_timestamp;
      mark_q <= power_mark;
    end
  end

  // THRESHOLDS
  // The floors are summed with their fraction bits and cut to integers once, so that four
  // floors under one unit each do not sum to zero.
  assign inband_floor_sum = (34+FRACTION)'(floors[2]) + (34+FRACTION)'(floors[3]) +
                            (34+FRACTION)'(floors[4]) + (34+FRACTION)'(floors[5]);
  assign adj_floor_sum = (34+FRACTION)'(floors[0]) + (34+FRACTION)'(floors[1]) +
                         (34+FRACTION)'(floors[6]) + (34+FRACTION)'(floors[7]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inband_floor_q <= '0;
      adj_floor_q <= '0;
      inband_floor_level_q <= '0;
      adj_floor_level_q <= '0;
      inband_threshold_q <= '0;
      adj_threshold_q <= '0;
    end else begin
      inband_floor_q <= inband_floor_sum[33+FRACTION:FRACTION];
      adj_floor_q <= adj_floor_sum[33+FRACTION:FRACTION];
      inband_floor_level_q <= level_of(inband_floor_q);
      adj_floor_level_q <= level_of(adj_floor_q);
      inband_threshold_q <= 11'(inband_floor_level_q) + 11'(inband_offset);
      adj_threshold_q <= 11'(adj_floor_level_q) + 11'(adj_offset);
    end
  end

  // DECISIONS
  // Levels and decisions track the sums, which hold still from the last power
  // of a frame until the first power of the next, well past the decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inband_level_q <= '0;
      adj_level_q <= '0;
      inband_decision_q <= 1'b0;
      adj_decision_q <= 1'b0;
      finish_q <= '0;
    end else begin
      inband_level_q <= level_of(inband_sum_q);
      adj_level_q <= level_of(adj_sum_q);
      inband_decision_q <= (11'(inband_level_q) >= inband_threshold_q);
      adj_decision_q <= (11'(adj_level_q) >= adj_threshold_q);
      finish_q <= {finish_q[FINISH_STAGES-2:0], power_valid && power_last};
    end
  end

  // TRANSMIT MASK
  assign tx_next = {tx_q[62:0], tx_active};

  always_comb begin
    if (tx_q[63]) begin
      guard_next = guard;
    end else if (guard_q != 16'd0) begin
      guard_next = guard_q - 16'd1;
    end else begin
      guard_next = 16'd0;
    end
  end

  // tx_blank_q is registered from next-state values, so in each cycle it
  // covers taps 42 to 64 and the guard counter of that same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_q <= '0;
      guard_q <= '0;
      tx_blank_q <= 1'b0;
    end else begin
      tx_q <= tx_next;
      guard_q <= guard_next;
      tx_blank_q <= (tx_next[63:41] != 23'd0) || (guard_next != 16'd0);
    end
  end

  // MARK BLANKING
  // A marked frame and the TAPS - 1 frames after it reach back over the gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_count_q <= 3'd0;
    end else begin
      if (decision_valid) begin
        if (mark_q) begin
          mark_count_q <= 3'(TAPS - 1);
        end else if (mark_count_q != 3'd0) begin
          mark_count_q <= mark_count_q - 3'd1;
        end
      end
    end
  end

  // OWN SAMPLES
  // Samples of our own transmission can be read long after tx_active falls, since the stream
  // may pause. They are tagged by counting reads, not cycles: at most 8 words wait in the FIFO
  // and at most 17 samples taken before tx_active falls are still to be written (16 held by
  // the ADC and one taken within the clk cycle). The count resets full, because tx_active is
  // not seen during the core reset and the ADC may still hold our samples after it.
  localparam int OWN_READS = 25;

  assign own_read = sample_read && (tx_active || (own_reads_q != 5'd0));
  assign own_push = last_read && (frame_own_q || own_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_reads_q <= 5'(OWN_READS);
      frame_own_q <= 1'b0;
    end else begin
      if (tx_active) begin
        own_reads_q <= 5'(OWN_READS);
      end else if (sample_read && (own_reads_q != 5'd0)) begin
        own_reads_q <= own_reads_q - 5'd1;
      end
      if (last_read) begin
        frame_own_q <= 1'b0;
      end else if (own_read) begin
        frame_own_q <= 1'b1;
      end
    end
  end

  // The flag of a frame travels beside it from its last read to its decision, 42 cycles.
  clock_gate u_own_gate (
    .clk         (clk),
    .enable      (reset_open || own_push || (own_history_q != 42'd0)),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_history_q <= '0;
    end else begin
      own_history_q <= {own_history_q[40:0], own_push};
    end
  end

  // A frame with an own sample and the TAPS - 1 frames after it reach back to it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_count_q <= 3'd0;
    end else begin
      if (decision_valid) begin
        if (own_history_q[41]) begin
          own_count_q <= 3'(TAPS - 1);
        end else if (own_count_q != 3'd0) begin
          own_count_q <= own_count_q - 3'd1;
        end
      end
    end
  end

  assign decision_valid = finish_q[FINISH_STAGES-1];
  assign inband_decision = inband_decision_q;
  assign adj_decision = adj_decision_q;
  assign blank = tx_blank_q || mark_q || (mark_count_q != 3'd0) || own_history_q[41] || (own_count_q != 3'd0);
  assign decision_mark = mark_q;
  assign decision_timestamp = timestamp_q;
  assign inband_level = inband_level_q;
  assign strongest_bin = peak_bin_q;

  // DECISION OFFSET CHECK
  // The history feeds only the assertion and goes away with it in synthesis.
  logic [41:0] read_history_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history_q <= '0;
    end else begin
      read_history_q <= {read_history_q[40:0], last_read};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) decision_valid == read_history_q[41]);

endmodule
