// Port registers for the antenna samples on the ungated symbol clock branch.
module pnt_input_stage (
  input  logic              clk_sym,
  input  logic              rst_n,
  input  logic              accept,
  input  logic              ant_valid,
  input  logic              ant_pilot,
  input  logic signed [9:0] ant0_i,
  input  logic signed [9:0] ant0_q,
  input  logic signed [9:0] ant1_i,
  input  logic signed [9:0] ant1_q,
  output logic              in_valid,
  output logic              in_pilot,
  output logic signed [9:0] in0_i,
  output logic signed [9:0] in0_q,
  output logic signed [9:0] in1_i,
  output logic signed [9:0] in1_q
);

  logic load;

  assign load = ant_valid & accept;

  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= load;
    end
  end

  // data held by mux enable
  always_ff @(posedge clk_sym or negedge rst_n) begin
    if (!rst_n) begin
      in_pilot <= 1'b0;
      in0_i    <= '0;
      in0_q    <= '0;
      in1_i    <= '0;
      in1_q    <= '0;
    end else if (load) begin
      in_pilot <= ant_pilot;
      in0_i    <= ant0_i;
      in0_q    <= ant0_q;
      in1_i    <= ant1_i;
      in1_q    <= ant1_q;
    end
  end

endmodule
