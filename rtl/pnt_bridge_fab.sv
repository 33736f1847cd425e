// Fabric side of the bridge into the symbol domain.
module pnt_bridge_fab (
  input  logic        clk,             // ungated clk_fab, synchronizer
  input  logic        clk_root,
  input  logic        rst_n,
  input  logic        sym_export,      // symbol reset export, synchronized

  // access from the slave, held during wait states
  input  logic        access,
  input  logic [15:0] access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,

  // crossing
  output logic        req,
  output logic [15:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,       // held with the acknowledge
  input  logic [31:0] ack_rdata,       // held with the acknowledge
  output logic        wake
);

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_sync;

  pnt_sync2 u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // ACCESS CONTROL
  // A request abandoned at the time-out stays up until its answer arrives,
  // and the answer is then dropped. A symbol reset withdraws the request at
  // once, since the symbol side loses its state and will not answer.
  logic       launched;
  logic       live;
  logic [5:0] wait_count;
  logic       launch;
  logic       answer;
  logic       timeout;

  assign launch  = access & ~launched & ~req & ~ack_sync & ~sym_export;
  assign answer  = req & ack_sync & live;
  assign timeout = (wait_count == 6'd63);

  assign done  = access & (answer | timeout | sym_export);
  assign error = sym_export | (timeout & ~answer) | (answer & ack_error);

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      req        <= 1'b0;
      launched   <= 1'b0;
      live       <= 1'b0;
      wait_count <= 6'd0;
      rdata      <= 32'd0;
    end else begin
      if (req && sym_export) begin
        req  <= 1'b0;
        live <= 1'b0;
      end else if (req && ack_sync) begin
        req  <= 1'b0;
        live <= 1'b0;
      end else if (launch) begin
        req       <= 1'b1;
        live      <= 1'b1;
      end

      if (done) begin
        launched   <= 1'b0;
        wait_count <= 6'd0;
        live       <= 1'b0;
      end else if (access) begin
        wait_count <= wait_count + 6'd1;
        if (launch) begin
          launched <= 1'b1;
        end
      end

      if (answer) begin
        rdata <= ack_rdata;
      end
    end
  end

  // HELD REQUEST
  // The request words are held data of the crossing: a fabric reset leaves
  // them as they are, since the symbol side may still be taking them on a
  // request that the reset has cleared, and only a new launch changes them.
  always_ff @(posedge clk_root) begin
    if (launch) begin
      req_addr  <= access_addr;
      req_write <= access_write;
      req_wdata <= access_wdata;
    end
  end

  // WAKE
  assign wake = ack_sync | (req & sym_export);

endmodule
