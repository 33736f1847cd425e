// Lock counter of one stream, driven by the size of the decision error.
module pnt_lock_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               update,
  input  logic               clear,
  input  logic signed [13:0] e_re,
  input  logic signed [13:0] e_im,
  input  logic [13:0]        threshold,
  output logic               lock
);

  // ERROR SIZE
  logic [13:0] magnitude_re;
  logic [13:0] magnitude_im;
  logic        within_threshold;

  assign magnitude_re = e_re[13] ? 14'(-e_re) : e_re;
  assign magnitude_im = e_im[13] ? 14'(-e_im) : e_im;
  assign within_threshold        = (magnitude_re <= threshold) && (magnitude_im <= threshold);

  // COUNTER
  logic [7:0] count;
  logic [7:0] next_count;
  logic       next_lock;

  always_comb begin
    if (within_threshold) begin
      next_count = (count == 8'd255) ? count : count + 8'd1;
    end else begin
      next_count = (count < 8'd16) ? 8'd0 : count - 8'd16;
    end
  end

  always_comb begin
    next_lock = lock;
    if (next_count == 8'd255) begin
      next_lock = 1'b1;
    end
    if (next_count == 8'd0) begin
      next_lock = 1'b0;
    end
  end

  // REGISTERS
  logic clk_lock;

  pnt_clock_gate u_gate (
    .clk         (clk),
    .enable      (update | clear),
    .test_enable (scan_en),
    .gated_clk   (clk_lock)
  );

  always_ff @(posedge clk_lock or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      lock  <= 1'b0;
    end else if (clear) begin
      count <= '0;
      lock  <= 1'b0;
    end else begin
      count <= next_count;
      lock  <= next_lock;
    end
  end

endmodule
