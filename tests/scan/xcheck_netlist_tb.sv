// Four-state check of a netlist's control outputs

`timescale 1ns/1ps

module xcheck_netlist_tb;

  logic clk_pix = 1'b0;
  logic clk_chk = 1'b0;
  logic hclk = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_test = 1'b0;

  always #5.0 clk_pix = ~clk_pix;
  always #3.846 clk_chk = ~clk_chk;
  always #5.0 hclk = ~hclk;
  always #20.0 clk_ref = ~clk_ref;
  always #20.0 clk_test = ~clk_test;

  logic rst_pix_n;
  logic rst_chk_n;
  logic hresetn;

`ifdef XCHECK_TOP
  localparam int CONTROLS = 2 + 4 + 1 + 4 * 3;

  logic        ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [3:0]  fault_cam;
  wire         fault_any;
  wire  [28:0] scan_out;

  sigchk_top dut (
    .cam0_raw_valid (1'b0),
    .cam0_raw_sof   (1'b0),
    .cam0_raw_eol   (1'b0),
    .cam0_raw_eof   (1'b0),
    .cam0_raw_data  (24'd0),
    .cam0_out_valid (1'b0),
    .cam0_out_sof   (1'b0),
    .cam0_out_eol   (1'b0),
    .cam0_out_eof   (1'b0),
    .cam0_out_data  (60'd0),
    .cam1_raw_valid (1'b0),
    .cam1_raw_sof   (1'b0),
    .cam1_raw_eol   (1'b0),
    .cam1_raw_eof   (1'b0),
    .cam1_raw_data  (24'd0),
    .cam1_out_valid (1'b0),
    .cam1_out_sof   (1'b0),
    .cam1_out_eol   (1'b0),
    .cam1_out_eof   (1'b0),
    .cam1_out_data  (60'd0),
    .cam2_raw_valid (1'b0),
    .cam2_raw_sof   (1'b0),
    .cam2_raw_eol   (1'b0),
    .cam2_raw_eof   (1'b0),
    .cam2_raw_data  (24'd0),
    .cam2_out_valid (1'b0),
    .cam2_out_sof   (1'b0),
    .cam2_out_eol   (1'b0),
    .cam2_out_eof   (1'b0),
    .cam2_out_data  (60'd0),
    .cam3_raw_valid (1'b0),
    .cam3_raw_sof   (1'b0),
    .cam3_raw_eol   (1'b0),
    .cam3_raw_eof   (1'b0),
    .cam3_raw_data  (24'd0),
    .cam3_out_valid (1'b0),
    .cam3_out_sof   (1'b0),
    .cam3_out_eol   (1'b0),
    .cam3_out_eof   (1'b0),
    .cam3_out_data  (60'd0),
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_n),
    .clk_ref        (clk_ref),
    .rst_chk_n      (rst_chk_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .fault_cam      (fault_cam),
    .fault_any      (fault_any),
    .clk_test       (clk_test),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (29'd0),
    .scan_out       (scan_out)
  );

  // Top outputs, then each partition's record handshake and fault events
  wire [CONTROLS-1:0] controls = {
    ahb_hreadyout, ahb_hresp, fault_cam, fault_any,
    dut.u_cam0.rec_valid, dut.u_cam0.rec_ready, dut.u_cam0.rec_last,
    dut.u_cam1.rec_valid, dut.u_cam1.rec_ready, dut.u_cam1.rec_last,
    dut.u_cam2.rec_valid, dut.u_cam2.rec_ready, dut.u_cam2.rec_last,
    dut.u_cam3.rec_valid, dut.u_cam3.rec_ready, dut.u_cam3.rec_last
  };
  wire observed_clock = hclk;
  localparam string NAMES = "hreadyout hresp fault_cam[3:0] fault_any {rec_valid rec_ready rec_last} of u_cam0 to u_cam3";
`else
  localparam int CONTROLS = 5;

  wire        rec_valid;
  wire        rec_last;
  wire [63:0] rec_data;
  wire        sts_overflow;
  wire        sts_format;
  wire        sts_overrun;
  wire [7:0]  sts_raw_frame;
  wire [7:0]  sts_out_frame;
  wire [4:0]  scan_out;

  sigchk_cam dut (
    .raw_valid     (1'b0),
    .raw_sof       (1'b0),
    .raw_eol       (1'b0),
    .raw_eof       (1'b0),
    .raw_data      (24'd0),
    .out_valid     (1'b0),
    .out_sof       (1'b0),
    .out_eol       (1'b0),
    .out_eof       (1'b0),
    .out_data      (60'd0),
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .clk_chk       (clk_chk),
    .rst_chk_n     (rst_chk_n),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b1),
    .rec_last      (rec_last),
    .rec_data      (rec_data),
    .cfg_enable    (1'b1),
    .cfg_bayer     (2'd0),
    .sts_overflow  (sts_overflow),
    .sts_format    (sts_format),
    .sts_overrun   (sts_overrun),
    .sts_raw_frame (sts_raw_frame),
    .sts_out_frame (sts_out_frame),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out)
  );

  wire [CONTROLS-1:0] controls = {rec_valid, rec_last, sts_overflow, sts_format, sts_overrun};
  wire observed_clock = clk_chk;
  localparam string NAMES = "rec_valid rec_last sts_overflow sts_format sts_overrun";
`endif

  // Judge the outputs from 20 ns after the resets are asserted
  bit checking = 1'b0;
  int unknowns = 0;
  int samples = 0;

  task automatic sample(string where);
    samples++;
    if ($isunknown(controls)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("[%0.1f ns] unknown at %s: %b (%s)", $realtime, where, controls, NAMES);
    end
  endtask

  always @(negedge observed_clock)
    if (checking)
      sample("a clock edge");

  always @(controls)
    if (checking)
      sample("a change");

`ifdef XCHECK_TOP
  // One write over the bus, giving up after 2000 cycles
  task automatic bus_write(bit [13:0] address, bit [31:0] data);
    int waited = 0;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;

    // Hold the address phase until the subordinate is ready
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && waited < 2000) begin
      @(negedge hclk);
      waited++;
    end
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;

    // Hold the data phase until it ends
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && waited < 2000) begin
      @(negedge hclk);
      waited++;
    end
    @(posedge hclk);
    if (waited >= 2000)
      $display("[%0.1f ns] bus write to %h did not end", $realtime, address);
    else
      $display("[%0.1f ns] bus write to %h done after %0d waits", $realtime, address, waited);
  endtask
`endif

  initial begin
    rst_pix_n = 1'b0;
    rst_chk_n = 1'b0;
    hresetn = 1'b0;
    #20.0;
    checking = 1'b1;

`ifdef XCHECK_TOP
    // Power up: hresetn, the PLL at 130 MHz, then the checker resets
    #83.0;
    hresetn = 1'b1;
    bus_write(14'h0004, 32'h0005_1A01);
    #4000.0;
    rst_pix_n = 1'b1;
    rst_chk_n = 1'b1;
    $display("[%0.1f ns] checker resets released, PLL lock %b", $realtime, dut.u_pll.LOCK);
    #2000.0;
    bus_write(14'h0200, 32'h0000_0001);
`else
    #200.0;
    rst_pix_n = 1'b1;
    rst_chk_n = 1'b1;
    $display("[%0.1f ns] resets released", $realtime);
    #2000.0;
`endif

    // Apply each reset again, alone, with the outputs still judged
    rst_chk_n = 1'b0;
    #100.0;
    rst_chk_n = 1'b1;
    $display("[%0.1f ns] rst_chk_n pulsed", $realtime);
    #500.0;
    rst_pix_n = 1'b0;
    #100.0;
    rst_pix_n = 1'b1;
    $display("[%0.1f ns] rst_pix_n pulsed", $realtime);
    #500.0;
`ifdef XCHECK_TOP
    hresetn = 1'b0;
    #100.0;
    hresetn = 1'b1;
    $display("[%0.1f ns] hresetn pulsed", $realtime);
    #500.0;
`endif
    sample("the end");

    if (unknowns != 0) begin
      $display("XCHECK FAIL: %0d of %0d samples had an unknown control output", unknowns, samples);
      $error("control outputs unknown after reset");
    end else
      $display("XCHECK PASS: %0d samples, no unknown control output, last %b (%s)", samples, controls, NAMES);
    $finish;
  end

endmodule
