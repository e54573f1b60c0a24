// Eight per-bin noise floor trackers with freeze on detection and blanking.
module noise_floor #(
  parameter int FRACTION = 19
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      floor_shift,
  input  logic            power_valid,
  input  logic [2:0]      power_bin,
  input  logic [31:0]     power,
  input  logic            decision_valid,
  input  logic            inband_decision,
  input  logic            blank,
  input  logic            overlong,
  output logic [7:0][31+FRACTION:0] floors
);

  // Floors keep FRACTION bits below the 32 integer bits, so that the shifted
  // step does not round a floor down to zero under weak noise.
  localparam int WIDTH = 32 + FRACTION;

  logic [3:0]         shift;
  logic [7:0][WIDTH-1:0] candidate_bus;

  logic               delta_valid_q;
  logic [2:0]         delta_bin_q;
  logic [WIDTH-1:0]   delta_floor_q;
  logic [WIDTH:0]     delta_q;                   // power minus floor, signed

  logic               step_valid_q;
  logic [2:0]         step_bin_q;
  logic [WIDTH-1:0]   step_floor_q;
  logic [WIDTH-1:0]   step_q;                    // delta shifted right, low bits
  logic [WIDTH:0]     shifted;

  logic               low_valid_q;
  logic [2:0]         low_bin_q;
  logic [24:0]        low_sum_q;                 // carry and low half of the candidate
  logic [WIDTH-25:0]  high_floor_q;
  logic [WIDTH-25:0]  high_step_q;
  logic [WIDTH-1:0]   candidate;

  logic               commit;
  logic               floor_clk;
  logic               delta_clk;
  logic               step_clk;
  logic               low_clk;
  logic [7:0][WIDTH-1:0] floor_q;

  // RESET OPEN GATES
  // Gates stay open in reset so that the banks load their reset values even
  // in a two-state simulation that starts with the reset already low.
  logic reset_open;

  assign reset_open = !rst_n;

  // CANDIDATE FLOORS
  // Each bin's next floor is prepared as its power arrives and is taken only
  // at the decision. The final add is split in halves over two cycles.
  assign shift = (floor_shift == 4'd0) ? 4'd1 : floor_shift;

  // Each stage's data loads only with its valid bit, so that the subtracter and
  // the shifter hold still between bins. Every reader is behind the valid bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid_q <= 1'b0;
      step_valid_q <= 1'b0;
      low_valid_q <= 1'b0;
    end else begin
      delta_valid_q <= power_valid;
      step_valid_q <= delta_valid_q;
      low_valid_q <= step_valid_q;
    end
  end

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (reset_open || power_valid),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_bin_q <= 3'd0;
      delta_floor_q <= '0;
      delta_q <= '0;
    end else begin
      delta_bin_q <= power_bin;
      delta_floor_q <= floor_q[power_bin];
      delta_q <= {1'b0, power, FRACTION'(0)} - {1'b0, floor_q[power_bin]};
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (reset_open || delta_valid_q),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_bin_q <= 3'd0;
      step_floor_q <= '0;
      step_q <= '0;
    end else begin
      step_bin_q <= delta_bin_q;
      step_floor_q <= delta_floor_q;
      step_q <= shifted[WIDTH-1:0];
    end
  end

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (reset_open || step_valid_q),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_bin_q <= 3'd0;
      low_sum_q <= '0;
      high_floor_q <= '0;
      high_step_q <= '0;
    end else begin
      low_bin_q <= step_bin_q;
      low_sum_q <= 25'(step_floor_q[23:0]) + 25'(step_q[23:0]);
      high_floor_q <= step_floor_q[WIDTH-1:24];
      high_step_q <= step_q[WIDTH-1:24];
    end
  end

  // The sum fits WIDTH bits, so the low WIDTH bits of the shifted delta are enough.
  assign shifted = $signed(delta_q) >>> shift;
  assign candidate = {high_floor_q + high_step_q + (WIDTH-24)'(low_sum_q[24]), low_sum_q[23:0]};

  for (genvar b = 0; b < 8; b++) begin : g_candidate
    logic        candidate_clk;
    logic [WIDTH-1:0] candidate_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset_open || low_valid_q && (low_bin_q == 3'(b))),
      .test_enable (scan_en),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_q <= '1;
      end else begin
        candidate_q <= candidate;
      end
    end

    assign candidate_bus[b] = candidate_q;
  end

  // FLOOR UPDATE
  // In the overlong state the floors follow every unblanked frame, so that a
  // lasting rise of the noise cannot hold the detection high for ever.
  assign commit = decision_valid && !blank && (!inband_decision || overlong);

  clock_gate u_floor_gate (
    .clk         (clk),
    .enable      (reset_open || commit),
    .test_enable (scan_en),
    .gated_clk   (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_q <= '1;
    end else begin
      floor_q <= candidate_bus;
    end
  end

  assign floors = floor_q;

endmodule
