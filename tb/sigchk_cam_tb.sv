// Partition testbench

`timescale 1ns/1ps

module sigchk_cam_tb;

  import sigchk_model_pkg::*;
  import sigchk_isp_pkg::*;

  localparam real CHK_PERIOD = 7.692;
  localparam real RESET_NS = 100.0;
  localparam int PAIR_WORDS = 2 * RECORD_WORDS + 1;

  // Clocks
  real pix_period;
  logic clk_pix = 1'b0;
  logic clk_chk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period))
      pix_period = 10.0;
    #1.7;
    forever #(pix_period / 2.0) clk_pix = ~clk_pix;
  end

  real chk_period = CHK_PERIOD;

  initial begin
    #2.3;
    forever #(chk_period / 2.0) clk_chk = ~clk_chk;
  end

  // Pins
  logic rst_pix_n = 1'b1;
  logic rst_chk_n = 1'b1;
  logic raw_valid = 1'b0;
  logic raw_sof = 1'b0;
  logic raw_eol = 1'b0;
  logic raw_eof = 1'b0;
  logic [23:0] raw_data = '0;
  logic out_valid = 1'b0;
  logic out_sof = 1'b0;
  logic out_eol = 1'b0;
  logic out_eof = 1'b0;
  logic [59:0] out_data = '0;
  logic rec_ready = 1'b0;
  logic cfg_enable = 1'b0;
  logic [1:0] cfg_bayer = 2'd0;
  wire rec_valid;
  wire rec_last;
  wire [63:0] rec_data;
  wire sts_overflow;
  wire sts_format;
  wire sts_overrun;
  wire [7:0] sts_raw_frame;
  wire [7:0] sts_out_frame;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = 5'd0;
  wire [4:0] scan_out;

  sigchk_cam dut (
    .raw_valid     (raw_valid),
    .raw_sof       (raw_sof),
    .raw_eol       (raw_eol),
    .raw_eof       (raw_eof),
    .raw_data      (raw_data),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_eol       (out_eol),
    .out_eof       (out_eof),
    .out_data      (out_data),
    .clk_pix       (clk_pix),
    .rst_pix_n     (rst_pix_n),
    .clk_chk       (clk_chk),
    .rst_chk_n     (rst_chk_n),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_last      (rec_last),
    .rec_data      (rec_data),
    .cfg_enable    (cfg_enable),
    .cfg_bayer     (cfg_bayer),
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

  checker_model model;
  camera_model camera;
  stream_engine engine;
  string test_name;
  int errors = 0;
  bit taking = 1'b0;
  int ready_percent = 100;
  int pairs_checked = 0;
  int format_events = 0;
  int other_events = 0;
  int overrun_events = 0;
  int overflow_events = 0;
  int overrun_pairs = 0;
  int marked_again = 0;
  int unmarked_after_read = 0;
  int pulses_checked = 0;
  int layout_pairs = 0;
  int marked_seen = 0;
  int crc_overlaid = 0;
  real watchdog_ns = 2.0e6;
  bit [2:0] frame_config [$];
  longint out_start [int];

  function void fail(string text);
    errors++;
    if (errors <= 40)
      $display("[%0.1f ns] ERROR %s", $realtime, text);
  endfunction

  task finish_run();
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

  // Feed the model with the beats sampled at this edge, then drive the next
  always @(posedge clk_pix) begin : taps
    beat_t raw_next;
    beat_t out_next;
    if (engine != null) begin
      if (taking) begin
        camera.now = $realtime;
        if (raw_valid)
          camera.raw_beat_taken(raw_sof, raw_eol, raw_eof, raw_data);
        if (out_valid)
          camera.out_beat_taken(out_sof, out_eol, out_eof, out_data);
      end
      engine.step(raw_next, out_next);
      if (out_next.valid && out_next.sof)
        out_start[engine.out_frame] = engine.cycle - 1;
      if (raw_next.valid && raw_next.sof && frame_config.size() > engine.raw_frame) begin
        cfg_enable <= frame_config[engine.raw_frame][2];
        cfg_bayer <= frame_config[engine.raw_frame][1:0];
        camera.enable = frame_config[engine.raw_frame][2];
        camera.bayer = frame_config[engine.raw_frame][1:0];
      end
      if (scan_mode)
        scan_in <= 5'($urandom);
      raw_valid <= raw_next.valid;
      raw_sof <= raw_next.sof;
      raw_eol <= raw_next.eol;
      raw_eof <= raw_next.eof;
      raw_data <= raw_next.data[23:0];
      out_valid <= out_next.valid;
      out_sof <= out_next.sof;
      out_eol <= out_next.eol;
      out_eof <= out_next.eof;
      out_data <= out_next.data;
    end
  end

  // Build the words of one pair from the model's records
  function automatic bit [63:0] histogram_word(tile_record_t record, int color, int word);
    bit [63:0] value;
    value = '0;
    for (int j = 0; j < 4; j++)
      value[16 * j +: 16] = 16'(record.hist[color][4 * word + j]);
    return value;
  endfunction

  function automatic bit [63:0] sum_word(tile_record_t record, int color);
    return {38'(record.squares[color]), 26'(record.sum[color])};
  endfunction

  function automatic bit [63:0] crc_word(tile_record_t record);
    return {record.crc, 16'h0, 16'(record.count)};
  endfunction

  function automatic bit [63:0] expected_word(link_pair_t pair, int index);
    pair_header_t header;
    int position;
    header = pair.header;
    if (index == 0)
      return {8'(header.raw_frame), 8'(header.out_frame), 5'(header.row), 4'(header.tile), 7'(header.lines),
              header.last, header.first, header.overrun, 2'(pair.bayer), 27'h0};
    position = index - 1;
    if (position < 6 * HIST_WORDS) begin
      int color;
      int word;
      color = position / (2 * HIST_WORDS);
      word = position % (2 * HIST_WORDS);
      if (word < HIST_WORDS)
        return histogram_word(pair.raw, color, word);
      return histogram_word(pair.out, color, word - HIST_WORDS);
    end
    position -= 6 * HIST_WORDS;
    if (position < 3)
      return sum_word(pair.raw, position);
    if (position < 6)
      return sum_word(pair.out, position - 3);
    return (position == 6) ? crc_word(pair.raw) : crc_word(pair.out);
  endfunction

  // Check an invalid pair: the raw record may be overwritten, so only the header and the output
  // record are known, and the overrun may show in the header or as the late mark of the last word
  typedef bit [64 * PAIR_WORDS - 1:0] pair_bits_t;

  typedef struct {
    real header_ns;
    real read_ns;
    real last_ns;
    real taken_ns;
  } pair_times_t;

  function automatic void check_overrun_pair(pair_bits_t got, link_pair_t want);
    bit [63:0] header;
    bit [63:0] last;
    header = got[63:0];
    last = got[64 * (PAIR_WORDS - 1) +: 64];
    overrun_pairs++;
    if ((header & ~64'(1 << 29)) !== (expected_word(want, 0) & ~64'(1 << 29)))
      fail($sformatf("invalid pair of row %0d tile %0d: header %h, expected %h", want.header.row,
                     want.header.tile, header, expected_word(want, 0)));
    if (header[29] !== 1'b1 && last[16] !== 1'b1)
      fail($sformatf("invalid pair of row %0d tile %0d: no overrun bit and no late mark", want.header.row,
                     want.header.tile));
    for (int k = 1; k < PAIR_WORDS; k++) begin
      bit [63:0] mask;
      int position;
      position = k - 1;
      if (position < 6 * HIST_WORDS && position % (2 * HIST_WORDS) < HIST_WORDS)
        continue;
      if (position >= 6 * HIST_WORDS && position < 6 * HIST_WORDS + 3)
        continue;
      if (k == PAIR_WORDS - 2)
        continue;
      mask = (k == PAIR_WORDS - 1) ? ~64'(1 << 16) : '1;
      if ((got[64 * k +: 64] & mask) !== (expected_word(want, k) & mask))
        fail($sformatf("invalid pair of row %0d tile %0d, output word %0d: %h, expected %h", want.header.row,
                       want.header.tile, k, got[64 * k +: 64], expected_word(want, k)));
    end
  endfunction

  // Take words under a random ready, noting when each pair's header and last word were presented
  // and when the word was taken after which the partition may read its last word. A count of
  // words left to take, when not negative, holds ready low once it runs out.
  typedef bit [64 * PAIR_WORDS - 1:0] pair_words_t;

  int ready_words = -1;
  int word_index = 0;
  pair_words_t words;
  pair_words_t received [$];
  pair_times_t link_times;
  pair_times_t received_times [$];
  bit word_shown = 1'b0;

  always @(posedge clk_chk) begin
    if (rec_valid === 1'b1 && !word_shown) begin
      if (word_index == 0) begin
        link_times.header_ns = $realtime;
        if (camera.link_timing) begin
          camera.link_started++;
          camera.link_may_start = 1'b0;
        end
      end
      if (word_index == PAIR_WORDS - 1)
        link_times.last_ns = $realtime;
    end
    word_shown = (rec_valid === 1'b1) && (rec_ready !== 1'b1);
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      if (rec_last !== (word_index == PAIR_WORDS - 1))
        fail($sformatf("rec_last %b on word %0d of a pair", rec_last, word_index));
      words[64 * word_index +: 64] = rec_data;
      if (word_index == PAIR_WORDS - 6) begin
        link_times.read_ns = $realtime;
        camera.link_may_start = 1'b1;
      end
      if (word_index == PAIR_WORDS - 1)
        link_times.taken_ns = $realtime;
      word_index = (word_index == PAIR_WORDS - 1) ? 0 : word_index + 1;
      if (word_index == 0) begin
        received.push_back(words);
        received_times.push_back(link_times);
      end
      if (ready_words > 0)
        ready_words--;
    end
    rec_ready <= ($urandom_range(99) < ready_percent) && (ready_words != 0);
  end

  // Say whether a word of a pair comes from the raw record
  function automatic bit raw_word(int index);
    int position;
    position = index - 1;
    if (position < 6 * HIST_WORDS)
      return position % (2 * HIST_WORDS) < HIST_WORDS;
    position -= 6 * HIST_WORDS;
    return position < 3 || position == 6;
  endfunction

  // Check a pair against the form that the link's timing gives it: the header exact apart from
  // the overrun bit, the expected mark alone, and every word of a record not overwritten in time
  function automatic void check_timed_pair(pair_bits_t got, link_pair_t want, pair_times_t times);
    int mark;
    bit raw_exact;
    bit out_exact;
    bit [63:0] header;
    bit [63:0] last;
    bit [63:0] overrun_bit;
    string tile;
    string record;
    string raw_form;
    string out_form;
    overrun_bit = 64'(1) << 29;
    tile = $sformatf("frame %0d row %0d tile %0d", want.header.raw_frame, want.header.row, want.header.tile);
    header = got[63:0];
    last = got[64 * (PAIR_WORDS - 1) +: 64];
    mark = camera.judge_pair(want, times.header_ns, times.read_ns, times.last_ns, raw_exact, out_exact);
    if (mark == MARK_UNCLEAR) begin
      fail($sformatf("pair of %s: an overwrite too close to the link's timing to call", tile));
      return;
    end
    if (camera.layout_overwrite(want, times.last_ns)) begin
      layout_pairs++;
      $display("[%0.1f us] pair of %s overwritten by a row of the other output layout", $realtime / 1000.0, tile);
    end
    if ((header & ~overrun_bit) !== (expected_word(want, 0) & ~overrun_bit))
      fail($sformatf("pair of %s: header %h, expected %h", tile, header, expected_word(want, 0)));
    // A pair without a mark must be exact whatever the timing gave
    if (header[29] === 1'b0 && last[16] === 1'b0) begin
      raw_exact = 1'b1;
      out_exact = 1'b1;
    end
    if (header[29] !== (mark == MARK_HEADER))
      fail($sformatf("pair of %s: overrun bit %b in the header, expected %b", tile, header[29],
                     mark == MARK_HEADER));
    if (last[16] !== (mark == MARK_LATE))
      fail($sformatf("pair of %s: late mark %b in the last word, expected %b", tile, last[16], mark == MARK_LATE));
    for (int k = 1; k < PAIR_WORDS; k++) begin
      bit [63:0] mask;
      if (!(raw_word(k) ? raw_exact : out_exact))
        continue;
      mask = (k == PAIR_WORDS - 1) ? ~(64'(1) << 16) : '1;
      record = "output";
      if (raw_word(k))
        record = "raw";
      if ((got[64 * k +: 64] & mask) !== (expected_word(want, k) & mask))
        fail($sformatf("pair of %s, %s word %0d: %h, expected %h", tile, record, k, got[64 * k +: 64],
                       expected_word(want, k)));
    end

    // Note a marked pair overwritten again before its last word was read, and an unmarked pair
    // overwritten after its last word was read but before it was taken
    if (mark == MARK_HEADER && camera.overwrites_between(want, times.header_ns, times.read_ns) != 0) begin
      marked_again++;
      $display("[%0.1f us] pair of %s overwritten again after its header with the overrun bit was presented",
               $realtime / 1000.0, tile);
    end
    if (mark == MARK_NONE && camera.overwrites_between(want, times.last_ns, times.taken_ns) != 0) begin
      unmarked_after_read++;
      $display("[%0.1f us] pair of %s overwritten after its last word was read, %0.2f us after it was presented",
               $realtime / 1000.0, tile, (times.taken_ns - times.last_ns) / 1000.0);
    end

    // Note a pair with the overrun bit whose CRC word lay under a word of another record, where
    // bit 16 of the word read is a count bit
    if (mark == MARK_HEADER && camera.crc_overlay(want, times.last_ns) >= 0) begin
      crc_overlaid++;
      $display("[%0.1f us] pair of %s due with the overrun bit, its CRC word under word %0d of a later row's record",
               $realtime / 1000.0, tile, camera.crc_overlay(want, times.last_ns));
    end

    // Report each marked pair
    if (mark != MARK_NONE) begin
      overrun_pairs++;
      record = "late mark";
      if (mark == MARK_HEADER)
        record = "overrun bit";
      raw_form = "undefined";
      if (raw_exact)
        raw_form = "exact";
      out_form = "undefined";
      if (out_exact)
        out_form = "exact";
      $display("[%0.1f us] pair of %s due with the %s, raw words %s, output words %s", $realtime / 1000.0, tile,
               record, raw_form, out_form);
    end
  endfunction

  // Match each pair with the model's, which sends a row at the end of its last line while the
  // partition may send the first tiles earlier; check only the header of a pair marked invalid
  always @(posedge clk_chk) begin
    while (received.size() != 0 && camera.sent.size() != 0) begin
      pair_words_t got;
      pair_times_t times;
      link_pair_t want;
      got = received.pop_front();
      times = received_times.pop_front();
      want = camera.sent.pop_front();
      if (got[29] === 1'b1 && got[64 * (PAIR_WORDS - 1) + 16] === 1'b1)
        fail($sformatf("pair of frame %0d row %0d tile %0d: both the overrun bit and the late mark",
                       want.header.raw_frame, want.header.row, want.header.tile));
      if (camera.link_timing) begin
        camera.link_started--;
        check_timed_pair(got, want, times);
      end else if (!want.header.overrun) begin
        if (got[29] !== 1'b0 || got[64 * (PAIR_WORDS - 1) + 16] !== 1'b0)
          marked_seen++;
        if (got[29] !== 1'b0 || got[64 * (PAIR_WORDS - 1) + 16] !== 1'b0)
          fail($sformatf("pair of frame %0d row %0d tile %0d: overrun bit %b and late mark %b, expected neither",
                         want.header.raw_frame, want.header.row, want.header.tile, got[29],
                         got[64 * (PAIR_WORDS - 1) + 16]));
        for (int k = 0; k < PAIR_WORDS; k++)
          if (got[64 * k +: 64] !== expected_word(want, k))
            fail($sformatf("pair of row %0d tile %0d, word %0d: %h, expected %h", want.header.row,
                           want.header.tile, k, got[64 * k +: 64], expected_word(want, k)));
      end else begin
        check_overrun_pair(got, want);
      end
      pairs_checked++;
    end
  end

  // Count the status events
  always @(posedge clk_chk) begin
    if (sts_format === 1'b1)
      format_events++;
    if (sts_overflow === 1'b1 || sts_overrun === 1'b1)
      other_events++;
    if (sts_overrun === 1'b1)
      overrun_events++;
    if (sts_overrun === 1'b1 && camera.link_timing)
      $display("[%0.1f us] sts_overrun at raw line %0d of frame %0d", $realtime / 1000.0, engine.raw_line_now(),
               engine.raw_frame);
    if (sts_overflow === 1'b1)
      overflow_events++;
  end

  // Wait until the streams and the link have been quiet for 500 cycles
  task wait_link();
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 500) begin
      @(posedge clk_chk);
      waited++;
      if (engine.busy() || camera.sent.size() != 0 || received.size() != 0 || word_index != 0 || rec_valid)
        quiet = 0;
      else
        quiet++;
    end
    if (camera.sent.size() != 0)
      fail($sformatf("%0d pairs never sent, the first of row %0d tile %0d", camera.sent.size(),
                     camera.sent[0].header.row, camera.sent[0].header.tile));
    if (received.size() != 0)
      fail($sformatf("%0d pairs that the model did not send, the first with header %h", received.size(),
                     received[0][63:0]));
  endtask

  task check_counters(string what);
    if (sts_raw_frame !== 8'(camera.raw_number) || sts_out_frame !== 8'(camera.out_number))
      fail($sformatf("%s: frame counters %0d/%0d, expected %0d/%0d", what, sts_raw_frame, sts_out_frame,
                     camera.raw_number, camera.out_number));
    if ((camera.flags >> FLAG_FORMAT) & 1) begin
      if (format_events == 0)
        fail($sformatf("%s: no sts_format for a broken frame", what));
    end else if (format_events != 0) begin
      fail($sformatf("%s: %0d sts_format events for good frames", what, format_events));
    end
    if ((camera.flags >> FLAG_OVERRUN) & 1) begin
      if (overrun_events == 0)
        fail($sformatf("%s: no sts_overrun for an overwritten record", what));
    end else if (other_events != 0) begin
      fail($sformatf("%s: %0d overflow or overrun events", what, other_events));
    end
    $display("[%0.1f us] %s: %0d pairs checked, %0d format events", $realtime / 1000.0, what, pairs_checked,
             format_events);
  endtask

  // Record pairs under backpressure: a frame of bad width, then 3, 1 and 15 tiles per row
  task test_link();
    frame_t frame;
    ready_percent = 60;
    camera.enable = 1'b1;
    camera.bayer = 2;
    cfg_enable = 1'b1;
    cfg_bayer = 2'd2;

    // A raw frame of 192 pixels: no pair, and a format event
    frame = default_frame(256, 8, 1230);
    frame.raw_width = 192;
    frame.vblank = 42;
    engine.add(frame);

    frame = default_frame(384, 64, 1200);
    frame.exact = 0;
    frame.curve = 1;
    engine.add(frame);
    // One-line rows queued behind their row's pair, on output rows of both parities
    frame = default_frame(128, 65, 1210);
    frame.vblank = 49;
    engine.add(frame);
    engine.add(default_frame(128, 64, 1240));
    frame = default_frame(128, 65, 1250);
    frame.vblank = 49;
    engine.add(frame);
    frame = default_frame(1920, 2, 1220);
    frame.curve = 2;
    engine.add(frame);
    for (int k = 0; k < engine.frames.size(); k++)
      engine.frames[k].bayer = 2;
    wait_link();
    check_counters("widths 192, 384, 128 and 1920");
    if (camera.flags != (1 << FLAG_FORMAT))
      fail($sformatf("the model expected flags %h", camera.flags));
  endtask


  // Full frames at two pixels per cycle on both taps
  task test_workload();
    frame_t frame;
    real lowest;
    real ratio;
    watchdog_ns = 13.5e6;
    camera.enable = 1'b1;
    camera.bayer = 1;
    cfg_enable = 1'b1;
    cfg_bayer = 2'd1;
    frame = default_frame(1920, 1280, 1300);
    frame.bayer = 1;
    frame.curve = 3;
    frame.exact = 0;
    engine.add(frame);
    wait_link();
    check_counters("1920 x 1280");
    if (pairs_checked != 300)
      fail($sformatf("workload: %0d of 300 pairs", pairs_checked));
    if (camera.flags != 0)
      fail($sformatf("workload: the model expected flags %h", camera.flags));

    // Report pixels taken per clk_pix cycle, the lower of the two taps
    lowest = 2.0 * engine.raw_beats / (engine.raw_last - engine.raw_first + 1);
    ratio = 2.0 * engine.out_beats / (engine.out_last - engine.out_first + 1);
    if (ratio < lowest)
      lowest = ratio;
    if (errors != 0)
      lowest = 0.0;
    $display("FIGURE pixels_per_clock %0.3f", lowest);
  endtask

  // Smallest frame, then a frame one line taller than the limit
  task test_limits();
    frame_t frame;
    watchdog_ns = 4.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    frame = default_frame(128, 1, 1400);
    frame.lag = 1;
    frame.vblank = 49;
    engine.add(frame);
    engine.add(default_frame(128, 64, 1410));
    wait_link();
    check_counters("128 x 1 and 128 x 64");
    if (pairs_checked != 2 || camera.flags != 0)
      fail($sformatf("smallest frame: %0d pairs, flags %h", pairs_checked, camera.flags));

    frame = default_frame(128, 1281, 1420);
    frame.out_height = 1281;
    frame.vblank = 60;
    engine.add(frame);
    engine.add(default_frame(128, 64, 1430));
    wait_link();
    check_counters("128 x 1281");
    if (camera.flags != (1 << FLAG_FORMAT))
      fail($sformatf("1281 lines: the model expected flags %h", camera.flags));

    // Repeat at 256 pixels. Tile 0 of row 19 is final in the middle of output line 1279, before
    // the output's own fault at the end of that line, so only the raw fault at raw line 1279
    // keeps row 19 from being queued and sent.
    frame = default_frame(256, 1281, 1440);
    frame.out_height = 1281;
    engine.add(frame);
    wait_link();
    check_counters("256 x 1281");
    if (pairs_checked != 22 + 19 * 2)
      fail($sformatf("256 x 1281: %0d of %0d pairs", pairs_checked, 22 + 19 * 2));
  endtask

  // Output 48 lines behind, with and without the blanking that a short last row needs
  task test_lag();
    frame_t frame;
    watchdog_ns = 6.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    frame = default_frame(128, 720, 1500);
    frame.lag = 48;
    frame.vblank = 34;
    engine.add(frame);
    frame = default_frame(128, 720, 1510);
    frame.lag = 48;
    engine.add(frame);
    frame = default_frame(128, 64, 1520);
    frame.lag = 48;
    engine.add(frame);
    wait_link();
    check_counters("720 lines at a lag of 48");
    if (camera.flags != (1 << FLAG_OVERRUN))
      fail($sformatf("lag: the model expected flags %h", camera.flags));
    if (overrun_pairs == 0)
      fail("lag: no invalid pair");
    $display("lag: %0d invalid pairs, %0d overrun events", overrun_pairs, overrun_events);
  endtask

  // Enable and Bayer phase changed between frames
  task test_config();
    watchdog_ns = 4.0e6;
    frame_config = '{3'b100, 3'b101, 3'b010, 3'b110, 3'b111, 3'b011, 3'b100};
    for (int k = 0; k < frame_config.size(); k++) begin
      frame_t frame;
      frame = default_frame(256, 64, 1600 + k);
      frame.bayer = frame_config[k][1:0];
      frame.vblank = 4;
      engine.add(frame);
    end
    wait_link();
    check_counters("enable and Bayer phase by frame");
    if (pairs_checked != 5 * 2 || camera.flags != 0)
      fail($sformatf("config: %0d of 10 pairs, flags %h", pairs_checked, camera.flags));
  endtask

  // Scan mode with the shift held off: reset synchronizers bypassed, function unchanged
  task test_scan();
    watchdog_ns = 3.0e6;
    scan_mode = 1'b1;
    rst_pix_n = 1'b0;
    rst_chk_n = 1'b0;
    #(RESET_NS);
    rst_pix_n = 1'b1;
    rst_chk_n = 1'b1;
    camera.reset_checker();
    camera.enable = 1'b1;
    camera.bayer = 3;
    cfg_enable = 1'b1;
    cfg_bayer = 2'd3;
    begin
      frame_t frame;
      frame = default_frame(384, 64, 1700);
      frame.bayer = 3;
      engine.add(frame);
    end
    wait_link();
    check_counters("scan mode");
    if (pairs_checked != 3)
      fail($sformatf("scan mode: %0d of 3 pairs", pairs_checked));
  endtask


  // Link held off for a tile row and a half, then a checker clock too slow for the taps. The tap
  // FIFOs are read in every clk_chk cycle, whatever the link does, so a stalled link must neither
  // stop the taps nor overflow the FIFOs; only a clk_chk slower than the beats overflows them.
  task test_stall();
    frame_t frame;
    watchdog_ns = 4.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;

    // Stall the link through a whole frame of two tile rows, so that the second row queues
    // behind the first, whose pairs cannot leave
    ready_percent = 0;
    frame = default_frame(1920, 128, 1900);
    frame.curve = 1;
    frame.exact = 0;
    engine.add(frame);
    while (engine.busy())
      @(posedge clk_pix);
    repeat (500)
      @(posedge clk_chk);
    if (rec_valid !== 1'b1)
      fail("stall: no pair waiting on the stalled link after the frame");
    if (received.size() != 0 || word_index != 0)
      fail("stall: words taken while rec_ready was low");
    ready_percent = 100;
    wait_link();
    check_counters("link stalled for a whole frame");
    if (pairs_checked != 30 || overflow_events != 0 || camera.flags != 0)
      fail($sformatf("stall: %0d of 30 pairs, %0d overflow events, flags %h", pairs_checked, overflow_events,
                     camera.flags));

    // A 12 ns checker clock under full-rate beats of a disabled camera: overflow events alone
    cfg_enable = 1'b0;
    camera.enable = 1'b0;
    taking = 1'b0;
    repeat (4)
      @(posedge clk_chk);
    chk_period = 12.0;
    frame = default_frame(256, 8, 1910);
    engine.add(frame);
    wait_link();
    if (overflow_events == 0)
      fail("stall: no sts_overflow with a 12 ns checker clock");
    if (pairs_checked != 30)
      fail($sformatf("stall: %0d pairs sent for a disabled camera", pairs_checked - 30));
    $display("[%0.1f us] stall: %0d overflow events at a 12 ns checker clock", $realtime / 1000.0,
             overflow_events);

    // Back to 130 MHz, both resets, then a clean frame
    chk_period = CHK_PERIOD;
    repeat (4)
      @(posedge clk_chk);
    rst_pix_n = 1'b0;
    rst_chk_n = 1'b0;
    #(RESET_NS + 3.0);
    rst_pix_n = 1'b1;
    rst_chk_n = 1'b1;
    camera.reset_checker();
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    repeat (8)
      @(posedge clk_pix);
    overflow_events = 0;
    other_events = 0;
    pairs_checked = 0;
    taking = 1'b1;
    engine.add(default_frame(256, 64, 1920));
    wait_link();
    check_counters("after the overflow and both resets");
    if (pairs_checked != 2 || camera.flags != 0)
      fail($sformatf("stall: %0d of 2 pairs after the overflow, flags %h", pairs_checked, camera.flags));
  endtask

  // Compare the pulses with the model's count, and check that the stall reached its cases
  task check_overwrite(string what, int pairs, int header_marks, int late_marks, int dropped);
    check_counters(what);
    foreach (camera.link_unclear[i])
      fail($sformatf("%s: %s", what, camera.link_unclear[i]));
    camera.link_unclear.delete();
    if (overrun_events != camera.overrun_pulses)
      fail($sformatf("%s: %0d sts_overrun pulses, expected %0d", what, overrun_events, camera.overrun_pulses));
    if (pairs_checked != pairs || camera.header_marks != header_marks || camera.late_marks != late_marks ||
        camera.dropped_pairs != dropped)
      fail($sformatf("%s: %0d pairs, %0d with the overrun bit, %0d with the late mark, %0d dropped, where the stall is set up for %0d, %0d, %0d and %0d",
                     what, pairs_checked, camera.header_marks, camera.late_marks, camera.dropped_pairs, pairs,
                     header_marks, late_marks, dropped));
    $display("[%0.1f us] %s: %0d sts_overrun pulses (model %0d), %0d overrun bits, %0d late marks, %0d dropped",
             $realtime / 1000.0, what, overrun_events, camera.overrun_pulses, camera.header_marks, camera.late_marks,
             camera.dropped_pairs);
  endtask

  // Link held off until records are overwritten, first past the raw overwrite of the pair being
  // sent, then past the queueing of a third row. The model judges each pair from the link's timing.
  task test_overwrite();
    frame_t frame;
    watchdog_ns = 3.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    camera.link_timing = 1'b1;

    // Hold a 256 x 192 frame at a lag of 48 to raw line 150, after raw row 2 passed row 0 (raw
    // line 128) and before output row 2 does (raw line 176)
    ready_percent = 0;
    frame = default_frame(256, 192, 2100);
    frame.lag = 48;
    engine.add(frame);
    wait_raw_line(0, 150);
    ready_percent = 100;
    $display("[%0.1f us] rec_ready high at raw line 150", $realtime / 1000.0);
    wait_link();
    check_overwrite("256 x 192 held to raw line 150", 6, 1, 1, 0);

    // Hold a 384 x 320 frame at a lag of 8 to raw line 232. Output row 2 is queued at raw line 199
    // behind rows 0 and 1, and raw row 3 and output row 3 pass row 1 at raw lines 192 and 200.
    overrun_events = 0;
    other_events = 0;
    pairs_checked = 0;
    camera.overrun_pulses = 0;
    camera.header_marks = 0;
    camera.late_marks = 0;
    ready_percent = 0;
    frame = default_frame(384, 320, 2110);
    frame.curve = 2;
    engine.add(frame);
    wait_raw_line(1, 232);
    ready_percent = 100;
    $display("[%0.1f us] rec_ready high at raw line 232", $realtime / 1000.0);
    wait_link();
    check_overwrite("384 x 320 held to raw line 232", 13, 3, 1, 2);
  endtask

  // Wait for a line of the raw frame being sent
  task wait_raw_line(int frame_index, int line);
    while (!(engine.raw_active && engine.raw_frame == frame_index && engine.raw_line_now() >= line))
      @(posedge clk_pix);
  endtask

  // Wait for a clk_pix cycle of the raw frame being sent, counted from the start of a line
  task wait_raw_cycle(int frame_index, int line, int offset);
    longint target;
    while (!(engine.raw_active && engine.raw_frame == frame_index))
      @(posedge clk_pix);
    target = engine.raw_start[frame_index] + longint'(line) * engine.line_period(frame_index) + offset;
    while (engine.cycle < target)
      @(posedge clk_pix);
  endtask

  // Wait for a line of the output frame being sent
  task wait_out_line(int frame_index, int line);
    while (!(engine.out_active && engine.out_frame == frame_index && engine.out_line_now() >= line))
      @(posedge clk_pix);
  endtask

  // Take a count of words from the link, then hold it off again with the next word presented
  task take_words(int count);
    ready_words = count;
    while (ready_words != 0)
      @(posedge clk_chk);
    repeat (16)
      @(posedge clk_chk);
  endtask

  // Compare the sts_overrun pulses since the last step with the count that the step must give
  task expect_pulses(string what, int count);
    int pulses;
    pulses = overrun_events - pulses_checked;
    pulses_checked = overrun_events;
    if (pulses != count)
      fail($sformatf("%s: %0d sts_overrun pulses, expected %0d", what, pulses, count));
    $display("[%0.1f us] %s: %0d sts_overrun pulses, expected %0d", $realtime / 1000.0, what, pulses, count);
  endtask

  // Check that the stall reached its cases: marked pairs overwritten again, unmarked pairs
  // overwritten after their last read, and the pairs dropped at each row queued behind a held row
  task check_reached(string what, int again, int after_read, string drops);
    string seen;
    seen = "";
    foreach (camera.drop_sizes[i])
      seen = {seen, (i == 0) ? "" : " ", $sformatf("%0d", camera.drop_sizes[i])};
    if (marked_again != again || unmarked_after_read != after_read || seen != drops)
      fail($sformatf("%s: %0d marked pairs overwritten again, %0d unmarked after the last read, drops (%s), expected %0d, %0d and (%s)",
                     what, marked_again, unmarked_after_read, seen, again, after_read, drops));
    $display("[%0.1f us] %s: %0d marked pairs overwritten again, %0d unmarked pairs overwritten after the last read, drops (%s)",
             $realtime / 1000.0, what, marked_again, unmarked_after_read, seen);
  endtask

  // Stop the link word by word so that pairs whose header already carries the overrun bit are
  // overwritten again before their last word is read. A line of 384 pixels takes 1.92 us, so the
  // overwrite window of a tile (its segment plus 2 us) spans about a line, and each hold below
  // ends clear of the windows that it waits for.
  task test_overwrite_again();
    frame_t frame;
    watchdog_ns = 2.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    camera.link_timing = 1'b1;
    ready_words = 0;
    frame = default_frame(384, 320, 2200);
    frame.curve = 1;
    engine.add(frame);

    // Take row 0 tile 0 up to its last word, just before raw row 2 reaches row 0 at raw line 128
    wait_raw_cycle(0, 128, -100);
    take_words(PAIR_WORDS - 1);
    $display("[%0.1f us] row 0 tile 0 held with its last word presented", $realtime / 1000.0);
    expect_pulses("row 0 tile 0 held", 0);

    // Tile 1 has started, and raw row 2 overwrites it while its header waits in the link buffer
    wait_raw_line(0, 131);
    expect_pulses("raw row 2 over row 0, tile 1 buffered", 1);
    take_words(1);
    $display("[%0.1f us] row 0 tile 1 held with its header presented", $realtime / 1000.0);

    // Output row 2 overwrites tile 1 again while its header is on the link, and raw row 3 passes
    // it in the other memory
    wait_raw_line(0, 198);
    expect_pulses("output row 2 over row 0 tile 1", 0);

    // Output row 2 is queued at raw line 199 and drops tile 2, and output row 3 passes row 0
    wait_raw_line(0, 203);
    expect_pulses("row 0 tile 2 dropped, output row 3 over row 0 tile 1", 1);

    // Row 1 tile 0 starts with the overrun bit, raw row 3 having overwritten it
    take_words(PAIR_WORDS);
    $display("[%0.1f us] row 1 tile 0 held with its header presented", $realtime / 1000.0);
    expect_pulses("row 0 tile 1 taken, row 1 tile 0 started", 1);

    // Raw row 4 passes row 1 from raw line 256 in the other memory
    wait_raw_line(0, 260);
    expect_pulses("raw row 4 past row 1 tile 0", 0);

    // Hold row 1 tile 2 past the queueing of output row 3 and past output row 4
    take_words(2 * PAIR_WORDS);
    $display("[%0.1f us] row 1 tile 2 held with its header presented", $realtime / 1000.0);
    expect_pulses("row 1 tiles 1 and 2 started", 2);
    wait_raw_line(0, 267);
    expect_pulses("output row 3 queued behind the last pair of row 1, output row 4 past row 1 tile 2", 0);

    ready_words = -1;
    $display("[%0.1f us] rec_ready high at raw line 267", $realtime / 1000.0);
    wait_link();
    expect_pulses("row 2 and the rest of the frame", 3);
    check_overwrite("384 x 320 stopped word by word", 14, 7, 0, 1);
    check_reached("384 x 320 stopped word by word", 1, 1, "1 0");

    // Pause the output stream after row 0 of a 256 x 256 frame, so that row 0 tile 1 is the last
    // pair queued while raw row 2 overwrites it and raw row 3 passes it in the other memory, and
    // its last word is buffered with no pair after it. Raw row 3 overwrites row 1 before its
    // output completes.
    restart_counts();
    ready_words = 0;
    frame = default_frame(256, 256, 2210);
    frame.out_stall_line = 64;
    frame.out_stall = 140 * 128;
    engine.add(frame);

    // Hold row 0 tile 0 at its last word
    wait_raw_line(1, 100);
    take_words(PAIR_WORDS - 1);
    $display("[%0.1f us] row 0 tile 0 held with its last word presented", $realtime / 1000.0);
    expect_pulses("row 0 tile 0 held", 0);

    // Mark tile 1 in the link buffer
    wait_raw_line(1, 132);
    expect_pulses("raw row 2 over row 0, tile 1 buffered", 1);
    take_words(1);
    $display("[%0.1f us] row 0 tile 1 held with its header presented", $realtime / 1000.0);

    // Hold tile 1 past raw row 3
    wait_raw_line(1, 196);
    expect_pulses("raw row 3 over row 1 and past row 0 tile 1", 0);

    // Take tile 1 with no pair after it
    take_words(PAIR_WORDS);
    repeat (100)
      @(posedge clk_chk);
    expect_pulses("row 0 tile 1 taken with no pair queued after it", 0);

    ready_words = -1;
    $display("[%0.1f us] rec_ready high at raw line 196", $realtime / 1000.0);
    wait_link();
    expect_pulses("rows 1 to 3 after the pause", 2);
    check_overwrite("256 x 256 with the output paused", 8, 3, 0, 0);
    check_reached("256 x 256 with the output paused", 0, 1, "");
  endtask

  // Start the counts of a new step of a run
  task restart_counts();
    overrun_events = 0;
    other_events = 0;
    pairs_checked = 0;
    pulses_checked = 0;
    marked_again = 0;
    unmarked_after_read = 0;
    camera.overrun_pulses = 0;
    camera.header_marks = 0;
    camera.late_marks = 0;
    camera.dropped_pairs = 0;
    camera.drop_sizes.delete();
    layout_pairs = 0;
    crc_overlaid = 0;
  endtask

  // Start the next run of a list in the same simulation, with the model's flags cleared
  task next_test();
    restart_counts();
    format_events = 0;
    overflow_events = 0;
    overrun_pairs = 0;
    camera.flags = 0;
    camera.link_timing = 1'b0;
    camera.link_unclear.delete();
    ready_words = -1;
    ready_percent = 100;
  endtask

  // Compare the pairs and the sts_format pulses of a step with those the rule gives, and check
  // that no other event came
  int step_pairs = 0;
  int step_formats = 0;

  task expect_step(string what, int pairs, int formats);
    if (pairs_checked - step_pairs != pairs || format_events - step_formats != formats)
      fail($sformatf("%s: %0d pairs and %0d sts_format pulses, expected %0d and %0d", what,
                     pairs_checked - step_pairs, format_events - step_formats, pairs, formats));
    if (other_events != 0)
      fail($sformatf("%s: %0d overflow or overrun events", what, other_events));
    if (sts_raw_frame !== 8'(camera.raw_number) || sts_out_frame !== 8'(camera.out_number))
      fail($sformatf("%s: frame counters %0d/%0d, expected %0d/%0d", what, sts_raw_frame, sts_out_frame,
                     camera.raw_number, camera.out_number));
    $display("[%0.1f us] %s: %0d pairs and %0d sts_format pulses, expected %0d and %0d", $realtime / 1000.0, what,
             pairs_checked - step_pairs, format_events - step_formats, pairs, formats);
    step_pairs = pairs_checked;
    step_formats = format_events;
  endtask

  // Output start of frame before raw line 0 has ended, early and late in that line, between
  // frames at the lowest lags that hold. The lag is judged at the output start of frame, so each
  // early frame must raise one sts_format and send no pair.
  task test_lag_first_line();
    frame_t frame;
    int offsets [2];
    watchdog_ns = $realtime + 2.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    step_pairs = pairs_checked;
    step_formats = format_events;
    frame = default_frame(128, 64, 2600);
    frame.lag = 4;
    frame.vblank = 6;
    engine.add(frame);
    wait_link();
    expect_step("128 x 64 at a lag of 4 lines", 1, 0);

    offsets = '{4, 56};
    foreach (offsets[k]) begin
      frame = default_frame(128, 64, 2610 + k);
      frame.lag = 0;
      frame.lag_cycles = offsets[k];
      frame.vblank = 70;
      engine.add(frame);
      wait_link();
      expect_step($sformatf("output start of frame in cycle %0d of raw line 0", offsets[k]), 0, 1);
    end

    frame = default_frame(128, 64, 2620);
    frame.lag = 1;
    engine.add(frame);
    wait_link();
    expect_step("128 x 64 at a lag of 1 line", 1, 0);
  endtask

  // Check that the frames of a run take the one-row output layout, which only BINS = 32 gives
  task need_one_row(string what, int tiles);
    if (tiles * RECORD_WORDS <= OUT_HALF) begin
      fail($sformatf("%s: %0d tiles take the two-row output layout at BINS = %0d, so the run reaches nothing; build the bench at BINS = 32",
                     what, tiles, BINS));
      finish_run();
    end
  endtask

  // Change between the two output layouts with pairs held, then at full rate. A row of the other
  // layout overwrites a held output record wherever their words overlap. Every pair must be exact
  // or marked with one sts_overrun pulse, and a pair may carry a mark only if a record of it was
  // overwritten.
  task test_layout_change();
    frame_t frame;
    int first;
    int widths [4];
    int heights [4];
    need_one_row("layout_change", 10);
    watchdog_ns = $realtime + 6.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    camera.link_timing = 1'b1;

    // Frames of 9, 9 and 12 tiles at a lag of 4. The link takes the first frame's pairs, then
    // holds the second frame's first pair on the link until the third frame's first output line
    // has passed its last tile and its overwrites have landed. The third frame's row takes the
    // other half, so its tiles 9 to 11 reach tiles 0 to 2 of the held row.
    first = engine.frames.size();
    ready_words = 9 * PAIR_WORDS;
    for (int k = 0; k < 3; k++) begin
      frame = default_frame(k == 2 ? 1536 : 1152, 64, 2800 + k);
      frame.lag = 4;
      frame.curve = k;
      engine.add(frame);
    end
    wait_out_line(first + 1, 63);
    repeat (400)
      @(posedge clk_chk);
    if (rec_valid !== 1'b1 || rec_data[42:39] !== 4'd0 || rec_data[55:48] !== 8'(camera.out_number))
      fail($sformatf("9, 9 and 12 tiles: the second frame's first header is not on the held link (rec_valid %b, data %h)",
                     rec_valid, rec_data));
    expect_pulses("second frame's first pair held", 0);
    wait_out_line(first + 2, 2);
    ready_words = -1;
    $display("[%0.1f us] rec_ready high in the third frame's output line 2", $realtime / 1000.0);
    wait_link();
    check_overwrite("9, 9 and 12 tiles held", 9 + 9 + 12, 2, 1, 0);
    if (layout_pairs != 3)
      fail($sformatf("9, 9 and 12 tiles held: %0d pairs overwritten by the other layout, expected 3", layout_pairs));

    // Alternate layouts at full rate with the link always ready. No row reaches a record of the
    // row before it sooner than a row of that row's own layout would, so every pair is exact.
    // Clear the held step's overrun flag, so that a pulse in this step fails it.
    restart_counts();
    camera.flags = 0;
    widths = '{1280, 640, 1536, 896};
    heights = '{64, 50, 64, 56};
    foreach (widths[k]) begin
      frame = default_frame(widths[k], heights[k], 2810 + k);
      frame.lag = 6;
      frame.curve = k;
      engine.add(frame);
    end
    wait_link();
    check_overwrite("10, 5, 12 and 7 tiles at full rate", 10 + 5 + 12 + 7, 0, 0, 0);
    if (layout_pairs != 0)
      fail($sformatf("10, 5, 12 and 7 tiles at full rate: %0d pairs overwritten by the other layout, expected none",
                     layout_pairs));
  endtask

  // Short last tile rows of one-row frames back to back at full rate, with the link always
  // ready: every pair must be exact, with no event
  task test_short_row_rate();
    int widths [3];
    int heights [3];
    need_one_row("short_row_rate", 10);
    watchdog_ns = $realtime + 5.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    widths = '{1920, 1280, 1536};
    heights = '{127, 114, 120};
    foreach (widths[k]) begin
      frame_t frame;
      frame = default_frame(widths[k], heights[k], 2900 + k);
      frame.lag = 6;
      frame.curve = k;
      frame.exact = (k != 1);
      engine.add(frame);
    end
    wait_link();
    check_counters("15 x 127, 10 x 114 and 12 x 120 tiles at full rate");
    if (pairs_checked != 2 * (15 + 10 + 12) || marked_seen != 0 || overrun_events != 0 || camera.flags != 0)
      fail($sformatf("short_row_rate: %0d of %0d pairs, %0d with a mark, %0d sts_overrun pulses, flags %h",
                     pairs_checked, 2 * (15 + 10 + 12), marked_seen, overrun_events, camera.flags));
    $display("[%0.1f us] short_row_rate: %0d pairs, %0d with a mark, %0d sts_overrun pulses", $realtime / 1000.0,
             pairs_checked, marked_seen, overrun_events);
  endtask

  // Send short frames until the next output row takes the given base, or either for -1, at a
  // model row index of the given parity (0 for the first row after a reset). A row of the
  // two-row layout moves the next row to the other half, and a row of the one-row layout keeps it.
  task lead_in(string what, int base, int parity);
    for (int k = 0; k < 2; k++) begin
      frame_t frame;
      bit move;
      move = base >= 0 && camera.next_out_base() != base;
      if (!move && camera.out_row_global % 2 == parity)
        break;
      frame = default_frame(move ? 128 : 1280, 64, 3000 + k);
      engine.add(frame);
      wait_link();
    end
    if ((base >= 0 && camera.next_out_base() != base) || camera.out_row_global % 2 != parity)
      fail($sformatf("%s: next output row at word %0d and row index %0d after the lead-in frames", what,
                     camera.next_out_base(), camera.out_row_global));
    $display("[%0.1f us] %s: next output row at word %0d, row index %0d", $realtime / 1000.0, what,
             camera.next_out_base(), camera.out_row_global);
    restart_counts();
  endtask

  // Check that each output frame from the first given starts in the cycle after the one before ends
  task expect_back_to_back(string what, int first, int last);
    for (int k = first + 1; k <= last; k++) begin
      longint end_cycle;
      end_cycle = out_start[k - 1] + longint'(engine.frames[k - 1].out_height) * engine.line_period(k - 1);
      if (!out_start.exists(k) || out_start[k] != end_cycle)
        fail($sformatf("%s: output frame %0d starts in cycle %0d, not in cycle %0d after the frame before", what,
                       k, out_start.exists(k) ? out_start[k] : -1, end_cycle));
    end
  endtask

  // List the bases of the output rows from a row index on
  function automatic string row_bases(int first);
    string text;
    text = "";
    for (int row = first; row < camera.out_row_global; row++)
      text = {text, (row == first) ? "" : " ", $sformatf("%0d", camera.out_row_base[row])};
    return text;
  endfunction

  // Send frames back to back at full rate with the link always ready: every pair must be exact,
  // with no mark and no event
  task full_rate_step(string what, int seed, int widths [$], int heights [$], int lags [$]);
    int first;
    int row;
    int pairs;
    int checked;
    int marked;
    first = engine.frames.size();
    row = camera.out_row_global;
    pairs = 0;
    checked = pairs_checked;
    marked = marked_seen;
    foreach (widths[k]) begin
      frame_t frame;
      frame = default_frame(widths[k], heights[k], seed + k);
      frame.lag = lags[k];
      frame.curve = k % 4;
      frame.dither = 40;
      engine.add(frame);
      pairs += (widths[k] / 128) * ((heights[k] + 63) / 64);
    end
    wait_link();
    expect_back_to_back(what, first, engine.frames.size() - 1);
    check_counters(what);
    if (pairs_checked - checked != pairs || marked_seen != marked || overrun_events != 0 || camera.flags != 0)
      fail($sformatf("%s: %0d of %0d pairs, %0d with a mark, %0d sts_overrun pulses, flags %h", what,
                     pairs_checked - checked, pairs, marked_seen - marked, overrun_events, camera.flags));
    $display("[%0.1f us] %s: %0d pairs, %0d with a mark, %0d sts_overrun pulses, output rows at words %s",
             $realtime / 1000.0, what, pairs_checked - checked, marked_seen - marked, overrun_events,
             row_bases(row));
  endtask

  // A one-row frame, then a two-row frame whose output follows at once. The narrow row overlaps
  // the wide row tile for tile, and its tile t comes a line after the wide row's, so every pair
  // must be exact. The wide row comes at an odd row index, where a placement by row count put
  // the narrow row at word 256 and its tile 0 over tiles 9 and 10 of the wide row before their
  // pairs had started.
  task test_wide_then_narrow();
    need_one_row("wide_then_narrow", 14);
    watchdog_ns = $realtime + 4.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    lead_in("wide_then_narrow", -1, 1);
    full_rate_step("14 x 64 then 9 x 60 tiles", 3750, '{1792, 1152}, '{64, 60}, '{6, 6});
    lead_in("wide_then_narrow", -1, 1);
    full_rate_step("15 x 60 then 1 x 64 tiles", 3770, '{1920, 128}, '{60, 64}, '{3, 1});
  endtask

  // Frames of 10 to 15 and of 5 to 9 tiles in turn, back to back at full rate. The widest comes
  // first, so that every output frame follows the one before at once, and the two-row frame of two
  // rows puts the later narrow rows at the other row parity and in the other half.
  task test_alternate_widths();
    need_one_row("alternate_widths", 10);
    watchdog_ns = $realtime + 6.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    lead_in("alternate_widths", -1, 1);
    full_rate_step("15, 5, 10, 7, 12, 9, 11 and 6 tiles in turn", 3110,
                   '{1920, 640, 1280, 896, 1536, 1152, 1408, 768}, '{64, 50, 64, 120, 64, 63, 64, 57},
                   '{6, 6, 6, 6, 6, 6, 6, 6});
  endtask

  // A two-row frame of one tile, then a one-row frame of 15 tiles whose output follows at once,
  // with the narrow row in the given half. The wide row takes the other half, so its tiles 9 and
  // 10 are the first to reach the narrow row's record (from word 256 the wide row wraps to word 0).
  // The narrow row comes at an odd row index, where a placement by row count put both rows at
  // word 0 and the wide row's tile 0 over the narrow record one line after it was final.
  task test_narrow_then_wide(string name, int base);
    int row;
    need_one_row(name, 15);
    watchdog_ns = $realtime + 3.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    lead_in(name, base, 1);
    row = camera.out_row_global;
    full_rate_step($sformatf("1 x 64 tiles at word %0d, then 15 x 64 tiles", base), 3130, '{128, 1920}, '{64, 64},
                   '{46, 3});
    if (camera.out_row_base[row] != base || camera.out_row_base[row + 1] != OUT_HALF - base)
      fail($sformatf("%s: narrow row at word %0d and wide row at word %0d", name, camera.out_row_base[row],
                     camera.out_row_base[row + 1]));
  endtask

  // Hold the pairs of a two-row frame on the link while the first line of the one-row frame after
  // it passes, then those of that one-row frame while the next two-row frame passes. The wide row
  // lies in the other half from the narrow row before it, so its tiles 9 to 14 reach tiles 0 to 5
  // of the held row, and the CRC words of tiles 0 to 4 lie under histogram words of tiles 10 to
  // 14. The narrow row after it takes the same half and overwrites tiles 0 to 8 tile for tile. The
  // first narrow row comes at an even row index, which a placement by row count also put at word
  // 256.
  task test_held_width_change();
    int first;
    frame_t frame;
    need_one_row("held_width_change", 15);
    watchdog_ns = $realtime + 4.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    lead_in("held_width_change", -1, 0);
    camera.link_timing = 1'b1;
    first = engine.frames.size();
    ready_words = 0;
    frame = default_frame(1152, 64, 3200);
    frame.dither = 40;
    frame.lag = 6;
    engine.add(frame);
    frame = default_frame(1920, 64, 3210);
    frame.dither = 40;
    frame.lag = 3;
    frame.curve = 1;
    engine.add(frame);
    frame = default_frame(1152, 64, 3220);
    frame.dither = 40;
    frame.lag = 6;
    frame.curve = 2;
    engine.add(frame);

    // Release the narrow row in the wide frame's output line 2, after its first line's overwrites
    wait_out_line(first + 1, 2);
    if (rec_valid !== 1'b1 || rec_data[42:39] !== 4'd0)
      fail($sformatf("held_width_change: the narrow frame's first header is not on the held link (rec_valid %b, data %h)",
                     rec_valid, rec_data));
    expect_pulses("narrow row held, tile 0 overwritten on the link", 1);
    ready_words = 9 * PAIR_WORDS;
    $display("[%0.1f us] narrow row released in the wide frame's output line 2", $realtime / 1000.0);

    // Release the wide row in the next narrow frame's output line 2
    wait_out_line(first + 2, 2);
    if (rec_valid !== 1'b1 || rec_data[42:39] !== 4'd0 || rec_data[55:48] !== 8'(camera.out_number - 1))
      fail($sformatf("held_width_change: the wide frame's first header is not on the held link (rec_valid %b, data %h)",
                     rec_valid, rec_data));
    expect_pulses("narrow row tiles 1 to 5 sent, wide row held, tile 0 overwritten on the link", 5 + 1);
    ready_words = -1;
    $display("[%0.1f us] wide row released in the next narrow frame's output line 2", $realtime / 1000.0);
    wait_link();
    expect_pulses("wide row tiles 1 to 8 sent", 8);
    check_overwrite("9, 15 and 9 tiles held", 9 + 15 + 9, 5 + 8, 2, 0);
    if (layout_pairs != 6 + 9 || crc_overlaid != 4)
      fail($sformatf("9, 15 and 9 tiles held: %0d pairs overwritten by the other layout, %0d CRC words under another record's, expected 15 and 4",
                     layout_pairs, crc_overlaid));
  endtask

  // Hold a pair in flight while later rows, narrower than its row, write both raw memories:
  // frame A of 6 tiles and 70 lines, then C of 1 tile and D of 2 tiles. C's first line overwrites
  // tile 0 of A's row 0 and D's first line tiles 0 and 1 of A's row 1. No record of tile 4 of
  // A's row 0 is overwritten, so it must go out exact, with no mark and no pulse.
  task test_overwrite_narrow();
    frame_t frame;
    int first;
    watchdog_ns = $realtime + 2.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    camera.link_timing = 1'b1;
    restart_counts();
    ready_words = 0;
    first = engine.frames.size();
    frame = default_frame(768, 70, 2700);
    frame.lag = 6;
    frame.vblank = 44;
    engine.add(frame);
    frame = default_frame(128, 62, 2710);
    frame.lag = 6;
    engine.add(frame);
    frame = default_frame(256, 62, 2720);
    frame.lag = 6;
    frame.curve = 1;
    engine.add(frame);

    // Take A's row 0 up to word 8 of tile 4
    wait_out_line(first, 64);
    take_words(4 * PAIR_WORDS + 8);
    $display("[%0.1f us] A row 0 tile 4 held after 8 words", $realtime / 1000.0);
    expect_pulses("A row 0 tile 4 held", 0);

    // Hold it past C's and D's first raw lines, while A's row 1 and C's row are queued behind
    // it and C's row drops A's tile 5
    wait_raw_cycle(first + 2, 0, 128);
    repeat (500)
      @(posedge clk_chk);
    expect_pulses("C and D over tile 0 of A's rows 0 and 1, A row 0 tile 5 dropped", 1);

    ready_words = -1;
    $display("[%0.1f us] rec_ready high 500 cycles after D's first raw line", $realtime / 1000.0);
    wait_link();
    expect_pulses("A row 0 tile 4, then A row 1 with tiles 0 and 1 overwritten", 2);
    check_overwrite("6, 1 and 2 tiles with A row 0 tile 4 held", 5 + 6 + 1 + 2, 2, 0, 1);
  endtask

  // Queue rows after two later raw rows of their memory have started, the later one narrower:
  // frame A of 3 tiles and 4 rows, then B of 1 tile and 2 rows. A's output pauses before its
  // line 63 until B's row 0 has begun, and B's lines last as long as A's, so rows 0 and 1 of A,
  // one in each raw memory, are queued while B's row after A's rows 2 and 3 is in progress.
  // They lose all three tiles to A's rows 2 and 3, although B's rows pass only tile 0, and rows
  // 2 and 3 lose tile 0 alone. B's output follows A's, too late for the lag rule.
  task test_overwrite_queued_late();
    frame_t frame;
    int first;
    watchdog_ns = $realtime + 2.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    camera.link_timing = 1'b1;
    restart_counts();
    format_events = 0;
    first = engine.frames.size();
    frame = default_frame(384, 256, 2800);
    frame.out_stall_line = 63;
    frame.out_stall = 40128;
    engine.add(frame);
    frame = default_frame(128, 128, 2810);
    frame.hblank = 128;
    engine.add(frame);

    // Check that rows 0 and 1 of A are queued inside B's rows 0 and 1
    for (int row = 0; row < 2; row++) begin
      wait_out_line(first, 64 * row + 63);
      if (!(engine.raw_active && engine.raw_frame == first + 1 && engine.raw_line_now() >= 64 * row + 8 &&
            engine.raw_line_now() < 64 * row + 56))
        fail($sformatf("A row %0d queued outside B's row %0d", row, row));
      $display("[%0.1f us] A row %0d queued at raw line %0d of B", $realtime / 1000.0, row, engine.raw_line_now());
    end

    wait_link();
    if (format_events != 1)
      fail($sformatf("%0d sts_format pulses for B's late output, expected 1", format_events));
    check_overwrite("3 and 1 tiles, A's rows queued behind B's", 12, 8, 0, 0);
  endtask

  // Hold the first pair of a 1920 x 64 frame while the three rows of a 1920 x 192 frame are
  // queued, so that the other 14 pairs of the first row and then all 15 of the next are dropped
  task test_drop();
    frame_t frame;
    watchdog_ns = 4.0e6;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    camera.link_timing = 1'b1;
    ready_words = 0;
    engine.add(default_frame(1920, 64, 2300));
    frame = default_frame(1920, 192, 2310);
    frame.curve = 1;
    engine.add(frame);

    // Raw row 2 overwrites row 0 at raw line 128, after the header of tile 0 was presented
    wait_raw_line(1, 86);
    expect_pulses("row 0 tile 0 held past raw row 2", 1);

    // Output row 2 is queued at raw line 199 and drops tiles 1 to 14 of row 0
    wait_raw_line(1, 166);
    expect_pulses("output row 2 queued", 14);

    // Output row 3 is queued at the start of the last output line and drops all of row 1
    wait_out_line(1, 191);
    repeat (400)
      @(posedge clk_chk);
    expect_pulses("output row 3 queued", 15);

    ready_words = -1;
    $display("[%0.1f us] rec_ready high in the last output line of the second frame", $realtime / 1000.0);
    wait_link();
    expect_pulses("rows 2 and 3", 0);
    check_overwrite("1920 x 64 and 1920 x 192 held", 31, 0, 1, 29);
    check_reached("1920 x 64 and 1920 x 192 held", 0, 0, "14 15");
  endtask

  // Let row 1 start in the cycles around raw row 3's overwrite of it: hold row 0's header
  // from raw line 71, take its first 16 words a set number of checker cycles after raw line 192
  // begins (its last word is then read and row 1 starts), and release the link at raw line 197,
  // after that overwrite and before output row 3 overwrites row 1 at raw line 200. One frame is
  // sent for each delay from 64 to 72 cycles, or for the delay of +delay=N alone.
  task test_overwrite_at_start();
    int first_delay;
    int last_delay;
    camera.enable = 1'b1;
    cfg_enable = 1'b1;
    camera.link_timing = 1'b1;
    first_delay = 64;
    last_delay = 72;
    if ($value$plusargs("delay=%d", first_delay))
      last_delay = first_delay;
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      if (delay != first_delay)
        restart_counts();
      overwrite_at_start_step(delay);
    end
  endtask

  // Send one frame of the overwrite_at_start run with the given delay
  task overwrite_at_start_step(int delay);
    frame_t frame;
    int index;
    longint pix_ps;
    longint chk_ps;
    longint phase_cycles;
    longint start;
    watchdog_ns = $realtime + 2.0e6;
    ready_words = 0;
    frame = default_frame(128, 256, 2500);
    frame.vblank = 0;
    index = engine.frames.size();

    // Start a later frame at the phase of clk_chk that the first frame started at, so that each
    // delay meets the partition as in a run of its own. The phases repeat every phase_cycles.
    if (index != 0) begin
      pix_ps = 2 * longint'($rtoi(pix_period * 500.0 + 0.5));
      chk_ps = 2 * longint'($rtoi(chk_period * 500.0 + 0.5));
      phase_cycles = chk_ps / greatest_divisor(pix_ps, chk_ps);
      start = engine.raw_start[0] + ((engine.cycle - engine.raw_start[0]) / phase_cycles + 1) * phase_cycles;
      engine.raw_free_at = start;
    end
    engine.add(frame);
    $display("[%0.1f us] overwrite_at_start: frame %0d with a delay of %0d checker cycles", $realtime / 1000.0,
             index, delay);

    wait_raw_cycle(index, 192, 0);
    repeat (delay)
      @(posedge clk_chk);
    take_words(PAIR_WORDS - 5);
    wait_raw_line(index, 197);
    ready_words = -1;
    wait_link();
    check_overwrite($sformatf("128 x 256 at a delay of %0d, row 1 started near its overwrite", delay), 4, 1, 1, 0);
  endtask

  function automatic longint greatest_divisor(longint a, longint b);
    while (b != 0) begin
      longint rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // Each reset alone in mid-frame at its minimum length, with traffic in the first cycle after it
  task test_resets();
    watchdog_ns = 4.0e6;
    camera.enable = 1'b1;
    camera.bayer = 2;
    cfg_enable = 1'b1;
    cfg_bayer = 2'd2;
    for (int k = 0; k < 6; k++) begin
      frame_t frame;
      frame = default_frame(256, 64, 1800 + k);
      frame.bayer = 2;
      frame.vblank = 12;
      engine.add(frame);
    end

    // rst_pix_n while the raw stream is in line 40 of frame 1
    wait_raw_line(1, 40);
    while (received.size() != 0 || word_index != 0 || rec_valid)
      @(posedge clk_chk);
    @(posedge clk_pix);
    #1.0;
    rst_pix_n = 1'b0;
    taking = 1'b0;
    camera.reset_trackers();
    #(RESET_NS);
    @(posedge clk_pix);
    #1.0;
    rst_pix_n = 1'b1;
    if (!engine.raw_active)
      fail("rst_pix_n: the raw stream was idle in the first cycle after the reset");
    repeat (8)
      @(posedge clk_pix);
    taking = 1'b1;

    // rst_chk_n while the raw stream is in line 40 of frame 3
    wait_raw_line(3, 40);
    while (received.size() != 0 || word_index != 0 || rec_valid)
      @(posedge clk_chk);
    @(posedge clk_chk);
    #1.0;
    rst_chk_n = 1'b0;
    taking = 1'b0;
    camera.reset_checker();
    camera.enable = 1'b1;
    camera.bayer = 2;
    #1.0;
    if (rec_valid !== 1'b0 || sts_overflow !== 1'b0 || sts_format !== 1'b0 || sts_overrun !== 1'b0)
      fail("rst_chk_n: link or status outputs active during the reset");
    #(RESET_NS - 1.0);
    @(posedge clk_chk);
    #1.0;
    rst_chk_n = 1'b1;
    rec_ready = 1'b1;
    @(posedge clk_chk);
    if (rec_valid !== 1'b0 || sts_raw_frame !== 8'd0 || sts_out_frame !== 8'd0)
      fail($sformatf("first cycle after rst_chk_n: rec_valid %b, frames %0d/%0d", rec_valid, sts_raw_frame,
                     sts_out_frame));
    repeat (8)
      @(posedge clk_pix);
    taking = 1'b1;
    wait_link();
    check_counters("rst_pix_n and rst_chk_n alone");
    if (pairs_checked != 4 * 2 || camera.flags != 0)
      fail($sformatf("resets: %0d of 8 pairs, flags %h", pairs_checked, camera.flags));
  endtask

  // Run one test of a list
  task run_test(string name);
    case (name)
      "link": test_link();
      "workload": test_workload();
      "limits": test_limits();
      "lag": test_lag();
      "config": test_config();
      "scan": test_scan();
      "resets": test_resets();
      "stall": test_stall();
      "overwrite": test_overwrite();
      "overwrite_again": test_overwrite_again();
      "drop": test_drop();
      "overwrite_at_start": test_overwrite_at_start();
      "lag_first_line": test_lag_first_line();
      "layout_change": test_layout_change();
      "short_row_rate": test_short_row_rate();
      "overwrite_narrow": test_overwrite_narrow();
      "overwrite_queued_late": test_overwrite_queued_late();
      "wide_then_narrow": test_wide_then_narrow();
      "alternate_widths": test_alternate_widths();
      "narrow_then_wide_lower": test_narrow_then_wide(name, 0);
      "narrow_then_wide_upper": test_narrow_then_wide(name, OUT_HALF);
      "held_width_change": test_held_width_change();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names [$];
    int from;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "link";
    $display("test %s, clk_pix period %0.3f ns", test_name, pix_period);
    model = new();
    curves_init();
    camera = model.cameras[0];
    camera.keep_pairs = 1'b1;
    engine = new();
    engine.hold = 1'b1;

    // Both resets at their minimum length, released while both clocks run
    #0.1;
    rst_pix_n = 1'b0;
    rst_chk_n = 1'b0;
    #(RESET_NS + 3.0);
    rst_pix_n = 1'b1;
    rst_chk_n = 1'b1;
    repeat (8)
      @(posedge clk_pix);
    taking = 1'b1;
    engine.hold = 1'b0;

    // Run the tests of a comma-separated list one after the other
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[i]) begin
      if (i != 0) begin
        next_test();
        $display("[%0.1f us] test %s", $realtime / 1000.0, names[i]);
      end
      run_test(names[i]);
    end
    finish_run();
  end

  // Watchdog
  initial begin
    #1000.0;
    while ($realtime < watchdog_ns)
      #1000.0;
    fail($sformatf("watchdog: still running at %0.0f us", watchdog_ns / 1000.0));
    finish_run();
  end

endmodule
