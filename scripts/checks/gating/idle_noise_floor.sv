module idle_noise_floor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  floor_shift,
  input  logic        power_valid,
  input  logic        decision_valid,
  input  logic        inband_decision,
  input  logic        blank,
  input  logic        overlong,
  input  logic [2:0]  power_bin_a,
  input  logic [2:0]  power_bin_b,
  input  logic [31:0] power_a,
  input  logic [31:0] power_b
);

  logic             scan_en;
  logic             first_q = 1'b1;

  logic [7:0][32:0] floors_a, floors_b;   // 32 integer bits and one fraction bit
  logic [7:0][32:0] candidates_a, candidates_b;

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
      assume (power_bin_a == power_bin_b);
      assume (power_a == power_b);
    end
  end

  // UNITS
  // One fraction bit in place of 19, as in miter_noise_floor.
  noise_floor_new_enable #(
    .FRACTION (1)
  ) u_a (
    .*,
    .power_bin (power_bin_a),
    .power     (power_a),
    .floors     (floors_a),
    .candidates (candidates_a)
  );

  noise_floor_new_enable #(
    .FRACTION (1)
  ) u_b (
    .*,
    .power_bin (power_bin_b),
    .power     (power_b),
    .floors     (floors_b),
    .candidates (candidates_b)
  );

  // OUTPUTS
  always_comb begin
    assert (floors_a == floors_b);
    assert (candidates_a == candidates_b);
  end

endmodule
