// LMS adaptation of the four equalizer coefficients.
module pnt_lms #(
  parameter int LMS_ENGINES = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [9:2]         valid,           // stage valid bits
  input  logic [9:2]         stream_valid [2],
  input  logic [1:0]         stream_en,
  input  logic               lms_en,
  input  logic [4:0]         mu,
  input  logic signed [15:0] w_init_re [2][2],
  input  logic signed [15:0] w_init_im [2][2],
  input  logic [1:0]         clear_row,
  input  logic               clear_slot,
  input  logic signed [11:0] x_re [2],        // receive rotator outputs
  input  logic signed [11:0] x_im [2],
  input  logic signed [13:0] e_re [2],        // slicer errors
  input  logic signed [13:0] e_im [2],
  input  logic signed [11:0] tx_c [2],        // transmit operand registers
  input  logic signed [11:0] tx_s [2],
  output logic signed [15:0] w_re [2][2],
  output logic signed [15:0] w_im [2][2]
);

  // ERROR BACK IN THE EQUALIZER FRAME
  logic signed [13:0] eb_re [2];
  logic signed [13:0] eb_im [2];

  for (genvar i = 0; i < 2; i++) begin : g_stream
    pnt_error_rotator u_error_rotator (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (stream_valid[i][8:4] & {5{stream_en[i]}}),
      .c       (tx_c[i]),
      .s       (tx_s[i]),
      .e_re    (e_re[i]),
      .e_im    (e_im[i]),
      .eb_re   (eb_re[i]),
      .eb_im   (eb_im[i])
    );
  end

  // RECEIVE SAMPLES DELAYED TO EDGE 9
  logic signed [11:0] x_delay_re [2:9][2];
  logic signed [11:0] x_delay_im [2:9][2];

  for (genvar j = 0; j < 2; j++) begin : g_source
    assign x_delay_re[2][j] = x_re[j];
    assign x_delay_im[2][j] = x_im[j];
  end

  for (genvar k = 3; k <= 9; k++) begin : g_delay
    logic clk_delay;

    pnt_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (clk_delay)
    );

    for (genvar j = 0; j < 2; j++) begin : g_antenna
      logic signed [11:0] held_re;
      logic signed [11:0] held_im;

      always_ff @(posedge clk_delay or negedge rst_n) begin
        if (!rst_n) begin
          held_re <= '0;
          held_im <= '0;
        end else begin
          held_re <= x_delay_re[k-1][j];
          held_im <= x_delay_im[k-1][j];
        end
      end

      assign x_delay_re[k][j] = held_re;
      assign x_delay_im[k][j] = held_im;
    end
  end

  // SLOT COUNTER
  // slot selects the coefficient of the sample passing edge 10, and slot_update
  // keeps it for the accumulator write at edge 11.
  logic [1:0] slot;
  logic [1:0] slot_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (clear_slot) begin
      slot <= '0;
    end else if (valid[9]) begin
      slot <= slot + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_update <= '0;
    end else begin
      slot_update <= slot;
    end
  end

  // ACCUMULATORS
  logic signed [23:0] acc_re [2][2];
  logic signed [23:0] acc_im [2][2];

  for (genvar i = 0; i < 2; i++) begin : g_acc_row
    for (genvar j = 0; j < 2; j++) begin : g_acc_column
      assign w_re[i][j] = acc_re[i][j][23:8];
      assign w_im[i][j] = acc_im[i][j][23:8];
    end
  end

  // OPERAND ENABLE
  // The row enables registered beside the engines. load needs stream_valid at
  // edge 9, which the datapath registers only while the stream is enabled, so a
  // row's registered enable is 1 in every cycle in which its engine loads.
  logic [1:0] operand_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_enable_q <= '0;
    end else begin
      operand_enable_q <= stream_en;
    end
  end

  // ENGINE OPERANDS
  logic signed [11:0] x_engine_re [2];
  logic signed [11:0] x_engine_im [2];

  for (genvar j = 0; j < 2; j++) begin : g_engine_operand
    assign x_engine_re[j] = x_delay_re[9][j];
    assign x_engine_im[j] = x_delay_im[9][j];
  end

  // ENGINES
  // One engine serves all four coefficients in slot order, two engines own one row each.
  logic [LMS_ENGINES-1:0] engine_load;
  logic [LMS_ENGINES-1:0] engine_loaded;
  logic [LMS_ENGINES-1:0] engine_write;
  logic [LMS_ENGINES-1:0] engine_row;
  logic signed [23:0]     engine_next_re [LMS_ENGINES];
  logic signed [23:0]     engine_next_im [LMS_ENGINES];

  for (genvar n = 0; n < LMS_ENGINES; n++) begin : g_engine
    logic row_now;

    assign row_now        = (LMS_ENGINES == 1) ? slot[1] : 1'(n);
    assign engine_row[n]  = (LMS_ENGINES == 1) ? slot_update[1] : 1'(n);
    assign engine_load[n] = stream_valid[row_now][9] & stream_en[row_now];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_loaded[n] <= 1'b0;
      end else begin
        engine_loaded[n] <= engine_load[n];
      end
    end

    assign engine_write[n] = engine_loaded[n] & lms_en & stream_en[engine_row[n]];

    pnt_lms_engine #(
      .ROW (LMS_ENGINES == 1 ? -1 : n)
    ) u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .load           (engine_load[n]),
      .step           (valid[9]),
      .clear_slot     (clear_slot),
      .operand_enable (operand_enable_q),
      .eb_re          (eb_re),
      .eb_im          (eb_im),
      .x_re           (x_engine_re),
      .x_im           (x_engine_im),
      .mu             (mu),
      .acc_re         (acc_re[engine_row[n]][slot_update[0]]),
      .acc_im         (acc_im[engine_row[n]][slot_update[0]]),
      .next_re        (engine_next_re[n]),
      .next_im        (engine_next_im[n])
    );

`ifndef SYNTHESIS
    // Simulation check that the engine's slot copy equals the counter.
    always @(posedge clk) begin
      if (rst_n && u_engine.slot != slot) begin
        $error("pnt_lms: engine slot copy differs from the slot counter");
      end
    end
`endif
  end

  for (genvar i = 0; i < 2; i++) begin : g_row
    localparam int ENGINE = (LMS_ENGINES == 1) ? 0 : i;

    for (genvar j = 0; j < 2; j++) begin : g_column
      logic               write;
      logic               clk_acc;
      logic signed [23:0] held_re;
      logic signed [23:0] held_im;

      assign write = engine_write[ENGINE] & (engine_row[ENGINE] == 1'(i)) & (slot_update[0] == 1'(j));

      pnt_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | clear_row[i]),
        .test_enable (scan_en),
        .gated_clk   (clk_acc)
      );

      always_ff @(posedge clk_acc or negedge rst_n) begin
        if (!rst_n) begin
          held_re <= '0;
          held_im <= '0;
        end else if (clear_row[i]) begin
          held_re <= {w_init_re[i][j], 8'd0};
          held_im <= {w_init_im[i][j], 8'd0};
        end else begin
          held_re <= engine_next_re[ENGINE];
          held_im <= engine_next_im[ENGINE];
        end
      end

      assign acc_re[i][j] = held_re;
      assign acc_im[i][j] = held_im;
    end
  end

endmodule
