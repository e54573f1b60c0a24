// Eight-word Gray-pointer FIFO that carries ADC samples from adc_clk to clk.
module sample_fifo (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        adc_valid,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic [24:0] rd_word,
  output logic        rd_steady                // word written one adc_clk after the one before
);

  logic        wr_reset_in_n;
  logic        wr_rst_n;
  logic [24:0] word_q [8];                  // {mark, q, i}, not reset
  logic [3:0]  wr_bin_q;
  logic [3:0]  wr_gray_q;
  logic [3:0]  wr_bin_next;
  logic        mark_q;                      // next word written carries the mark
  logic [3:0]  rd_gray_sync;
  logic        full;
  logic        write;

  logic [3:0]  rd_bin_q;
  logic [3:0]  rd_gray_q;
  logic [3:0]  rd_bin_next;
  logic [3:0]  wr_gray_sync;
  logic        adc_running;
  logic        read;

  // WRITE SIDE RESET
  assign wr_reset_in_n = rst_n & adc_rst_n;

  reset_sync u_wr_reset (
    .clk        (adc_clk),
    .rst_n      (wr_reset_in_n),
    .test_mode  (test_mode),
    .sync_rst_n (wr_rst_n)
  );

  // POINTER CROSSINGS
  sync_2ff #(
    .STAGES (2),
    .WIDTH  (4)
  ) u_rd_gray_sync (
    .clk      (adc_clk),
    .rst_n    (wr_rst_n),
    .data_in  (rd_gray_q),
    .data_out (rd_gray_sync)
  );

  // The write pointer copy has two stages more than the flush, so a pointer
  // caught in mid-reset always arrives after the flush has closed the read side.
  sync_2ff #(
    .STAGES (4),
    .WIDTH  (4)
  ) u_wr_gray_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (wr_gray_q),
    .data_out (wr_gray_sync)
  );

  sync_2ff #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_flush_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (adc_rst_n),
    .data_out (adc_running)
  );

  // WRITE SIDE
  assign full = (wr_gray_q == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});

  // Storage has no reset, so writes are held off while the write side is in
  // reset. Otherwise word 0 could change under a read that the flush has not
  // stopped yet.
  assign write = adc_valid && !full && wr_rst_n;
  assign wr_bin_next = wr_bin_q + 4'd1;

  always_ff @(posedge adc_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q <= 4'd0;
      wr_gray_q <= 4'd0;
      mark_q <= 1'b1;
    end else begin
      if (write) begin
        wr_bin_q <= wr_bin_next;
        wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
        mark_q <= 1'b0;
      end else if (adc_valid) begin
        mark_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge adc_clk) begin
    if (write) begin
      word_q[wr_bin_q[2:0]] <= {mark_q, adc_q, adc_i};
    end
  end

  // STEADY-STREAM MARKS
  // One bit a word for the decision latency assertion, which applies its bound only to
  // frames written without a pause. Nothing else reads them, so synthesis removes them.
  logic steady_q [8];
  logic wrote_q;

  always_ff @(posedge adc_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wrote_q <= 1'b0;
    end else begin
      wrote_q <= write;
    end
  end

  always_ff @(posedge adc_clk) begin
    if (write) begin
      steady_q[wr_bin_q[2:0]] <= wrote_q;
    end
  end

  // READ SIDE
  assign rd_valid = adc_running && (rd_gray_q != wr_gray_sync);
  assign read = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin_q + 4'd1;
  assign rd_word = word_q[rd_bin_q[2:0]];
  assign rd_steady = steady_q[rd_bin_q[2:0]];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_bin_q <= 4'd0;
      rd_gray_q <= 4'd0;
    end else begin
      if (!adc_running) begin
        rd_bin_q <= 4'd0;
        rd_gray_q <= 4'd0;
      end else if (read) begin
        rd_bin_q <= rd_bin_next;
        rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

endmodule
