// Four-state check of the control outputs

`timescale 1ns/1ps

module sigchk_xcheck_tb;

  logic clk_pix = 1'b0;
  logic hclk = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_test = 1'b0;

  always #5.0 clk_pix = ~clk_pix;
  always #5.0 hclk = ~hclk;
  always #20.0 clk_ref = ~clk_ref;
  always #20.0 clk_test = ~clk_test;

  logic rst_pix_n;
  logic rst_chk_n;
  logic hresetn;

  logic ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [3:0] fault_cam;
  wire fault_any;
  wire [28:0] scan_out;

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
    .ahb_hsize      (ahb_hsize),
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

  // Judge the outputs from 20 ns after the resets are asserted
  bit checking = 1'b0;
  int unknowns = 0;
  int samples = 0;

  task automatic sample(string where);
    samples++;
    if ($isunknown({ahb_hreadyout, ahb_hresp, fault_cam, fault_any})) begin
      unknowns++;
      if (unknowns <= 10)
        $display("[%0.1f ns] unknown at %s: hreadyout %b hresp %b fault_cam %b fault_any %b", $realtime, where,
                 ahb_hreadyout, ahb_hresp, fault_cam, fault_any);
    end
  endtask

  always @(negedge hclk)
    if (checking)
      sample("hclk");

  always @(fault_cam or fault_any or ahb_hreadyout or ahb_hresp)
    if (checking)
      sample("a change");

  // One write over the bus, giving up after 2000 cycles
  task automatic bus_write(bit [13:0] address, bit [31:0] data);
    int waited;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    waited = 0;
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
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && waited < 2000) begin
      @(negedge hclk);
      waited++;
    end
    @(posedge hclk);
    if (waited >= 2000)
      $display("[%0.1f ns] bus write to %h did not end", $realtime, address);
  endtask

  initial begin
    rst_pix_n = 1'b0;
    rst_chk_n = 1'b0;
    hresetn = 1'b0;
    #20.0;
    checking = 1'b1;

    // Power-up in the specified order: hresetn, the PLL, then the checker resets
    #83.0;
    hresetn = 1'b1;
    bus_write(14'h0004, 32'h0005_1A01);
    #4000.0;
    rst_pix_n = 1'b1;
    rst_chk_n = 1'b1;
    #2000.0;
    bus_write(14'h0200, 32'h0000_0001);

    // Each reset again, with the outputs still judged
    rst_chk_n = 1'b0;
    #100.0;
    rst_chk_n = 1'b1;
    #500.0;
    rst_pix_n = 1'b0;
    #100.0;
    rst_pix_n = 1'b1;
    #500.0;
    sample("the end");
    if (unknowns != 0) begin
      $display("XCHECK FAIL: %0d of %0d samples had an unknown control output", unknowns, samples);
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS: %0d samples, no unknown control output", samples);
    end
    $finish;
  end

endmodule
