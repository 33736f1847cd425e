// Decimated phase trace of the four oscillators into u_trace0 to u_trace3.
module pnt_trace (
  input  logic             clk,                 // clk_sym root
  input  logic             rst_n,
  input  logic             scan_en,

  // PHASE
  input  logic [3:0]       phase_valid,
  input  logic [3:0][23:0] phase,

  // TARGET PORT
  input  logic             tgt_req,
  input  logic [15:0]      tgt_addr,
  input  logic             tgt_write,
  input  logic [31:0]      tgt_wdata,
  output logic             tgt_ack,
  output logic [31:0]      tgt_rdata,
  output logic             tgt_err,

  input  logic             hold,
  output logic             busy,

  // BIST
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic [15:0]      bist_din,
  output logic [3:0][15:0] bist_rdata
);

  logic        gated_clk;
  logic        run;
  logic [3:0]  rate;                            // K, decimation by 2^K
  logic        wrapped;
  logic [7:0]  pointer;
  logic [14:0] decimation;
  logic [14:0] rate_mask;
  logic        sample;
  logic        store;
  logic [3:0]  trace_write;
  logic        ctrl_hit;
  logic        ctrl_write;
  logic        memory_hit;
  logic        read_start;
  logic        read_stage0;
  logic        read_stage1;
  logic        read_stage2;
  logic [1:0]  read_select;
  logic [1:0]  read_select1;
  logic [1:0]  read_select2;
  logic [7:0]  read_addr;
  logic [7:0]  macro_addr;

  // CLOCK GATE
  assign sample = run & ~hold & (|phase_valid);
  assign busy   = read_stage0 | read_stage1 | read_stage2;

  pnt_clock_gate u_gate (
    .clk         (clk),
    .enable      (tgt_req | busy | tgt_ack | sample | (hold & run)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // DECIMATION
  assign rate_mask   = ~(15'h7FFF << rate);
  assign store       = sample & ((decimation & rate_mask) == 15'd0);
  assign trace_write = {4{store}} & phase_valid;

  // TARGET DECODE
  assign ctrl_hit   = (tgt_addr == 16'h0104);
  assign memory_hit = (tgt_addr[15:12] == 4'h6);
  assign ctrl_write = tgt_req & ~hold & tgt_write & ctrl_hit;
  assign read_start = tgt_req & ~hold & ~tgt_write & memory_hit & ~run;

  // TRACE CONTROL
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      run        <= 1'b0;
      rate       <= 4'd0;
      wrapped    <= 1'b0;
      pointer    <= 8'd0;
      decimation <= 15'd0;
    end else if (hold) begin
      run <= 1'b0;
    end else begin
      if (ctrl_write) begin
        run  <= tgt_wdata[0];
        rate <= tgt_wdata[7:4];
      end

      if (ctrl_write & tgt_wdata[0] & ~run) begin
        wrapped    <= 1'b0;
        pointer    <= 8'd0;
        decimation <= 15'd0;
      end else if (sample) begin
        decimation <= decimation + 15'd1;
        if (store) begin
          pointer <= pointer + 8'd1;
        end
        if (store & (pointer == 8'd255)) begin
          wrapped <= 1'b1;
        end
      end
    end
  end

  // TARGET RESPONSE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tgt_ack   <= 1'b0;
      tgt_err   <= 1'b0;
      tgt_rdata <= 32'd0;
    end else if (read_stage2) begin
      tgt_ack   <= 1'b1;
      tgt_err   <= 1'b0;
      tgt_rdata <= {16'd0, bist_rdata[read_select2]};
    end else if (tgt_req & ~read_start) begin
      tgt_ack   <= 1'b1;
      tgt_err   <= hold | ~ctrl_hit;
      tgt_rdata <= {8'd0, pointer, 7'd0, wrapped, rate, 3'd0, run};
    end else begin
      tgt_ack   <= 1'b0;
      tgt_err   <= 1'b0;
    end
  end

  // MEMORY READ
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage0  <= 1'b0;
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
      read_select  <= 2'd0;
      read_select1 <= 2'd0;
      read_select2 <= 2'd0;
      read_addr    <= 8'd0;
    end else begin
      read_stage0  <= read_start;
      read_stage1  <= read_stage0;
      read_stage2  <= read_stage1;
      read_select1 <= read_select;
      read_select2 <= read_select1;
      if (read_start) begin
        read_select <= tgt_addr[11:10];
        read_addr   <= tgt_addr[9:2];
      end
    end
  end

  // MEMORIES
  assign macro_addr = read_stage0 ? read_addr : pointer;

  pnt_sram_trace u_trace0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read      (read_stage0 & (read_select == 2'd0)),
    .write     (trace_write[0]),
    .addr      (macro_addr),
    .din       (phase[0][23:8]),
    .rdata     (bist_rdata[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  pnt_sram_trace u_trace1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read      (read_stage0 & (read_select == 2'd1)),
    .write     (trace_write[1]),
    .addr      (macro_addr),
    .din       (phase[1][23:8]),
    .rdata     (bist_rdata[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  pnt_sram_trace u_trace2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read      (read_stage0 & (read_select == 2'd2)),
    .write     (trace_write[2]),
    .addr      (macro_addr),
    .din       (phase[2][23:8]),
    .rdata     (bist_rdata[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  pnt_sram_trace u_trace3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read      (read_stage0 & (read_select == 2'd3)),
    .write     (trace_write[3]),
    .addr      (macro_addr),
    .din       (phase[3][23:8]),
    .rdata     (bist_rdata[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

endmodule
