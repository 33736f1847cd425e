// AHB-Lite slave for word transfers to the fabric registers and the bridge.
module pnt_ahb_slave (
  input  logic        clk,            // ungated clk_fab, address phase only
  input  logic        clk_root,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        transfer,       // registered transfer, opens the root

  // fabric registers
  output logic        reg_write,
  output logic [7:2]  reg_addr,
  output logic        access_write,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

  // bridge
  output logic        bridge_access,
  output logic [15:0] bridge_addr,
  output logic        bridge_write,
  input  logic        sym_in_reset,
  input  logic        bist_busy,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  // ADDRESS PHASE PORT REGISTERS
  logic [15:0] addr_q;
  logic        write_q;
  logic [2:0]  size_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer <= 1'b0;
      addr_q   <= 16'd0;
      write_q  <= 1'b0;
      size_q   <= 3'd0;
    end else if (ahb_hready) begin
      transfer <= ahb_hsel & ahb_htrans[1];
      addr_q   <= ahb_haddr;
      write_q  <= ahb_hwrite;
      size_q   <= ahb_hsize;
    end
  end

  // DECODE
  logic fabric_hit;
  logic bridge_hit;
  logic access_error;

  assign fabric_hit = (addr_q[15:8] == 8'h00);
  assign bridge_hit = (addr_q[15:8] == 8'h01)
                    | (addr_q[15:12] == 4'h4)
                    | (addr_q[15:12] == 4'h5)
                    | (addr_q[15:12] == 4'h6);

  assign access_error = (size_q != 3'b010)
                      | (addr_q[1:0] != 2'b00)
                      | ~(fabric_hit | bridge_hit)
                      | (fabric_hit & reg_error)
                      | (bridge_hit & (sym_in_reset | bist_busy));

  assign reg_addr     = addr_q[7:2];
  assign access_write = write_q;
  assign bridge_addr  = addr_q;
  assign bridge_write = write_q;

  // DATA PHASE
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_DONE,
    PHASE_ERROR1,
    PHASE_ERROR2
  } phase_t;

  phase_t phase;
  logic   start;
  logic   fabric_access;

  assign start         = (phase == PHASE_IDLE) & transfer;
  assign fabric_access = start & ~access_error & fabric_hit;
  assign reg_write     = fabric_access & write_q;
  assign bridge_access = (phase == PHASE_WAIT);

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start && access_error) begin
            phase <= PHASE_ERROR2;
          end else if (start && bridge_hit) begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (bridge_done && bridge_error) begin
            phase <= PHASE_ERROR1;
          end else if (bridge_done) begin
            phase <= PHASE_DONE;
          end
        end
        PHASE_ERROR1: begin
          phase <= PHASE_ERROR2;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // RESPONSE
  always_comb begin
    ahb_hreadyout = 1'b1;
    ahb_hresp     = 1'b0;
    ahb_hrdata    = 32'd0;
    case (phase)
      PHASE_IDLE: begin
        if (start && (access_error || bridge_hit)) begin
          ahb_hreadyout = 1'b0;
        end
        if (start && access_error) begin
          ahb_hresp = 1'b1;
        end
        if (fabric_access && !write_q) begin
          ahb_hrdata = reg_rdata;
        end
      end
      PHASE_WAIT: begin
        ahb_hreadyout = 1'b0;
      end
      PHASE_DONE: begin
        ahb_hrdata = bridge_rdata;
      end
      PHASE_ERROR1: begin
        ahb_hreadyout = 1'b0;
        ahb_hresp     = 1'b1;
      end
      default: begin
        ahb_hresp = 1'b1;
      end
    endcase
  end

endmodule
