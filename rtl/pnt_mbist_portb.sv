// Port-B read pass of the output buffer test, on the decoder clock.
module pnt_mbist_portb (
  input  logic             clk,                 // clk_dec root
  input  logic             rst_n,
  input  logic             own_export,          // decoder reset export
  input  logic             scan_en,
  input  logic             request,             // pass requested, with phase
  input  logic             phase,               // 1 reads the complement pattern
  output logic             request_ack,
  output logic             send,                // result ready, held until sent
  output logic [3:0]       result,
  input  logic             send_busy,
  output logic             busy,
  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_ren,
  output logic [7:0]       bist_addr,
  input  logic [3:0][31:0] bist_rdata
);

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_ENABLE,
    STEP_SETTLE,
    STEP_READ,
    STEP_DRAIN,
    STEP_DISABLE,
    STEP_REPORT
  } step_t;

  step_t       step;
  logic        gated_clk;
  logic        start;
  logic        pass_phase;
  logic [1:0]  wait_count;
  logic        check1;
  logic        check2;
  logic [7:0]  check_addr1;
  logic [7:0]  check_addr2;
  logic [31:0] expected;

  // CLOCK GATE
  assign busy = (step != STEP_IDLE);

  pnt_clock_gate u_gate (
    .clk         (clk),
    .enable      (request | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEQUENCE
  // The request is acknowledged from a registered step so that a clock edge
  // that the root gate has not yet passed cannot lose it. After a decoder
  // reset no pass starts until the own export has ended, so that a request
  // which the symbol side withdrew on seeing the export is not served.
  assign start       = (step == STEP_IDLE) & request & ~own_export;
  assign request_ack = (step == STEP_ENABLE);
  assign send        = (step == STEP_REPORT);

  // MEN and BIST_MEN stay low for two cycles on each side of a BIST_EN change.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= STEP_IDLE;
      pass_phase <= 1'b0;
      wait_count <= 2'd0;
      bist_en    <= 1'b0;
      bist_men   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= 8'd0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (start) begin
            step       <= STEP_ENABLE;
            pass_phase <= phase;
            wait_count <= 2'd0;
          end
        end

        STEP_ENABLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            step       <= STEP_SETTLE;
            bist_en    <= 1'b1;
            wait_count <= 2'd0;
          end
        end

        STEP_SETTLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            step      <= STEP_READ;
            bist_men  <= 1'b1;
            bist_ren  <= 1'b1;
            bist_addr <= 8'd0;
          end
        end

        STEP_READ: begin
          if (bist_addr == 8'd255) begin
            step       <= STEP_DRAIN;
            bist_men   <= 1'b0;
            bist_ren   <= 1'b0;
            wait_count <= 2'd0;
          end else begin
            bist_addr <= bist_addr + 8'd1;
          end
        end

        STEP_DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            step       <= STEP_DISABLE;
            bist_en    <= 1'b0;
            wait_count <= 2'd0;
          end
        end

        STEP_DISABLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            step <= STEP_REPORT;
          end
        end

        default: begin
          if (~send_busy) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // CHECK
  // The expected word is registered beside check_addr2. pass_phase changes only
  // when a pass starts, with no check in flight, so the word is the one that
  // check_addr2 and pass_phase give in the same cycle.

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      check1      <= 1'b0;
      check2      <= 1'b0;
      check_addr1 <= 8'd0;
      check_addr2 <= 8'd0;
      expected    <= 32'd0;
      result      <= 4'd0;
    end else begin
      check1      <= bist_men & bist_ren;
      check2      <= check1;
      check_addr1 <= bist_addr;
      check_addr2 <= check_addr1;
      expected    <= {check_addr1, ~check_addr1, check_addr1, ~check_addr1} ^ {32{pass_phase}};

      if (start) begin
        result <= 4'd0;
      end else begin
        for (int m = 0; m < 4; m++) begin
          if (check2 & (bist_rdata[m] != expected)) begin
            result[m] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
