// One LMS update engine, gradient at edge 10 and accumulator step at edge 11.
module pnt_lms_engine #(
  parameter int ROW = -1                   // -1: the row follows the slot
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic               step,         // slot counter advance
  input  logic               clear_slot,
  input  logic [1:0]         operand_enable,
  input  logic signed [13:0] eb_re [2],    // by row
  input  logic signed [13:0] eb_im [2],
  input  logic signed [11:0] x_re [2],     // by antenna
  input  logic signed [11:0] x_im [2],
  input  logic [4:0]         mu,
  input  logic signed [23:0] acc_re,   // accumulator being updated
  input  logic signed [23:0] acc_im,
  output logic signed [23:0] next_re,
  output logic signed [23:0] next_im
);

  // SLOT COPY
  // The engine counts the slot itself, so that its operand selects do not wait
  // for the buffer tree of the slot counter in pnt_lms, which it always equals.
  logic [1:0] slot;
  logic       row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (clear_slot) begin
      slot <= '0;
    end else if (step) begin
      slot <= slot + 2'd1;
    end
  end

  assign row = (ROW < 0) ? slot[1] : 1'(ROW);

  // OPERAND ISOLATION
  // The delayed x keeps moving while the row of this slot is switched off, so
  // it is zeroed ahead of the multipliers. The enable is the row enable
  // registered in pnt_lms, which is 1 whenever load is 1.
  logic signed [13:0] eb_re_operand;
  logic signed [13:0] eb_im_operand;
  logic signed [11:0] x_re_operand;
  logic signed [11:0] x_im_operand;

  assign eb_re_operand = eb_re[row];
  assign eb_im_operand = eb_im[row];
  assign x_re_operand  = x_re[slot[0]] & {12{operand_enable[row]}};
  assign x_im_operand  = x_im[slot[0]] & {12{operand_enable[row]}};

`ifndef SYNTHESIS
  // Simulation check that isolation never changes a loaded gradient.
  always @(posedge clk) begin
    if (rst_n && load && !operand_enable[row]) begin
      $error("pnt_lms_engine: gradient loaded with the operands isolated");
    end
  end
`endif

  // GRADIENT
  logic               clk_gradient;
  logic signed [26:0] gradient_re;
  logic signed [26:0] gradient_im;

  pnt_clock_gate u_gate_gradient (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (clk_gradient)
  );

  always_ff @(posedge clk_gradient or negedge rst_n) begin
    if (!rst_n) begin
      gradient_re <= '0;
      gradient_im <= '0;
    end else begin
      gradient_re <= 27'(eb_re_operand) * 27'(x_re_operand) + 27'(eb_im_operand) * 27'(x_im_operand);
      gradient_im <= 27'(eb_im_operand) * 27'(x_re_operand) - 27'(eb_re_operand) * 27'(x_im_operand);
    end
  end

  // STEP AND ACCUMULATE
  function automatic logic signed [23:0] clamp24(input logic signed [26:0] value);
    if (value[26:23] != {4{value[26]}}) begin
      return {value[26], {23{~value[26]}}};
    end
    return value[23:0];
  endfunction

  logic signed [23:0] step_re;
  logic signed [23:0] step_im;

  assign step_re = clamp24(gradient_re >>> mu);
  assign step_im = clamp24(gradient_im >>> mu);
  assign next_re = clamp24(27'(acc_re) + 27'(step_re));
  assign next_im = clamp24(27'(acc_im) + 27'(step_im));

endmodule
