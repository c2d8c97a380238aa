// Reference model self-test

`timescale 1ns/1ps

module sigchk_model_test;

  import sigchk_model_pkg::*;
  import sigchk_isp_pkg::*;

  int errors = 0;

  function automatic void check(bit condition, string text);
    if (!condition) begin
      errors++;
      $display("ERROR %s", text);
    end
  endfunction

  // Stream frames straight into one camera of the model
  function automatic void run_frames(checker_model model, int n, frame_t frames [$]);
    stream_engine engine;
    beat_t raw;
    beat_t out;
    engine = new();
    foreach (frames[i])
      engine.add(frames[i]);
    while (engine.busy()) begin
      engine.step(raw, out);
      if (raw.valid)
        model.cameras[n].raw_beat_taken(raw.sof, raw.eol, raw.eof, raw.data[23:0]);
      if (out.valid)
        model.cameras[n].out_beat_taken(out.sof, out.eol, out.eof, out.data);
    end
  endfunction

  function automatic checker_model new_model(int class_index);
    checker_model model;
    bit [31:0] classes [3][4];
    model = new();
    classes[0] = '{32'h0, 32'h0, 32'h0, 32'h7};
    classes[1] = '{32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h7};
    classes[2] = '{32'h0, 32'h0, 32'h0, 32'h0};
    for (int k = 0; k < 3; k++)
      for (int w = 0; w < 4; w++)
        model.tol_mem[192 + 4 * k + w] = classes[k][w];
    for (int i = 0; i < 152; i++)
      model.tol_mem[i] = {8{4'(class_index)}};
    for (int n = 0; n < 4; n++) begin
      model.cameras[n].enable = 1'b1;
      for (int i = 0; i < 512; i++)
        model.cameras[n].lut[i] = {6'h0, curve_table[n][i % 256]};
    end
    return model;
  endfunction

  initial begin
    bit [31:0] check_value;
    checker_model model;
    frame_t frames [$];
    frame_t frame;
    tile_record_t raw;
    tile_record_t out;
    color_result_t result;
    tolerance_t tolerance;
    bit [15:0] curve [256];

    curves_init();

    // CRC definition
    errors += crc_self_test(check_value);
    $display("CRC of \"123456789\": %h", check_value);
    check(crc_word(CRC_INIT, 32'h0) == crc_serial(CRC_INIT, 64'h0, 32), "CRC of a zero word");

    // Hand-worked prediction: 100 red samples in raw bin 1, 300 output samples over two bins
    begin
      int tone;
      int out_bin;
      for (int i = 0; i < 256; i++)
        curve[i] = 16'hFC00 | 16'(i * 4 + 3 > 1023 ? 1023 : i * 4 + 3);

      // Bin 1 centre, gain 1.5, entry of the curve, output bin
      tone = 4 * ((((4096 / BINS) + 2048 / BINS) * 'h180 >> 8) >> 4) + 3;
      out_bin = tone >> (10 - BIN_LOG2);
      $display("hand-worked case: tone %0d in output bin %0d", tone, out_bin);
      clear_record(raw);
      clear_record(out);
      raw.hist[0][1] = 100;
      out.hist[0][out_bin] = 200;
      out.hist[0][out_bin + 1] = 100;
      out.sum[0] = 200 * 350 + 100 * 390;
      out.squares[0] = 200 * 350 * 350 + 100 * 390 * 390;
      tolerance.bin = 0;
      tolerance.sum = 0;
      tolerance.square = 0;
      tolerance.enables = 3'b111;
      result = compare_color(raw, out, 0, 'h180, curve, tolerance);
      check(result.predicted && result.raw_count == 100 && result.out_count == 300, "counts");
      check(result.predicted_hist[out_bin] == 100, "predicted bin");

      // Both bins differ by 10000: the lower one is reported
      check(result.hist_diff == 10000 && result.hist_bin == out_bin,
            $sformatf("histogram difference %0d at bin %0d, expected 10000 at %0d", result.hist_diff,
                      result.hist_bin, out_bin));
      check(result.sum_diff == (200 * 350 + 100 * 390) * 100 - 100 * tone * 300,
            $sformatf("sum difference %0d", result.sum_diff));
      check(result.square_diff == (longint'(200) * 350 * 350 + 100 * 390 * 390) * 100 - longint'(100) * tone * tone * 300,
            $sformatf("square difference %0d", result.square_diff));
      check(result.hist_fail && result.sum_fail && result.square_fail, "strict checks fail");
      tolerance.bin = 100;
      tolerance.sum = result.sum_diff / 100;
      tolerance.square = result.square_diff / 25600 + 1;
      result = compare_color(raw, out, 0, 'h180, curve, tolerance);
      check(!result.hist_fail && !result.sum_fail && !result.square_fail, "tolerances at the difference pass");
      result = compare_color(raw, out, 1, 'h180, curve, tolerance);
      check(!result.predicted, "a color without raw samples is not predicted");
    end

    // Exact ISP: no difference at all on full rows
    model = new_model(0);
    for (int n = 0; n < 4; n++) begin
      frames.delete();
      frame = default_frame(256, 128, 5 + n);
      frame.bayer = n;
      frame.curve = n;
      frame.gain = '{'h1A0, 'h100 + 16 * n, 'h150};
      model.cameras[n].active_gain = frame.gain;
      model.cameras[n].bayer = n;
      frames.push_back(frame);
      frame.seed = 6 + n;
      frame.source_seed = 6 + n;
      frames.push_back(frame);
      run_frames(model, n, frames);
      check(model.cameras[n].pairs == 8, $sformatf("camera %0d: %0d pairs", n, model.cameras[n].pairs));
      check(model.cameras[n].expected.size() == 0 && model.cameras[n].flags == 0,
            $sformatf("camera %0d: exact ISP gave %0d entries", n, model.cameras[n].expected.size()));
    end

    // Realistic ISP: every check of a strict tile logs
    model = new_model(0);
    frames.delete();
    frame = default_frame(128, 64, 9);
    frame.exact = 1'b0;
    frames.push_back(frame);
    run_frames(model, 0, frames);
    check(model.cameras[0].expected.size() == 9, $sformatf("realistic ISP: %0d entries", model.cameras[0].expected.size()));
    check(model.cameras[0].flags == 3, "realistic ISP: histogram and sum flags");

    // One-line last row: the color missing from it is not predicted
    for (int n = 0; n < 4; n++) begin
      int colors [3];
      model = new_model(0);
      frames.delete();
      frame = default_frame(128, 65, 12);
      frame.exact = 1'b0;
      frame.bayer = n;
      frame.vblank = 49;
      model.cameras[0].bayer = n;
      frames.push_back(frame);
      run_frames(model, 0, frames);
      colors = '{0, 0, 0};
      foreach (model.cameras[0].expected[i])
        if (model.cameras[0].expected[i].tile == 15)
          colors[model.cameras[0].expected[i].color]++;
      check(colors[1] == 3 && colors[(n < 2) ? 0 : 2] == 3 && colors[(n < 2) ? 2 : 0] == 0,
            $sformatf("bayer %0d: entries per color of the short row %0d %0d %0d", n, colors[0], colors[1], colors[2]));
    end

    // Short last rows: the blanking rule decides the overrun
    model = new_model(1);
    frames.delete();
    frame = default_frame(128, 720, 20);
    frame.lag = 48;
    frame.vblank = 34;
    frames.push_back(frame);
    frame.vblank = 0;
    frames.push_back(frame);
    frame = default_frame(128, 128, 22);
    frame.lag = 48;
    frames.push_back(frame);
    run_frames(model, 0, frames);
    check(model.cameras[0].flags == (1 << FLAG_OVERRUN), $sformatf("overrun flags %h", model.cameras[0].flags));
    check(model.cameras[0].pairs == 12 + 11 + 2, $sformatf("overrun run compared %0d pairs", model.cameras[0].pairs));

    // Format faults: narrow line, missing end of frame, short output
    for (int kind = 0; kind < 3; kind++) begin
      model = new_model(1);
      frames.delete();
      frame = default_frame(128, 64, 30);
      frames.push_back(frame);
      if (kind == 0) begin
        frame.raw_width = 64;
        frame.out_width = 64;
      end else if (kind == 1) begin
        frame.drop_raw_eof = 1'b1;
      end else begin
        frame.out_height = 63;
      end
      frames.push_back(frame);
      frame = default_frame(128, 64, 31);
      frames.push_back(frame);
      run_frames(model, 0, frames);
      check(model.cameras[0].flags == (1 << FLAG_FORMAT), $sformatf("format case %0d: flags %h", kind, model.cameras[0].flags));
      check(model.cameras[0].pairs == 2, $sformatf("format case %0d: %0d pairs", kind, model.cameras[0].pairs));
    end

    // Output lag beyond 48 lines is a format fault of the frame
    model = new_model(1);
    frames.delete();
    frame = default_frame(128, 128, 50);
    frame.lag = 49;
    frames.push_back(frame);
    run_frames(model, 0, frames);
    check(model.cameras[0].flags == (1 << FLAG_FORMAT) && model.cameras[0].pairs == 0,
          $sformatf("lag of 49 lines: flags %h, %0d pairs", model.cameras[0].flags, model.cameras[0].pairs));

    // A frame that starts while the camera is disabled is ignored, but counts
    model = new_model(1);
    model.cameras[0].enable = 1'b0;
    frames.delete();
    frame = default_frame(128, 64, 51);
    frame.raw_width = 64;
    frames.push_back(frame);
    run_frames(model, 0, frames);
    model.cameras[0].enable = 1'b1;
    frames.delete();
    frames.push_back(default_frame(128, 64, 52));
    run_frames(model, 0, frames);
    check(model.cameras[0].flags == 0 && model.cameras[0].pairs == 1 && model.cameras[0].raw_number == 1,
          $sformatf("disabled frame: flags %h, %0d pairs, last frame %0d", model.cameras[0].flags,
                    model.cameras[0].pairs, model.cameras[0].raw_number));

    // Frozen output: the same output over raw frames that change
    model = new_model(2);
    model.cameras[0].frozen_limit = 2;
    frames.delete();
    for (int k = 0; k < 5; k++) begin
      frame = default_frame(128, 64, 40 + k);
      frame.exact = 1'b0;
      if (k >= 1 && k <= 2)
        frame.source_seed = 40;
      frames.push_back(frame);
    end
    run_frames(model, 0, frames);
    check(model.cameras[0].flags == (1 << FLAG_FROZEN), $sformatf("frozen flags %h", model.cameras[0].flags));
    check(model.cameras[0].frozen_run == 0, "frozen run back to 0");

    if (errors == 0)
      $display("model self-test passed");
    else
      $error("model self-test failed: %0d errors", errors);
    $finish;
  end

endmodule
