`timescale 1ns/1ps
// Four-state check that every control output is known after each reset.
module reset_tb;

  // CLOCKS
  logic clk_sym = 1'b0;
  logic clk_dec = 1'b0;
  logic clk_fab = 1'b0;

  initial begin
    #3.1;
    forever #(9.5238 / 2.0) clk_sym = ~clk_sym;
  end

  initial begin
    #1.3;
    forever #4.0 clk_dec = ~clk_dec;
  end

  initial begin
    #6.7;
    forever #10.0 clk_fab = ~clk_fab;
  end

  // IDLE INPUTS
  logic        rst_sym_n = 1'b0;
  logic        rst_dec_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        ant_valid = 1'b0;
  logic        ant_pilot = 1'b0;
  logic [9:0]  ant0_i = '0;
  logic [9:0]  ant0_q = '0;
  logic [9:0]  ant1_i = '0;
  logic [9:0]  ant1_q = '0;
  logic        dec0_ready = 1'b1;
  logic        dec1_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic        ahb_hready = 1'b1;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        bist_start = 1'b0;

  // OUTPUTS
  wire  [31:0] dec0_data;
  wire  [31:0] dec1_data;
  wire         dec0_valid;
  wire         dec1_valid;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire  [7:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

  bharani dut (
    .clk_sym       (clk_sym),
    .rst_sym_n     (rst_sym_n),
    .ant_valid     (ant_valid),
    .ant_pilot     (ant_pilot),
    .ant0_i        (ant0_i),
    .ant0_q        (ant0_q),
    .ant1_i        (ant1_i),
    .ant1_q        (ant1_q),
    .clk_dec       (clk_dec),
    .rst_dec_n     (rst_dec_n),
    .dec0_data     (dec0_data),
    .dec1_data     (dec1_data),
    .dec0_valid    (dec0_valid),
    .dec1_valid    (dec1_valid),
    .dec0_ready    (dec0_ready),
    .dec1_ready    (dec1_ready),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // CONTROL OUTPUTS
  // scan_out is held too: in functional mode it must follow the defined scan_in.
  localparam int CONTROLS = 15;

  logic [CONTROLS-1:0] control;
  assign control = {scan_out, bist_fail, bist_done, irq, ahb_hresp, ahb_hreadyout, dec1_valid, dec0_valid};

  function automatic string control_name(input int index);
    case (index)
      0:       return "dec0_valid";
      1:       return "dec1_valid";
      2:       return "ahb_hreadyout";
      3:       return "ahb_hresp";
      4:       return "irq";
      5:       return "bist_done";
      6:       return "bist_fail";
      default: return $sformatf("scan_out[%0d]", index - 7);
    endcase
  endfunction

  int failures = 0;
  int snapshots = 0;

  task automatic check_outputs(input string step);
    snapshots++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[index])) begin
        failures++;
        $display("FAIL  %-28s %-14s is %b", step, control_name(index), control[index]);
      end else begin
        $display("pass  %-28s %-14s is %b", step, control_name(index), control[index]);
      end
    end
    $display("info  %-28s data buses: dec0_data %h, dec1_data %h, ahb_hrdata %h (not held to known values)",
             step, dec0_data, dec1_data, ahb_hrdata);
  endtask

  // EDGE MONITOR
  // Between the snapshots every control output is also sampled at every clock edge, so that a glitch to X
  // while a single domain is in reset is not missed.
  bit monitor = 1'b0;
  int edge_samples = 0;
  int edge_unknown [CONTROLS];

  initial begin
    for (int index = 0; index < CONTROLS; index++) edge_unknown[index] = 0;
  end

  always @(posedge clk_sym or posedge clk_dec or posedge clk_fab) begin
    if (monitor) begin
      edge_samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (edge_unknown[index] == 0)
            $display("FAIL  %-28s %-14s is %b at %0.1f ns", "edge monitor", control_name(index), control[index],
                     $realtime);
          edge_unknown[index]++;
        end
      end
    end
  end

  // SINGLE DOMAIN RESET
  // The pin falls between edges of every clock and is held for 25 cycles of the slowest, much longer than
  // the synchronizer and the 8-cycle reset export.
  task automatic pulse_reset(input int domain);
    string name;
    #(7.7);
    case (domain)
      0: begin rst_sym_n = 1'b0; name = "rst_sym_n"; end
      1: begin rst_dec_n = 1'b0; name = "rst_dec_n"; end
      default: begin rst_fab_n = 1'b0; name = "rst_fab_n"; end
    endcase
    #(500.0);
    check_outputs({name, " held"});
    case (domain)
      0: rst_sym_n = 1'b1;
      1: rst_dec_n = 1'b1;
      default: rst_fab_n = 1'b1;
    endcase
    #(4000.0);
    check_outputs({name, " released"});
  endtask

  // SEQUENCE
  initial begin
    $display("info  clocks clk_sym 9.5238 ns, clk_dec 8.0 ns, clk_fab 20.0 ns, idle inputs, scan_mode 0");

    // all three from power-up, released one domain at a time
    #(500.0);
    check_outputs("power-up held");
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_dec);
    rst_dec_n = 1'b1;
    @(negedge clk_sym);
    rst_sym_n = 1'b1;
    #(4000.0);
    check_outputs("power-up released");

    monitor = 1'b1;
    for (int domain = 0; domain < 3; domain++) pulse_reset(domain);
    monitor = 1'b0;

    for (int index = 0; index < CONTROLS; index++) begin
      failures += edge_unknown[index];
      $display("%s  %-28s %-14s unknown at %0d of %0d edges", edge_unknown[index] == 0 ? "pass" : "FAIL",
               "edge monitor", control_name(index), edge_unknown[index], edge_samples);
    end

    if (failures == 0) begin
      $display("RESET PASS  %0d outputs known at %0d snapshots and %0d edges", CONTROLS, snapshots, edge_samples);
      $finish;
    end
    $fatal(1, "RESET FAIL  %0d unknown output samples", failures);
  end

endmodule
