module idle_band_detect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tx_active,
  input  logic [15:0]      guard,
  input  logic [9:0]       inband_offset,
  input  logic [9:0]       adj_offset,
  input  logic [7:0][50:0] floors,        // 32 integer and 19 fraction bits
  input  logic             power_valid,
  input  logic [31:0]      power_timestamp,
  input  logic             power_mark,
  input  logic             sample_read,
  input  logic             last_read,
  input  logic             power_first_a,
  input  logic             power_first_b,
  input  logic             power_last_a,
  input  logic             power_last_b,
  input  logic [2:0]       power_bin_a,
  input  logic [2:0]       power_bin_b,
  input  logic [31:0]      power_a,
  input  logic [31:0]      power_b
);

  logic             scan_en;
  logic             first_q = 1'b1;

  logic             decision_valid_a, decision_valid_b;
  logic             inband_decision_a, inband_decision_b;
  logic             adj_decision_a, adj_decision_b;
  logic             blank_a, blank_b;
  logic             decision_mark_a, decision_mark_b;
  logic [31:0]      decision_timestamp_a, decision_timestamp_b;
  logic [9:0]       inband_level_a, inband_level_b;
  logic [2:0]       strongest_bin_a, strongest_bin_b;

  assign scan_en = 1'b0;

  always_ff @(posedge clk) first_q <= 1'b0;

  // INPUTS
  // The two copies see the same power whenever power_valid is high, and any
  // two values otherwise.
  always_comb begin
    if (first_q) begin
      assume (!rst_n);
    end
    if (power_valid) begin
      assume (power_first_a == power_first_b);
      assume (power_last_a == power_last_b);
      assume (power_bin_a == power_bin_b);
      assume (power_a == power_b);
    end
  end

  // UNITS
  band_detect_new_enable u_a (
    .*,
    .power_first        (power_first_a),
    .power_last         (power_last_a),
    .power_bin          (power_bin_a),
    .power              (power_a),
    .decision_valid     (decision_valid_a),
    .inband_decision    (inband_decision_a),
    .adj_decision       (adj_decision_a),
    .blank              (blank_a),
    .decision_mark      (decision_mark_a),
    .decision_timestamp (decision_timestamp_a),
    .inband_level       (inband_level_a),
    .strongest_bin      (strongest_bin_a)
  );

  band_detect_new_enable u_b (
    .*,
    .power_first        (power_first_b),
    .power_last         (power_last_b),
    .power_bin          (power_bin_b),
    .power              (power_b),
    .decision_valid     (decision_valid_b),
    .inband_decision    (inband_decision_b),
    .adj_decision       (adj_decision_b),
    .blank              (blank_b),
    .decision_mark      (decision_mark_b),
    .decision_timestamp (decision_timestamp_b),
    .inband_level       (inband_level_b),
    .strongest_bin      (strongest_bin_b)
  );

  // OUTPUTS
  always_comb begin
    assert (decision_valid_a == decision_valid_b);
    assert (inband_decision_a == inband_decision_b);
    assert (adj_decision_a == adj_decision_b);
    assert (blank_a == blank_b);
    assert (decision_mark_a == decision_mark_b);
    assert (decision_timestamp_a == decision_timestamp_b);
    assert (inband_level_a == inband_level_b);
    assert (strongest_bin_a == strongest_bin_b);
  end

  // STATE
  // Every register is equal, since the gates load both copies on the same
  // edges with the same data. Stating it lets the proof close in one step.
  always_comb begin
    assert (u_a.inband_sum_q == u_b.inband_sum_q);
    assert (u_a.adj_sum_q == u_b.adj_sum_q);
    assert (u_a.peak_power_q == u_b.peak_power_q);
    assert (u_a.peak_bin_q == u_b.peak_bin_q);
    assert (u_a.timestamp_q == u_b.timestamp_q);
    assert (u_a.mark_q == u_b.mark_q);
    assert (u_a.inband_floor_q == u_b.inband_floor_q);
    assert (u_a.adj_floor_q == u_b.adj_floor_q);
    assert (u_a.inband_floor_level_q == u_b.inband_floor_level_q);
    assert (u_a.adj_floor_level_q == u_b.adj_floor_level_q);
    assert (u_a.inband_threshold_q == u_b.inband_threshold_q);
    assert (u_a.adj_threshold_q == u_b.adj_threshold_q);
    assert (u_a.inband_level_q == u_b.inband_level_q);
    assert (u_a.adj_level_q == u_b.adj_level_q);
    assert (u_a.inband_decision_q == u_b.inband_decision_q);
    assert (u_a.adj_decision_q == u_b.adj_decision_q);
    assert (u_a.finish_q == u_b.finish_q);
    assert (u_a.tx_q == u_b.tx_q);
    assert (u_a.guard_q == u_b.guard_q);
    assert (u_a.tx_blank_q == u_b.tx_blank_q);
    assert (u_a.mark_count_q == u_b.mark_count_q);
    assert (u_a.own_reads_q == u_b.own_reads_q);
    assert (u_a.frame_own_q == u_b.frame_own_q);
    assert (u_a.own_history_q == u_b.own_history_q);
    assert (u_a.own_count_q == u_b.own_count_q);
  end

endmodule
