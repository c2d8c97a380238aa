// Checker testbench

`timescale 1ns/1ps

module sigchk_tb;

  import sigchk_model_pkg::*;
  import sigchk_isp_pkg::*;
  import sigchk_test_pkg::*;

  localparam real HCLK_PERIOD = 10.0;
  localparam real REF_PERIOD = 40.0;
  localparam real TEST_PERIOD = 40.0;

  // Clocks
  real pix_period;
  logic clk_pix = 1'b0;
  logic hclk = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_test = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period))
      pix_period = 10.0;
    #1.7;
    forever #(pix_period / 2.0) clk_pix = ~clk_pix;
  end

  // Start every bench clock on one edge grid: clk_chk from the PLL stays asynchronous to them, and
  // fewer distinct edge times shorten the runs by a fifth
  initial begin
    #1.7;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Stop the reference when the test asks, so that the PLL loses lock with its enable set
  initial begin
    #1.7;
    forever begin
      #(REF_PERIOD / 2.0);
      if (test == null || test.ref_running || clk_ref)
        clk_ref = ~clk_ref;
    end
  end

  initial begin
    #1.7;
    forever #(TEST_PERIOD / 2.0) clk_test = ~clk_test;
  end

  sigchk_tb_if bench ();

  // Test pins
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [28:0] scan_in = '0;
  wire [28:0] scan_out;

  // The bus runs on the test clock in scan mode, as the bus side of the checker does
  assign bench.clk_pix = clk_pix;
  assign bench.hclk = scan_mode ? clk_test : hclk;
  assign bench.clk_test = clk_test;

  // Taps
  logic [3:0] raw_valid = '0;
  logic [3:0] raw_sof = '0;
  logic [3:0] raw_eol = '0;
  logic [3:0] raw_eof = '0;
  logic [23:0] raw_data [4] = '{default: '0};
  logic [3:0] out_valid = '0;
  logic [3:0] out_sof = '0;
  logic [3:0] out_eol = '0;
  logic [3:0] out_eof = '0;
  logic [59:0] out_data [4] = '{default: '0};

  sigchk_top dut (
    .cam0_raw_valid (raw_valid[0]),
    .cam0_raw_sof   (raw_sof[0]),
    .cam0_raw_eol   (raw_eol[0]),
    .cam0_raw_eof   (raw_eof[0]),
    .cam0_raw_data  (raw_data[0]),
    .cam0_out_valid (out_valid[0]),
    .cam0_out_sof   (out_sof[0]),
    .cam0_out_eol   (out_eol[0]),
    .cam0_out_eof   (out_eof[0]),
    .cam0_out_data  (out_data[0]),
    .cam1_raw_valid (raw_valid[1]),
    .cam1_raw_sof   (raw_sof[1]),
    .cam1_raw_eol   (raw_eol[1]),
    .cam1_raw_eof   (raw_eof[1]),
    .cam1_raw_data  (raw_data[1]),
    .cam1_out_valid (out_valid[1]),
    .cam1_out_sof   (out_sof[1]),
    .cam1_out_eol   (out_eol[1]),
    .cam1_out_eof   (out_eof[1]),
    .cam1_out_data  (out_data[1]),
    .cam2_raw_valid (raw_valid[2]),
    .cam2_raw_sof   (raw_sof[2]),
    .cam2_raw_eol   (raw_eol[2]),
    .cam2_raw_eof   (raw_eof[2]),
    .cam2_raw_data  (raw_data[2]),
    .cam2_out_valid (out_valid[2]),
    .cam2_out_sof   (out_sof[2]),
    .cam2_out_eol   (out_eol[2]),
    .cam2_out_eof   (out_eof[2]),
    .cam2_out_data  (out_data[2]),
    .cam3_raw_valid (raw_valid[3]),
    .cam3_raw_sof   (raw_sof[3]),
    .cam3_raw_eol   (raw_eol[3]),
    .cam3_raw_eof   (raw_eof[3]),
    .cam3_raw_data  (raw_data[3]),
    .cam3_out_valid (out_valid[3]),
    .cam3_out_sof   (out_sof[3]),
    .cam3_out_eol   (out_eol[3]),
    .cam3_out_eof   (out_eof[3]),
    .cam3_out_data  (out_data[3]),
    .clk_pix        (bench.clk_pix),
    .rst_pix_n      (bench.rst_pix_n),
    .clk_ref        (clk_ref),
    .rst_chk_n      (bench.rst_chk_n),
    .hclk           (bench.hclk),
    .hresetn        (bench.hresetn),
    .ahb_hsel       (bench.hsel),
    .ahb_haddr      (bench.haddr),
    .ahb_htrans     (bench.htrans),
    .ahb_hwrite     (bench.hwrite),
    .ahb_hsize      (bench.hsize),
    .ahb_hwdata     (bench.hwdata),
    .ahb_hready     (bench.hreadyout),
    .ahb_hrdata     (bench.hrdata),
    .ahb_hreadyout  (bench.hreadyout),
    .ahb_hresp      (bench.hresp),
    .fault_cam      (bench.fault_cam),
    .fault_any      (bench.fault_any),
    .clk_test       (clk_test),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  checker_test test;

  always @(posedge clk_pix) begin : taps
    beat_t raw_next;
    beat_t out_next;
    if (test != null) begin

      // Feed the model with the beats sampled at this edge
      for (int n = 0; n < 4; n++)
        if (test.pix_taking) begin
          if (raw_valid[n])
            test.model.cameras[n].raw_beat_taken(raw_sof[n], raw_eol[n], raw_eof[n], raw_data[n]);
          if (out_valid[n])
            test.model.cameras[n].out_beat_taken(out_sof[n], out_eol[n], out_eof[n], out_data[n]);
        end

      // Drive the next beats
      for (int n = 0; n < 4; n++) begin
        test.engines[n].step(raw_next, out_next);
        raw_valid[n] <= raw_next.valid;
        raw_sof[n] <= raw_next.sof;
        raw_eol[n] <= raw_next.eol;
        raw_eof[n] <= raw_next.eof;
        raw_data[n] <= raw_next.data[23:0];
        out_valid[n] <= out_next.valid;
        out_sof[n] <= out_next.sof;
        out_eol[n] <= out_next.eol;
        out_eof[n] <= out_next.eof;
        out_data[n] <= out_next.data;
      end
    end
  end

  // AHB protocol and fault output monitors
  bit error_first_cycle = 1'b0;

  always @(negedge bench.hclk) begin
    if (test != null && test.monitors_on && bench.hresetn) begin
      if (bench.hresp && !bench.hreadyout) begin
        error_first_cycle <= 1'b1;
      end else if (bench.hresp && bench.hreadyout) begin
        if (!error_first_cycle)
          test.fail("ERROR response without its first cycle");
        error_first_cycle <= 1'b0;
      end else begin
        if (error_first_cycle)
          test.fail("ERROR response ended after its first cycle");
        error_first_cycle <= 1'b0;
      end
      if (bench.hreadyout !== 1'b0 && bench.hreadyout !== 1'b1)
        test.fail("HREADYOUT unknown");
    end else begin
      error_first_cycle <= 1'b0;
    end
    if (test != null && test.expect_all_faults && (bench.fault_cam !== 4'hF || bench.fault_any !== 1'b1))
      test.fail($sformatf("fault outputs %b/%b while the PLL is unlocked", bench.fault_cam, bench.fault_any));
  end

  always @(posedge bench.fault_cam[0])
    if (test != null && test.watch_rises)
      test.rise_times.push_back($realtime);

  always @(negedge bench.fault_cam[0])
    if (test != null && test.watch_rises)
      test.fall_times.push_back($realtime);

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if (test != null && $realtime > test.watchdog_ns) begin
        test.fail($sformatf("watchdog: test %s still running at %0.1f us", test.test_name, $realtime / 1000.0));
        test.finish_run();
      end
    end
  end

  initial begin
    #0.1;
    test = new(bench, pix_period);
    test.run();
  end

  // Put the test's pin values on the pins
  initial begin
    #0.12;
    forever begin
      @(test.drive_event);
      bench.rst_pix_n <= test.drive_rst_pix_n;
      bench.rst_chk_n <= test.drive_rst_chk_n;
      bench.hresetn <= test.drive_hresetn;
      bench.hsel <= test.drive_hsel;
      bench.haddr <= test.drive_haddr;
      bench.htrans <= test.drive_htrans;
      bench.hwrite <= test.drive_hwrite;
      bench.hsize <= test.drive_hsize;
      bench.hwdata <= test.drive_hwdata;
      scan_mode <= test.drive_scan_mode;
    end
  end

endmodule
