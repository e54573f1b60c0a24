module miter_noise_floor (
  input  logic        clk,                 // free in every solver step
  input  logic        rst_n_next,
  input  logic [3:0]  floor_shift_next,
  input  logic        power_valid_next,
  input  logic [2:0]  power_bin_next,
  input  logic [31:0] power_next,
  input  logic        decision_valid_next,
  input  logic        inband_decision_next,
  input  logic        blank_next,
  input  logic        overlong_next
);

  logic             rst_n = 1'b0;  // both copies start in reset
  logic             started_q = 1'b0;
  logic [3:0]       floor_shift;
  logic             power_valid, decision_valid, inband_decision, blank, overlong;
  logic [2:0]       power_bin;
  logic [31:0]      power;
  logic             scan_en;

  logic [7:0][32:0] floors_old, floors_new;   // 32 integer bits and one fraction bit
  logic [7:0][32:0] candidates_old, candidates_new;

  // INPUTS
  // Inputs change just after a rising clock edge, as they do when flops drive
  // them, so that the gate's latch sees them settled while it is open.
  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    floor_shift <= floor_shift_next;
    power_valid <= power_valid_next;
    power_bin <= power_bin_next;
    power <= power_next;
    decision_valid <= decision_valid_next;
    inband_decision <= inband_decision_next;
    blank <= blank_next;
    overlong <= overlong_next;
  end

  assign scan_en = 1'b0;

  // UNITS
  // One fraction bit in place of 19. No enable, valid bit or bin select reads a floor or
  // power bit, so gating that holds at one width holds at every width; with 19 bits the
  // solver took from 3 to over 25 minutes.
  noise_floor_old_latch #(
    .FRACTION (1)
  ) u_old (
    .*,
    .floors     (floors_old),
    .candidates (candidates_old)
  );

  noise_floor_new_latch #(
    .FRACTION (1)
  ) u_new (
    .*,
    .floors     (floors_new),
    .candidates (candidates_new)
  );

  // OUTPUTS
  always_ff @(posedge clk) started_q <= 1'b1;

  always_comb begin
    if (started_q) begin
      assert (floors_old == floors_new);
      assert (candidates_old == candidates_new);
    end
  end

endmodule
