// Forcing testbench

`timescale 1ns/1ps

module sigchk_force_tb;

  sigchk_tb testbench ();

  // Tell the tests that this bench applies their forces
  initial begin
    #0.11;
    testbench.test.forcing_bench = 1'b1;
  end

  // Apply the forces that the test asks for. A zero-delay simulation resolves both synchronizers of
  // a crossing on the same edge, so a late one is made by holding its output.
  logic request_held;

  initial begin
    #0.11;
    forever begin
      @(testbench.test.force_event);
      if (testbench.test.hold_request) begin
        request_held = testbench.dut.u_regfile.u_request_sync.stage2;
        force testbench.dut.u_regfile.u_request_sync.stage2 = request_held;
      end else begin
        release testbench.dut.u_regfile.u_request_sync.stage2;
      end
      if (testbench.test.hold_checker_running)
        force testbench.dut.u_clock_reset.u_chk_bus_reset.stage2 = 1'b1;
      else
        release testbench.dut.u_clock_reset.u_chk_bus_reset.stage2;
      if (testbench.test.hold_request)
        $display("[%0.1f ns] force: request synchronizer held at %b", $realtime, request_held);
      if (testbench.test.hold_checker_running)
        $display("[%0.1f ns] force: bus checker-reset synchronizer held at 1", $realtime);
      if (!testbench.test.hold_request && !testbench.test.hold_checker_running)
        $display("[%0.1f ns] force: both synchronizers released", $realtime);
    end
  end

  // Report where rst_chk_n falls in a cycle whose closing edge writes u_tol_mem or u_lut_mem3
  realtime checker_edge = 0.0;
  bit tol_writing = 1'b0;
  bit lut_writing = 1'b0;

  always @(posedge testbench.dut.u_tol_mem.clk) begin
    checker_edge = $realtime;
    tol_writing = 1'b0;
    lut_writing = 1'b0;
    #0.01;
    tol_writing = testbench.dut.u_tol_mem.enable & testbench.dut.u_tol_mem.write;
    lut_writing = testbench.dut.u_lut_mem3.enable & testbench.dut.u_lut_mem3.write;
  end

  always @(negedge testbench.bench.rst_chk_n) begin
    if (tol_writing)
      $display("[%0.1f ns] rst_chk_n fell %0.2f ns after the clk_chk edge, in a write cycle of u_tol_mem", $realtime,
               $realtime - checker_edge);
    if (lut_writing)
      $display("[%0.1f ns] rst_chk_n fell %0.2f ns after the clk_chk edge, in a write cycle of u_lut_mem3", $realtime,
               $realtime - checker_edge);
  end

endmodule
