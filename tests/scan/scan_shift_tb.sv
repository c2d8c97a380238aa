// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 29;
`else
  localparam int CHAINS = 5;
`endif
  localparam int MARGIN = 16;
  localparam int MAX_LENGTH = 4096;

  logic clk_test = 1'b0;
  logic clk_ref = 1'b0;
  logic scan_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #20.0 clk_test = ~clk_test;

`ifdef SCAN_TOP
  // Keep the reference running, as a tester may, so that a stopped PLL is seen to stay stopped
  always #20.0 clk_ref = ~clk_ref;

  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [3:0]  fault_cam;
  wire        fault_any;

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
    .clk_pix        (1'b0),
    .rst_pix_n      (1'b1),
    .clk_ref        (clk_ref),
    .rst_chk_n      (1'b1),
    .hclk           (1'b0),
    .hresetn        (1'b1),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (14'd0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .fault_cam      (fault_cam),
    .fault_any      (fault_any),
    .clk_test       (clk_test),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  wire        rec_valid;
  wire        rec_last;
  wire [63:0] rec_data;
  wire        sts_overflow;
  wire        sts_format;
  wire        sts_overrun;
  wire [7:0]  sts_raw_frame;
  wire [7:0]  sts_out_frame;

  // Drive both clock ports from the test clock, as the top's multiplexers do in scan mode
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
    .clk_pix       (clk_test),
    .rst_pix_n     (1'b1),
    .clk_chk       (clk_test),
    .rst_chk_n     (1'b1),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b0),
    .rec_last      (rec_last),
    .rec_data      (rec_data),
    .cfg_enable    (1'b0),
    .cfg_bayer     (2'd0),
    .sts_overflow  (sts_overflow),
    .sts_format    (sts_format),
    .sts_overrun   (sts_overrun),
    .sts_raw_frame (sts_raw_frame),
    .sts_out_frame (sts_out_frame),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // Expected chains: index, length, inversion, clock and traced length, one line each
  int length [CHAINS];
  int inverted [CHAINS];
  string clock_name [CHAINS];
  int longest;
  int span;

  task automatic read_chains();
    string path;
    int handle;
    int index;
    int count;
    int polarity;
    string clock;
    int traced;
    int seen = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "SCAN SHIFT FAIL: cannot read %s", path);
    longest = 0;
    while ($fscanf(handle, "%d %d %d %s %d", index, count, polarity, clock, traced) == 5) begin
      if (index < 0 || index >= CHAINS || count < 1 || count > MAX_LENGTH)
        $fatal(1, "SCAN SHIFT FAIL: bad line for chain %0d in %s", index, path);
      length[index] = count;
      inverted[index] = polarity;
      clock_name[index] = clock;
      if (count > longest)
        longest = count;
      seen++;
    end
    $fclose(handle);
    if (seen != CHAINS)
      $fatal(1, "SCAN SHIFT FAIL: %s lists %0d chains, the level has %0d", path, seen, CHAINS);
  endtask

  // Stimulus of each chain: zeros, a walking one, zeros, then 0011 repeated. The one and the
  // pattern's phase differ by chain, so that chains crossed at equal lengths still differ.
  function automatic logic stimulus(int chain, int cycle);
    if (cycle == span + chain)
      return 1'b1;
    if (cycle > 2 * span && cycle <= 3 * span)
      return ((cycle - 2 * span - 1 + chain) % 4) >= 2;
    return 1'b0;
  endfunction

  int measured [CHAINS];
  int walk_errors [CHAINS];
  int pattern_errors [CHAINS];
  int first_error [CHAINS];

`ifdef SCAN_TOP
  // PLL pins and the partitions' checker reset while shifting
  bit watching = 1'b0;
  int pll_checks = 0;
  int pll_faults = 0;
  int enable_high = 0;
  int lock_high = 0;
  int clock_changes = 0;
  int divider_changes = 0;
  int reset_faults = 0;

  task automatic check_pll(string where);
    pll_checks++;
    if (dut.u_pll.EN === 1'b1)
      enable_high++;
    if (dut.u_pll.LOCK === 1'b1)
      lock_high++;
    if (dut.u_pll.EN !== 1'b0 || dut.u_pll.LOCK !== 1'b0 || dut.u_pll.CLK !== 1'b0) begin
      pll_faults++;
      if (pll_faults <= 10)
        $display("[%0.1f ns] PLL pins not quiet at %s: EN %b LOCK %b CLK %b", $realtime, where,
                 dut.u_pll.EN, dut.u_pll.LOCK, dut.u_pll.CLK);
    end
  endtask

  always @(dut.u_pll.EN or dut.u_pll.LOCK or dut.u_pll.CLK)
    if (watching)
      check_pll("a change");

  always @(dut.u_pll.CLK)
    if (watching)
      clock_changes++;

  always @(dut.u_pll.NDIV or dut.u_pll.MDIV)
    if (watching)
      divider_changes++;

  always @(negedge clk_test)
    if (watching) begin
      check_pll("a cycle");
      if ({dut.u_cam0.rst_chk_n, dut.u_cam1.rst_chk_n, dut.u_cam2.rst_chk_n, dut.u_cam3.rst_chk_n} !== 4'b1111) begin
        reset_faults++;
        if (reset_faults <= 10)
          $display("[%0.1f ns] partition checker reset asserted in shift: %b", $realtime,
                   {dut.u_cam3.rst_chk_n, dut.u_cam2.rst_chk_n, dut.u_cam1.rst_chk_n, dut.u_cam0.rst_chk_n});
      end
    end
`endif

  initial begin
    int cycles;
    int failed;
    logic observed;
    logic expected;

    // Enter shift mode at once, as the tester holds it for the whole run
    scan_mode = 1'b1;
    scan_en = 1'b1;
    read_chains();
    span = longest + MARGIN + CHAINS;
    cycles = 4 * span + MARGIN;
    $display("shifting %0d chains, longest %0d, for %0d cycles of clk_test", CHAINS, longest, cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      walk_errors[chain] = 0;
      pattern_errors[chain] = 0;
      first_error[chain] = -1;
    end

`ifdef SCAN_TOP
    #1.0;
    watching = 1'b1;
`endif

    // Sample each scan output, then drive the next input bit, on the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_test);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain] ^ inverted[chain][0];
        if (measured[chain] < 0 && cycle > span + chain && cycle <= 2 * span && observed === 1'b1)
          measured[chain] = cycle - span - chain;
        if (cycle >= length[chain]) begin
          expected = stimulus(chain, cycle - length[chain]);
          if (observed !== expected) begin
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
            if (cycle - length[chain] <= 2 * span)
              walk_errors[chain]++;
            else
              pattern_errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus(chain, cycle);
      if (cycle % 1000 == 999)
        $display("cycle %0d of %0d", cycle + 1, cycles);
    end

    // Judge each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = measured[chain] == length[chain] && walk_errors[chain] == 0 && pattern_errors[chain] == 0;
      if (!pass)
        failed++;
      $display("chain %2d %s expected %4d measured %4d walk errors %4d pattern errors %4d first error %5d %s",
               chain, clock_name[chain], length[chain], measured[chain], walk_errors[chain], pattern_errors[chain],
               first_error[chain], pass ? "PASS" : "FAIL");
    end

`ifdef SCAN_TOP
    watching = 1'b0;
    if (pll_faults == 0 && reset_faults == 0 && pll_checks > 0)
      $display("pll quiet PASS: EN, LOCK and CLK held at 0 in %0d checks with REF running, NDIV and MDIV changed %0d times, partition checker resets held high",
               pll_checks, divider_changes);
    else begin
      $display("pll quiet FAIL: %0d PLL faults (EN high %0d, LOCK high %0d, CLK changes %0d) and %0d reset faults in %0d checks",
               pll_faults, enable_high, lock_high, clock_changes, reset_faults, pll_checks);
      failed++;
    end
`endif

    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else begin
      $display("SCAN SHIFT FAIL: %0d findings", failed);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
