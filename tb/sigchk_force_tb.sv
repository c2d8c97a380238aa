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

  bit synchronizers_held = 1'b0;
  bit lock_held = 1'b0;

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
      if (!testbench.test.hold_request && !testbench.test.hold_checker_running && synchronizers_held)
        $display("[%0.1f ns] force: both synchronizers released", $realtime);
      synchronizers_held = testbench.test.hold_request || testbench.test.hold_checker_running;

      // Drop LOCK with the PLL still running, as a lock detector does when the loop slips
      if (testbench.test.hold_lock_low && !lock_held) begin
        force testbench.dut.u_pll.LOCK = 1'b0;
        $display("[%0.3f ns] force: LOCK of u_pll held low", $realtime);
      end else if (!testbench.test.hold_lock_low && lock_held) begin
        release testbench.dut.u_pll.LOCK;
        $display("[%0.3f ns] force: LOCK of u_pll released", $realtime);
      end
      lock_held = testbench.test.hold_lock_low;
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

  // Catch a bridged write that waits in S_MEMORY while a lookup holds its memory, at the time into
  // the cycle that the test asks for. The test reacts to the event in the same time step.
  localparam bit [2:0] S_MEMORY = 3'd3;
  localparam int QUIET_CYCLES = 32;

  wire checker_clock = testbench.dut.u_tol_mem.clk;
  int quiet = QUIET_CYCLES;

  function automatic bit lookup_holds(int memory);
    if (memory == 1)
      return testbench.dut.g_camera[3].u_predictor.lut_issue;
    return testbench.dut.u_tol_arbiter.lookup_here;
  endfunction

  always @(posedge checker_clock) begin : watcher
    realtime edge_time;
    int memory;
    if (testbench.test != null && testbench.test.watch_memory != 0) begin
      memory = testbench.test.watch_memory;
      edge_time = $realtime;
      #(testbench.test.watch_delay);

      // Count the bursts of lookups, so that the test can aim its writes at them
      if (lookup_holds(memory)) begin
        if (quiet >= QUIET_CYCLES)
          testbench.test.lookup_bursts++;
        quiet = 0;
      end else begin
        quiet++;
      end

      if (testbench.test.watch_memory == memory && testbench.dut.u_regfile.state == S_MEMORY &&
          testbench.dut.u_regfile.address == testbench.test.watch_address && lookup_holds(memory)) begin
        testbench.test.watch_memory = 0;
        testbench.test.caught_edge = edge_time;
        testbench.test.write_caught = 1'b1;
        -> testbench.test.write_waiting;
      end
    end else begin
      quiet = QUIET_CYCLES;
    end
  end

  // Memory pin monitor, on every memory that a bridged write reaches. A pin may change only on a
  // clock edge while a write is on the pins before or after the change, because a write decided
  // in mid-cycle is not timed against the next edge and can store a word mixed from both accesses.
  localparam int MEMORIES = 5;

  string memory_name [MEMORIES] = '{"u_lut_mem0", "u_lut_mem1", "u_lut_mem2", "u_lut_mem3", "u_tol_mem"};
  wire [MEMORIES-1:0] memory_clock;
  wire [42:0] memory_pins [MEMORIES];

  assign memory_clock = {testbench.dut.u_tol_mem.clk, testbench.dut.u_lut_mem3.clk, testbench.dut.u_lut_mem2.clk,
                         testbench.dut.u_lut_mem1.clk, testbench.dut.u_lut_mem0.clk};
  assign memory_pins[0] = {testbench.dut.u_lut_mem0.enable, testbench.dut.u_lut_mem0.write,
                           testbench.dut.u_lut_mem0.address, 16'h0, testbench.dut.u_lut_mem0.write_data};
  assign memory_pins[1] = {testbench.dut.u_lut_mem1.enable, testbench.dut.u_lut_mem1.write,
                           testbench.dut.u_lut_mem1.address, 16'h0, testbench.dut.u_lut_mem1.write_data};
  assign memory_pins[2] = {testbench.dut.u_lut_mem2.enable, testbench.dut.u_lut_mem2.write,
                           testbench.dut.u_lut_mem2.address, 16'h0, testbench.dut.u_lut_mem2.write_data};
  assign memory_pins[3] = {testbench.dut.u_lut_mem3.enable, testbench.dut.u_lut_mem3.write,
                           testbench.dut.u_lut_mem3.address, 16'h0, testbench.dut.u_lut_mem3.write_data};
  assign memory_pins[4] = {testbench.dut.u_tol_mem.enable, testbench.dut.u_tol_mem.write, 1'b0,
                           testbench.dut.u_tol_mem.address, testbench.dut.u_tol_mem.write_data};

  // Name an access as the pins show it, in the widths of the memory
  function automatic string access_text(logic [42:0] pins, bit tolerance);
    string address;
    string data;
    if (!pins[42])
      return "no access";
    address = tolerance ? $sformatf("%h", pins[39:32]) : $sformatf("%h", pins[40:32]);
    data = tolerance ? $sformatf("%h", pins[31:0]) : $sformatf("%h", pins[15:0]);
    if (pins[41])
      return $sformatf("write %s (data %s)", address, data);
    return $sformatf("read %s", address);
  endfunction

  for (genvar m = 0; m < MEMORIES; m++) begin : g_pin_monitor
    realtime edge_time = -1.0;
    logic [42:0] previous;

    initial begin
      #0.2;
      previous = memory_pins[m];
    end

    always @(posedge memory_clock[m])
      edge_time = $realtime;

    // Skip the changes before the first clock edge, which has no cycle to spoil
    always @(memory_pins[m]) begin
      if (testbench.test != null && memory_pins[m][42] && memory_pins[m][41])
        testbench.test.pin_writes++;
      if (edge_time >= 0.0 && $realtime != edge_time && testbench.test != null &&
          ((previous[42] && previous[41]) || (memory_pins[m][42] && memory_pins[m][41]))) begin
        testbench.test.pin_errors++;
        testbench.test.fail($sformatf("pins of %s turned from %s to %s %0.2f ns after the clk_chk edge",
                                      memory_name[m], access_text(previous, m == 4),
                                      access_text(memory_pins[m], m == 4), $realtime - edge_time));
      end
      previous = memory_pins[m];
    end
  end

endmodule
