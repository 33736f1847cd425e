// Phase accumulator and sine-cosine operand registers of one oscillator.
module pnt_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               load_operands,
  input  logic               clear,
  input  logic [23:0]        u,
  output logic [23:0]        phase,
  output logic               phase_valid,
  output logic signed [11:0] c,
  output logic signed [11:0] s
);

  // PHASE ACCUMULATOR
  logic clk_phase;

  pnt_clock_gate u_gate_phase (
    .clk         (clk),
    .enable      (advance | clear),
    .test_enable (scan_en),
    .gated_clk   (clk_phase)
  );

  always_ff @(posedge clk_phase or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (clear) begin
      phase <= '0;
    end else begin
      phase <= phase + u;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= advance;
    end
  end

  // QUARTER-WAVE LOOKUP
  // cos(p) is read as sin(p + 256), so the cosine quadrant is one ahead of the sine quadrant.
  logic [1:0]         quadrant;
  logic [7:0]         offset;
  logic [7:0]         sin_index;
  logic [7:0]         cos_index;
  logic [10:0]        sin_magnitude;
  logic [10:0]        cos_magnitude;
  logic signed [11:0] next_s;
  logic signed [11:0] next_c;

  assign quadrant  = phase[23:22];
  assign offset    = phase[21:14];
  assign sin_index = quadrant[0] ? ~offset : offset;
  assign cos_index = quadrant[0] ? offset : ~offset;

  pnt_sincos_table u_sin_table (
    .index     (sin_index),
    .magnitude (sin_magnitude)
  );

  pnt_sincos_table u_cos_table (
    .index     (cos_index),
    .magnitude (cos_magnitude)
  );

  assign next_s = quadrant[1] ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
  assign next_c = (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});

  // OPERAND REGISTERS
  // Reset and clear load cos/sin of phase 0, which are T[255] and T[0].
  logic clk_operands;

  pnt_clock_gate u_gate_operands (
    .clk         (clk),
    .enable      (load_operands | clear),
    .test_enable (scan_en),
    .gated_clk   (clk_operands)
  );

  always_ff @(posedge clk_operands or negedge rst_n) begin
    if (!rst_n) begin
      c <= 12'sd2047;
      s <= 12'sd6;
    end else if (clear) begin
      c <= 12'sd2047;
      s <= 12'sd6;
    end else begin
      c <= next_c;
      s <= next_s;
    end
  end

endmodule
