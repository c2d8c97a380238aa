// Testbench sequences and bus master

`timescale 1ns/1ps

package sigchk_test_pkg;

  import sigchk_model_pkg::*;
  import sigchk_isp_pkg::*;

  localparam real RESET_NS = 100.0;

  localparam bit [13:0] ADDR_ID = 14'h0000;
  localparam bit [13:0] ADDR_PLL_CTRL = 14'h0004;
  localparam bit [13:0] ADDR_PLL_STATUS = 14'h0008;
  localparam bit [13:0] ADDR_RESET_STATUS = 14'h000C;
  localparam bit [13:0] ADDR_LOG_WPTR = 14'h0100;
  localparam bit [13:0] ADDR_LOG_RPTR = 14'h0104;
  localparam bit [13:0] ADDR_LOG_OVERFLOW = 14'h0108;
  localparam bit [13:0] ADDR_FAULT_SUMMARY = 14'h010C;
  localparam bit [13:0] ADDR_TOL = 14'h1000;
  localparam bit [13:0] ADDR_LOG = 14'h1800;
  localparam bit [13:0] ADDR_LUT = 14'h2000;
  localparam bit [13:0] CHECKER_SPACE = 14'h0100;

  localparam int CAM_CTRL = 'h00;
  localparam int CAM_GAIN = 'h04;
  localparam int CAM_FLAGS = 'h10;
  localparam int CAM_MASK = 'h14;
  localparam int CAM_FRAMES = 'h18;
  localparam int CAM_PAIRS = 'h1C;
  localparam int CAM_ACTIVE_GAIN = 'h20;
  localparam int CAM_RAW_SIGNATURE = 'h2C;
  localparam int CAM_OUT_SIGNATURE = 'h30;
  localparam int CAM_FROZEN_RUN = 'h34;

  localparam bit [31:0] ID_VALUE = 32'h5347_4331;
  localparam bit [31:0] PLL_RUN = 32'h0005_1A01;
  localparam bit [31:0] PLL_STOP = 32'h0005_1A00;

  localparam int CLASS_STRICT = 0;
  localparam int CLASS_LENIENT = 1;
  localparam int CLASS_HIST_ONLY = 2;
  localparam int CLASS_OFF = 3;
  localparam int CLASS_SUM_ONLY = 4;

  class checker_test;

    virtual sigchk_tb_if vif;
    checker_model model;
    stream_engine engines [4];
    real pix_period;

    // Results
    int errors = 0;
    string test_name;
    realtime watchdog_ns = 2.0e6;

    // Pin values, put on the pins by the bench module at each drive event
    event drive_event;
    logic drive_rst_pix_n = 1'b1;
    logic drive_rst_chk_n = 1'b1;
    logic drive_hresetn = 1'b1;
    logic drive_hsel = 1'b0;
    logic [13:0] drive_haddr = '0;
    logic [1:0] drive_htrans = 2'b00;
    logic drive_hwrite = 1'b0;
    logic [2:0] drive_hsize = 3'd2;
    logic [31:0] drive_hwdata = '0;
    logic drive_scan_mode = 1'b0;

    // Flags read by the monitors of the bench module
    bit pix_taking = 1'b0;
    bit monitors_on = 1'b0;
    bit expect_all_faults = 1'b0;
    realtime rise_times [$];
    realtime fall_times [$];
    bit watch_rises = 1'b0;
    bit ref_running = 1'b1;

    // Forces inside the design, applied by the forcing bench at each force event. The sign-off
    // bench never sets them.
    event force_event;
    bit forcing_bench = 1'b0;
    bit hold_request = 1'b0;
    bit hold_checker_running = 1'b0;
    bit hold_lock_low = 1'b0;

    // Watch kept by the forcing bench. It counts bursts of lookups and raises write_waiting
    // watch_delay after the clk_chk edge of a cycle in which a bridged access to watch_address
    // waits in S_MEMORY behind a lookup (watch_memory 1 for camera 3's tone curve, 2 for the
    // tolerances).
    int watch_memory = 0;
    bit [11:0] watch_address = '0;
    realtime watch_delay = 3.0;
    int lookup_bursts = 0;
    bit write_caught = 1'b0;
    realtime caught_edge = 0.0;
    event write_waiting;

    // Pin monitor counts
    int pin_errors = 0;
    int pin_writes = 0;

    function new(virtual sigchk_tb_if vif, real pix_period);
      this.vif = vif;
      this.pix_period = pix_period;
      model = new();
      curves_init();
      for (int n = 0; n < 4; n++)
        engines[n] = new();
    endfunction

    // The simulator does not follow pins written through a virtual interface, so the module writes them
    function void drive();
      -> drive_event;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 80)
        $display("[%0.1f ns] ERROR %s", $realtime, text);
    endfunction

    task finish_run();
      if (forcing_bench)
        $display("memory pin monitor: %0d writes put on the pins, %0d errors", pin_writes, pin_errors);
      if (errors != 0) begin
        $display("%s: %0d errors", test_name, errors);
        $display("BENCH FAIL");
        $error("test %s failed", test_name);
      end else begin
        $display("%s: all checks passed at %0.1f us", test_name, $realtime / 1000.0);
        $display("BENCH PASS");
      end
      $finish;
    endtask

    // Bus primitives
    bit ahb_abandon = 1'b0;
    bit ahb_hung = 1'b0;

    task ahb_address(bit write, bit [13:0] address, bit [2:0] size);
      drive_hsel = 1'b1;
      drive_haddr = address;
      drive_htrans = 2'b10;
      drive_hwrite = write;
      drive_hsize = size;
      drive();
    endtask

    task ahb_idle();
      drive_hsel = 1'b0;
      drive_htrans = 2'b00;
      drive_hwrite = 1'b0;
      drive_hsize = 3'd2;
      drive();
    endtask

    // Wait for HREADY before the next edge; give up on a hang or a reset
    task ahb_wait_ready(output bit ok);
      int waited;
      waited = 0;
      ok = 1'b0;
      @(negedge vif.hclk);
      while (vif.hreadyout !== 1'b1) begin
        waited++;
        if (ahb_abandon)
          return;
        if (waited > 5000) begin
          if (!ahb_hung)
            fail("AHB hang: HREADYOUT low for 5000 cycles");
          ahb_hung = 1'b1;
          return;
        end
        @(negedge vif.hclk);
      end
      ok = 1'b1;
    endtask

    // Address phase already driven: finish the transfer
    task ahb_complete(input bit write, input bit [31:0] wdata, output bit [31:0] rdata,
                                output bit error);
      bit ok;
      rdata = '0;
      error = 1'b1;
      ahb_wait_ready(ok);
      if (!ok) begin
        ahb_idle();
        return;
      end
      @(posedge vif.hclk);
      ahb_idle();
      if (write)
        drive_hwdata = wdata;
        drive();
      ahb_wait_ready(ok);
      if (!ok)
        return;
      rdata = vif.hrdata;
      error = vif.hresp;
      @(posedge vif.hclk);
    endtask

    // Count the bridged accesses answered OKAY, each served once by the checker half
    int unsigned bridged_served = 0;

    task ahb_transfer(input bit write, input bit [13:0] address, input bit [31:0] wdata,
                                input bit [2:0] size, output bit [31:0] rdata, output bit error);
      @(posedge vif.hclk);
      ahb_address(write, address, size);
      ahb_complete(write, wdata, rdata, error);
      if (address >= CHECKER_SPACE && !error)
        bridged_served++;
    endtask

    // A write, then a read presented gap cycles after its address phase
    task ahb_write_then_read(input bit [13:0] write_address, input bit [31:0] wdata, input int gap,
                                       input bit [13:0] read_address, output bit write_error,
                                       output bit [31:0] rdata, output bit read_error);
      bit ok;
      write_error = 1'b1;
      read_error = 1'b1;
      rdata = '0;
      @(posedge vif.hclk);
      ahb_address(1'b1, write_address, 3'd2);
      ahb_wait_ready(ok);
      if (!ok)
        return;
      @(posedge vif.hclk);
      drive_hwdata = wdata;
      drive();
      if (gap == 0)
        ahb_address(1'b0, read_address, 3'd2);
      else
        ahb_idle();
      ahb_wait_ready(ok);
      if (!ok)
        return;
      write_error = vif.hresp;
      @(posedge vif.hclk);
      if (gap == 0) begin
        ahb_idle();
        ahb_wait_ready(ok);
        if (!ok)
          return;
        rdata = vif.hrdata;
        read_error = vif.hresp;
        @(posedge vif.hclk);
      end else begin
        repeat (gap - 1)
          @(posedge vif.hclk);
        ahb_address(1'b0, read_address, 3'd2);
        ahb_complete(1'b0, '0, rdata, read_error);
      end
    endtask

    // Registers
    bit pll_enabled = 1'b0;

    function bit [13:0] cam_address(int n, int offset);
      return 14'('h200 + 'h40 * n + offset);
    endfunction

    // Mirror a completed write in the model
    function void model_write(bit [13:0] address, bit [31:0] data);
      if (address == ADDR_PLL_CTRL) begin
        pll_enabled = data[0];
      end else if (address == ADDR_PLL_STATUS) begin
        if (data[1])
          model.lock_lost = 1'b0;
      end else if (address == ADDR_LOG_RPTR) begin
        model.log_rptr = int'(data[7:0]);
      end else if (address >= 14'h0200 && address < 14'h0300) begin
        int n;
        int offset;
        camera_model camera;
        n = (int'(address) - 'h200) / 'h40;
        offset = (int'(address) - 'h200) % 'h40;
        camera = model.cameras[n];
        case (offset)
          CAM_CTRL: begin
            camera.enable = data[0];
            camera.bayer = int'(data[2:1]);
            camera.frozen_limit = int'(data[15:8]);
            if (data[3]) begin
              if (!camera.enable) begin
                for (int c = 0; c < 3; c++)
                  camera.active_gain[c] = camera.shadow_gain[c];
                camera.active_bank = 1 - camera.active_bank;
                camera.commit_pending = 1'b0;
              end else begin
                camera.commit_pending = 1'b1;
              end
            end
          end
          CAM_GAIN, CAM_GAIN + 4, CAM_GAIN + 8:
            camera.shadow_gain[(offset - CAM_GAIN) / 4] = int'(data[11:0]);
          CAM_FLAGS:
            camera.flags &= ~int'(data[5:0]);
          CAM_MASK:
            camera.mask = int'(data[5:0]);
          default: ;
        endcase
      end else if (address >= ADDR_TOL && address < ADDR_TOL + 14'h0400) begin
        model.tol_mem[(address - ADDR_TOL) / 4] = data;
      end else if (address >= ADDR_LUT) begin
        int n;
        int entry;
        camera_model camera;
        n = (int'(address) - 'h2000) / 'h800;
        entry = ((int'(address) - 'h2000) % 'h800) / 4;
        camera = model.cameras[n];
        if (camera.enable && entry / 256 == camera.active_bank) begin
          model.flag_event(n, FLAG_CONFIG);
          camera.expect_loose(KIND_CONFIG, camera.raw_number, -1, 0, -1, 0);
        end else begin
          camera.lut[entry] = data[15:0];
        end
      end
    endfunction

    task read_reg(input bit [13:0] address, output bit [31:0] data, output bit error);
      ahb_transfer(1'b0, address, '0, 3'd2, data, error);
    endtask

    task write_reg(input bit [13:0] address, input bit [31:0] data, output bit error);
      bit [31:0] unused;
      ahb_transfer(1'b1, address, data, 3'd2, unused, error);
      if (!error)
        model_write(address, data);
    endtask

    task must_write(bit [13:0] address, bit [31:0] data, string what);
      bit error;
      write_reg(address, data, error);
      if (error)
        fail($sformatf("%s: write of %h to %h answered ERROR", what, data, address));
    endtask

    task must_read(input bit [13:0] address, output bit [31:0] data, input string what);
      bit error;
      read_reg(address, data, error);
      if (error)
        fail($sformatf("%s: read of %h answered ERROR", what, address));
    endtask

    task expect_read(bit [13:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      bit error;
      read_reg(address, data, error);
      if (error)
        fail($sformatf("%s: read of %h answered ERROR", what, address));
      else if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: read %h from %h, expected %h", what, data & mask, address, expected & mask));
    endtask

    task expect_error(bit write, bit [13:0] address, bit [2:0] size, string what);
      bit [31:0] data;
      bit error;
      ahb_transfer(write, address, 32'hFFFF_FFFF, size, data, error);
      if (!error)
        fail($sformatf("%s: access to %h answered OKAY, expected ERROR", what, address));
    endtask

    // Checker configuration kept by the bench
    int cam_bayer [4];
    int cam_gain [4][3];
    int cam_curve [4];
    int cam_frozen [4];
    int tile_class [4][300];
    int max_tile = 14;

    task set_class_all(int n, int class_index);
      for (int i = 0; i < 300; i++)
        tile_class[n][i] = class_index;
    endtask

    task program_tolerance();
      bit [31:0] classes [5][4];
      classes[CLASS_STRICT] = '{32'h0, 32'h0, 32'h0, 32'h7};
      classes[CLASS_LENIENT] = '{32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h7};
      classes[CLASS_HIST_ONLY] = '{32'h0, 32'h0, 32'h0, 32'h1};
      classes[CLASS_OFF] = '{32'h0, 32'h0, 32'h0, 32'h0};
      classes[CLASS_SUM_ONLY] = '{32'h0, 32'h0, 32'h0, 32'h2};
      for (int k = 0; k < 5; k++)
        for (int w = 0; w < 4; w++)
          must_write(ADDR_TOL + 14'(4 * (192 + 4 * k + w)), classes[k][w], "tolerance class");
      for (int n = 0; n < 4; n++)
        for (int word = 0; word <= max_tile / 8; word++) begin
          bit [31:0] value;
          value = '0;
          for (int i = 0; i < 8; i++)
            value[4 * i +: 4] = 4'(tile_class[n][8 * word + i]);
          must_write(ADDR_TOL + 14'(4 * (38 * n + word)), value, "tile classes");
        end
    endtask

    // Curve entries the predictor reads for these gains
    task program_curve(int n, int bank, int curve, int gain [3], bit full);
      bit used [256];
      for (int i = 0; i < 256; i++)
        used[i] = full;
      for (int c = 0; c < 3; c++)
        for (int b = 0; b < BINS; b++) begin
          int gained;
          gained = ((b * (4096 / BINS) + 2048 / BINS) * gain[c]) >> 8;
          used[(gained > 4095 ? 4095 : gained) >> 4] = 1'b1;
        end

      // Fill the unused upper bits, which the predictor must ignore
      for (int i = 0; i < 256; i++)
        if (used[i])
          must_write(ADDR_LUT + 14'('h800 * n + 4 * (256 * bank + i)),
                     {16'h0, 6'h2A ^ 6'(i), curve_table[curve][i]}, "tone curve");
    endtask

    task configure_camera(int n, bit use_commit, bit full);
      bit [31:0] control;
      control = {16'h0, 8'(cam_frozen[n]), 5'b0, 2'(cam_bayer[n]), 1'b0};
      must_write(cam_address(n, CAM_CTRL), control, "camera control");
      if (use_commit) begin
        program_curve(n, 1 - model.cameras[n].active_bank, cam_curve[n], cam_gain[n], full);
        for (int c = 0; c < 3; c++)
          must_write(cam_address(n, CAM_GAIN + 4 * c), 32'(cam_gain[n][c]), "shadow gain");
        must_write(cam_address(n, CAM_CTRL), control | 32'h8, "commit while disabled");
      end else begin
        for (int c = 0; c < 3; c++)
          cam_gain[n][c] = 'h100;
        program_curve(n, model.cameras[n].active_bank, cam_curve[n], cam_gain[n], full);
      end
      must_write(cam_address(n, CAM_CTRL), control | 32'h1, "camera enable");
    endtask

    task enable_cameras();
      for (int n = 0; n < 4; n++)
        must_write(cam_address(n, CAM_CTRL), {16'h0, 8'(cam_frozen[n]), 5'b0, 2'(cam_bayer[n]), 1'b1},
                   "camera enable");
    endtask

    function frame_t camera_frame(int n, int width, int height, int seed, bit exact, int lag);
      frame_t frame;
      frame = default_frame(width, height, seed + 1000 * n);
      frame.bayer = cam_bayer[n];
      for (int c = 0; c < 3; c++)
        frame.gain[c] = cam_gain[n][c];
      frame.curve = cam_curve[n];
      frame.exact = exact;
      frame.lag = lag;
      return frame;
    endfunction

    task add_frames(int width, int height, int seed, bit exact, int lag, int count, int vblank);
      for (int k = 0; k < count; k++)
        for (int n = 0; n < 4; n++) begin
          frame_t frame;
          frame = camera_frame(n, width, height, seed + k, exact, lag);
          frame.vblank = vblank;
          engines[n].add(frame);
        end
    endtask

    // Stream waits, on camera 0 which every test keeps in step with the others
    task wait_streams();
      bit busy;
      busy = 1'b1;
      while (busy) begin
        repeat (16)
          @(posedge vif.clk_pix);
        busy = 1'b0;
        for (int n = 0; n < 4; n++)
          busy |= engines[n].busy();
      end
      repeat (4)
        @(posedge vif.clk_pix);
    endtask

    task wait_raw_line(int frame_index, int line);
      while (!(engines[0].raw_frame > frame_index ||
               (engines[0].raw_frame == frame_index && engines[0].raw_line_now() >= line)))
        @(posedge vif.clk_pix);
    endtask

    task wait_frames_done(int count);
      int done;
      done = 0;
      while (done < count) begin
        repeat (16)
          @(posedge vif.clk_pix);
        done = engines[0].frames_done();
        for (int n = 1; n < 4; n++)
          if (engines[n].frames_done() < done)
            done = engines[n].frames_done();
      end
    endtask

    task hold_streams(bit hold);
      for (int n = 0; n < 4; n++)
        engines[n].hold = hold;
    endtask

    task cut_streams();
      for (int n = 0; n < 4; n++)
        engines[n].cut();
    endtask

    task wait_ns(realtime delay);
      #(delay);
    endtask

    // PLL and resets
    task wait_lock();
      bit [31:0] status;
      bit error;
      int polls;
      polls = 0;
      status = '0;
      while (!status[0]) begin
        wait_ns(200.0);
        read_reg(ADDR_PLL_STATUS, status, error);
        if (error)
          fail("PLL_STATUS answered ERROR");
        polls++;
        if (polls > 2500 || ahb_hung) begin
          fail("PLL never locked");
          return;
        end
      end
    endtask

    task wait_checker_up();
      bit [31:0] status;
      bit error;
      int polls;
      polls = 0;
      status = 32'h1;
      while (status[0]) begin
        read_reg(ADDR_RESET_STATUS, status, error);
        if (error)
          fail("RESET_STATUS answered ERROR");
        polls++;
        if (polls > 2000 || ahb_hung) begin
          fail("checker never came up");
          return;
        end
      end
    endtask

    // Let the taps feed the model once the partition takes beats again
    task resume_taps();
      repeat (8)
        @(posedge vif.clk_pix);
      pix_taking = 1'b1;
    endtask

    // Power-up: every reset held for its minimum length, then the PLL
    // Power-up: hresetn first, then the PLL, then the resets that need clk_chk at their release
    task startup();
      wait_ns(0.1);
      drive_rst_pix_n = 1'b0;
      drive_rst_chk_n = 1'b0;
      drive_hresetn = 1'b0;
      drive();
      wait_ns(RESET_NS + 3.0);
      drive_hresetn = 1'b1;

      // Diagnosis only: release every reset before the PLL runs, which the specification does not allow
      if ($test$plusargs("early_release")) begin
        $display("early_release: rst_pix_n and rst_chk_n released before the PLL runs");
        drive_rst_pix_n = 1'b1;
        drive_rst_chk_n = 1'b1;
      end
      drive();
      repeat (4)
        @(posedge vif.hclk);
      monitors_on = 1'b1;
      expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      expect_read(ADDR_PLL_CTRL, PLL_STOP, 32'h0007_3F01, "PLL_CTRL after reset");
      expect_read(ADDR_RESET_STATUS, vif.rst_chk_n ? 32'h1 : 32'h3, 32'h3, "RESET_STATUS before the PLL runs");
      must_write(ADDR_PLL_CTRL, PLL_RUN, "PLL enable");

      // Check the outputs once the checker clock runs, still before lock. From a random start the
      // simulator may show their asynchronous set no edge before the first clock edge.
      wait_ns(500.0);
      if (vif.fault_cam !== 4'hF || vif.fault_any !== 1'b1)
        fail($sformatf("fault outputs %b/%b before the PLL first locks", vif.fault_cam, vif.fault_any));
      wait_lock();
      release_checker_resets();
    endtask

    // Release rst_pix_n and rst_chk_n together while clk_chk runs
    task release_checker_resets();
      wait_ns(RESET_NS);
      drive_rst_pix_n = 1'b1;
      drive_rst_chk_n = 1'b1;
      drive();
      wait_checker_up();
      resume_taps();
    endtask

    // Datapath reset in the model at a lock loss
    task model_lock_loss();
      pix_taking = 1'b0;
      for (int n = 0; n < 4; n++) begin
        model.cameras[n].reset_datapath();
        model.cameras[n].forget_top_status();
      end
    endtask

    task model_checker_reset();
      pix_taking = 1'b0;
      model.reset_checker();
    endtask

    task model_pix_reset();
      pix_taking = 1'b0;
      for (int n = 0; n < 4; n++)
        model.cameras[n].reset_trackers();
    endtask

    // Take PAIRS as the new base after a lock loss
    task rebase_pairs();
      bit [31:0] data;
      for (int n = 0; n < 4; n++) begin
        must_read(cam_address(n, CAM_PAIRS), data, "PAIRS base");
        model.cameras[n].pairs = data;
        model.cameras[n].pairs_known = 1'b1;
      end
    endtask

    // Log ring
    int unsigned entries_read = 0;

    task drain_log(string what);
      bit [31:0] wptr;
      bit [31:0] word0;
      bit [31:0] word1;
      int rptr;
      must_read(ADDR_LOG_WPTR, wptr, what);
      rptr = model.log_rptr;
      while (rptr != int'(wptr[7:0])) begin
        log_entry_t entry;
        string problem;
        must_read(ADDR_LOG + 14'(8 * rptr), word0, "log entry");
        must_read(ADDR_LOG + 14'(8 * rptr + 4), word1, "log entry");
        entry = model.decode_entry(word0, word1);
        problem = model.match_entry(entry);
        if (problem != "")
          fail($sformatf("%s: log %0d: %s", what, rptr, problem));
        entries_read++;
        rptr = (rptr + 1) % 256;
      end
      must_write(ADDR_LOG_RPTR, wptr & 32'hFF, "LOG_RPTR");
    endtask

    // Wait until every camera has compared its pairs
    task wait_pairs(string what);
      bit [31:0] data;
      for (int n = 0; n < 4; n++) begin
        int polls;
        if (!model.cameras[n].pairs_known)
          continue;
        polls = 0;
        data = '0;
        while (polls < 100) begin
          must_read(cam_address(n, CAM_PAIRS), data, "PAIRS");
          if (data == model.cameras[n].pairs || ahb_hung)
            break;
          wait_ns(500.0);
          polls++;
        end
      end
      wait_ns(500.0);
    endtask

    // Compare every visible register with the model
    task check_state(string what, bit complete_log = 1'b1);
      bit [31:0] data;
      bit [3:0] cams;
      wait_pairs(what);
      for (int n = 0; n < 4; n++) begin
        camera_model camera;
        camera = model.cameras[n];
        if (camera.pairs_known)
          expect_read(cam_address(n, CAM_PAIRS), camera.pairs, 32'hFFFF_FFFF, $sformatf("%s: camera %0d PAIRS", what, n));
        expect_read(cam_address(n, CAM_FLAGS), camera.flags, 32'h3F, $sformatf("%s: camera %0d FAULT_FLAGS", what, n));
        if (camera.frames_known)
          expect_read(cam_address(n, CAM_FRAMES), camera.frames_register(), 32'hFFFF,
                      $sformatf("%s: camera %0d FRAMES", what, n));
        expect_read(cam_address(n, CAM_CTRL), camera.cam_ctrl(), 32'hFF1F, $sformatf("%s: camera %0d CAM_CTRL", what, n));
        for (int c = 0; c < 3; c++)
          expect_read(cam_address(n, CAM_ACTIVE_GAIN + 4 * c), camera.active_gain[c], 32'hFFF,
                      $sformatf("%s: camera %0d ACTIVE_GAIN %0d", what, n, c));
        if (camera.signatures_known) begin
          expect_read(cam_address(n, CAM_RAW_SIGNATURE), camera.stored_raw_signature, 32'hFFFF_FFFF,
                      $sformatf("%s: camera %0d RAW_SIGNATURE", what, n));
          expect_read(cam_address(n, CAM_OUT_SIGNATURE), camera.stored_out_signature, 32'hFFFF_FFFF,
                      $sformatf("%s: camera %0d OUT_SIGNATURE", what, n));
        end
        if (camera.frozen_known)
          expect_read(cam_address(n, CAM_FROZEN_RUN), camera.frozen_run, 32'hFF,
                      $sformatf("%s: camera %0d FROZEN_RUN", what, n));
      end
      cams = model.fault_cam();
      expect_read(ADDR_FAULT_SUMMARY, {cams != 4'h0, cams}, 32'h1F, {what, ": FAULT_SUMMARY"});
      if (vif.fault_cam !== cams || vif.fault_any !== (cams != 4'h0))
        fail($sformatf("%s: fault outputs %b/%b, expected %b/%b", what, vif.fault_cam, vif.fault_any, cams, cams != 4'h0));
      drain_log(what);
      if (complete_log) begin
        string missing;
        missing = model.missing_entries();
        if (missing != "")
          fail($sformatf("%s: log incomplete:%s", what, missing));
        expect_read(ADDR_LOG_OVERFLOW, 0, 32'hFFFF, {what, ": LOG_OVERFLOW"});
      end
      model.settle_entries();
      $display("[%0.1f us] %s: checked (pairs %0d %0d %0d %0d, flags %h %h %h %h, %0d log entries so far)",
               $realtime / 1000.0, what, model.cameras[0].pairs, model.cameras[1].pairs, model.cameras[2].pairs,
               model.cameras[3].pairs, model.cameras[0].flags, model.cameras[1].flags, model.cameras[2].flags,
               model.cameras[3].flags, entries_read);
    endtask

    // Drop the lock by disabling the PLL, and check the outputs at once
    task drop_lock(string what);
      realtime waited;
      must_write(ADDR_PLL_CTRL, PLL_STOP, {what, ": PLL disable"});
      model_lock_loss();
      waited = 0.0;
      while ((vif.fault_cam !== 4'hF || vif.fault_any !== 1'b1) && waited < 40.0) begin
        #1.0;
        waited += 1.0;
      end
      if (vif.fault_cam !== 4'hF || vif.fault_any !== 1'b1)
        fail($sformatf("%s: fault outputs %b/%b 40 ns after the PLL was disabled", what, vif.fault_cam, vif.fault_any));
      expect_all_faults = 1'b1;
    endtask

    task regain_lock(string what);
      expect_all_faults = 1'b0;
      must_write(ADDR_PLL_CTRL, PLL_RUN, {what, ": PLL enable"});
      wait_lock();
    endtask

    // Sustained workload: every tap valid on every cycle
    task test_workload();
      bit [31:0] flags;
      real lowest;
      realtime stream_start;
      realtime stream_end;
      watchdog_ns = 6.0e6;
      max_tile = 44;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = n;
        cam_curve[n] = n;
        cam_gain[n] = '{'h1A0 - 16 * n, 'h100 + 8 * n, 'h170 + 12 * n};
        cam_frozen[n] = 3;
        set_class_all(n, CLASS_LENIENT);
        tile_class[n][16 + 7 * n] = CLASS_STRICT;
      end
      startup();
      program_tolerance();
      for (int n = 0; n < 4; n++)
        configure_camera(n, 1'b1, 1'b0);
      add_frames(1920, 192, 11, 1'b0, 8, 2, 0);

      // Mark the streaming window for the power figures
      while (!engines[0].raw_active)
        @(posedge vif.clk_pix);
      stream_start = $realtime;
      wait_streams();
      stream_end = $realtime;
      check_state("workload");

      // Pixels folded per clk_pix cycle, stream by stream
      lowest = 1.0e9;
      for (int n = 0; n < 4; n++) begin
        bit [31:0] pairs;
        longint folded;
        real ratio;
        must_read(cam_address(n, CAM_FLAGS), flags, "FAULT_FLAGS");
        must_read(cam_address(n, CAM_PAIRS), pairs, "PAIRS");
        if (pairs == 90 && !flags[FLAG_OVERRUN] && !flags[FLAG_FORMAT])
          folded = 1;
        else begin
          folded = 0;
          fail($sformatf("workload: camera %0d compared %0d of 90 pairs, flags %h", n, pairs, flags));
        end
        ratio = folded * 2.0 * engines[n].raw_beats / (engines[n].raw_last - engines[n].raw_first + 1);
        if (ratio < lowest)
          lowest = ratio;
        ratio = folded * 2.0 * engines[n].out_beats / (engines[n].out_last - engines[n].out_first + 1);
        if (ratio < lowest)
          lowest = ratio;
      end
      $display("FIGURE pixels_per_clock %0.3f", lowest);
      $display("FIGURE stream_start_ns %0.0f", stream_start);
      $display("FIGURE stream_end_ns %0.0f", stream_end);
    endtask

    // Each reset alone in mid-traffic, with an access in its first cycle
    task test_reset_alone();
      bit [31:0] data;
      bit error;
      watchdog_ns = 4.0e6;
      max_tile = 15;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = 3 - n;
        cam_curve[n] = n;
        cam_frozen[n] = 0;
        set_class_all(n, CLASS_STRICT);
      end
      startup();
      program_tolerance();
      for (int n = 0; n < 4; n++)
        configure_camera(n, 1'b0, 1'b0);
      add_frames(128, 64, 21, 1'b1, 8, 9, 0);
      wait_frames_done(1);
      check_state("frame before the resets");

      // rst_pix_n in mid-frame
      wait_raw_line(1, 40);
      drive_rst_pix_n = 1'b0;
      drive();
      model_pix_reset();
      wait_ns(RESET_NS);
      ahb_idle();
      @(posedge vif.hclk);
      #3.0;
      ahb_address(1'b0, ADDR_ID, 3'd2);
      drive_rst_pix_n = 1'b1;
      drive();
      ahb_complete(1'b0, '0, data, error);
      if (error || data !== ID_VALUE)
        fail($sformatf("access in the first cycle after rst_pix_n: %h, error %b", data, error));
      resume_taps();
      wait_frames_done(3);
      check_state("after rst_pix_n");

      // rst_chk_n alone: the configuration goes back to its reset values
      wait_raw_line(3, 40);
      drive_rst_chk_n = 1'b0;
      drive();
      model_checker_reset();
      hold_streams(1'b1);
      wait_ns(RESET_NS);
      @(posedge vif.hclk);
      #3.0;
      ahb_address(1'b0, cam_address(0, CAM_MASK), 3'd2);
      drive_rst_chk_n = 1'b1;
      drive();
      ahb_complete(1'b0, '0, data, error);
      if (!error && data[5:0] !== 6'h3F)
        fail($sformatf("access in the first cycle after rst_chk_n: OKAY with %h", data));
      $display("[%0.1f us] first access after rst_chk_n: %s", $realtime / 1000.0, error ? "ERROR" : "OKAY");
      wait_checker_up();
      enable_cameras();
      resume_taps();
      hold_streams(1'b0);
      wait_frames_done(5);
      check_state("after rst_chk_n");

      // hresetn alone: the PLL enable resets, so the checker loses its clock
      wait_raw_line(5, 40);
      drive_hresetn = 1'b0;
      drive();
      monitors_on = 1'b0;
      model_lock_loss();
      hold_streams(1'b1);
      wait_ns(RESET_NS);
      @(posedge vif.hclk);
      #3.0;
      ahb_address(1'b1, ADDR_PLL_CTRL, 3'd2);
      drive_hresetn = 1'b1;
      drive();
      ahb_complete(1'b1, PLL_RUN, data, error);
      monitors_on = 1'b1;
      if (error)
        fail("write in the first cycle after hresetn answered ERROR");
      expect_read(ADDR_PLL_CTRL, PLL_RUN, 32'h0007_3F01, "PLL_CTRL written in the first cycle after hresetn");
      pll_enabled = 1'b1;
      wait_lock();
      rebase_pairs();
      resume_taps();
      hold_streams(1'b0);
      wait_frames_done(7);
      check_state("after hresetn");

      // Loss of lock in mid-frame
      wait_raw_line(7, 40);
      hold_streams(1'b1);
      drop_lock("lock loss");
      wait_ns(2000.0);
      expect_read(ADDR_PLL_STATUS, 32'h0, 32'h3, "PLL_STATUS while disabled");
      expect_read(ADDR_RESET_STATUS, 32'h1, 32'h3, "RESET_STATUS while disabled");
      expect_error(1'b0, cam_address(0, CAM_FLAGS), 3'd2, "read while the checker is down");
      regain_lock("lock loss");
      read_reg(cam_address(1, CAM_MASK), data, error);
      if (error || data[5:0] !== 6'h3F)
        fail($sformatf("first access after the lock returned: %h, error %b", data, error));
      rebase_pairs();
      resume_taps();
      hold_streams(1'b0);
      wait_frames_done(9);
      check_state("after the lock loss");

      // hresetn alone after a last bridged access, which must not be performed again
      bus_reset_cases();
    endtask

    // Minimum-length resets from a random start, and resets swept across transfers
    task test_reset_sweep();
      bit [31:0] data;
      bit error;
      int points;
      int outcomes [2];
      watchdog_ns = 6.0e6;
      max_tile = 0;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = n;
        cam_curve[n] = 3 - n;
        cam_frozen[n] = 0;
        set_class_all(n, CLASS_STRICT);
      end
      startup();
      program_tolerance();
      for (int n = 0; n < 4; n++)
        configure_camera(n, 1'b0, 1'b0);
      add_frames(128, 64, 31, 1'b1, 4, 1, 0);
      wait_streams();
      check_state("frame after the power-up reset");

      // Each reset alone at its minimum length, then rst_pix_n and rst_chk_n together, then all three
      for (int which = 0; which < 5; which++) begin
        string name;
        name = (which == 0) ? "rst_pix_n" : (which == 1) ? "rst_chk_n" : (which == 2) ? "hresetn" :
               (which == 3) ? "all resets" : "rst_pix_n with rst_chk_n";
        if (which == 0 || which >= 3) begin
          drive_rst_pix_n = 1'b0;
          drive();
          model_pix_reset();
        end
        if (which == 1 || which >= 3) begin
          drive_rst_chk_n = 1'b0;
          drive();
          model_checker_reset();
        end
        if (which == 2 || which == 3) begin
          drive_hresetn = 1'b0;
          drive();
          monitors_on = 1'b0;
          if (which == 2)
            model_lock_loss();
        end
        wait_ns(RESET_NS);

        // hresetn stops the PLL, so the other two resets end only after it locks again
        drive_hresetn = 1'b1;
        if (which != 3) begin
          drive_rst_pix_n = 1'b1;
          drive_rst_chk_n = 1'b1;
        end
        drive();
        repeat (2)
          @(posedge vif.hclk);
        monitors_on = 1'b1;
        if (which == 2 || which == 3) begin
          must_write(ADDR_PLL_CTRL, PLL_RUN, "PLL enable");
          wait_lock();
        end
        if (which == 3)
          release_checker_resets();
        wait_checker_up();
        if (which == 1 || which >= 3)
          enable_cameras();
        if (which == 2)
          rebase_pairs();
        resume_taps();
        add_frames(128, 64, 40 + which, 1'b1, 4, 1, 0);
        wait_streams();
        check_state({"minimum-length ", name});
      end

      // rst_chk_n swept across a bridged read
      outcomes = '{0, 0};
      for (int k = 0; k < 40; k++) begin
        bit [31:0] value;
        value = 32'h200 + 32'(k);
        must_write(cam_address(1, CAM_GAIN), value, "shadow gain");
        fork
          read_reg(cam_address(1, CAM_GAIN), data, error);
          begin
            wait_ns(3.0 + 3.3 * k);
            drive_rst_chk_n = 1'b0;
            drive();
            model_checker_reset();
            wait_ns(RESET_NS);
            drive_rst_chk_n = 1'b1;
            drive();
          end
        join
        if (ahb_hung)
          break;
        if (!error && data[11:0] !== value[11:0])
          fail($sformatf("rst_chk_n at %0.1f ns into a read: OKAY with %h, expected %h", 3.0 + 3.3 * k, data, value));
        outcomes[error]++;
        wait_checker_up();
        expect_read(cam_address(1, CAM_GAIN), 32'h100, 32'hFFF, "shadow gain after rst_chk_n");
      end
      $display("[%0.1f us] rst_chk_n across a read: %0d OKAY, %0d ERROR", $realtime / 1000.0, outcomes[0], outcomes[1]);

      // rst_chk_n swept across writes into the memories that it keeps
      memory_reset_sweep(1'b0, 28, 1.3);
      memory_reset_sweep(1'b1, 28, 1.3);
      enable_cameras();

      // hresetn swept across a bridged read: a later read must never see the old data
      outcomes = '{0, 0};
      for (int k = 0; k < 12; k++) begin
        must_write(cam_address(1, CAM_GAIN), 32'h300 + 32'(k), "shadow gain");
        must_write(cam_address(1, CAM_GAIN + 4), 32'h400 + 32'(k), "shadow gain");
        fork
          read_reg(cam_address(1, CAM_GAIN), data, error);
          begin
            wait_ns(3.0 + 11.1 * k);
            ahb_abandon = 1'b1;
            drive_hresetn = 1'b0;
            drive();
            monitors_on = 1'b0;
            model_lock_loss();
            wait_ns(RESET_NS);
            drive_hresetn = 1'b1;
            drive();
          end
        join
        ahb_abandon = 1'b0;
        ahb_idle();
        repeat (2)
          @(posedge vif.hclk);
        monitors_on = 1'b1;
        expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after hresetn");
        must_write(ADDR_PLL_CTRL, PLL_RUN, "PLL enable");
        wait_lock();
        expect_read(cam_address(1, CAM_GAIN + 4), 32'h400 + 32'(k), 32'hFFF, "read after hresetn hit a read");
      end
      rebase_pairs();

      // rst_pix_n and rst_chk_n swept across the first beats of a frame
      for (int which = 0; which < 2; which++)
        for (int k = 0; k < 24; k++) begin
          hold_streams(1'b1);
          add_frames(128, 64, 60 + k, 1'b1, 4, 1, 0);
          @(posedge vif.clk_pix);
          hold_streams(1'b0);

          // The start of frame is sampled two clk_pix edges after the hold ends
          wait_ns(2.0 * pix_period - 6.0 + 2.3 * k + 0.4 * which);
          if (which == 0) begin
            drive_rst_pix_n = 1'b0;
            drive();
            model_pix_reset();
          end else begin
            drive_rst_chk_n = 1'b0;
            drive();
            model_checker_reset();
          end
          hold_streams(1'b1);
          cut_streams();
          wait_ns(RESET_NS);
          drive_rst_pix_n = 1'b1;
          drive_rst_chk_n = 1'b1;
          drive();
          if (which == 1) begin
            wait_checker_up();
            enable_cameras();
          end
          resume_taps();
          hold_streams(1'b0);
        end
      add_frames(128, 64, 90, 1'b1, 4, 1, 0);
      wait_streams();
      check_state("after the resets across tap transfers");
    endtask

    // Pulse rst_chk_n with no access pending, so that no bridged access has been served since
    task pulse_checker_reset();
      drive_rst_chk_n = 1'b0;
      drive();
      model_checker_reset();
      wait_ns(RESET_NS);
      drive_rst_chk_n = 1'b1;
      drive();
      wait_checker_up();
      resume_taps();
      bridged_served = 0;
    endtask

    // Read FAULT_MASK once if the next bridged access would otherwise end on the wrong parity
    task pad_bridged(bit odd, int n);
      if ((((bridged_served + 1) % 2) == 1) != odd)
        expect_read(cam_address(n, CAM_MASK), 32'h3F, 32'h3F, "parity read");
    endtask

    // Restart after hresetn alone as software does: dividers and EN, then lock, then the checker
    task bus_reset_restart(realtime low_ns, string what);
      @(posedge vif.hclk);
      wait_ns(3.7);
      drive_hresetn = 1'b0;
      drive();
      monitors_on = 1'b0;
      model_lock_loss();
      wait_ns(low_ns);
      drive_hresetn = 1'b1;
      drive();
      repeat (2)
        @(posedge vif.hclk);
      monitors_on = 1'b1;
      must_write(ADDR_PLL_CTRL, PLL_RUN, {what, ": dividers and PLL enable"});
      wait_lock();
      wait_checker_up();
      $display("[%0.1f us] %s: hresetn low for %0.0f ns, PLL locked and checker up again", $realtime / 1000.0, what,
               low_ns);
    endtask

    // hresetn alone after a last bridged access that must not be performed again once clk_chk runs:
    // a FAULT_FLAGS clear after an odd or an even count of served accesses (kind 0 or 1), or a
    // commit after an odd count (kind 2). A flag raised after the clear, and the single commit,
    // must survive the restart.
    localparam int BUS_RESET_CAMERA = 2;

    task bus_reset_case(int kind, realtime low_ns);
      bit [31:0] control;
      string what;
      bit odd;
      int n;
      n = BUS_RESET_CAMERA;
      odd = (kind != 1);
      if (kind == 2)
        what = "hresetn after a commit";
      else if (odd)
        what = "hresetn after a FAULT_FLAGS clear, odd count";
      else
        what = "hresetn after a FAULT_FLAGS clear, even count";

      // Start from a checker reset, then enable camera N with every flag unmasked
      pulse_checker_reset();
      control = {16'h0, 8'(cam_frozen[n]), 5'b0, 2'(cam_bayer[n]), 1'b1};
      must_write(cam_address(n, CAM_CTRL), control, {what, ": camera enable"});
      must_write(cam_address(n, CAM_MASK), 32'h3F, {what, ": mask"});

      // Make the clear or the commit the last bridged access
      if (kind == 2) begin
        for (int c = 0; c < 3; c++)
          cam_gain[n][c] = 'h0E0 + 'h30 * c;
        cam_curve[n] = (cam_curve[n] + 1) % CURVES;
        program_curve(n, 1, cam_curve[n], cam_gain[n], 1'b0);
        for (int c = 0; c < 3; c++)
          must_write(cam_address(n, CAM_GAIN + 4 * c), 32'(cam_gain[n][c]), {what, ": shadow gain"});
        pad_bridged(odd, n);
        must_write(cam_address(n, CAM_CTRL), control | 32'h8, {what, ": commit"});
      end else begin
        pad_bridged(odd, n);
        must_write(cam_address(n, CAM_FLAGS), 32'h3F, {what, ": FAULT_FLAGS clear"});
      end
      if ((bridged_served % 2 == 1) != odd)
        fail($sformatf("%s: %0d bridged accesses served, the wrong parity for the case", what, bridged_served));
      $display("[%0.1f us] %s: %0d bridged accesses served since the checker reset", $realtime / 1000.0, what,
               bridged_served);
      if (vif.fault_cam[n] !== 1'b0)
        fail($sformatf("%s: fault_cam[%0d] set before the frame", what, n));

      // Take the commit at a frame's first pair, or raise the format flag with a short raw line
      if (kind == 2) begin
        engines[n].add(camera_frame(n, 128, 2, 1500, 1'b1, 1));
        wait_streams();
        wait_ns(3000.0);
      end else begin
        frame_t frame;
        int waited;
        frame = camera_frame(n, 128, 1, 1510 + kind, 1'b1, 8);
        frame.raw_width = 64;
        frame.out_height = 0;
        engines[n].add(frame);
        waited = 0;
        while (vif.fault_cam[n] !== 1'b1 && waited < 400) begin
          @(posedge vif.hclk);
          waited++;
        end
        if (vif.fault_cam[n] !== 1'b1)
          fail($sformatf("%s: fault_cam[%0d] never rose after the short line", what, n));
        wait_streams();
      end

      bus_reset_restart(low_ns, what);

      // Read back what the last access left
      if (kind == 2) begin
        if (model.cameras[n].commit_pending || model.cameras[n].active_bank != 1)
          fail($sformatf("%s: the model did not take the commit", what));
        expect_read(cam_address(n, CAM_CTRL), model.cameras[n].cam_ctrl(), 32'hFF1F,
                    {what, ": CAM_CTRL after the restart"});
      end else begin
        if (model.cameras[n].flags != (1 << FLAG_FORMAT))
          fail($sformatf("%s: the model expected flags %h", what, model.cameras[n].flags));
        expect_read(cam_address(n, CAM_FLAGS), 32'(1 << FLAG_FORMAT), 32'h3F, {what, ": FAULT_FLAGS after the restart"});
        wait_ns(100.0);
        if (vif.fault_cam[n] !== 1'b1)
          fail($sformatf("%s: fault_cam[%0d] clear after the restart", what, n));
      end

      // Check everything, with a frame under the committed configuration
      rebase_pairs();
      resume_taps();
      if (kind == 2) begin
        engines[n].add(camera_frame(n, 128, 2, 1520, 1'b1, 1));
        wait_streams();
      end
      check_state(what);
    endtask

    task bus_reset_cases();
      bus_reset_case(0, 100.0);
      bus_reset_case(1, 120.0);
      bus_reset_case(2, 140.0);
    endtask

    task test_bus_reset();
      watchdog_ns = 1.0e6;
      max_tile = 0;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = n;
        cam_curve[n] = n;
        cam_frozen[n] = 0;
        set_class_all(n, CLASS_STRICT);
      end
      startup();
      program_tolerance();
      configure_camera(BUS_RESET_CAMERA, 1'b0, 1'b0);
      bus_reset_cases();
    endtask

    function string outcome_text(bit error, bit made);
      string text;
      if (error)
        text = "ERROR";
      else
        text = "OKAY";
      if (made)
        return {text, ", made"};
      return {text, ", not made"};
    endfunction

    // rst_chk_n swept across a bridged write into u_tol_mem or a tone-curve bank. The word must end
    // old or new, a write answered OKAY must have been made, and no other word of the window may
    // change. The window holds every address made of a subset of the target's set bits, and the
    // word above it.
    task memory_reset_sweep(bit lut, int trials, realtime step);
      bit [13:0] base;
      bit [31:0] mask;
      bit [31:0] kept [$];
      int window [$];
      int outcomes [3];
      int word;
      string name;
      if (lut) begin
        base = ADDR_LUT + 14'('h800 * 3);
        word = 'h121;
        mask = 32'hFFFF;
        name = "u_lut_mem3";
      end else begin
        base = ADDR_TOL;
        word = 'h29;
        mask = 32'hFFFF_FFFF;
        name = "u_tol_mem";
      end
      for (int a = 0; a <= word + 1; a++)
        if ((a & ~word) == 0 || a == word + 1)
          window.push_back(a);

      // Take the window as it stands
      foreach (window[i]) begin
        bit [31:0] data;
        must_read(base + 14'(4 * window[i]), data, {name, " window"});
        kept.push_back(data);
      end

      outcomes = '{0, 0, 0};
      for (int k = 0; k < trials; k++) begin
        bit [31:0] value;
        bit [31:0] unused;
        bit error;
        bit made;
        realtime fall;
        value = 32'hA53C_96E1 ^ (32'(k) * 32'h0101_0101);
        foreach (window[i])
          if (window[i] == word && (value & mask) == (kept[i] & mask))
            value = ~value;
        fall = 36.0 + step * k;
        fork
          ahb_transfer(1'b1, base + 14'(4 * word), value, 3'd2, unused, error);
          begin
            @(posedge vif.hclk);
            wait_ns(fall);
            drive_rst_chk_n = 1'b0;
            drive();
            model_checker_reset();
            wait_ns(RESET_NS);
            drive_rst_chk_n = 1'b1;
            drive();
          end
        join
        if (ahb_hung)
          break;
        wait_checker_up();

        // Read the window back
        made = 1'b0;
        foreach (window[i]) begin
          bit [31:0] data;
          must_read(base + 14'(4 * window[i]), data, {name, " window"});
          if (window[i] == word) begin
            made = ((data & mask) == (value & mask));
            if (!made && (data & mask) != (kept[i] & mask))
              fail($sformatf("rst_chk_n %0.1f ns into a write of %h to %s word %h: read %h, neither old %h nor new",
                             fall, value & mask, name, word, data & mask, kept[i] & mask));
            else if (!made && !error)
              fail($sformatf("rst_chk_n %0.1f ns into a write of %h to %s word %h: answered OKAY, not made",
                             fall, value & mask, name, word));
          end else if ((data & mask) != (kept[i] & mask)) begin
            fail($sformatf("rst_chk_n %0.1f ns into a write to %s word %h: word %h changed from %h to %h", fall,
                           name, word, window[i], kept[i] & mask, data & mask));
          end
          kept[i] = data;
          if (lut)
            model.cameras[3].lut[window[i]] = data[15:0];
          else
            model.tol_mem[window[i]] = data;
        end
        outcomes[error ? (made ? 1 : 0) : 2]++;
        if (forcing_bench)
          $display("[%0.1f ns] %s trial %0d: rst_chk_n %0.1f ns after the write began, %s", $realtime, name, k,
                   fall, outcome_text(error, made));
      end
      resume_taps();
      $display("[%0.1f us] rst_chk_n across a write to %s: %0d ERROR not made, %0d ERROR made, %0d OKAY made",
               $realtime / 1000.0, name, outcomes[0], outcomes[1], outcomes[2]);
    endtask

    task test_memory_reset();
      watchdog_ns = 1.0e6;
      max_tile = 0;
      startup();
      memory_reset_sweep(1'b0, 52, 0.7);
      memory_reset_sweep(1'b1, 52, 0.7);
    endtask

    // rst_chk_n under a waiting bridged read, with the bus half's checker-reset synchronizer
    // resolving a few hclk cycles after its acknowledge synchronizer. Only the forcing bench can
    // make that skew: it holds the checker half's request synchronizer so that the read stays
    // unserved, then the bus half's checker-reset synchronizer at 1.
    function void apply_forces();
      -> force_event;
    endfunction

    task test_reset_skew();
      realtime phases [4] = '{1.3, 4.1, 6.2, 8.9};
      int holds [4] = '{3, 4, 5, 6};
      int outcomes [2];
      int n;
      watchdog_ns = 1.0e6;
      max_tile = 0;
      n = 1;
      startup();
      if (!forcing_bench) begin
        fail("reset_skew needs the forcing bench, which forces synchronizers inside the design");
        return;
      end
      outcomes = '{0, 0};
      for (int k = 0; k < 4; k++) begin
        bit [31:0] own;
        bit [31:0] previous;
        bit [31:0] data;
        bit error;
        realtime fell;
        own = 32'h2A0 + 32'(k);
        previous = 32'h1C0 + 32'(k);

        // Leave an odd count, the last answer being GAIN_G's
        pulse_checker_reset();
        must_write(cam_address(n, CAM_GAIN), own, "GAIN_R");
        must_write(cam_address(n, CAM_GAIN + 4), previous, "GAIN_G");
        expect_read(cam_address(n, CAM_GAIN + 4), previous, 32'hFFF, "GAIN_G");
        if (bridged_served % 2 != 1)
          fail($sformatf("reset_skew: %0d bridged accesses served, expected an odd count", bridged_served));

        // Read GAIN_R unserved, then drop rst_chk_n with the checker-reset synchronizer held
        hold_request = 1'b1;
        apply_forces();
        fork
          read_reg(cam_address(n, CAM_GAIN), data, error);
          begin
            repeat (4)
              @(posedge vif.hclk);
            wait_ns(phases[k]);
            if (vif.hreadyout !== 1'b0)
              fail("reset_skew: the read of GAIN_R was not waiting when rst_chk_n fell");
            fell = $realtime;
            drive_rst_chk_n = 1'b0;
            drive();
            model_checker_reset();
            hold_checker_running = 1'b1;
            apply_forces();
            repeat (holds[k])
              @(posedge vif.hclk);
            wait_ns(1.0);
            hold_request = 1'b0;
            hold_checker_running = 1'b0;
            apply_forces();
            wait_ns(fell + RESET_NS - $realtime);
            drive_rst_chk_n = 1'b1;
            drive();
          end
        join
        if (ahb_hung)
          break;
        if (error)
          $display("[%0.1f us] reset_skew: rst_chk_n %0.1f ns after an hclk edge, seen %0d hclk cycles late: ERROR",
                   $realtime / 1000.0, phases[k], holds[k]);
        else
          $display("[%0.1f us] reset_skew: rst_chk_n %0.1f ns after an hclk edge, seen %0d hclk cycles late: OKAY with %h",
                   $realtime / 1000.0, phases[k], holds[k], data);
        if (!error && data[11:0] !== own[11:0] && data[11:0] !== 12'h100)
          fail($sformatf("reset_skew: read of GAIN_R ended OKAY with %h, expected ERROR or %h (%h being the previous answer)",
                         data, own, previous));
        outcomes[error]++;

        // The next access must get its own answer
        wait_checker_up();
        expect_read(cam_address(n, CAM_GAIN + 4), 32'h100, 32'hFFF, "reset_skew: GAIN_G after the reset");
      end
      $display("[%0.1f us] reset_skew: %0d OKAY, %0d ERROR", $realtime / 1000.0, outcomes[0], outcomes[1]);
    endtask

    // Tone-curve and tolerance writes held behind a lookup while rst_chk_n or LOCK falls. The
    // lookup's pins are dropped by an asynchronous reset, so the forcing bench's pin monitor must
    // see no write appear on the pins between clock edges.
    localparam int PIN_BURSTS = 24;
    localparam int PIN_WRITES = 4;
    localparam real LOCK_LOW_NS = 500.0;

    int pin_frames = 0;

    task keep_frames_coming();
      if (engines[0].frames.size() - engines[0].raw_frame < 3) begin
        add_frames(128, 64, 1300 + pin_frames, 1'b1, 4, 2, 0);
        pin_frames += 2;
      end
    endtask

    function string word_address(bit lut, int word);
      return lut ? $sformatf("%03h", word) : $sformatf("%02h", word);
    endfunction

    function string word_value(bit lut, bit [31:0] value);
      return lut ? $sformatf("%04h", value[15:0]) : $sformatf("%08h", value);
    endfunction

    task memory_pin_trial(string label, bit lut, bit lock);
      bit [13:0] base;
      bit [31:0] mask;
      bit [31:0] kept [$];
      bit [31:0] value;
      bit [31:0] unused;
      int window [$];
      int target;
      int word;
      int memory;
      int writes;
      int errors_before;
      string name;
      string action;
      bit error;
      bit made;
      bit done;
      realtime fell;
      string word_text;
      if (lut) begin
        base = ADDR_LUT + 14'('h800 * 3);
        word = 256 * (1 - model.cameras[3].active_bank) + 'h55;
        mask = 32'hFFFF;
        name = "u_lut_mem3";
        memory = 1;
      end else begin
        base = ADDR_TOL;
        word = 'hC8;
        mask = 32'hFFFF_FFFF;
        name = "u_tol_mem";
        memory = 2;
      end
      action = lock ? "LOCK" : "rst_chk_n";
      word_text = word_address(lut, word);
      errors_before = pin_errors;

      // Take the window as it stands: the target, every address made of a subset of its set bits,
      // which is where a partly cleared address lands, and the word above
      for (int a = 0; a <= word + 1; a++)
        if ((a & ~word) == 0 || a == word + 1) begin
          bit [31:0] data;
          if (a == word)
            target = window.size();
          window.push_back(a);
          must_read(base + 14'(4 * a), data, {name, " window"});
          kept.push_back(data);
        end

      // Write the word again and again at bursts of lookups, until one write waits behind a lookup
      write_caught = 1'b0;
      writes = 0;
      error = 1'b0;
      value = '0;
      watch_address = 12'((base + 14'(4 * word)) >> 2);
      for (int burst = 0; burst < PIN_BURSTS && !write_caught && !ahb_hung; burst++) begin
        int seen;
        int waited;
        watch_memory = memory;
        seen = lookup_bursts;
        waited = 0;
        while (lookup_bursts == seen && waited < 20000) begin
          if (waited % 1000 == 0)
            keep_frames_coming();
          @(posedge vif.hclk);
          waited++;
        end
        if (lookup_bursts == seen) begin
          watch_memory = 0;
          fail($sformatf("memory_pins %s: no lookup on %s for 200 us", label, name));
          return;
        end
        repeat (burst % 3)
          @(posedge vif.hclk);
        for (int w = 0; w < PIN_WRITES && !write_caught && !ahb_hung; w++) begin
          value = (32'h1E3C_5A96 ^ (32'(writes) * 32'h0111_0111)) & mask;
          if (value == (kept[target] & mask))
            value = ~value & mask;
          writes++;
          done = 1'b0;
          fork
            begin
              ahb_transfer(1'b1, base + 14'(4 * word), value, 3'd2, unused, error);
              done = 1'b1;
              -> write_waiting;
            end
            begin
              // The trigger that ended the previous write may still count in this time step
              while (!write_caught && !done)
                @(write_waiting);
              if (write_caught) begin
                fell = $realtime;
                if (lock) begin
                  hold_lock_low = 1'b1;
                  apply_forces();
                  model_lock_loss();
                  model.lock_lost = 1'b1;
                end else begin
                  drive_rst_chk_n = 1'b0;
                  drive();
                  model_checker_reset();
                end
                hold_streams(1'b1);
                wait_ns(lock ? LOCK_LOW_NS : RESET_NS);
                if (lock) begin
                  hold_lock_low = 1'b0;
                  apply_forces();
                end else begin
                  drive_rst_chk_n = 1'b1;
                  drive();
                end
              end
            end
          join

          // A write that nothing held is made as usual
          if (!write_caught) begin
            if (error)
              fail($sformatf("memory_pins %s: write of %s to %s word %s answered ERROR with no reset", label,
                             word_value(lut, value), name, word_text));
            kept[target] = value;
            if (lut)
              model.cameras[3].lut[word] = value[15:0];
            else
              model.tol_mem[word] = value;
          end
        end
      end
      watch_memory = 0;
      if (!write_caught) begin
        fail($sformatf("memory_pins %s: none of %0d writes to %s word %s waited in S_MEMORY behind a lookup", label,
                       writes, name, word_text));
        return;
      end

      // Recover as the bench does after a checker reset or a loss of lock
      if (lock) begin
        wait_lock();
        expect_read(ADDR_PLL_STATUS, 32'h3, 32'h3, {"memory_pins ", label, ": PLL_STATUS after LOCK returned"});
        must_write(ADDR_PLL_STATUS, 32'h2, "lock-lost clear");
        wait_checker_up();
        rebase_pairs();
      end else begin
        wait_checker_up();
        enable_cameras();
      end
      resume_taps();
      hold_streams(1'b0);

      // Read the window back: the target old or new, a write answered OKAY made, no other word changed
      made = 1'b0;
      foreach (window[i]) begin
        bit [31:0] data;
        must_read(base + 14'(4 * window[i]), data, {name, " window"});
        if (i == target) begin
          made = ((data & mask) == value);
          if (!made && (data & mask) != (kept[i] & mask))
            fail($sformatf("memory_pins %s: %s fell under a write of %s to %s word %s: read %s, neither old %s nor new",
                           label, action, word_value(lut, value), name, word_text, word_value(lut, data),
                           word_value(lut, kept[i])));
          else if (!made && !error)
            fail($sformatf("memory_pins %s: %s fell under a write of %s to %s word %s: answered OKAY, not made", label,
                           action, word_value(lut, value), name, word_text));
        end else if ((data & mask) != (kept[i] & mask)) begin
          fail($sformatf("memory_pins %s: %s fell under a write to %s word %s: word %s changed from %s to %s", label,
                         action, name, word_text, word_address(lut, window[i]), word_value(lut, kept[i]),
                         word_value(lut, data)));
        end
        if (lut)
          model.cameras[3].lut[window[i]] = data[15:0];
        else
          model.tol_mem[window[i]] = data;
      end
      $display("[%0.1f us] memory_pins %s: %s fell %0.2f ns after the clk_chk edge at %0.3f ns, with write %0d of %s to %s word %s waiting behind a lookup: %s, pin monitor errors in the trial %0d",
               $realtime / 1000.0, label, action, fell - caught_edge, caught_edge, writes, word_value(lut, value),
               name, word_text, outcome_text(error, made), pin_errors - errors_before);
    endtask

    task test_memory_pins();
      watchdog_ns = 3.0e6;
      max_tile = 0;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = n;
        cam_curve[n] = n;
        cam_frozen[n] = 0;
        set_class_all(n, CLASS_STRICT);
      end
      startup();
      if (!forcing_bench) begin
        fail("memory_pins needs the forcing bench, which watches and forces signals inside the design");
        return;
      end
      program_tolerance();
      for (int n = 0; n < 4; n++)
        configure_camera(n, 1'b0, 1'b0);
      keep_frames_coming();
      $display("[%0.1f us] memory_pins: four cameras streaming 128 x 64 frames", $realtime / 1000.0);
      memory_pin_trial("a", 1'b1, 1'b0);
      memory_pin_trial("b", 1'b1, 1'b1);
      memory_pin_trial("c", 1'b0, 1'b0);
      memory_pin_trial("d", 1'b0, 1'b1);
      wait_streams();
      check_state("after the memory pin trials");
    endtask

    // Reset released at several points of a frame at a 48-line lag
    task test_restart();
      int points [4] = '{20, 4, 47, 50};
      watchdog_ns = 4.0e6;
      max_tile = 0;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = (n + 1) % 4;
        cam_curve[n] = n;
        cam_frozen[n] = 0;
        set_class_all(n, CLASS_STRICT);
      end
      startup();
      program_tolerance();
      for (int n = 0; n < 4; n++)
        configure_camera(n, 1'b0, 1'b0);
      add_frames(128, 64, 100, 1'b1, 48, 1 + 3 * 4, 0);
      wait_frames_done(1);
      check_state("frame before the restarts");
      for (int k = 0; k < 4; k++) begin
        int frame_index;
        bit pix;
        frame_index = 1 + 3 * k;
        pix = (k == 3);
        wait_raw_line(frame_index, points[k]);
        if (pix) begin
          drive_rst_pix_n = 1'b0;
          drive();
          model_pix_reset();
        end else begin
          drive_rst_chk_n = 1'b0;
          drive();
          model_checker_reset();
          hold_streams(1'b1);
        end
        wait_ns(RESET_NS);
        drive_rst_pix_n = 1'b1;
        drive_rst_chk_n = 1'b1;
        drive();
        if (!pix) begin
          wait_checker_up();
          enable_cameras();
        end
        resume_taps();
        hold_streams(1'b0);
        wait_frames_done(frame_index + 2);
        check_state($sformatf("%s released at raw line %0d", pix ? "rst_pix_n" : "rst_chk_n", points[k]));
      end
    endtask

    // Lock loss with a fault latched; clear against new events
    task clear_flags(int n, bit [31:0] flags, string what);
      must_write(cam_address(n, CAM_FLAGS), flags, what);
    endtask

    task test_lock_fault();
      bit [31:0] wptr;
      realtime fall_latency;
      realtime latency;
      realtime sof_time [$];
      int lost;
      int trials;
      int first;
      watchdog_ns = 4.0e6;
      max_tile = 0;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = n;
        cam_curve[n] = (n + 2) % 4;
        cam_gain[n] = '{'h140 + 8 * n, 'h110, 'h1C0 - 8 * n};
        cam_frozen[n] = 0;
        set_class_all(n, CLASS_STRICT);
      end
      set_class_all(0, CLASS_HIST_ONLY);
      startup();
      program_tolerance();
      for (int n = 0; n < 4; n++)
        configure_camera(n, 1'b1, 1'b0);

      // Frame with a corrupted tile latches the histogram flag
      add_frames(128, 64, 200, 1'b1, 8, 1, 0);
      engines[0].frames[0].corrupt_kind = CORRUPT_HIST;
      engines[0].frames[0].corrupt_tiles[0] = 1'b1;
      wait_streams();
      check_state("first histogram fault");
      if (model.cameras[0].flags != 1)
        fail("first histogram fault: the model did not expect the flag");

      // PLL disabled in mid-frame: outputs at once, flags and log kept
      add_frames(128, 64, 210, 1'b1, 8, 1, 0);
      wait_raw_line(1, 30);
      hold_streams(1'b1);
      must_read(ADDR_LOG_WPTR, wptr, "LOG_WPTR");
      drop_lock("PLL disabled with a fault latched");
      wait_ns(1500.0);
      expect_read(ADDR_PLL_STATUS, 32'h0, 32'h3, "PLL_STATUS while disabled");
      regain_lock("PLL disabled with a fault latched");
      wait_ns(100.0);
      if (vif.fault_cam !== 4'b0001 || vif.fault_any !== 1'b1)
        fail($sformatf("fault outputs %b/%b after relock, expected 0001/1", vif.fault_cam, vif.fault_any));
      expect_read(cam_address(0, CAM_FLAGS), 32'h1, 32'h3F, "histogram flag kept over the lock loss");
      expect_read(ADDR_LOG_WPTR, wptr, 32'hFF, "log kept over the lock loss");
      rebase_pairs();
      resume_taps();
      hold_streams(1'b0);

      // Reference lost in mid-frame with the PLL enabled: a real loss of lock
      add_frames(128, 64, 215, 1'b1, 8, 1, 0);
      wait_raw_line(2, 30);
      hold_streams(1'b1);
      ref_running = 1'b0;
      model_lock_loss();
      model.lock_lost = 1'b1;
      begin
        realtime waited;
        waited = 0.0;
        while ((vif.fault_cam !== 4'hF || vif.fault_any !== 1'b1) && waited < 200.0) begin
          #1.0;
          waited += 1.0;
        end
        if (vif.fault_cam !== 4'hF || vif.fault_any !== 1'b1)
          fail($sformatf("fault outputs %b/%b 200 ns after the reference stopped", vif.fault_cam, vif.fault_any));
        $display("[%0.1f us] fault outputs set %0.0f ns after the reference stopped", $realtime / 1000.0, waited);
      end
      expect_all_faults = 1'b1;
      wait_ns(1000.0);
      expect_read(ADDR_PLL_STATUS, 32'h2, 32'h3, "PLL_STATUS after the reference stopped");
      expect_all_faults = 1'b0;
      ref_running = 1'b1;
      wait_lock();
      expect_read(ADDR_PLL_STATUS, 32'h3, 32'h3, "PLL_STATUS after relock");
      wait_ns(100.0);
      if (vif.fault_cam !== 4'hF || vif.fault_any !== 1'b1)
        fail($sformatf("fault outputs %b/%b after relock with lock-lost set, expected 1111/1", vif.fault_cam,
                       vif.fault_any));
      must_write(ADDR_PLL_STATUS, 32'h2, "lock-lost clear");
      model.lock_lost = 1'b0;
      expect_read(ADDR_PLL_STATUS, 32'h1, 32'h3, "PLL_STATUS after the lock-lost clear");
      wait_ns(100.0);
      expect_read(cam_address(0, CAM_FLAGS), 32'h1, 32'h3F, "histogram flag kept over the real lock loss");
      rebase_pairs();
      resume_taps();
      hold_streams(1'b0);
      add_frames(128, 64, 220, 1'b1, 8, 1, 0);
      wait_streams();
      check_state("frame after relock");

      // Clear, then a second fault
      clear_flags(0, 32'h3F, "clear");
      wait_ns(100.0);
      if (vif.fault_cam[0] !== 1'b0)
        fail("fault_cam[0] still set after the clear");
      expect_read(cam_address(0, CAM_FLAGS), 32'h0, 32'h3F, "flags after the clear");
      add_frames(128, 64, 230, 1'b1, 8, 1, 0);
      engines[0].frames[engines[0].frames.size() - 1].corrupt_kind = CORRUPT_HIST;
      engines[0].frames[engines[0].frames.size() - 1].corrupt_tiles[0] = 1'b1;
      wait_streams();
      check_state("second histogram fault");
      clear_flags(0, 32'h3F, "clear");
      model.cameras[0].flags = 0;

      // Clears swept across new events: each one-line frame of a bad width raises one format event
      must_write(cam_address(0, CAM_MASK), 32'h08, "mask");
      trials = 40;
      first = engines[0].frames.size();
      hold_streams(1'b1);
      for (int k = 0; k < trials; k++) begin
        frame_t frame;
        frame = camera_frame(0, 128, 1, 800 + k, 1'b1, 8);
        frame.raw_width = 64;
        frame.out_height = 0;
        frame.vblank = 2;
        engines[0].add(frame);
      end
      rise_times.delete();
      fall_times.delete();
      watch_rises = 1'b1;
      fall_latency = 100.0;
      latency = 0.0;
      lost = 0;
      hold_streams(1'b0);
      for (int k = 0; k < trials; k++) begin
        int seen;
        realtime target;
        seen = rise_times.size();
        while (!(engines[0].raw_frame == first + k && engines[0].raw_active))
          @(posedge vif.clk_pix);
        sof_time.push_back($realtime);

        // Measure the event and clear latencies on the first trials
        if (k < 3) begin
          realtime issued;
          while (rise_times.size() == seen && $realtime < sof_time[k] + 1000.0)
            @(posedge vif.hclk);
          if (rise_times.size() == seen) begin
            fail($sformatf("format event %0d never raised fault_cam[0]", k));
            break;
          end
          latency += (rise_times[seen] - sof_time[k]) / 3.0;
          issued = $realtime;
          clear_flags(0, 32'h08, "clear after an event");
          while (vif.fault_cam[0] !== 1'b0)
            @(posedge vif.hclk);
          if (k == 0)
            fall_latency = fall_times[fall_times.size() - 1] - issued;
          continue;
        end

        // Aim the clear at the event, from one hclk cycle before it to two after
        target = sof_time[k] + latency - fall_latency + 10.0 * (k % 4 - 1);
        if (target > $realtime)
          wait_ns(target - $realtime);
        clear_flags(0, 32'h08, "clear across an event");
        wait_ns(sof_time[k] + latency + 200.0 > $realtime ? sof_time[k] + latency + 200.0 - $realtime : 0.0);
        if (rise_times.size() == seen) begin
          lost++;
          fail($sformatf("format event %0d was lost to a clear aimed %0d hclk cycles from it: fault_cam[0] never rose",
                         k, k % 4 - 1));
        end
        if (vif.fault_cam[0] === 1'b1)
          clear_flags(0, 32'h08, "clear after a trial");
      end
      watch_rises = 1'b0;
      $display("[%0.1f us] clear sweep: event %0.1f ns after its start of frame, output cleared %0.1f ns after the write starts, %0d events seen, %0d lost",
               $realtime / 1000.0, latency, fall_latency, rise_times.size(), lost);

      // Restart the trackers, whose output side waited for frames that never came
      wait_streams();
      drive_rst_pix_n = 1'b0;
      drive();
      model_pix_reset();
      wait_ns(RESET_NS);
      drive_rst_pix_n = 1'b1;
      drive();
      resume_taps();
      clear_flags(0, 32'h3F, "final clear");
      model.cameras[0].flags = 0;
      must_write(cam_address(0, CAM_MASK), 32'h3F, "mask");
      add_frames(128, 64, 240, 1'b1, 8, 1, 0);
      wait_streams();
      check_state("after the clear sweep");
    endtask

    // PLL stopped under a pending bridged read, and protocol corners
    task test_ahb();
      bit [31:0] data;
      bit error;
      bit write_error;
      int outcomes [2];
      watchdog_ns = 4.0e6;
      max_tile = 0;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = n;
        cam_curve[n] = n;
        cam_frozen[n] = 0;
        set_class_all(n, CLASS_STRICT);
      end
      startup();
      program_tolerance();
      for (int n = 0; n < 4; n++)
        configure_camera(n, 1'b0, 1'b0);

      // Sizes, holes and read-only space
      expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      expect_error(1'b0, ADDR_ID, 3'd0, "byte read");
      expect_error(1'b1, cam_address(2, CAM_GAIN), 3'd1, "halfword write");
      expect_error(1'b1, cam_address(2, CAM_GAIN), 3'd3, "doubleword write");
      expect_read(cam_address(2, CAM_GAIN), 32'h100, 32'hFFF, "gain after refused writes");
      expect_read(14'h0010, 32'h0, 32'hFFFF_FFFF, "hole in hclk space");
      must_write(14'h0010, 32'hFFFF_FFFF, "write to a hole");
      expect_read(14'h0010, 32'h0, 32'hFFFF_FFFF, "hole in hclk space after a write");
      expect_read(14'h0F00, 32'h0, 32'hFFFF_FFFF, "hole in checker space");
      must_write(14'h0F00, 32'hFFFF_FFFF, "write to a hole");
      expect_read(14'h0F00, 32'h0, 32'hFFFF_FFFF, "hole in checker space after a write");
      must_read(ADDR_LOG + 14'h10, data, "log word");
      write_reg(ADDR_LOG + 14'h10, ~data, error);
      expect_read(ADDR_LOG + 14'h10, data, 32'hFFFF_FFFF, "log memory after a write");
      must_write(ADDR_TOL + 14'h3F0, 32'hA5A5_5A5A, "tolerance word");
      expect_read(ADDR_TOL + 14'h3F0, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "tolerance word");
      must_write(ADDR_LUT + 14'h1FFC, 32'h0000_1234, "curve entry");
      expect_read(ADDR_LUT + 14'h1FFC, 32'h1234, 32'hFFFF, "curve entry");

      // Dividers only change while the PLL is disabled
      must_write(ADDR_PLL_CTRL, 32'h0004_1401, "divider write while running");
      expect_read(ADDR_PLL_CTRL, PLL_RUN, 32'h0007_3F01, "dividers kept while running");
      drop_lock("divider change");
      must_write(ADDR_PLL_CTRL, 32'h0004_1400, "divider write while stopped");
      expect_read(ADDR_PLL_CTRL, 32'h0004_1400, 32'h0007_3F01, "dividers written while stopped");
      must_write(ADDR_PLL_CTRL, PLL_STOP, "divider restore");
      regain_lock("divider change");
      rebase_pairs();

      // PLL disabled with a bridged read pending
      outcomes = '{0, 0};
      for (int gap = 0; gap < 6; gap++) begin
        bit [31:0] first;
        bit [31:0] second;
        first = 32'h500 + 32'(gap);
        second = 32'h600 + 32'(gap);
        must_write(cam_address(0, CAM_GAIN), first, "shadow gain");
        must_write(cam_address(0, CAM_GAIN + 4), second, "shadow gain");
        ahb_write_then_read(ADDR_PLL_CTRL, PLL_STOP, gap, cam_address(0, CAM_GAIN), write_error, data, error);
        model_lock_loss();
        if (ahb_hung)
          break;
        if (write_error)
          fail("PLL disable answered ERROR");
        if (!error && data[11:0] !== first[11:0])
          fail($sformatf("read %0d cycles after the PLL stopped: OKAY with %h, expected %h", gap, data, first));
        outcomes[error]++;
        expect_all_faults = 1'b1;
        expect_error(1'b0, cam_address(0, CAM_GAIN + 4), 3'd2, "read while the checker is down");
        expect_read(ADDR_PLL_STATUS, 32'h0, 32'h1, "PLL_STATUS while stopped");

        // Lock lost only briefly, then a new access
        regain_lock("read pending at PLL stop");
        expect_read(cam_address(0, CAM_GAIN + 4), second, 32'hFFF, "first read after relock");
        expect_read(cam_address(0, CAM_GAIN), first, 32'hFFF, "second read after relock");
      end
      $display("[%0.1f us] reads pending at PLL stop: %0d OKAY, %0d ERROR", $realtime / 1000.0, outcomes[0], outcomes[1]);

      // Lock lost for a few cycles under a read, then an access as soon as it returns
      for (int gap = 0; gap < 3; gap++) begin
        bit [31:0] status;
        must_write(cam_address(3, CAM_GAIN), 32'h700 + 32'(gap), "shadow gain");
        must_write(cam_address(3, CAM_GAIN + 8), 32'h780 + 32'(gap), "shadow gain");
        ahb_write_then_read(ADDR_PLL_CTRL, PLL_STOP, gap, cam_address(3, CAM_GAIN), write_error, data, error);
        model_lock_loss();
        if (!error && data[11:0] !== 12'h700 + 12'(gap))
          fail($sformatf("brief lock loss: read OKAY with %h", data));
        must_write(ADDR_PLL_CTRL, PLL_RUN, "PLL enable");
        status = '0;
        while (!status[0] && !ahb_hung) begin
          read_reg(cam_address(3, CAM_GAIN + 8), data, error);
          if (!error && data[11:0] !== 12'h780 + 12'(gap))
            fail($sformatf("brief lock loss: new read OKAY with old or wrong data %h", data));
          read_reg(ADDR_PLL_STATUS, status, error);
        end
        expect_read(cam_address(3, CAM_GAIN + 8), 32'h780 + 32'(gap), 32'hFFF, "read after a brief lock loss");
      end

      // rst_chk_n during a bridged write and read
      for (int k = 0; k < 6; k++) begin
        fork
          read_reg(cam_address(2, CAM_MASK), data, error);
          begin
            wait_ns(15.0 + 9.7 * k);
            drive_rst_chk_n = 1'b0;
            drive();
            model_checker_reset();
            wait_ns(RESET_NS);
            drive_rst_chk_n = 1'b1;
            drive();
          end
        join
        if (!error && data[5:0] !== 6'h3F)
          fail($sformatf("rst_chk_n during a read: OKAY with %h", data));
        wait_checker_up();
        expect_read(cam_address(2, CAM_MASK), 32'h3F, 32'h3F, "mask after rst_chk_n");
      end
      rebase_pairs();
      enable_cameras();
      resume_taps();
      add_frames(128, 64, 300, 1'b1, 4, 1, 0);
      wait_streams();
      check_state("frame after the bus tests");
    endtask

    // Narrow frames with every check logging its difference; the ring filled up
    task test_narrow();
      int unsigned owed;
      watchdog_ns = 4.0e6;
      max_tile = 15;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = n;
        cam_curve[n] = (n + 1) % 4;
        cam_gain[n] = '{'h1B0 - 8 * n, 'h0F0 + 4 * n, 'h160 + 16 * n};
        cam_frozen[n] = 0;
        set_class_all(n, CLASS_STRICT);
      end
      startup();
      program_tolerance();
      for (int n = 0; n < 4; n++)
        configure_camera(n, 1'b1, 1'b0);

      // Widths 128 and 256: every check logs its exact difference
      add_frames(128, 128, 400, 1'b0, 8, 1, 0);
      add_frames(256, 64, 410, 1'b0, 8, 1, 0);
      wait_frames_done(1);
      drain_log("width 128");
      wait_streams();
      check_state("widths 128 and 256");

      // Widths 384 to 640 without blanking, with the ring left unread until it fills
      add_frames(384, 64, 420, 1'b0, 8, 1, 0);
      add_frames(512, 64, 430, 1'b0, 8, 1, 0);
      add_frames(640, 64, 440, 1'b0, 8, 1, 0);
      wait_streams();
      wait_pairs("ring full");
      owed = model.owed_entries();
      $display("[%0.1f us] narrow frames made %0d entries", $realtime / 1000.0, owed);
      if (owed < 256)
        fail($sformatf("narrow frames made only %0d entries", owed));
      expect_read(ADDR_LOG_WPTR, (model.log_rptr + 255) % 256, 32'hFF, "LOG_WPTR of a full ring");
      expect_read(ADDR_LOG_OVERFLOW, owed - 255, 32'hFFFF, "LOG_OVERFLOW");
      drain_log("full ring");
      if (model.owed_entries() != owed - 255)
        fail($sformatf("full ring: %0d entries left over, expected %0d", model.owed_entries(), owed - 255));
      for (int n = 0; n < 4; n++)
        model.cameras[n].expected.delete();
      must_write(ADDR_LOG_OVERFLOW, 32'h0, "LOG_OVERFLOW clear");
      expect_read(ADDR_LOG_OVERFLOW, 32'h0, 32'hFFFF, "LOG_OVERFLOW after its clear");
      check_state("narrow frames without blanking");

      // The ring works again once read
      add_frames(128, 64, 460, 1'b0, 8, 1, 0);
      wait_streams();
      check_state("after the full ring");
    endtask

    // Short last rows of 16 lines with and without the 34 lines of blanking that they need. Each
    // frame has one full row ahead of its short row, which is all that the rule depends on.
    task test_tall();
      watchdog_ns = 4.0e6;
      max_tile = 15;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = n;
        cam_curve[n] = n;
        cam_frozen[n] = 0;
        set_class_all(n, CLASS_STRICT);
      end
      startup();
      program_tolerance();
      for (int n = 0; n < 4; n++)
        configure_camera(n, 1'b0, 1'b0);
      add_frames(128, 80, 500, 1'b1, 48, 1, 34);
      add_frames(128, 80, 510, 1'b1, 48, 1, 0);
      add_frames(128, 64, 520, 1'b1, 48, 1, 0);
      wait_frames_done(1);
      check_state("80 lines with 34 lines of blanking");
      if (model.cameras[0].flags != 0)
        fail("the model expected a fault with the required blanking");
      wait_streams();
      check_state("80 lines without blanking");
      if (model.cameras[0].flags != (1 << FLAG_OVERRUN))
        fail("the model expected no overrun without the blanking");
      clear_all_flags("clear");

      // Two tiles per row and a one-line last row without blanking: the next frame's first line
      // overwrites both raw records of row 0 before the output row ends, so both pairs are
      // invalid. The raw pause puts the output row's last line in the first tile of a raw line.
      for (int n = 0; n < 4; n++) begin
        frame_t frame;
        frame = camera_frame(n, 256, 65, 530, 1'b1, 8);
        frame.raw_stall_line = 64;
        frame.raw_stall = 96;
        engines[n].add(frame);
        engines[n].add(camera_frame(n, 256, 8, 540, 1'b1, 8));
      end
      wait_streams();
      check_state("one-line row of two tiles without blanking");
      for (int n = 0; n < 4; n++)
        if (model.cameras[n].flags != (1 << FLAG_OVERRUN))
          fail($sformatf("the model expected flags %h for camera %0d without the blanking", model.cameras[n].flags, n));
    endtask

    // Configuration committed in mid-stream, and odd frame heights
    task test_commit();
      int new_gain [4][3];
      watchdog_ns = 4.0e6;
      max_tile = 17;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = n;
        cam_curve[n] = n;
        cam_gain[n] = '{'h180, 'h100 + 16 * n, 'h150};
        new_gain[n] = '{'h120 + 32 * n, 'h0E0, 'h1F0 - 16 * n};
        cam_frozen[n] = 0;
        set_class_all(n, CLASS_STRICT);
      end
      startup();
      program_tolerance();
      for (int n = 0; n < 4; n++)
        configure_camera(n, 1'b1, 1'b0);
      add_frames(128, 128, 600, 1'b1, 8, 1, 0);

      // The ISP changes gains and curve from the second frame
      for (int n = 0; n < 4; n++) begin
        cam_gain[n] = new_gain[n];
        cam_curve[n] = (n + 2) % 4;
      end
      add_frames(128, 128, 610, 1'b1, 8, 1, 0);

      // Shadow values after the first frame's first pair, then the commits
      wait_raw_line(0, 80);
      for (int n = 0; n < 4; n++) begin
        program_curve(n, 1 - model.cameras[n].active_bank, cam_curve[n], cam_gain[n], 1'b0);
        for (int c = 0; c < 3; c++)
          must_write(cam_address(n, CAM_GAIN + 4 * c), 32'(cam_gain[n][c]), "shadow gain");
      end
      for (int n = 0; n < 4; n++)
        must_write(cam_address(n, CAM_CTRL), model.cameras[n].cam_ctrl() | 32'h8, "commit");
      if (engines[0].raw_frame > 1 || (engines[0].raw_frame == 1 && engines[0].raw_line_now() > 40))
        fail($sformatf("commits written at frame %0d line %0d, too late for the test", engines[0].raw_frame,
                       engines[0].raw_line_now()));
      for (int n = 0; n < 4; n++) begin
        expect_read(cam_address(n, CAM_CTRL), model.cameras[n].cam_ctrl(), 32'hFF1F, "commit pending");
        expect_read(cam_address(n, CAM_ACTIVE_GAIN), 32'h180, 32'hFFF, "gain before the switch");
      end
      wait_raw_line(1, 100);
      for (int n = 0; n < 4; n++)
        expect_read(cam_address(n, CAM_CTRL), model.cameras[n].cam_ctrl(), 32'hFF1F, "commit taken");
      wait_streams();
      check_state("gain and curve committed in mid-stream");

      // Odd heights: the one-line row lacks one raw color
      add_frames(128, 65, 620, 1'b0, 8, 1, 49);
      wait_streams();
      check_state("65 lines");
      add_frames(128, 67, 630, 1'b0, 8, 1, 47);
      wait_streams();
      check_state("67 lines");
    endtask

    // Write into the active bank of an enabled camera, then into its inactive bank
    task write_active_bank(int n);
      bit [31:0] entry;
      int active;
      active = model.cameras[n].active_bank;
      must_read(ADDR_LUT + 14'('h800 * n + 4 * (256 * active + 9)), entry, "curve entry");
      must_write(ADDR_LUT + 14'('h800 * n + 4 * (256 * active + 9)), entry ^ 32'h155, "write into the active bank");
      expect_read(ADDR_LUT + 14'('h800 * n + 4 * (256 * active + 9)), entry, 32'hFFFF, "active bank entry kept");
      must_write(ADDR_LUT + 14'('h800 * n + 4 * (256 * (1 - active) + 9)), 32'h0000_03C1, "write into the inactive bank");
      expect_read(ADDR_LUT + 14'('h800 * n + 4 * (256 * (1 - active) + 9)), 32'h3C1, 32'hFFFF, "inactive bank entry");
      $display("[%0.1f us] camera %0d: write into the active bank in raw frame %0d", $realtime / 1000.0, n,
               model.cameras[n].raw_number);
    endtask

    // Fault detection, one camera per kind
    task test_faults();
      int last;
      watchdog_ns = 4.0e6;
      max_tile = 0;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = n;
        cam_curve[n] = n;
        cam_gain[n] = '{'h150, 'h100, 'h170};
        cam_frozen[n] = (n == 1) ? 2 : 0;
        set_class_all(n, (n == 1) ? CLASS_OFF : CLASS_STRICT);
      end
      startup();
      program_tolerance();
      for (int n = 0; n < 4; n++)
        configure_camera(n, 1'b1, 1'b0);

      // Seven frames per camera; each camera breaks some of them
      for (int k = 0; k < 7; k++)
        for (int n = 0; n < 4; n++) begin
          frame_t frame;
          frame = camera_frame(n, 128, 64, 700 + k, 1'b1, 8);
          if (n == 0 && k == 1) begin
            frame.corrupt_kind = CORRUPT_HIST;
            frame.corrupt_tiles[0] = 1'b1;
          end
          if (n == 0 && k == 3) begin
            frame.corrupt_kind = CORRUPT_SUM;
            frame.corrupt_tiles[0] = 1'b1;
          end
          if (n == 1) begin
            frame = camera_frame(n, 128, 64, 770 + k, 1'b0, 8);
            if (k >= 1 && k <= 2)
              frame.source_seed = 1770;
          end
          if (n == 2 && k == 1) begin
            frame.raw_width = 64;
            frame.out_width = 64;
          end
          if (n == 2 && k == 3)
            frame.drop_raw_eof = 1'b1;
          if (n == 2 && k == 5)
            frame.out_height = 63;
          engines[n].add(frame);
        end

      for (int k = 0; k < 7; k++) begin
        wait_frames_done(k + 1);
        if (k == 2) begin
          write_active_bank(3);
          write_active_bank(2);
        end

        // Write camera 2's active bank in a second frame, so that its entries carry two frame numbers
        if (k == 4)
          write_active_bank(2);
        check_state($sformatf("fault frame %0d", k));

        // Each flag clears and stays clear: the causes are one-cycle events
        for (int n = 0; n < 4; n++)
          if (model.cameras[n].flags != 0) begin
            clear_flags(n, 32'(model.cameras[n].flags), "clear");
            wait_ns(300.0);
            expect_read(cam_address(n, CAM_FLAGS), 32'h0, 32'h3F, $sformatf("camera %0d flags after their clear", n));
          end
      end
      wait_streams();
      check_state("after the fault frames");

      // Log bursts
      log_bursts();

      // Writes into either bank while the camera is disabled
      must_write(cam_address(3, CAM_CTRL), 32'h6, "disable");
      last = model.cameras[3].active_bank;
      must_write(ADDR_LUT + 14'('h800 * 3 + 4 * (256 * last + 9)), 32'h0000_0123, "write into the active bank while disabled");
      expect_read(ADDR_LUT + 14'('h800 * 3 + 4 * (256 * last + 9)), 32'h123, 32'hFFFF, "active bank written while disabled");
      check_state("writes while disabled");
    endtask

    task wait_engine_line(int n, int frame_index, int line);
      while (!(engines[n].raw_frame > frame_index ||
               (engines[n].raw_frame == frame_index && engines[n].raw_line_now() >= line)))
        @(posedge vif.clk_pix);
    endtask

    task clear_all_flags(string what);
      for (int n = 0; n < 4; n++)
        clear_flags(n, 32'h3F, what);
    endtask

    // Pairs that the top drains without a comparison, a frame too tall, faults on every camera, and
    // tap FIFO overflow
    task test_events();
      bit [31:0] control;
      watchdog_ns = 3.0e6;
      max_tile = 299;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = (n + 2) % 4;
        cam_curve[n] = n;
        cam_gain[n] = '{'h110 + 16 * n, 'h100, 'h0F0 + 8 * n};
        cam_frozen[n] = 0;
        set_class_all(n, CLASS_STRICT);
      end
      startup();
      program_tolerance();
      for (int n = 0; n < 4; n++)
        configure_camera(n, 1'b1, 1'b0);

      // Camera 3 loses the output of its second frame, so the output count falls one behind
      for (int k = 0; k < 3; k++) begin
        frame_t frame;
        frame = camera_frame(3, 128, 64, 800 + k, 1'b1, 8);
        if (k == 1)
          frame.out_height = 0;
        engines[3].add(frame);
      end

      // Camera 1 is disabled between the two row pairs of its second frame
      for (int k = 0; k < 3; k++) begin
        frame_t frame;
        frame = camera_frame(1, 128, (k == 2) ? 64 : 128, 810 + k, 1'b1, 8);
        frame.vblank = (k == 1) ? 40 : 0;
        engines[1].add(frame);
      end

      // Every camera sends one line more than a frame may have: rows 0 to 18 are paired, and the
      // line past the limit raises the format fault. The next frame follows at once, so that an
      // event raised only by the output tracker, eight lines later, carries the next frame's number.
      for (int n = 0; n < 4; n++) begin
        engines[n].add(camera_frame(n, 128, 1281, 830, 1'b1, 8));
        engines[n].add(camera_frame(n, 128, 64, 831, 1'b1, 8));
      end

      // Camera 2 then sends a one-line row while the pairs of the row before are still queued. The
      // second frame needs no blanking after it, because the next frames wait for the check.
      for (int k = 0; k < 2; k++) begin
        frame_t frame;
        frame = camera_frame(2, (k == 0) ? 256 : 640, 65, 820 + k, k == 1, 8);
        frame.vblank = (k == 0) ? 49 : 0;
        engines[2].add(frame);
      end

      wait_engine_line(1, 1, 100);
      control = model.cameras[1].cam_ctrl() & 32'hFF07;
      must_write(cam_address(1, CAM_CTRL), control & ~32'h1, "disable in mid-frame");
      while (engines[1].out_frame < 2)
        @(posedge vif.clk_pix);
      wait_ns(3000.0);
      must_write(cam_address(1, CAM_CTRL), control, "enable after the frame");
      wait_streams();
      check_state("output count behind, camera disabled in mid-frame, queued rows, 1281 lines");
      if (model.cameras[0].flags != (1 << FLAG_FORMAT) || model.cameras[1].flags != (1 << FLAG_FORMAT) ||
          !model.cameras[2].flags[FLAG_FORMAT] || model.cameras[3].flags != (1 << FLAG_FORMAT))
        fail($sformatf("the model expected flags %h %h %h %h", model.cameras[0].flags, model.cameras[1].flags,
                       model.cameras[2].flags, model.cameras[3].flags));
      clear_all_flags("clear");

      // Restart the trackers, which puts the output count of camera 3 back in step
      drive_rst_pix_n = 1'b0;
      drive();
      model_pix_reset();
      wait_ns(RESET_NS);
      drive_rst_pix_n = 1'b1;
      drive();
      resume_taps();

      // Every camera: three frames of three tiles whose raw pixels differ only in bit 0, so the
      // output repeats. Camera 2 also fails its checks, so that entries are still being logged
      // when the last pair of a frame closes it.
      for (int n = 0; n < 4; n++)
        cam_frozen[n] = 2;
      enable_cameras();
      for (int n = 0; n < 4; n++)
        for (int k = 0; k < 3; k++) begin
          frame_t frame;
          frame = camera_frame(n, 384, 64, 870, n != 2, 8);
          frame.salt = k;
          engines[n].add(frame);
        end
      wait_streams();
      check_state("frozen output");

      // Writes to other registers of a camera leave its flags alone
      for (int n = 0; n < 4; n++)
        must_write(cam_address(n, CAM_GAIN + 4 * (n % 3)), 32'h13F, "shadow gain with every flag bit");
      check_state("flags after writes to other registers");
      for (int n = 0; n < 4; n++)
        if (!model.cameras[n].flags[FLAG_FROZEN])
          fail($sformatf("the model expected flags %h for camera %0d's frozen output", model.cameras[n].flags, n));
      clear_all_flags("clear");

      // Every camera: a raw row that pauses for 2000 cycles, so that its output row completes first
      // and the pair is never completed. Then a raw frame without output is cut short by the next
      // start of frame, which only the raw tracker can report; the output count falls behind.
      for (int n = 0; n < 4; n++) begin
        frame_t frame;
        frame = camera_frame(n, 128, 128, 890, 1'b1, 8);
        frame.raw_stall_line = 30;
        frame.raw_stall = 2000;
        frame.out_stall_line = 64;
        frame.out_stall = 3000;
        engines[n].add(frame);
        frame = camera_frame(n, 128, 64, 880, 1'b1, 8);
        frame.drop_raw_eof = 1'b1;
        frame.out_height = 0;
        engines[n].add(frame);
        engines[n].add(camera_frame(n, 128, 64, 881, 1'b1, 8));
      end
      wait_streams();
      check_state("raw row completed after its output row, raw frame cut short");
      for (int n = 0; n < 4; n++)
        if (model.cameras[n].flags != ((1 << FLAG_FORMAT) | (1 << FLAG_OVERRUN)))
          fail($sformatf("the model expected flags %h for camera %0d", model.cameras[n].flags, n));
      clear_all_flags("clear");

      // A checker clock of 92.9 MHz, below the pixel clock: the tap FIFOs overflow. The cameras are
      // disabled, so overflow is the only event, and its count depends on the two clocks' phase.
      for (int n = 0; n < 4; n++)
        must_write(cam_address(n, CAM_CTRL), model.cameras[n].cam_ctrl() & 32'hFF06, "disable");
      drop_lock("slow checker clock");
      must_write(ADDR_PLL_CTRL, 32'h0007_1A00, "dividers 26 and 7");
      expect_read(ADDR_PLL_CTRL, 32'h0007_1A00, 32'h0007_3F01, "dividers 26 and 7");
      expect_all_faults = 1'b0;
      must_write(ADDR_PLL_CTRL, 32'h0007_1A01, "PLL enable at 92.9 MHz");
      wait_lock();
      rebase_pairs();
      resume_taps();
      for (int n = 0; n < 4; n++) begin
        model.cameras[n].lose_beats();
        model.flag_event(n, FLAG_OVERRUN);
        model.cameras[n].expect_loose(KIND_OVERRUN, -1, -1, 0, 0, 0);
        repeat (120)
          model.cameras[n].expect_loose(KIND_OVERRUN, -1, -1, 0, 0, 1);
      end
      add_frames(128, 4, 850, 1'b1, 2, 1, 46);
      wait_streams();
      check_state("tap FIFO overflow");

      overflow_windows();

      // Back to 130 MHz, then a clean frame
      drop_lock("normal checker clock");
      must_write(ADDR_PLL_CTRL, PLL_STOP, "dividers 26 and 5");
      regain_lock("normal checker clock");
      rebase_pairs();
      clear_all_flags("clear");
      enable_cameras();
      resume_taps();

      // Pause the raw stream for seven lines before its second row, so that the raw row's first
      // line closes its segments while the pairs of the output row before it are on the link
      for (int n = 0; n < 4; n++) begin
        frame_t frame;
        frame = camera_frame(n, 256, 128, 860, 1'b1, 8);
        frame.raw_stall_line = 64;
        frame.raw_stall = 7 * 128;
        engines[n].add(frame);
      end
      wait_streams();
      check_state("after the overflow, raw row beside the pairs of the row before");
    endtask

    // Camera 2 sends two windows of full-rate one-beat frames on a 46.4 MHz checker clock, so its
    // tap FIFO can overflow only inside them, and slower frames in between. Every camera's format
    // events keep the event queue full throughout, so camera 2's overflow slot waits through both
    // windows and its first overflow entry must keep a frame of the first window.
    task overflow_windows();
      localparam int FIRST = 40;
      localparam int GAP = 80;
      localparam int SECOND = 40;
      localparam int SENT = FIRST + GAP + SECOND;
      localparam int OTHERS = (FIRST + 3 * GAP + SECOND) / 3;
      bit [31:0] data;
      bit [31:0] wptr;
      bit [31:0] word0;
      bit [31:0] word1;
      int taken [4];
      int middle;
      int start;
      int formats;
      int written;
      int overflow;
      int overflow_entries;
      int first_frame;
      int rptr;

      // Slow the checker clock to 25 MHz * 13 / 7 and enable every camera
      drop_lock("slowest checker clock");
      must_write(ADDR_PLL_CTRL, 32'h0007_0D00, "dividers 13 and 7");
      expect_all_faults = 1'b0;
      must_write(ADDR_PLL_CTRL, 32'h0007_0D01, "PLL enable at 46.4 MHz");
      wait_lock();
      rebase_pairs();
      resume_taps();
      clear_all_flags("clear before the overflow windows");
      for (int n = 0; n < 4; n++)
        must_write(cam_address(n, CAM_CTRL), model.cameras[n].cam_ctrl() | 32'h1, "enable");
      check_state("before the overflow windows");

      // Queue the windows of camera 2 and the steady frames of the others. One beat every three
      // clk_pix cycles is below the reader's rate, so only the full-rate frames can overflow.
      start = engines[2].frames.size();
      add_width_faults(2, FIRST, 0, 1100);
      add_width_faults(2, GAP, 2, 1200);
      add_width_faults(2, SECOND, 0, 1300);
      for (int n = 0; n < 4; n++)
        if (n != 2)
          add_width_faults(n, OTHERS, 2, 1400);

      // Check after the first window that camera 2 overflowed, then take its frame number. The
      // entry of the first overflow holds sts_raw_frame of its event, which came before the flag
      // was read, so it can be at most this number.
      while (engines[2].raw_frame < start + FIRST + 8)
        @(posedge vif.clk_pix);
      must_read(cam_address(2, CAM_FLAGS), data, "FAULT_FLAGS after the first window");
      if (!data[FLAG_OVERRUN])
        fail($sformatf("overflow windows: camera 2 FAULT_FLAGS %h after %0d full-rate frames, no overflow",
                       data, FIRST));
      must_read(cam_address(2, CAM_FRAMES), data, "FRAMES after the first window");
      middle = int'(data[7:0]);
      if (engines[2].raw_frame >= start + FIRST + GAP)
        fail("overflow windows: the second window started before FRAMES was read");
      $display("[%0.1f us] overflow windows: camera 2 at frame %0d after the first window", $realtime / 1000.0,
               middle);
      wait_streams();
      wait_ns(3000.0);

      // Count the frames each tracker took, each owing one format event. The clock change reset
      // the frame numbers, and these are the first frames since, numbered from 0.
      formats = 0;
      for (int n = 0; n < 4; n++) begin
        must_read(cam_address(n, CAM_FRAMES), data, "FRAMES after the overflow windows");
        taken[n] = int'(data[7:0]) + 1;
        formats += taken[n];
      end
      if (taken[2] >= SENT)
        fail($sformatf("overflow windows: camera 2 took all %0d frames", SENT));

      // Read the ring without the model, which cannot follow the beats that the FIFO dropped
      must_read(ADDR_LOG_WPTR, wptr, "LOG_WPTR");
      rptr = model.log_rptr;
      written = 0;
      overflow_entries = 0;
      first_frame = -1;
      while (rptr != int'(wptr[7:0])) begin
        log_entry_t entry;
        must_read(ADDR_LOG + 14'(8 * rptr), word0, "log entry");
        must_read(ADDR_LOG + 14'(8 * rptr + 4), word1, "log entry");
        entry = model.decode_entry(word0, word1);
        entries_read++;
        written++;
        rptr = (rptr + 1) % 256;
        if (!(entry.kind == KIND_FORMAT || (entry.kind == KIND_OVERRUN && entry.camera == 2)) ||
            entry.frame >= taken[entry.camera] || entry.tile != 0 || entry.color != 3 || entry.bin != 0 ||
            entry.diff != 0) begin
          fail($sformatf("overflow windows: entry %s", model.entry_text(entry)));
          continue;
        end
        if (entry.kind != KIND_OVERRUN)
          continue;

        // Check the first overflow entry against the frames of the first window
        if (overflow_entries == 0) begin
          first_frame = entry.frame;
          if (entry.frame > middle)
            fail($sformatf("overflow windows: first overflow entry of camera 2 in frame %0d, the first overflow came by frame %0d",
                           entry.frame, middle));
        end
        overflow_entries++;
      end
      must_write(ADDR_LOG_RPTR, wptr & 32'hFF, "LOG_RPTR");
      must_read(ADDR_LOG_OVERFLOW, data, "LOG_OVERFLOW");
      overflow = int'(data[15:0]);
      $display("[%0.1f us] overflow windows: frames taken %0d %0d %0d %0d, %0d entries (%0d overflow, the first in frame %0d), LOG_OVERFLOW %0d",
               $realtime / 1000.0, taken[0], taken[1], taken[2], taken[3], written, overflow_entries, first_frame,
               overflow);

      // Bound the events. The specification fixes neither the beat at which a FIFO overflows nor
      // how many events a run of lost beats raises, so camera 2's overflow events count at least
      // one and at most one per beat lost.
      if (overflow_entries == 0)
        fail("overflow windows: no overflow entry of camera 2");
      if (written + overflow < formats + 1 || written + overflow > formats + SENT - taken[2])
        fail($sformatf("overflow windows: %0d entries and LOG_OVERFLOW %0d, expected %0d to %0d events",
                       written, overflow, formats + 1, formats + SENT - taken[2]));

      // Clear what the windows left
      must_write(ADDR_LOG_OVERFLOW, 32'h0, "LOG_OVERFLOW clear");
      model.settle_entries();
      model.cameras[2].lose_beats();
      model.flag_event(2, FLAG_OVERRUN);
      check_state("overflow windows");
      clear_all_flags("clear");
    endtask

    // One-beat frames two pixels wide: each breaks the width rule and owes its own format entry
    task add_width_faults(int n, int count, int hblank, int seed);
      for (int k = 0; k < count; k++) begin
        frame_t frame;
        frame = camera_frame(n, 2, 1, seed + k, 1'b1, 1);
        frame.hblank = hblank;
        frame.out_height = 0;
        engines[n].add(frame);
      end
    endtask

    function void logged_counts(output int unsigned counts [4]);
      for (int n = 0; n < 4; n++)
        counts[n] = model.cameras[n].loose_logged;
    endfunction

    // Check that a burst's format entries number exactly what each camera sent
    task expect_logged(int unsigned baseline [4], int expected [4], string what);
      for (int n = 0; n < 4; n++)
        if (model.cameras[n].loose_logged - baseline[n] != expected[n])
          fail($sformatf("%s: camera %0d logged %0d format entries, expected %0d", what, n,
                         model.cameras[n].loose_logged - baseline[n], expected[n]));
    endtask

    task expect_format_flags(bit [3:0] cameras, string what);
      for (int n = 0; n < 4; n++)
        if (model.cameras[n].flags != (cameras[n] ? (1 << FLAG_FORMAT) : 0))
          fail($sformatf("%s: the model expected flags %h for camera %0d", what, model.cameras[n].flags, n));
    endtask

    // Format events faster than the log writes them, then too many for the event queue
    task log_bursts();
      localparam int DENSE = 40;
      localparam real CHK_PERIOD_NS = 40.0 * 5.0 / 26.0;
      int unsigned baseline [4];
      int unsigned events;
      int unsigned overflow;
      int unsigned lost;
      int unsigned written;
      int unsigned fewest;
      int unsigned most;
      int limit;
      bit [31:0] data;
      clear_all_flags("clear before the log bursts");

      // Send six bad frames per camera, three clk_pix cycles apart
      for (int n = 0; n < 4; n++)
        add_width_faults(n, 6, 2, 990);
      wait_streams();
      logged_counts(baseline);
      check_state("six format events per camera in 18 clk_pix cycles");
      expect_logged(baseline, '{6, 6, 6, 6}, "six format events per camera");
      expect_format_flags(4'hF, "six format events per camera");
      clear_all_flags("clear");

      // Send seventeen from camera 2 back to back, which the queue and one pending slot hold even
      // if the log wrote none of them meanwhile
      add_width_faults(2, 17, 0, 1010);
      wait_streams();
      logged_counts(baseline);
      check_state("seventeen format events of camera 2 in 17 clk_pix cycles");
      expect_logged(baseline, '{0, 0, 17, 0}, "seventeen format events of camera 2");
      expect_format_flags(4'h4, "seventeen format events of camera 2");
      clear_all_flags("clear");

      // Send forty per camera back to back, about three events a clk_chk cycle
      for (int n = 0; n < 4; n++)
        add_width_faults(n, DENSE, 0, 1030);
      wait_streams();
      wait_pairs("dense burst");
      events = 0;
      for (int n = 0; n < 4; n++)
        events += model.owed_events(n, KIND_FORMAT);
      if (events != 4 * DENSE)
        fail($sformatf("dense burst: the model owes %0d format entries, expected %0d", events, 4 * DENSE));
      logged_counts(baseline);
      drain_log("dense burst");
      must_read(ADDR_LOG_OVERFLOW, data, "LOG_OVERFLOW after the dense burst");
      overflow = data[15:0];
      lost = model.take_lost_events();
      written = 0;
      fewest = 4 * DENSE;
      most = 0;
      for (int n = 0; n < 4; n++) begin
        int unsigned count;
        count = model.cameras[n].loose_logged - baseline[n];
        written += count;
        fewest = (count < fewest) ? count : fewest;
        most = (count > most) ? count : most;
      end
      $display("[%0.1f us] dense burst: %0d events, %0d entries written (%0d to %0d per camera), LOG_OVERFLOW %0d",
               $realtime / 1000.0, events, written, fewest, most, overflow);

      // Check that every event is either written or counted
      if (written + overflow != events)
        fail($sformatf("dense burst: %0d entries written and LOG_OVERFLOW %0d, expected %0d events in all",
                       written, overflow, events));
      if (lost != overflow)
        fail($sformatf("dense burst: %0d events never logged, LOG_OVERFLOW %0d", lost, overflow));

      // Bound what the log can have taken. Which events are lost depends on cycle timing that the
      // specification does not fix, so only the total is exact. While the events arrive the log
      // writes at most one entry every two cycles, and after the last one it holds at most the
      // entry being written, sixteen queued and one pending per camera. Four entries are added for
      // the skew of the four tap FIFOs.
      limit = int'(DENSE * pix_period / CHK_PERIOD_NS / 2.0) + 1 + 1 + 16 + 4 + 4;
      if (written > limit)
        fail($sformatf("dense burst: %0d entries written, at most %0d fit the queue and the write rate", written, limit));

      // Check that the cameras were taken in turn: with all four pending, the counts differ only
      // by the burst's first and last cycles
      if (most - fewest > 3)
        fail($sformatf("dense burst: %0d to %0d entries per camera, expected the cameras in turn", fewest, most));

      must_write(ADDR_LOG_OVERFLOW, 32'h0, "LOG_OVERFLOW clear");
      check_state("after the dense burst");
      expect_format_flags(4'hF, "dense burst");
      clear_all_flags("clear");

      // Restart the trackers, since the output count fell behind by every frame without output,
      // then check a clean frame
      drive_rst_pix_n = 1'b0;
      drive();
      model_pix_reset();
      wait_ns(RESET_NS);
      drive_rst_pix_n = 1'b1;
      drive();
      resume_taps();
      add_frames(128, 64, 1080, 1'b1, 8, 1, 0);
      wait_streams();
      check_state("clean frame after the log bursts");
      expect_format_flags(4'h0, "clean frame after the log bursts");
    endtask

    task test_log_burst();
      watchdog_ns = 1.5e6;
      max_tile = 0;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = n;
        cam_curve[n] = n;
        cam_frozen[n] = 0;
        set_class_all(n, CLASS_STRICT);
      end
      startup();
      program_tolerance();
      for (int n = 0; n < 4; n++)
        configure_camera(n, 1'b0, 1'b0);
      log_bursts();
    endtask

    // Scan mode without shifting: every clock is the test clock, and the resets bypass their synchronizers
    task test_scan();
      bit [31:0] data;
      bit error;
      watchdog_ns = 1.0e6;
      max_tile = 0;
      for (int n = 0; n < 4; n++) begin
        cam_bayer[n] = 3 - n;
        cam_curve[n] = (n + 3) % 4;
        cam_frozen[n] = 0;
        set_class_all(n, CLASS_STRICT);
      end

      // Power up in scan mode
      drive_scan_mode = 1'b1;
      wait_ns(0.1);
      drive_rst_pix_n = 1'b0;
      drive_rst_chk_n = 1'b0;
      drive_hresetn = 1'b0;
      drive();
      wait_ns(RESET_NS + 3.0);
      drive_hresetn = 1'b1;
      drive();
      repeat (4)
        @(posedge vif.hclk);
      monitors_on = 1'b1;
      expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in scan mode");
      if (vif.fault_cam !== 4'hF || vif.fault_any !== 1'b1)
        fail($sformatf("fault outputs %b/%b with rst_chk_n asserted in scan mode", vif.fault_cam, vif.fault_any));
      must_write(ADDR_PLL_CTRL, PLL_RUN, "PLL enable in scan mode");
      expect_read(ADDR_PLL_CTRL, PLL_STOP, 32'h0007_3F01, "PLL enable in scan mode");

      // Release the checker resets with a status read in the same cycle, which sees no synchronizer
      @(posedge vif.hclk);
      #3.0;
      ahb_address(1'b0, ADDR_RESET_STATUS, 3'd2);
      drive_rst_pix_n = 1'b1;
      drive_rst_chk_n = 1'b1;
      drive();
      ahb_complete(1'b0, '0, data, error);
      if (error || data[1:0] !== 2'b01)
        fail($sformatf("RESET_STATUS in the first cycle after rst_chk_n in scan mode: %h, error %b", data, error));

      // Without the lock term the outputs follow the flags at once
      repeat (3)
        @(posedge vif.clk_test);
      #1.0;
      if (vif.fault_cam !== 4'h0 || vif.fault_any !== 1'b0)
        fail($sformatf("fault outputs %b/%b after rst_chk_n in scan mode", vif.fault_cam, vif.fault_any));
      expect_error(1'b0, cam_address(0, CAM_MASK), 3'd2, "checker register while the PLL is held off");
      expect_read(ADDR_PLL_STATUS, 32'h0, 32'h3, "PLL_STATUS in scan mode");
      expect_read(ADDR_RESET_STATUS, 32'h1, 32'h3, "RESET_STATUS in scan mode");

      // Leave scan mode while both clocks are low: the PLL starts, and the outputs report it unlocked
      @(negedge vif.clk_test);
      #5.5;
      drive_scan_mode = 1'b0;
      drive();
      #2.0;
      if (vif.fault_cam !== 4'hF || vif.fault_any !== 1'b1)
        fail($sformatf("fault outputs %b/%b after scan mode with the PLL unlocked", vif.fault_cam, vif.fault_any));
      wait_lock();
      wait_checker_up();
      resume_taps();
      program_tolerance();
      for (int n = 0; n < 4; n++)
        configure_camera(n, 1'b0, 1'b0);
      add_frames(128, 64, 980, 1'b1, 8, 1, 0);
      wait_streams();
      check_state("after scan mode");
    endtask

    task run();
      bit [31:0] check_value;
      if (crc_self_test(check_value) != 0)
        fail($sformatf("model CRC self-test: %h for \"123456789\", expected 0376e6e7", check_value));
      $display("model CRC of \"123456789\": %h", check_value);
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      $display("test %s, clk_pix period %0.3f ns", test_name, pix_period);
      case (test_name)
        "workload": test_workload();
        "reset_alone": test_reset_alone();
        "reset_sweep": test_reset_sweep();
        "restart": test_restart();
        "lock_fault": test_lock_fault();
        "ahb": test_ahb();
        "narrow": test_narrow();
        "tall": test_tall();
        "commit": test_commit();
        "faults": test_faults();
        "events": test_events();
        "scan": test_scan();
        "log_burst": test_log_burst();
        "bus_reset": test_bus_reset();
        "memory_reset": test_memory_reset();
        "reset_skew": test_reset_skew();
        "memory_pins": test_memory_pins();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
